# ============================================================================
# open_abstract.py : monitor keep-out and corridor opened in the abstract
# ============================================================================

import sys

import odb

# write_abstract_lef -bloat_occupied_layers covers each layer whole. The
# block's own routing obstructions (the monitor keep-out on M1 to M7 and its
# corridor on M7) are cut out of the OBS rectangles of their layer, so that
# the chip can route to the monitor. M8 is opened over the keep-out as well,
# and the VDD and VSS straps there are added to the supply pins as M8
# shapes, so that the monitor's via stacks can land on them at chip level.
# Run as
#   openroad -python open_abstract.py DATABASE ABSTRACT OUTPUT
# to write OUTPUT, or with --check first to check an OUTPUT against ABSTRACT.

check_only = sys.argv[1] == "--check"
database, abstract, output = sys.argv[2:5] if check_only else sys.argv[1:4]

STRAP_LAYER = "M8"
SUPPLIES = ("VDD", "VSS")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def microns(value):
    text = "%.3f" % (value / dbu)
    text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_text(box):
    return " ".join(microns(v) for v in box)


# ============================================================================
# Boxes to cut
# ============================================================================

# Obstructions of the block itself, by layer. Those that belong to an
# instance stay covered.
cuts = {}
for obstruction in block.getObstructions():
    if obstruction.getInstance() is not None:
        continue
    box = obstruction.getBBox()
    layer = box.getTechLayer().getName()
    cuts.setdefault(layer, []).append(box_of(box))
if not cuts:
    sys.exit(f"{database}: the block has no routing obstructions to cut")

# Keep-out box
# The keep-out is obstructed on every cut layer and the corridor on M7 alone.
common = set(next(iter(cuts.values())))
for boxes in cuts.values():
    common &= set(boxes)
if len(common) != 1:
    sys.exit(f"{database}: expected one box obstructed on every layer, found {len(common)}")
keepout = common.pop()
if STRAP_LAYER in cuts:
    sys.exit(f"{database}: the block has its own obstructions on {STRAP_LAYER}")

strap_layer = db.getTech().findLayer(STRAP_LAYER)
if strap_layer is None:
    sys.exit(f"{database}: no layer {STRAP_LAYER}")
openings = dict(cuts)
openings[STRAP_LAYER] = [keepout]


# A box side on the die edge is carried out through the abstract's margin
# around the die (9 nm here). Otherwise a sliver of OBS would close the
# corridor's mouth at the south edge.
def reach_out(box):
    far = 10 * dbu
    return (
        box[0] - far if box[0] <= die_box[0] else box[0],
        box[1] - far if box[1] <= die_box[1] else box[1],
        box[2] + far if box[2] >= die_box[2] else box[2],
        box[3] + far if box[3] >= die_box[3] else box[3],
    )


# ============================================================================
# Supply straps over the keep-out
# ============================================================================

# Special wires of each supply on the strap layer, clipped to the keep-out
straps = {}
for name in SUPPLIES:
    net = block.findNet(name)
    if net is None or not net.isSpecial():
        sys.exit(f"{database}: no special net {name}")
    boxes = set()
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != STRAP_LAYER:
                continue
            if overlaps(box_of(shape), keepout):
                boxes.add(clip(box_of(shape), keepout))
    if not boxes:
        sys.exit(f"{database}: no {name} strap on {STRAP_LAYER} over the keep-out")
    straps[name] = sorted(boxes)


# A supply via's pad on the strap layer is part of the strap if it lies on
# one of its own net's straps.
def on_strap(net, shape):
    if net.getName() not in straps:
        return False
    if not shape.isVia():
        return True
    via = shape.getTechVia() or shape.getBlockVia()
    x, y = shape.getViaXY()
    pads = [box_of(pad) for pad in via.getBoxes() if pad.getTechLayer() == strap_layer]
    if not pads:
        return False
    pads = [(pad[0] + x, pad[1] + y, pad[2] + x, pad[3] + y) for pad in pads]
    pads = [clip(pad, keepout) for pad in pads if overlaps(pad, keepout)]
    return all(any(inside(pad, strap) for strap in straps[net.getName()]) for pad in pads)


# ============================================================================
# Abstract
# ============================================================================

def read_abstract(path):
    with open(path) as file:
        lines = file.read().split("\n")
    starts = [n for n, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"{path}: expected one OBS section, found {len(starts)}")
    start = starts[0]
    end = next(n for n in range(start + 1, len(lines)) if lines[n].strip() == "END")
    layers = []
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layers.append([words[1], line, []])
        elif not layers:
            sys.exit(f"{path}: '{line.strip()}' before the first OBS layer")
        elif words[:1] == ["RECT"] and len(words) == 6:
            box = tuple(round(float(word) * dbu) for word in words[1:5])
            layers[-1][2].append((box, line))
        elif layers[-1][0] in openings:
            sys.exit(f"{path}: cannot cut '{line.strip()}' on {layers[-1][0]}")
        else:
            layers[-1][2].append((None, line))
    if STRAP_LAYER not in [layer[0] for layer in layers]:
        sys.exit(f"{path}: no {STRAP_LAYER} in the OBS section")
    return lines[:start + 1], layers, lines[end:]


# First and last line of a pin's section
def pin_section(path, lines, name):
    starts = [n for n, line in enumerate(lines) if line.split() == ["PIN", name]]
    if len(starts) != 1:
        sys.exit(f"{path}: expected one PIN {name}, found {len(starts)}")
    start = starts[0]
    end = next((n for n in range(start + 1, len(lines)) if lines[n].split() == ["END", name]), None)
    if end is None:
        sys.exit(f"{path}: PIN {name} has no END")
    return start, end


# Layer and box of each rectangle in a pin's section
def pin_rects(lines):
    layer, rects = None, []
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6:
            rects.append((layer, tuple(round(float(word) * dbu) for word in words[1:5])))
    return rects


def straps_in_pin(lines):
    rects = pin_rects(lines)
    return [box for layer, box in rects if layer == STRAP_LAYER and overlaps(box, keepout)]


# The abstract's own supply port already holds M8 tabs, 40 nm long, where
# the straps meet the east and west die edges. The straps over the keep-out
# go into a port of their own after it, and only M8 shapes that reach into
# the keep-out are compared with the straps.
def strap_port(name):
    text = ["    PORT", f"      LAYER {STRAP_LAYER} ;"]
    text += [f"        RECT  {rect_text(box)} ;" for box in straps[name]]
    return text + ["    END"]


def subtract(box, cut):
    if not overlaps(box, cut):
        return [box]
    pieces = []
    if cut[1] > box[1]:
        pieces.append((box[0], box[1], box[2], cut[1]))
    if cut[3] < box[3]:
        pieces.append((box[0], cut[3], box[2], box[3]))
    low, high = max(box[1], cut[1]), min(box[3], cut[3])
    if cut[0] > box[0]:
        pieces.append((box[0], low, cut[0], high))
    if cut[2] < box[2]:
        pieces.append((cut[2], low, box[2], high))
    return pieces


# ============================================================================
# Check
# ============================================================================

# Every OBS rectangle of an opened layer must miss the openings on that
# layer, and the output must cover exactly what the abstract covered less
# those boxes. The strap layer shapes of each supply pin over the keep-out
# must be exactly its straps there. Everything else outside the OBS section
# must be unchanged.
def check(abstract_path, output_path):
    faults = []
    head, layers, tail = read_abstract(abstract_path)
    out_head, out_layers, out_tail = read_abstract(output_path)

    # Supply pins
    # The output's section must be the abstract's with one port added at its
    # end, which holds only strap layer rectangles inside the keep-out.
    for name in SUPPLIES:
        start, end = pin_section(abstract_path, head, name)
        section = head[start:end + 1]
        head = head[:start] + head[end + 1:]
        if straps_in_pin(section):
            sys.exit(f"{abstract_path}: PIN {name} has {STRAP_LAYER} shapes over the keep-out")
        start, end = pin_section(output_path, out_head, name)
        out_section = out_head[start:end + 1]
        out_head = out_head[:start] + out_head[end + 1:]

        added = out_section[len(section) - 1:-1]
        if out_section[:len(section) - 1] != section[:-1] or out_section[-1] != section[-1]:
            faults.append(f"PIN {name}: the abstract's own ports differ")
        elif [line.split() for line in added[:2]] != [["PORT"], ["LAYER", STRAP_LAYER, ";"]] \
                or added[-1].split() != ["END"] \
                or any(line.split()[:1] != ["RECT"] for line in added[2:-1]):
            faults.append(f"PIN {name}: the added lines are not one {STRAP_LAYER} port")
        for layer, box in pin_rects(added):
            if not inside(box, keepout):
                faults.append(f"PIN {name}: {layer} {rect_text(box)} lies outside the keep-out")

        found = straps_in_pin(out_section)
        for box in sorted(set(found) - set(straps[name])):
            faults.append(f"PIN {name}: {STRAP_LAYER} {rect_text(box)} is not a strap")
        for box in sorted(set(straps[name]) - set(found)):
            faults.append(f"PIN {name}: {STRAP_LAYER} strap {rect_text(box)} is missing")
        if len(set(found)) != len(found):
            faults.append(f"PIN {name}: an {STRAP_LAYER} rectangle is given twice")

    if out_head != head or out_tail != tail:
        faults.append("text outside the OBS section and the supply pins differs")

    # Obstructions
    if [layer[:2] for layer in out_layers] != [layer[:2] for layer in layers]:
        faults.append("the OBS layers differ")
    for (name, _, entries), (_, _, out_entries) in zip(layers, out_layers):
        if name not in openings:
            if [line for _, line in out_entries] != [line for _, line in entries]:
                faults.append(f"{name}: OBS changed on a layer without a cut")
            continue
        boxes = [box for box, _ in entries]
        out_boxes = [box for box, _ in out_entries]
        for box in out_boxes:
            for cut in openings[name]:
                if overlaps(box, cut):
                    faults.append(f"{name}: OBS {[microns(v) for v in box]} covers "
                                  f"{[microns(v) for v in cut]}")
        opened = [reach_out(cut) for cut in openings[name]]
        xs = sorted({box[i] for box in boxes + out_boxes + opened for i in (0, 2)})
        ys = sorted({box[i] for box in boxes + out_boxes + opened for i in (1, 3)})
        for x, next_x in zip(xs, xs[1:]):
            for y, next_y in zip(ys, ys[1:]):
                cell = (x, y, next_x, next_y)
                covered = any(overlaps(cell, box) for box in boxes)
                wanted = covered and not any(overlaps(cell, cut) for cut in opened)
                count = sum(overlaps(cell, box) for box in out_boxes)
                if count != wanted:
                    faults.append(f"{name}: {[microns(v) for v in cell]} covered {count} "
                                  f"times, expected {int(wanted)}")
    return faults


# ============================================================================
# Contents of the boxes
# ============================================================================

# Layers a master draws on
def master_layers(master):
    boxes = list(master.getObstructions())
    for term in master.getMTerms():
        for pin in term.getMPins():
            boxes += list(pin.getGeometry())
    return {box.getTechLayer().getName() for box in boxes if box.getTechLayer() is not None}


# A box is opened only if the layout leaves it empty on its layer, and the
# keep-out holds nothing on the strap layer but the supply straps.
def contents():
    found = []
    blockages = [box_of(blockage.getBBox()) for blockage in block.getBlockages()]
    for inst in block.getInsts():
        box = box_of(inst.getBBox())
        if any(overlaps(box, blockage) for blockage in blockages):
            found.append(f"instance {inst.getName()}")
        elif overlaps(box, keepout) and STRAP_LAYER in master_layers(inst.getMaster()):
            found.append(f"instance {inst.getName()} with {STRAP_LAYER} shapes")

    def layers_of(shape):
        if not shape.isVia():
            return [shape.getTechLayer().getName()]
        via = shape.getTechVia() or shape.getBlockVia()
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()]

    def hits(net, shape, special):
        box = box_of(shape)
        for layer in layers_of(shape):
            for cut in cuts.get(layer, []):
                if overlaps(box, cut):
                    found.append(f"net {net.getName()} on {layer} at {[microns(v) for v in box]}")
            if layer == STRAP_LAYER and overlaps(box, keepout):
                if not (special and on_strap(net, shape)):
                    found.append(f"net {net.getName()} on {layer} at {[microns(v) for v in box]}, "
                                 f"not a supply strap")

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                hits(net, shape, True)
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                hits(net, path_shape.shape, False)
    return found


# ============================================================================
# Cut
# ============================================================================

if not check_only:
    occupied = contents()
    if occupied:
        sys.exit(f"{database}: the boxes to open are not empty: " + "; ".join(occupied[:10]))

    head, layers, tail = read_abstract(abstract)
    for name in SUPPLIES:
        start, end = pin_section(abstract, head, name)
        if straps_in_pin(head[start:end + 1]):
            sys.exit(f"{abstract}: PIN {name} has {STRAP_LAYER} shapes over the keep-out")
        head = head[:end] + strap_port(name) + head[end:]

    text = list(head)
    for name, layer_line, entries in layers:
        text.append(layer_line)
        if name not in openings:
            text += [line for _, line in entries]
            continue
        boxes = [box for box, _ in entries]
        for cut in openings[name]:
            boxes = [piece for box in boxes for piece in subtract(box, reach_out(cut))]
        text += [f"     RECT  {rect_text(box)} ;" for box in boxes]
    text += tail
    with open(output, "w") as file:
        file.write("\n".join(text))

faults = check(abstract, output)
for fault in faults[:20]:
    print(f"{output}: {fault}")
if faults:
    sys.exit(f"{output}: {len(faults)} faults against {abstract}")
for name in sorted(openings):
    boxes = "  ".join(rect_text(cut) for cut in openings[name])
    print(f"{output}: {name} open at {boxes}")
for name in SUPPLIES:
    print(f"{output}: {name} {STRAP_LAYER} pin shapes {len(straps[name])}, "
          + "  ".join(rect_text(box) for box in straps[name]))

# ============================================================================
# open_abstract.py : monitor keep-out and corridor cut from the abstract
# ============================================================================

import sys

import odb

# write_abstract_lef -bloat_occupied_layers covers each layer whole. The
# block's own routing obstructions (the monitor keep-out on M1 to M7 and its
# corridor on M7) are cut out of the OBS rectangles of their layer, so that
# the chip can route to the monitor. Run as
#   openroad -python open_abstract.py DATABASE ABSTRACT OUTPUT
# to write OUTPUT, or with --check first to check an OUTPUT against ABSTRACT.

check_only = sys.argv[1] == "--check"
database, abstract, output = sys.argv[2:5] if check_only else sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(value):
    text = "%.3f" % (value / dbu)
    text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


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
    cuts.setdefault(layer, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not cuts:
    sys.exit(f"{database}: the block has no routing obstructions to cut")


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
        elif layers[-1][0] in cuts:
            sys.exit(f"{path}: cannot cut '{line.strip()}' on {layers[-1][0]}")
        else:
            layers[-1][2].append((None, line))
    return lines[:start + 1], layers, lines[end:]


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

# Every OBS rectangle of a cut layer must miss the block's obstructions on
# that layer, and the output must cover exactly what the abstract covered
# less those boxes. Everything outside the OBS section must be unchanged.
def check(abstract_path, output_path):
    faults = []
    head, layers, tail = read_abstract(abstract_path)
    out_head, out_layers, out_tail = read_abstract(output_path)
    if out_head != head or out_tail != tail:
        faults.append("text outside the OBS section differs")
    if [layer[:2] for layer in out_layers] != [layer[:2] for layer in layers]:
        faults.append("the OBS layers differ")
    for (name, _, entries), (_, _, out_entries) in zip(layers, out_layers):
        if name not in cuts:
            if [line for _, line in out_entries] != [line for _, line in entries]:
                faults.append(f"{name}: OBS changed on a layer without a cut")
            continue
        boxes = [box for box, _ in entries]
        out_boxes = [box for box, _ in out_entries]
        for box in out_boxes:
            for cut in cuts[name]:
                if overlaps(box, cut):
                    faults.append(f"{name}: OBS {[microns(v) for v in box]} covers "
                                  f"{[microns(v) for v in cut]}")
        opened = [reach_out(cut) for cut in cuts[name]]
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

# A box is opened only if the layout leaves it empty on its layer.
def contents():
    found = []
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    blockages = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in blockages]
    for inst in block.getInsts():
        box = inst.getBBox()
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(overlaps(box, blockage) for blockage in blockages):
            found.append(f"instance {inst.getName()}")

    def layers_of(shape):
        if not shape.isVia():
            return [shape.getTechLayer().getName()]
        via = shape.getTechVia() or shape.getBlockVia()
        return [via.getBottomLayer().getName(), via.getTopLayer().getName()]

    def hits(net, shape):
        box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for layer in layers_of(shape):
            for cut in cuts.get(layer, []):
                if overlaps(box, cut):
                    found.append(f"net {net.getName()} on {layer} at {[microns(v) for v in box]}")

    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                hits(net, shape)
        wire = net.getWire()
        if wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                hits(net, path_shape.shape)
    return found


# ============================================================================
# Cut
# ============================================================================

if not check_only:
    occupied = contents()
    if occupied:
        sys.exit(f"{database}: the boxes to cut are not empty: " + "; ".join(occupied[:10]))

    head, layers, tail = read_abstract(abstract)
    text = list(head)
    for name, layer_line, entries in layers:
        text.append(layer_line)
        if name not in cuts:
            text += [line for _, line in entries]
            continue
        boxes = [box for box, _ in entries]
        for cut in cuts[name]:
            boxes = [piece for box in boxes for piece in subtract(box, reach_out(cut))]
        text += [f"     RECT  {' '.join(microns(v) for v in box)} ;" for box in boxes]
    text += tail
    with open(output, "w") as file:
        file.write("\n".join(text))

faults = check(abstract, output)
for fault in faults[:20]:
    print(f"{output}: {fault}")
if faults:
    sys.exit(f"{output}: {len(faults)} faults against {abstract}")
for name in sorted(cuts):
    boxes = "  ".join(" ".join(microns(v) for v in cut) for cut in cuts[name])
    print(f"{output}: {name} open at {boxes}")

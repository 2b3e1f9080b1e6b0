# ============================================================================
# count_faults.py : database copies with excess SLVT, cells or changes
# ============================================================================

import math
import sys

import odb


def standard_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms()):
            cells.append(inst)
    return cells


# Cells are turned into their SLVT twins in database order until the share
# reaches the given percentage.
def raise_slvt(database, block, percent):
    cells = standard_cells(block)
    wanted = math.ceil(len(cells) * percent / 100.0)
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    for inst in cells:
        if slvt >= wanted:
            break
        name = inst.getMaster().getName()
        if name.endswith("_SL"):
            continue
        twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
    if slvt < wanted:
        raise ValueError(f"only {slvt} of {wanted} SLVT cells reached")


def remove_cells(block, percent):
    cells = standard_cells(block)
    for inst in cells[:len(cells) * percent // 100]:
        odb.dbInst_destroy(inst)


# Cells change threshold in database order until the given share of them
# differs from the database read.
def swap_threshold(database, block, percent):
    cells = standard_cells(block)
    wanted = math.ceil(len(cells) * percent / 100.0)
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        stem, suffix = name.rsplit("_", 1)
        twin = database.findMaster(f"{stem}_{'L' if suffix != 'L' else 'R'}")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped < wanted:
        raise ValueError(f"only {swapped} of {wanted} cells swapped")


def move_macro(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise ValueError("no macro to move")
    x, y = macros[0].getLocation()
    macros[0].setPlacementStatus("PLACED")
    macros[0].setLocation(x + block.getDbUnitsPerMicron(), y)


FAULTS = {
    "count_slvt_base": lambda database, block: raise_slvt(database, block, 26.5),
    "count_slvt_eco":  lambda database, block: raise_slvt(database, block, 30.0),
    "count_removed":   lambda database, block: remove_cells(block, 90),
    "eco_resized":     lambda database, block: swap_threshold(database, block, 3.5),
    "eco_macro_moved": lambda database, block: move_macro(block),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: count_faults.py {{{','.join(FAULTS)}}} DATABASE OUTPUT", file=sys.stderr)
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[2])
    try:
        FAULTS[sys.argv[1]](database, database.getChip().getBlock())
    except ValueError as error:
        print(f"{sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    odb.write_db(database, sys.argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main())

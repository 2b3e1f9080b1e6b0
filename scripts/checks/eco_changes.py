# ============================================================================
# eco_changes.py : ECO instance changes against the base
# ============================================================================

import argparse
import os
import sys

import odb

CHANGE_LIMIT_PCT = 3.0


# Fill and decap have no signal pin and are placed again by every round, so
# they are left out on both sides. Taps are counted.
def is_fill(master):
    if master.isBlock() or master.getName().startswith("TAPCELL"):
        return False
    return not any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms())


def instances(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    found = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        found[inst.getName()] = (master.getName(), master.isBlock(), *inst.getLocation(),
                                 inst.getOrient())
    if not found:
        raise ValueError(f"{path} holds no instance")
    return found


def main():
    parser = argparse.ArgumentParser(description="instances an ECO round changed, against the base")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    arguments = parser.parse_args()
    name = f"eco_changes {arguments.level}"
    try:
        base = instances(arguments.base)
        eco = instances(arguments.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  {name}  {error}")
        return 1

    added = [inst for inst in eco if inst not in base]
    removed = [inst for inst in base if inst not in eco]
    resized = [inst for inst in base if inst in eco and eco[inst][0] != base[inst][0]]
    moved = [inst for inst in base if inst in eco and eco[inst][2:] != base[inst][2:]]
    macros_moved = [inst for inst in base if base[inst][1] and (inst not in eco or eco[inst] != base[inst])]
    changed = set(added) | set(removed) | set(resized) | set(moved)
    share = 100.0 * len(changed) / len(base)

    figure = (f"{len(changed)} of {len(base)} base instances changed ({share:.2f}%, at most "
              f"{CHANGE_LIMIT_PCT:.0f}%): {len(added)} added, {len(resized)} resized, "
              f"{len(moved)} moved, {len(removed)} removed; macros moved {len(macros_moved)}")
    for label, names in (("added", added), ("resized", resized), ("moved", moved),
                         ("removed", removed), ("macro moved", macros_moved)):
        for inst in sorted(names)[:5]:
            print(f"NOTE  {label:<12} {inst}")
    failures = []
    if share > CHANGE_LIMIT_PCT:
        failures.append(f"{share:.2f}% of instances changed")
    if macros_moved:
        failures.append(f"macros moved: {' '.join(sorted(macros_moved)[:6])}")
    if failures:
        print(f"FAIL  {name}  {'; '.join(failures)}; {figure}")
        return 1
    print(f"PASS  {name}  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

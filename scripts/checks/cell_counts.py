# ============================================================================
# cell_counts.py : placed cells over all levels and SLVT share
# ============================================================================

import argparse
import os
import sys

import odb

# ============================================================================
# Targets
# ============================================================================

CELLS_TARGET     = 108000
CELLS_TOLERANCE  = 0.15
PARTITION_COPIES = 4
SLVT_LIMIT_PCT   = {"base": 25.0, "eco": 28.0}
THRESHOLDS       = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# Taps, fill and decap have no signal pin, so they are left out by that
# test rather than by name. Macros and partitions are blocks. Clock cells
# drive a clock net (the design's clock gates aside) or are the tree's dummy
# loads, and hold buffers carry the repair's name.
def count(path):
    if not os.path.exists(path):
        raise FileNotFoundError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise ValueError(f"{path} holds no block")
    block = chip.getBlock()

    cells = 0
    clock = 0
    hold = 0
    by_threshold = {name: 0 for name in THRESHOLDS.values()}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not any(pin.getSigType() not in ("POWER", "GROUND") for pin in master.getMTerms()):
            continue
        suffix = master.getName().rsplit("_", 1)[-1]
        if suffix not in THRESHOLDS:
            raise ValueError(f"{path}: {master.getName()} has no threshold suffix")
        cells += 1
        by_threshold[THRESHOLDS[suffix]] += 1
        if inst.getName().startswith("hold"):
            hold += 1
        elif inst.getName().startswith("clkload") or (
                not master.getName().startswith("ICG") and
                any(iterm.isOutputSignal() and iterm.getNet() is not None and
                    iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms())):
            clock += 1
    if cells == 0:
        raise ValueError(f"{path} holds no standard cell")
    return {"block": block.getName(), "cells": cells, "clock": clock, "hold": hold,
            "threshold": by_threshold}


def main():
    parser = argparse.ArgumentParser(description="placed cells over all levels and SLVT share per level")
    parser.add_argument("--partition", required=True, help="routed partition database")
    parser.add_argument("--top", required=True, help="routed top database")
    parser.add_argument("--partition-placed", required=True, help="placed partition database")
    parser.add_argument("--top-placed", required=True, help="placed top database")
    parser.add_argument("--revision", choices=sorted(SLVT_LIMIT_PCT), default="base")
    arguments = parser.parse_args()

    try:
        levels = [("partition", PARTITION_COPIES, count(arguments.partition_placed), count(arguments.partition)),
                  ("top", 1, count(arguments.top_placed), count(arguments.top))]
    except (OSError, ValueError) as error:
        print(f"FAIL  cell_counts  {error}")
        return 1

    limit = SLVT_LIMIT_PCT[arguments.revision]
    failures = []
    placed_total = 0
    routed_total = 0
    shares = {}
    print(f"{'level':<10} {'block':<15} {'copies':>6} {'placed':>8} {'routed':>8} {'clock':>7} "
          f"{'hold':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for level, copies, placed, routed in levels:
        threshold = routed["threshold"]
        share = 100.0 * threshold["SLVT"] / routed["cells"]
        shares[level] = share
        placed_total += copies * placed["cells"]
        routed_total += copies * routed["cells"]
        print(f"{level:<10} {routed['block']:<15} {copies:>6} {placed['cells']:>8} {routed['cells']:>8} "
              f"{routed['clock']:>7} {routed['hold']:>7} {threshold['RVT']:>7} {threshold['LVT']:>7} "
              f"{threshold['SLVT']:>7} {share:>7.2f}")
        if share > limit:
            failures.append(f"SLVT {share:.2f}% of {level} cells over {limit:.0f}%")
    print(f"routed cells over all levels {routed_total}")

    low = CELLS_TARGET * (1 - CELLS_TOLERANCE)
    high = CELLS_TARGET * (1 + CELLS_TOLERANCE)
    if placed_total < low:
        failures.append(f"{placed_total} placed cells under {low:.0f}")
    elif placed_total > high:
        failures.append(f"{placed_total} placed cells over {high:.0f}")

    figure = (f"{placed_total} placed cells over all levels (target {CELLS_TARGET}), {routed_total} routed, "
              f"SLVT {shares['partition']:.2f}% partition, {shares['top']:.2f}% top "
              f"(at most {limit:.0f}%, {arguments.revision})")
    if failures:
        print(f"FAIL  cell_counts  {'; '.join(failures)}; {figure}")
        return 1
    print(f"PASS  cell_counts  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

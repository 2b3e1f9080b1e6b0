#!/usr/bin/env python3
# ============================================================================
# reset_window_faults.py : RTL copies that bring back reset hazards
# ============================================================================

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Fault, file, and each line to change with its replacement. The first
# two use a reset synchronizer's output before its delay flops. The third
# clears the core's copy of the request and its acknowledge on the core
# reset again, so the core answers a request a second time after a short
# reset.
FAULTS = {
    "reset_window_core":   ("top/cdc.sv", [
        ("  assign core_free = core_reset_delay[1];\n",
         "  assign core_free = core_reset_free;\n"),
    ]),
    "reset_window_apb":    ("top/apb_regs.sv", [
        ("  assign apb_reset_n = preset_delay[1];\n",
         "  assign apb_reset_n = preset_n;\n"),
    ]),
    "reset_window_answer": ("top/cdc.sv", [
        ("    .rst_n (!table_clear),\n",
         "    .rst_n (core_rst_n),\n"),
        ("    if (table_clear || !request_seen) begin\n",
         "    if (!core_rst_n || !request_seen) begin\n"),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(f"usage: reset_window_faults.py {{{','.join(FAULTS)}}} OUTPUT_RTL", file=sys.stderr)
        return 2
    fault, output = sys.argv[1], sys.argv[2]
    path, changes = FAULTS[fault]

    if os.path.exists(output):
        shutil.rmtree(output)
    shutil.copytree(os.path.join(ROOT, "rtl"), output)

    target = os.path.join(output, path)
    with open(target) as source:
        text = source.read()
    for line, replacement in changes:
        if text.count(line) != 1:
            print(f"{fault}: '{line.strip()}' is not found exactly once in {path}", file=sys.stderr)
            return 1
        text = text.replace(line, replacement)
    with open(target, "w") as written:
        written.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# reset_window_faults.py : RTL copies that use a reset before its flops
# ============================================================================

import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Fault, file, the line that takes the delayed reset and its replacement
FAULTS = {
    "reset_window_core": ("top/cdc.sv",
                          "  assign core_free = core_reset_delay[1];\n",
                          "  assign core_free = core_reset_free;\n"),
    "reset_window_apb":  ("top/apb_regs.sv",
                          "  assign apb_reset_n = preset_delay[1];\n",
                          "  assign apb_reset_n = preset_n;\n"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(f"usage: reset_window_faults.py {{{','.join(FAULTS)}}} OUTPUT_RTL", file=sys.stderr)
        return 2
    fault, output = sys.argv[1], sys.argv[2]
    path, line, replacement = FAULTS[fault]

    if os.path.exists(output):
        shutil.rmtree(output)
    shutil.copytree(os.path.join(ROOT, "rtl"), output)

    target = os.path.join(output, path)
    with open(target) as source:
        text = source.read()
    if text.count(line) != 1:
        print(f"{fault}: the delayed reset line is not found exactly once in {path}", file=sys.stderr)
        return 1
    with open(target, "w") as written:
        written.write(text.replace(line, replacement))
    return 0


if __name__ == "__main__":
    sys.exit(main())

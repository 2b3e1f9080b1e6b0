#!/usr/bin/env python3
# ============================================================================
# scan_faults.py : netlist copies with one scan or clock fault
# ============================================================================

import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)


def instances(text, cell_pattern):
    return [match for match in INSTANCE.finditer(text) if re.match(cell_pattern, match.group(1))]


def reconnect(text, match, pin, value):
    body = match.group(3)
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({value})", body)
    if count != 1:
        raise ValueError(f"{match.group(2)} has no single pin {pin}")
    return text[:match.start(3)] + changed + text[match.end(3):]


# The 100th scan flop in file order has its scan input tied low.
def scan_cut(text):
    return reconnect(text, instances(text, r"SDFH")[99], "SI", "1'b0")


# The 200th scan flop never leaves capture.
def scan_enable_low(text):
    return reconnect(text, instances(text, r"SDFH")[199], "SE", "1'b0")


# The first clock gate of the top loses its test enable.
def scan_gate_closed(text):
    return reconnect(text, instances(text, r"ICG")[0], "SE", "1'b0")


# A binarizer flop of the top is clocked by pclk.
def scan_mixed_clock(text):
    found = [match for match in instances(text, r"SDFH") if match.group(2).lstrip("\\").startswith("u_binarizer.")]
    if not found:
        raise ValueError("no binarizer scan flop")
    return reconnect(text, found[0], "CLK", "pclk")


# One partition instance of the top gets no clock.
def partition_unclocked(text):
    found = [match for match in instances(text, r"gbdt_partition$") if match.group(2) == "u_partition2"]
    if len(found) != 1:
        raise ValueError("no single instance u_partition2")
    return reconnect(text, found[0], "clk", "")


# The 300th scan flop captures the buffered scan_in[0] on its data input,
# so the scan input reaches its state with scan_en low.
def scan_input_captured(text):
    found = [match for match in INSTANCE.finditer(text) if re.search(r"\.A\(scan_in\[0\]\)", match.group(3))]
    if len(found) != 1:
        raise ValueError("scan_in[0] does not drive one buffer")
    output = re.search(r"\.Y\(([^()]*)\)", found[0].group(3))
    if not output:
        raise ValueError(f"{found[0].group(2)} has no output Y")
    return reconnect(text, instances(text, r"SDFH")[299], "D", output.group(1).strip())


FAULTS = {function.__name__: function for function in (scan_cut, scan_enable_low, scan_gate_closed,
                                                        scan_mixed_clock, partition_unclocked,
                                                        scan_input_captured)}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        print(f"usage: scan_faults.py {{{','.join(FAULTS)}}} NETLIST OUTPUT", file=sys.stderr)
        return 2
    with open(sys.argv[2]) as source:
        text = source.read()
    try:
        changed = FAULTS[sys.argv[1]](text)
    except (ValueError, IndexError) as error:
        print(f"{sys.argv[1]}: {error}", file=sys.stderr)
        return 1
    with open(sys.argv[3], "w") as output:
        output.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())

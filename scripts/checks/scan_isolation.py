#!/usr/bin/env python3
# ============================================================================
# scan_isolation.py : prove scan inputs reach no state in func mode
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

# The reader sits beside this script, and no byte code is left in the tree.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

ROOT       = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LIBRARY    = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
FAMILIES   = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS     = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]
PARTITION  = "gbdt_partition"
CLUSTER    = "gbdt_cluster"
GATES      = ["$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_MUX_",
              "$_ANDNOT_", "$_ORNOT_", "$_BUF_"]
MODES      = {"func": {"scan_en": 0, "test_mode": 0}, "shift": {"scan_en": 1, "test_mode": 1}}
SHOWN      = 8


class ProofError(Exception):
    pass


def libraries():
    found = []
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            paths = sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_{family}_{threshold}_TT_nldm_2*.lib*"))
            if not paths:
                raise ProofError(f"no {family} {threshold} Liberty file in {LIBRARY}")
            found.append(paths[0])
    return found


# ============================================================================
# Miter
# ============================================================================

# Cells take their Liberty functions, so a scan flop's next state is
# SE ? SI : D as the kit states it. Cells without a function (the clock
# gates' state table) and the macros stay black boxes: their inputs are
# compared and their outputs are inputs shared by both copies. Every
# flip-flop is cut into a shared input (its output) and compared outputs
# (its next state and its clock). The reset synchronizers' asynchronous
# set and clear are compared as well, and then modelled as synchronous so
# that their flops can be cut like the others. Cut nets get public names
# first, since only those are cut. The copy named shadow reads its own
# scan inputs, so the miter fails whenever some scan input value changes
# a next state, a clock, a box input or a port.
def script(top, netlists, width, work):
    controls = (f"{top}/t:$_DFFSR_* {top}/t:$_DFFSRE_* {top}/t:$_DFF_???_ {top}/t:$_DFFE_????_ %u %u %u "
                f"%x:+[R,S,SET,CLR] {top}/c:* %d")
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries()]
    lines += [f"read_liberty -lib -nooverwrite {path}" for path in libraries()]
    lines += [f"read_liberty -lib {LIBRARY}/{macro}.lib" for macro in MACROS]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "delete t:$scopeinfo",
        "opt_clean",
        f"tee -o {work}/registers.txt select -count {top}/t:$_*FF*_ {top}/t:$_DLATCH*",
        f"select -set boxes {top}/t:* {top}/t:$* %d",
        f"tee -o {work}/boxes.txt select -list @boxes",
        f"autoname {controls}",
        f"expose {controls}",
        "async2sync",
        f"autoname {top}/t:$_*DFF*_ %x:+[Q] {top}/c:* %d",
        f"expose -evert-dff {top}/c:*",
        "expose -evert @boxes",
        "opt_clean",
        f"select -assert-none {top}/c:* " + " ".join(f"{top}/t:{gate}" for gate in GATES)
        + " %u" * (len(GATES) - 1) + " %d",
        f"copy {top} shadow",
        "cd shadow",
        "rename scan_in scan_alternate",
        f"add -input scan_in {width}",
        f"cd {top}",
        f"add -input scan_alternate {width}",
        "cd",
        f"miter -equiv -flatten -make_assert -make_outputs {top} shadow proof",
        "hierarchy -top proof",
        "opt -fast",
        f"tee -o {work}/compared.txt select -count proof/o:gold_*",
    ]
    # Only a failing func run needs the model's values, to name what differs.
    for mode, held in MODES.items():
        settings = " ".join(f"-set in_{port} {value}" for port, value in held.items())
        shown = " -show-outputs" if mode == "func" else ""
        lines.append(f"tee -o {work}/{mode}.txt sat -prove-asserts {settings}{shown} -timeout 1800 proof")
    return "\n".join(lines) + "\n"


def counted(path):
    with open(path) as text:
        match = re.search(r"(\d+) objects", text.read())
    if not match:
        raise ProofError(f"no count in {path}")
    return int(match.group(1))


# A proof holds only on the solver's own success line, so a time-out or a
# crash is a failure.
def outcome(path):
    with open(path) as text:
        log = text.read()
    if "SAT proof finished - no model found: SUCCESS!" in log:
        return "proved", []
    if "SAT proof finished - model found: FAIL!" not in log:
        return "undecided", []
    values = {}
    for line in log.splitlines():
        match = re.match(r"\s+\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$", line)
        if match:
            values[(match.group(1), match.group(2))] = match.group(3)
    differ = sorted(name for (side, name), value in values.items()
                    if side == "gold" and values.get(("gate", name)) != value)
    return "refuted", differ


# A flip-flop's cut carries the names of every wire on its output, so the
# state wire of the Liberty model names the register, and other wires
# named after a cut are left out unless nothing else differs.
def reached(differ):
    registers = sorted({match.group(1) for match in (re.match(r"^(.*)\.IQN?\.[dc]$", name) for name in differ)
                        if match})
    others = [name for name in differ if not re.search(r"\.[dcq]$", name)]
    return registers + others or differ


# ============================================================================
# Levels
# ============================================================================

def prove(top, netlists, work):
    os.makedirs(work, exist_ok=True)
    modules = {}
    for path in netlists:
        if not os.path.exists(path):
            raise ProofError(f"no netlist {path}")
        modules.update(netlist.read(path))
    if top not in modules:
        raise ProofError(f"no module {top} in {' '.join(netlists)}")
    inputs = modules[top].port_bits("input")
    for port in MODES["func"]:
        if port not in inputs:
            raise ProofError(f"{top} has no input {port}")
    width = len(modules[top].bits("scan_in"))
    if width < 1 or f"scan_in[{width - 1}]" not in inputs:
        raise ProofError(f"{top} has no scan_in bus")

    path = os.path.join(work, "proof.ys")
    with open(path, "w") as output:
        output.write(script(top, [os.path.abspath(netlist) for netlist in netlists], width, work))
    with open(os.path.join(work, "yosys.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", path], stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if result.returncode != 0:
        raise ProofError(f"yosys failed, see {work}/yosys.log")

    with open(os.path.join(work, "boxes.txt")) as listing:
        boxes = [line for line in listing if "/" in line]
    return {
        "scan_inputs": width,
        "registers": counted(os.path.join(work, "registers.txt")),
        "boxes": len(boxes),
        "compared": counted(os.path.join(work, "compared.txt")),
        "func": outcome(os.path.join(work, "func.txt")),
        "shift": outcome(os.path.join(work, "shift.txt")),
    }


def verdict(name, found):
    figure = (f"{found['scan_inputs']} scan inputs, {found['registers']} flip-flops, "
              f"{found['boxes']} clock gates and macros, {found['compared']} compared points")
    state, differ = found["func"]
    if state == "undecided":
        return False, f"FAIL  {name}  the solver did not decide func mode; {figure}"
    if state == "refuted":
        points = reached(differ)
        shown = ", ".join(points[:SHOWN]) + (f" and {len(points) - SHOWN} more" if len(points) > SHOWN else "")
        return False, f"FAIL  {name}  a scan input reaches state in func mode at {shown}; {figure}"

    # Shift mode must let the scan inputs through, or the miter compares
    # nothing that scan reaches and its func proof says nothing.
    state, differ = found["shift"]
    if state != "refuted":
        return False, f"FAIL  {name}  no scan input reaches state in shift mode either ({state}); {figure}"
    return True, f"PASS  {name}  func mode proved, shift mode reaches state; {figure}"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="func-mode proof that no scan input reaches register state")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist; the cluster is then proved flat with its partitions")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/isolation"))
    arguments = parser.parse_args()

    levels = [(PARTITION, [arguments.partition])]
    if arguments.top:
        levels.append((CLUSTER, [arguments.partition, arguments.top]))
    failed = 0
    for top, netlists in levels:
        name = f"scan_isolation {top}"
        try:
            found = prove(top, netlists, os.path.join(os.path.abspath(arguments.work), top))
            passed, line = verdict(name, found)
        except (ProofError, netlist.NetlistError, OSError) as error:
            passed, line = False, f"FAIL  {name}  {error}"
        failed += not passed
        print(line, flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

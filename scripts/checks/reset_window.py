#!/usr/bin/env python3
# ============================================================================
# reset_window.py : resets near pclk edges on a gate netlist with delays
# ============================================================================

import argparse
import concurrent.futures
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT  = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "scripts/checks/reset_window_tb.sv")
NAME  = "reset_window gbdt_cluster"

# fault lines printed per sweep
SHOWN_FAULTS = 12

# Reset, access, APB master, the pclk edges swept, the first and last
# offset to each edge and the step, in ps. Edge 2 takes the transfer into
# apb_regs, edge 5 is where the cdc takes the request, and the later edges
# cover the crossing until the transfer completes at edge 10. A
# half-loaded word after an APB reset shows in a window of a few ps only,
# so those sweeps take finer steps. Each sweep must start before the
# latest arrival of its reset at a pclk flop, which the check works out
# for every draw. The master either holds its outputs to the next pclk
# edge or, with an asynchronous reset of its own, drops them as presetn
# falls.
#
# The short sweep pulses rst_n low for one clk period after edge 6, with
# the core clock moved along with it. The pclk side then takes the core's
# answer at edge 8 before it sees the reset, while the core leaves its
# reset with the request still raised. A core that answers again there
# rewrites the answer as edge 8 samples it, from about 1230 to 1570 ps
# after edge 6 in delay draws 1 to 6.
SWEEPS = [
    ("core",  "read",  "held",    2, 10, -700,  100, 5),
    ("core",  "write", "held",    2, 10, -700,  100, 5),
    ("apb",   "write", "held",    2, 10, -500,  100, 2),
    ("apb",   "write", "dropped", 2, 10, -500,  100, 2),
    ("short", "read",  "held",    6,  6, 1100, 1900, 2),
]

# reset input of each sweep that starts at an offset before the edges
RESET_PINS = {"core": "rst_n", "apb": "presetn"}

# The short sweep must move that second answer, whether the core gives
# it or not, from at least 550 ps before edge 8 to 100 ps after it, in
# steps of at most 5 ps. Such an answer was seen to tear the read 120 to
# 245 ps before edge 8 without the wires below, and up to 475 ps before
# it with them.
SECOND_ANSWER_SPAN = (-550, 100)
SECOND_ANSWER_GAP  = 5

# delays drawn per instance, ps
GATE_DELAY = (8, 40)
FLOP_DELAY = (25, 55)

# Each flop also takes its D input through a wire of its own, up to
# CAPTURE_SKEW ps long. A reset that reaches flops through logic reaches
# them in an order set mainly by how deep the synthesized cones put it,
# which the real netlist need not share. Draws therefore come in pairs
# (1 and 2, 3 and 4, ...) with one set of wires, taken as drawn in the
# first and mirrored in the second, so two flops whose wires differ by
# more than their cones do meet the edge in both orders.
CAPTURE_SKEW = 250

GATES = {
    "NOT":    ("A",       "~A"),
    "BUF":    ("A",       "A"),
    "AND":    ("A, B",    "A & B"),
    "NAND":   ("A, B",    "~(A & B)"),
    "OR":     ("A, B",    "A | B"),
    "NOR":    ("A, B",    "~(A | B)"),
    "XOR":    ("A, B",    "A ^ B"),
    "XNOR":   ("A, B",    "~(A ^ B)"),
    "ANDNOT": ("A, B",    "A & ~B"),
    "ORNOT":  ("A, B",    "A | ~B"),
    "MUX":    ("A, B, S", "S ? B : A"),
}

# Flops sample D exactly at the edge, with no setup or hold window, since
# the synchronizer flops must not turn a late reset into an unknown.
FLOPS = {
    "DFF_P":   ("",  "Q <= #DELAY late;"),
    "DFF_PN0": ("R", "Q <= #DELAY R ? late : 1'b0;"),
    "DFF_PN1": ("R", "Q <= #DELAY R ? late : 1'b1;"),
}


# ============================================================================
# Netlist
# ============================================================================

SYNTHESIS = """\
read_slang --ignore-assertions -I {rtl} --top gbdt_cluster {files}
hierarchy -top gbdt_cluster

# The core counters become an input, the core copy of the configuration
# an output, and every other output is dropped with the logic behind it.
expose -input w:counter
delete -port o:* o:apb_* %d
expose w:idle_timeout w:config_valid w:core_rst_n
setattr -unset keep
setattr -mod -unset keep
opt -purge

# ASAP7 has no flop with enable or synchronous reset, so both go into logic
synth -flatten -top gbdt_cluster
dfflegalize -cell $_DFF_P_ 01 -cell $_DFF_PN0_ 01 -cell $_DFF_PN1_ 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean -purge
stat
write_verilog -noattr -noexpr {netlist}
"""


def sources(rtl):
    files = [os.path.join(rtl, "gbdt_pkg.sv")]
    for folder in ("common", "partition", "top"):
        found = sorted(glob.glob(os.path.join(rtl, folder, "*.sv")))
        if not found:
            raise FileNotFoundError(f"no RTL in {os.path.join(rtl, folder)}")
        files += found
    files += sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "tb/cells/*.v")))
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise FileNotFoundError(f"missing {missing[0]}")
    return files


def synthesize(rtl, work):
    netlist = os.path.join(work, "apb_side.v")
    script = os.path.join(work, "apb_side.ys")
    log = os.path.join(work, "yosys.log")
    with open(script, "w") as output:
        output.write(SYNTHESIS.format(rtl=rtl, files=" ".join(sources(rtl)), netlist=netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    command = ["yosys", "-q", "-l", log, "-s", script]
    print("RUN   " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.exists(netlist):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line]
        raise RuntimeError(f"yosys failed: {errors[-1:] or 'see ' + log}")
    with open(netlist) as source:
        text = source.read()
    for port in ("counter", "idle_timeout", "config_valid", "core_rst_n", "apb_prdata", "apb_pready", "apb_pslverr"):
        if not re.search(rf"^\s*(input|output)\s+(\[[0-9:]+\]\s+)?{port};", text, re.M):
            raise RuntimeError(f"the APB side netlist has no port {port}")
    return text


# Each instance of a generic cell gets its own delay, and each flop a
# random start value, from one seeded draw, so a run can be repeated. The
# wires come from a second draw shared by the pair.
def annotate(text, seed):
    draw = random.Random(seed)
    wires = random.Random(f"capture skew {(seed + 1) // 2}")
    mirrored = seed % 2 == 0
    counts = {}

    def delay(match):
        cell = match.group(2)
        if cell not in GATES and cell not in FLOPS:
            raise RuntimeError(f"no model for cell $_{cell}_")
        counts[cell] = counts.get(cell, 0) + 1
        if cell in FLOPS:
            skew = wires.randint(0, CAPTURE_SKEW)
            skew = CAPTURE_SKEW - skew if mirrored else skew
            parameters = (f"#(.DELAY({draw.randint(*FLOP_DELAY)}), .SKEW({skew}), "
                          f".INIT(1'b{draw.randint(0, 1)}))")
        else:
            parameters = f"#(.DELAY({draw.randint(*GATE_DELAY)}))"
        return f"{match.group(1)}\\$_{cell}_ {parameters} "

    annotated = re.sub(r"^(\s*)\\\$_(\w+?)_\s+", delay, text, flags=re.M)
    flops = sum(counts.get(cell, 0) for cell in FLOPS)
    gates = sum(counts.values()) - flops
    if flops == 0 or gates == 0:
        raise RuntimeError("the APB side netlist holds no flops or no gates")
    return "`timescale 1ps/1ps\n" + annotated, gates, flops


def models():
    lines = ["`timescale 1ps/1ps", ""]
    for cell, (inputs, function) in GATES.items():
        lines += [f"module \\$_{cell}_ #(parameter integer DELAY = 1) (input {inputs}, output Y);",
                  f"  assign #DELAY Y = {function};",
                  "endmodule", ""]
    for cell, (reset, update) in FLOPS.items():
        ports = "input C, input D" + (f", input {reset}" if reset else "")
        events = "posedge C" + (f" or negedge {reset}" if reset else "")
        lines += [f"module \\$_{cell}_ #(parameter integer DELAY = 1, parameter integer SKEW = 0, "
                  f"parameter INIT = 1'b0) ({ports}, output reg Q);",
                  "  reg late;",
                  "  initial Q = INIT;",
                  "  always @(D) late <= #SKEW D;",
                  f"  always @({events}) {update}",
                  "endmodule", ""]
    return "\n".join(lines)


# Latest time after rst_n or presetn falls at which the fall reaches the
# D input of a pclk flop, through a reset synchronizer on pclk and the
# gates behind it, wire included. Flops that the reset clears directly
# are left out. A sweep that starts later than this before each edge
# misses some of the splits the reset can cause.
def reset_arrival(annotated, instances):
    instance = re.compile(r"^\s*\\\$_(\w+?)_\s+#\(((?:[^()]|\([^()]*\))*)\)\s+\S+(?:\s*/\*.*?\*/)?\s*\((.*?)\);",
                          re.M | re.S)
    drivers = {}
    flops = []
    for cell, parameters, body in instance.findall(annotated):
        values = dict(re.findall(r"\.(\w+)\(([^()]*)\)", parameters))
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        if cell in FLOPS:
            flops.append((pins, int(values["DELAY"]), int(values["SKEW"])))
        else:
            drivers[pins["Y"]] = (int(values["DELAY"]), [net for pin, net in pins.items() if pin != "Y"])
    if len(flops) + len(drivers) != instances:
        raise RuntimeError(f"{len(flops) + len(drivers)} of {instances} instances read back for the reset arrival")

    latest = {}
    for reset in RESET_PINS.values():
        sources = {pins["Q"]: delay for pins, delay, skew in flops if pins.get("R") == reset and pins["C"] == "pclk"}
        reached = {}

        def arrival(net):
            if net in sources:
                return sources[net]
            if net == reset:
                return 0
            if net not in reached:
                reached[net] = None
                if net in drivers:
                    delay, inputs = drivers[net]
                    times = [time for time in map(arrival, inputs) if time is not None]
                    reached[net] = max(times) + delay if times else None
            return reached[net]

        times = [arrival(pins["D"]) + skew for pins, delay, skew in flops
                 if pins["C"] == "pclk" and pins.get("R") != reset and arrival(pins["D"]) is not None]
        if not times:
            raise RuntimeError(f"{reset} reaches no pclk flop through a synchronizer")
        latest[reset] = max(times)
    return latest


def build(text, seed, work):
    annotated, gates, flops = annotate(text, seed)
    latest = reset_arrival(annotated, gates + flops)
    print(f"NOTE  draw {seed}  {gates} gates of {GATE_DELAY[0]} to {GATE_DELAY[1]} ps, "
          f"{flops} flops of {FLOP_DELAY[0]} to {FLOP_DELAY[1]} ps, wires of 0 to {CAPTURE_SKEW} ps"
          f"{', mirrored' if seed % 2 == 0 else ''}, latest reset arrival {latest['rst_n']} ps (rst_n), "
          f"{latest['presetn']} ps (presetn)")
    netlist = os.path.join(work, f"apb_side_draw{seed}.v")
    with open(netlist, "w") as output:
        output.write(annotated)
    simulation = os.path.join(work, f"reset_window_draw{seed}.vvp")
    command = ["iverilog", "-g2012", "-s", "reset_window_tb", "-o", simulation,
               BENCH, netlist, os.path.join(work, "generic_cells.v")]
    print("RUN   " + " ".join(command))
    built = subprocess.run(command, capture_output=True, text=True, timeout=600)
    if built.returncode != 0:
        errors = [line for line in built.stderr.splitlines() if "error" in line.lower()]
        raise RuntimeError(f"iverilog failed: {errors[:1] or built.stderr.strip()[-200:]}")
    return simulation, latest


# ============================================================================
# Simulation
# ============================================================================

def label(sweep):
    reset, access, master = sweep[:3]
    return f"{reset} reset, {access}" + (f", master {master}" if reset == "apb" else "")


def simulate(simulation, seed, sweep, work):
    reset, access, master, first, last, start, end, step = sweep
    log = os.path.join(work, f"draw{seed}_{reset}_{access}_{master}.log")
    command = ["vvp", "-n", simulation, f"+reset={reset}", f"+access={access}", f"+master={master}",
               f"+first_edge={first}", f"+last_edge={last}", f"+from_ps={start}",
               f"+to_ps={end}", f"+step_ps={step}", f"+seed={seed}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return command, result.returncode, result.stdout, log


def verdict(sweep, code, output, log):
    reset = sweep[0]
    results = re.findall(r"^RESET_WINDOW RESULT trials (\d+) completions (\d+) normal (\d+) refused (\d+) "
                         r"abandoned (\d+) faults (\d+)$", output, re.M)
    if code != 0 or not results:
        return None, f"no result, see {log}"
    counts = dict(zip(("trials", "completions", "normal", "refused", "abandoned", "faults"),
                      (int(value) for value in results[-1])))
    if counts["faults"]:
        return counts, f"{counts['faults']} faults"
    if reset == "core" and (counts["normal"] == 0 or counts["refused"] == 0):
        return counts, f"the sweep did not reach both outcomes ({counts['normal']} normal, {counts['refused']} refused)"
    if reset == "apb" and counts["abandoned"] == 0:
        return counts, "no transfer was abandoned by the APB reset"
    if reset == "short":
        spans = re.findall(r"^RESET_WINDOW SPAN placed (\d+) from (-?\d+) to (-?\d+) ps, gap (\d+) ps$",
                           output, re.M)
        if not spans:
            return counts, f"no span of the second answer, see {log}"
        placed, first, last, gap = (int(value) for value in spans[-1])
        counts["span"] = f", second answer at {first} to {last} ps, gap {gap} ps"
        if (placed < counts["trials"] or first > SECOND_ANSWER_SPAN[0] or last < SECOND_ANSWER_SPAN[1]
                or gap > SECOND_ANSWER_GAP):
            return counts, (f"the second answer was placed from {first} to {last} ps with gaps up to {gap} ps "
                            f"in {placed} of {counts['trials']} trials, not across {SECOND_ANSWER_SPAN[0]} to "
                            f"{SECOND_ANSWER_SPAN[1]} ps in steps of {SECOND_ANSWER_GAP} ps")
        if counts["normal"] == 0:
            return counts, "no access completed normally"
    return counts, ""


def main():
    parser = argparse.ArgumentParser(description="APB accesses against a reset near each pclk edge, "
                                                 "on the APB side synthesized to gates with delays")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/reset_window"))
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2], help="delay draws, in pairs")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # a draw without its mirror leaves one order of each flop pair untried
    unpaired = [seed for seed in arguments.seeds if seed < 1 or seed - 1 + 2 * (seed % 2) not in arguments.seeds]
    if unpaired:
        print(f"FAIL  {NAME}  draws {unpaired} run without their pair (1 and 2, 3 and 4, ...)")
        return 1

    try:
        text = synthesize(os.path.abspath(arguments.rtl), work)
        with open(os.path.join(work, "generic_cells.v"), "w") as output:
            output.write(models())
        simulations = {seed: build(text, seed, work) for seed in arguments.seeds}
        jobs = [(seed, sweep) for seed in arguments.seeds for sweep in SWEEPS]

        # longest sweeps first
        order = sorted(jobs, key=lambda job: -(job[1][4] - job[1][3] + 1) * (job[1][6] - job[1][5]) / job[1][7])
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(arguments.jobs, 4))) as pool:
            pending = {job: pool.submit(simulate, simulations[job[0]][0], job[0], job[1], work) for job in order}
            runs = [pending[job].result() for job in jobs]
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {NAME}  {error}")
        return 1

    failed = []
    trials = 0
    completions = 0
    for (seed, sweep), (command, code, output, log) in zip(jobs, runs):
        print("RUN   " + " ".join(command))
        faults = [line[len("RESET_WINDOW "):] for line in output.splitlines() if line.startswith("RESET_WINDOW FAULT")]
        for line in faults[:SHOWN_FAULTS]:
            print(line)
        if len(faults) > SHOWN_FAULTS:
            print(f"NOTE  {len(faults) - SHOWN_FAULTS} more faults in {log}")
        counts, problem = verdict(sweep, code, output, log)
        if counts:
            trials += counts["trials"]
            completions += counts["completions"]
            print(f"NOTE  draw {seed}  {label(sweep):<32} {counts['trials']} trials, {counts['normal']} normal, "
                  f"{counts['refused']} refused, {counts['abandoned']} abandoned, {counts['faults']} faults"
                  f"{counts.get('span', '')}")
        if problem:
            failed.append(f"draw {seed} {label(sweep)}: {problem}")
        pin = RESET_PINS.get(sweep[0])
        if pin and sweep[5] > -simulations[seed][1][pin]:
            failed.append(f"draw {seed} {label(sweep)}: the sweep starts {-sweep[5]} ps before each edge, but {pin} "
                          f"reaches a pclk flop up to {simulations[seed][1][pin]} ps after it falls")

    elapsed = time.time() - started
    if failed:
        print(f"FAIL  {NAME}  {'; '.join(failed)} ({elapsed:.0f} s)")
        return 1
    print(f"PASS  {NAME}  {trials} trials in {len(arguments.seeds)} delay draws, {completions} transfers "
          f"completed, none mixed ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

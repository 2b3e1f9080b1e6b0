#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat setup and hold of the cluster, all modes
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT       = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT     = os.path.join(ROOT, "scripts/checks/flat_timing.tcl")
LIBRARY    = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
FAMILIES   = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["RVT", "LVT", "SLVT"]
MACROS     = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]
MODES      = ["func", "shift"]
CORNERS    = ["SS", "FF"]
FIGURES = {"setup_wns": r"worst slack max (\S+)", "setup_tns": r"tns max (\S+)",
           "hold_wns": r"worst slack min (\S+)", "hold_tns": r"tns min (\S+)"}


class InputError(Exception):
    pass


def liberty(corner):
    files = []
    for threshold in THRESHOLDS:
        for family in FAMILIES:
            found = sorted(glob.glob(f"{LIBRARY}/asap7sc7p5t_{family}_{threshold}_{corner}_nldm_2*.lib*"))
            if not found:
                raise InputError(f"no {family} {threshold} Liberty file at {corner}")
            files.append(found[0])
    # The macros have a typical view only, which serves every corner.
    for macro in MACROS:
        files.append(f"{LIBRARY}/{macro}.lib")
    return files


def need(path, what):
    if not path or not os.path.exists(path):
        raise InputError(f"missing {what}: {path}")
    return os.path.abspath(path)


# ============================================================================
# One session for each mode and corner
# ============================================================================

def session(settings, mode, corner, work):
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_ROOT=ROOT,
                       FLAT_LIBERTY=" ".join(liberty(corner)), **settings[corner])
    log = os.path.join(work, f"flat_{mode}_{corner}.log")
    with open(log, "w") as output:
        ran = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "1", SCRIPT],
                             stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=work,
                             timeout=3600)
    with open(log) as output:
        text = output.read()
    return judge(text, ran.returncode, mode, corner, log)


def judge(text, code, mode, corner, log):
    result = {"mode": mode, "corner": corner, "problems": []}
    problems = result["problems"]
    if code != 0 or "FLAT done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        problems.append(f"sta stopped ({errors[0] if errors else 'no end marker'}), see {log}")
        return result

    # check_setup prints nothing when every endpoint is clocked and constrained.
    checks = text.split("FLAT annotated")[0].split("\n")
    marker = [index for index, line in enumerate(checks) if line.startswith("FLAT setup checks")]
    if not marker:
        problems.append("no setup check marker")
    for line in checks[marker[0] + 1:] if marker else []:
        if line.startswith(("Warning", "Error")):
            problems.append(f"check_setup: {line.strip()}")

    annotated = re.search(r"FLAT annotated (\d)", text)
    unannotated = re.search(r"FLAT unannotated_loaded (\d+)(.*)", text)
    partial = re.search(r"Found (\d+) partially unannotated drivers", text)
    if not annotated or not unannotated or not partial:
        problems.append("no parasitic annotation report")
    elif annotated.group(1) == "1" and (int(unannotated.group(1)) or int(partial.group(1))):
        problems.append(f"{unannotated.group(1)} loaded drivers unannotated ({unannotated.group(2).strip()[:80]}), "
                        f"{partial.group(1)} partly")
    result["annotated"] = bool(annotated and annotated.group(1) == "1")

    for figure, pattern in FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            problems.append(f"no {figure} in {log}")
            continue
        value = float(match.group(1))
        result[figure] = value
        if figure.endswith("wns") and value < 0:
            problems.append(f"{figure.replace('_', ' ')} {value:.1f} ps")
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="flat timing of the cluster across its partitions")
    parser.add_argument("--top-dir", default=os.path.join(ROOT, "build/signoff/gbdt_cluster"),
                        help="sign-off output of the top (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--partition-dir", default=os.path.join(ROOT, "build/signoff/gbdt_partition"),
                        help="sign-off output of the partition")
    parser.add_argument("--top-netlist", help="top netlist in place of the sign-off one")
    parser.add_argument("--partition-netlist", help="partition netlist in place of the sign-off one")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without wires, before the sign-off parasitics exist")
    parser.add_argument("--ideal-clocks", action="store_true", help="time a netlist that has no clock tree")
    parser.add_argument("--extra-tcl", default="", help="Tcl sourced after the constraints")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco times func mode at the ECO revision's clock")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/flat"))
    arguments = parser.parse_args()

    name = "flat_timing gbdt_cluster"
    try:
        os.makedirs(arguments.work, exist_ok=True)
        top_netlist = need(arguments.top_netlist or os.path.join(arguments.top_dir, "layout/final.v"),
                           "top netlist")
        partition_netlist = need(arguments.partition_netlist or
                                 os.path.join(arguments.partition_dir, "layout/final.v"), "partition netlist")
        settings = {}
        for corner in CORNERS:
            settings[corner] = {"FLAT_TOP_NETLIST": top_netlist,
                                "FLAT_PARTITION_NETLIST": partition_netlist,
                                "FLAT_PROPAGATED": "0" if arguments.ideal_clocks else "1",
                                "FLAT_REVISION": arguments.revision,
                                "FLAT_EXTRA_TCL": os.path.abspath(arguments.extra_tcl) if arguments.extra_tcl else "",
                                "FLAT_TOP_SPEF": "", "FLAT_PARTITION_SPEF": ""}
            if not arguments.no_parasitics:
                settings[corner]["FLAT_TOP_SPEF"] = need(
                    os.path.join(arguments.top_dir, f"parasitics/{corner}.spef"), f"top parasitics at {corner}")
                settings[corner]["FLAT_PARTITION_SPEF"] = need(
                    os.path.join(arguments.partition_dir, f"parasitics/{corner}.spef"),
                    f"partition parasitics at {corner}")
        if arguments.extra_tcl:
            need(arguments.extra_tcl, "extra Tcl")
        with ThreadPoolExecutor(max_workers=4) as pool:
            runs = [pool.submit(session, settings, mode, corner, arguments.work)
                    for mode in MODES for corner in CORNERS]
            results = [run.result() for run in runs]
    except (InputError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {name}  {error}")
        return 1

    print(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}  (ps)")
    problems = []
    for result in results:
        values = [result.get(figure) for figure in FIGURES]
        shown = [f"{value:.1f}" if value is not None else "none" for value in values]
        print(f"{result['mode']:<6} {result['corner']:<6} {shown[0]:>10} {shown[1]:>12} {shown[2]:>10} {shown[3]:>12}")
        problems += [f"{result['mode']} {result['corner']}: {problem}" for problem in result["problems"]]

    def worst(figure):
        values = [result[figure] for result in results if figure in result]
        return f"{min(values):.1f} ps" if len(values) == len(results) else "unknown"

    figure = f"setup WNS {worst('setup_wns')}, hold WNS {worst('hold_wns')} over {len(results)} mode and corner runs"
    if arguments.no_parasitics or arguments.ideal_clocks:
        print("NOTE  " + ("no parasitics read, wire delay left out; " if arguments.no_parasitics else "")
              + ("clocks ideal" if arguments.ideal_clocks else "clocks propagated"))
        problems.append("not a sign-off run (" + ", ".join(
            word for word, used in (("no parasitics", arguments.no_parasitics),
                                    ("ideal clocks", arguments.ideal_clocks)) if used) + ")")
    for problem in problems[:20]:
        print(f"      {problem}")
    if problems:
        print(f"FAIL  {name}  {len(problems)} problems; {figure}")
        return 1
    print(f"PASS  {name}  {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

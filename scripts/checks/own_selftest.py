#!/usr/bin/env python3
# ============================================================================
# own_selftest.py : every bad case must fail its own check
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT     = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS   = os.path.join(ROOT, "scripts/checks")
CASES    = os.path.join(ROOT, "tests/cases")
PYTHON   = sys.executable or "python3"
OPENROAD = ["openroad", "-no_splash", "-exit", "-python"]
PLATFORM = "/opt/orfs/flow/platforms/asap7"
LIBRARY  = f"{PLATFORM}/lib/NLDM"
MACROS   = ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def verdict(text):
    lines = [line for line in text.splitlines() if line.startswith(("PASS  ", "FAIL  "))]
    return lines[-1] if lines else "no result line"


# ============================================================================
# Inputs
# ============================================================================

# Sign-off outputs are used where they exist. Before routing, the placed
# databases stand in, with parasitics estimated from placement and ideal
# clocks, so that every bad case can run.
ESTIMATE = """\
foreach library {{{libraries}}} {{ read_liberty $library }}
read_db {database}
source {platform}/setRC.tcl
estimate_parasitics -placement -spef_file {folder}/parasitics/SS.spef
write_verilog -remove_cells {{TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL}} {folder}/layout/final.v
"""


def estimate(block, work):
    folder = os.path.join(work, "estimate", block)
    database = os.path.join(ROOT, f"build/{block}/results/3_place.odb")
    if not os.path.exists(database):
        raise FileNotFoundError(f"no sign-off output and no placed database {database}")
    for part in ("layout", "parasitics"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    libraries = [os.path.join(LIBRARY, name) for name in sorted(os.listdir(LIBRARY))
                 if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(R|L|SL)VT_SS_nldm_2", name)]
    libraries += [os.path.join(LIBRARY, f"{macro}.lib") for macro in MACROS]
    if block == "gbdt_cluster":
        libraries.append(os.path.join(ROOT, "build/gbdt_cluster/abstract/gbdt_partition_ss.lib"))
    script = os.path.join(work, f"estimate_{block}.tcl")
    with open(script, "w") as output:
        output.write(ESTIMATE.format(libraries=" ".join(libraries), database=database,
                                     platform=PLATFORM,
                                     folder=folder))
    code, text = run(["openroad", "-no_splash", "-exit", script], os.path.join(work, f"estimate_{block}.log"))
    spef = os.path.join(folder, "parasitics/SS.spef")
    if code != 0 or not os.path.exists(spef) or not os.path.exists(os.path.join(folder, "layout/final.v")):
        raise RuntimeError(f"could not estimate {block}: {text.strip()[-300:]}")
    shutil.copyfile(spef, os.path.join(folder, "parasitics/FF.spef"))
    return folder


def inputs(work):
    found = {"estimated": False}
    for level, block in (("partition", "gbdt_partition"), ("top", "gbdt_cluster")):
        signoff = os.path.join(ROOT, f"build/signoff/{block}")
        needed = [os.path.join(signoff, path) for path in
                  ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef")]
        if not all(os.path.exists(path) for path in needed):
            signoff = estimate(block, work)
            found["estimated"] = True
        found[f"{level}_signoff"] = signoff
        found[f"{level}_netlist"] = os.path.join(signoff, "layout/final.v")
        results = os.path.join(ROOT, f"build/{block}/results")
        database = os.path.join(results, "6_final.odb")
        found[f"{level}_odb"] = database if os.path.exists(database) else os.path.join(results, "3_place.odb")
        found[f"{level}_placed_odb"] = os.path.join(results, "3_place.odb")
    return found


# ============================================================================
# Checks and bad cases
# ============================================================================

def scan(found, partition=None, top=None, cluster=False, work=""):
    command = [PYTHON, f"{CHECKS}/scan_flush.py", "--partition", partition or found["partition_netlist"],
               "--work", work]
    if cluster:
        command += ["--top", top or found["top_netlist"]]
    return command


def isolation(partition=None, work=""):
    return [PYTHON, f"{CHECKS}/scan_isolation.py", "--work", work,
            "--partition", partition or os.path.join(ROOT, "build/gbdt_partition/results/6_final.v")]


def flat(found, top=None, partition_dir=None, extra="", work=""):
    command = [PYTHON, f"{CHECKS}/flat_timing.py", "--work", work,
               "--top-dir", found["top_signoff"], "--partition-dir", partition_dir or found["partition_signoff"],
               "--top-netlist", top or found["top_netlist"],
               "--partition-netlist", found["partition_netlist"]]
    if found["estimated"]:
        command.append("--ideal-clocks")
    if extra:
        command += ["--extra-tcl", extra]
    return command


def counts(found, partition=None, partition_placed=None, revision="base"):
    return OPENROAD + [f"{CHECKS}/cell_counts.py", "--partition", partition or found["partition_odb"],
                       "--top", found["top_odb"],
                       "--partition-placed", partition_placed or found["partition_placed_odb"],
                       "--top-placed", found["top_placed_odb"], "--revision", revision]


def eco_changes(found, eco=None):
    return OPENROAD + [f"{CHECKS}/eco_changes.py", "--level", "gbdt_partition",
                       "--base", found["partition_odb"], "--eco", eco or found["partition_odb"]]


def netlist_fault(fault, level):
    def make(found, work):
        output = os.path.join(work, f"{fault}.v")
        return [PYTHON, f"{CASES}/scan_faults.py", fault, found[f"{level}_netlist"], output], output
    return make


# The proof reads the flow's routed netlist, so its fault starts there.
def routed_fault(fault):
    def make(found, work):
        output = os.path.join(work, f"{fault}.v")
        source = os.path.join(ROOT, "build/gbdt_partition/results/6_final.v")
        return [PYTHON, f"{CASES}/scan_faults.py", fault, source, output], output
    return make


def rtl_fault(fault):
    def make(found, work):
        output = os.path.join(work, fault)
        return [PYTHON, f"{CASES}/xcheck_faults.py", fault, output], output
    return make


def reset_window_fault(fault):
    def make(found, work):
        output = os.path.join(work, fault)
        return [PYTHON, f"{CASES}/reset_window_faults.py", fault, output], output
    return make


def spef_fault(fault):
    def make(found, work):
        output = os.path.join(work, "gbdt_partition")
        return [PYTHON, f"{CASES}/spef_faults.py", fault, found["partition_signoff"], output], output
    return make


def database_fault(fault, source="partition_odb"):
    def make(found, work):
        output = os.path.join(work, f"{fault}.odb")
        return OPENROAD + [f"{CASES}/count_faults.py", fault, found[source], output], output
    return make


# Name, baseline, fault writer, check of the faulty input, phrase of the
# expected failure
def cases():
    return [
        ("scan_cut", "scan partition", netlist_fault("scan_cut", "partition"),
         lambda found, made, work: scan(found, partition=made, work=work), "is tied to 0"),
        ("scan_enable_low", "scan partition", netlist_fault("scan_enable_low", "partition"),
         lambda found, made, work: scan(found, partition=made, work=work), "chains do not flush"),
        ("scan_gate_closed", "scan cluster", netlist_fault("scan_gate_closed", "top"),
         lambda found, made, work: scan(found, top=made, cluster=True, work=work), "chains do not flush"),
        ("scan_mixed_clock", "scan cluster", netlist_fault("scan_mixed_clock", "top"),
         lambda found, made, work: scan(found, top=made, cluster=True, work=work), "not clk alone"),
        ("isolation_captured", "isolation", routed_fault("scan_input_captured"),
         lambda found, made, work: isolation(partition=made, work=work),
         "a scan input reaches state in func mode"),
        ("xcheck_score_valid", "xcheck", rtl_fault("xcheck_score_valid"),
         lambda found, made, work: [PYTHON, f"{CHECKS}/xcheck.py", "--rtl", made, "--work", work],
         "unknown m_axis_tvalid"),
        ("xcheck_apb_error", "xcheck", rtl_fault("xcheck_apb_error"),
         lambda found, made, work: [PYTHON, f"{CHECKS}/xcheck.py", "--rtl", made, "--work", work],
         "unknown apb_pslverr"),
        ("reset_window_core", "reset window", reset_window_fault("reset_window_core"),
         lambda found, made, work: [PYTHON, f"{CHECKS}/reset_window.py", "--rtl", made, "--work", work],
         "completed with pslverr"),
        ("reset_window_apb", "reset window", reset_window_fault("reset_window_apb"),
         lambda found, made, work: [PYTHON, f"{CHECKS}/reset_window.py", "--rtl", made, "--work", work],
         "master held: "),
        ("reset_window_answer", "reset window", reset_window_fault("reset_window_answer"),
         lambda found, made, work: [PYTHON, f"{CHECKS}/reset_window.py", "--rtl", made, "--work", work],
         "short reset, read: "),
        ("flat_missing", "flat", None,
         lambda found, made, work: flat(found, top=os.path.join(work, "absent.v"), work=work),
         "missing top netlist"),
        ("flat_slow_cells", "flat", None,
         lambda found, made, work: flat(found, extra=f"{CASES}/flat_slow_cells.tcl", work=work),
         "setup wns"),
        ("flat_unclocked", "flat", netlist_fault("partition_unclocked", "top"),
         lambda found, made, work: flat(found, top=made, work=work), "unclocked"),
        ("flat_spef_truncated", "flat", spef_fault("spef_truncated"),
         lambda found, made, work: flat(found, partition_dir=made, work=work), "loaded drivers unannotated"),
        ("count_slvt_base", "counts", database_fault("count_slvt_base"),
         lambda found, made, work: counts(found, partition=made), "of partition cells over 25%"),
        ("count_slvt_eco", "counts eco", database_fault("count_slvt_eco"),
         lambda found, made, work: counts(found, partition=made, revision="eco"),
         "of partition cells over 28%"),
        ("count_removed", "counts", database_fault("count_removed", "partition_placed_odb"),
         lambda found, made, work: counts(found, partition_placed=made), "placed cells under"),
        ("eco_resized", "eco changes", database_fault("eco_resized"),
         lambda found, made, work: eco_changes(found, eco=made), "of instances changed"),
        ("eco_macro_moved", "eco changes", database_fault("eco_macro_moved"),
         lambda found, made, work: eco_changes(found, eco=made), "macros moved: "),
    ]


def baselines(found, work):
    return {
        "scan partition": lambda: scan(found, work=os.path.join(work, "scan_partition")),
        "scan cluster":   lambda: scan(found, cluster=True, work=os.path.join(work, "scan_cluster")),
        "isolation":      lambda: isolation(work=os.path.join(work, "isolation")),
        "xcheck":         lambda: [PYTHON, f"{CHECKS}/xcheck.py", "--work", os.path.join(work, "xcheck")],
        "reset window":   lambda: [PYTHON, f"{CHECKS}/reset_window.py", "--work", os.path.join(work, "reset_window")],
        "flat":           lambda: flat(found, work=os.path.join(work, "flat")),
        "counts":         lambda: counts(found),
        "counts eco":     lambda: counts(found, revision="eco"),
        "eco changes":    lambda: eco_changes(found),
    }


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="run every bad case of the project's own checks")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/selftest"))
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    try:
        found = inputs(work)
    except (OSError, RuntimeError) as error:
        print(f"FAIL  own_selftest  {error}")
        return 1
    for key in sorted(found):
        print(f"NOTE  {key:<18} {found[key]}")

    selected = [case for case in cases() if not arguments.only or case[0] in arguments.only]
    references = baselines(found, work)
    seen = {}
    caught = 0
    for name, baseline, fault, check, phrase in selected:
        if baseline not in seen:
            code, text = run(references[baseline](), os.path.join(work, f"baseline_{baseline.replace(' ', '_')}.log"))
            seen[baseline] = text
        case_work = os.path.join(work, name)
        os.makedirs(case_work, exist_ok=True)
        made = None
        if fault:
            command, made = fault(found, case_work)
            code, text = run(command, os.path.join(case_work, "fault.log"))
            if code != 0:
                print(f"FAIL  {name:<20} fault not written: {text.strip()[-200:]}")
                continue
        code, text = run(check(found, made, case_work), os.path.join(case_work, "check.log"))
        if phrase in seen[baseline]:
            print(f"FAIL  {name:<20} inconclusive, the unchanged input already shows '{phrase}'")
        elif code == 0:
            print(f"FAIL  {name:<20} not caught: {verdict(text)}")
        elif phrase not in text:
            print(f"FAIL  {name:<20} failed for another reason: {verdict(text)[:160]}")
        else:
            caught += 1
            print(f"PASS  {name:<20} caught: {verdict(text)[:160]}")

    if caught != len(selected):
        print(f"FAIL  own_selftest  {caught} of {len(selected)} bad cases caught")
        return 1
    print(f"PASS  own_selftest  {caught} of {len(selected)} bad cases caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())

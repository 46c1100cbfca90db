#!/usr/bin/env python3
#==============================================================================
# mutant_proof.py
# Proof that a listed mutant changes no port
#==============================================================================
"""Prove a mutant of tests/cases/mutants.toml equal to the design, with
SymbiYosys and property-directed reachability, in the mutant's scope.

drain: tests/drain_side_miter.sv compares the core side of one buffer of the
       design with that of the mutant, step by step, with the lane side free.
armed: tests/armed_term_check.sv proves on the design alone that the
       changed term of armed never decides its next value, in one lane's
       crossing with both clocks free and every reset of the minimum length.
       A mutant without the term then takes the same next state in every
       reached state.

Exit status: 0 proved, 1 a failing trace was found (it is kept in the run
folder), 2 no answer or the run could not be made.
"""

import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
TESTS = ROOT / "tests"

DRAIN_UNITS = ["sync_bit.sv", "sync_bus.sv", "reset_sync.sv", "lane_drain.sv"]
LANE_UNITS = ["sync_bit.sv", "sync_bus.sv", "reset_sync.sv", "lane_rx.sv", "lane_drain.sv"]

# Signals of lane_crossing that the armed check reads, and their port names
PROBES = {
    "u_lane_rx0.clear": "rx_clear",
    "u_lane_rx0.clear_previous": "rx_clear_previous",
    "u_lane_rx0.core_cleared_sync": "rx_core_cleared_sync",
    "u_lane_rx0.read_gray_sync": "rx_read_gray_sync",
    "u_lane_drain0.clear": "drain_clear",
    "u_lane_drain0.clear_previous": "drain_clear_previous",
    "u_lane_drain0.lane_cleared_sync": "drain_lane_cleared_sync",
    "u_lane_drain0.write_gray_sync": "drain_write_gray_sync",
}

# One bit of each data bus stands for all, see the harnesses; constant
# registers are then removed before the proof.
CLOSING = """proc
flatten
setundef -init -zero
opt -full
opt_dff -sat
opt_clean
"""


def read_copy(rtl, units, top):
    sources = " ".join(str(rtl / unit) for unit in units)
    return f"""read_slang --ignore-assertions --top {top} {TESTS / 'formal_cells.sv'} {sources} {TESTS / (top + '.sv')}
hierarchy -top {top}
proc
flatten
"""


def drain_script(mutant_rtl):
    script = ""
    for rtl, name in ((ROOT / "rtl", "golden"), (mutant_rtl, "changed")):
        script += read_copy(rtl, DRAIN_UNITS, "drain_side")
        script += f"rename drain_side {name}\ndesign -stash {name}\n"
    script += f"""read_verilog -sv -formal {TESTS / 'drain_side_miter.sv'}
design -copy-from golden -as golden golden
design -copy-from changed -as changed changed
hierarchy -top drain_side_miter
"""
    return script + CLOSING


def armed_script(core_edges, lane_edges):
    script = read_copy(ROOT / "rtl", LANE_UNITS, "lane_crossing")
    script += "cd lane_crossing\n"
    script += "".join(f"rename {signal} {port}\n" for signal, port in PROBES.items())
    script += "cd ..\n"
    script += "expose " + " ".join(f"lane_crossing/{port}" for port in PROBES.values()) + "\n"
    script += f"""rename lane_crossing probed
design -stash probed
read_verilog -sv -formal {TESTS / 'reset_rule.sv'} {TESTS / 'armed_term_check.sv'}
design -copy-from probed -as probed probed
hierarchy -top armed_term_check -chparam CORE_EDGES_RESET {core_edges} -chparam LANE_EDGES_RESET {lane_edges}
"""
    return script + CLOSING


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("folder")
    parser.add_argument("--mutants", default="tests/cases/mutants.toml")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--reset-edges", type=int, nargs=2, metavar=("CORE", "LANE"), default=(78, 17),
                        help="armed scope: rising edges of core_clk and rx_clk that a low reset port sees")
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    with open(arguments.mutants, "rb") as handle:
        listed = {entry["name"]: entry for entry in tomllib.load(handle)["mutant"]}
    if arguments.name not in listed:
        print(f"mutant_proof.py: no mutant {arguments.name} in {arguments.mutants}", file=sys.stderr)
        return 2
    scope = listed[arguments.name].get("scope")

    # Mutant copy of the RTL, outside the repository; the armed check reads
    # the design only, and the copy shows that the listed text still exists.
    applied = subprocess.run([sys.executable, str(ROOT / "scripts/apply_mutant.py"), "--mutants", arguments.mutants,
                              "--name", arguments.name, "--rtl", str(ROOT / "rtl"), "--out", str(folder),
                              "--whole-module"], capture_output=True, text=True)
    print(applied.stdout, end="")
    if applied.returncode != 0:
        print(applied.stderr, end="", file=sys.stderr)
        return 2

    if scope == "drain":
        script = drain_script(folder / "rtl")
        claim = "equal at the ports of drain_side, test_mode at 0, resets of any length"
    elif scope == "armed":
        script = armed_script(*arguments.reset_edges)
        claim = (f"the term never decides armed, test_mode at 0, resets low for at least "
                 f"{arguments.reset_edges[0]} core and {arguments.reset_edges[1]} lane edges")
    else:
        print(f"mutant_proof.py: {arguments.name} has no proof scope (drain or armed)", file=sys.stderr)
        return 2

    job = folder / "proof.sby"
    job.write_text(f"""[options]
mode prove
multiclock on
timeout {arguments.timeout}

[engines]
{arguments.engine}

[script]
{script}""")

    # The job's own time-out stops its engines; sby reports it as TIMEOUT.
    run = subprocess.run(["sby", "-f", str(job)], cwd=folder, capture_output=True, text=True)
    (folder / "sby.log").write_text(run.stdout + run.stderr)

    status = re.search(r"DONE \((\w+), rc=(\d+)\)", run.stdout)
    elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", run.stdout)
    seconds = elapsed[-1] if elapsed else "?"
    if status and status.group(1) == "PASS" and run.returncode == 0:
        print(f"{arguments.name}: PROVED, {claim} ({arguments.engine}, {seconds} s)")
        return 0
    if status and status.group(1) == "FAIL":
        failed = sorted(set(re.findall(r"Assert failed in \S+: (\S+)", run.stdout)))
        print(f"{arguments.name}: FAILS ({', '.join(failed) or 'see sby.log'}), {claim}; trace in {folder}/proof")
        return 1
    print(f"{arguments.name}: no answer ({status.group(1) if status else 'no status'}), see {folder}/sby.log")
    return 2


if __name__ == "__main__":
    sys.exit(main())

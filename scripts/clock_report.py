#!/usr/bin/env python3
#==============================================================================
# clock_report.py
# Clock skew, insertion and tree slew over every sink
#==============================================================================
"""Skew and insertion of each clock over all of its sinks: register clock
pins and macro clock pins, at the slow and fast corners. Clock-gate clock
pins are nodes of the tree, not sinks: their arrivals are printed, and the
skew counting them is shown for reference. Where an SDC sets a clock-path transition limit, the slew at every
pin of the tree is held to it in that SDC's mode.

Insertion is the latest late arrival at a sink. Skew is the spread of the
sinks' arrivals within one analysis (late or early, whichever is wider), so
the derate between early and late is not counted as skew. Exit status: 0
within the limits, 1 over a limit or without a clock tree, 2 when the
report is incomplete.
"""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from bus_report import CORNERS, SCRIPTS, ReportError, parse_spef, run_session

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
JUDGED = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
CLASSES = ("register", "gate", "macro")


def clock_path_slew_limit(sdc):
    """The SDC's set_max_transition -clock_path value in ps, or None."""
    limits = []
    with open(sdc) as stream:
        text = re.sub(r"\\\n", " ", stream.read())
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line.startswith("set_max_transition") or "-clock_path" not in line:
            continue
        words = [word for word in line.split()[1:] if not word.startswith("-")]
        try:
            limits.append(float(words[0]))
        except (IndexError, ValueError):
            raise ReportError(f"{sdc}: cannot read the limit of '{line}'")
    return min(limits) if limits else None


def read_session(lines, label):
    clocks = {}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "CLOCK":
            clocks[fields[1]] = {"sinks": [], "tree": [], "logic": [], "buffers": None}
        elif kind == "SINK":
            name, sort, inverted, late, early, slew, pin = fields[1:8]
            if "NA" in (late, early):
                raise ReportError(f"{label}: no clock arrival at {pin}")
            if inverted != "0":
                raise ReportError(f"{label}: {pin} is reached through an odd number "
                                  "of inverters, which this report does not time")
            clocks[name]["sinks"].append((sort, float(late), float(early), pin))
        elif kind == "TREEPIN":
            clocks[fields[1]]["tree"].append((fields[2], fields[3]))
        elif kind == "LOGIC":
            clocks[fields[1]]["logic"].append(f"{fields[3]} ({fields[2]})")
        elif kind == "TREE":
            clocks[fields[1]]["buffers"] = int(fields[3]) + int(fields[5])
    for name, clock in clocks.items():
        if clock["buffers"] is None or not clock["sinks"]:
            raise ReportError(f"{label}: trace of {name} incomplete")
    for name in JUDGED:
        if name not in clocks:
            raise ReportError(f"{label}: clock {name} not in the constraints")
    return clocks


def figures(clock):
    late = [sink[1] for sink in clock["sinks"]]
    early = [sink[2] for sink in clock["sinks"]]
    latest = max(clock["sinks"], key=lambda sink: sink[1])
    earliest = min(clock["sinks"], key=lambda sink: sink[1])
    counts = {sort: sum(1 for sink in clock["sinks"] if sink[0] == sort) for sort in CLASSES}
    ranges = {}
    for sort in CLASSES:
        values = [sink[1] for sink in clock["sinks"] if sink[0] == sort]
        if values:
            ranges[sort] = (min(values), max(values))
    leaves = [sink for sink in clock["sinks"] if sink[0] != "gate"]
    leaf_skew = max(max(sink[1] for sink in leaves) - min(sink[1] for sink in leaves),
                    max(sink[2] for sink in leaves) - min(sink[2] for sink in leaves))
    return {
        "leaf_skew": leaf_skew,
        "insertion": max(late),
        "skew": max(max(late) - min(late), max(early) - min(early)),
        "latest": latest, "earliest": earliest, "counts": counts, "ranges": ranges,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", default="constraints/leery_cata.sdc")
    parser.add_argument("--scan-sdc", default="constraints/scan.sdc")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE; without it, placement parasitics are estimated")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/checks/clock")
    parser.add_argument("--excerpt")
    args = parser.parse_args()
    args.propagated = True

    os.makedirs(args.out, exist_ok=True)
    try:
        args.spef = parse_spef(args.spef)
        sdcs = {"func": args.sdc, "scan": args.scan_sdc}
        slew_limits = {mode: clock_path_slew_limit(sdc) for mode, sdc in sdcs.items()}
        modes = ["func"] + [mode for mode in ("scan",) if slew_limits[mode] is not None]
        runs = [(mode, corner) for mode in modes for corner in CORNERS]
        threads = max(1, args.threads // len(runs))
        script = os.path.join(SCRIPTS, "clock_report.tcl")
        with ThreadPoolExecutor(len(runs)) as pool:
            jobs = {}
            for mode, corner in runs:
                session_args = argparse.Namespace(**vars(args))
                session_args.sdc = sdcs[mode]
                jobs[(mode, corner)] = pool.submit(run_session, script, corner, session_args,
                                                   {"CHECK_MODE": mode}, args.out, threads)
            sessions = {run: job.result() for run, job in jobs.items()}
        results = {run: read_session(sessions[run][0], f"{run[0]} {run[1]}") for run in runs}
    except ReportError as error:
        print(f"CLOCK REPORT ERROR {error}")
        return 2

    report = []
    parasitics = "SPEF" if args.spef else "placement estimate"
    report.append(f"Clock trees of {os.path.basename(args.def_file)}, {parasitics}, "
                  "propagated clocks")

    # No tree
    bare = sorted(name for name, clock in results[("func", "slow")].items()
                  if clock["buffers"] == 0)
    if bare:
        for name in bare:
            clock = results[("func", "slow")][name]
            report.append(f"  {name}: no clock tree ({len(clock['sinks'])} sinks, no buffer "
                          "or inverter on the way from its port)")
        report.append(f"CLOCK REPORT FAIL: no clock tree on {', '.join(bare)}")
        text = "\n".join(report) + "\n"
        sys.stdout.write(text)
        if args.excerpt:
            with open(args.excerpt, "w") as stream:
                stream.write(text)
        return 1

    # Skew and insertion
    report.append(f"Limits on {', '.join(JUDGED)}: skew {SKEW_LIMIT_PS:.0f} ps, "
                  f"insertion {INSERTION_LIMIT_PS:.0f} ps, at both corners (mode func)")
    report.append("Skew is judged over register and macro clock pins; the skew with the "
                  "clock-gate pins counted is shown for reference.")
    report.append("")
    report.append(f"{'clock':<10}{'corner':<7}{'regs':>6}{'gates':>6}{'macros':>7}"
                  f"{'insertion':>11}{'earliest':>10}{'w/ gates':>9}{'skew':>8}  result")
    failures = 0
    for name in sorted(results[("func", "slow")]):
        for corner in CORNERS:
            figure = figures(results[("func", corner)][name])
            counts = figure["counts"]
            if name in JUDGED:
                misses = []
                if figure["leaf_skew"] > SKEW_LIMIT_PS:
                    misses.append("skew")
                if figure["insertion"] > INSERTION_LIMIT_PS:
                    misses.append("insertion")
                failures += len(misses)
                result = "FAIL " + ",".join(misses) if misses else "pass"
            else:
                result = "no limit"
            report.append(f"{name:<10}{corner:<7}{counts['register']:>6}{counts['gate']:>6}"
                          f"{counts['macro']:>7}{figure['insertion']:>11.1f}"
                          f"{figure['earliest'][1]:>10.1f}{figure['skew']:>9.1f}"
                          f"{figure['leaf_skew']:>8.1f}  {result}")

    report.append("")
    report.append("Late arrival range by sink class at the slow corner (ps), and the extreme sinks:")
    for name in sorted(results[("func", "slow")]):
        figure = figures(results[("func", "slow")][name])
        ranges = "  ".join(f"{sort} {low:.1f}-{high:.1f}"
                           for sort, (low, high) in figure["ranges"].items())
        report.append(f"  {name:<9} {ranges}")
        report.append(f"  {'':<9} latest {figure['latest'][3]}, "
                      f"earliest {figure['earliest'][3]}")
        logic = results[("func", "slow")][name]["logic"]
        if logic:
            report.append(f"  {'':<9} other cells on the tree: {', '.join(logic[:4])}")

    # Clock-path slew
    report.append("")
    for mode in ("func", "scan"):
        limit = slew_limits[mode]
        if limit is None:
            report.append(f"Clock-path slew ({mode}): the SDC sets no set_max_transition "
                          "-clock_path, so tree slews are not judged in this mode")
            if mode == "func":
                for corner in CORNERS:
                    slews = [(float(slew), pin) for clock in results[(mode, corner)].values()
                             for slew, pin in clock["tree"] if slew != "NA"]
                    worst = max(slews)
                    report.append(f"  worst tree slew ({corner}): {worst[0]:.1f} ps at {worst[1]}")
            continue
        for corner in CORNERS:
            worst = None
            over = 0
            for name, clock in results[(mode, corner)].items():
                for slew, pin in clock["tree"]:
                    if slew == "NA":
                        print(f"CLOCK REPORT ERROR {mode} {corner}: no slew at {pin}")
                        return 2
                    if float(slew) > limit:
                        over += 1
                    if worst is None or float(slew) > worst[0]:
                        worst = (float(slew), pin)
            failures += over
            result = f"FAIL {over} pins over" if over else "pass"
            report.append(f"Clock-path slew ({mode} {corner}): limit {limit:.0f} ps, worst "
                          f"{worst[0]:.1f} ps at {worst[1]}  {result}")

    report.append("")
    report.append(f"CLOCK REPORT {'FAIL' if failures else 'PASS'}: {failures} limit(s) missed")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.excerpt:
        os.makedirs(os.path.dirname(args.excerpt) or ".", exist_ok=True)
        with open(args.excerpt, "w") as stream:
            stream.write(f"Written by scripts/clock_report.py (make -f tools/checks.mk clock-report)\n")
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

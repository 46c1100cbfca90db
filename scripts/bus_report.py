#!/usr/bin/env python3
#==============================================================================
# bus_report.py
# Gray pointer bus delay and spread, both corners
#==============================================================================
"""Delay from the launch clock pin to the first synchronizer stage's D pin
of each Gray pointer bus, and the spread between its bits.

The delay of a bus is its slowest bit with the late derate. The spread is
the latest late arrival less the earliest early arrival among its bits, at
the same corner. Exit status: 0 within the limits, 1 over a limit, 2 when
the report is incomplete (a session that failed, a bus or bit not found).
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

DELAY_LIMIT_PS = 600.0
SPREAD_LIMIT_PS = 150.0
LANES = 4
BUS_WIDTH = 7
CORNERS = ("slow", "fast")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class ReportError(Exception):
    pass


def run_session(script, corner, args, extra_env, log_dir, threads):
    """One openroad session at one corner; returns its output lines."""
    env = dict(os.environ)
    env.update(extra_env)
    env.update({
        "CHECK_PLATFORM": args.platform,
        "CHECK_CORNER": corner,
        "CHECK_DEF": os.path.abspath(args.def_file),
        "CHECK_SDC": os.path.abspath(args.sdc),
        "CHECK_MODE": extra_env.get("CHECK_MODE", "func"),
        "CHECK_PROPAGATED": "1" if args.propagated else "0",
        "CHECK_SPEF": os.path.abspath(args.spef[corner]) if corner in args.spef else "",
    })
    name = os.path.splitext(os.path.basename(script))[0]
    log = os.path.join(log_dir, f"{name}_{env['CHECK_MODE']}_{corner}.log")
    command = [args.openroad, "-no_splash", "-exit", "-threads", str(threads), script]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, env=env, stdout=stream,
                                    stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ReportError(f"{corner}: {args.openroad} did not finish: {error}")
    with open(log) as stream:
        lines = stream.read().splitlines()
    for line in lines:
        if line.startswith("CHECK-ERROR"):
            raise ReportError(f"{corner}: {line[12:]} (log {log})")
    if status != 0 or "CHECK-DONE" not in lines:
        raise ReportError(f"{corner}: session ended with status {status} "
                          f"before its report was complete (log {log})")
    return lines, log


def parse_spef(items):
    spef = {}
    for item in items:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise ReportError(f"--spef takes CORNER=FILE with a corner of {CORNERS}: {item}")
        spef[corner] = path
    return spef


def expected_buses():
    """Owner name, launch clock and capture clock of each pointer bus."""
    buses = {}
    for lane in range(LANES):
        buses[f"u_lane_drain{lane}.u_sync_write_gray"] = (f"rx_clk{lane}", "core_clk")
        buses[f"u_lane_rx{lane}.u_sync_read_gray"] = ("core_clk", f"rx_clk{lane}")
    return buses


def read_buses(lines, corner):
    """Bits of every bus found in one session, checked against the plan."""
    found = {}
    problems = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "BUS":
            found[fields[1]] = {"width": int(fields[2]), "bits": {}}
        elif fields[0] == "BIT":
            owner, bit, late, early, launch_clock, capture_clock, launch = fields[1:8]
            found[owner]["bits"][int(bit)] = {
                "late": float(late), "early": float(early),
                "launch_clock": launch_clock, "capture_clock": capture_clock,
                "launch": launch,
            }
        elif fields[0] == "BIT-ERROR":
            problems.append(" ".join(fields[1:]))

    for owner, (launch_clock, capture_clock) in expected_buses().items():
        bus = found.get(owner)
        if bus is None:
            problems.append(f"{owner}: no first stages found")
            continue
        if bus["width"] != BUS_WIDTH or sorted(bus["bits"]) != list(range(BUS_WIDTH)):
            problems.append(f"{owner}: bits {sorted(bus['bits'])} of {bus['width']}, "
                            f"expected 0 to {BUS_WIDTH - 1}")
        for bit, data in sorted(bus["bits"].items()):
            if (data["launch_clock"], data["capture_clock"]) != (launch_clock, capture_clock):
                problems.append(f"{owner}[{bit}]: {data['launch_clock']} to "
                                f"{data['capture_clock']}, expected {launch_clock} to "
                                f"{capture_clock}")
    for owner in found:
        if owner not in expected_buses():
            problems.append(f"{owner}: a bus synchronizer outside the plan")
    if problems:
        raise ReportError(f"{corner}: " + "; ".join(problems))
    return found


def bus_label(owner):
    match = re.match(r"u_lane_(drain|rx)(\d)\.u_sync_(write|read)_gray", owner)
    return f"lane {match.group(2)} {match.group(3)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", default="constraints/leery_cata.sdc")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER=FILE; without it, placement parasitics are estimated")
    parser.add_argument("--propagated", action="store_true",
                        help="the layout has a clock tree")
    parser.add_argument("--platform",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/checks/bus")
    parser.add_argument("--excerpt")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = []
    try:
        args.spef = parse_spef(args.spef)
        threads = max(1, args.threads // len(CORNERS))
        script = os.path.join(SCRIPTS, "bus_report.tcl")
        with ThreadPoolExecutor(len(CORNERS)) as pool:
            jobs = {corner: pool.submit(run_session, script, corner, args, {}, args.out, threads)
                    for corner in CORNERS}
            sessions = {corner: job.result() for corner, job in jobs.items()}
        buses = {corner: read_buses(sessions[corner][0], corner) for corner in CORNERS}
    except ReportError as error:
        print(f"BUS REPORT ERROR {error}")
        return 2

    parasitics = "SPEF" if args.spef else "placement estimate"
    clocks = "propagated" if args.propagated else "ideal"
    report.append(f"Pointer buses of {os.path.basename(args.def_file)}, {parasitics}, "
                  f"{clocks} clocks, mode func")
    report.append(f"Limits: delay {DELAY_LIMIT_PS:.0f} ps (late, slowest bit), "
                  f"spread {SPREAD_LIMIT_PS:.0f} ps (latest late less earliest early)")
    report.append("")
    report.append(f"{'bus':<14}{'launch':<10}{'capture':<10}{'corner':<8}"
                  f"{'delay':>8}{'early':>8}{'spread':>8}  {'slowest bit':<12}result")

    failures = 0
    for owner in expected_buses():
        for corner in CORNERS:
            bits = buses[corner][owner]["bits"]
            late = max(bits.values(), key=lambda data: data["late"])
            slowest = [bit for bit, data in bits.items() if data is late][0]
            latest = late["late"]
            earliest = min(data["early"] for data in bits.values())
            spread = latest - earliest
            misses = []
            if latest > DELAY_LIMIT_PS:
                misses.append("delay")
            if spread > SPREAD_LIMIT_PS:
                misses.append("spread")
            failures += len(misses)
            result = "FAIL " + ",".join(misses) if misses else "pass"
            report.append(f"{bus_label(owner):<14}{late['launch_clock']:<10}"
                          f"{late['capture_clock']:<10}{corner:<8}{latest:>8.1f}"
                          f"{earliest:>8.1f}{spread:>8.1f}  {'bit ' + str(slowest):<12}{result}")

    report.append("")
    first = buses["slow"]
    report.append("First stages and launch registers, by query:")
    for owner in expected_buses():
        launch = first[owner]["bits"][0]["launch"].rsplit("/", 1)[0]
        launch = re.sub(r"\[0\].*$", "[6:0]", launch)
        report.append(f"  {owner}.stage1[6:0]  from  {launch}")
    report.append("")
    report.append(f"BUS REPORT {'FAIL' if failures else 'PASS'}: {failures} limit(s) missed "
                  f"over {len(expected_buses())} buses at {len(CORNERS)} corners")

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.excerpt:
        os.makedirs(os.path.dirname(args.excerpt) or ".", exist_ok=True)
        with open(args.excerpt, "w") as stream:
            stream.write(f"Written by scripts/bus_report.py (make -f tools/checks.mk bus-report)\n")
            stream.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

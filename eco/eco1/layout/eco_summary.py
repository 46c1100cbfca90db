#!/usr/bin/env python3
#==============================================================================
# eco_summary.py
# Figures of the ECO stage from its netlists, logs and reports
#==============================================================================
"""Summary of flow variant eco1, printed and written to a report.

Every figure is read from a file that the stage wrote. A file or line that
is missing or cannot be read fails the summary.
"""

import argparse
import os
import re
import sys
from collections import Counter


def fail(message):
    sys.exit("eco_summary.py: %s" % message)


def read(path):
    if not os.path.exists(path):
        fail("missing %s" % path)
    with open(path) as handle:
        return handle.read()


def instances(path):
    """Instance name and cell of a structural netlist."""
    text = read(path)
    found = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(",
                                 text, flags=re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = cell
    if not found:
        fail("no instances in %s" % path)
    return found


def placements(path):
    """Place and orientation of every component of a DEF, fill left out."""
    text = read(path)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no components in %s" % path)
    found = {}
    for name, cell, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            text[start:end], flags=re.M):
        if not cell.startswith(("FILLER", "DECAP")):
            found[name] = (x, y, orient)
    return found


def clock_table(path):
    """Worst setup and hold slack per corner over all clocks."""
    worst = {}
    for line in read(path).splitlines():
        words = line.split()
        if len(words) == 8 and words[1] in ("slow", "fast"):
            scene = words[1]
            for index, check in ((2, "setup"), (5, "hold")):
                if words[index] == "none":
                    continue
                value = float(words[index])
                key = (scene, check)
                worst[key] = min(worst.get(key, value), value)
    if len(worst) != 4:
        fail("%s has no setup and hold table for both corners" % path)
    return worst


def match(text, pattern, path):
    found = re.search(pattern, text, flags=re.M)
    if not found:
        fail("no line /%s/ in %s" % (pattern, path))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start-netlist", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--diff", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--start-reports", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--max-chain", type=int, required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Flow variant eco1 on the routed layout of release 1.0")
    parser.add_argument("--log-prefix", default="eco1", help="name of the variant's step logs")
    arguments = parser.parse_args()

    lines = [arguments.title, ""]

    # Cells by comparing the netlists written before and after
    start = instances(arguments.start_netlist)
    final = instances(arguments.final_netlist)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    registers_added = [n for n in added if re.match(r"^(SDF|DFF)", final[n])]
    registers_removed = [n for n in removed if re.match(r"^(SDF|DFF)", start[n])]
    lines.append("1 Cells (final netlist against the start netlist, fill and taps left out)")
    lines.append("  %-34s %6d" % ("cells in the start netlist", len(start)))
    lines.append("  %-34s %6d" % ("cells in the final netlist", len(final)))
    lines.append("  %-34s %6d  (%d flip-flops)" % ("cells added", len(added), len(registers_added)))
    lines.append("  %-34s %6d  (%d flip-flops)" % ("cells removed", len(removed), len(registers_removed)))
    lines.append("  %-34s %6d" % ("cells resized", len(resized)))
    start_places = placements(arguments.start_def)
    final_places = placements(arguments.final_def)
    moved = sorted(n for n in start_places if n in final_places and start_places[n] != final_places[n])
    lines.append("  %-34s %6d  %s" % ("start cells moved", len(moved), " ".join(moved[:5])))
    kinds = Counter(re.sub(r"x\d.*$", "", final[n]) for n in added)
    lines.append("  added by kind: " + ", ".join("%s %d" % item for item in kinds.most_common(8)))
    lines.append("")

    # Patch, placement and routing from the step logs
    diff = read(arguments.diff)
    edit_log = os.path.join(arguments.logs, arguments.log_prefix + "_1_edit.log")
    edit = read(edit_log)
    route_log = os.path.join(arguments.logs, arguments.log_prefix + "_2_route.log")
    route = read(route_log)
    lines.append("2 Patch, placement and routing")
    for pattern in (r"^  changed\s+\d+ registers.*$", r"^Patch: .*$"):
        lines.append("  " + match(diff, pattern, arguments.diff).group(0).strip())
    lines.append("  " + match(edit, r"FLW-1113\] (.*)$", edit_log).group(1))
    lines.append("  " + match(edit, r"FLW-1121\] (.*)$", edit_log).group(1))
    lines.append("  " + match(route, r"FLW-1133\] (.*)$", route_log).group(1))
    rerouted = int(match(route, r"FLW-1135\] ECO routing: (\d+) nets routed again", route_log).group(1))
    lines.append("  %-34s %6d" % ("nets routed again", rerouted))
    violations = re.findall(r"Number of violations = (\d+)", route)
    if not violations:
        fail("no detailed routing in %s" % route_log)
    lines.append("  %-34s %6s" % ("router violations at the end", violations[-1]))
    lines.append("")

    # Checks of the final report and the netlist check
    report_log = os.path.join(arguments.logs, "6_report.log")
    report = read(report_log)
    drc = match(report, r"check_drc: (\d+) violations", report_log).group(1)
    net_antennas = match(report, r"ANT-0002\] Found (\d+) net violations", report_log).group(1)
    pin_antennas = match(report, r"ANT-0001\] Found (\d+) pin violations", report_log).group(1)
    placement = "no faults" if "check_placement: no faults" in report else "FAULTS"
    check = read(arguments.check)
    netlist = match(check, r"NETLIST CHECK (PASS|FAIL)", arguments.check).group(1)
    lines.append("3 Checks of the final layout")
    lines.append("  %-34s %6s" % ("check_drc violations", drc))
    lines.append("  %-34s %6s" % ("antenna net violations", net_antennas))
    lines.append("  %-34s %6s" % ("antenna pin violations", pin_antennas))
    lines.append("  %-34s %s" % ("check_placement", placement))
    lines.append("  %-34s %s" % ("endpoints against patched netlist", netlist))
    lines.append("")

    # Timing before and after, from the flow's final reports
    before = clock_table(os.path.join(arguments.start_reports, "6_final_clocks.rpt"))
    after = clock_table(os.path.join(arguments.reports, "6_final_clocks.rpt"))
    lines.append("4 Worst slack over all clocks (ps), final report of each layout")
    lines.append("  %-12s %-6s %10s %10s" % ("check", "corner", "before", "after"))
    for check_name in ("setup", "hold"):
        for scene, corner in (("slow", "SS"), ("fast", "FF")):
            lines.append("  %-12s %-6s %10.1f %10.1f" % (check_name, corner, before[(scene, check_name)],
                                                          after[(scene, check_name)]))
    lines.append("")

    # Chains
    lengths = {}
    clocks = {}
    for line in read(arguments.chains).splitlines():
        if line.startswith("#") or line.startswith("chain\t") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            fail("unreadable chain line: %s" % line)
        lengths[int(fields[0])] = int(fields[2])
        clocks[int(fields[0])] = fields[1]
    lines.append("5 Scan chains")
    for chain in sorted(lengths):
        lines.append("  %2d %-8s %4d" % (chain, clocks[chain], lengths[chain]))
    longest = max(lengths.values())
    lines.append("  longest %d of at most %d" % (longest, arguments.max_chain))
    lines.append("")

    if not os.path.exists(arguments.picture):
        fail("missing %s" % arguments.picture)
    lines.append("Picture of the added cells: %s" % arguments.picture)

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if (drc != "0" or net_antennas != "0" or pin_antennas != "0" or placement != "no faults"
            or netlist != "PASS" or longest > arguments.max_chain or violations[-1] != "0" or moved):
        fail("the final layout fails a check above")
    if min(after.values()) < 0:
        fail("the final layout misses timing")


if __name__ == "__main__":
    main()

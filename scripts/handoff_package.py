#!/usr/bin/env python3
#==============================================================================
# handoff_package.py
# Headers, manifest and copies of the hand-off views
#==============================================================================
"""Give the written views their headers and list the large ones.

Exit status: 0 when every view was written, 2 when an input is missing or
does not belong to the database being handed off (a sign-off report of
another layout, an exception without a reason, a view that was not written).
"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import textwrap

DESIGN = "leery_cata"
GENERATOR = "make handoff (flow/handoff.mk)"
BANK_MW = 3.0
BUFFER_MW = 1.2
MACROS = {"fakeram_256x128": ("256x128 delay-line bank", BANK_MW),
          "fakeregfile_64x64": ("64x64 elastic buffer", BUFFER_MW)}
TOOL_STAMP = re.compile(r"generated-by:")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WIDTH = 78
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay",
                      "set_multicycle_path", "set_case_analysis",
                      "set_disable_timing", "set_clock_groups")

# Every exception that the written constraints hold, with its reason. A
# statement that matches no entry, or an entry that matches nothing, stops
# the hand-off until this table follows the constraints.
EXCEPTIONS = [
    ("func", r"^set_case_analysis 0 .*\{(scan_en|test_mode)\}",
     "function mode: scan shift and the test-mode reset bypass are off"),
    ("func", r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{(rx_clk\d|core_clk)\}\]"
             r" -to \[get_clocks \{(rx_clk\d|core_clk)\}\] 600",
     "lane and core clocks are asynchronous: Gray pointers, toggles, cleared levels "
     "and reset synchronizers land on two-stage synchronizers, marker data held in "
     "the lane is read only behind one, and launch to first stage is held within "
     "600 ps, which also bounds the bus spread"),
    ("func", r"^set_max_delay -ignore_clock_latency -from \[list \[get_ports \{rst_",
     "asynchronous reset assertion, held within 600 ps from each reset port to the "
     "first two stages of its synchronizers"),
    ("func", r"^set_false_path -hold -from (\[get_clocks|\[list \[get_clocks)",
     "no hold relation between the asynchronous lane and core clocks"),
    ("func", r"^set_false_path -hold -from \[list \[get_ports \{rst_",
     "reset release is retimed by the synchronizer stages themselves, so removal "
     "at their asynchronous pins is not checked"),
    ("scan", r"^set_case_analysis 1 .*\{(scan_en|test_mode)\}",
     "scan mode: shift enabled, and every reset port drives its domains directly"),
    ("scan", r"^set_case_analysis 1 .*\{rst_",
     "reset ports held inactive while the chains shift, or the flip-flops would clear "
     "under the shifted pattern"),
    ("scan", r"^set_false_path -hold -from (\[get_clocks|\[list \[get_clocks)",
     "lane and core paths in capture end at synchronizers or at words held behind "
     "one, so hold across the lane and core trees is not checked, as in function mode"),
]


class PackageError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PackageError(f"{path} was not written")
    return path


def body(path):
    """A tool-written view without the tool's own stamp."""
    with open(need(path)) as stream:
        lines = stream.read().splitlines()
    return [line for line in lines if not TOOL_STAMP.search(line)]


def statements(lines):
    """Statements of a written SDC, continuation lines joined."""
    joined = []
    current = []
    for line in lines:
        current.append(line)
        if not line.endswith("\\"):
            joined.append(current)
            current = []
    if current:
        joined.append(current)
    return joined


#------------------------------------------------------------------------------
# Provenance
#------------------------------------------------------------------------------
def provenance(args):
    database = os.path.join(args.results, f"{args.stage}.odb")
    spef = os.path.join(args.results, f"{args.stage}.spef")
    layout_def = os.path.join(args.results, f"{args.stage}.def")
    facts = {
        "database": (f"{args.stage}.odb", sha256(need(database))),
        "spef": (f"{args.stage}.spef", sha256(need(spef))),
        "def": (f"{args.stage}.def", sha256(need(layout_def))),
    }

    with open(need(args.signoff_report)) as stream:
        report = json.load(stream)
    signed = {os.path.basename(path): digest for path, digest in report.get("inputs", {}).items()}
    if signed.get(facts["def"][0]) != facts["def"][1]:
        raise PackageError(f"{args.signoff_report} was run on another layout: its "
                           f"{facts['def'][0]} differs from {layout_def}")
    figures = report.get("figures", {})
    for key in ("power_mw", "leakage_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise PackageError(f"{args.signoff_report} has no figure {key}")
    power_text = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            power_text = item.get("text", "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", power_text)
    if not match:
        raise PackageError(f"{args.signoff_report} does not say where its power was taken")
    facts["power"] = {
        "total": figures["power_mw"],
        "leakage": figures["leakage_power_mw"],
        "macros": figures["macro_power_mw"],
        "run": match.group(1), "mode": match.group(2), "corner": match.group(3),
        "verdict": "power check " + str(report.get("checks", {}).get("power", {}).get("status", "unknown")),
    }

    counts = {name: 0 for name in MACROS}
    with open(need(os.path.join(args.raw, f"{DESIGN}.v"))) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in counts:
                counts[word] += 1
    if not all(counts.values()):
        raise PackageError(f"macro instances not found in the netlist: {counts}")
    facts["macros"] = counts
    return facts


def header_lines(name, title, args, facts, extra):
    rule = "=" * WIDTH
    lines = [rule, name, title, rule,
             f"Generated by {GENERATOR}; do not edit.",
             ""]
    if args.grade:
        lines += textwrap.wrap(f"Grade        {args.grade}", WIDTH - 2, subsequent_indent=" " * 13)
    lines += [f"Layout       flow run {args.run}, {facts['database'][0]} "
              f"sha256 {facts['database'][1][:16]}",
              f"Parasitics   {facts['spef'][0]} sha256 {facts['spef'][1][:16]}"]
    return lines + extra


def milliwatt_text(value):
    """Tenths of a milliwatt, or hundredths where a figure has them"""
    return f"{value:.1f}" if abs(value * 10 - round(value * 10)) < 1e-6 else f"{value:.2f}"


def power_lines(facts, args):
    power = facts["power"]
    counts = facts["macros"]
    assumed = sum(counts[name] * args.macros[name][1] for name in args.macros)
    lines = ["",
             "Macro power assumptions (for IR analysis, the specification's):"]
    for name, (label, milliwatts) in args.macros.items():
        lines.append(f"  {milliwatt_text(milliwatts)} mW per {label} ({name}), "
                     f"{counts[name]} in the block")
    lines += [f"  {milliwatt_text(assumed)} mW for the {sum(counts.values())} macros", ""]
    lines += wrapped(f"Block power from sign-off run {args.signoff_run} ({power['verdict']}), "
                     f"bench run {power['run']}, mode {power['mode']}, corner {power['corner']}:", "")
    lines += [f"  total      {power['total']:8.2f} mW",
              f"  leakage    {power['leakage']:8.2f} mW",
              f"  macros     {power['macros']:8.2f} mW (as sign-off counts them)",
              "The macros have typical-only views, so these figures are estimates."]
    return lines


def comment(lines, mark):
    """Comment lines; the ruled banner lines join the mark."""
    return [mark + line if line.startswith("=") else f"{mark} {line}".rstrip() if line else mark
            for line in lines]


def wrapped(text, indent):
    return textwrap.wrap(text, WIDTH - 2, initial_indent=indent, subsequent_indent=indent)


def sentence(text):
    return text[0].upper() + text[1:] + "."


def shown(path):
    """A path as the project names it."""
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------
def write_constraints(args, facts, mode, corner):
    name = f"{DESIGN}_{mode}_{corner}"
    raw = body(os.path.join(args.raw, f"{name}.sdc"))
    arrivals = []
    with open(need(os.path.join(args.raw, f"{name}.arrivals.tsv"))) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    for row in rows[1:]:
        arrivals.append(dict(zip(rows[0], row)))

    exceptions = [(mode_name, re.compile(pattern), reason)
                  for mode_name, pattern, reason in EXCEPTIONS if mode_name == mode]
    used = set()
    listed = []
    out_body = []
    for statement in statements(raw):
        text = " ".join(line.rstrip(" \\").strip() for line in statement)
        if text.startswith(EXCEPTION_COMMANDS):
            reasons = [index for index, (_, pattern, _) in enumerate(exceptions)
                       if pattern.search(text)]
            if len(reasons) != 1:
                raise PackageError(f"{name}.sdc: {len(reasons)} reasons for "
                                   f"'{statement[0][:80]}'")
            used.add(reasons[0])
            listed.append((len(listed) + 1, text, reasons[0]))
            out_body.extend(wrapped(f"Exception {len(listed)}. {sentence(exceptions[reasons[0]][2])}",
                                    "# "))
        out_body.extend(statement)
    for index, (_, pattern, reason) in enumerate(exceptions):
        if index not in used:
            raise PackageError(f"{name}.sdc: no statement for the exception '{reason[:60]}'")

    clocks = {}
    for row in arrivals:
        arrival = (row["reference"], float(row["arrival_ps"]))
        clocks.setdefault(row["clock"], {})[row["side"]] = arrival
    extra = [f"Mode, corner {mode}, {corner}, from {shown(args.sdc[mode])}",
             "",
             "Times are in ps and loads in fF. Clocks are propagated through the",
             "block's trees. The project's constraints give the core, AXI and scan",
             "port budgets against the mean clock arrival at the registers, through",
             "a reference register (-reference_pin). Here each delay counts from the",
             "clock edge at the port instead. A -max delay is moved by the late",
             "arrival at that register and a -min delay by the early one, added for",
             "inputs and taken off for outputs, as sign-off's timer reads the",
             "reference pin. Lane inputs count from the lane clock pin and are",
             "unchanged.",
             ""]
    if clocks:
        extra.append(f"{'Clock':<10}{'Early (ps)':>11}{'Late (ps)':>11}  Reference register")
        for clock in sorted(clocks):
            early = clocks[clock].get("min")
            late = clocks[clock].get("max")
            reference = (early or late)[0]
            extra.append(f"{clock:<10}{early[1] if early else float('nan'):>11.2f}"
                         f"{late[1] if late else float('nan'):>11.2f}  {reference}")
        extra.append("")
        extra.append(f"{'Clock':<10}{'Port':<8}{'Side':<6}{'Budget (ps)':>12}{'Written (ps)':>14}")
        for row in arrivals:
            extra.append(f"{row['clock']:<10}{row['port']:<8}{row['side']:<6}"
                         f"{float(row['budget_ps']):>12.2f}{float(row['resolved_ps']):>14.2f}")
        extra.append("")
    extra.append("Exceptions, numbered as in the body:")
    groups = []
    for index, (_, _, reason) in enumerate(exceptions):
        numbers = [number for number, _, used_reason in listed if used_reason == index]
        first = [text for number, text, used_reason in listed if used_reason == index][0]
        groups.append((numbers, first, reason))
    for numbers, first, reason in sorted(groups):
        if len(first) > WIDTH - 8:
            first = first[:WIDTH - 11] + "..."
        if len(numbers) == 1:
            label = f"{numbers[0]}"
        elif numbers == list(range(numbers[0], numbers[-1] + 1)):
            label = f"{numbers[0]} to {numbers[-1]}, such as"
        else:
            label = ", ".join(map(str, numbers)) + ", such as"
        extra.append(f"  {label}")
        extra.append(f"    {first}")
        extra.extend(wrapped(sentence(reason), "    "))

    head = header_lines(f"{name}.sdc", f"Self-contained {mode} constraints of {DESIGN}, {corner}",
                        args, facts, extra)
    return f"{name}.sdc", comment(head, "#") + [""] + out_body


def write_model(args, facts, mode, corner):
    name = f"{DESIGN}_{mode}_{corner}"
    raw = body(os.path.join(args.raw, f"{name}.lib"))
    extra = [f"Mode, corner {mode}, {corner}",
             "",
             f"Written by write_timing_model from {name}.sdc less its",
             "set_driving_cell lines, with only this corner's libraries in the",
             "session. The top adds its own port drivers. Arcs include the block's",
             "clock tree, and the early times stand in the timing groups that carry",
             "an sdf_cond."]
    free = args.model_free.get(mode, "").split()
    if free:
        extra += ["",
                  f"The case value on {', '.join(free)} is left out as well, so the",
                  "model leaves that port free and the top holds it. With it held,",
                  "the model writer gave one port's hold check 6.2 ps over the",
                  "flat netlist's (model probe of release 2.0, compact sign-off",
                  "run record, section 3)."]
    extra += power_lines(facts, args)
    head = header_lines(f"{name}.lib", f"Timing model of {DESIGN}, {mode} mode, {corner}",
                        args, facts, extra)
    return f"{name}.lib", ["/*"] + comment(head, " ") + ["*/"] + raw


def write_abstract(args, facts):
    raw = body(os.path.join(args.raw, f"{DESIGN}.lef"))
    extra = ["",
             "Outline, every signal pin on its layer and track, the VDD and VSS",
             "straps on M7 as pins, and one obstruction over the outline on each",
             "layer that the block uses (M1 to M7). M8 and M9 are free for the",
             "top's power. The block must be placed unmirrored (R0), or the south",
             "pin order that the PHY and FFT abut would be reversed."]
    head = header_lines(f"{DESIGN}.lef", f"Abstract of {DESIGN}", args, facts, extra)
    return f"{DESIGN}.lef", comment(head, "#") + [""] + raw


def write_bus_report(args, facts):
    with open(need(args.bus)) as stream:
        lines = stream.read().splitlines()
    table = [line for line in lines if not line.startswith("Written by")]
    if not any(line.startswith("BUS REPORT PASS") or line.startswith("BUS REPORT FAIL")
               for line in table):
        raise PackageError(f"{args.bus} has no verdict line")
    extra = ["",
             "Delay of each Gray pointer bus from the launch register's clock pin to",
             "the D pins of its first synchronizer stage, at SS and FF with the",
             "routed SPEF, propagated clocks and mode func. The limits are the",
             "specification's: 600 ps delay (slowest bit, late) and 150 ps spread",
             "(latest late less earliest early arrival among the bits) at both",
             "corners. Written by scripts/bus_report.py."]
    head = header_lines(f"{DESIGN}_pointer_buses.txt",
                        f"Pointer bus delay and spread of {DESIGN}", args, facts, extra)
    return f"{DESIGN}_pointer_buses.txt", head + [""] + table


#------------------------------------------------------------------------------
# Large views and manifest
#------------------------------------------------------------------------------
def large_views(args):
    views = [
        (f"{DESIGN}.gds", os.path.join(args.results, f"{args.stage}.gds"),
         "merged GDS; the SRAM macros are empty cells, as the kit has no layout for them"),
        (f"{DESIGN}.spef", os.path.join(args.results, f"{args.stage}.spef"),
         "extracted parasitics; one set of extraction rules serves every corner"),
        (f"{DESIGN}.v", os.path.join(args.raw, f"{DESIGN}.v"),
         "final netlist without fill, tap and decap cells"),
        (f"{DESIGN}_physical.v", os.path.join(args.raw, f"{DESIGN}_physical.v"),
         "final netlist with fill, tap and decap cells"),
    ]
    placed = []
    for name, source, description in views:
        target = os.path.join(args.out, name)
        need(source)
        if os.path.abspath(source) != os.path.abspath(target):
            shutil.copyfile(source, target)
        placed.append((name, description))
    return placed


def manifest(args, facts, large, small):
    lines = header_lines("MANIFEST.txt", f"Hand-off views of {DESIGN}", args, facts, [
        "",
        "The large views stay in build/handoff and are not committed. The text",
        "views are committed beside this file and equal the built ones."])
    lines = comment(lines, "#") + [""]
    lines.append(f"{'File':<32}{'Bytes':>12}  SHA-256")
    for name, _ in large + [(name, "") for name in small]:
        path = os.path.join(args.out, name)
        lines.append(f"{name:<32}{os.path.getsize(path):>12}  {sha256(path)}")
    lines.append("")
    for name, description in large:
        lines.append(f"{name:<32}{description}")
    return lines


def save(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True, help="views as the flow session wrote them")
    parser.add_argument("--out", required=True, help="build folder of the hand-off")
    parser.add_argument("--commit", help="folder of the committed text views, "
                        "renewed only when given")
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--run", required=True, help="name of the flow run")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--bus", required=True, help="bus report excerpt")
    parser.add_argument("--model-free", action="append", default=[],
                        help="MODE=PORTS whose case value the mode's models leave free")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MACRO=MW, a macro power for IR analysis other than the default")
    parser.add_argument("--grade", default="", help="clocks of a speed grade, named in every header")
    args = parser.parse_args()
    args.macros = dict(MACROS)
    for item in args.macro_mw:
        name, milliwatts = item.split("=", 1)
        if name not in MACROS:
            parser.error(f"--macro-mw: unknown macro {name}")
        args.macros[name] = (MACROS[name][0], float(milliwatts))
    args.sdc = dict(item.split("=", 1) for item in args.sdc)
    args.model_free = dict(item.split("=", 1) for item in args.model_free)

    try:
        if not args.sdc:
            raise PackageError("no --sdc MODE=FILE given")
        os.makedirs(args.out, exist_ok=True)
        facts = provenance(args)

        views = [write_abstract(args, facts), write_bus_report(args, facts)]
        for mode in args.sdc:
            for corner in args.corners:
                views.append(write_constraints(args, facts, mode, corner))
                views.append(write_model(args, facts, mode, corner))
        for name, lines in views:
            save(os.path.join(args.out, name), lines)
        large = large_views(args)

        small = [name for name, _ in views]
        save(os.path.join(args.out, "MANIFEST.txt"), manifest(args, facts, large, small))
        if args.commit:
            os.makedirs(args.commit, exist_ok=True)
            for name in small + ["MANIFEST.txt"]:
                shutil.copyfile(os.path.join(args.out, name), os.path.join(args.commit, name))
    except (PackageError, OSError, ValueError, KeyError) as error:
        print(f"HANDOFF ERROR {error}")
        return 2

    print(f"HANDOFF {len(small)} text views in {args.commit or args.out}, "
          f"{len(large)} large views listed in MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())

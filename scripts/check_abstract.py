#!/usr/bin/env python3
#==============================================================================
# check_abstract.py
# Abstract and timing model against the flat block
#==============================================================================
"""Hold the block's LEF abstract to its layout and its timing models to the
flat netlist.

'top' writes the test top that instantiates the block. 'compare' checks the
LEF against the final DEF and compares the port slacks that
check_abstract.tcl wrote for each mode and corner. Exit status of compare:
0 when everything agrees, 1 when a view differs beyond its bound, 2 when
the check is incomplete (a table, a port or a section missing or unread).
"""

import argparse
import os
import re
import sys

DESIGN = "leery_cata"

# Constrained only by a path exception to the synchronizer pins inside the
# block, which the model leaves out; sign-off times them flat.
RESET_PORTS = re.compile(r"^rst_\w+_n$")


class CheckError(Exception):
    pass


#------------------------------------------------------------------------------
# Test top
#------------------------------------------------------------------------------
def module_ports(netlist):
    """Port declarations of the block's module, in order."""
    with open(netlist) as stream:
        text = stream.read()
    start = text.find(f"module {DESIGN} ")
    if start < 0:
        start = text.find(f"module {DESIGN}(")
    if start < 0:
        raise CheckError(f"{netlist} has no module {DESIGN}")
    header_end = text.find(");", start)
    names = [name.strip() for name in text[start:header_end].split("(", 1)[1].split(",")]
    declarations = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", re.M)
    for match in pattern.finditer(text, header_end):
        if match.group(3) in names and match.group(3) not in declarations:
            declarations[match.group(3)] = (match.group(1), match.group(2) or "")
        if len(declarations) == len(names):
            break
    missing = [name for name in names if name not in declarations]
    if missing:
        raise CheckError(f"{netlist}: no declaration for ports {missing[:5]}")
    return [(name,) + declarations[name] for name in names]


def write_top(args):
    ports = module_ports(args.netlist)
    lines = ["// Test top of the abstract check, written by scripts/check_abstract.py",
             f"module {DESIGN}_top ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, width in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("")
    lines.append(f"  {DESIGN} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"TOP {len(ports)} ports of {DESIGN} wired to {DESIGN}_top")
    return 0


#------------------------------------------------------------------------------
# LEF and DEF
#------------------------------------------------------------------------------
def read_tech(path):
    """Preferred direction of each routing layer."""
    directions = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "DIRECTION":
                directions[layer] = words[1].rstrip(";")
            elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
                layer = None
    return directions


def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None}
    pin = None
    in_obs = False
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO" and words[1] != DESIGN:
                raise CheckError(f"{path}:{number}: macro {words[1]}, expected {DESIGN}")
            if key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif key == "USE" and pin:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin:
                    pin["rects"].append((layer, rect))
                else:
                    raise CheckError(f"{path}:{number}: a RECT outside a pin or OBS")
            elif key == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if macro["size"] is None:
        raise CheckError(f"{path}: no SIZE of {DESIGN}")
    return macro


def read_def(path):
    layout = {"pins": {}, "tracks": {}, "die": None, "units": None}
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    layout["units"] = int(match.group(1)) if match else None
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match or not layout["units"]:
        raise CheckError(f"{path}: no UNITS or rectangular DIEAREA")
    layout["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        axis, start, count, step, layer = match.groups()
        layout["tracks"].setdefault((layer, axis), []).append((int(start), int(count), int(step)))

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no PINS section")
    for entry in section.group(2).split(";"):
        if "- " not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place or place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} is not placed in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        rects = []
        for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            layer = shape.group(1)
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            rects.append((layer, (x + x0, y + y0, x + x1, y + y1)))
        layout["pins"][name] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else None, "rects": rects}
    if len(layout["pins"]) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(layout['pins'])} of {section.group(1)} pins")
    return layout


def on_track(layout, layer, axis, coordinate):
    for start, count, step in layout["tracks"].get((layer, axis), []):
        offset = coordinate - start
        if offset >= 0 and offset % step == 0 and offset // step < count:
            return True
    return False


def check_lef(args):
    """Problems of the abstract against the layout, and a summary line."""
    directions = read_tech(args.tech_lef)
    macro = read_lef(args.lef)
    layout = read_def(args.layout_def)
    units = layout["units"]
    problems = []

    die = layout["die"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    if (round(macro["size"][0] * units), round(macro["size"][1] * units)) != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"SIZE {macro['size'][0]} x {macro['size'][1]} um, "
                        f"the layout's outline is {width} x {height} um")

    signal = supply = 0
    for name, pin in layout["pins"].items():
        lef_pin = macro["pins"].get(name)
        if lef_pin is None:
            problems.append(f"pin {name} of the layout is not in the abstract")
            continue
        expected = sorted((layer, tuple(value - origin for value, origin in zip(rect, die[:2] * 2)))
                          for layer, rect in pin["rects"])
        found = sorted((layer, tuple(round(value * units) for value in rect))
                       for layer, rect in lef_pin["rects"])
        if expected != found:
            problems.append(f"pin {name}: shapes {found[:2]} in the abstract, {expected[:2]} in the layout")
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"pin {name}: direction {lef_pin['direction']}, layout {pin['direction']}")

        if pin["use"] in ("POWER", "GROUND"):
            supply += 1
            if lef_pin["use"] != pin["use"]:
                problems.append(f"pin {name}: use {lef_pin['use']}, layout {pin['use']}")
            layers = {layer for layer, _ in lef_pin["rects"]}
            if layers != {args.supply_layer}:
                problems.append(f"supply pin {name} on {sorted(layers)}, expected {args.supply_layer} only")
            continue

        signal += 1
        for layer, rect in found:
            axis = {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(directions.get(layer))
            if axis is None:
                problems.append(f"pin {name}: layer {layer} has no preferred direction")
                continue
            centre = (rect[0] + rect[2]) // 2 if axis == "X" else (rect[1] + rect[3]) // 2
            if (rect[0] + rect[2]) % 2 if axis == "X" else (rect[1] + rect[3]) % 2:
                problems.append(f"pin {name}: centre off the database grid on {layer}")
            elif not on_track(layout, layer, axis, centre + (die[0] if axis == "X" else die[1])):
                problems.append(f"pin {name}: centre {centre / units:.3f} um is on no {layer} track")
    for name in macro["pins"]:
        if name not in layout["pins"]:
            problems.append(f"pin {name} of the abstract is not in the layout")
    for name in ("VDD", "VSS"):
        if name not in layout["pins"] or layout["pins"][name]["use"] not in ("POWER", "GROUND"):
            problems.append(f"no supply pin {name} in the layout")

    routing = [layer for layer in directions if re.match(r"^M\d+$", layer)]
    top = int(args.top_layer[1:])
    for layer in routing:
        level = int(layer[1:])
        if level <= top and layer not in macro["obs"]:
            problems.append(f"no obstruction on {layer}")
        if level > top and layer in macro["obs"]:
            problems.append(f"obstruction on {layer}, above the block's top layer {args.top_layer}")

    obs_layers = " ".join(layer for layer in routing if layer in macro["obs"])
    summary = (f"abstract {os.path.basename(args.lef)}: {macro['size'][0]} x {macro['size'][1]} um, "
               f"{signal} signal pins on tracks, {supply} supply pins on {args.supply_layer}, "
               f"obstructions on {obs_layers}")
    return problems, summary


#------------------------------------------------------------------------------
# Port slacks
#------------------------------------------------------------------------------
def read_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"no table {path}")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_ps", "hold_ps"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise CheckError(f"{path}:{number}: {len(fields)} fields")
            port, direction, setup, hold = fields
            values = []
            for value in (setup, hold):
                if value == "NA":
                    values.append(None)
                else:
                    try:
                        values.append(float(value))
                    except ValueError:
                        raise CheckError(f"{path}:{number}: '{value}' is no slack")
            rows[port] = (direction, values[0], values[1])
    if not rows:
        raise CheckError(f"{path}: no ports")
    return rows


def read_supply(path):
    if not os.path.isfile(path):
        raise CheckError(f"no supply via count {path}")
    counts = {}
    with open(path) as stream:
        for line in stream:
            net, vias = line.split()
            counts[net] = int(vias)
    return counts


def compare_model(flat, model, bound, label):
    """Largest differences and the problems of the model against flat timing."""
    problems = []
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    left_out = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append(f"{label}: port {port} only in the {'model' if port in model else 'flat'} table")
            continue
        if RESET_PORTS.match(port):
            left_out.append(port)
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            expected, found = flat[port][index], model[port][index]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                problems.append(f"{label}: {port} {check} slack {expected} flat, {found} in the model")
                continue
            compared += 1
            difference = found - expected
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, port)
            if abs(difference) > bound:
                problems.append(f"{label}: {port} {check} slack {found:.2f} ps in the model, "
                                f"{expected:.2f} ps flat ({difference:+.2f})")
    return compared, worst, left_out, problems


def compare_constraints(project, handoff, bound, label):
    """The hand-off SDC against the project's, on the same flat netlist."""
    problems = []
    worst = (0.0, "")
    for port in sorted(set(project) | set(handoff)):
        if port not in project or port not in handoff:
            problems.append(f"{label}: port {port} missing from one constraint table")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            expected, found = project[port][index], handoff[port][index]
            if expected is None and found is None:
                continue
            if expected is None or found is None:
                problems.append(f"{label}: {port} {check} slack {expected} under the project's "
                                f"SDC, {found} under the hand-off SDC")
                continue
            difference = found - expected
            if abs(difference) > abs(worst[0]):
                worst = (difference, port)
            if abs(difference) > bound:
                problems.append(f"{label}: {port} {check} slack {found:.2f} ps under the hand-off "
                                f"SDC, {expected:.2f} ps under the project's ({difference:+.2f})")
    return worst, problems


def compare(args):
    report = []
    problems = []
    try:
        lef_problems, summary = check_lef(args)
        report.append(summary)
        problems.extend(f"LEF: {problem}" for problem in lef_problems)
        report.append("")
        report.append("Port slacks, model in the test top less flat netlist with SPEF, and")
        report.append(f"hand-off less project constraints on the flat netlist (bound {args.bound:g} ps):")
        report.append(f"{'mode':<6}{'corner':<8}{'compared':>9}{'setup':>8}  {'at port':<18}"
                      f"{'hold':>7}  {'at port':<18}{'SDC':>7}  {'at port':<16}")
        for mode in args.modes:
            for corner in args.corners:
                label = f"{mode} {corner}"
                tables = {kind: read_table(os.path.join(args.tables, f"{kind}_{mode}_{corner}.tsv"))
                          for kind in ("flat", "model", "handoff", "project")}
                compared, worst, left_out, found = compare_model(tables["flat"], tables["model"],
                                                                 args.bound, label)
                problems.extend(found)
                sdc_worst, found = compare_constraints(tables["project"], tables["handoff"],
                                                       args.bound, label)
                problems.extend(found)
                if compared == 0:
                    problems.append(f"{label}: no port slack to compare")
                vias = read_supply(os.path.join(args.tables, f"model_{mode}_{corner}.tsv.supply"))
                for net in ("VDD", "VSS"):
                    if vias.get(net, 0) == 0:
                        problems.append(f"{label}: no via from the M8 test grid to the {net} pins")
                supply_note = f"M8 test grid: {vias.get('VDD', 0)} vias to VDD, {vias.get('VSS', 0)} to VSS"
                report.append(f"{mode:<6}{corner:<8}{compared:>9}{worst['setup'][0]:>+8.2f}  "
                              f"{worst['setup'][1]:<18}{worst['hold'][0]:>+7.2f}  "
                              f"{worst['hold'][1]:<18}{sdc_worst[0]:>+7.2f}  {sdc_worst[1]:<16}")
                report.append(f"{'':14}{supply_note}")
                if left_out:
                    report.append(f"{'':14}left out: {' '.join(left_out)}")
    except (CheckError, OSError, ValueError) as error:
        print("\n".join(report))
        print(f"ABSTRACT CHECK ERROR {error}")
        return 2

    report.append("")
    report.append("Each figure is the largest difference in ps, setup and hold alike for the SDC.")
    report.append("Reset ports are left out of the model comparison: their only constraint is a")
    report.append("path exception to the synchronizer pins inside the block, which a model cannot")
    report.append("hold.")
    for problem in problems[:40]:
        report.append(f"  {problem}")
    if len(problems) > 40:
        report.append(f"  and {len(problems) - 40} more")
    verdict = "FAIL" if problems else "PASS"
    report.append(f"ABSTRACT CHECK {verdict}: {len(problems)} difference(s) over "
                  f"{len(args.modes)} mode(s) and {len(args.corners)} corner(s)")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="write the test top")
    top.add_argument("--netlist", required=True)
    top.add_argument("--out", required=True)

    check = commands.add_parser("compare", help="check the abstract and compare port slacks")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="layout_def", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--top-layer", default="M7")
    check.add_argument("--supply-layer", default="M7")
    check.add_argument("--tables", required=True)
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--bound", type=float, required=True, help="ps")
    check.add_argument("--report")
    args = parser.parse_args()

    try:
        if args.command == "top":
            return write_top(args)
        return compare(args)
    except (CheckError, OSError) as error:
        print(f"ABSTRACT CHECK ERROR {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

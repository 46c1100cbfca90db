#!/usr/bin/env python3
#==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
#==============================================================================

import argparse
import re
import sys

BANK_NAME = re.compile(r"^u_dl_channel([0-3])[./]u_bank([01])[./]u_ram$")
BUFFER_NAME = re.compile(r"^u_eb_ram([0-3])[./]u_ram$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
RESET_FLOP = re.compile(r"^DFFASRHQNx1_")
RESET_SYNC = re.compile(r"^u_rst_[a-z0-9_]+[./]")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Misses:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))
        print(f"MISS {check}: {message}")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    """Splits a DEF into its header statements and its named sections."""
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|REGIONS|GROUPS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        sections[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    header = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ValueError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    header["scale"] = scale
    header["die"] = [int(v) / scale for v in die.groups()]
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    header["rows"] = [[int(v) for v in row] for row in rows]
    return header, sections


def parse_components(statements, scale):
    components = {}
    for statement in statements:
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", rest)
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        components[name] = {
            "master": master,
            "status": status,
            "x": int(x) / scale if x else None,
            "y": int(y) / scale if y else None,
            "orient": orient,
        }
    return components


def parse_pins(statements, scale):
    pins = {}
    for statement in statements:
        name = re.match(r"^-\s+(\S+)", statement).group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    return pins


def south_order():
    names = []
    for lane in range(4):
        names += [f"rx_clk{lane}", f"lane{lane}_valid", f"lane{lane}_marker"]
        names += [f"lane{lane}_data[{bit}]" for bit in range(64)]
    names += ["out_valid", "out_carrier[1]", "out_carrier[0]", "out_marker"]
    names += [f"out_data[{bit}]" for bit in range(127, -1, -1)]
    return names


def unescape(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    misses = Misses()
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    header, sections = def_sections(args.def_file)
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section not in sections:
            raise ValueError(f"DEF has no {section} section")
    scale = header["scale"]
    components = parse_components(sections["COMPONENTS"], scale)
    pins = parse_pins(sections["PINS"], scale)
    die_x0, die_y0, die_x1, die_y1 = header["die"]

    # Outline and utilization
    rows = header["rows"]
    if not rows:
        raise ValueError("DEF has no rows")
    core_x0 = min(r[0] for r in rows) / scale
    core_y0 = min(r[1] for r in rows) / scale
    core_x1 = max(r[0] + r[2] * r[4] for r in rows) / scale
    core_y1 = max(r[1] + r[3] * r[5] for r in rows) / scale
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    if abs(aspect - float(settings["DIE_ASPECT"])) > 0.001:
        misses.add("outline", f"die aspect {aspect:.4f}, plan {settings['DIE_ASPECT']}")

    area = 0.0
    for name, component in components.items():
        if component["master"] not in sizes:
            raise ValueError(f"no LEF size for {component['master']}")
        if FILL_CELL.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    margin = float(settings["DIE_MARGIN"])
    core_area = (die_x1 - die_x0 - 2 * margin) * (die_y1 - die_y0 - 2 * margin)
    utilization = 100.0 * area / core_area
    low, high = (float(v) for v in settings["CHECK_UTIL_RANGE"].split())
    print(f"Die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
          f"core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um, utilization {utilization:.1f} %")
    if not low <= utilization <= high:
        misses.add("utilization", f"{utilization:.1f} % outside {low} to {high} %")

    # Placement status
    unplaced = [n for n, c in components.items() if c["status"] not in ("PLACED", "FIXED", "COVER")]
    if unplaced:
        misses.add("placement", f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    # Macros and orientation
    macros = {n: c for n, c in components.items() if unescape(n).startswith("u_") and
              (BANK_NAME.match(unescape(n)) or BUFFER_NAME.match(unescape(n)))}
    if len(macros) != 12:
        misses.add("macros", f"{len(macros)} macros found, expected 12")
    banks = {}
    for name, macro in macros.items():
        if macro["status"] != "FIXED":
            misses.add("macros", f"{name} is {macro['status']}, not FIXED")
        bank = BANK_NAME.match(unescape(name))
        if bank:
            carrier, index = int(bank.group(1)), int(bank.group(2))
            banks[(carrier, index)] = macro
            expected = "FN" if index == 0 else "N"
        else:
            lane = int(BUFFER_NAME.match(unescape(name)).group(1))
            expected = "FN" if str(lane) in settings.get("MIRRORED_BUFFERS", "").split() else "N"
        if macro["orient"] != expected:
            misses.add("orientation", f"{name} is {macro['orient']}, expected {expected}")
        if abs(macro["y"] / 0.048 - round(macro["y"] / 0.048)) > 1e-6:
            misses.add("macros", f"{name} pins are off the M4 tracks")

    halo = float(settings["MACRO_ROWS_HALO_X"])
    min_row = float(settings["MIN_ROW_LENGTH"])
    previous_east = None
    for carrier in range(4):
        if (carrier, 0) not in banks or (carrier, 1) not in banks:
            misses.add("macros", f"carrier {carrier} lacks a bank")
            continue
        west, east = banks[(carrier, 0)], banks[(carrier, 1)]
        bank_width = sizes[west["master"]][0]
        channel = east["x"] - (west["x"] + bank_width)
        if channel < min_row + 2 * halo - 1e-6:
            misses.add("channel", f"carrier {carrier} channel {channel:.3f} um")
        if previous_east is not None and west["x"] < previous_east:
            misses.add("macros", f"carrier {carrier} pair is not east of carrier {carrier - 1}")
        previous_east = east["x"] + bank_width

    # Halos around macros
    boxes = []
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        boxes.append((name, macro["x"] - halo, macro["y"] - halo,
                      macro["x"] + width + halo, macro["y"] + height + halo))
    intruders = 0
    for name, component in components.items():
        if name in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + width, y0 + height
        for macro_name, bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 - 1e-6 and bx0 < x1 - 1e-6 and y0 < by1 - 1e-6 and by0 < y1 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} inside the halo of {macro_name}")
                break
    if intruders:
        misses.add("halo", f"{intruders} cells inside macro halos")

    soft = [s for s in sections.get("BLOCKAGES", []) if re.search(r"PLACEMENT\s+\+\s+SOFT", s)]
    if len(soft) < 8:
        misses.add("blockages", f"{len(soft)} soft placement blockages, expected 8 at the channel mouths")

    # Lane cluster regions
    regions = {}
    for statement in sections.get("REGIONS", []):
        match = re.match(r"^-\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+-?\d+\s*\))+)", statement)
        if match:
            points = [int(v) / scale for v in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = points[:4]
    for lane in range(4):
        name = f"lane_cluster{lane}"
        if name not in regions:
            misses.add("regions", f"no region {name}")
            continue
        rx0, ry0, rx1, ry1 = regions[name]
        lane_xs = [p["x"] for n, p in pins.items() if n.startswith(f"lane{lane}_") and p["x"] is not None]
        if not lane_xs:
            misses.add("regions", f"lane {lane} has no placed pins")
        elif not (min(lane_xs) <= (rx0 + rx1) / 2 <= max(lane_xs) and ry0 <= core_y0 + 0.5):
            misses.add("regions", f"{name} does not stand above its pins")

    # Pin sides and the south order
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [n for n, p in signal_pins.items() if p["x"] is None]
    if unplaced_pins:
        misses.add("pins", f"{len(unplaced_pins)} pins unplaced, such as {unplaced_pins[0]}")
    south = sorted((p["x"], unescape(n)) for n, p in signal_pins.items()
                   if p["y"] is not None and abs(p["y"] - die_y0) < 1.0)
    north = [unescape(n) for n, p in signal_pins.items() if p["y"] is not None and abs(p["y"] - die_y1) < 1.0]
    expected_south = south_order()
    actual_south = [name for _, name in south]
    if actual_south != expected_south:
        for index, (got, want) in enumerate(zip(actual_south, expected_south)):
            if got != want:
                misses.add("south order", f"position {index}: {got}, expected {want}")
                break
        else:
            misses.add("south order", f"{len(actual_south)} south pins, expected {len(expected_south)}")
    expected_north = set(unescape(n) for n in signal_pins) - set(expected_south)
    if set(north) != expected_north:
        missing = sorted(expected_north - set(north))
        misses.add("north pins", f"{len(missing)} pins off the north edge, such as {missing[:3]}")

    # Routing and supply layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    if top != "M7":
        misses.add("layers", f"MAX_ROUTING_LAYER is {top}, not M7")
    allowed = set(LAYERS[:7])
    for name, pin in pins.items():
        bad = [layer for layer in pin["layers"] if layer not in allowed]
        if bad:
            misses.add("layers", f"pin {name} on {bad[0]}")
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] and set(pin["layers"]) != {"M7"}:
            misses.add("layers", f"supply pin {name} on {pin['layers']}, expected M7")
    for section in ("SPECIALNETS", "NETS"):
        used = set()
        for statement in sections.get(section, []):
            used.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d|Pad)\b", statement))
        bad = sorted(used - allowed)
        if bad:
            misses.add("layers", f"{section.lower()} use {bad}")

    # Scan
    scan = 0
    for name, component in components.items():
        master = component["master"]
        if SCAN_FLOP.match(master):
            scan += 1
        elif RESET_FLOP.match(master):
            if not RESET_SYNC.match(unescape(name)):
                misses.add("scan", f"{name} is {master} outside a reset synchronizer")
        elif PLAIN_FLOP.match(master):
            misses.add("scan", f"{name} is {master}, not a scan flip-flop")
    print(f"Scan flip-flops: {scan}")
    if scan == 0:
        misses.add("scan", "no scan flip-flops")

    if misses.items:
        print(f"FLOORPLAN CHECK FAIL: {len(misses.items)} misses")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        sys.exit(2)

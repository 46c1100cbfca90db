#!/usr/bin/env python3
#==============================================================================
# south_tracks.py
# Horizontal tracks against nets across the south band
#==============================================================================

import argparse
import re
import sys

from check_floorplan import read_lef_sizes

BUFFER_NAME = re.compile(r"^u_eb_ram([0-3])[./]u_ram$")
BANK_NAME = re.compile(r"^u_dl_channel[0-3][./]u_bank[01][./]u_ram$")

# Horizontal layers with their pitch; the macros block M1 to M4
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
MACRO_LAYERS = {"M2", "M4"}


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return [s for s in match.group(1).split(";") if s.strip()]


def main():
    parser = argparse.ArgumentParser(description="Counts horizontal tracks against crossing nets at each elastic buffer.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--adjustment", type=float, nargs=3, default=[0.25, 0.25, 0.20],
                        metavar=("M2", "M4", "M6"), help="global-route reserve of each layer")
    parser.add_argument("--strap-share", type=float, default=0.13,
                        help="share of M6 tracks under the supply straps")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)
    if not rows:
        raise ValueError("DEF has no rows")
    core_y0 = min(int(r[1]) for r in rows) / scale

    places = {}
    for statement in section(text, "COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                            match.group(5))
    pins = {}
    for statement in section(text, "PINS"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", statement, re.S)
        if match:
            pins[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)

    buffers = {}
    bank_y0 = None
    for name, (master, x, y, _) in places.items():
        lane = BUFFER_NAME.match(name)
        if lane:
            width, height = sizes[master]
            buffers[int(lane.group(1))] = (x, y, x + width, y + height)
        elif BANK_NAME.match(name):
            bank_y0 = y if bank_y0 is None else min(bank_y0, y)
    if len(buffers) != 4 or bank_y0 is None:
        raise ValueError("expected four elastic buffers and the banks")

    # Net boxes from their cell origins and pins
    boxes = []
    for statement in section(text, "NETS"):
        points = []
        for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            if inst == "PIN":
                continue
            place = places.get(inst.replace("\\", ""))
            if place:
                master, x, y, orient = place
                # Macro pins lie on the west edge, or the east edge when mirrored
                if master.startswith("fake") and orient in ("FN", "MY"):
                    x += sizes[master][0]
                points.append((x, y))
        for pin in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", statement):
            if pin in pins:
                points.append(pins[pin])
        if len(points) >= 2:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            boxes.append((min(xs), max(xs), min(ys), max(ys)))

    band = bank_y0 - core_y0
    print(f"South band {core_y0:.2f} to {bank_y0:.2f} um ({band:.2f} um)")
    # Nets that reach the middle band may cross over the banks on M6 instead
    print(f"{'lane':>4} {'x (um)':>15} {'nets':>6} {'inside':>6} {'M2':>6} {'M4':>6} {'M6':>6} {'tracks':>7} {'use':>6}")
    for lane, (x0, y0, x1, y1) in sorted(buffers.items()):
        middle = (x0 + x1) / 2.0
        nets = sum(1 for bx0, bx1, by0, by1 in boxes if bx0 < middle < bx1 and by0 < bank_y0)
        inside = sum(1 for bx0, bx1, by0, by1 in boxes if bx0 < middle < bx1 and by1 < bank_y0)
        free = band - (y1 - y0)
        tracks = {}
        for layer, pitch in PITCH.items():
            height = free if layer in MACRO_LAYERS else band
            adjustment = dict(zip(("M2", "M4", "M6"), args.adjustment))[layer]
            count = height / pitch * (1.0 - adjustment)
            if layer == "M6":
                count *= 1.0 - args.strap_share
            tracks[layer] = int(count)
        total = sum(tracks.values())
        print(f"{lane:>4} {x0:7.2f}-{x1:7.2f} {nets:>6} {inside:>6} {tracks['M2']:>6} {tracks['M4']:>6} "
              f"{tracks['M6']:>6} {total:>7} {100.0 * inside / total:5.0f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"SOUTH TRACKS ERROR: {error}")
        sys.exit(2)

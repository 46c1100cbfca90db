#!/usr/bin/env python3
#==============================================================================
# hold_report.py
# Hold buffers of a netlist by endpoint group
#==============================================================================
"""Counts the hold buffers of a layout netlist by the endpoint they serve.

Hold repair names its cells hold<N>. A chain of them is followed from its
last cell to the pins it drives, and the chain is counted in the group of
the first endpoint found there. Exits 1 when the netlist can't be read or
holds no instance at all.
"""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\?\S+?)\s*;")
HOLD = re.compile(r"^hold\d+$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out", "rdata_out",
               "H", "L"}
KEYWORDS = ("module", "input", "output", "wire", "endmodule", "assign")


def read_netlist(path):
    instances = {}
    outputs = set()
    statement = ""
    with open(path) as handle:
        for line in handle:
            port = PORT.match(line)
            if port:
                if port.group(1) == "output":
                    outputs.add(port.group(3))
                continue
            if not statement and (not line.strip() or line.lstrip().startswith("//")):
                continue
            if not statement and line.split()[0] == "endmodule":
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement.rstrip().rstrip(";"), ""
            if text.split()[0] in KEYWORDS:
                continue
            match = STATEMENT.match(text)
            if match is None:
                raise ValueError(f"unparsed statement: {text[:80]}")
            pins = {}
            for pin, nets in PIN.findall(match.group(3)):
                for net in nets.strip("{} ").split(","):
                    net = net.strip()
                    if net:
                        pins.setdefault(pin, net) if pin in OUTPUT_PINS else None
                        pins[pin + "#" + net] = net
            instances[match.group(2).strip()] = (match.group(1), pins)
    return instances, outputs


def endpoint_group(master, pin, name):
    if master.startswith("fakeram_256x128"):
        kind = "data" if pin.startswith("wd_in") else "address and enables"
        return f"delay-line bank {kind}"
    if master.startswith("fakeregfile_64x64"):
        if pin in ("wen_in",) or pin.startswith(("waddr_in", "wdata_in", "wmask_in")):
            return "elastic buffer write port"
        return "elastic buffer read port"
    if master.startswith(("SDF", "DFF")):
        if pin == "SI":
            return "flip-flop scan input"
        if pin == "SE":
            return "flip-flop scan enable"
        if ".capture_" in name or "u_lane_rx" in name:
            return "lane receiver flip-flop data"
        return "other flip-flop data"
    if master.startswith("ICG"):
        return "clock gate enable"
    return f"other cell {master.split('_')[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        instances, outputs = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"hold_report: {error}", file=sys.stderr)
        return 1
    if not instances:
        print("hold_report: no instances read", file=sys.stderr)
        return 1

    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for key, net in pins.items():
            pin = key.split("#")[0]
            if "#" in key and pin not in OUTPUT_PINS:
                loads[net].append((name, master, pin))

    holds = {name: pins for name, (master, pins) in instances.items() if HOLD.match(name)}
    area_masters = collections.Counter(instances[name][0] for name in holds)
    groups = collections.Counter()
    for name, pins in holds.items():
        seen = set()
        queue = [pins.get("Y")]
        group = None
        while queue and group is None:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                group = "output port"
                break
            for load, master, pin in loads.get(net, []):
                if HOLD.match(load) or master.startswith(("BUF", "HB", "INV")):
                    queue.append(instances[load][1].get("Y"))
                    continue
                group = endpoint_group(master, pin, load)
                break
        groups[group or "no endpoint found"] += 1

    total = len(instances)
    print(f"instances {total}")
    print(f"hold buffers {len(holds)} ({100.0 * len(holds) / total:.1f}%)")
    print("group,hold_buffers")
    for group, count in groups.most_common():
        print(f"{group},{count}")
    print("master,count")
    for master, count in area_masters.most_common():
        print(f"{master},{count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

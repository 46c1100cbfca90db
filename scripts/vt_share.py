#!/usr/bin/env python3
#==============================================================================
# vt_share.py
# SLVT share of the standard cells
#==============================================================================
"""Count the threshold flavours of the ASAP7 cells in a netlist or DEF.

Taps, fillers and decaps are left out of the count, as are the macros.
Exit status: 0 within the limit, 1 over it, 2 when the file cannot be read
in full (an unknown master, a cut COMPONENTS section, no cell at all).
"""

import argparse
import gzip
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg",
    "assign", "supply0", "supply1", "tri",
}


class ReadError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_masters(path):
    """Masters of the instances in a flat structural netlist."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    ends = re.findall(r"\bendmodule\b", text)
    if len(modules) != 1 or len(ends) != 1:
        raise ReadError(f"{path}: {len(modules)} modules and {len(ends)} ends, a flat netlist has one of each")
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.split(None, 1)[0] in VERILOG_KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not match:
            raise ReadError(f"{path}: unparsed statement: {statement[:80]}")
        masters.append(match.group(1))
    return masters


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF."""
    masters = []
    declared = None
    inside = False
    ended = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS" and not inside:
                declared = int(words[1])
                inside = True
                continue
            if inside and words[:2] == ["END", "COMPONENTS"]:
                inside = False
                ended = True
                continue
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ReadError(f"{path}: unparsed component: {line.strip()}")
                masters.append(words[2])
    if declared is None or not ended:
        raise ReadError(f"{path}: no complete COMPONENTS section")
    if declared != len(masters):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, holds {len(masters)}")
    return masters


def tally(masters):
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macros = 0
    for master in masters:
        if MACRO.match(master):
            macros += 1
            continue
        match = CELL.match(master)
        if not match:
            raise ReadError(f"unknown master {master}")
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    return counts, physical, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def, .def.gz)")
    parser.add_argument("--limit", type=float, default=25.0,
                        help="largest SLVT share in percent (default 25)")
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = def_masters(args.design)
        else:
            masters = verilog_masters(args.design)
        counts, physical, macros = tally(masters)
    except (OSError, ValueError, ReadError) as error:
        print(f"VT SHARE ERROR {error}")
        return 2

    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE ERROR {args.design}: no standard cell")
        return 2

    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for name, count in counts.items():
        print(f"{name:8} {count:8d} {100.0 * count / total:7.2f}%")
    print(f"{'total':8} {total:8d}")
    print(f"left out: {physical} taps, fillers and decaps, {macros} macros")

    share = 100.0 * counts["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict} SLVT {share:.2f}% of {total} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

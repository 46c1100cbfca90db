#!/usr/bin/env python3
#==============================================================================
# signoff_excerpt.py
# Power excerpt of a sign-off report for the hand-off views
#==============================================================================
"""Writes the part of a sign-off report that the hand-off headers quote: the
digest of the DEF that it judged, the power figures and the power check.
The hand-off views are built before a sign-off run reads them, so they take
their power figures from this committed excerpt of an earlier run of the
same layout."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--run", required=True, help="name of the sign-off run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    power = report.get("checks", {}).get("power", {})
    inputs = {path: digest for path, digest in report.get("inputs", {}).items()
              if path.endswith((".def", ".gds"))}
    missing = [key for key in ("power_mw", "leakage_power_mw", "macro_power_mw", "clock_power_mw")
               if not isinstance(figures.get(key), (int, float))]
    if missing or not inputs or not power.get("items"):
        print(f"signoff_excerpt: {args.report} lacks {missing or 'inputs or power items'}",
              file=sys.stderr)
        return 1

    excerpt = {
        "generated_by": "scripts/signoff_excerpt.py; do not edit",
        "run": args.run,
        "verdict": report.get("verdict"),
        "inputs": inputs,
        "figures": {key: figures[key] for key in
                    ("power_mw", "leakage_power_mw", "macro_power_mw", "clock_power_mw")},
        "checks": {"power": {"status": power.get("status"),
                             "items": [item for item in power["items"] if item.get("name") == "total"]}},
    }
    with open(args.out, "w") as stream:
        json.dump(excerpt, stream, indent=2, sort_keys=True)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

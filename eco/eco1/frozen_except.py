#!/usr/bin/env python3
#==============================================================================
# frozen_except.py
# Frozen table of an ECO release from the start and ECO layouts
#==============================================================================

"""Write the [frozen] table of an ECO release's sign-off configuration.

Every component of the start DEF that the ECO layout no longer holds is listed
under except: the gates of the replaced cones and the flip-flops that the
patch removes. Moved cells are not listed, so the check still fails on one.
"""

import argparse
import re
import sys


# Fill, decap and tap cells are placed again by the ECO's fill step and are
# not start cells in the placement check
PHYSICAL_ONLY = re.compile(r"FILLER|DECAP|TAPCELL")


def components(path):
    """Component names of a DEF, in file order, physical-only cells left out."""
    names = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not PHYSICAL_ONLY.search(match.group(2)):
                    names.append(match.group(1).replace("\\", ""))
    if not inside:
        sys.exit(f"frozen_except.py: no COMPONENTS section in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="start DEF, as the configuration names it")
    parser.add_argument("--start-path", required=True, help="start DEF to read")
    parser.add_argument("--final", required=True, help="ECO layout DEF to read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="1.1", help="release the table belongs to")
    parser.add_argument("--change", default="ECO 1 on release 1.0",
                        help="the ECOs and the layout they start from")
    parser.add_argument("--target", default="eco1-frozen", help="make target that writes the table")
    args = parser.parse_args()

    start = components(args.start_path)
    final = set(components(args.final))
    removed = [name for name in start if name not in final]
    if not start or not final:
        sys.exit("frozen_except.py: a DEF has no components")

    lines = [
        "#" + "=" * 78,
        "# frozen.toml",
        f"# Frozen start of release {args.release}, written by frozen_except.py",
        "#" + "=" * 78,
        "",
        f"# Generated from the start and ECO layouts (make {args.target}); do not edit.",
        "[frozen]",
        f'start  = "{args.start}"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement"]',
        f'reason = "{args.change}: ports, pins, outline and placement of every kept cell '
        'stay; the cells listed are the gates of the replaced cones and the flip-flops that '
        'the patch removes"',
        "except = [",
    ]
    lines += [f'  "{name}",' for name in removed]
    lines += ["]", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_except.py: {len(removed)} of {len(start)} start cells removed, written to {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
#==============================================================================
# apply_mutant.py
# Copy of the RTL with one listed mutant
#==============================================================================
"""Write a copy of rtl/ with one mutant of tests/cases/mutants.toml applied.

The copy goes to OUT/rtl, outside the repository, with its own files.f. A
mutant with an instance changes a renamed copy of its module that only that
instance of leery_cata uses. With --whole-module, or with no instance, the
module itself is changed. Exit status 2 when the text to change is not found
exactly once, so that an edited RTL never gives a silent non-mutant.
"""

import argparse
import pathlib
import re
import shutil
import sys
import tomllib


def fail(message):
    print(f"apply_mutant.py: {message}", file=sys.stderr)
    sys.exit(2)


def replace_once(text, find, replace, where):
    count = text.count(find)
    if count != 1:
        fail(f"'{find}' found {count} times in {where}, expected once")
    return text.replace(find, replace)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", default="tests/cases/mutants.toml")
    parser.add_argument("--name")
    parser.add_argument("--list", action="store_true", help="print each mutant's name and answer")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out")
    parser.add_argument("--whole-module", action="store_true")
    arguments = parser.parse_args()
    if not arguments.list and not (arguments.name and arguments.out):
        parser.error("--name and --out are needed unless --list is given")

    with open(arguments.mutants, "rb") as handle:
        listed = {entry["name"]: entry for entry in tomllib.load(handle)["mutant"]}
    if arguments.list:
        for name, entry in listed.items():
            print(name, entry["answer"])
        return
    if arguments.name not in listed:
        fail(f"no mutant {arguments.name} in {arguments.mutants}")
    mutant = listed[arguments.name]

    # Fresh copy of the RTL
    source = pathlib.Path(arguments.rtl)
    target = pathlib.Path(arguments.out) / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    file_list = [line.strip() for line in (source / "files.f").read_text().splitlines() if line.strip()]

    path = target / mutant["file"]
    text = path.read_text()
    changed = replace_once(text, mutant["find"], mutant["replace"], mutant["file"])
    instance = mutant.get("instance")

    if instance and not arguments.whole_module:
        match = re.search(r"^module\s+(\w+)", text, re.M)
        if not match:
            fail(f"no module in {mutant['file']}")
        module = match.group(1)
        renamed = f"{module}_mutant"
        changed = re.sub(rf"^module\s+{module}\b", f"module {renamed}", changed, count=1, flags=re.M)
        (target / f"{renamed}.sv").write_text(changed)

        top = target / "leery_cata.sv"
        top.write_text(replace_once(top.read_text(), f"{module} {instance} (", f"{renamed} {instance} (",
                                    "leery_cata.sv"))
        position = file_list.index(f"rtl/{mutant['file']}")
        file_list.insert(position + 1, f"rtl/{renamed}.sv")
        where = f"{renamed} (instance {instance} only)"
    else:
        path.write_text(changed)
        where = f"{mutant['file']} (every instance)"

    # Paths in the list point into the copy
    (target / "files.f").write_text("".join(f"{target}/{pathlib.Path(name).name}\n" for name in file_list))
    print(f"mutant {arguments.name}: {where}")
    print(f"  - {mutant['find'].strip()}")
    print(f"  + {mutant['replace'].strip()}")


if __name__ == "__main__":
    main()

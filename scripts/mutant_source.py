#!/usr/bin/env python3
"""Write the RTL file of one surviving mutant, as tests/cases/survivors/survivors.json describes it."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("name")
    parser.add_argument("out", type=pathlib.Path, help="folder for the mutated copy")
    parser.add_argument("--field", help="print one field of the entry and write nothing")
    options = parser.parse_args()

    entries = json.loads(options.table.read_text())
    if options.name not in entries:
        sys.exit(f"mutant_source: {options.name} is not in {options.table}")
    entry = entries[options.name]
    if options.field:
        print(entry[options.field])
        return

    source = pathlib.Path(entry["file"]).read_text()
    found = source.count(entry["from"])
    if found != 1:
        sys.exit(f"mutant_source: {options.name}: the line to change occurs {found} times in {entry['file']}")
    options.out.mkdir(parents=True, exist_ok=True)
    target = options.out / pathlib.Path(entry["file"]).name
    target.write_text(source.replace(entry["from"], entry["to"]))
    print(target)


if __name__ == "__main__":
    main()

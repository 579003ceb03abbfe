#!/usr/bin/env python3
"""Fail when the macros of an ECO layout differ from those of its start in name, master or placement."""

import argparse
import gzip
import re
import sys
from pathlib import Path

PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def open_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    return opener(path, "rt")


def read_macros(path, prefix):
    """Macros of the COMPONENTS section, the only part of the DEF that is read."""
    units = None
    declared = None
    statement = []
    count = 0
    macros = {}
    with open_text(path) as text:
        for line in text:
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            fields = " ".join(statement).split()
            statement = []
            if len(fields) < 3 or fields[0] != "-":
                raise DefError(f"{path}: unparsed component statement: {' '.join(fields)[:120]}")
            count += 1
            if not fields[2].startswith(prefix):
                continue
            statement_text = " ".join(fields)
            place = PLACEMENT.search(statement_text)
            if place:
                status, x, y, orient = place[1], int(place[2]) / units, int(place[3]) / units, place[4]
            elif "+ UNPLACED" in statement_text:
                status, x, y, orient = "UNPLACED", None, None, None
            else:
                raise DefError(f"{path}: no placement in {statement_text[:120]}")
            macros[fields[1].replace("\\", "")] = (fields[2], status, x, y, orient)
        else:
            raise DefError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line ahead of the components")
    if count != declared:
        raise DefError(f"{path}: {count} components read, {declared} declared")
    return macros, count


def describe(macro):
    master, status, x, y, orient = macro
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} ({x:.3f}, {y:.3f}) {orient}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="DEF of the start database")
    parser.add_argument("eco", type=Path, help="DEF of the ECO result")
    parser.add_argument("--prefix", default="fakeregfile_", help="master name prefix of the macros")
    arguments = parser.parse_args()

    try:
        start, start_count = read_macros(arguments.start, arguments.prefix)
        eco, eco_count = read_macros(arguments.eco, arguments.prefix)
    except (OSError, ValueError, DefError) as error:
        print(f"FAIL  check_macros: {error}")
        return 1
    print(f"      {len(start)} macros of {start_count} components in {arguments.start}")
    print(f"      {len(eco)} macros of {eco_count} components in {arguments.eco}")
    if not start:
        print(f"FAIL  no {arguments.prefix}* instance in {arguments.start}")
        return 1

    differences = []
    for name in sorted(start.keys() | eco.keys()):
        if name not in eco:
            differences.append(f"{name}: {describe(start[name])} in the start, missing in the ECO")
        elif name not in start:
            differences.append(f"{name}: {describe(eco[name])} in the ECO, missing in the start")
        elif start[name] != eco[name]:
            differences.append(f"{name}: {describe(start[name])} in the start, {describe(eco[name])} in the ECO")
    for line in differences:
        print(f"      {line}")

    if differences or len(start) != len(eco):
        print(f"FAIL  {len(differences)} of {len(start.keys() | eco.keys())} macros differ"
              f" ({len(start)} in the start, {len(eco)} in the ECO)")
        return 1
    print(f"PASS  {len(start)} macros keep their names, masters, places, orientations and status")
    return 0


if __name__ == "__main__":
    sys.exit(main())

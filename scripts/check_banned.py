#!/usr/bin/env python3
"""Fail when a layout or netlist instantiates a cell of the kit update's do-not-use list."""

import argparse
import collections
import gzip
import re
import sys
from pathlib import Path

DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        return text.read()


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("check_banned: the DEF has no COMPONENTS section")
    instances = []
    for statement in section[1].split(";"):
        match = DEF_COMPONENT.match(statement.replace("\n", " "))
        if match:
            instances.append((match[1], match[2]))
    return instances


def verilog_instances(text):
    instances = []
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match[1] not in VERILOG_KEYWORDS:
            instances.append((match[2], match[1]))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="DEF or Verilog netlist, optionally gzipped")
    parser.add_argument("dont_use", type=Path, help="do-not-use list, one cell a line")
    arguments = parser.parse_args()

    try:
        banned = {line.strip() for line in read_text(arguments.dont_use).splitlines() if line.strip()}
        text = read_text(arguments.design)
    except OSError as error:
        sys.exit(f"check_banned: {error}")
    if not banned:
        sys.exit(f"check_banned: {arguments.dont_use} lists no cell")

    is_def = ".def" in arguments.design.suffixes
    instances = def_instances(text) if is_def else verilog_instances(text)
    if not instances:
        sys.exit(f"check_banned: no instance found in {arguments.design}")

    found = collections.Counter(master for _, master in instances if master in banned)
    for master, count in found.most_common():
        print(f"{count:7d}  {master}")
    total = sum(found.values())
    print(f"check_banned: {total} banned instances of {len(instances)} in {arguments.design}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())

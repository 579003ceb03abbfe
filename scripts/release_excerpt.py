#!/usr/bin/env python3
"""Write the short release record of runs/excerpts/ from signoff's report.json of each level.

Usage: release_excerpt.py SIGNOFF_DIR HEADER_LINE...

SIGNOFF_DIR holds one folder per level (cessnock_rrd, cessnock_rrd_eco) with the report.json of
its last `signoff run`. Each HEADER_LINE is printed first as a comment. For each level the
script prints signoff's version, verdict, release flag and the checks not run, then one line
per check: its status and how many of its items passed. It stops with an error when a level's
report is missing or lacks those fields.
"""
import json
import sys

LEVELS = ("cessnock_rrd", "cessnock_rrd_eco")
STATUS = {"pass": "PASS", "fail": "FAIL"}


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    folder, header = argv[1], argv[2:]
    out = [f"# {line}" for line in header]
    out.append("# written by scripts/release_excerpt.py from each run's report.json: check, status, items passed")
    out.append("")
    for level in LEVELS:
        with open(f"{folder}/{level}/report.json") as handle:
            report = json.load(handle)
        out.append(f"{report['name']}: signoff {report['version']}, verdict {report['verdict']}, "
                   f"release {report['release']}, not run {report['not_run']}")
        for name, check in report["checks"].items():
            status = STATUS.get(check["status"], check["status"].upper())
            items = check.get("items", [])
            passed = sum(1 for item in items if item.get("status") == "pass")
            out.append(f"  {status:<5} {name:<12} {passed} of {len(items)} items passed")
        out.append("")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main(sys.argv)

#!/usr/bin/env python3
# Placed setup slack against the pending list

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^detail: setup wns (-?[0-9.]+) ns, tns (-?[0-9.]+) ns")


def read_summary(log):
    found = None
    for line in log.read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            found = (float(match.group(1)), float(match.group(2)))
    return found


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=LOG, the detailed placement log of a level")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    passed = 0
    failed = 0

    # judge each level's worst setup slack after detailed placement
    for item in args.level:
        level, log = item.split("=", 1)
        key = f"placed-setup-{level}"
        log = pathlib.Path(log)
        summary = read_summary(log) if log.exists() else None
        if summary is None:
            print(f"FAIL {key}: no slack summary in {log}")
            failed += 1
            continue
        wns, tns = summary
        listed = key in pending
        if wns < 0 and not listed:
            print(f"FAIL {key}: worst setup slack {wns:.3f} ns (tns {tns:.3f} ns) is not listed in {args.pending}")
            failed += 1
        elif wns >= 0 and listed:
            print(f"FAIL {key}: listed in {args.pending} but the worst setup slack is {wns:.3f} ns")
            failed += 1
        else:
            state = "listed miss" if listed else "met"
            print(f"PASS {key}: worst setup slack {wns:.3f} ns, tns {tns:.3f} ns ({state})")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

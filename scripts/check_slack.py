#!/usr/bin/env python3
# Placed and routed slack, router violations and global-route overflow, against the pending list

import argparse
import pathlib
import re
import sys

# Placement is held to within 5% of the 6.25 ns period, with ideal clocks; routing to zero
PLACED_LIMIT = -0.3125

SUMMARY = re.compile(r"^detail: setup wns (-?[0-9.]+) ns, tns (-?[0-9.]+) ns")
FINAL = re.compile(r"^final: (slow|fast) corner setup wns (-?[0-9.]+) ns, tns (-?[0-9.]+) ns, "
                   r"hold wns (-?[0-9.]+) ns, tns (-?[0-9.]+) ns")
VIOLATIONS = re.compile(r"^final: (\d+) router rule violations")
OVERFLOW = re.compile(r"^groute: (\d+) tracks over capacity on (\d+) gcell edges handed to detailed routing")


def read_summary(log):
    found = None
    for line in log.read_text().splitlines():
        match = SUMMARY.match(line)
        if match:
            found = (float(match.group(1)), float(match.group(2)))
    return found


def read_final(log):
    corners = {}
    violations = None
    for line in log.read_text().splitlines():
        match = FINAL.match(line)
        if match:
            corner = match.group(1)
            corners[corner] = tuple(float(match.group(k)) for k in range(2, 6))
        match = VIOLATIONS.match(line)
        if match:
            violations = int(match.group(1))
    return corners, violations


def read_overflow(log):
    found = None
    if log.exists():
        for line in log.read_text().splitlines():
            match = OVERFLOW.match(line)
            if match:
                found = (int(match.group(1)), int(match.group(2)))
    return found


def judge(key, value, bad, text, pending, pending_path):
    listed = key in pending
    if bad and not listed:
        print(f"FAIL {key}: {text} is not listed in {pending_path}")
        return False
    if not bad and listed:
        print(f"FAIL {key}: listed in {pending_path} but {text}")
        return False
    state = "listed miss" if listed else "met"
    print(f"PASS {key}: {text} ({state})")
    return True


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
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL=LOG, the detailed placement log of a level")
    parser.add_argument("--routed", action="append", default=[],
                        help="LEVEL=LOG, the final stage's log of a routed level")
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
        if wns < PLACED_LIMIT and not listed:
            print(f"FAIL {key}: worst setup slack {wns:.3f} ns (tns {tns:.3f} ns) is below {PLACED_LIMIT} ns and not listed in {args.pending}")
            failed += 1
        elif wns >= PLACED_LIMIT and listed:
            print(f"FAIL {key}: listed in {args.pending} but the worst setup slack is {wns:.3f} ns")
            failed += 1
        else:
            state = "listed miss" if listed else "within %.3f ns" % PLACED_LIMIT
            print(f"PASS {key}: worst setup slack {wns:.3f} ns, tns {tns:.3f} ns ({state})")
            passed += 1

    # judge each routed level's slack at both corners and the router's violations
    for item in args.routed:
        level, log = item.split("=", 1)
        log = pathlib.Path(log)
        corners, violations = read_final(log) if log.exists() else ({}, None)
        checks = []
        if "slow" in corners:
            checks.append((f"routed-setup-{level}", corners["slow"][0], "slow corner setup wns %.3f ns" % corners["slow"][0]))
        if "fast" in corners:
            checks.append((f"routed-hold-{level}", corners["fast"][2], "fast corner hold wns %.3f ns" % corners["fast"][2]))
        if "slow" not in corners or "fast" not in corners or violations is None:
            print(f"FAIL routed-{level}: no slow and fast slack summary or violation count in {log}")
            failed += 1
            continue
        for key, value, text in checks:
            if judge(key, value, value < 0, text, pending, args.pending):
                passed += 1
            else:
                failed += 1
        if judge(f"routed-drc-{level}", violations, violations > 0, f"{violations} router rule violations", pending, args.pending):
            passed += 1
        else:
            failed += 1

        # the global route beside the final log hands detailed routing no overflow
        overflow = read_overflow(log.parent / "5_1_groute.log")
        if overflow is None:
            print(f"FAIL routed-overflow-{level}: no overflow count in {log.parent / '5_1_groute.log'}")
            failed += 1
        elif judge(f"routed-overflow-{level}", overflow[0], overflow[0] > 0,
                   "%d tracks over capacity on %d gcell edges after global route" % overflow, pending, args.pending):
            passed += 1
        else:
            failed += 1

    if not args.level and not args.routed:
        print("FAIL nothing to judge")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

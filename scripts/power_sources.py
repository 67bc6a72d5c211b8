#!/usr/bin/env python3
"""Power sources of a level's sign-off configuration."""

import argparse
import re
import sys


def read_taps(path):
    taps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                sys.exit("power_sources: %s line %d is not 'NET LAYER X Y'" % (path, number))
            net, layer, x, y = fields
            taps.setdefault(net, []).append('["%s", %.3f, %.3f]' % (layer, float(x), float(y)))
    if not taps:
        sys.exit("power_sources: %s lists no taps" % path)
    return taps


def closing_bracket(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index + 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True, help="supply taps written by the grid step")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--write", action="store_true", help="rewrite the sources instead of comparing")
    args = parser.parse_args()

    taps = read_taps(args.taps)
    with open(args.config) as handle:
        text = handle.read()

    # Compare or replace each net's source list: up to five points on one line, else four a line
    stale = []
    for net, points in sorted(taps.items()):
        rows = [", ".join(points[k:k + 4]) for k in range(0, len(points), 4)]
        if len(points) <= 5:
            block = "sources.%s = [%s]" % (net, ", ".join(points))
        else:
            block = "sources.%s = [\n  %s,\n]" % (net, ",\n  ".join(rows))
        found = re.search(r"^sources\.%s = \[" % re.escape(net), text, re.MULTILINE)
        if found is None:
            sys.exit("power_sources: %s has no sources.%s" % (args.config, net))
        end = closing_bracket(text, found.end() - 1)
        if end is None:
            sys.exit("power_sources: %s has an unclosed sources.%s" % (args.config, net))
        if text[found.start():end] != block:
            stale.append(net)
            text = text[:found.start()] + block + text[end:]

    if args.write:
        with open(args.config, "w") as handle:
            handle.write(text)
        print("power_sources: %s rewritten for %s" % (args.config, ", ".join(stale) or "nothing"))
        return 0
    if stale:
        print("power_sources: FAIL %s differs from %s for %s" % (args.config, args.taps, ", ".join(stale)))
        return 1
    print("power_sources: PASS %s matches %s" % (args.config, args.taps))
    return 0


if __name__ == "__main__":
    sys.exit(main())

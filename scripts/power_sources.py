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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", required=True, help="supply taps written by the grid step")
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--write", action="store_true", help="rewrite the sources instead of comparing")
    args = parser.parse_args()

    taps = read_taps(args.taps)
    with open(args.config) as handle:
        text = handle.read()

    # Compare or replace each net's one-line source list
    stale = []
    for net, points in sorted(taps.items()):
        line = "sources.%s = [%s]" % (net, ", ".join(points))
        pattern = re.compile(r"^sources\.%s = \[.*\]$" % re.escape(net), re.MULTILINE)
        found = pattern.search(text)
        if found is None:
            sys.exit("power_sources: %s has no one-line sources.%s" % (args.config, net))
        if found.group(0) != line:
            stale.append(net)
            text = text[:found.start()] + line + text[found.end():]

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

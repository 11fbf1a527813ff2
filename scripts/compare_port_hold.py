#!/usr/bin/env python3
"""Hold at the partition ports: the top's views against flat timing"""

import argparse
import re
import sys

LINE = re.compile(r"^(flat|ports): (\w+)\s+(\w+)\s+hold through partition (input|output)\s+pins\s+(-?[\d.]+) ps$")


def read(path, source):
    figures = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = LINE.match(line.strip())
                if match and match.group(1) == source:
                    figures[(match.group(2), match.group(3), match.group(4))] = float(match.group(5))
    except OSError as error:
        print(f"ports: FAIL cannot read {path}: {error}")
        sys.exit(1)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", nargs="+", required=True, help="flat timing logs")
    parser.add_argument("--views", nargs="+", required=True, help="partition port logs")
    parser.add_argument("--tolerance", type=float, default=6.0, help="ps")
    args = parser.parse_args()

    flat = {}
    for path in args.flat:
        flat.update(read(path, "flat"))
    views = {}
    for path in args.views:
        views.update(read(path, "ports"))
    if not views:
        print("ports: FAIL no figures from the partition views")
        return 1

    failed = 0
    print(f"ports: {'mode':6} {'corner':6} {'pins':6} {'views':>8} {'flat':>8} {'flat - views':>12}")
    for key in sorted(views):
        mode, corner, direction = key
        if key not in flat:
            print(f"ports: FAIL no flat figure for {mode} {corner} {direction}")
            failed = 1
            continue
        difference = flat[key] - views[key]
        print(f"ports: {mode:6} {corner:6} {direction:6} {views[key]:8.1f} {flat[key]:8.1f} {difference:12.1f}")
        if direction == "input" and abs(difference) > args.tolerance:
            print(f"ports: FAIL {mode} {corner}: hold into the partitions differs by {difference:.1f} ps, "
                  f"over {args.tolerance} ps")
            failed = 1
    print("ports: FAIL" if failed else f"ports: pass, hold into the partitions within {args.tolerance} ps of flat timing")
    return failed


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fail unless a timing report's setup WNS at a corner is at least a bound."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: check_wns.py REPORT CORNER BOUND_NS")
        return 2
    report, corner, bound = sys.argv[1], sys.argv[2], float(sys.argv[3])
    pattern = re.compile(r"^report_timing: (\S+) setup WNS (-?[0-9.]+) ns TNS (-?[0-9.]+) ns$")
    found = None
    with open(report) as lines:
        for line in lines:
            match = pattern.match(line.strip())
            if match and match.group(1) == corner:
                if found is not None:
                    print(f"check_wns: two {corner} setup lines in {report}")
                    return 1
                found = float(match.group(2))
    if found is None:
        print(f"check_wns: no {corner} setup line in {report}")
        return 1
    verdict = "PASS" if found >= bound else "FAIL"
    print(f"check_wns: {verdict} {corner} setup WNS {found:.3f} ns, bound {bound:.3f} ns")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

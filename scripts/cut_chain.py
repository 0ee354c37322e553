#!/usr/bin/env python3
# ============================================================================
# cut_chain.py : netlist copy with one scan connection cut
# ============================================================================

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\((?!scan_in)([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip", type=int, default=100,
                        help="scan inputs passed over before the one that is cut")
    arguments = parser.parse_args()

    seen = 0
    cut = None
    instance = None
    lines = []
    with open(arguments.netlist) as netlist:
        for line in netlist:
            header = re.match(r"^\s*SDFH\w+\s+(\S+)", line)
            if header:
                instance = header.group(1)
            if cut is None and instance and SCAN_INPUT.search(line):
                seen += 1
                if seen > arguments.skip:
                    # The open input reads as unknown in a four-state run.
                    line = SCAN_INPUT.sub(".SI()", line, count=1)
                    cut = instance
            lines.append(line)
    if cut is None:
        print(f"FAIL cut_chain: fewer than {arguments.skip + 1} scan connections in {arguments.netlist}")
        return 1
    with open(arguments.out, "w") as out:
        out.writelines(lines)
    print(f"cut_chain: scan input of {cut} left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())

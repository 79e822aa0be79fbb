#!/usr/bin/env python3
"""Write a placed DEF without its NETS section, gzipped, as a floorplan-check case"""

import argparse
import gzip
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--note", required=True, help="what the source is, written into the first line")
    args = parser.parse_args()

    text = open(args.source).read()
    nets = re.search(r"^NETS \d+ ;.*?^END NETS\n", text, re.M | re.S)
    if not nets or "DIEAREA" not in text or "COMPONENTS" not in text:
        print(f"strip_nets: {args.source} is no placed DEF with a NETS section")
        return 1
    head = f"# {args.note}; written by tests/cases/outline_bad/strip_nets.py without the NETS section\n"
    with gzip.open(args.target, "wt") as out:
        out.write(head + text[:nets.start()] + text[nets.end():])
    print(f"strip_nets: wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

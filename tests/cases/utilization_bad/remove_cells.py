#!/usr/bin/env python3
"""Placed DEF with cells removed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", required=True, help="instance name prefix of the cells to remove")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    block = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        print(f"remove_cells: no COMPONENTS section in {args.source}")
        return 1

    # Split the section into statements and drop the standard cells under the prefix
    statements = re.findall(r"^\s*- .*?;\n", block.group(2), re.M | re.S)
    kept = [s for s in statements if not s.split()[1].startswith(args.prefix) or s.split()[2].startswith("fake")]
    removed = len(statements) - len(kept)
    if len(statements) != int(block.group(1)) or removed == 0:
        print(f"remove_cells: {len(statements)} of {block.group(1)} components read, {removed} under {args.prefix}")
        return 1

    section = f"COMPONENTS {len(kept)} ;\n{''.join(kept)}END COMPONENTS"
    open(args.target, "w").write(text[:block.start()] + section + text[block.end():])
    print(f"remove_cells: {removed} of {len(statements)} components under {args.prefix} removed, wrote {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

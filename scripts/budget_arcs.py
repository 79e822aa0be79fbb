#!/usr/bin/env python3
"""Path-delay budgets into the setup arcs of a timing model"""

import argparse
import csv
import re
import sys

import liberty


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start"""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def table_rows(rows, columns):
    lines = [",".join(f"{value:.2f}" for value in columns(row)) for row in rows]
    return 'values("' + '",\\\n "'.join(lines) + '");'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True)
    parser.add_argument("model")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.model).read()
    templates = liberty.templates(liberty.parse(text))
    budgets = {}
    with open(args.budgets) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["clock"], row["transition"])
            budgets.setdefault(key, []).append((float(row["slew"]), float(row["budget"])))
    arcs = sorted({(port, clock) for port, clock, _ in budgets})
    print(f"budget_arcs: {len(arcs)} setup arcs of {args.model} take measured budgets")

    # Rewrite each arc
    # Every clock slew takes the same row, which holds the budget at the template's data slews.
    for port, clock in arcs:
        pin = re.search(r'^\s*pin\("' + re.escape(port) + r'"\)\s*\{', text, re.M)
        if pin is None:
            print(f"budget_arcs: FAIL, {args.model} has no pin {port}")
            return 1
        pin_end = block_end(text, pin.start())
        done = False
        for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
            start = pin.start() + timing.start()
            end = block_end(text, start)
            group = text[start:end]
            if f'related_pin : "{clock}"' not in group or "timing_type : setup_rising" not in group:
                continue
            for transition in ("rise", "fall"):
                measured = sorted(budgets.get((port, clock, transition), []))
                table = re.search(transition + r"_constraint\((\w+)\)\s*\{\s*(values\(.*?\);)", group, re.S)
                if not measured or table is None or table.group(1) not in templates:
                    print(f"budget_arcs: FAIL, no {transition} budget or table for {port} ({clock})")
                    return 1
                template = templates[table.group(1)]
                clock_slews = liberty.numbers(template.complex["index_1"][0])
                data_slews = liberty.numbers(template.complex["index_2"][0])
                slews, values = zip(*measured)
                row = [liberty.interpolate(list(slews), list(values), slew) for slew in data_slews]
                new = table_rows(clock_slews, lambda _: row)
                group = group[:table.start(2)] + new + group[table.end(2):]
                print(f"  {port} ({clock}) {transition}: {row[0]:.2f} ps at zero slew")
            text = text[:start] + group + text[end:]
            done = True
            break
        if not done:
            print(f"budget_arcs: FAIL, {port} has no setup arc on {clock}")
            return 1

    liberty.parse(text)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"budget_arcs: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

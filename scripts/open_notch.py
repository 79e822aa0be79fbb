#!/usr/bin/env python3
"""Notch opening of the block abstract"""

import argparse
import sys

from check_views import notch_of, read_def_outline


def clip(rect, box):
    """The parts of rect outside box, as up to four rectangles"""
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if x0 >= bx1 or x1 <= bx0 or y0 >= by1 or y1 <= by0:
        return [rect]
    parts = []
    if y0 < by0:
        parts.append((x0, y0, x1, by0))
    if y1 > by1:
        parts.append((x0, by1, x1, y1))
    low, high = max(y0, by0), min(y1, by1)
    if x0 < bx0:
        parts.append((x0, low, bx0, high))
    if x1 > bx1:
        parts.append((bx1, low, x1, high))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    die, _ = read_def_outline(args.def_file)
    notch = notch_of(die)
    if notch is None:
        print(f"open_notch: FAIL, the die of {args.def_file} is no L: {die}")
        return 1
    print(f"open_notch: notch {notch} from {args.def_file}")

    # Collect the obstruction shapes by layer, then write them back without the notch
    lines = open(args.abstract).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        print(f"open_notch: FAIL, {args.abstract} has no obstructions")
        return 1
    end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
    layers = []
    before = after = 0
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layers.append((words[1], []))
        elif words[0] == "RECT" and layers and len(words) == 5:
            before += 1
            rect = tuple(float(word) for word in words[1:])
            layers[-1][1].extend(clip(rect, notch))
        else:
            print(f"open_notch: FAIL, unexpected obstruction line: {line.strip()}")
            return 1
    body = ["  OBS"]
    for layer, rects in layers:
        if not rects:
            print(f"open_notch: {layer} had shapes only in the notch")
            continue
        body.append(f"    LAYER {layer} ;")
        for rect in rects:
            body.append(f"     RECT  {' '.join(number(value) for value in rect)} ;")
            after += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines[:start] + body + lines[end:]))
    print(f"open_notch: {before} obstruction shapes in, {after} out, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

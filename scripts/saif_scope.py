#!/usr/bin/env python3
# SAIF scope and span
"""Keep one instance of a SAIF dump, for the timer's read_saif.

The simulator's dump holds every top of the bench, and the timer reads a file with one top only. The kept
instance is written under its own path (imc_tb/dut stays imc_tb/dut), so that read_saif -scope takes it.

A dump that began late (--from-ns) counts toggles and high time from its start, and low time and the duration
from zero. Its duration is then cut to the dumped span and each low time to what the span leaves.

  saif_scope.py --scope imc_tb/dut [--from-ns START] DUMP OUT
"""
import argparse
import re
import sys

FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG|IK) (\d+)\)")
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def fail(text):
    sys.exit("saif_scope: FAIL: " + text)


def cut_low_time(line, duration):
    fields = dict((name, int(value)) for name, value in FIELD.findall(line))
    low = duration - fields.get("T1", 0) - fields.get("TX", 0) - fields.get("TZ", 0)
    if low < 0:
        fail("net is high or unknown longer than the span: " + line.strip())
    return re.sub(r"\(T0 \d+\)", "(T0 %d)" % low, line, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("--from-ns", type=float)
    parser.add_argument("dump")
    parser.add_argument("out")
    args = parser.parse_args()
    scope = args.scope.split("/")

    header, body = [], []
    path, kinds = [], []
    inside = None
    timescale_ps = duration = None
    nets = 0
    with open(args.dump) as handle:
        for line in handle:
            text = line.strip()
            if not path and not kinds:
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
                if match:
                    timescale_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
                match = re.match(r"\(DURATION\s+(\d+)\)", text)
                if match:
                    duration = int(match.group(1))
                if not text.startswith("(INSTANCE"):
                    header.append(line)
                    continue

            # Follow the nesting of instances and net lists
            if text.startswith("(INSTANCE"):
                path.append(text.split(None, 1)[1])
                kinds.append("instance")
                if path == scope:
                    if inside is not None:
                        fail("scope %s appears twice" % args.scope)
                    inside = len(path)
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if not kinds:
                    header.append(line)
                    continue
                kind = kinds.pop()
                if kind == "instance":
                    if inside == len(path):
                        body.append(line)
                        inside = -1
                        path.pop()
                        continue
                    path.pop()
            elif text.startswith("(") and kinds and kinds[-1] == "net":
                if text.count("(") != text.count(")"):
                    fail("net line split over lines: " + text)
                if inside and inside > 0:
                    nets += 1
            if inside and inside > 0:
                body.append(line)

    if inside is None or not body:
        fail("no instance %s in %s" % (args.scope, args.dump))
    if timescale_ps is None or duration is None:
        fail("no TIMESCALE or DURATION in " + args.dump)
    if kinds:
        fail("%s ends inside an instance" % args.dump)

    # Cut a late dump to its span
    if args.from_ns is not None:
        start = round(args.from_ns * 1e3 / timescale_ps)
        if not 0 < start < duration:
            fail("dump start %.1f ns lies outside its duration %d" % (args.from_ns, duration))
        duration -= start
        header = [re.sub(r"\(DURATION\s+\d+\)", "(DURATION %d)" % duration, line) for line in header]
        body = [cut_low_time(line, duration) if FIELD.search(line) else line for line in body]

    with open(args.out, "w") as out:
        out.writelines(header[:-1])
        for depth, name in enumerate(scope[:-1]):
            out.write("%s(INSTANCE %s\n" % (" " * (depth + 1), name))
        out.writelines(body)
        for depth in reversed(range(len(scope) - 1)):
            out.write("%s)\n" % (" " * (depth + 1)))
        out.writelines(header[-1:])
    print("saif_scope: %d nets under %s over %.3f ns%s" % (
        nets, args.scope, duration * timescale_ps / 1e3,
        "" if args.from_ns is None else " from %.1f ns" % args.from_ns))


if __name__ == "__main__":
    main()

"""Hold slack of the flow against sign-off, end by end"""

import argparse
import csv
import re
import sys


def flow_ends(path):
    """Endpoint and hold slack in ps from a report_checks -format end listing"""
    ends = {}
    pattern = re.compile(r"^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\(VIOLATED\)|\(MET\))?\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                end, slack = match.group(1), float(match.group(4))
                ends[end] = min(slack, ends.get(end, slack))
    return ends


def signoff_ends(path):
    """Endpoint and hold slack in ps from sign-off's timing facts (ns)"""
    ends = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) >= 6 and row[0] == "slack" and row[1] == "min":
                end, slack = row[5], float(row[4]) * 1000.0
                ends[end] = min(slack, ends.get(end, slack))
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="flow's hold ends report")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--label", default="", help="mode and corner, for the table")
    parser.add_argument("--worst", type=int, default=10, help="ends to list, worst at sign-off first")
    parser.add_argument("--tolerance", type=float, default=1.0, help="most ps by which the flow may read an end better than sign-off")
    args = parser.parse_args()

    flow = flow_ends(args.flow)
    signoff = signoff_ends(args.signoff)
    if not flow or not signoff:
        sys.exit(f"correlate_hold: FAIL no hold ends read ({len(flow)} from the flow, {len(signoff)} from sign-off)")
    common = sorted(set(flow) & set(signoff), key=lambda end: signoff[end])
    missing = len(signoff) - len(common)
    print(f"correlate_hold: {args.label}: {len(common)} ends in both, {missing} only at sign-off")

    # List the worst ends, then the largest difference over those that come within 20 ps of failing
    print(f"{'endpoint':60s} {'flow (ps)':>10s} {'sign-off (ps)':>14s} {'diff (ps)':>10s}")
    for end in common[: args.worst]:
        print(f"{end:60s} {flow[end]:10.2f} {signoff[end]:14.2f} {flow[end] - signoff[end]:10.2f}")
    # The flow must never read an end better than sign-off by more than the tolerance, since its repair
    # stops at its own figure; an end that it reads worse only costs buffers, and is listed
    near = [end for end in common if signoff[end] < 20.0]
    optimistic = max((flow[end] - signoff[end] for end in near), default=0.0)
    pessimistic = sorted((end for end in near if signoff[end] - flow[end] > args.tolerance),
                         key=lambda end: flow[end] - signoff[end])
    for end in pessimistic:
        print(f"correlate_hold: {args.label}: the flow reads {end} {signoff[end] - flow[end]:.2f} ps worse than sign-off")
    verdict = "PASS" if near and optimistic <= args.tolerance else "FAIL"
    print(f"correlate_hold: {verdict} {args.label}: flow at most {optimistic:.2f} ps better than sign-off over {len(near)} ends "
          f"under 20 ps, {len(pessimistic)} ends over {args.tolerance:.0f} ps worse; "
          f"worst flow {min(flow.values()):.2f} ps, worst sign-off {min(signoff.values()):.2f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

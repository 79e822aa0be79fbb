#!/usr/bin/env python3
"""Read the counterexample of a scheduler miter and say where the two copies part.

    trace_report.py TRACE.vcd [--expect-step N] [--table]

TRACE.vcd is the trace that sby writes for a failed bmc task of a miter in
formal/ (copies a and b of imc_scheduler). Prints the step at which the
miter's cause first held, the first step at which any output of the two
differs, and those outputs with both values. --table adds a line per step with
the inputs and the window of each copy. With --expect-step, exits 1 unless the
outputs first differ at step N and the cause held at an earlier step.
"""
import argparse
import sys

OUTPUTS = ('frame_count base_index admit_index dfe_seen restarting drop_event commit_done core_flag p1_x1_upper '
           'p1_x2_upper p1_half p1_index ibuf_a_raddr ibuf_b_raddr ibuf_a0_ren ibuf_a1_ren ibuf_b0_ren ibuf_b1_ren '
           'coef2_ce coef2_we coef2_addr coef_tap_ce coef_tap_we coef_tap_addr p9_stream p9_gap p14_term p13_add '
           'p13_slot flush retire_capture retire_slot retire_load0 retire_load1 retire_index retire_gray en_term '
           'en_mix en_fir en_state en_sum en_acc en_config').split()
STATE = {0: 'INIT', 1: 'DFE', 2: 'HOLD', 3: 'RUN'}


def read_vcd(path):
    """Return the values of every signal at each step, as {scope.name: value}.

    sby's traces put step k at time 10k (the clock's rising edge) and the
    falling edge at 10k + 5, which changes only the clock."""
    ids = {}
    scope = []
    values = {}
    snapshots = []
    time = None
    with open(path) as f:
        header = True
        for line in f:
            word = line.split()
            if not word:
                continue
            if header:
                if word[0] == '$scope':
                    scope.append(word[2])
                elif word[0] == '$upscope':
                    scope.pop()
                elif word[0] == '$var':
                    ids.setdefault(word[3], []).append('.'.join(scope[1:] + [word[4]]))
                elif word[0] == '$enddefinitions':
                    header = False
                continue
            if word[0].startswith('#'):
                if time is not None:
                    snapshots.append((time, dict(values)))
                time = int(word[0][1:])
                continue
            if word[0][0] == 'b':
                value, key = word[0][1:], word[1]
            elif word[0][0] in '01xz':
                value, key = word[0][0], word[0][1:]
            else:
                continue
            for name in ids.get(key, []):
                values[name] = int(value.replace('x', '0').replace('z', '0'), 2)
    if time is not None:
        snapshots.append((time, dict(values)))
    return [v for t, v in snapshots if t % 10 == 0]


def field(value, index, width):
    return (value >> (index * width)) & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('vcd')
    parser.add_argument('--expect-step', type=int)
    parser.add_argument('--table', action='store_true')
    args = parser.parse_args()
    steps = read_vcd(args.vcd)
    cause_step = next((i for i, v in enumerate(steps) if v.get('cause')), None)
    first = None
    for i, v in enumerate(steps):
        differ = [p for p in OUTPUTS if v.get('a.' + p) != v.get('b.' + p)]
        if differ:
            first = (i, differ)
            break
    if args.table:
        for i, v in enumerate(steps):
            row = [f'{i:3d}', f"rst {v.get('rst', 0)}", f"dfe {v.get('dfe_flag', 0)}",
                   f"pairs0 {''.join(str(field(v.get('pair_set0', 0), p, 7) & 1) for p in range(8))}",
                   f"pairs1 {''.join(str(field(v.get('pair_set1', 0), p, 7) & 1) for p in range(8))}",
                   f"cause {v.get('cause', 0)}"]
            for c in 'ab':
                # an unpacked array's element 0 is at the top of the traced vector
                offs = ''.join('%x' % field(v.get(c + '.offset', 0), 15 - s, 4) for s in range(16))
                row.append(f"| {c}: {STATE.get(v.get(c + '.state', 0))} F {v.get(c + '.frame', 0)} "
                           f"base {v.get(c + '.base', 0)} adm {v.get(c + '.admit_offset', 0)} "
                           f"cls {v.get(c + '.close_offset', 0)} off {offs} "
                           f"grant {v.get(c + '.grant', 0):04x} idx {v.get(c + '.pick_index', 0)}")
            print(' '.join(row))
    print(f'steps in the trace: {len(steps)}')
    print('cause first held at step ' + (str(cause_step) if cause_step is not None else 'none'))
    if first is None:
        print('outputs equal at every step')
    else:
        i, differ = first
        print(f'outputs first differ at step {i}: '
              + ', '.join(f"{p} {steps[i].get('a.' + p)} (design) {steps[i].get('b.' + p)} (mutant)" for p in differ))
    if args.expect_step is not None:
        ok = first is not None and first[0] == args.expect_step and cause_step is not None and cause_step < first[0]
        print(('as expected' if ok else 'NOT as expected') + f': outputs first differ at step {args.expect_step}, after the cause')
        sys.exit(0 if ok else 1)


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Write renamed copies of one RTL module for an equivalence proof.

    mutate.py NUMBER OUT_DIR [--as N]

NUMBER is a mutant of sign-off run 3 (rtl/ as of commit fed3375), or, for 17,
18 and 23, of ECO 1's draw on its patched RTL (these need FORMAL_RTL). The
mutated copy is module NAME_mNUMBER in OUT_DIR/NAME_mNUMBER.sv, and the
module as written is NAME_ref in OUT_DIR/NAME_ref.sv; rtl/ itself is never
touched. The RTL's own assertions are left out of both copies, as sign-off's
mutant runs leave them out. FORMAL_RTL names another RTL folder to read, such
as ECO 1's patched copy, whose draw holds the same three changes. With
--as N the mutated copy is written as module NAME_mN in NAME_mN.sv instead,
for a negative check that takes mutant N's place in its miter.
"""
import os
import pathlib
import sys

# number: (file, module, [(text, replacement)])
MUTANTS = {
    # u_ring_node.ign: bit 1 of the decremented value stuck at 0
    '94': ('imc_ring_node.sv', 'imc_ring_node',
           [("ign <= ign - 2'd1;", "ign <= (ign - 2'd1) & 2'b01;")]),
    # u_scheduler.retire_phase (and retire_slot) no longer reset by rst
    '97': ('imc_scheduler.sv', 'imc_scheduler',
           [("    if (rst) begin\n      retire_phase <= '0;",
             "    if (1'b0) begin\n      retire_phase <= '0;")]),
    # u_scheduler.gap reset to 0 instead of 7
    '19': ('imc_scheduler.sv', 'imc_scheduler',
           [("        offset[s] <= '0;\n        gap[s] <= 3'd7;\n      end\n    end else if",
             "        offset[s] <= '0;\n        gap[s] <= 3'd0;\n      end\n    end else if")]),
    # The three other survivors of ECO 1's draw (signoff/imc_eco1.toml), beside 19, 93 and 96, under
    # that draw's numbers. They are changes to ECO 1's patched RTL (FORMAL_RTL=build/eco1/src/rtl), as
    # the draw's mutants.csv gives them at lines 225, 224 and 253 of the patched scheduler.
    # u_scheduler.win_open[5]: '5 >= close_offset' stuck at 0
    '17': ('imc_scheduler.sv', 'imc_scheduler',
           [("win_open[o] = win_admitted[o] && (4'(o) >= close_offset);",
             "win_open[o] = win_admitted[o] && ((o == 5) ? 1'b0 : (4'(o) >= close_offset));")]),
    # u_scheduler.win_admitted[5]: admit_offset[1] stuck at 0 in '5 < admit_offset'
    '18': ('imc_scheduler.sv', 'imc_scheduler',
           [("win_admitted[o] = (4'(o) < admit_offset);",
             "win_admitted[o] = (4'(o) < ((o == 5) ? (admit_offset & 4'b1101) : admit_offset));")]),
    # u_scheduler.offset_is[15][6]: bit 1 of the read address of offset[15] inverted, so it reads offset[13]
    '23': ('imc_scheduler.sv', 'imc_scheduler',
           [("offset_is[s][o] = (offset[s] == 4'(o));",
             "offset_is[s][o] = (((s == 15) && (o == 6)) ? offset[13] : offset[s]) == 4'(o);")]),
    # Negative checks of the three miters (eco/eco1.mk, make eco1_formal_bounded_bad), each written
    # under the name of its mutant with --as: the design itself, which the bounded check must find
    # equal, and each mutant with a second change beside it, which the cause proof must not prove
    'same': ('imc_scheduler.sv', 'imc_scheduler', []),
    '17bad': ('imc_scheduler.sv', 'imc_scheduler',
              [("win_open[o] = win_admitted[o] && (4'(o) >= close_offset);",
                "win_open[o] = win_admitted[o] && ((o == 4 || o == 5) ? 1'b0 : (4'(o) >= close_offset));")]),
    '18bad': ('imc_scheduler.sv', 'imc_scheduler',
              [("win_admitted[o] = (4'(o) < admit_offset);",
                "win_admitted[o] = (4'(o) < ((o == 4 || o == 5) ? (admit_offset & 4'b1101) : admit_offset));")]),
    '23bad': ('imc_scheduler.sv', 'imc_scheduler',
              [("offset_is[s][o] = (offset[s] == 4'(o));",
                "offset_is[s][o] = (((s == 15) && (o == 6)) ? offset[13] : ((s == 14) && (o == 6)) ? offset[12]"
                " : offset[s]) == 4'(o);")]),
}

ASSERTION_START = "  property term_in_window;"
ASSERTION_END = "  a_term_in_window: assert property (term_in_window);\n"


def strip_assertions(text):
    """Drop the scheduler's property and its assertion, if present."""
    if ASSERTION_START in text:
        a = text.index(ASSERTION_START)
        b = text.index(ASSERTION_END) + len(ASSERTION_END)
        text = text[:a] + text[b:]
    return text


def main():
    number, out = sys.argv[1], pathlib.Path(sys.argv[2])
    suffix = sys.argv[4] if len(sys.argv) == 5 and sys.argv[3] == '--as' else number
    fname, module, edits = MUTANTS[number]
    root = pathlib.Path(__file__).resolve().parents[1]
    rtl = pathlib.Path(os.environ.get('FORMAL_RTL', root / 'rtl'))
    text = strip_assertions((rtl / fname).read_text())
    out.mkdir(parents=True, exist_ok=True)
    head = f'module {module} ('
    if text.count(head) != 1:
        sys.exit(f'mutant {number}: module header of {module} not found')
    (out / f'{module}_ref.sv').write_text(f'// rtl/{fname} as written, for the formal proofs only\n'
                                           + text.replace(head, f'module {module}_ref ('))
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f'mutant {number}: {old!r} found {text.count(old)} times in rtl/{fname}')
        text = text.replace(old, new)
    text = text.replace(head, f'module {module}_m{suffix} (')
    if suffix == number:
        note = f'// rtl/{fname} with mutant {number}, for the formal proofs only\n'
    else:
        note = f'// rtl/{fname} with change {number} in the place of mutant {suffix}, for a negative check only\n'
    (out / f'{module}_m{suffix}.sv').write_text(note + text)


if __name__ == '__main__':
    main()

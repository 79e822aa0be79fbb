#!/usr/bin/env python3
"""Write renamed copies of one RTL module for an equivalence proof.

    mutate.py NUMBER OUT_DIR

NUMBER is a mutant of sign-off run 3 (rtl/ as of commit fed3375). The
mutated copy is module NAME_mNUMBER in OUT_DIR/NAME_mNUMBER.sv, and the
module as written is NAME_ref in OUT_DIR/NAME_ref.sv; rtl/ itself is never
touched. The RTL's own assertions are left out of both copies, as sign-off's
mutant runs leave them out. FORMAL_RTL names another RTL folder to read, such
as ECO 1's patched copy, whose draw holds the same three changes.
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
    text = text.replace(head, f'module {module}_m{number} (')
    (out / f'{module}_m{number}.sv').write_text(f'// rtl/{fname} with mutant {number}, for the formal proofs only\n' + text)


if __name__ == '__main__':
    main()

Whole sign-off runs 6 to 8 and release 1.0
==========================================

Three whole runs read the layout of run 17 as ``make signoff`` rebuilt it from
a clean checkout (run 6 outside the project's folder, so its lock check
found no locked copy and did not apply). Layout runs 18, 19 and 20 came out
equal to run 17: the final DEFs have the same SHA-256 once the date line is
left out, and the final timing reports are equal line for line. The changes between their commits
touched comments, the testbench, the proofs, the checks and the documents.

=====  ========  ==========  ==============================  ===========================
run    commit    layout run  flags                           verdict
=====  ========  ==========  ==============================  ===========================
6      859fa27   18          none                            SIGNOFF PASS, 28 passed
--     c02c734   19          ``--release --record``          refused, see below
7      c02c734   19          ``--record``                    SIGNOFF PASS, 28 passed
8      c05e4d2   20          ``--release``                   SIGNOFF PASS, 29 passed
=====  ========  ==========  ==============================  ===========================

Sign-off refuses ``--record`` in a release run, because a release compares
its figures with the committed record::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record of run 3 was replaced by that of run 7 (``make signoff_record``),
and the release run 8 compared its figures with it. The project's hold
comparison of that failed attempt failed too, because sign-off wrote no timing
facts for it to read.

Run 8
-----

.. image:: route-20.png
   :width: 480

Run 8 is release 1.0. ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran
once from a clean checkout of commit c05e4d2 with an empty ``build/``, and
took 50 minutes. Every step of the target passed::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other passing checks are size, placement, structure, design, grid,
crossings, equiv, lvs, parasitics, electrical, corners, coverage, power,
exceptions, clocks, sdc, constrained, routing, bench, macros, ir, rtl, gatesim
and goals. Run 7 passed the same checks except the record, which it wrote.

=========================  ===============================  ==============
figure                     value                            limit
=========================  ===============================  ==============
setup, func SS             +26.8 ps                         0
hold, func SS / TT / FF    +19.4 / +14.0 / +5.1 ps          0
hold, shift SS / TT / FF   +11.8 / +11.6 / +5.1 ps          0
static IR drop             2.24% VDD, 1.68% VSS             3%
DRC                        0 markers in 50 of 247 windows   0
mutants (all / control)    28 of 30 / 18 of 20                            85% / 70%
coverage (lines/branches)  99.2% / 99.2%                    90% / 90%
power                      59.5 mW (macros 52.0 mW)         --
=========================  ===============================  ==============

The project's own checks of the same run:

=========================  ===============================  ==============
check                      value                            limit
=========================  ===============================  ==============
``core_clk`` insertion     293.9 ps                         350 ps
skew, core / dfe / ring    41.9 / 14.4 / 2.2 ps             80 ps
gate arrival window        16.2 ps                          25 ps
gated share                91.2% (6,846 of 7,505)           90%
SLVT share                 0%                               32%
gate enables, setup SS     +571.0 ps, no logic, no          0
                           exception
gate enables, hold FF      +114.9 ps                        0
placed utilization         52.10% (start 51.04%)            within 2 points
scan shift                 10 of 10 chains                  every chain
pin cuts under router M1   0                                0
hold, flow against         at most 0.92 ps better           1 ps
sign-off
four-state reset check     pass                             pass
mutant proofs              3 of 3 proved                    every one
=========================  ===============================  ==============

Worst paths
-----------

=========  ======  ===============================  ===============================  ==========  ==========================
slack      check   start                            end                              stages      place (um)
=========  ======  ===============================  ===============================  ==========  ==========================
+26.8 ps   setup   ``u_fir.p10_hi[2][6]``           ``u_fir.p11_nre_hi[2][22]``      22 (16)     (50.0, 23.8) to (43.6, 25.6)
+28.1 ps   setup   ``u_fir.p10_hi[0][2]``           ``u_fir.p11_nre_lo[0][22]``      24 (19)     (77.9, 12.2) to (74.6, 0.3)
+28.1 ps   setup   ``u_fir.p10_hi[0][2]``           ``u_fir.p11_nre_lo[0][23]``      24 (19)     (77.9, 12.2) to (75.0, 0.5)
+5.1 ps    hold    ``u_scheduler.tok_gap[6][1]``    ``u_mixer.p3_tap4[16]`` SI       4 (1)       (52.9, 55.9) to (53.2, 54.3)
=========  ======  ===============================  ===============================  ==========  ==========================

The setup paths are FIR tap products at SS in functional mode, and the hold
path is the same scan shift path in both modes at FF (``scripts/path_places.py``
on run 8's reports). Stages count the cells from the launching register to
the capturing one, with the logic cells among them in brackets.

What the runs do not show
-------------------------

The DRC deck reads 50 of the die's 247 windows, and 50,916 markers lie in 13
rules that stock blocks break too, which sign-off does not judge. The SRAM
views are typical only, so macro paths, power and IR drop are estimates.
Sign-off's RTL equivalence rests on random cycles for 1,484 of 25,816 compare
points. Mutant 18 survives (``runs/mutants-01.rst``), and sign-off still
lists mutants 19, 94 and 97, which ``make formal-mutants`` proves equivalent.

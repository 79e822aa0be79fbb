Whole sign-off runs 9 to 11 and release 1.1
===========================================

Three whole runs read the layout on the outline of release 1.1 (W 183.060 um,
H 122.040 um; ``runs/route-21.rst``). Layout runs 21, 22 and 23 came out
equal: their final DEFs have the same SHA-256 once the date line is left out
(for runs 21 and 22 the placed, clock-tree and routed DEFs too), although run
21 ran at eight threads and runs 22 and 23 at six.

=====  ========  ==========  ==============================  ===========================
run    commit    layout run  flags                           verdict
=====  ========  ==========  ==============================  ===========================
9      f903c11+  21          none (``signoff run`` alone)    SIGNOFF FAIL, 28 passed;
                                                             record failed
10     2b35762   22          ``--record``                    SIGNOFF PASS, 28 passed
11     63ba90f   23          ``--release``                   SIGNOFF PASS, 29 passed
=====  ========  ==========  ==============================  ===========================

Run 9
-----

Run 9 was the sign-off command alone on the working tree of layout run 21,
with the outline change in place and the final hold ends not yet moved to
their own sessions (commit f903c11 and uncommitted changes that touch neither
the design nor its layout). Every check passed but the record, which still
held release 1.0's area::

    FAIL  record       16 of 18 items passed, 0 s
            fail core_area_um2: 22341, recorded as 23145 (within 463)
            fail die_area_um2: 22341, recorded as 23145 (within 463)
    SIGNOFF FAIL imc (not signed off): 28 passed; failed: record

Its timing facts showed the hold comparison's one failure, on the core scan
chain heads, which ``runs/route-21.rst`` traces and mends.

Run 10
------

Run 10 is the record. ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` ran
once from a clean checkout of commit 2b35762 with an empty ``build/``, and
took 59 minutes, while CI ran on the same machine. Every step of the target
passed, the hold comparison among them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1997 s
    PASS  ir           2 of 2 items passed, 2000 s
    PASS  mutants      2 of 2 items passed, 2173 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS imc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    correlate_hold: PASS func FF: flow at most 0.95 ps better than sign-off over 2961 ends under 20 ps
    signoff: every step passed

The other passing checks are design, size, placement, structure, grid,
crossings, lvs, macros, bench, coverage, equiv, electrical, parasitics,
corners, routing, rtl, power, exceptions, clocks, sdc, constrained and
gatesim.

=========================  ===============================  ==============
figure                     value                            limit
=========================  ===============================  ==============
setup, func SS             +26.3 ps                         0
hold, func SS / TT / FF    +17.7 / +13.1 / +5.3 ps          0
hold, shift SS / TT / FF   +12.2 / +11.0 / +5.3 ps          0
static IR drop             1.71% VDD, 1.71% VSS             3%
DRC                        0 markers in 50 of 247 windows   0
die area                   22,340.6 um2                     22,341.0 um2
mutants (all / control)    28 of 30 / 18 of 20              85% / 70%
coverage (lines / branch)  99.15% / 99.15%                  90% / 90%
power                      59.5 mW (macros 52.0 mW)         --
=========================  ===============================  ==============

The worst setup path is ``u_scheduler.base[1]`` to
``u_scheduler.pending[8]``; the worst hold at FF is
``u_summing.p14_yr[9]`` to the scan input of
``u_summing.g_branch[3].acc_r[2][11]``, in both modes. Mutants 18, 19, 94
and 97 survive the draw, as in release 1.0; ``make formal-mutants`` proved
19, 94 and 97 equivalent again in the same run.

Run 11
------

.. image:: route-21.png
   :width: 480

Run 11 is release 1.1. ``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran
once from a clean checkout of commit 63ba90f with an empty ``build/``, and
took 51 minutes. It rebuilt synthesis, layout run 23, the views and the
project's checks, and every step of the target passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 392 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  ir           2 of 2 items passed, 1818 s
    PASS  mutants      2 of 2 items passed, 1940 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: every step passed

Its figures equal those of run 10 (the ``figures:`` lines of the two runs are
the same), and the project's checks read the same values: insertion 292.0 ps,
skew 40.0 / 22.6 / 2.3 ps, gate window 18.7 ps, gated share 91.2%, SLVT 0%,
gate enables without fault, all ten chains shifted, starting utilization
52.87% with the placed design at 53.89% and the final one at 55.23%, no pin
cuts, and the hold comparison at 0.95 ps at most.

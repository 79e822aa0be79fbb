Whole sign-off runs 12 to 15: ECO 1 and release 1.2
===================================================

Runs 12, 13 and 15 read ECO 1's configuration, ``signoff/imc_eco1.toml``, which
includes the locked limits of ``imc`` unchanged, its bump feed points, and
the frozen exceptions that ``scripts/eco_frozen.py`` writes from the layout.
Its ``[frozen]`` start is release 1.1's final DEF.

=====  ========  ==========  ==============================  ===========================
run    commit    layout run  flags                           verdict
=====  ========  ==========  ==============================  ===========================
12     762aa07+  25          none (``signoff run`` alone)    stopped; equiv failed on 4
                                                             registers
13     635587d   26          ``--record``                    SIGNOFF PASS, 29 passed
14     be61a8e   27          ``--release``, ``imc``          SIGNOFF PASS, 29 passed
15     be61a8e   28          ``--release``, ``imc_eco1``     SIGNOFF PASS, 30 passed
=====  ========  ==========  ==============================  ===========================

Run 12
------

Run 12 read layout run 25 from the working tree. Lock, design, size,
structure, frozen and placement passed. Equivalence of the final netlist
with the resynthesized RTL failed on four registers whose old cones the ECO
had kept::

    FAIL  equiv        5 of 6 items passed, 537 s
    differs registers u_scheduler.busy
    differs registers u_scheduler.coef2_ce
    differs registers u_scheduler.ibuf_a1_ren
    differs registers u_scheduler.ibuf_b1_ren

The run was stopped there, because a check target had started to rebuild the
layout folder that it read (``runs/eco-01.rst``), so its later items say
nothing about run 25. The register comparison's cut points caused the four
misses, and run 26 takes those registers in.

Run 13
------

Run 13 is the record: ``make eco1_signoff_record THREADS=6`` on layout run 26
(the working tree that became commit 635587d), about 35 minutes. Every check
passed::

    PASS  equiv        6 of 6 items passed, 333 s
    PASS  frozen       7 of 7 items passed, 458 s
            note: placement: frozen.except allows 3388 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  parasitics   3 of 3 items passed, 613 s
    PASS  slack        36 of 36 items passed, 616 s
    PASS  rtl          7 of 7 items passed, 1425 s
            note: not a full proof: 1483 of 25864 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1733 s
            note: the deck ran on 50 of the die's 247 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1783 s
    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS imc_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passing checks are lock, design, size, structure, grid, placement,
crossings, lvs, electrical, corners, routing, coverage, power, macros, clocks,
exceptions, sdc, constrained, gatesim and bench.

==================================  =================================
figure                              run 13
==================================  =================================
setup, func, SS                     +27.8 ps (FIR, ``p10_hi`` to
                                    ``p11_nim_hi``)
setup, func, TT and FF              +308.8, +464.0 ps (the picker,
                                    ``base[0]`` to the P1 reads)
hold, func, SS, TT, FF              +23.0, +13.0, +5.2 ps
hold, shift, SS, TT, FF             +23.0, +12.9, +5.2 ps
IR drop, VDD and VSS                1.72%, 1.71% (10.8 mV)
power, workload at SS               59.6 mW
coverage, lines and branches        98.98%, 98.98%
mutants, all and control            26 of 30, 18 of 20
frozen: added, removed, moved       4,045, 3,388, 0
nets rerouted                       8,445
==================================  =================================

The ECO's goals bound the frozen figures from the netlist difference (at most
4,500 added, 3,717 removed, 0 moved and 9,000 nets rerouted), and all four
hold. ``make eco1_checks`` on the same database passed every check, with the
hold comparison against run 13's timing at most 0.95 ps optimistic (func and
shift at FF).

Runs 14 and 15: release 1.2
---------------------------

``make signoff THREADS=6 SIGNOFF_FLAGS=--release`` ran once from a clean
checkout of commit be61a8e with an empty ``build/``. It rebuilt release 1.1
(layout run 27) and ECO 1 on it (layout run 28), the views of ECO 1, both
sign-off runs and every project check on both databases, and every step
passed in 6,062 s::

    SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 377 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS imc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    correlate_hold: PASS func FF: flow at most 0.95 ps better than sign-off over 2909 ends under 20 ps
    signoff: every step passed

The final DEFs of layout runs 27 and 28 equal those of runs 21 and 26 once the
date line is left out, and run 15's figures equal run 13's.

ECO 1: the scheduler issues every admitted index
================================================

ECO 1 corrects two departures of release 1.1 from the specification (the
plan, section *ECO 1: every admitted index issues*): index ``base + 7`` never
issued, and a dfe restart held retirement for 64 core cycles. The RTL and
bench change is ``eco/eco1_rtl.patch`` and ``eco/eco1_bench.patch``, which
``make eco1_src`` applies to a copy in ``build/eco1/src``. The layout change is
``flow/eco1.tcl``, which ``make eco1_layout`` runs on release 1.1's final
database (layout run 21, whose final DEF equals that of release run 23).
Layout runs 24 to 26 are the ECO's, and run 26 is the one that sign-off read.

The failing test before the fix
-------------------------------

``test=reset_dfe`` gains a restart with pair 0 alone and the core at 4.5 ns for
24 frames. The specification drops no term there, so DROP must stay clear,
values must be exact from sample 8 on, and LATE must be set exactly when one of
samples 0 to 7 leaves as zero. On release 1.1 (``make eco1_bench_frozen``,
``build/eco1/bench-frozen/reset_dfe.log``):

::

   ERROR at 53349000 ps: sample 8 branch 1: rx 0 0, model 1704 1039
   ERROR at 53365000 ps: sample 9 branch 1: rx 0 0, model -8279 -815
   ERROR at 53382000 ps: sample 10 branch 1: rx 0 0, model 6045 -2436
   ERROR at 53398000 ps: sample 11 branch 1: rx -308 -2269, model -1272 -4487
   [53809000 ps] 8 branch values left as zero among samples 0 to 7
   ERROR at 54144000 ps: read 01: 000006, expected 000004 (mask 000006)
   BENCH FAIL

On ECO 1 the run passes (``0 branch values left as zero among samples 0 to
7``), as do the other 15 runs of ``make eco1_bench``.

The full-window case (``test=window``: a core reset whose hold spans ten
frames at a slowed sample clock, so that eight indices are admitted before the
first retirement and each index from the swap on issues at offset 7) and the
four runs of the ECO review (``skip_seven``, ``restart_phase``,
``restart_busy``, ``restart_hold``) pass on both RTLs. Release 1.1 issues
``base + 7`` one retirement later than ECO 1. A difference at the ports from
that alone would need ``base`` to stay unretired until ``base + 7`` closes,
which cannot happen while every index holds terms, because at least twelve
terms issue after the last one of ``base`` and a term reaches P14 13 cycles
after P1. These runs therefore cover the new limit without failing on release
1.1. Each review run was seen to fail on a copy of the ECO RTL with its hazard
put back, for example ``skip_seven`` with a skip at offset 7 that does not wait
for admission (``sample 1896 branch 2: rx 0 0, model -348 9``).

The restart hold
----------------

The specification gives the 64-cycle hold after a core reset one reason: the
reader must never see the retire pointer jump. At a dfe restart the reader is
held in reset when the pointer changes, so ECO 1 loads the pointer with 0 when
the core first sees the restart and removes the hold for a restart. The patch
removes it, and the specification's restart rule stays as written (the plan,
section *ECO 1*, gives the argument and its clock range).

Mutants
-------

Sign-off drew the mutants again on the patched RTL (``signoff run
signoff/imc_eco1.toml --only mutants``): 26 of 30 caught over all modules and
18 of 20 in control logic, above the bars of 26 and 14. Six survive:

- 19 (``gap`` reset to 0), 93 (the ring node's ignore count) and 96
  (``retire_phase`` without reset) are release 1.1's 19, 94 and 97.
  ``make eco1_formal`` runs their equivalence proofs on the patched RTL, and
  all three pass (``DONE (PASS)``).
- 17 (``win_open[5]`` always 0) was caught on release 1.1 only through the
  restart hold, which ECO 1 removes. It delays a term by one retirement, and
  no term can miss its deadline from it while every index holds terms.
- 18 (``admit_offset[1]`` stuck at 0 in ``5 < admit_offset``) survives as on
  release 1.1. The full-window case and the slowed restart, which now reach
  offset 7, leave its outputs equal to the design's.
- 23 (stream 15's level-6 match reads ``offset[13]``) gives stream 15's term
  the wrong index when stream 15 is not ready at its own offset (it waits at
  a closed index) while stream 13 is at offset 6, ``base + 6`` is open with
  pair 7 enabled, and no older term is ready. Only stream 13's offset is
  read, not those of streams 12 to 14 as first written here. An overload
  phase aimed at it never produced a wrong grant, and no test with an
  expectation from the specification reaches it.

The draw's exact changes were read from ``mutants/mutants.csv`` of the
grade's recorded sign-off run (whole run 17). That run read the same 18
patched RTL files (equal SHA-256 in its ``report.json``), and the draw comes
from the RTL's text, so the draw and its numbers are ECO 1's: the comparison
``5 >= close_offset`` of ``win_open[5]`` stuck at 0 (17), the
``5 < admit_offset`` of ``win_admitted[5]`` with bit 1 of ``admit_offset``
stuck at 0, which ``skip`` reads too (18), and ``offset_is[15][6]`` reading
``offset[13]`` (23).

Bounded checks of 17, 18 and 23
-------------------------------

None of the three is equivalent at the scheduler's ports.
``make eco1_formal_bounded`` (``eco/eco1.mk``) writes each mutant as a copy
of the patched scheduler (``formal/mutate.py``) and runs the tasks of
``formal/m17.sby``, ``m18.sby`` and ``m23.sby`` (miters
``formal/miter_m*.sv``, Yices). ``cause`` is a proof by induction, with no
assumption, that every output and register of the two stays equal until the
mutant's cause. ``bmc`` checks every output's equality from a reset in the
first cycle, with all inputs free after it, and must fail at the step below.
``fixed`` (23 only) is ``bmc`` with the pair sets fixed and no swap. The
target checks each result and reads the first difference from the trace
(``formal/trace_report.py``). It prints DIFFERS for each, and passes only when
each difference is the recorded one; it is not an equivalence pass, and
``make eco1_formal`` leaves these mutants out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 17 33 15

   * - no.
     - cause (task ``cause``: PASS)
     - first difference
     - outputs that differ (design / mutant)
     - time
   * - 17
     - the design picks a term of ``base + 5``
     - step 11 (equal to step 10)
     - P1 read of stream 2, index 5: ``p1_index`` 5/0, ``ibuf_a0_ren`` and
       ``ibuf_b0_ren`` 1/0, ``coef2_ce`` 1/0
     - cause 14 s, bmc 2 min 15 s
   * - 18
     - with 6 or 7 indices admitted, the design picks or skips at
       ``base + 5``
     - step 11 (equal to step 10)
     - P1 read of stream 4, index 5, the same outputs as for 17
     - cause 16 s, bmc 2 min 38 s
   * - 23
     - stream 15 ready at level 6 while exactly one of streams 13 and 15 is
       at offset 6
     - step 12 (equal to step 11), in bmc and fixed
     - bmc: stream 8 / stream 15 for index 6 (``coef2_addr`` 24/15); fixed:
       stream 14 / stream 15 for index 6 (``coef2_addr`` 14/15)
     - cause 17 s, bmc 7 min 12 s, fixed 4 min 9 s

The steps count from the reset in step 0. The cause is seen one step before
the ports differ, because the scheduler's outputs are registered. The whole
target took 7 min 31 s with ``-j 4`` on this machine. A release run from a
clean checkout of a785da6 on another machine, which took 161 minutes for the
whole release run against 78.5 here, hit the first limits (570 s for bmc and
fixed, ``timeout 600`` around each run) in mutant 23's bmc and fixed, so the
check failed there. The limits are now 1,800 s for bmc and fixed and 900 s
for cause, with ``timeout 1860`` around each run: room for a machine three to
four times slower than this one. Expected times, from this machine: 14 to 17 s
for each cause, 2 min 15 s and 2 min 38 s for the bmc of 17 and 18, 7 min 12 s
and 4 min 9 s for 23's bmc and fixed, about 8 minutes for the whole target with
``-j 4``, and two to three times as long on a machine like the other. A
time-out still fails the check, and the negative checks fail unless each
copy's cause ends undecided or with a counterexample. The depths (12, 12 and 13
steps) are the first counterexample plus one. So each bmc also shows that the
outputs are equal for every input up to the step before, a bounded result and
not a proof. A deeper bound is out of reach: the last step of each bmc took
most of its time, and each step took about two to three times as long as the
one before.

What the traces show:

- 17 and 18: a dfe restart puts the core in RUN at step 4, one index is
  admitted per step, and at step 10 a stream at offset 5 is the only ready
  stream. The design issues its term of ``base + 5``; the mutant leaves the
  cycle empty. That departs from the plan's *Issue* rule at the scheduler's
  ports, which picks one of the ready streams. The port specification
  (``doc/interface.rst``) does not show the issue order. The term is late but
  not lost, so the block's ports would differ only if it missed its index's
  deadline (``DROP``, a value without the term) or its sample were not
  retired in time (``LATE``).
- 23, ``bmc``: stream 15 skips index 4 while stream 13 is at offset 6, and the
  mutant grants stream 15 the term of index 6. This trace uses pair sets that
  change from cycle to cycle, which the block never gives. ``fixed`` shows
  the difference without them.
- 23, ``fixed``: only pair 7 is enabled. Index 0 closes one step after
  stream 14 issued it (the frame count jumps), so stream 15 waits at the
  closed index with stream 14's term still in flight. Stream 14 issues
  indices 1 to 6, and stream 13 skips to offset 6. At step 11 the mutant
  grants stream 15 index 6 and moves it past index 0 without a drop. Stream
  15 would later issue index 6 again, so index 6 would hold its term twice.
  That breaks the plan's *Issue* and *Summing network* rules, and would be a
  wrong ``rx`` value at the block's ports. It is not an allowed difference.

The frame count is a free input in all traces. It jumps by millions and back
between steps, so an index closes a few steps after its admission. In the
block, frames come one every 16.3 ns.

Negative checks (``make eco1_formal_bounded_bad``, 6 min 27 s):

- The design itself in the place of mutant 17: ``bmc`` ends DONE (PASS) to
  step 11 (6 min 16 s), so the check of 17 fails on it. This also shows that
  the copies differ only through the mutant; undefined values don't make
  them differ.
- Each mutant with a second change beside it (``win_open[4]`` also 0 for 17,
  the stuck bit in ``win_admitted[4]`` too for 18, stream 14's level-6 match
  reading ``offset[12]`` for 23): ``cause`` is not proved (DONE (UNKNOWN),
  2 to 3 s each).

Still open, with the reason:

- 17 and 18: that a term held back at ``base + 5`` never misses its deadline
  and no sample is late. At the specified frame pacing a deadline lies 12
  frames on: about 190 core cycles at 1 ns, and still 36 with the core at
  5.5 ns. The bounded checks reach 11 steps.
- 23: whether the block, with frames paced as specified, reaches the
  ``fixed`` trace's state. That needs stream 15 to miss a deadline while no
  older term is ready and stream 13 is at offset 6, and it lies beyond the
  same bound. If it is reached, 23 gives a wrong value, so it matters most of
  the three.
- The bounded checks cover the scheduler alone. The three stay survivors of
  the draw.

Netlist difference
------------------

Synthesis of the patched RTL with the same script gives 41,484 cells against
42,358, because the mapping of the whole netlist moves. Only the scheduler's
RTL changed, and none of its combinational outputs, so
``scripts/eco_cones.py`` compares the scheduler's registers alone. It cuts both
netlists at the registers and proves each next state in Yosys:

=========================================  ========
scheduler registers                        count
=========================================  ========
before, after                              505, 521
added (``offset[0..15][3]``)               16
removed                                    0
next state not proved equal                246
next state that reads one of those         4
new cone in the layout                     250
same next state, old cone kept             255
=========================================  ========

The four in the second row (``busy``, ``coef2_ce``, ``ibuf_a1_ren`` and
``ibuf_b1_ren``) were at first counted as unchanged. Each reads, inside its
cone, the next state of another register (``busy`` is the NAND of the two
``state`` bits' next states), and the comparison takes every compared next
state as a cut point, so their proofs leaned on next states that had changed.
Sign-off's equivalence on layout run 25 found exactly these four
(``differs registers u_scheduler.busy`` and three more). The script now takes
in every register whose cone reads a changed next state, until none is left.

The new next states are those of ``offset``, ``gap``, ``pending``,
``last_pick``, ``base``, ``admit_offset``, ``close_offset``, ``retire_gray``,
``retire_phase``, ``retire_slot``, ``state``, ``busy``, the P1 addresses,
reads and tokens, ``drop_event`` and the enables ``en_term``, ``en_mix``,
``en_sum`` and ``en_acc``. Their cones in the new netlist hold 3,736 gates. The
old cones of the same registers held 3,717 gates in release 1.1's synthesis.

What the script changed in the layout
-------------------------------------

The script reads the final database, its SPEF and the edit list, removes the
fill and starts an incremental global route. It then:

- cuts the D pins of the 250 registers from their old cones;
- traces the eight ``core_clk`` scan chains back from their scan outputs;
- adds the 16 flip-flops as the cell of the bit below them
  (``SDFHx1_ASAP7_75t_L``), on that bit's clock leaf net and scan enable net,
  each entering its chain before the nearest flop of a chain that is short of
  its even share, two to a chain;
- builds the 3,736 gates of the new cones, joined by name to the database's
  register outputs, and connects the D pins;
- removes the 3,388 gates that then drive nothing (listed in
  ``eco1_removed.txt``);
- places the new cells with every old cell locked, first at the mean of their
  neighbours, then spread by the placer among the free sites, then legalized
  (largest move 1.9 um);
- repairs drive and setup of the new logic (267 buffers, 2,001 cells sized),
  reroutes the 722 touched nets and the repair's nets globally and in detail,
  and hands the database to the routed repair, fill and GDS of the normal
  flow.

Three layout runs
-----------------

=====  ===========================  ============  ==========  =========  ===============================
run    change                       placed SS     global      final SS   what failed
                                    (ps, after    route SS    (ps)
                                    repair)       (ps)
=====  ===========================  ============  ==========  =========  ===============================
24     new cells at their           -140.6        not run     not run    placement: 2,343 cells moved up
       neighbours' mean, then                                            to 22.7 um, 18-gate picker
       legalized                                                         paths at -478.6 ps before repair
25     spread by the placer first   +21.4         -7.3        +9.1       scan (chains 4 to 7 unbalanced),
                                                                         sign-off equivalence (4
                                                                         registers)
26     balanced chains, cones of    +21.4         +1.3        +26.9      none
       the 4 reading registers
=====  ===========================  ============  ==========  =========  ===============================

Run 24 placed the new cells at their neighbours' mean and let the legalizer
find sites, which piled them up: the picker paths from ``admit_offset`` and
``base`` through 18 gates of the new cones missed by 478.6 ps at placement.
Run 25 spreads them with the placer first, among the sites that the old cones
left, and met timing. Its scan check failed, because each added flop followed
the bit below it in that bit's chain and left chains 4 to 7 up to nine flops
over their even share, which the check holds. Run 26 enters each added flop
into the nearest chain that is short, and takes in the four registers above.
Removing their old cones frees 1,515 more gates, and the picker's worst path
improves from +9.1 to +29.9 ps (``u_scheduler.base[0]`` to
``u_scheduler.ibuf_a0_ren``). The worst path of the block is in the FIR again:

::

   26.9 u_fir.p10_hi[0][6]$_DFF_P_ u_fir.p11_nim_hi[0][22]$_DFF_P_
   27.6 u_fir.p10_hi[3][1]$_DFF_P_ u_fir.p11_nre_lo[3][23]$_DFF_P_

The global route of run 26 left an overflow of 3 after the incremental pass,
which its extra rounds cleared, and detailed routing ended with no marker after
five rounds. A check target that was run on the ECO's folder without
``PNR_ECO`` rebuilt release 1.1's flow there while run 25 was being checked,
so ``make eco1_checks`` now passes it.

Timing before and after
-----------------------

Flow figures of the final database, SS setup and FF hold, on the parasitics
that sign-off's extractor gives:

================================  ===============  ===============
figure                            release 1.1      ECO 1 (run 26)
================================  ===============  ===============
``core_clk`` setup, SS            +24.8 ps         +26.9 ps
worst path                        ``base[1]`` to   FIR, P10 to P11
                                  ``pending[8]``
worst picker path                 +24.8 ps         +29.9 ps
hold, FF, both modes              +5.2 ps          +5.2 ps
``core_clk`` insertion            292.0 ps         291.9 ps
skew core, dfe, ring              40.0, 22.6,      40.0, 22.4,
                                  2.3 ps           2.3 ps
gated share                       91.2%            91.0%
standard cells                    46,317           46,974
final utilization                 55.23%           55.59%
router markers                    0                0
================================  ===============  ===============

Frozen figures
--------------

``signoff run signoff/imc_eco1.toml --only frozen`` against release 1.1's
final DEF: ports, pins, pin order and outline are unchanged. Placement changed
only by the 3,388 removed gates and the clock tree only by the 16 added
registers, which ``signoff/imc_eco1_frozen.toml`` lists (written by
``scripts/eco_frozen.py``, ``make eco1_frozen_list``, and held to the layout by
``make eco1_frozen_check``, which fails on a list without one removed cell).
Whole sign-off run 13 read these figures and held them to the ECO's goals:

==================  ======  =====  ===========================================
figure              value   goal   derivation of the goal
==================  ======  =====  ===========================================
``cells_added``     4,045   4,500  3,752 cells of the new cones and flops, and
                                   a fifth more for the repair's buffers
``cells_removed``   3,388   3,717  the old cones of the changed registers in
                                   synthesis
``cells_moved``     0       0      every old cell is locked
``cells_resized``   0       --
``nets_rerouted``   8,445   9,000  two nets for each added cell
==================  ======  =====  ===========================================

What failed or went unchecked
-----------------------------

- Run 24's placement missed by 140.6 ps after repair and was not routed.
- Run 25 failed the scan check and sign-off's equivalence, as above.
- A first build of run 26 failed sign-off's parasitics check on 63 nets, all
  on pins of the added flops: the script had created them under the
  netlist's name with bare brackets, which the timer reads as a bus index,
  so their pins found no parasitics. The flops now take the escaped name that
  the netlist reader gives every other register, and the rebuilt run 26 is
  otherwise the same (equal timing in every corner).
- The equivalence checker, paired by name on the two synthesized netlists, ended
  inconclusive with 224 points open (``tools/README.rst``), so the register
  comparison runs in Yosys.
- The gate-enable check failed once on run 26, on a comparison of two clock
  arrivals after rounding (120.7 against 120.8 ps, 0.01 ps apart). It now
  compares them before rounding, and its two failing cases still fail.
- Mutants 17, 18 and 23 of the ECO's draw survive (see *Mutants* below).

Speed grade: 1.1 GHz
====================

The grade runs release 1.2's RTL with ``core_clk`` at 0.909 ns (the plan,
section *Speed grade: 1.1 GHz*). It is built by release 1.1's stage scripts
from synthesis to GDS in ``build/g1/``, with its own constraints
(``constraints/func_1g1.sdc``) and settings (``flow/settings_1g1.tcl``).
Layout runs 29 and 30 rebuilt releases 1.1 and 1.2 on a new machine, for the
timing of release 1.2 at the grade's clock. Runs 31 to 36 are the grade's, and
run 36 is the one that sign-off reads.

.. image:: grade-01.png
   :width: 480

The picture shows the routed grade (layout run 36), drawn by
``make g1_layout`` (``flow/picture_route.tcl``).

Release 1.2 at 0.909 ns
-----------------------

``make g1_ends_release`` timed the final database of run 30 at SS under the
grade's constraints, on sign-off's extraction (the classes are in the plan):
474 ends fail, all inside ``core_clk``. The worst path misses by 61.4 ps::

   FIR products (P10-P11)     420  142  -61.4  u_fir.p11_nim_hi[0][22] (u_fir.p10_hi[0][6])
   scheduler picker and issue 241  140  -58.4  u_scheduler.ibuf_a0_ren (u_scheduler.base[0])
   accumulator (P14)          445   38  -14.1  u_summing.g_branch[1].acc_r[0][22] (u_summing.p14_slot[5])
   standard cells on failing paths: 3066 (6.5%): R 798, L 2268

The runs
--------

========  ==============================================  ================================================
run       change                                          result
========  ==============================================  ================================================
29        release 1.1, rebuilt at 8 threads               46,317 cells, as layout run 21
30        ECO 1 on run 29                                 46,974 cells, as layout run 26
31        grade: synthesis at 0.909 ns (RVT, LVT),        stopped at fill: no filler for the SLVT
          repairs may take SLVT                           implant (DPL-0050)
32        SLVT fillers                                    setup +20.8 ps, hold +5.0 ps, start 53.05%
33        synthesis with RVT, LVT and SLVT                setup +21.2 ps, hold +5.1 ps, start 52.31%
34        run 33's settings, ``make g1_layout``           final DEF equal to run 33's; whole sign-off
                                                          run 16 failed ``clocks`` (60.6 ps clock slew)
35        leaf trees built to 50 ps of clock slew         setup -66.7 ps: the few-cell repair left the
                                                          misses after the tree
36        full setup repair after the tree and on the     setup +25.9 ps, hold +5.1 ps, clock slew at TT
          routed database                                 under 50 ps
========  ==============================================  ================================================

Run 31 routed with +20.8 ps of setup slack at SS before the routed repair,
and stopped when the fill found no filler cell for the gaps next to SLVT
cells, whose implant differs. The grade's settings add the SLVT fillers, and
every layout stage now also hashes the grade's settings, so a change there
redoes the run from the floorplan. Run 32 closed: +20.8 ps at SS, +5.0 ps of
hold at FF, no router marker. Its netlist, synthesized with RVT and LVT as
release 1.1's, has 6,797.1 um\ :sup:`2` of cells and starts at 53.05% on the
slot, above the 53% that the outline was derived from. Synthesis with SLVT
allowed as well (run 33) gave 6,677.2 um\ :sup:`2` with 3,739 SLVT cells,
starts at 52.31% and closes with the same slack, fewer cells and a lower
final utilization, so the grade takes it. Run 34 is run 33's configuration
from the committed files.

Whole sign-off run 16 read run 34 and failed one check, the clock-pin slew at
TT (at most 60 ps on ASAP7), on four flip-flops of the scheduler::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.609 ps (at most 60), u_scheduler.tok_gap[7][1]$_DFF_P_/CLK; 4 of 8262 pins over
   SIGNOFF FAIL imc_1g1 (not signed off): 27 passed; failed: clocks

The four hang on ``clk_leaf_upper``, the ungated leaf of the upper tap, with
26 pins and no buffer below its driver. The tree builder judges a leaf's slew
on placement estimates against 60 ps, and this one routed at 60.7 ps at TT.
The grade's settings build the leaf trees to 50 ps (``tree_max_slew``), so
that routing has room. In run 35 that leaf got three buffers and its pins
read under 10 ps, but the tree came out with a different balance, and setup
after it read -101.8 ps from ``u_scheduler.tok_stream`` to ``u_fir.p10_vr``.
Run 34 had read -100.5 ps at the same place, and closed only because its hold
repair handed a setup repair of its own back (RSZ-9488), which resized 7,747
cells. Run 35's hold repair did not, and the setup repair after the tree,
which release 1.1 limits to steps that change a few cells, changed none. The
grade's settings now let the setup repairs after the tree and on the routed
database change as many cells as they need (``setup_repair_options``). In
run 36 the repair after the tree resized 15,536 cells (12,836 of them
threshold swaps) and closed with +16.4 ps, and the run ended at +25.9 ps.

Timing through the flow (SS setup of ``core_clk``, FF hold of the three
clocks):

===============================  ===============  ===============  ===============
step                             runs 31 and 32   run 34           run 36
===============================  ===============  ===============  ===============
placed, ideal clocks             +28.1 ps         not run          not run
after the tree                   +17.7 / +10.0    +15.8 / +1.5     +16.4 / +10.0
global route                     +8.8 / -2.0      -2.7 / -7.9      +16.6 / -3.3
before the routed repair         +20.8 / -3.0     +21.2 / -7.4     +25.9 / -7.6
final                            +20.8 / +5.0     +21.2 / +5.1     +25.9 / +5.1
===============================  ===============  ===============  ===============

Runs 31 and 32 differ only in the fill, so their figures up to the routed
repair are the same.

The final database of run 36
----------------------------

Every class of the analysis passes (``make g1_ends``, ends under 100 ps)::

   term generator (P2-P7)              122  0  25.9  u_term_gen.p6_sid_hi[24] (u_term_gen.p5_d_si[9])
   scheduler picker and issue          122  0  27.3  u_scheduler.ibuf_a1_ren (u_scheduler.slot_set[1])
   mixer rotation (P7-P8)               51  0  32.0  u_mixer.p8_urs_hi[22] (u_mixer.p7_sin[7])
   mixer NCO and table (P2-P6)          10  0  36.1  u_mixer.p4_phase_1[14] (u_mixer.p3_index[0])
   FIR adder tree and rounding          86  0  38.5  u_fir.p12_sum_re_hi[14] (u_fir.p11_nre_hi[2][4])
   FIR products (P10-P11)              173  0  38.9  u_fir.p11_nim_hi[2][22] (u_fir.p10_hi[2][7])
   accumulator read-add-write (P14)     11  0  83.3  u_summing.g_branch[1].acc_i[4][23] (u_summing.p14_slot[5])

With the bound raised to 400 ps, the SRAM paths' worst is +131.6 ps (into
``u_obuf_1``'s write mask), the crossings' +158.4 ps, the ports' +173.2 ps
(the core scan chain at ``scan_out[4]``), and ``scan_en`` reaches the gates'
test enables with +261.7 ps. The gate enables keep +509.8 ps of setup at SS
and +114.4 ps of hold at FF (``make trunk_report``). With the macros' delays
and checks derated by 1.46 (``make g1_sram_derate``), the SRAM paths keep
+108.6 ps. These SRAM figures are estimates on typical-only views.

=================================  ==================  ==================
figure                             release 1.2         grade (run 36)
=================================  ==================  ==================
standard cells                     46,974              45,975
SLVT cells                         0                   4,525 (9.8%)
hold buffers added                 1,415 (release      1,769
                                   1.1)
start, placed, final utilization   52.87%, --, 55.59%  52.31%, 53.38%,
                                                       55.14%
``core_clk`` insertion             291.9 ps            288.2 ps
skew (core, dfe, ring)             40.0, 22.4, 2.3 ps  40.4, 6.8, 2.5 ps
gate window                        18.7 ps             16.0 ps
=================================  ==================  ==================

The hold buffers are those that the hold steps of the tree and of both routed
repairs report. The SLVT share is the project's count (``make check_shares``)
over the final netlist.

Sign-off
--------

Whole run 17 (``make g1_signoff_record THREADS=14``, commit 7e40878) read
layout run 36 and wrote the grade's figures to ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS imc_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  =================================
figure                              run 17
==================================  =================================
setup, func, SS                     +26.3 ps (term generator,
                                    ``p5_d_si`` to ``p6_sid_hi``)
setup, func, TT and FF              +265.7 ps, +383.2 ps
hold, func, SS, TT, FF              +13.3, +9.1, +5.1 ps
clock-pin slew at TT                30.7 ps
IR drop, VDD and VSS                1.83%, 1.82% (11.5 mV)
power, workload at SS               62.8 mW
coverage, lines and branches        98.98%, 98.99%
mutants, all and control            26 of 30, 18 of 20
==================================  =================================

The sign-off power check reads the workload at 0.91 ns, the period that the
simulator runs, against the mode's 0.909 ns. ``make g1_checks`` on the same
database passed every check, with the hold comparison against run 17's timing
at most 0.98 ps optimistic (shift at FF). ``make g1_bench`` passed 15 runs at
0.909 ns, with ``restart_phase`` failing on the release phase alone and
passing at 0.908 ns.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran once from a clean
checkout of commit f18a86a, beside the folder of the locked limits, with an
empty ``build/``. It rebuilt release 1.1 (layout run 40), ECO 1 on it (run 41)
and the grade (run 42), the views of ECO 1 and of the grade, the three
sign-off runs and every project check on the three databases, and every step
passed in 4,386 s::

   SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS imc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS imc_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every step passed

Whole runs 19, 20 and 21 are its sign-off runs. The final DEFs of runs 40,
41 and 42 equal those of runs 29, 30 and 36 (equal SHA-256), at twelve
threads against eight, eight and fourteen. Runs 29 and 30 read the figures of
layout runs 21 and 26 (setup, hold, insertion, skew and area in the run
table, and 46,974 cells for ECO 1), whose DEFs are not on this machine, and
runs 19 and 20 read the figures of runs 10 and 13 that ``runs/signoff.csv``
holds. The grade's figures in run 21 equal run 17's.

A first attempt (layout runs 37 to 39, whole run 18) ran from a checkout
outside the project's parent folder, where the lock check has no locked
limits to read and reads not applicable (``SIGNOFF PASS imc: 28 passed;
not applicable: lock, ...``). It was stopped during its second sign-off run
and started again beside the lock. Its final DEFs were equal to those of
runs 29, 30 and 36 too.

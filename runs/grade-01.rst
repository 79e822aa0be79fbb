Speed grade: 1.1 GHz
====================

The grade runs release 1.2's RTL with ``core_clk`` at 0.909 ns (the plan,
section *Speed grade: 1.1 GHz*). It is built by release 1.1's stage scripts
from synthesis to GDS in ``build/g1/``, with its own constraints
(``constraints/func_1g1.sdc``) and settings (``flow/settings_1g1.tcl``).
Layout runs 29 and 30 rebuilt releases 1.1 and 1.2 on a new machine, for the
timing of release 1.2 at the grade's clock. Runs 31 to 34 are the grade's.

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
34        run 33's settings committed, ``make g1_layout``  final DEF equal to run 33's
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
from the committed files, at six threads as the release run takes them.

Timing through the flow (SS setup of ``core_clk``, FF hold of the three
clocks):

===============================  ===============  ===============
step                             runs 31 and 32   run 34
===============================  ===============  ===============
placed, ideal clocks             +28.1 ps         not run
after the tree                   +17.7 / +10.0    +15.8 / +1.5
global route                     +8.8 / -2.0      -2.7 / -7.9
before the routed repair         +20.8 / -3.0     +21.2 / -7.4
final                            +20.8 / +5.0     +21.2 / +5.1
===============================  ===============  ===============

Runs 31 and 32 differ only in the fill, so their figures up to the routed
repair are the same.

The final database of run 34
----------------------------

Every class of the analysis passes (``make g1_ends``, ends under 100 ps)::

   scheduler picker and issue        178    0   21.2  u_scheduler.ibuf_a1_ren (u_scheduler.base[0])
   FIR products (P10-P11)            190    0   24.9  u_fir.p11_nim_hi[2][22] (u_fir.p10_hi[2][6])
   term generator (P2-P7)            143    0   25.5  u_term_gen.p6_src_hi[25] (u_term_gen.p5_c_sr[9])
   mixer rotation (P7-P8)             85    0   25.8  u_mixer.p8_urs_lo[23] (u_mixer.p7_sin[2])
   mixer NCO and table (P2-P6)        12    0   26.4  u_mixer.p4_phase_0[23] (u_mixer.p3_word[0])
   FIR adder tree and rounding        94    0   29.8  u_fir.p13_yr[17] (u_fir.p12_sum_re_lo[6])
   accumulator read-add-write (P14)  116    0   65.5  u_summing.g_branch[2].acc_r[4][22] (u_summing.p14_slot[7])

With the bound raised to 400 ps, the ports' worst is +116.0 ps (the core
scan chain at ``scan_out[3]``), the crossings' +126.4 ps and the SRAM paths'
+180.3 ps (into ``u_obuf_0``'s write mask). With the macros' delays and
checks derated by 1.46 (``make g1_sram_derate``), the SRAM paths keep
+157.3 ps. These SRAM figures are estimates on typical-only views.

=================================  ==================  ==================
figure                             release 1.2         grade (run 34)
=================================  ==================  ==================
standard cells                     46,974              45,862
SLVT cells                         0                   3,924 (8.6%)
hold buffers added                 1,415 (release     1,883
                                   1.1)
start, final utilization           52.87%, 55.59%      52.31%, 55.02%
``core_clk`` insertion             291.9 ps            295.2 ps
skew (core, dfe, ring)             40.0, 22.4, 2.3 ps  42.6, 22.4, 2.4 ps
gate window                        18.7 ps             16.1 ps
=================================  ==================  ==================

The hold buffers are those that the tree's and both routed repairs' hold
steps report. The SLVT share is the project's count (``make check_shares``)
over the final netlist.

Second slot
===========

The derivative lays out release 1.2 on the second slot's outline, with the
notch at 0.5 W by 0.6 H (the plan, section *Second slot*). It is built by
release 1.1's stage scripts from release 1.2's synthesis at 1.0 GHz, in
``build/s2/``, with its own settings (``flow/settings_slot2.tcl``). Layout
runs 43 to 45 rebuilt release 1.1, ECO 1 and the grade on a new machine, for
the units' areas of release 1.2 and the hashes of their final DEFs. Run 46 is
the derivative's first and only layout, and the one that sign-off reads.

.. image:: slot2-01.png
   :width: 480

The picture shows the routed derivative (layout run 46), drawn by
``make s2_layout`` (``flow/picture_route.tcl``).

The runs
--------

========  ==============================================  ================================================
run       change                                          result
========  ==============================================  ================================================
43        release 1.1, rebuilt at 6 threads, after the    46,317 cells, the figures of layout runs 21 and
          floorplan took the buffer macros' sizes from    29 (setup +24.8 ps, hold +5.2 ps); the floorplan
          their masters                                   database is byte-identical with the old
                                                          script's
44        ECO 1 on run 43                                 46,974 cells, the figures of layout runs 26
                                                          and 30 (setup +26.9 ps, hold +5.2 ps)
45        the grade, rebuilt                              the figures of layout runs 36 and 42 (setup
                                                          +25.9 ps, hold +5.1 ps)
46        the derivative, ``make s2_layout``              setup +26.2 ps, hold +5.2 ps, no router marker
========  ==============================================  ================================================

``runs/final_defs.sha256`` holds the hashes of the final DEFs of runs 43, 44
and 45 (and of run 46), and ``make check_final_defs`` compares the current
build with them. Changed by one character, the list fails on that file
(``FAILED``, exit 1). The DEFs of earlier runs are not on this machine, so
runs 43 to 45 equal runs 21, 26 and 36 by their figures, not by hash.

Outline and placement
---------------------

The floorplan derives the outline from release 1.2's netlist at 53% with the
new notch: 41,475 cells with 6,688.3 um\ :sup:`2` after the scan swap and
1,796.0 um\ :sup:`2` of macros, W 185.490 um and H 123.660 um, a bounding box
of 22,938.0 um\ :sup:`2` (the specification's goal), notch from
(92.772, 49.464) um and a start of 52.83%. The macros stand where the plan
puts them. Placement of run 46 read:

=====================================  ===================  ===================
figure                                 run 46               release 1.1 (run 21)
=====================================  ===================  ===================
placed ``core_clk`` setup at SS        +23.8 ps (mixer      +27.9 ps (FIR
                                       rotation P7 to P8)   products)
FIR products (P10 to P11)              +26.0 ps             +29.8 ps
placed utilization                     53.99%               53.89%
upper leg, lower leg                   54.3%, 53.8%         54.1%, 53.8%
=====================================  ===================  ===================

Among the 40 worst placed paths there are only the mixer's rotation and the
FIR's products, and nothing else under +128 ps. ``scripts/unit_areas.py``
reads the units where the plan expects them: the scheduler (387 of
418 um\ :sup:`2`), the configuration (250 of 286) and the mixer (575 of 623)
in the upper leg with the term generator and the writer, and the FIR
(2,697 of 2,872), the summing network, the reader and the ring node in the
lower leg. The FIR's delay lines lie in the west of the lower leg, below the
mixer, as in release 1.1.

Clock tree and routing
----------------------

The gates joined the taps as before: the 16 delay-line gates (registers
around (21, 25) um) on the west tap with two drivers, the FIR's pipeline
gate on the FIR tap, the term generator's and mixer's on the upper tap, the
configuration's on the corner tap, and the summing network's five on the two
east taps. The trunk sizing ended at a gate window of 14.5 ps (late spread
3.7 ps). After the tree, setup was +19.3 ps at SS and hold +10.0 ps at FF.

The global route left 7 tracks of overflow on 7 edges after its main rounds,
and none after the first extra round. The tightest area is in the upper leg,
at (35.3, 102.6) um between the input macros, at 104% of what detailed
routing can fill, with 0.4% of the die above 100%. Detailed routing ended
with no violation and no marker, and the routed repair and fill followed.

Final figures of run 46 (the flow's own timing on sign-off's extraction):

=============================  ===============  ===============
figure                         run 46           release 1.2
=============================  ===============  ===============
setup at SS (``core_clk``)     +26.2 ps         +26.9 ps
hold at FF (both modes)        +5.2 ps          +5.2 ps
``core_clk`` insertion         306.9 ps         291.9 ps
skew (core, dfe, ring)         44.9, 7.9, 2.7   40.0, 22.4, 2.3
gate window                    17.0 ps          18.7 ps
final utilization              55.41%           55.59%
design area                    8,989 um2        9,099 um2
=============================  ===============  ===============

The insertion is 15 ps longer than release 1.2's, from the longer run to the
upper tap through the corner, as the plan expected, and stays 43 ps under
the limit.

Sign-off
--------

Whole sign-off run 22 (``make s2_signoff_run``) on run 46 passed 28 checks
and failed only ``record``, because ``runs/signoff.csv`` had no row for
``imc_slot2`` yet. Two of the project's checks failed on it at first, both on
their own reading and not on the layout: the floorplan check read the M7
straps of the lower leg 0.27 um into the notch, because it widened special
wires along their length as well, and held ``u_coef_2`` to release 1.1's
place south of the corner. The outline view read the same M7 straps into the
notch for the same reason. The straps end at y = 49.257 um, below the notch,
and the GDS check had no shape there. Both scripts now end special wires
flush with their path, and the floorplan check reads ``u_coef_2``'s leg from
the settings; release 1.1's figures are unchanged by it.

Whole sign-off run 23 (``make s2_signoff_record``) on the same database
wrote the derivative's 16 figures to ``runs/signoff.csv`` and printed SIGNOFF
PASS, 28 checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable)::

   slack setup/func/SS  0.026551 ns (at least 0), u_fir.p10_hr[2][7]$_DFF_P_/QN to u_fir.p11_im_hi[2][22]$_DFF_P_/D
   slack hold/func/SS   0.021015 ns (at least 0), u_fir.p10_vr[3][3]$_DFF_P_/QN to u_fir.g_line[1].line[97]$_DFF_P_/SI
   ir drop/VDD          2.1143 % (at most 3), 13.3 mV at u_coef_1.u_macro (120.058, 32.736)
   ir drop/VSS          1.7822 % (at most 3), 11.2 mV at u_coef_0.u_macro (120.058, 14.352)
   clocks slew/func/TT  44.37 ps (at most 60), u_scheduler.retire_phase[3]$_DFF_P_/CLK; 0 of 8262 pins over
   goals die_area_um2   22938 (at most 22938)
   mutants all          26 of 30 caught; control 18 of 20 caught
   coverage             lines 98.981 %, branches 98.985 %

Hold at FF is +5.2 ps in both modes, power 59.5 mW in the workload at SS, and
the DRC deck found no judged marker in its 50 of 247 windows. The drop is
higher than release 1.2's (1.72% and 1.71%) and peaks at the tap macros,
whose estimated power sits between the ``VDD`` row at y = 15 um and the
lower leg's top rows. The plan expected about 2%; the grid was sized for
2.5%.

``make s2_checks`` on run 46, against the timing of whole run 22, passed
every project check after the two fixes above: insertion 306.9 ps, skew 44.9,
7.9 and 2.7 ps, gate window 17.0 ps, gated 91.0% (6,846 of 7,521), SLVT 0%,
gate enables setup +548.7 ps at SS and hold +120.0 ps at FF at least, ten
chains shifted (940 flops on each ``core_clk`` chain, 941 on chain 7, 451 and
290), placed utilization 53.99% and final 55.41%, no pin cut, and the flow's
hold at most 0.96 ps better than sign-off's at any end. ``make s2_views``
wrote the views, with every model within 0.8 ps of the block at SS, TT and
FF in both modes.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran once from a clean
checkout of commit 820ae9c beside the folder of the locked limits, with an
empty ``build/``. It rebuilt release 1.1 (layout run 47), ECO 1 (run 48), the
grade (run 49) and the derivative (run 50), and ``make check_final_defs``
read each final DEF equal to the recorded hash of runs 43, 44, 45 and 46.
It wrote the views of ECO 1, the grade and the derivative, and the
sign-off command printed SIGNOFF PASS with the release bars for all four
configurations, each with every locked file unchanged and every recorded
figure measured:

==========  ===========  ==========  ================  ==============  ============  =============
whole run   config       layout run  checks passed     setup at SS     hold at FF    IR (VDD, VSS)
==========  ===========  ==========  ================  ==============  ============  =============
24          imc          47          29                +26.3 ps        +5.3 ps       1.71%, 1.71%
25          imc_eco1     48          30                +27.8 ps        +5.2 ps       1.72%, 1.71%
26          imc_1g1      49          29                +26.3 ps        +5.1 ps       1.83%, 1.82%
27          imc_slot2    50          29                +26.6 ps        +5.2 ps       2.11%, 1.78%
==========  ===========  ==========  ================  ==============  ============  =============

Every project check passed on the four databases, with the derivative's
figures as above, and so did the benches, the four-state checks, the
mutant proofs and the bounded checks of ECO 1's mutants 17, 18 and 23. The
run took 4,713 s (78.5 minutes), every step passed.

Not checked
-----------

- The SRAM views are typical only, so the macro paths, the power and the IR
  drop are estimates, as for release 1.2.
- The DRC deck ran on 50 of the die's 247 windows.
- Sign-off's RTL equivalence rests on random cycles for 1,487 of 25,864
  compare points.

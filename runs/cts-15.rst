Run 15: the gate window on the strict measure
=============================================

The specification bounds the arrival window at the clock pins of the 25
regional gates to 25 ps at SS with derates. The clock checks read it as the
latest late arrival less the earliest early arrival, with the derate of the
shared path (the trunk root) taken back once. The final database of the flow
before this change read 26.7 ps against a late-only spread of 15.5 ps::

    clocks: gate arrivals early 120.1 to late 157.7 ps, shared path ends at clk_trunk_root2959/Y, derate credit 10.9 ps
    FAIL gate arrival window: 26.7 ps (limit 25 ps)

Cause
-----

The trunk balancing had three faults.

- It balanced late arrivals only. Each gate's early arrival lies 22 to 27 ps
  below its late one, so the window can be no narrower than the largest of
  these gaps less the 10.9 ps credit. The 16 FIR state gates had the largest
  gap, 27 ps, because their single tap driver was the slowest stage of the
  trunk (37 ps late against 30 ps early at SS, with 16 gates and a leaf on
  one net).
- It could only slow taps down, with a pad of about 35 ps or one step down a
  list of smaller drivers, and never undid a step. The three east taps reached
  ``BUFx4f``, the end of the list, and stayed 13 to 16 ps early. Driver delay
  in ASAP7 is also far from monotonic in size at these loads: ``BUFx24`` and
  ``BUFx5`` are slower than ``BUFx16f`` and ``BUFx4f``, and a smaller tap
  driver unloads its spine, so that its neighbours arrive earlier.
- It timed the trunk on placement estimates. After routing on the wide M6 and
  M7 rule, the long branches came out 21 ps faster and the padded ones 6 ps
  faster, so a trunk balanced to 3 ps on estimates ended 14 ps apart.

Fix
---

The clock stage (``flow/cts.tcl``) now does the following.

1. A tap with more than ``tap_gate_limit`` (8) gates shares them evenly among
   drivers at the tap. The FIR state gates sit on two drivers, and their
   early-to-late gap drops from 26 to 27 ps to 22 to 23 ps on the final database.
2. Taps that are a pad's delay early still get a pad, as before.
3. The trunk nets get their wide rule and a global route before sizing, and
   the sizing times them on the global route.
4. Each round tries every size of ``trunk_sizes`` (``BUFx2`` to ``BUFx24``) on
   each driver, pad and spine above the gates that set either end, and keeps
   the best. The score is the spread of the middles of each gate's early and
   late arrivals, taken smoothly so that several tied gates count. The window
   reaches its floor when those middles coincide. The SS early arrivals are
   read from the ``ss`` scene, because the pin properties take the earliest
   over SS and FF.

The sizing log of the decisive run::

    Trunk sizing start: gate window 26.7 ps, late spread 16.7 ps
    Trunk round 1: clk_trunk_pad2967 from BUFx4f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, gate window 23.8 ps, late spread 13.8 ps
    Trunk round 2: clk_trunk_east2959 from BUFx16f_ASAP7_75t_L to BUFx10_ASAP7_75t_L, gate window 20.9 ps, late spread 9.2 ps
    Trunk round 3: clk_tap_fir2937 from BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L, gate window 18.7 ps, late spread 6.9 ps
    Trunk round 4: clk_tap_west_22935 from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, gate window 18.1 ps, late spread 6.1 ps
    Trunk round 5: clk_tap_west2934 from BUFx16f_ASAP7_75t_L to BUFx24_ASAP7_75t_L, gate window 14.8 ps, late spread 4.1 ps
    Trunk round 6: clk_tap_west_22935 from BUFx24_ASAP7_75t_L to BUFx10_ASAP7_75t_L, gate window 14.3 ps, late spread 3.5 ps
    Trunk round 7: no size narrows the window of 14.3 ps

Attempts
--------

All attempts start from the same placement. The window is the clock checks'
figure unless marked as the stage's own.

=========================================  ===================  ===============
attempt                                    window after the     window on the
                                           clock stage (ps)     final database
=========================================  ===================  ===============
one size step up or down, strict measure   33.0 (stage's own)   not run
every size, latest and earliest gate only  20.4                 not run
as above, FIR state gates on two drivers   19.6                 not run
smooth score on the middles, estimates     18.0                 24.4
as above, sizing on the global route       14.0                 15.2
=========================================  ===================  ===============

The single-step search stopped at once, since each one-step change made the
window wider. The fourth attempt went through to GDS and showed the gap
between placement estimates and the routed trunk: 14.4 ps late-only spread
and 24.4 ps strict on the final database. Its other figures were insertion
305.5 ps, ``core_clk`` skew 62.5 ps and ``core_clk`` WNS 16.9 ps at SS. Its
shift-mode timing and router markers were overwritten by the last run and
are not kept.

Result
------

Final database of run 15 against that of the flow before the change (same
netlist), from the clock checks and the flow's final timing reports (SS for
setup, FF for hold):

========================================  =============  =============
figure                                    before         run 15
========================================  =============  =============
gate window, strict (ps)                  26.7           15.2
gate window, late only (ps)               15.5           4.3
gate late arrivals (ps)                   142.1 - 157.7  145.0 - 149.3
``core_clk`` insertion (ps)               302.4          300.2
``core_clk`` skew, strict (ps)            61.3           61.2
``dfe_clk`` skew, strict (ps)             28.5           28.4
``ring_clk`` skew, strict (ps)            11.0           11.2
``core_clk`` WNS SS / hold FF (ps)        15.1 / 6.5     14.5 / 8.1
``dfe_clk`` WNS SS / hold FF (ps)         537.4 / 7.2    533.3 / 7.0
``ring_clk`` WNS SS / hold FF (ps)        593.3 / 12.8   587.9 / 9.2
``scan_clk`` shift WNS SS / hold FF (ps)  5,359.7 / 6.2  5,340.3 / 5.0
SRAM clock pins on an ungated buffer      15 of 15       15 of 15
router markers                            0              0
global overflow (tracks)                  1              9
area (um2)                                9,034          9,072
========================================  =============  =============

The FIR state gates are now the earliest (123.4 ps early) instead of the
latest, and the latest late arrival is at ``u_gate_sum`` and
``u_gate_acc[3]`` (149.3 ps). Every TNS is 0 at SS and FF in both modes, and
the gated share stays 91.2%.

The clock stage takes about 5 minutes instead of 1, most of it in the
sizing trials. The global route of the whole design in the clock stage takes
about 3 s.

Open
----

- The final global route ends with 9 tracks of overflow on 9 edges (1
  before). Detailed routing closes with no markers.
- Sign-off's own slack and clock checks were not run on this database.
- The window's floor is set by the early-to-late gap of each gate, which grows
  with the unshared trunk delay (about 100 ps after the root). A narrower
  window needs a shorter unshared trunk, not better balancing.

Run 21: the outline from the 53% starting utilization
=====================================================

Layout run 21 is the first run on the outline that the netlist entering
placement gives at the specification's 53%, at commit f903c11 (floorplan) and
2b35762 (final hold ends). The RTL, the synthesized netlist (42,349 cells),
the testbench and the pin order are those of release 1.0. It took 11 minutes
from the floorplan to the final reports at eight threads, and one pass closed
it. Layout run 22, the rebuild of ``make signoff`` from a clean checkout at six
threads, gave the same placed, clock-tree and routed DEFs (equal SHA-256 once
the date is left out).

.. image:: route-21.png
   :width: 480

The outline
-----------

The floorplan measures the netlist that enters placement before it draws
anything: every flip-flop counted as its scan twin, plus an inverter where
its Q output is used, which is all that the scan swap changes. That is
6,768.0 um\ :sup:`2` of standard cells and 1,796.0 um\ :sup:`2` of macros.
At 53% this needs an L core of 16,158.5 um\ :sup:`2`, or ``H`` = 121.89 um
for a 3:2 bounding box with the 0.725 share of the L. ``H`` is rounded up to
two rows and ``W`` up to the site grid:

=====================  ===================  ===================
figure                 release 1.0          run 21
=====================  ===================  ===================
``W`` x ``H`` (um)     186.354 x 124.200    183.060 x 122.040
bounding box (um2)     23,145.2             22,340.6
inner corner (um)      (83.862, 62.100)     (82.404, 61.020)
L core (um2)           16,780.4             16,198.6
starting utilization   51.04%               52.87%
placed utilization     52.10%               53.89%
final utilization      53.45%               55.23%
=====================  ===================  ===================

The floorplan stops if its own measure asks for another outline than the
recorded one, or reads a start more than 0.05 points off the recorded
figure. The floorplan check now also holds the die to the recorded ``W`` and
``H``, and the placed design to at most 0.5 points under the start (placement
only adds cells). Release 1.0's placed design fails it on both counts::

    FAIL  outline: W 186.354 um, H 124.200 um against the recorded 183.060 122.040
    FAIL  utilization: 52.10% is -0.77 points from the recorded start of 52.87%, allowed -0.5 to +2.0
    check_floorplan: failures ['outline', 'utilization'], expected ['outline', 'utilization']

What moved and why
------------------

Macro places were shares of ``W`` and ``H`` in release 1.0. They are now
given from the feature each macro serves, and the floorplan check's macro
rules (row on the north edge clear of the keep-out, channels of 10 um,
``u_coef_2`` south of the corner, tap macros east of it, output macros side
by side in the east) pass on run 21.

=============  =====================  =====================  ==============================================
macro          release 1.0 (um)       run 21 (um)            anchor and reason
=============  =====================  =====================  ==============================================
``u_ibuf_*``   x 16.794 to 70.568,    x 16.794 to 70.568,    west edge: the writer keeps its 16.8 um strip
               top at 124.176         top at 122.016         between the ``tx`` pins and the row; north edge
``u_coef_2``   (62.424, 46.992)       (60.966, 45.936)       inner corner, 21.438 um west and 15.108 um
                                                             south: by the scheduler and the mixer
``u_coef_0``   (108.108, 15.936)      (106.650, 14.880)      inner corner, 24.246 um east: by the FIR
``u_coef_1``   (108.108, 34.320)      (106.650, 33.216)      inner corner, 24.246 um east: by the FIR
``u_obuf_0``   (145.638, 17.040)      (142.344, 16.512)      east edge, 14 um margin, centred in the lower
``u_obuf_1``   (164.004, 17.040)      (160.704, 16.512)      leg: the reader and ``rx`` registers between
                                                             them and the ``rx`` pins
=============  =====================  =====================  ==============================================

- The input row still fits the upper leg: it ends 9.8 um short of the notch
  keep-out (11.3 um on release 1.0), with both 10 um channels.
- The output macros and the reader stay by the ``rx`` pins: the row keeps its
  14 um margin from the east edge, which moved 3.3 um west.
- The corner reserve keeps its size (12 um west, 14 um east, 14 um south,
  10 um north of the inner corner) and moved with the corner. The trunk's
  corner tap sits inside it at (79.43, 49.68), and the north spine buffer
  south of it at (82.35, 38.88). The term bus was not traced through it.
- Pins keep their edges and order. The ``tx`` pins span y 65.772 to 117.324
  on the west edge of the upper leg, the ``rx`` pins y 4.764 to 56.268 on the
  east edge (x 183.018), and the south pins moved 1.488 um west with the inner
  corner (``core_clk`` at x 82.380).
- The trunk's points stay shares of ``W`` and ``H``, because they follow the
  cell clusters, which shrank with the outline. Insertion and skew below show
  that they still serve.
- The bump grid keeps its 50 um pitch and its origin. The ``VSS`` bump at
  (75, 90) now covers two M9 straps of the upper leg instead of three, because
  the leg ends 1.5 um further west; every other bump feeds nine points as
  before.

Placement
---------

Placed timing at SS with ideal clocks (``make timing``):

=============  ===================  ===================
clock          release 1.0 (run 6)  run 21
=============  ===================  ===================
``core_clk``   +26.8 ps / 0         +27.9 ps / 0
``dfe_clk``    +451.5 ps            +465.8 ps
``ring_clk``   +628.5 ps            +437.4 ps
=============  ===================  ===================

The FIR tap products, which limited release 1.0, were read first
(``scripts/path_places.py`` on the placed report). The worst of them,
``u_fir.p10_hr[4][6]`` to ``u_fir.p11_re_hi[4][23]``, meets by +29.8 ps, from
(39.6, 45.9) to (48.2, 41.9) in the west half of the lower leg. The placed
worst path is ``u_mixer.p7_sin[2]`` to ``u_mixer.p8_uis_lo[20]`` at +27.9 ps,
within the upper leg. No class of violation appeared, so no setting changed.

Clock tree, global route and routing
------------------------------------

The global route left 2,034 tracks of overflow after its first routes and
20 after its main rounds (release 1.0: 2,009 and 5). The first extra round
left 1 and the second none; the final congestion report has 0 on every layer,
and the stage stops on any. The tightest area is (142.5, 26.2) to
(144.8, 28.5), 104% of what detailed routing can fill, at the pin edge of
``u_obuf_0``; 0.5% of the die is over 100% (release 1.0: 0.8%, at the input
row's channel). Detailed routing ended with 0 markers. The routed repair inserted 15 hold
buffers in func mode and 352 in shift mode (release 1.0: 25 and 358).

Final timing of the flow (SPEF from OpenROAD's extractor, as sign-off's):

=======================  =========================  =========================
figure                   release 1.0 (run 20)       run 21
=======================  =========================  =========================
setup, func SS           +21.9 ps (sign-off +26.8)  +24.8 ps (sign-off +26.3)
hold FF, func / shift    +5.1 / +5.1 ps             +5.2 / +5.2 ps
``core_clk`` insertion   293.9 ps                   292.0 ps
skew core / dfe / ring   41.9 / 14.4 / 2.2 ps       40.0 / 22.6 / 2.3 ps
gate window              16.2 ps                    18.7 ps
cells (final)            46,477                     46,317
=======================  =========================  =========================

The routed worst path is ``u_scheduler.base[1]`` to
``u_scheduler.pending[8]`` at +24.8 ps, in the east of the lower leg; the
worst FIR product, ``u_fir.p10_hi[0][6]`` to ``u_fir.p11_nim_hi[0][22]``,
meets by +26.9 ps.

The hold comparison
-------------------

The first comparison of run 21 with sign-off (``make correlate_hold``) failed
in func mode::

    correlate_hold: FAIL func TT: flow at most 1.62 ps better than sign-off over 126 ends under 20 ps
    correlate_hold: FAIL func FF: flow at most 1.64 ps better than sign-off over 2961 ends under 20 ps

Every end over 1 ps was the first flop of a ``core_clk`` scan chain, fed from
``scan_in[0..7]``, such as ``u_summing.g_branch[0].acc_i[7][11]/SI`` (flow
10.99 ps, sign-off 9.36 ps at FF). Those inputs are budgeted from the mean
clock arrival through a reference register. With SS, TT and FF loaded in one
session, the procedure takes the register nearest the mean at all three; sign-off,
one corner at a time, takes the register nearest each corner's mean
(``u_fir.p12_sum_im_hi[4]`` at FF). The two references differ by up to
1.6 ps at TT and FF. The final hold ends are now written in a session per
mode and corner with only that corner's views (``flow/hold_ends.tcl``), as
sign-off times them:

===========  =======================  =======================
pair         before (ps)              after (ps)
===========  =======================  =======================
func TT      1.62                     0.13
func FF      1.64                     0.95
shift TT     0.20                     0.14
shift FF     0.95                     0.95
===========  =======================  =======================

The routed repair still runs with three corners loaded, and so reads the
chain heads up to 1.6 ps better than sign-off. Its 5 ps margin covers that,
and the flow's settings say so.

Sign-off on run 21
------------------

Whole sign-off run 9 read run 21 from the working tree (``signoff run``
alone, ``/var/cache`` output, before the figures were recorded). Every check
passed but the record, which still held release 1.0's die area::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    FAIL  record       16 of 18 items passed
            fail core_area_um2: 22341, recorded as 23145 (within 463)
            fail die_area_um2: 22341, recorded as 23145 (within 463)
    SIGNOFF FAIL imc (not signed off): 28 passed; failed: record

The static drop is 1.71% on both rails (release 1.0: 2.24% VDD,
1.68% VSS), at ``u_coef_1`` on VDD and ``u_coef_0`` on VSS, against 3% and
the plan's 2.5%. The worst VDD node is at the same tap macro as in release
1.0, and its drop fell from 14.1 to 10.8 mV. The macro moved 1.458 um west
and 1.056 um south against the core's M7 to M9 straps, which are fixed to the
die's origin, so its own grid joins them at other places. This was not traced
further.

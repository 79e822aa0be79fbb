Run 17: routed timing on sign-off's parasitics, signals off M1
==============================================================

Layout run 17 is the first run of the flow at commit 19e000d, on the same
netlist and floorplan settings as run 16. It took 15.7 minutes from synthesis
to GDS at six threads. Its timing was read by partial sign-off run 5 (``slack``
and ``electrical`` only, ``build/signoff-slack17``), which passed every item of
both checks.

Hold: the flow against sign-off
-------------------------------

Partial run 4 failed shift-mode hold on the reset input of the ``dfe_clk``
synchronizer, while the flow's routed repair had stopped at +5 ps on its own
figures::

    Startpoint: dfe_rst_n (input port clocked by scan_clk)
    Endpoint: u_dfe_reset.s1$_DFF_P_
                                            -0.0027   slack (VIOLATED)

The same endpoint was timed on the final database of run 16 in sessions with
one corner loaded and in sessions with several, with the router's extraction
and with sign-off's SPEF:

====================================  ===========  ===========
parasitics and corners                FF (ps)      TT (ps)
====================================  ===========  ===========
router's extraction, SS and FF        +0.27        --
router's extraction, FF alone         +0.60        +3.92
sign-off's SPEF, SS and FF            -2.51        --
sign-off's SPEF, FF alone             -2.54        -1.28
sign-off (partial run 4)              -2.69        -1.40
====================================  ===========  ===========

Loading several corners moved the figure by 0.3 ps at most. The gap came from
the extraction. The router's extractor, with or without its timing-only mode
and with the cut resistances set or not, gave +0.60 ps. Its SPEF carries a
median 14% more capacitance per net than the one sign-off writes with
OpenROAD's extractor, while the resistance agrees within 2%. On this path the
extra load delays the ``core_clk`` trunk, and with it the mean clock arrival
that the input budget refers to, by 3 ps. An OpenROAD extraction of the same
DEF, with the platform's cut resistances, matches sign-off's SPEF net for net.
The remaining 0.15 ps is sign-off's run-time copy of the sequential library.

Fix
---

Each routed stage now writes its DEF, and make extracts it with OpenROAD
(``flow/extract.tcl``). The routed repair, the shift-mode repair and a new
final report stage read that SPEF ahead of the constraints, because the port
budgets follow the mean clock arrival at the time they are read. The flow now
times SS, TT and FF, as sign-off does. The repair margin stays at 5 ps. The
largest amount by which the flow now reads any end better than sign-off is
0.92 ps (macro read-address pins at FF), and the repaired ends moved by about
0.1 ps between the repair and the final extraction, so 5 ps covers both with
room for another machine's rounding.

``make correlate_hold`` compares every hold end of the final report with
sign-off's timing facts in both modes at TT and FF. It fails where the flow
reads an end more than 1 ps better than sign-off, and it fails on the run 16
figures of the reset input (3.3 ps). On run 17, against partial run 5:

================================  ======  =========  ==========  =============
endpoint                          mode    corner     flow (ps)   sign-off (ps)
================================  ======  =========  ==========  =============
``u_dfe_reset.s1`` D              shift   FF         12.06       12.28
``u_dfe_reset.s1`` D              shift   TT         21.06       21.61
``u_ring_reset.s1`` D             shift   FF         8.46        8.73
``u_core_reset.s1`` D             shift   FF         11.58       11.85
``u_mixer.p3_tap4[16]`` SI        shift   FF         5.13        5.11
``u_mixer.p7_tap4[11]`` SI        shift   FF         5.20        5.18
``u_core_reset.hist[39]`` SI      func    FF         5.34        5.35
``u_mixer.p8_uis_hi[5]`` SI       func    TT         13.93       14.01
``u_fir.g_line[3].line[17]`` SI   shift   TT         10.97       11.57
``u_mixer.p2_index[3]`` D         func    FF         12.86       12.82
================================  ======  =========  ==========  =============

Three ends read worse in the flow than at sign-off, by 4.6 to 7.9 ps at FF
(``u_fir.p10_vr[4][14]`` to ``[16]``). On the same SPEF the router's timer
takes 10.6 ps through an OA332x1 where OpenSTA takes 18.3 ps. The flow is
pessimistic there, which costs at most a hold buffer, so the comparison lists
them and passes.

DRC: the V0.M1.AUX.3 marker
---------------------------

The marker at (141.009, 16.327) sits on input A2 of ``_50368_``
(OAI21x1_ASAP7_75t_R at 140.778, 16.200), net ``net2579``. A2 is a
horizontal M1 stub 18 nm high with a V0 cut under it. The router had joined
two M2 tracks (y 16.317 and 16.353) through the pin with a vertical M1 wire
and two M1 patches across the stub::

    NEW M1 ( 141021 16317 ) RECT ( -16 28 -9 47 )
    NEW M1 ( 141021 16317 ) RECT ( -16 -11 -9 10 )
    NEW M1 ( 141021 16336 ) ( * 16353 )
    NEW M1 ( 141021 16317 ) ( * 16336 )

The cut then had metal beyond it on all four sides. Global routing used M2 to
M7, but detailed routing was given M1 as its bottom layer, so it drew 9,040
M1 wires and 16,783 M1 patches on run 16. Detailed routing now starts at M2,
and V1 reaches each pin from above.

``make check_pin_cuts`` (``scripts/pin_cut_cover.py``) finds every contact
cut under router M1 that is left with no pair of flush opposite sides. It
reads the router's M1 from the DEF and the cells' V0 and M1 through their
layouts, across the whole die. Its bad case is that one cell and jog.

===================================  ===========  ===========
final database                       run 16       run 17
===================================  ===========  ===========
router M1 wires and patches          25,823       0
V1 landings                          --           167,102
cuts under router M1, no flush pair  690          0
router markers, final check          0            0
===================================  ===========  ===========

All 690 cuts of run 16 lay under M1 wires or patches, none under a V1 landing
alone. The deck's 50 windows held one of them.

Global-route overflow
---------------------

The global route of both runs ends with no overflow. The log of the route
stage shows the rounds::

    [INFO GRT-9038] Overflow of the first routes: 2009 tracks on 1434 gcell edges, 782 edges short of tracks.
    [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
    [INFO GRT-0101] Running extra iterations to remove congestion.
    [INFO GRT-0102] Start extra iteration 1/50
    Total          2232594        499099           22.36%             0 /  0 /  0

The 5 tracks are the count before the router's extra rounds, and the first
extra round clears them. The router stops the stage on any overflow left. To
see where they were, the route was run again on the tree database of run 17
with no extra rounds, which left eight edges of one track each:

=====================  ==================  ===============================
gcell (um)             capacity / usage    place
=====================  ==================  ===============================
(59.3, 10.3)           13 / 8              lower leg, FIR
(80.4, 21.7)           11 / 10             lower leg, middle
(128.8, 29.6)          17 / 5              lower leg, east
(72.4, 45.0)           18 / 10             lower leg, under the trunk spine
(59.3, 50.2)           15 / 9              lower leg, middle
(37.6, 85.5)           19 / 18             upper leg, logic
(124.3, 47.9)          17 / 13             lower leg, east
(43.3, 70.7)           16 / 9              upper leg, logic
=====================  ==================  ===============================

None lies at the inner corner, in a macro channel, at the pin edge of the
input macros or on the trunk's layers. Five are on M2, two on M3 and one on
M4, and M5 to M7 carry none. They are
single tracks spread over the die, which the first rip-up round reroutes. The
router's estimate puts the fullest area at 104% of what detailed routing can
fill, over 0.8% of the die, and detailed routing closed with no marker. No
setting was changed for overflow, and setup at SS is +26.8 ps at sign-off
against +25.1 ps on run 16.

Worst paths
-----------

From partial run 5 (``scripts/path_places.py`` on sign-off's reports and the
final DEF). Stages count the cells from the launching register to the
capturing one, and the figure in brackets the logic cells among them, without
buffers and inverters.

=========  ======  ===============================  ===============================  ==========  ==========================
slack      check   start                            end                              stages      place (um)
=========  ======  ===============================  ===============================  ==========  ==========================
+26.8 ps   setup   ``u_fir.p10_hi[2][6]``           ``u_fir.p11_nre_hi[2][22]``      22 (16)     (50.0, 23.8) to (43.6, 25.6)
+28.1 ps   setup   ``u_fir.p10_hi[0][2]``           ``u_fir.p11_nre_lo[0][22]``      24 (19)     (77.9, 12.2) to (74.6, 0.3)
+28.1 ps   setup   ``u_fir.p10_hi[0][2]``           ``u_fir.p11_nre_lo[0][23]``      24 (19)     (77.9, 12.2) to (75.0, 0.5)
+5.1 ps    hold    ``u_scheduler.tok_gap[6][1]``    ``u_mixer.p3_tap4[16]`` SI       4 (1)       (52.9, 55.9) to (53.2, 54.3)
=========  ======  ===============================  ===============================  ==========  ==========================

The setup paths are the FIR's complex tap products (SS, func), in the lower
leg's middle. The hold path is the same scan shift path in both modes at FF,
since functional mode leaves ``scan_en`` free.

Not run
-------

Partial run 5 ran ``slack`` and ``electrical`` only. The whole sign-off run of
this database, the project's clock checks and the views run with the release.

Markeb-IMC integration notes
============================

``imc`` is one flat hard block of ASAP7 cells and nine SRAM macros, run at
1.0 GHz. Its outline is an L that wraps around the receive decimator, which
takes the notch at the northeast corner, and the two blocks share one
``core_clk`` root. These notes give you what you need to place the block,
join its pins, clocks and supplies, and time it in the radio unit.

The hand-off design is release 1.2, which is ECO 1 on the layout of release
1.1 (see *ECO 1* below). Every figure names its source. The outline, notch,
pins, power grid and clock trunk are release 1.1's, because ECO 1 keeps them
(sign-off's frozen check reads no change to ports, pins, pin order or
outline, and no cell of release 1.1 moved). Those figures come from the final
database of layout run 21, which the release runs of releases 1.1 and 1.2
rebuilt with the same final DEF. Clock, port and scan figures come from layout run 26, the
final database of ECO 1 (rebuilt as run 28 by the release run of release
1.2, with the same final DEF), and from ``make views`` on it, at SS (0.63 V,
100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Sign-off figures of release
1.1 come from whole sign-off run 9, and those of ECO 1 from whole sign-off
run 13. Figures that rest on the SRAM macros' typical-only views are marked
as estimates.

ECO 1
-----

ECO 1 changes the core scheduler alone, so that a stream can issue every
admitted index of its window and a dfe restart runs without a hold (*Markeb-IMC
plan and specification*, section *ECO 1: every admitted index issues*). Nothing
changes at the ports. For integration it means:

- The same outline, pins and pin order, power grid and clock trunk as release
  1.1. The abstract and outline view are rebuilt from the new database and
  match the old ones.
- 16 flip-flops are added on the ``core_clk`` tree, and 3,388 gates of the old
  scheduler logic are replaced by 3,736 gates and their repair buffers. The
  block has 46,974 standard cells (release 1.1: 46,317).
- Each ``core_clk`` chain takes two of the new flops, so chains 0 to 6 hold
  940 flops and chain 7 holds 941 (see *Scan*).
- Port timing moves only where the ECO's placement and repair touched the
  scan paths and the scan enable tree. The setup figures of ``scan_en`` fall
  by up to 36 ps, the latest clock to output of ``scan_out`` rises by up to
  17 ps (to 588.0 ps against ``dfe_clk`` at SS) and the hold of ``scan_in``
  falls by up to 17 ps. Every other port moves by under 1 ps, and the clock
  arrivals by under 1.1 ps (*Port timing*, *Clocks*).

1.1 GHz grade
-------------

The grade is a second build of release 1.2 with ``core_clk`` at 0.909 ns,
for chips whose core PLL runs at 1.1 GHz (*Markeb-IMC plan and
specification*, section *Speed grade: 1.1 GHz*). It drops into the same slot:
the outline, notch, halo, pins and pin order, power grid, bumps and clock
trunk are those of release 1.2, and so are the ports' function and the scan
chains by domain. ``make g1_views`` writes its views to ``build/g1/views``
with the same files as ``make views``, and ``func.sdc`` there is the grade's
(``constraints/func_1g1.sdc``). Use the grade's views only with the grade's
clock. For integration it means:

- The placement, routing and cells differ from release 1.2, because the grade
  is synthesized and laid out again. It has 45,975 standard cells, 4,525 of
  them SLVT (9.8%), and its fill has SLVT filler cells beside the RVT and LVT
  ones.
- The ``core_clk`` chains hold 940 flip-flops each (941 in chain 7), as in
  release 1.2, but the order of the flops along each chain differs.
- The constraints of ``func.sdc`` that follow from the core period change
  with it: the crossings to and from ``core_clk``, ``core_rst_n`` and
  ``scan_en`` are bounded by 909 ps, and the core chains' scan ports take
  363.6 ps outside. ``dfe_clk``, ``ring_clk``, their ports and the shift mode
  are unchanged.

Clock arrivals of the grade (layout run 36, earliest early / mean / latest
late at the register and macro clock pins, with the 5% cell derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  212.7 / 249.2 / 284.5  155.4 / 183.1 / 209.0  122.7 / 146.0 / 166.8
``dfe_clk``   203.8 / 222.3 / 242.4  150.2 / 164.0 / 179.3  119.0 / 130.8 / 143.7
``ring_clk``  207.8 / 226.8 / 245.7  152.2 / 165.9 / 180.0  120.1 / 130.8 / 141.9
``scan_clk``  227.7 / 273.0 / 313.0  166.4 / 199.0 / 228.0  130.7 / 157.0 / 179.9
============  =====================  =====================  =====================

Functional mode ports of the grade (layout run 36, setup / hold, or latest /
earliest clock to output, in ps, as in *Port timing*):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  107.7 / --     71.2 / --      54.7 / --
``dfe_rst_n``   input      dfe_clk   107.5 / --     70.0 / --      51.7 / --
``ring_in_*``   input      ring_clk  -69.6 / 172.0  -61.6 / 133.2  -53.5 / 108.1
``ring_rst_n``  input      ring_clk  97.5 / --      64.6 / --      48.6 / --
``scan_en``     input      core_clk  664.3 / --     455.4 / --     336.9 / --
``scan_en``     input      dfe_clk   418.7 / --     302.5 / --     234.3 / --
``scan_en``     input      ring_clk  373.3 / --     259.1 / --     192.0 / --
``scan_in``     input      core_clk  -0.2 / 199.7   -16.3 / 147.0  -26.0 / 117.5
``scan_in``     input      dfe_clk   -89.0 / 164.6  -70.8 / 124.6  -61.7 / 103.6
``scan_in``     input      ring_clk  -80.0 / 155.6  -69.2 / 122.7  -60.4 / 103.1
``tx_*``        input      dfe_clk   -7.2 / 172.3   -18.1 / 132.0  -23.4 / 111.0
``ring_out_*``  output     ring_clk  463.4 / 359.9  320.8 / 253.9  239.4 / 193.3
``rx_*``        output     dfe_clk   475.4 / 334.3  327.7 / 237.8  244.7 / 182.7
``scan_out``    output     core_clk  582.4 / 431.1  407.6 / 304.6  313.4 / 232.6
``scan_out``    output     dfe_clk   562.4 / 487.4  395.7 / 343.5  301.8 / 261.7
``scan_out``    output     ring_clk  482.3 / 417.9  335.3 / 290.8  251.7 / 218.5
==============  =========  ========  =============  =============  =============

The ``tx_*`` inputs need their data 52 ps earlier at SS than in release 1.2
(7.2 ps after the edge, against 59.1 ps after it), still far inside the
0.81 ns outside delay. The grade's port budgets and models are checked as
release 1.2's are (``make g1_views``). The shift mode's figures are in
``build/g1/views/ports/budgets.rst``.

Second slot
-----------

The derivative is release 1.2 laid out again for a second radio unit ASIC,
whose decimator takes a narrower and taller notch (*Markeb-IMC plan and
specification*, section *Second slot*). Its function, clocks, modes, pins and
pin order, port constraints, power grid and trunk structure are those of
release 1.2, and its synthesis is release 1.2's. The outline, the notch, the
pin positions, the placement and routing, the scan order along each chain and
every timing figure are its own. ``make s2_views`` writes its views to
``build/s2/views`` with the same files as ``make views``, and adds the pin
order (``imc_pins.cfg``) and the trunk report (``trunk_report.rst``). Use
them only for the second slot. The figures come from layout run 46 and whole sign-off run
23.

========================  ========================================================
figure                    value (layout run 46)
========================  ========================================================
bounding box              185.490 by 123.660
outline                   (0, 0), (0, 123.660), (92.772, 123.660), (92.772, 49.464),
                          (185.490, 49.464), (185.490, 0)
notch                     (92.772, 49.464) to (185.490, 123.660), 92.718 by 74.196
inner corner              (92.772, 49.464)
halo                      no cell of the block within 2.052 west or 2.214 south of
                          the notch (placement blockage from (90.720, 47.250))
========================  ========================================================

Every layer over the notch is free, and the GDS has no shape there on any
layer of the platform's map. The nearest shapes of the block to the notch
are 2.052 um on M1, 0.229 um on M2, 0.234 um on M3, 0.096 um on M4, 0.085 um
on M5, 0.024 um on M6 and M7, 1.864 um on M8 and 1.000 um on M9.

The pins keep their edges and order. What moves for you:

======================  =====  ====================================================
ports                   edge   position (um)
======================  =====  ====================================================
``tx_valid``            west   54.396
``tx_carrier[0:2]``     west   56.220 to 59.916
``tx_i[0:15]``          west   61.740 to 89.340
``tx_q[0:15]``          west   91.164 to 118.764, 1.84 um apart (release 1.2: 1.47)
``rx_valid``            east   4.572
``rx_branch[0:1]``      east   5.772 to 6.972
``rx_i[0:15]``          east   8.124 to 25.932
``rx_q[0:15]``          east   27.084 to 44.892, 1.19 um apart (release 1.2: 1.51)
south pins              south  75.756 (``ring_in_valid``) to 111.180 (``scan_out[9]``),
                               0.768 um apart, in release 1.2's order
``core_clk``            south  92.748 (release 1.2: 82.380)
======================  =====  ====================================================

Clock arrivals (earliest early / mean / latest late at the register and
macro clock pins, from an ideal edge at the clock pin, with the 5% cell
derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  225.0 / 260.7 / 303.4  164.5 / 191.0 / 223.6  130.1 / 151.7 / 178.3
``dfe_clk``   217.5 / 237.9 / 259.3  160.3 / 176.3 / 193.4  128.0 / 141.3 / 156.7
``ring_clk``  213.8 / 233.4 / 252.4  155.7 / 170.7 / 184.6  122.0 / 134.0 / 144.9
``scan_clk``  233.1 / 279.4 / 325.9  169.0 / 203.8 / 238.9  131.6 / 160.5 / 188.6
============  =====================  =====================  =====================

The mean ``core_clk`` arrival is 9.3 ps later at SS than release 1.2's, so
balance the decimator's registers against this table. Functional mode ports
(setup / hold, or latest / earliest clock to output, in ps, as in
*Port timing*):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  124.0 / --     84.0 / --      65.3 / --
``dfe_rst_n``   input      dfe_clk   112.7 / --     75.2 / --      58.0 / --
``ring_in_*``   input      ring_clk  -96.3 / 184.0  -80.1 / 139.6  -65.3 / 113.2
``ring_rst_n``  input      ring_clk  86.6 / --      57.6 / --      44.7 / --
``scan_en``     input      core_clk  839.4 / --     569.7 / --     422.9 / --
``scan_en``     input      dfe_clk   481.7 / --     330.3 / --     243.5 / --
``scan_en``     input      ring_clk  399.1 / --     267.2 / --     192.9 / --
``scan_in``     input      core_clk  -79.0 / 205.2  -64.3 / 153.0  -56.0 / 125.4
``scan_in``     input      dfe_clk   -79.6 / 168.6  -70.5 / 131.6  -66.4 / 112.0
``scan_in``     input      ring_clk  -93.7 / 167.7  -77.3 / 130.6  -65.9 / 107.9
``tx_*``        input      dfe_clk   -73.1 / 187.3  -66.9 / 141.7  -59.2 / 118.2
``ring_out_*``  output     ring_clk  456.1 / 371.9  316.0 / 263.2  235.8 / 199.6
``rx_*``        output     dfe_clk   450.7 / 349.4  316.3 / 250.4  240.5 / 193.7
``scan_out``    output     core_clk  588.4 / 428.8  414.5 / 301.2  318.9 / 229.3
``scan_out``    output     dfe_clk   583.8 / 496.1  406.7 / 352.9  308.6 / 268.1
``scan_out``    output     ring_clk  501.4 / 429.9  348.8 / 301.9  262.3 / 226.8
==============  =========  ========  =============  =============  =============

Each model is within 3 ps of the block's own timing (``make s2_views``). The
shift mode's figures are in ``build/s2/views/ports/budgets.rst``.

The bumps keep release 1.2's places from the die's southwest corner
(``VDD`` pads at x = 25, 75, 125 and 175 um and y = 15, 65 and 115 um,
``VSS`` pads at the same x and y = 40 and 90 um, where the pad lies over the
block). The ``VSS`` pad at (75, 90) um now lands on three more M9 straps of
the wider upper leg. Sign-off's static drop with these feed points is 2.11%
on ``VDD``, at ``u_coef_1``, and 1.78% on ``VSS``, at ``u_coef_0``
(release 1.2: 1.72% and 1.71%).

For the second chip you:

- take the derivative's LEF, outline view, GDS, models, netlist, SPEF and
  constraints from ``build/s2/views`` and check the decimator's placement
  against the new notch polygon;
- join ``core_clk`` at x = 92.748 um and the other south pins at their new
  positions, which moved 10.3 um east with the inner corner;
- route ``tx`` to the longer west edge of the upper leg and ``rx`` to the
  shorter east edge of the lower leg;
- place the bumps as above, since the feed points were judged there;
- run scan with the derivative's own chains, which keep their lengths (940
  flip-flops on each ``core_clk`` chain, 941 on chain 7) but not their order.

Power recovery (release 1.5)
----------------------------

Release 1.5 is release 1.2 with a clock gate in front of each of the 15 SRAM
clock pins, enabled only on the edges on which its macro reads or writes
(*Markeb-IMC plan and specification*, section *Power recovery*). It drops into
release 1.1's slot in place of release 1.2. Nothing changes at the ports,
the pins and their order, the outline, the notch and its halo, the power grid
and the bumps: the abstract's size and all 120 of its pin shapes, the supplies'
included, equal release 1.2's. The function at the ports is release 1.2's, cycle for cycle.
Inside, the placement, routing, scan order and every timing figure are its
own. ``make lp1_views`` writes its views to ``build/lp1/views`` with the same
files as ``make views``, the pin order (``imc_pins.cfg``) and the trunk
report with the SRAM gates (``trunk_report.rst``). The figures come from
layout run 52 and whole sign-off run 29.

What changed inside:

- 15 clock gates (``u_sram_gate_<pin>``), each at its macro's clock pin below
  that macro's leaf buffer, with ``scan_en`` as the test enable, so every
  macro takes every edge in shift.
- 15 enable registers, ungated, on the scan chains: nine on ``core_clk`` in
  the scheduler and six on ``dfe_clk`` in the writer and the reader.
- The block has 46,378 standard cells (release 1.2: 46,974), from its own
  synthesis.

For your power budget, at SS with the specification's fixed estimates for
the macros (18.6 mW of the total):

=================================================  ===========  ===========  ========================
load                                               release 1.5  release 1.2  source
=================================================  ===========  ===========  ========================
rated load, the workload's measurement window      55.8 mW      70.8 mW      ``make lp1_power``
half the pairs idle (pairs 0 to 3), its window     41.8 mW      63.4 mW      ``make lp1_power``
the whole workload run (sign-off's figure)         35.3 mW      59.6 mW      whole sign-off runs 30
                                                                             and 25
=================================================  ===========  ===========  ========================

Budget from the window figures. Sign-off's figure averages the whole workload
run, of which about 70% is start-up and configuration with the pipeline idle,
so it understates the rated load. The project's figures come from gate-level
runs of each final netlist with its parasitics at SS, and read sign-off's
figure within 0.03% over the whole run. The gates save 15.0 mW at the rated
load and 21.6 mW with half the pairs idle. Note that these savings rest on the kit's SRAM models, which charge a
clock pin's full energy on every edge, with or without an access. A memory
that gates its own periphery when it is not enabled would save less.

Clock arrivals (earliest early / mean / latest late at the register and
macro clock pins, from an ideal edge at the clock pin, with the 5% cell
derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  209.8 / 254.1 / 288.2  153.1 / 186.6 / 210.7  120.7 / 148.7 / 168.4
``dfe_clk``   210.3 / 229.8 / 248.4  155.2 / 171.3 / 186.5  124.3 / 138.3 / 151.3
``ring_clk``  209.2 / 227.7 / 246.6  152.8 / 166.0 / 179.6  120.0 / 130.2 / 140.6
``scan_clk``  228.8 / 272.9 / 310.9  166.2 / 199.5 / 226.2  129.8 / 157.5 / 178.8
============  =====================  =====================  =====================

The mean ``core_clk`` arrival is 2.7 ps later at SS than release 1.2's
(*Clocks*). Functional mode ports (setup / hold, or latest / earliest clock
to output, in ps, as in *Port timing*):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  129.3 / --     84.7 / --      63.3 / --
``dfe_rst_n``   input      dfe_clk   97.1 / --      66.4 / --      49.1 / --
``ring_in_*``   input      ring_clk  -78.0 / 170.5  -65.3 / 131.3  -54.4 / 105.8
``ring_rst_n``  input      ring_clk  87.0 / --      58.1 / --      44.8 / --
``scan_en``     input      core_clk  803.4 / --     565.0 / --     435.9 / --
``scan_en``     input      dfe_clk   582.2 / --     397.2 / --     301.4 / --
``scan_en``     input      ring_clk  451.7 / --     321.7 / --     248.6 / --
``scan_in``     input      core_clk  -71.3 / 211.1  -64.2 / 152.5  -60.5 / 121.8
``scan_in``     input      dfe_clk   -89.6 / 159.5  -79.6 / 130.7  -71.2 / 113.3
``scan_in``     input      ring_clk  -87.5 / 162.9  -72.5 / 126.6  -62.5 / 104.8
``tx_*``        input      dfe_clk   -64.6 / 174.7  -61.4 / 137.7  -56.5 / 113.6
``ring_out_*``  output     ring_clk  450.3 / 364.8  310.8 / 257.6  231.5 / 195.3
``rx_*``        output     dfe_clk   490.6 / 340.4  341.7 / 245.0  257.6 / 190.7
``scan_out``    output     core_clk  592.2 / 428.2  418.1 / 303.0  321.7 / 232.1
``scan_out``    output     dfe_clk   580.1 / 495.4  407.6 / 354.3  311.9 / 270.5
``scan_out``    output     ring_clk  445.8 / 380.2  311.1 / 267.2  233.7 / 202.2
==============  =========  ========  =============  =============  =============

Each model is within 0.75 ps of the block's own timing (``make lp1_views``).
The shift mode's figures are in ``build/lp1/views/ports/budgets.rst``.

Fed from the same bumps, sign-off's static drop at the new power is 0.95% on
``VDD``, at ``u_coef_1.u_macro``, and 0.97% on ``VSS``, at
``u_ibuf_b0.u_macro`` (release 1.2: 1.72% and 1.71%). The scan chains keep
their ports and domains, with new lengths and order:

=====  ============  ======  ==============
chain  domain        flops   polarity
=====  ============  ======  ==============
0-2    ``core_clk``  941     inverting
3      ``core_clk``  942     not inverting
4-6    ``core_clk``  941     inverting
7      ``core_clk``  942     not inverting
8      ``dfe_clk``   457     inverting
9      ``ring_clk``  290     not inverting
=====  ============  ======  ==============

To take release 1.5 in place of release 1.2 you:

- replace the views with those of ``build/lp1/views``;
- balance the decimator's registers against the clock table above;
- load the new chain lengths into the test program;
- budget 55.8 mW at the rated load and 41.8 mW with half the pairs idle.

Outline and notch
-----------------

The outline is derived from the specification's starting utilization of 53%
and never grows (*Markeb-IMC plan and specification*, section *Floorplan*).
Release 1.1 shrank it from release 1.0's 186.354 by 124.200 um; the pin order
is unchanged. Coordinates are in um from the block's southwest corner.

========================  ========================================================
figure                    value (layout run 21)
========================  ========================================================
bounding box              183.060 by 122.040
outline                   (0, 0), (0, 122.040), (82.404, 122.040), (82.404, 61.020),
                          (183.060, 61.020), (183.060, 0)
notch                     (82.404, 61.020) to (183.060, 122.040), 100.656 by 61.020
inner corner              (82.404, 61.020)
halo                      no cell of the block within 2.052 west or 2.160 south of
                          the notch (placement blockage from (80.352, 58.860))
========================  ========================================================

A LEF macro is a rectangle, so the abstract ``imc.lef`` has the size of the
bounding box. Its obstructions stop at the notch edges, which leaves the notch
free to your router. Your placer still sees a rectangle, so place the
decimator in the notch as a fixed instance and check the placement against
the polygon of ``imc_outline.json``. A check against the LEF reports the two
blocks as overlapping.

Every layer over the notch is free. The final DEF has no wire, via, strap,
pin or cell of the block there, and the GDS has no shape there on any layer
of the platform's map. Wires of the block run up to the notch edges, so keep
each layer's minimum spacing from them. The distances are those of release
1.2's final DEF (layout run 44, which equals run 26), where the ECO's new
wires come closer to the notch on M2, M3 and V3 than release 1.1's did.

=====  =====================================  =====  =====================================
layer  nearest block shape to the notch (um)  layer  nearest block shape to the notch (um)
=====  =====================================  =====  =====================================
M1     2.052                                  V1     2.061
M2     0.036                                  V2     0.036
M3     0.031                                  V3     0.084
M4     0.084                                  V4     0.084
M5     0.073                                  V5     0.108
M6     0.040                                  V6     0.124
M7     0.060                                  V7     2.624
M8     1.000                                  V8     1.486
M9     1.000                                  V9     none on the block
Pad    none on the block
=====  =====================================  =====  =====================================

The DEF of the block blocks every layer over the notch for its own router.
The abstract and the outline view leave those blockages out. The GDS carries
two shapes on layers that are no mask layer. The die polygon lies on 235/0,
and the placement blockage on 31/0 is a box from (80.352, 58.860) to the
northeast corner, which covers the notch. Drop 31/0 when you merge the GDS.

Pins
----

Every signal pin sits on the edge and in the order that the pin order file
(``flow/pins.cfg``) gives. Pins on the west and east edges are on M4, spread
along their leg 1.440 to 1.488 um apart on the track grid, and pins on the
south edge on M5, 0.768 um apart, centred below the inner corner. The position
is the pin's centre along its edge in the final DEF of layout run 21, in y on
the west and east edges and in x on the south edge.

======================  =====  =====  ================================  ==================
port                    edge   order  clock                             position (um)
======================  =====  =====  ================================  ==================
``tx_valid``            west   1      ``dfe_clk``                       65.772
``tx_carrier[0:2]``     west   2      ``dfe_clk``                       67.212 to 70.188
``tx_i[0:15]``          west   3      ``dfe_clk``                       71.628 to 93.756
``tx_q[0:15]``          west   4      ``dfe_clk``                       95.196 to 117.324
``rx_valid``            east   1      ``dfe_clk``                       4.764
``rx_branch[0:1]``      east   2      ``dfe_clk``                       6.252 to 7.788
``rx_i[0:15]``          east   3      ``dfe_clk``                       9.324 to 32.028
``rx_q[0:15]``          east   4      ``dfe_clk``                       33.564 to 56.268
``ring_in_valid``       south  1      ``ring_clk``                      65.484
``ring_in_data[0:7]``   south  2      ``ring_clk``                      66.252 to 71.628
``ring_out_valid``      south  3      ``ring_clk``                      72.396
``ring_out_data[0:7]``  south  4      ``ring_clk``                      73.164 to 78.540
``ring_rst_n``          south  5      asynchronous (ring domain)        79.308
``ring_clk``            south  6      clock                             80.076
``dfe_rst_n``           south  7      asynchronous (dfe domain)         80.844
``dfe_clk``             south  8      clock                             81.612
``core_clk``            south  9      clock                             82.380
``core_rst_n``          south  10     asynchronous (core domain)        83.148
``scan_clk``            south  11     clock                             83.916
``scan_mode``           south  12     static                            84.684
``scan_en``             south  13     ``scan_clk``, static in func      85.452
``scan_in[0:9]``        south  14     the chain's domain, ``scan_clk``  86.220 to 93.132
                                      in shift
``scan_out[0:9]``       south  15     the chain's domain, ``scan_clk``  93.900 to 100.812
                                      in shift
======================  =====  =====  ================================  ==================

Clocks
------

``core_clk``, ``dfe_clk`` and ``ring_clk`` each pass a clock mux
(``imc_clock_mux``, an AO22 cell) right behind their pin. With ``scan_mode``
high all three muxes pass ``scan_clk``. ``dfe_clk`` and ``ring_clk`` are
asynchronous to ``core_clk`` and to each other.

``core_clk`` comes from the root that also clocks the decimator. Balance the
decimator's registers against the mean arrival below, because the port
budgets count from that mean. The spread from the earliest to the latest
arrival is the skew inside the block. The specification allows at most
350 ps from the pin at SS.

The table gives the earliest early arrival, the mean of the flops' midway
arrivals and the latest late arrival at the register and macro clock pins,
from an ideal edge at the clock pin and with the constraints' 5% cell derate
(layout run 26).

============  =======================  =======================  =======================
clock         SS (ps)                  TT (ps)                  FF (ps)
============  =======================  =======================  =======================
``core_clk``  216.1 / 251.4 / 288.3    157.9 / 183.6 / 211.4    124.8 / 145.6 / 169.3
``dfe_clk``   207.9 / 229.3 / 260.7    157.2 / 173.0 / 192.1    126.6 / 140.6 / 154.8
              (latest an estimate)
``ring_clk``  210.6 / 229.3 / 248.2    154.3 / 168.0 / 181.6    121.5 / 132.4 / 143.0
``scan_clk``  227.2 / 270.2 / 310.7    167.4 / 196.7 / 226.7    131.0 / 154.8 / 179.5
============  =======================  =======================  =======================

The latest ``dfe_clk`` arrival at SS is at the read clock of ``u_obuf_0``
(the flow's final clock report), whose pin load comes from the macro's typical
view; the other corners were not traced. With the constraints' BUFx4 driver
on the pin, whole sign-off run 9 reads the mean ``core_clk`` arrival 3.5 ps
later at SS (254.8 ps), 2.1 ps at TT and 1.4 ps at FF.

Port timing
-----------

The constraints (``func.sdc`` and ``shift.sdc``) give each interface an
outside delay, counted from the mean clock arrival at the registers.
Every output is launched by a register and every input lands in a register,
and no port path passes through an SRAM macro. ``rx_valid`` is high every
second ``dfe_clk`` cycle, so no divided clock crosses the boundary.

==============  ============  =====================  ======================
ports           clock         outside delay (max)    load and driver
==============  ============  =====================  ======================
``tx_*``        ``dfe_clk``   0.81 ns input          BUFx4 driver
``rx_*``        ``dfe_clk``   1.02 ns output         4 fF
``ring_*``      ``ring_clk``  9 ns input, 9 ns       BUFx4 driver, 4 fF
                              output
``scan_*``      each chain's  40% of the period      BUFx4 driver, 4 fF
                clock
==============  ============  =====================  ======================

The tables below give what the routed block needs at its pins in each mode
(layout run 26). For an input, setup is how long before the capturing edge
at the block's clock pin the data must arrive (a negative figure is after
that edge), and hold is how long after that edge it must stay. For an output, the
figures are the latest and earliest clock to output from the launching edge
at the clock pin, at 4 fF. Each is the worst of the interface's pins, without
clock uncertainty, and with the 5% cell derate.

Functional mode (setup / hold, or latest / earliest clock to output, in ps):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  131.6 / --     87.3 / --      65.9 / --
``dfe_rst_n``   input      dfe_clk   115.6 / --     76.0 / --      57.7 / --
``ring_in_*``   input      ring_clk  -79.5 / 172.6  -68.4 / 133.5  -56.4 / 110.3
``ring_rst_n``  input      ring_clk  100.2 / --     66.1 / --      50.8 / --
``scan_en``     input      core_clk  773.1 / --     517.5 / --     382.2 / --
``scan_en``     input      dfe_clk   505.0 / --     351.1 / --     267.8 / --
``scan_en``     input      ring_clk  507.9 / --     354.5 / --     267.4 / --
``scan_in``     input      core_clk  -70.9 / 193.2  -63.8 / 141.7  -56.1 / 117.5
``scan_in``     input      dfe_clk   -96.4 / 175.8  -81.1 / 136.5  -72.3 / 115.3
``scan_in``     input      ring_clk  -88.4 / 163.4  -73.7 / 127.8  -63.7 / 106.6
``tx_*``        input      dfe_clk   -59.1 / 164.3  -61.1 / 134.9  -58.3 / 117.1
``ring_out_*``  output     ring_clk  471.1 / 386.4  327.3 / 272.5  245.3 / 206.2
``rx_*``        output     dfe_clk   493.8 / 338.6  346.6 / 244.6  262.5 / 190.3
``scan_out``    output     core_clk  642.1 / 415.6  453.9 / 291.8  348.8 / 221.6
``scan_out``    output     dfe_clk   588.0 / 505.2  418.1 / 362.4  323.1 / 279.0
``scan_out``    output     ring_clk  458.7 / 393.0  321.7 / 276.7  242.6 / 209.7
==============  =========  ========  =============  =============  =============

The three resets and ``scan_en`` are asynchronous in functional mode. Each
is bounded by the period of the domain it reaches, from the pin and with the
clock's latency left out, and has no hold check. Their setup figure is the
path from the pin to the register plus its setup time, which is what the
models state for them. Time them with ``set_max_delay -ignore_clock_latency``
and no hold check.

Shift mode (every port against ``scan_clk``):

==============  =========  ========  ==============  ==============  =============
ports           direction  clock     SS              TT              FF
==============  =========  ========  ==============  ==============  =============
``core_rst_n``  input      scan_clk  -118.5 / 206.0  -96.7 / 157.3   -80.6 / 128.1
``dfe_rst_n``   input      scan_clk  -114.8 / 198.3  -95.2 / 152.0   -79.3 / 124.7
``ring_in_*``   input      scan_clk  -98.7 / 194.9   -81.5 / 148.6   -65.9 / 120.5
``ring_rst_n``  input      scan_clk  -130.7 / 206.9  -102.7 / 157.2  -81.7 / 127.0
``scan_in``     input      scan_clk  -90.1 / 215.6   -77.0 / 156.9   -65.6 / 127.7
``tx_*``        input      scan_clk  -78.3 / 186.7   -74.3 / 150.1   -67.9 / 127.4
``ring_out_*``  output     scan_clk  493.4 / 405.6   342.4 / 285.6   255.5 / 215.7
``rx_*``        output     scan_clk  516.2 / 357.9   361.8 / 257.9   272.8 / 199.9
``scan_out``    output     scan_clk  664.5 / 412.2   469.1 / 289.8   359.1 / 219.2
==============  =========  ========  ==============  ==============  =============

In shift mode ``core_rst_n`` needs the longest hold at FF, where it must stay
stable for 128.1 ps after the ``scan_clk`` edge at the pin (``scan_in``
127.7 ps, ``ring_rst_n`` 127.0 ps). With the shift constraints' minimum input
delay of 0 and the BUFx4 driver, whole sign-off run 13 meets hold on every
input in shift mode at all three corners. Its least hold slack in shift mode
is 5.2 ps at FF, between two flops, so every input has at least that.

Resets
------

Each domain has its own active-low reset pin, which drives only that
domain's two-flop synchronizer. A reset may be asserted alone at any time.
Hold it low for at least ``2W`` cycles of its domain's clock for the effect
to be complete.

==============  ============  ==================  ==========================  ===================================
reset           domain        hold low at least   effect of the reset alone   first transfer after release
==============  ============  ==================  ==========================  ===================================
``core_rst_n``  ``core_clk``  128 cycles          clears the window,          a ring request that reaches the
                                                  pipeline, accumulators and  core after its flag falls, as
                                                  configuration, and ``rx``   earlier requests to core registers
                                                  carries zeros, while the    are refused (``0xC0``)
                                                  coefficient SRAMs keep
                                                  their contents
``dfe_rst_n``   ``dfe_clk``   8 cycles            stops the writer and the    a ``tx`` word at the fourth
                                                  reader and loses the        ``dfe_clk`` edge after the first
                                                  framing, with ``rx_valid``  edge that samples the pin high,
                                                  low, and keeps the          and the first output is sample 0
                                                  configuration
``ring_rst_n``  ``ring_clk``  8 cycles            drops the request frame     a request byte at the fourth
                                                  being received and the      ``ring_clk`` edge after the first
                                                  response being sent, while  edge that samples the pin high
                                                  the core runs on
==============  ============  ==================  ==========================  ===================================

The details of each effect are in the *Markeb-IMC plan and specification*
(*Resets*) and the first transfers in the *Markeb-IMC interface
specification* (*First transfers after a reset*).

Scan
----

Shift mode needs ``scan_mode`` and ``scan_en`` high. ``scan_clk`` then clocks
every chain through the three clock muxes, on its rising edge, and every
regional clock gate is held open by its test enable. Each chain holds the
flops of one functional domain, from ``scan_in[i]`` to ``scan_out[i]``. The
scan flops have only an inverting output, so a chain of odd length inverts.
The lengths come from the scan check (``make eco1_checks``) on the netlist of
layout run 26, which also shifted a pattern through every chain in the
simulator and passed. ECO 1 added two flops to each ``core_clk`` chain, each
before the flop of that chain nearest to it, so the chains stay balanced.

=====  ============  ======  ==============
chain  domain        flops   polarity
=====  ============  ======  ==============
0      ``core_clk``  940     not inverting
1      ``core_clk``  940     not inverting
2      ``core_clk``  940     not inverting
3      ``core_clk``  940     not inverting
4      ``core_clk``  940     not inverting
5      ``core_clk``  940     not inverting
6      ``core_clk``  940     not inverting
7      ``core_clk``  941     inverting
8      ``dfe_clk``   451     inverting
9      ``ring_clk``  290     not inverting
=====  ============  ======  ==============

Power
-----

The block has two supplies, ``VDD`` and ``VSS``. Their pins are the M9
straps of the mesh, 1.6 um wide at a pitch of 5.4 um, and M8 and M9 carry no
signals. The block expects the chip's bumps over it as the table gives, 16 um
pads on a 50 um grid for each rail. The two rails are offset by 25 um in y,
and the ``VDD`` row at y = 115 lies over the input macro row. Bumps of this grid that
fall over the notch belong to the decimator and do not feed the block. The
``VSS`` bump at (75, 90) overhangs the upper leg's east edge and covers two of
its M9 straps; every other bump covers three.

======  ================================================================
rail    bump centres over the block (um)
======  ================================================================
VDD     (25, 15), (75, 15), (125, 15), (175, 15), (25, 65), (75, 65),
        (25, 115), (75, 115)
VSS     (25, 40), (75, 40), (125, 40), (175, 40), (25, 90), (75, 90)
======  ================================================================

The specification allows a static drop of 3% on each rail, and the plan
keeps 2.5% of it for the block. Fed from these bumps, the block drops the
figures below at SS with a 0.63 V supply (whole sign-off run 9). Both are
estimates, because the macros draw 52.0 mW of the 59.5 mW in total and their
power comes from typical views. Your grid up to the bump pads may take the
rest of the 3%, which is 1.28% on VDD and 1.28% on VSS.

======  ==================  ============================================
rail    static drop         worst node
======  ==================  ============================================
VDD     1.71% (10.8 mV)     ``u_coef_1.u_macro`` at (109.690, 38.640)
VSS     1.71% (10.8 mV)     ``u_coef_0.u_macro`` at (109.690, 20.304)
======  ==================  ============================================

Clock trunk
-----------

``core_clk`` drives a planned trunk from its clock mux to 25 regional clock
gates and to the ungated taps. The trunk report (``make trunk_report``) of
layout run 21 gives, at SS with the derates of the functional constraints:

====================================================  ====================  ============
figure                                                layout run 21         limit
====================================================  ====================  ============
gate clock arrivals, late latest less early earliest  18.7 ps               25 ps
gate clock arrivals, late only                        8.3 ps                none
``core_clk`` flip-flops behind a clock gate           91.2% (6846 of 7505)  at least 90%
SRAM clock pins on an ungated leaf buffer             15 of 15              all
====================================================  ====================  ============

Each SRAM clock pin hangs on its own BUFx4f leaf buffer of an ungated tap:

=================  ====  ============  ====================================
macro              pin   clock         driver
=================  ====  ============  ====================================
``u_coef_0``       clk   ``core_clk``  ``clk_pad3100``
``u_coef_1``       clk   ``core_clk``  ``clk_pad3092``
``u_coef_2``       clk   ``core_clk``  ``clk_pad3084``
``u_ibuf_a0``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_a0_u_macro_wclk2987``
``u_ibuf_a0``      rclk  ``core_clk``  ``clk_pad3076``
``u_ibuf_a1``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_a1_u_macro_wclk2986``
``u_ibuf_a1``      rclk  ``core_clk``  ``clk_pad3070``
``u_ibuf_b0``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_b0_u_macro_wclk2985``
``u_ibuf_b0``      rclk  ``core_clk``  ``clk_pad3064``
``u_ibuf_b1``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_b1_u_macro_wclk2984``
``u_ibuf_b1``      rclk  ``core_clk``  ``clk_pad3058``
``u_obuf_0``       wclk  ``core_clk``  ``clk_pad3108``
``u_obuf_0``       rclk  ``dfe_clk``   ``clk_macro_u_obuf_0_u_macro_rclk2983``
``u_obuf_1``       wclk  ``core_clk``  ``clk_pad3116``
``u_obuf_1``       rclk  ``dfe_clk``   ``clk_macro_u_obuf_1_u_macro_rclk2982``
=================  ====  ============  ====================================

Gate enable registers
~~~~~~~~~~~~~~~~~~~~~

Each regional gate's enable is registered in the scheduler. Every enable
comes from a ``u_scheduler.en_*`` register through one INVx1 to the ENA pin
of its gate, because those scan flops have only an inverting output (QN).
No exception of the constraints touches these paths, and the timer checks
them with the setup and hold arcs of the ICG cell. Setup is timed at SS and
hold at FF, on the final parasitics and with propagated clocks. The capture
clock is the arrival at the gate's own clock pin, from the ``core_clk``
port. The worst of the 25 enables in layout run 21, in ps:

=============  =================================  ===================================  ===========  =====  =============
check          gate                               enable register                      inverter     slack  capture clock
=============  =================================  ===================================  ===========  =====  =============
setup at SS    ``u_fir.u_gate_fir.u_icg``         ``u_scheduler.en_fir$_DFF_P_``       ``_46880_``  534.5  119.4 (early)
hold at FF     ``u_fir.u_gate_state[9].u_icg``    ``u_scheduler.en_state[9]$_DFF_P_``  ``_46890_``  116.8  86.2 (late)
=============  =================================  ===================================  ===========  =====  =============

The trunk report (``make trunk_report``) lists every gate with its enable
register, inverter, slacks and capture clocks in a table of 25 rows.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/`` and checks them. None is committed. The routed database is
ECO 1's ``build/eco1/pnr/final.odb``, which ``make eco1_layout`` rebuilds on
release 1.1's ``build/pnr/final.odb``. To take the views from another routed
database, give its folder, for example ``make views VIEWS_PNR=build/pnr`` for
release 1.1 or ``VIEWS_PNR=/path/to/pnr`` for a finished run elsewhere, which
make only reads. The views of layout run 26 were built from that run's final
database, whose DEF is the one that whole sign-off run 13 read.

=================================  ==================================================
view                               content
=================================  ==================================================
``imc.lef``                        abstract, the bounding box with the notch free of
                                   obstructions on every layer
``imc_outline.json``               the L shape with the outline polygon, notch
                                   corners and halo, and for every layer the shapes
                                   over the notch and the nearest one
``imc_func_SS.lib``, ``_TT``,      timing models of the functional mode, one corner
``_FF``                            each
``imc_shift_SS.lib``, ``_TT``,     timing models of shift mode, one corner each
``_FF``
``imc.spef``                       parasitics of the routed block, the same for every
                                   corner
``imc.v``                          final netlist
``imc.gds``                        GDS
``imc.odb``, ``imc.def``           the routed database and its DEF
``func.sdc``, ``shift.sdc``        constraints of each mode
``ports/``                         the port timing of the routed block and its
                                   comparison with each model
=================================  ==================================================

The parasitics come from OpenROAD's extractor with the platform's rules and
cut resistances, which sign-off uses too. On layout run 21 the SPEF equals
sign-off's (whole run 9) line for line, apart from the date in its header. The router's own extraction reads 11% more net
capacitance, and models written on it were 4 to 18 ps off.

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

Load exactly one model of each mode for each corner you time. Each was
written in a session with only that corner's libraries, and its nominal
voltage and temperature are that corner's. The library is named
``imc_<mode>_<corner>`` and the cell ``imc``.

- The models were written without a driving cell, so no arc counts the
  driver of the clock or data pins. Your timer adds the real driver.
- The setup and hold arcs carry the 5% derate of the block's constraints.
  The clock-to-output and clock-tree arcs carry none, so derate the ``imc``
  instance as those constraints do (late 1.05, early 0.95), or these arcs
  are 5% off.
- No arc includes clock uncertainty. Your constraints add your own.
- The functional model's setup arcs on ``core_rst_n``, ``dfe_rst_n``,
  ``ring_rst_n`` and ``scan_en`` state the path-delay budget with the clock's
  latency left out (see *Port timing*). The model writer had subtracted that
  latency, which made those arcs 213 to 220 ps too loose at SS on layout
  run 20, so the views write the measured budgets into them.
- The shift model holds ``scan_mode`` and ``scan_en`` at 1. Its arcs relate
  to ``scan_clk`` only, and the functional clock pins carry none.
- The models state the ports only. The clock-to-clock exceptions of the
  functional constraints bind paths inside the block and are left out.

Models against the block
~~~~~~~~~~~~~~~~~~~~~~~~

For each mode and corner, ``make views`` times the routed block port by port
on the same constraints and SPEF, in a session of its own, and compares
every figure with the model's. The figures are the setup and hold of each
input against each clock, the latest and earliest clock to output of each
output at 4 fF, and the earliest and latest insertion of each clock. A
figure more than 3 ps off, or a model arc that the block does not time,
fails the views. The worst differences on layout run 26, model less block,
in ps:

==========  =======  =====  =====  ================  ================  =========  =========
model       figures  setup  hold   clock to output,  clock to output,  insertion  insertion
                                   latest            earliest          latest     earliest
==========  =======  =====  =====  ================  ================  =========  =========
func, SS    230      +0.01  +0.00  +0.59             -0.04             -0.01      +0.00
func, TT    230      +0.00  +0.00  +0.68             -0.03             +0.01      -0.00
func, FF    230      +0.00  +0.00  +0.61             -0.05             +0.00      -0.01
shift, SS   226      -0.01  +0.00  +0.70             -0.07             +0.00      +0.00
shift, TT   226      +0.01  +0.00  +0.35             -0.03             -0.01      -0.00
shift, FF   226      -0.01  +0.00  +0.49             -0.06             -0.00      +0.00
==========  =======  =====  =====  ================  ================  =========  =========

The only differences above 0.1 ps are on the latest clock to output, where
the model is up to 0.70 ps late (``scan_out[2]`` in shift mode at SS). The
model's load index steps from the pin's own 0.08 fF to 5.76 fF, and its
interpolation to 4 fF reads slightly high. The tables of every figure are in
``build/views/ports/``.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views`` ends with the view check (``scripts/check_views.py``). It
requires every view to be present and to parse, the ports of the netlist,
LEF, DEF, SPEF and each model to agree, both modes at all three corners, one
corner's nominal conditions in each model with its clock to output falling
from SS to TT to FF, sane arcs for every port and clock, and an outline view
that matches the DEF. ``make check_views_bad`` gives it an outline view whose
notch starts at the halo's corner, and it must fail on the outline alone.
``make compare_ports_bad`` compares the functional SS model as written,
before its budget arcs, with the block, and it must fail on the six
path-delay arcs alone. Both pass on layout run 21.

Markeb-IMC integration notes
============================

``imc`` is one flat hard block of ASAP7 cells and nine SRAM macros, run at
1.0 GHz. Its outline is an L that wraps around the receive decimator, which
takes the notch at the northeast corner, and the two blocks share one
``core_clk`` root. These notes give you what you need to place the block,
join its pins, clocks and supplies, and time it in the radio unit.

The hand-off design is release 1.2, which is release 1.1's RTL with ECO 1,
the ring mend and the swap index mend (see *ECO 1* and *Ring requests around
a reset* below). It is synthesized and laid out anew in release 1.1's slot
with release 1.1's stage scripts, so the outline, notch, pins and pin order,
power grid, bumps and clock trunk are release 1.1's, while the placement,
routing, cells, scan chains and every timing figure are its own. Every figure
names its source. Figures of release 1.2 come from layout run 75, from
``make views`` on its final database at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C), and from whole sign-off run 49. Figures of release 1.1 come from layout
run 58, whose final DEF equals the one it was signed off with, and from whole
sign-off run 39. Figures that rest on the SRAM macros' typical-only views are
marked as estimates.

Whole sign-off runs 49, 50 and 51 printed SIGNOFF PASS for release 1.2, the
1.1 GHz grade and the second slot, as run 39 did for release 1.1. Run 52
printed SIGNOFF OPEN for release 1.5. Its one open item is the power goal,
55.71 mW against 50.0 mW (see *Power recovery (release 1.5)*), which is
listed as pending, and every other check passed. Sign-off now takes power,
and the static drop at that power, over the workload run's measurement
window at the rated load (45,083.8 to 49,250.5 ns of the run).

Every project check passed on release 1.2, the grade, the second slot and
release 1.5 in layout runs 75 to 78, and on all five databases in the
release run of this state (layout runs 79 to 83). The flow now times its
final hold ends in the open timer that sign-off uses, so the comparison of
its hold figures with sign-off's passes on every database with a difference
of 0.00 ps. It used to fail on release 1.2, release 1.5 and the
second slot because of the layout tool's timer. That timer loads the driver
of each SRAM clock pin with 23.1 fF of effective capacitance where OpenSTA
takes 25.2 fF, so its capture clock at the macros came about 0.85 ps early at
FF. At the second slot's port ends it also took a different reference
register for the port budgets, which moved those ends by 1.49 ps. The hold
repairs still run in the layout tool, whose view reads the SRAM inputs up to
about 1 ps better than sign-off, inside their 5 ps hold margin.

ECO 1
-----

ECO 1 changes the core scheduler alone, so that a stream can issue every
admitted index of its window and a dfe restart runs without a hold (*Markeb-IMC
plan and specification*, section *ECO 1: every admitted index issues*). It
was first built as an ECO on release 1.1's database. Release 1.2 now carries
ECO 1, the ring mend and the swap index mend in its RTL and is synthesized
and laid out as a block of its own, on release 1.1's outline with release
1.1's stage scripts and its own settings (``flow/settings_eco1.tcl``).
Nothing changes at the ports. For integration it means:

- The same outline, notch, pins and pin order, power grid, bumps and clock
  trunk as release 1.1. Every signal pin of the final DEF of layout run 75
  lies where release 1.1's lies, and the power straps from M2 to M9 are the
  same.
- Its own placement, routing and cells. The block has 45,885 standard cells
  and 8,260 registers (release 1.1: 46,317 and 8,246).
- Its own scan order and chain lengths. The ``core_clk`` chains hold 940
  flip-flops, 941 on chains 3 and 7, and the ``ring_clk`` chain 287
  (release 1.1: 938, 939 on chain 7, and 290), so chains 3 and 9 change
  their polarity (see *Scan*).
- Its own timing. The clock arrivals, port budgets and models are new
  (*Clocks*, *Port timing*), and views written from an earlier database of
  release 1.2 do not match this block. Replace all of them.

Ring requests around a reset
----------------------------

Every build that ships (release 1.2, the 1.1 GHz grade, the second slot and
release 1.5) carries a further change of the RTL that settles who answers a
ring request when a reset meets it (*Markeb-IMC plan and specification*,
section *Ring requests around a reset*). The responses now follow the rule of
the *Markeb-IMC interface specification*, section *Register ring*, and its
row in *Conflicts* for a ``COMMIT`` at a core reset:

- The ring node answers a staging register access and an unknown operation
  itself, and passes every other request to the core.
- The core answers each request it is sent exactly once. A request carried
  out is answered with its own code, and a request that met the core's flag
  or a core reset first is answered ``0xC0`` with nothing done.
- A ``COMMIT`` is carried out whole or not at all. Once its write has begun
  it completes, through a core reset too, and is answered ``0x81``.
- A ``ring_rst_n`` still drops the response of the outstanding request.

Your host therefore no longer sees a lost response after a short
``dfe_rst_n`` restart, a ``0xC0`` for a write that was carried out, or a torn
coefficient entry after a core reset. A ``0xC0`` always means that nothing
was done, so the request can be sent again. Every response still begins
within 40 ``ring_clk`` cycles of its request's last byte, except for a write
held by a swap in progress.

The same builds also mend the swap index. When a ``dfe_rst_n`` restart
discards the window before the swap's first index is admitted, the swap takes
effect at the new run's first index and ``SWAP_INDEX`` reads 0, where it used
to keep the discarded index (*Markeb-IMC interface specification*, section
*Swap*). Neither change touches the pins, the pin order, the outline or the
power grid, and release 1.1 carries neither.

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
clock. The figures come from layout run 76 and whole sign-off run 50. For
integration it means:

- The placement, routing and cells differ from release 1.2, because the grade
  is synthesized and laid out again. It has 45,891 standard cells, 3,709 of
  them SLVT (8.1%), and its fill has SLVT filler cells beside the RVT and LVT
  ones.
- The ``core_clk`` chains hold 940 flip-flops, 941 on chains 3 and 7, the
  ``dfe_clk`` chain 451 and the ``ring_clk`` chain 287, as in release 1.2,
  but the order of the flops along each chain differs.
- The constraints of ``func.sdc`` that follow from the core period change
  with it: the crossings to and from ``core_clk``, ``core_rst_n`` and
  ``scan_en`` are bounded by 909 ps, and the core chains' scan ports take
  363.6 ps outside. ``dfe_clk``, ``ring_clk``, their ports and the shift mode
  are unchanged.
- Sign-off's power at the grade's rated load is 74.4 mW, and its static drop
  1.91% on ``VDD``, at ``u_coef_1.u_macro``, and 1.99% on ``VSS``, at
  ``u_coef_0.u_macro``.

Clock arrivals of the grade (earliest early / mean / latest late at the
register and macro clock pins, with the 5% cell derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  212.3 / 252.1 / 289.1  154.4 / 185.3 / 212.3  121.5 / 148.1 / 169.2
``dfe_clk``   202.2 / 220.8 / 239.8  149.5 / 164.6 / 179.5  119.3 / 132.6 / 145.3
``ring_clk``  215.6 / 235.4 / 255.5  157.5 / 172.2 / 186.9  124.1 / 135.7 / 147.3
``scan_clk``  221.2 / 270.3 / 311.3  162.6 / 197.8 / 227.4  128.8 / 156.6 / 179.3
============  =====================  =====================  =====================

The earliest ``core_clk`` arrival is at the clock pin of ``u_coef_2`` at every
corner, so it is an estimate.

Functional mode ports of the grade (setup / hold, or latest / earliest clock
to output, in ps, as in *Port timing*):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  111.9 / --     73.8 / --      56.3 / --
``dfe_rst_n``   input      dfe_clk   95.9 / --      64.4 / --      47.9 / --
``ring_in_*``   input      ring_clk  -78.6 / 187.8  -68.8 / 140.9  -58.6 / 113.2
``ring_rst_n``  input      ring_clk  104.9 / --     69.9 / --      52.5 / --
``scan_en``     input      core_clk  683.3 / --     465.3 / --     350.0 / --
``scan_en``     input      dfe_clk   405.7 / --     289.0 / --     222.1 / --
``scan_en``     input      ring_clk  424.2 / --     304.4 / --     234.6 / --
``scan_in``     input      core_clk  -8.3 / 205.4   -27.1 / 149.4  -37.8 / 119.2
``scan_in``     input      dfe_clk   -88.3 / 157.6  -73.5 / 124.4  -64.5 / 104.8
``scan_in``     input      ring_clk  -88.0 / 164.2  -73.6 / 128.2  -64.0 / 106.9
``tx_*``        input      dfe_clk   -75.3 / 177.3  -66.7 / 134.3  -60.4 / 112.2
``ring_out_*``  output     ring_clk  524.0 / 386.4  359.9 / 274.2  265.9 / 208.7
``rx_*``        output     dfe_clk   442.8 / 329.6  309.4 / 236.5  234.6 / 183.4
``scan_out``    output     core_clk  663.9 / 415.8  473.6 / 294.5  363.1 / 226.0
``scan_out``    output     dfe_clk   633.6 / 539.5  441.3 / 381.8  334.1 / 289.2
``scan_out``    output     ring_clk  464.3 / 398.6  326.1 / 280.4  246.2 / 212.9
==============  =========  ========  =============  =============  =============

The ``rx_*`` outputs of the grade settle 96 ps earlier at SS than those of
release 1.2 (442.8 ps after the edge, against 539.1 ps), and sign-off
run 50 meets the 1.02 ns outside delay with them. The grade's port budgets
and models are checked as release 1.2's are (``make g1_views``), and each
model is within 0.85 ps of the block's own timing. The shift mode's figures
are in ``build/g1/views/ports/budgets.rst``.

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
them only for the second slot. The figures come from layout run 77 and whole
sign-off run 51.

========================  ========================================================
figure                    value (layout run 77)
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
are 2.052 um on M1, 0.045 um on M2, 0.040 um on M3, 0.079 um on M4, 0.076 um
on M5, 0.088 um on M6, 0.132 um on M7, 1.864 um on M8 and 1.000 um on M9.

The pins keep their edges and order. What moves for you:

======================  =====  ====================================================
ports                   edge   position (um)
======================  =====  ====================================================
``tx_valid``            west   54.396
``tx_carrier[0:2]``     west   56.220 to 59.916
``tx_i[0:15]``          west   61.740 to 89.340
``tx_q[0:15]``          west   91.164 to 118.764, 1.84 um apart on average
                               (release 1.2: 1.48)
``rx_valid``            east   4.572
``rx_branch[0:1]``      east   5.772 to 6.972
``rx_i[0:15]``          east   8.124 to 25.932
``rx_q[0:15]``          east   27.084 to 44.892, 1.19 um apart on average
                               (release 1.2: 1.51)
south pins              south  75.756 (``ring_in_valid``) to 111.180 (``scan_out[9]``),
                               0.672 to 0.864 um apart (most 0.768), in release
                               1.2's order
``core_clk``            south  92.748 (release 1.2: 82.380)
======================  =====  ====================================================

Clock arrivals (earliest early / mean / latest late at the register and
macro clock pins, from an ideal edge at the clock pin, with the 5% cell
derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  228.6 / 262.6 / 302.2  166.6 / 193.2 / 224.4  131.4 / 154.2 / 180.1
``dfe_clk``   215.6 / 235.5 / 265.7  159.9 / 174.8 / 193.9  127.6 / 139.9 / 155.1
``ring_clk``  222.2 / 241.6 / 260.9  162.1 / 176.3 / 190.3  127.1 / 138.4 / 149.4
``scan_clk``  234.9 / 281.2 / 324.7  173.2 / 205.9 / 239.7  136.7 / 162.8 / 190.4
============  =====================  =====================  =====================

The earliest ``core_clk`` arrival at SS (the clock pin of ``u_coef_0``) and
the latest ``dfe_clk`` arrival at SS and TT (the read clock of ``u_obuf_0``)
are estimates. The mean ``core_clk`` arrival is 4.2 ps later at SS than
release 1.2's, so balance the decimator's registers against this table.
Functional mode ports (setup / hold, or latest / earliest clock to output, in
ps, as in *Port timing*):

==============  =========  ========  ==============  =============  =============
ports           direction  clock     SS              TT             FF
==============  =========  ========  ==============  =============  =============
``core_rst_n``  input      core_clk  131.5 / --      87.5 / --      65.3 / --
``dfe_rst_n``   input      dfe_clk   98.4 / --       70.0 / --      55.4 / --
``ring_in_*``   input      ring_clk  -87.0 / 187.7   -72.7 / 141.2  -60.6 / 113.1
``ring_rst_n``  input      ring_clk  99.1 / --       66.0 / --      50.3 / --
``scan_en``     input      core_clk  855.9 / --      580.9 / --     436.0 / --
``scan_en``     input      dfe_clk   447.9 / --      314.5 / --     239.8 / --
``scan_en``     input      ring_clk  409.2 / --      275.2 / --     204.8 / --
``scan_in``     input      core_clk  -91.4 / 205.6   -74.9 / 153.1  -67.9 / 125.1
``scan_in``     input      dfe_clk   -69.1 / 160.6   -63.6 / 125.5  -61.5 / 107.0
``scan_in``     input      ring_clk  -103.1 / 176.5  -85.0 / 137.1  -71.4 / 113.6
``tx_*``        input      dfe_clk   -82.6 / 195.3   -71.3 / 144.4  -61.3 / 117.5
``ring_out_*``  output     ring_clk  484.7 / 381.7   335.6 / 269.4  250.3 / 204.3
``rx_*``        output     dfe_clk   536.2 / 347.3   372.0 / 249.0  277.6 / 192.4
``scan_out``    output     core_clk  612.8 / 431.9   443.1 / 303.1  345.0 / 229.8
``scan_out``    output     dfe_clk   576.7 / 490.3   405.9 / 351.3  309.6 / 268.8
``scan_out``    output     ring_clk  512.6 / 439.7   358.6 / 311.6  271.9 / 235.9
==============  =========  ========  ==============  =============  =============

Each model is within 0.77 ps of the block's own timing (``make s2_views``).
The shift mode's figures are in ``build/s2/views/ports/budgets.rst``.

The bumps keep release 1.2's places from the die's southwest corner
(``VDD`` pads at x = 25, 75, 125 and 175 um and y = 15, 65 and 115 um,
``VSS`` pads at the same x and y = 40 and 90 um, where the pad lies over the
block). The ``VSS`` pad at (75, 90) um covers three M9 straps of the wider
upper leg, where release 1.2's covers two. Sign-off's power at the rated
load is 70.7 mW, and its static drop with these feed points is 2.21% on
``VDD``, at ``u_coef_1.u_macro``, and 1.91% on ``VSS``, at
``u_coef_0.u_macro`` (release 1.2: 1.80% and 1.87%).

For the second chip you:

- take the derivative's LEF, outline view, GDS, models, netlist, SPEF and
  constraints from ``build/s2/views`` and check the decimator's placement
  against the new notch polygon;
- join ``core_clk`` at x = 92.748 um and the other south pins at their new
  positions, which moved about 10.3 um east with the inner corner;
- route ``tx`` to the longer west edge of the upper leg and ``rx`` to the
  shorter east edge of the lower leg;
- place the bumps as above, since the feed points were judged there;
- run scan with the derivative's own chains, which have release 1.2's
  lengths (940 flip-flops on each ``core_clk`` chain but 941 on chains 3
  and 7, 451 on chain 8 and 287 on chain 9) but not its order.

Power recovery (release 1.5)
----------------------------

Release 1.5 is release 1.2 with a clock gate in front of each of the 15 SRAM
clock pins, enabled only on the edges on which its macro reads or writes
(*Markeb-IMC plan and specification*, section *Power recovery*). It drops into
release 1.1's slot in place of release 1.2. Nothing changes at the ports,
the pins and their order, the outline, the notch and its halo, the power grid
and the bumps. The abstract has release 1.2's size, and all 120 of its pins,
the supplies' included, have release 1.2's shapes. The function at the ports
is release 1.2's, cycle for cycle. Inside, the placement, routing, scan order
and every timing figure are its own. ``make lp1_views`` writes its views to
``build/lp1/views`` with the same files as ``make views``, the pin order
(``imc_pins.cfg``) and the trunk report with the SRAM gates
(``trunk_report.rst``). The figures come from layout run 78 and whole
sign-off run 52.

What changed inside:

- 15 clock gates (``u_sram_gate_<pin>``), each at its macro's clock pin below
  that macro's leaf buffer, with ``scan_en`` as the test enable, so every
  macro takes every edge in shift.
- 15 enable registers, ungated, on the scan chains: nine on ``core_clk`` in
  the scheduler and six on ``dfe_clk`` in the writer and the reader.
- The block has 45,732 standard cells (release 1.2: 45,885), from its own
  synthesis.

Sign-off's power is taken over the workload run's measurement window at the
rated load, so its figures are the ones to budget. At SS, with the
specification's fixed estimates for the macros (18.6 mW of the total), in
mW:

======================  ===========  ===========
kind                    release 1.5  release 1.2
======================  ===========  ===========
macros                  37.14        52.06
clock network           2.34         2.34
sequential              7.02         7.00
combinational           9.20         9.13
total                   55.71        70.53
======================  ===========  ===========

The figures come from whole sign-off runs 52 and 49. The gates save 14.8 mW
at the rated load. The macros draw 14.9 mW less, and the rest of the block
0.1 mW more. Release 1.5 misses the specification's goal of 50.0 mW at the
rated load by 5.7 mW, and that goal stays open. With half the pairs idle, the
project's gate-level run of each final netlist (``make lp1_power``, within
0.1% of sign-off at the rated load) reads 41.8 mW for release 1.5 and 63.3 mW
for release 1.2 over the same window. Note that the saving rests on the kit's
SRAM models, which charge a clock pin's full energy on every edge, with or
without an access. A memory that gates its own periphery when it is not
enabled would save less.

Clock arrivals (earliest early / mean / latest late at the register and
macro clock pins, from an ideal edge at the clock pin, with the 5% cell
derate, ps):

============  =====================  =====================  =====================
clock         SS                     TT                     FF
============  =====================  =====================  =====================
``core_clk``  223.2 / 257.9 / 291.1  161.8 / 189.5 / 212.4  126.0 / 151.1 / 169.6
``dfe_clk``   215.2 / 237.3 / 258.0  160.1 / 178.1 / 193.3  129.6 / 144.9 / 157.6
``ring_clk``  210.5 / 229.1 / 247.7  153.5 / 166.9 / 180.2  120.5 / 130.8 / 141.1
``scan_clk``  229.6 / 276.5 / 313.6  166.6 / 202.3 / 227.7  129.9 / 160.0 / 179.9
============  =====================  =====================  =====================

The earliest ``core_clk`` arrival at TT and FF (the clock pin of
``u_coef_0``) and the latest ``dfe_clk`` arrival at SS (the read clock of
``u_obuf_1``) are estimates. The mean ``core_clk`` arrival is 0.5 ps earlier
at SS than release 1.2's (*Clocks*). Functional mode ports (setup / hold, or
latest / earliest clock to output, in ps, as in *Port timing*):

==============  =========  ========  =============  =============  =============
ports           direction  clock     SS             TT             FF
==============  =========  ========  =============  =============  =============
``core_rst_n``  input      core_clk  117.8 / --     79.0 / --      58.8 / --
``dfe_rst_n``   input      dfe_clk   107.7 / --     71.8 / --      54.9 / --
``ring_in_*``   input      ring_clk  -74.8 / 175.7  -64.5 / 134.8  -54.2 / 108.0
``ring_rst_n``  input      ring_clk  80.2 / --      53.5 / --      40.7 / --
``scan_en``     input      core_clk  766.1 / --     527.8 / --     392.7 / --
``scan_en``     input      dfe_clk   423.1 / --     289.0 / --     216.9 / --
``scan_en``     input      ring_clk  343.9 / --     234.6 / --     174.1 / --
``scan_in``     input      core_clk  -72.5 / 200.7  -66.2 / 149.5  -61.8 / 122.6
``scan_in``     input      dfe_clk   -95.5 / 165.3  -81.8 / 132.4  -72.4 / 114.5
``scan_in``     input      ring_clk  -90.3 / 164.8  -75.3 / 127.9  -63.8 / 105.7
``tx_*``        input      dfe_clk   -83.2 / 192.5  -73.8 / 147.9  -67.9 / 123.3
``ring_out_*``  output     ring_clk  468.8 / 361.1  324.2 / 254.6  241.7 / 193.4
``rx_*``        output     dfe_clk   511.6 / 345.2  355.6 / 249.4  268.6 / 195.2
``scan_out``    output     core_clk  608.8 / 432.8  429.9 / 306.0  331.4 / 234.0
``scan_out``    output     dfe_clk   593.5 / 504.3  418.1 / 362.9  321.9 / 278.8
``scan_out``    output     ring_clk  453.3 / 388.4  316.7 / 272.6  237.8 / 206.0
==============  =========  ========  =============  =============  =============

Each model is within 0.76 ps of the block's own timing (``make lp1_views``).
The shift mode's figures are in ``build/lp1/views/ports/budgets.rst``.

Fed from the same bumps, sign-off's static drop at the rated load is 1.66%
on ``VDD``, at ``u_coef_1.u_macro``, and 1.75% on ``VSS``, at
``u_coef_0.u_macro`` (release 1.2: 1.80% and 1.87%). The scan chains keep
their ports and domains, with new lengths and order:

=============  ============  ======  ==============
chain          domain        flops   polarity
=============  ============  ======  ==============
0, 1, 3, 4, 6  ``core_clk``  941     inverting
2, 5, 7        ``core_clk``  942     not inverting
8              ``dfe_clk``   457     inverting
9              ``ring_clk``  287     inverting
=============  ============  ======  ==============

To take release 1.5 in place of release 1.2 you:

- replace the views with those of ``build/lp1/views``;
- balance the decimator's registers against the clock table above;
- load the new chain lengths into the test program;
- budget 55.7 mW at the rated load.

Outline and notch
-----------------

The outline is derived from the specification's starting utilization of 53%
and never grows (*Markeb-IMC plan and specification*, section *Floorplan*).
Release 1.1 shrank it from release 1.0's 186.354 by 124.200 um, and the pin
order stayed as it was. Release 1.2 keeps release 1.1's outline. Coordinates
are in um from the block's southwest corner.

========================  ========================================================
figure                    value (layout run 75)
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
1.2's final DEF (layout run 75), as its outline view gives them.

=====  =====================================  =====  =====================================
layer  nearest block shape to the notch (um)  layer  nearest block shape to the notch (um)
=====  =====================================  =====  =====================================
M1     2.052                                  V1     2.061
M2     0.036                                  V2     0.036
M3     0.031                                  V3     0.084
M4     0.084                                  V4     0.084
M5     0.073                                  V5     0.085
M6     0.078                                  V6     0.124
M7     0.113                                  V7     2.624
M8     1.000                                  V8     1.486
M9     1.000                                  V9     none on the block
Pad    none on the block
=====  =====================================  =====  =====================================

The outline view draws each wire at its own width: the clock trunk's nets at
their rule's 0.160 um on M6 and M7, every other net at the LEF's width.

The DEF of the block blocks every layer over the notch for its own router.
The abstract and the outline view leave those blockages out. The GDS carries
two shapes on layers that are no mask layer. The die polygon lies on 235/0,
and the placement blockage on 31/0 is a box from (80.352, 58.860) to the
northeast corner, which covers the notch. Drop 31/0 when you merge the GDS.

Pins
----

Every signal pin sits on the edge and in the order that the pin order file
(``flow/pins.cfg``) gives. Pins on the west and east edges are on M4, spread
along their leg 1.440 to 1.536 um apart on the track grid, and pins on the
south edge on M5, 0.768 um apart, centred below the inner corner. The position
is the pin's centre along its edge in the final DEF of layout run 75, in y on
the west and east edges and in x on the south edge. Each pin has the same
position in release 1.1's final DEF (layout run 58).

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
(layout run 75, ``build/views/ports/``).

============  =======================  =======================  =======================
clock         SS (ps)                  TT (ps)                  FF (ps)
============  =======================  =======================  =======================
``core_clk``  220.2 / 258.4 / 294.4    161.0 / 189.4 / 215.6    126.9 / 150.6 / 172.3
``dfe_clk``   216.3 / 238.6 / 265.3    158.9 / 176.2 / 194.7    126.2 / 140.7 / 157.0
              (latest an estimate)
``ring_clk``  219.4 / 238.6 / 257.6    159.7 / 173.3 / 187.0    125.4 / 135.9 / 146.5
``scan_clk``  235.2 / 276.9 / 316.4    171.9 / 202.1 / 230.6    134.8 / 159.3 / 182.3
============  =======================  =======================  =======================

The latest ``dfe_clk`` arrival at SS is at the read clock of ``u_obuf_1``,
whose pin load comes from the macro's typical view. With the constraints'
BUFx4 driver on the pin, whole sign-off run 49 reads the mean ``core_clk``
arrival 4.1 ps later at SS (262.5 ps), 2.5 ps at TT and 1.7 ps at FF.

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
(layout run 75). For an input, setup is how long before the capturing edge
at the block's clock pin the data must arrive (a negative figure is after
that edge), and hold is how long after that edge it must stay. For an output, the
figures are the latest and earliest clock to output from the launching edge
at the clock pin, at 4 fF. Each is the worst of the interface's pins, without
clock uncertainty, and with the 5% cell derate.

Functional mode (setup / hold, or latest / earliest clock to output, in ps):

==============  =========  ========  ==============  =============  =============
ports           direction  clock     SS              TT             FF
==============  =========  ========  ==============  =============  =============
``core_rst_n``  input      core_clk  127.5 / --      86.5 / --      64.4 / --
``dfe_rst_n``   input      dfe_clk   122.4 / --      83.1 / --      63.4 / --
``ring_in_*``   input      ring_clk  -83.8 / 193.0   -70.5 / 143.6  -57.3 / 115.0
``ring_rst_n``  input      ring_clk  104.2 / --      69.3 / --      53.7 / --
``scan_en``     input      core_clk  781.8 / --      531.4 / --     399.1 / --
``scan_en``     input      dfe_clk   516.5 / --      352.2 / --     267.6 / --
``scan_en``     input      ring_clk  440.7 / --      301.8 / --     228.8 / --
``scan_in``     input      core_clk  -62.4 / 199.4   -59.8 / 147.9  -59.7 / 121.7
``scan_in``     input      dfe_clk   -114.2 / 197.4  -88.9 / 145.9  -75.3 / 118.8
``scan_in``     input      ring_clk  -104.6 / 182.9  -81.8 / 138.1  -69.1 / 112.7
``tx_*``        input      dfe_clk   -79.3 / 206.4   -67.2 / 151.5  -59.5 / 122.4
``ring_out_*``  output     ring_clk  495.1 / 390.8   342.2 / 275.6  255.9 / 208.6
``rx_*``        output     dfe_clk   539.1 / 346.2   373.9 / 246.3  280.0 / 189.2
``scan_out``    output     core_clk  632.0 / 395.7   443.2 / 283.3  339.9 / 220.1
``scan_out``    output     dfe_clk   586.7 / 500.0   410.3 / 357.2  311.9 / 272.1
``scan_out``    output     ring_clk  472.2 / 405.5   329.0 / 283.7  246.8 / 214.0
==============  =========  ========  ==============  =============  =============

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
``core_rst_n``  input      scan_clk  -125.6 / 205.5  -100.8 / 159.9  -84.9 / 129.6
``dfe_rst_n``   input      scan_clk  -116.7 / 193.2  -92.5 / 149.3   -75.8 / 122.6
``ring_in_*``   input      scan_clk  -102.6 / 214.9  -83.5 / 158.6   -66.7 / 125.0
``ring_rst_n``  input      scan_clk  -135.1 / 215.5  -104.3 / 160.2  -82.1 / 127.6
``scan_in``     input      scan_clk  -81.1 / 221.4   -72.7 / 162.9   -69.0 / 131.7
``tx_*``        input      scan_clk  -98.2 / 228.3   -80.2 / 166.4   -68.9 / 132.4
``ring_out_*``  output     scan_clk  517.0 / 409.6   357.2 / 288.6   266.0 / 218.0
``rx_*``        output     scan_clk  560.9 / 365.1   388.8 / 259.3   290.0 / 198.5
``scan_out``    output     scan_clk  654.0 / 414.4   458.1 / 296.3   349.9 / 223.4
==============  =========  ========  ==============  ==============  =============

In shift mode ``tx_*`` needs the longest hold at FF, where it must stay
stable for 132.4 ps after the ``scan_clk`` edge at the pin (``scan_in``
131.7 ps, ``core_rst_n`` 129.6 ps). With the shift constraints' minimum input
delay of 0 and the BUFx4 driver, whole sign-off run 49 meets hold on every
input in shift mode at all three corners. Its least hold slack in shift mode
is 4.9 ps at FF, between two flops, so every input has at least that.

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
layout run 75, which also shifted a pattern through every chain in the
simulator and passed. The 7,522 ``core_clk`` flops are spread evenly, with
941 on chains 3 and 7 and 940 on the others.

=====  ============  ======  ==============
chain  domain        flops   polarity
=====  ============  ======  ==============
0      ``core_clk``  940     not inverting
1      ``core_clk``  940     not inverting
2      ``core_clk``  940     not inverting
3      ``core_clk``  941     inverting
4      ``core_clk``  940     not inverting
5      ``core_clk``  940     not inverting
6      ``core_clk``  940     not inverting
7      ``core_clk``  941     inverting
8      ``dfe_clk``   451     inverting
9      ``ring_clk``  287     inverting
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
keeps 2.5% of it for the block. Sign-off takes the block's power over the
workload run's measurement window at the rated load, 70.5 mW at SS, and the
drop at that power. Fed from these bumps, the block drops the figures below
at SS with a 0.63 V supply (whole sign-off run 49). Both are estimates,
because the macros draw 52.1 mW of the 70.5 mW and their power comes from
typical views. Your grid up to the bump pads may take the rest of the 3%,
which is 1.20% on VDD and 1.13% on VSS.

======  ==================  ============================================
rail    static drop         worst node
======  ==================  ============================================
VDD     1.80% (11.3 mV)     ``u_coef_1.u_macro`` at (109.690, 38.640)
VSS     1.87% (11.8 mV)     ``u_coef_0.u_macro`` at (109.690, 20.304)
======  ==================  ============================================

Clock trunk
-----------

``core_clk`` drives a planned trunk from its clock mux to 25 regional clock
gates and to the ungated taps. The trunk report of layout run 75
(``build/eco1/pnr/trunk_report.rst``, written by ``make eco1_checks``)
gives, at SS with the derates of the functional constraints:

====================================================  ====================  ============
figure                                                layout run 75         limit
====================================================  ====================  ============
gate clock arrivals, late latest less early earliest  18.5 ps               25 ps
gate clock arrivals, late only                        8.3 ps                none
``core_clk`` flip-flops behind a clock gate           91.0% (6846 of 7522)  at least 90%
SRAM clock pins on an ungated leaf buffer             15 of 15              all
====================================================  ====================  ============

Each SRAM clock pin hangs on its own BUFx4f leaf buffer of an ungated tap:

=================  ====  ============  ====================================
macro              pin   clock         driver
=================  ====  ============  ====================================
``u_coef_0``       clk   ``core_clk``  ``clk_pad3334``
``u_coef_1``       clk   ``core_clk``  ``clk_pad3326``
``u_coef_2``       clk   ``core_clk``  ``clk_pad3318``
``u_ibuf_a0``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_a0_u_macro_wclk3214``
``u_ibuf_a0``      rclk  ``core_clk``  ``clk_pad3310``
``u_ibuf_a1``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_a1_u_macro_wclk3213``
``u_ibuf_a1``      rclk  ``core_clk``  ``clk_pad3302``
``u_ibuf_b0``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_b0_u_macro_wclk3212``
``u_ibuf_b0``      rclk  ``core_clk``  ``clk_pad3294``
``u_ibuf_b1``      wclk  ``dfe_clk``   ``clk_macro_u_ibuf_b1_u_macro_wclk3211``
``u_ibuf_b1``      rclk  ``core_clk``  ``clk_pad3286``
``u_obuf_0``       wclk  ``core_clk``  ``clk_pad3342``
``u_obuf_0``       rclk  ``dfe_clk``   ``clk_macro_u_obuf_0_u_macro_rclk3210``
``u_obuf_1``       wclk  ``core_clk``  ``clk_pad3350``
``u_obuf_1``       rclk  ``dfe_clk``   ``clk_macro_u_obuf_1_u_macro_rclk3209``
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
port. The worst of the 25 enables in layout run 75, in ps:

=============  =================================  ====================================  ===========  =====  =============
check          gate                               enable register                       inverter     slack  capture clock
=============  =================================  ====================================  ===========  =====  =============
setup at SS    ``u_fir.u_gate_state[7].u_icg``    ``u_scheduler.en_state[7]$_DFF_P_``   ``_46101_``  584.2  121.2 (early)
hold at FF     ``u_fir.u_gate_fir.u_icg``         ``u_scheduler.en_fir$_DFF_P_``        ``_46093_``  116.5  87.0 (late)
=============  =================================  ====================================  ===========  =====  =============

The trunk report lists every gate with its enable register, inverter, slacks
and capture clocks in a table of 25 rows.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/`` and checks them. None is committed. The routed database is
release 1.2's ``build/eco1/pnr/final.odb``, which ``make eco1_layout`` builds
from release 1.2's own synthesis on release 1.1's outline. To take the views
from another routed database, give its folder, for example
``make views VIEWS_PNR=build/pnr`` for release 1.1 or
``VIEWS_PNR=/path/to/pnr`` for a finished run elsewhere, which make only
reads. The views of layout run 75 were built from that run's final database,
whose DEF is the one that whole sign-off run 49 read.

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
cut resistances, which sign-off uses too. On layout run 75 the SPEF equals
sign-off's (whole run 49) line for line, apart from the date in its header.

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
  latency, which made those arcs 218 to 234 ps too loose at SS on layout
  run 75, so the views write the measured budgets into them.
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
fails the views. The worst differences on layout run 75, model less block,
in ps:

==========  =======  =====  =====  ================  ================  =========  =========
model       figures  setup  hold   clock to output,  clock to output,  insertion  insertion
                                   latest            earliest          latest     earliest
==========  =======  =====  =====  ================  ================  =========  =========
func, SS    230      -0.01  +0.00  +0.66             -0.03             +0.00      -0.01
func, TT    230      +0.00  +0.00  +0.71             -0.03             -0.00      +0.01
func, FF    230      +0.00  +0.00  +0.64             -0.05             +0.01      +0.01
shift, SS   226      -0.01  +0.00  +0.78             -0.06             -0.00      +0.00
shift, TT   226      +0.01  +0.00  +0.38             -0.04             -0.00      -0.01
shift, FF   226      -0.01  +0.00  +0.53             -0.05             +0.00      -0.00
==========  =======  =====  =====  ================  ================  =========  =========

The only differences above 0.1 ps are on the latest clock to output, where
the model is up to 0.78 ps late (``scan_out[6]`` in shift mode at SS). The
model's load index steps from the pin's own capacitance (0.038 fF on
``scan_out[6]``) to 5.76 fF, and its interpolation to 4 fF reads slightly
high. The tables of every figure are in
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
path-delay arcs alone. On the views of layout run 75 the view check fails
on the notch corners alone, and the comparison on the six path-delay arcs
alone (6 of 233 figures).

Markeb-IMC integration notes
============================

``imc`` is one flat hard block. It sits around the receive decimator, which
takes the notch at the northeast corner of its L-shaped outline. This page
lists what you need to place it in the radio unit: the outline, the pins,
clocks and resets, power, the views that the build writes, and what the block
expects of its neighbours.

Outline
-------

The outline is a 3:2 bounding box of width ``W`` and height ``H`` with a notch
of ``0.55 W`` by ``0.5 H`` at the northeast corner. ``W`` and ``H`` were fixed
at RTL freeze at 186.354 um and 124.200 um, and the outline never grows. The
notch begins at (83.862, 62.100) um. The block puts nothing in the notch on
any layer, and no cell within 2 um of its edges, so the decimator may use the
notch up to its edges on every layer.

Pins
----

The pin order file (``flow/pins.cfg``) fixes every port's edge and order.

=========================================  ======================================
ports                                      edge
=========================================  ======================================
``tx_*``                                   west edge of the upper leg
``rx_*``                                   east edge of the lower leg
``ring_*``, clocks, resets                 south edge, below the inner corner
``scan_*``                                 south edge, beside the clocks
=========================================  ======================================

Signal pins lie on M4 (west and east edges) and M5 (south edge). Signals route
on M1 to M7. M8 and M9 carry power only.

Clocks and resets
-----------------

All four clocks enter on pins. ``core_clk`` shares its root with the
decimator: the block's insertion delay from the ``core_clk`` pin to every flop
and SRAM clock pin is at most 350 ps at SS, so that the two can be balanced
at the root. ``dfe_clk`` and ``ring_clk`` are asynchronous to ``core_clk``
and to each other. ``scan_clk`` replaces all three when ``scan_mode`` is
high.

The three resets are asynchronous, active low, one per domain. Each may be
asserted alone at any time; the effect of each is given in the specification
(*Resets*). Hold a reset low for at least 128 cycles of the core clock, or 8
cycles of the sample or ring clock, for the effect to be complete.

Port timing
-----------

=============  ==========  ==========================  =====================
ports          clock       outside delay (max)         load and driver
=============  ==========  ==========================  =====================
``tx_*``       dfe_clk     0.81 ns input               BUFx4 driver, 4 fF
``rx_*``       dfe_clk     1.02 ns output              BUFx4 driver, 4 fF
``ring_*``     ring_clk    9 ns input, 9 ns output     BUFx4 driver, 4 fF
``scan_*``     scan_clk    40% of the period           BUFx4 driver, 4 fF
=============  ==========  ==========================  =====================

Port delays count from the mean clock arrival at the block's registers. Every
output is launched by a register and every input lands in a register.
``rx_valid`` is high every second ``dfe_clk`` cycle, so no divided clock
crosses the boundary.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``, on an M8 and M9 mesh. It
expects the chip's bumps on those straps, 50 um apart for each rail, with one
over the input macro row. The static drop inside the block is held to 2.5% of
the supply, which leaves 0.5% of the specification's 3% for the chip's own
grid; the two drops add.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``; none is committed.

=================================  ==================================================
view                               content
=================================  ==================================================
``imc.lef``                        abstract, full bounding box with the notch free
                                   of obstructions on every layer
``imc_SS.lib`` and ``_TT``, ``_FF``  timing models of the functional mode, one per
                                   corner, with extracted parasitics
``imc.spef``                       parasitics of the routed block
``imc.v``, ``imc.gds``             final netlist and GDS
``func.sdc``, ``shift.sdc``        constraints of each mode
=================================  ==================================================

The LEF cannot declare the L shape, because the technology has no overlap
layer, so place the decimator in the notch as this page describes. The
timing models do not cover shift mode. The pin order is ``flow/pins.cfg``,
and the trunk report (``make trunk_report``) gives the gate arrival window,
the gated-flop share and the driver of each SRAM clock pin.

Scan
----

Ten chains, each in one clock domain: chains 0 to 7 on ``core_clk``, chain 8
on ``dfe_clk`` and chain 9 on ``ring_clk``. Each chain starts at
``scan_in[i]`` and ends at ``scan_out[i]``. The scan flops have only an
inverting output, so a chain of odd length inverts. The scan check traces
each chain in the netlist and gives its length and polarity.

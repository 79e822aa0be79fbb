Run 1: first placement on the L outline
=======================================

The synthesized netlist (37,773 cells, 7,233 registers) was placed on an L
outline sized by the floorplan script from the netlist. It measured 5,479 um2
of cells by their LEF outlines, and 1,796 um2 of macros. With 15% of growth
for scan, the clock tree and repair, and 53% utilization, the script chose
``W`` = 178.254 um and ``H`` = 118.800 um. The L core is then 15,352 um2, and
the notch begins at x = 80.190 um and y = 59.400 um.

Macro places
------------

=============  ====================  ==================  ===========
macro          master                lower left (um)     orientation
=============  ====================  ==================  ===========
u_ibuf_a0      fakeregfile_128x64    (16.038, 85.200)    MY
u_ibuf_a1      fakeregfile_128x64    (34.398, 85.200)    R0
u_ibuf_b0      fakeregfile_128x64    (42.768, 85.200)    MY
u_ibuf_b1      fakeregfile_128x64    (61.128, 85.200)    R0
u_coef_2       fakeram_32x46         (59.724, 44.832)    MY
u_coef_0       fakeram_32x46         (103.410, 15.120)   R0
u_coef_1       fakeram_32x46         (103.410, 32.688)   R0
u_obuf_0       fakeregfile_64x64     (137.538, 15.696)   R0
u_obuf_1       fakeregfile_64x64     (155.898, 15.696)   R0
=============  ====================  ==================  ===========

Each pair of input macros faces a 10 um channel, and each pin edge has a 5 um
strip in front of it that placement may fill to 30% only, for the hold buffers
that the pins will need.

Result
------

Placed timing at SS met ``dfe_clk`` and ``ring_clk`` and missed ``core_clk``
by 1.9 ps at one end. The worst path is a FIR product, from
``u_fir.p10_hr[0][0]`` to ``u_fir.p11_im_lo[0][23]``, through 20 cells. One
of them is a delay cell that the placer's repair had taken as a fanout
buffer::

    15    8.7  200.3  129.1  310.0 ^ fanout1980/Y (HB1xp67_ASAP7_75t_R)
    ...
                              -1.9   slack (VIOLATED)

That cell alone costs 129 ps and leaves a 200 ps slew, so the next run keeps
delay cells and the weakest sizes out of every repair at placement.

Not checked
-----------

The global route for the congestion map was added to the timing stage after
this run, so this run has no overflow figure.

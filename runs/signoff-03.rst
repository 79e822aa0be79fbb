Whole sign-off run 3 and partial run 4
======================================

Run 3 was a whole run on the rebuild of layout run 15 (trunk balanced on the
strict gate window, slew repair after the routed hold repair) at commit
fed3375, with ``--record``; ``runs/signoff.csv`` holds its figures. Run 4
checked the layout, timing and power of layout run 16 (the macros' own
straps and the denser M8-M9 mesh) at commit 592bfbc, which changed nothing
else; the RTL, the bench and the netlist's function are those of run 3.

Run 3
-----

::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.1437 % (at most 3), 32.4 mV at u_ibuf_b0.u_macro (48.028, 107.52)
            fail drop/VSS: 5.7957 % (at most 3), 36.5 mV at u_ibuf_a1.u_macro (39.334, 107.136)
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (141.02, 16.34) in imc; stock blocks have none
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL imc (not signed off): 26 passed; failed: ir, drc

Every other check passed: bench, coverage (99.2% of lines and branches),
mutants (26 of 30, 16 of 20), gatesim, equivalence, rtl, crossings,
structure, slack (36 of 36), clocks, electrical, sdc, constrained,
exceptions, placement, macros, grid, routing, LVS, power and goals.

=========================  ==========  ==========  ==========
slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +26.9       +309.5      +415.9
hold, func                 +18.5       +11.7       +4.2
setup, shift               +5,384.8    +5,488.2    +5,544.3
hold, shift                +18.5       +10.4       +4.2
=========================  ==========  ==========  ==========

The IR drop was that of the old grid, which layout run 16 replaced. The DRC
marker is one via on M1 in the lower leg; the deck runs on 50 of the die's
247 windows, so other windows were not checked.

Partial run 4
-------------

``--only power,ir,slack,electrical,clocks,routing,grid,macros,placement,
corners,parasitics`` on the final database of layout run 16::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 72 points of power.sources; VSS at the 54 points
    FAIL  slack        34 of 36 items passed
            fail hold/shift/TT: -0.001447 ns (at least 0), dfe_rst_n to u_dfe_reset.s1$_DFF_P_/D
            fail hold/shift/FF: -0.002687 ns (at least 0), dfe_rst_n to u_dfe_reset.s1$_DFF_P_/D

The new grid meets the drop limit on both rails, inside the block's 2.5%:
2.24% (14.1 mV) on VDD and 1.68% (10.6 mV) on VSS. Its clock tree
moved the ``dfe_clk`` arrival in shift mode, and one reset input now misses
hold by 2.7 ps at FF; the routed shift-mode repair aims at 5 ps on the
flow's extraction and did not see it. Placement, grid, macros, routing,
electrical, corners, parasitics, clocks, power and IR passed (10 of 11), with
setup slack +25.1 ps and 59.5 mW::

    SIGNOFF FAIL imc (not signed off): 10 passed; failed: slack

A DRC run of its own on this database found the same single marker as run 3
(``rule/V0.M1.AUX.3`` at (141.02, 16.34)), so the DRC row of
``signoff/pending`` stands for this grid too, with the hold miss.

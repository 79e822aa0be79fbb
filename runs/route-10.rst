Runs 10 to 14: routing, shift-mode hold and the routed repair
=============================================================

Run 9 was the first pass from the placed database to GDS. The clock stage
repairs setup at SS and hold at FF on placement estimates, global routing
must end without overflow, and the routed repair (the ECO stage) times the
extracted wires and mends what is left. Timing figures are from the flow's
own extraction with the platform's rules, SS and FF together in one session.

Run 10: the trunk rule and global overflow
------------------------------------------

In run 9 the router drew none of the double-width trunk rule::

    [WARNING DRT-9973] Wires of wide rules on M6 M7 keep the least width and are written as taper ...
    [INFO DRT-9922] 446 um of the wire of nets with a non-default rule are written as TAPER.

The M6 and M7 width table allows 0.032 and 0.16 um only, so 0.064 um cannot
be drawn. Run 10 gives the trunk 0.16 um wires with the 0.072 um spacing that
the table asks of that width, and 5 um stay tapered at the pins. Run 9 also
ended global routing with one M6 edge over capacity, in the input macros' pin
channel. M6 and M7 carry the supply straps, which global routing already
counts as blocked, so run 10 reserves 15% of them instead of 25%, and the
global route ends with no overflow. The tightest spot is still that channel
(108% of what detailed routing can fill, on 0.9% of the die), and detailed
routing closes there.

Sign-off's slack check on run 10 then failed in shift mode, where
``scan_clk`` drives all three trees::

    fail hold/shift/SS: -0.10684 ns (at least 0), u_ring_node.stage_word[2]$_DFFE_PP_/QN
         to u_coef_2.u_macro/wd_in[2]; 267 of 17528 endpoints miss, by 15.38 ns in all
    fail output_hold/shift/FF: -0.012081 ns (at least 0), u_ring_node.ring_out_data[7]$_DFFE_PP_/QN
         to ring_out_data[7]; 10 of 54 endpoints miss
    fail port_buffers: 12 ports meet logic with no buffer or pad between: core_rst_n, dfe_rst_n, ...

The ``ring_clk`` tree arrived at 127 ps and ``dfe_clk`` at 190 ps, against
about 290 ps in the core, so paths between the domains, which the functional
SDC bounds only by ``set_max_delay``, missed hold in shift mode.

Run 11: trees balanced across domains
-------------------------------------

The clock stage now pads the roots of the ``dfe_clk`` and ``ring_clk`` trees
until their mean register arrival lies within a pad's delay of the core's
(4 and 8 LVT ``BUFx4f``), and every data port gets a ``BUFx4f``. The routed
repair, still at a hold margin of 10 ps, then padded 150 ends that met hold
narrowly with 885 buffers. Most went into the pin channel of ``u_ibuf_a1``,
and the router stopped with 72 markers there (22 shorts and 26 spacing
faults on M4 against the macro's supply pins).

Run 12: the routed repair mends missed ends only
------------------------------------------------

Only 4 ends missed hold after routing (-8.6 ps at worst, from ``scan_in`` ports
and one FIR register). The routed repair now mends the ends that miss, with
2 ps kept in hand, and adds 10 buffers. The router keeps 3 markers.

Sign-off on run 12 passed the electrical check, but shift mode still missed
hold at 139 ends, now by little::

    fail hold/shift/SS: -0.029427 ns (at least 0), core_rst_n to u_core_reset.s1$_DFF_P_/D; 2 of 17528 endpoints miss
    fail hold/shift/FF: -0.024353 ns (at least 0), u_ring_node.stage_taps[43]$_DFFE_PP_/QN
         to u_coef_0.u_macro/wd_in[43]; 138 of 17528 endpoints miss, by 2.61 ns in all

These paths have no hold check in functional mode (the crossing and reset
exceptions), so no functional repair sees them.

Run 13: hold repair in shift mode
---------------------------------

A stage after the routed repair reads the routed design with the shift
constraints alone, extracts, and mends the ends that miss hold. Its own
timing agreed with sign-off before the repair (-28.8 ps at SS, 139 ends at
FF), and it added 282 buffers.

======================================  =========  =========  =========  =========
figure                                  run 10     run 11     run 12     run 13
======================================  =========  =========  =========  =========
global overflow (tracks)                0          0          0          0
router markers after the routed repair  3          72         3          3
hold buffers of the routed repair       1,000      885        10         10 + 282
``core_clk`` WNS at SS (ps)             12.1       10.0       10.0       10.0
worst functional hold at FF (ps)        10.0       10.2       2.4        2.4
worst shift-mode hold (ps)              -106.8     not run    -29.4      2.1
``ring_clk`` earliest register (ps)     124.4      251.3      251.3      251.4
area (um2)                              8,984      8,963      8,963      8,924
======================================  =========  =========  =========  =========

The shift-mode hold of runs 10 and 12 is sign-off's, that of run 13 the
flow's own.

Run 14: a margin for the routed repairs
---------------------------------------

Sign-off passed run 13 with 0.1 ps of hold to spare in shift mode at FF, so
the routed repairs now aim the ends that miss at 5 ps. In run 14 the
functional repair added 19 buffers, and its incremental route ended with
7,025 markers::

    [WARNING DRT-9911] 16 pins are walled in by obstructions, supply wires or fixed wires: ...
    [WARNING DRT-9910] 7025 violations are left after 3 rounds; this layout does not close.

A second pass of the router from that result closed it to the same 3 markers
as the first route, so every detailed route of the flow now takes a second
pass when more than 20 markers are left. Worst hold at FF rose to 5.4 ps
(functional) and 5.4 ps (shift), with setup unchanged.

Result
------

Run 14 on extracted wires:

=========  ======  ========  ========  =========
clock      corner  WNS (ps)  TNS (ps)  hold (ps)
=========  ======  ========  ========  =========
core_clk   SS      10.0      0         10.3
core_clk   FF      394.4     0         5.4
dfe_clk    SS      494.5     0         32.7
dfe_clk    FF      740.0     0         6.1
ring_clk   SS      628.1     0         31.6
ring_clk   FF      808.6     0         7.0
scan_clk   SS      5,355.7   0         6.1
scan_clk   FF      5,524.9   0         5.4
=========  ======  ========  ========  =========

Clock arrivals at SS, late, with the 5% derate:

===========  ================  =========  =========  =========
clock        sinks             min (ps)   max (ps)   skew (ps)
===========  ================  =========  =========  =========
core_clk     7,511 registers   256.8      298.7      41.9
core_clk     9 SRAM pins       256.8      275.0      18.2
dfe_clk      453 registers     245.5      266.0      20.5
dfe_clk      6 SRAM pins       263.6      269.5      5.9
ring_clk     290 registers     251.3      255.7      4.4
core_clk     25 gates          141.3      156.3      15.1
===========  ================  =========  =========  =========

The global route uses 22% of the M2 to M7 capacity. The cells take 8,928 um2
with the macros, 39% of the core. Of the 44,737 cells (without taps and fill)
30% are LVT, and none is SLVT.

Sign-off's own extraction and timing on the final DEF of run 14:

===========================================  ====================================
check                                        result
===========================================  ====================================
slack (func and shift, SS, TT and FF)        every timing item met; setup +18.0 ps,
                                             hold +2.3 ps
clocks                                       16 of 16 passed
electrical                                   13 of 13 passed
placement, grid, macros, routing             4, 7, 15 and 6 items, all passed
===========================================  ====================================

The slack check still reports one failure of its own configuration: a
pending row for ``slack`` under which nothing fails any more.

.. image:: route-14.png

Open
----

- The 3 router markers are M1 to M3 spacing between ``u_ibuf_a1`` and
  ``u_ibuf_b0``, whose outlines stand 0.010 um apart (x = 43.406 and
  43.416 um). The floorplan rounds each macro's x to the site grid on its
  own, and the macro width is no multiple of the site, so the pair must
  either abut exactly or stand at least one site apart.
- The hold repair at the clock stage still pads about 740 ends with a 10 ps
  margin on placement estimates.
- Runs 11 to 14 start from the last placement that the floorplan could
  make. On the current netlist (42,358 cells from synthesis) the floorplan
  stops, because the same rounding puts ``u_ibuf_b0`` 0.044 um into
  ``u_ibuf_a1`` (MPL-0041), so no clock tree or route exists for it yet.

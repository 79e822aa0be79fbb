Run 16: the macros' grid and the M8-M9 mesh
===========================================

The specification allows a static drop of 3% a rail, and the plan keeps 2.5%
for the block. The static IR check of the last whole sign-off run, on the
final DEF of run 15 and fed from the bump footprints, failed on both rails at
the input macro row::

    fail drop/VDD: 5.1408 % (at most 3), 32.4 mV at u_ibuf_b0.u_macro (48.028, 107.52)
    fail drop/VSS: 5.7924 % (at most 3), 36.5 mV at u_ibuf_a1.u_macro (39.334, 107.136)

Cause
-----

The macros draw 52.0 mW of the 59.3 mW. Each fakeregfile_128x64 takes
6.65 mW, about 10.5 mA a rail, and the four input macros put 42 mA a rail
into the north end of the upper leg. The macro grid only joined M4 to M5, and
it had no straps of its own. The core's M5 straps (5.4 um pitch) leave one
strap a rail over an 8.36 um wide macro, so each macro's current came up
through 45 V4 cuts on a single 0.12 um strap. It reached M7 over at most six
M6 crossings and the next M8 strap 16.2 um away. The voltage map of that run
shows the step:

=====================================================  ===========
node (VDD, SS supply 0.63 V)                           drop (mV)
=====================================================  ===========
clock buffer by ``u_ibuf_a0`` (26.5, 122.9), M1        12.0
clock buffer by ``u_ibuf_b0`` (53.6, 122.9), M1        19.6
``u_ibuf_b0`` supply pins                              32.4
``u_obuf_0`` and ``u_obuf_1`` supply pins              30.7, 31.2
=====================================================  ===========

About 13 mV lies between the grid around ``u_ibuf_b0`` and its pins, and
the rest in the M6 to M9 path from the feeds. The heaviest M8 segments next
to the feeds at (22.8, 120) carried 10 mA. The VSS bumps at 90 um leave the
macro row 17 um or more from the nearest VSS feed, so VSS was the worse rail.
The output macros near the east edge show the same step on a smaller scale.

Fix
---

The power grid stage (``flow/pdn.tcl``) now builds:

- a macro grid with its own M5 straps (0.12 um, 1.08 um pitch, 1.0 um in
  from the macro's origin), which gives seven straps a rail over each
  fakeregfile_128x64, each joined to every M4 pin of its rail and to the
  core's M6 straps;
- M7 straps in the macro grid at 5.4 um (two a rail over each macro), joined
  to the M6 and M8 straps;
- the M8 and M9 mesh at 5.4 um pitch instead of 16.2 um, still 1.6 um wide.
  Neither layer carries signals. Every 16 um bump pad now lies over three
  straps of its rail, so it has nine feed points instead of three.

The bump plan is unchanged (50 um a rail, the VDD row at 115 um over the input
macro row), and ``signoff/power_sources.toml`` is regenerated from the new
final DEF.

Result
------

Sign-off's power and IR checks on the final DEF of run 16, fed from the
regenerated bump footprints::

    drop/VDD: 1.8494 % (at most 3), 11.7 mV at u_coef_1.u_macro (111.148, 39.744)
    drop/VSS: 1.6808 % (at most 3), 10.6 mV at u_ibuf_b0.u_macro (48.028, 107.136)

=================================  ===============  ===============
figure                             run 15           run 16
=================================  ===============  ===============
VDD drop (%, mV)                   5.14, 32.4       1.85, 11.7
VSS drop (%, mV)                   5.79, 36.5       1.68, 10.6
worst VDD input macro (mV)         32.4             8.9
feed points VDD / VSS              24 / 18          78 / 54
power (mW)                         59.3             59.5
=================================  ===============  ===============

The drop now peaks at the 32x46 macros south of the corner, and the input
macros are no longer the worst on VDD.

Timing and routing of run 16 against run 15:

========================================  =============  =============
figure                                    run 15         run 16
========================================  =============  =============
``core_clk`` WNS SS / hold FF (ps)        14.5 / 8.1     13.2 / 5.7
``dfe_clk`` WNS SS / hold FF (ps)         533.3 / 7.0    533.9 / 6.8
``ring_clk`` WNS SS / hold FF (ps)        587.9 / 9.2    586.7 / 8.5
``scan_clk`` shift WNS SS / hold FF (ps)  5,340.3 / 5.0  5,363.0 / 5.7
``core_clk`` insertion / skew (ps)        300.2 / 28.5   302.5 / 37.6
router markers                            0              0
global overflow (tracks)                  9              5
area (um2)                                9,072          9,063
========================================  =============  =============

Every TNS is 0 at SS and FF in both modes. The global route uses 15.8% of M5,
28.8% of M6 and 13.2% of M7.

Open
----

- With three M9 straps under each pad, the two VDD pads centred in the notch
  at (125, 65) and (175, 65) now reach the lower leg's straps with their
  southern row of points (3 points each), and the feed script counts them.
  Without those 6 points the VDD drop is 2.24% (14.1 mV at
  ``u_coef_1``), and VSS is unchanged at 1.68%, so the grid meets 2.5% either
  way.
- The global route still ends with overflow (5 tracks on 5 edges, 9 in run
  15). Detailed routing closes with no markers.
- Only the power and IR checks of sign-off were run on this database. The
  ``core_clk`` register skew rose from 28.5 to 37.6 ps, which this change
  does not explain beyond a different placement and trunk route.

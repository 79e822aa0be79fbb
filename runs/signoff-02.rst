Whole sign-off runs 1 and 2
===========================

Both runs read a saved copy of a build (``-D synth_dir=... -D pnr_dir=...``),
so that the layout stages could go on while they ran. Run 1 read the routed
database of layout run 12 at commit 0e2d67e; run 2 read a rebuild at commit
6012e99 (RTL frozen, outline fixed). Each took about 50 minutes on four
threads and peaked near 20 GB.

Run 1
-----

::

    FAIL  crossings    7 of 8 items passed
            fail synchroniser/u_core_reset.flag*: logic ahead of u_out_reader.u_sync_flag.meta
            joins u_core_reset.flag, u_scheduler.busy and can glitch
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.029427 ns, core_rst_n to u_core_reset.s1$_DFF_P_/D
            fail hold/shift/FF: -0.024353 ns, u_ring_node.stage_taps[43]$_DFFE_PP_/QN to u_coef_0.u_macro/wd_in[43]
    OPEN  ir           drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD
    SIGNOFF FAIL imc (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, crossings, slack, record

The core's not-running flag was the OR of two registers, which the reader and
the ring node synchronized; the RTL now registers it (commit 11a78ac). The
shift-mode hold misses were mended by a hold repair under the shift
constraints after routing (layout run 13). The IR sources were placeholders
off the straps; ``scripts/power_sources.py`` now places the bump footprints
on the M9 straps (commit 7a2ebcf). The bench and gatesim failures came from a
testbench that was being edited while the run built it, and did not recur;
coverage and mutants failed only on stale rows of the pending list.

Run 2
-----

::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold3205/Y 0.3453 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.1408 % (at most 3), 32.4 mV at u_ibuf_b0.u_macro (48.028, 107.52)
            fail drop/VSS: 5.7924 % (at most 3), 36.5 mV at u_ibuf_a1.u_macro (39.334, 107.136)
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL imc (not signed off): 25 passed; failed: mutants, ir, electrical

Crossings, slack (36 of 36, setup +27.9 ps, hold +6.0 ps over both modes and
three corners), clocks, gatesim, equivalence, rtl, DRC, LVS, routing, grid,
placement, coverage (98.6% of lines, 99.0% of branches) and the bench passed.

- The slew fault was a hold buffer of the clock stage driving 32 mask pins of
  an output macro; the routed repair now runs a design repair after its hold
  repair (commit 1b8b51a).
- The ring node's change of commit b17b2fb brought a new mutant into the
  draw (bit 7 of the request address); the bench now writes an address above
  the staging registers and checks that no core register changes
  (commit fed3375), which catches it.
- The drop sits at the input macros in the north row of the upper leg. The
  block draws 59.3 mW, of which 52.0 mW is the macros' (their Liberty
  internal power and the specification's 2.5 and 1.2 mW each), so the macro
  row dominates the drop. The grid is being reworked there.

==================  ===============  ================
figure              run 1            run 2
==================  ===============  ================
setup slack (ns)    +0.018           +0.028
hold slack (ns)     -0.029 (shift)   +0.006
power (mW)          59.3             59.3
IR drop VDD / VSS   not run          5.14% / 5.79%
DRC violations      0                0
cells synthesized   41,055           42,349
==================  ===============  ================

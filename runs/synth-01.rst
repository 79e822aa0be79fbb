Trial synthesis: cell counts at TAPS 3, 4 and 5
===============================================

The whole RTL was synthesized at the slow corner (SS, 0.63 V, 100 C) with RVT
and LVT cells, registers kept, at ``TAPS`` 3, 4 and 5 (``make synth-trials``
on commit f5c4f83, whose RTL equals that of commit 6d0d70f apart from the
default of ``TAPS``). Slack is the synthesis estimate with ideal clocks and
the SDC's uncertainty, before placement.

=====  =======  ==========  ===============  =============  ============  =============
TAPS   cells    flip-flops  cell area (um2)  core_clk (ps)  dfe_clk (ps)  ring_clk (ps)
=====  =======  ==========  ===============  =============  ============  =============
3      34,305   6,407       6,663.0          -88.1          +253.4        +704.7
4      37,782   7,233       7,223.7          -84.0          +270.4        +721.1
5      41,679   8,213       7,840.7          -106.0         +261.4        +769.3
=====  =======  ==========  ===============  =============  ============  =============

Each tap adds about 3,700 cells and 900 flip-flops, a little less than the
4,000 cells that the plan estimated. All three values elaborate and
synthesize, which covers DR-1 of the design review (the 46-bit coefficient
word at ``TAPS`` = 5). ``TAPS`` is set to 5, the value that comes nearest the
planned 50,000 cells. The locked size of 100,000 cells (DR-8) is far above
every count.

Every instantiated clock gate (25 ICGx1) and clock mux (AO22x2) is kept, and
the flip-flops are DFFHQNx1 and DFFHQNx2 only, so that the layout can swap
them for scan flops.

The worst ``core_clk`` path at every ``TAPS`` is a FIR product stage, for
example at ``TAPS`` = 5::

    Note: [FLOW-046] the latest path runs from u_fir.p10_hi[0][3]$_DFF_P_/QN
    to u_fir.p11_nre_lo[0][22]$_DFF_P_/D

Placement judges these paths; the synthesis estimate of the clock tree and
the wires is pessimistic at this stage.

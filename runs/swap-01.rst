Swap index across a restart
===========================

Release 1.2's RTL, and with it the 1.1 GHz grade, the second slot and
release 1.5, kept ``SWAP_INDEX`` at an index that the core never admitted
when a ``dfe_rst_n`` restart came after a swap was carried out and before the
frame that admits its index was complete: the restart flushes the window, the
new run starts at index 0 with the new set, and ``SWAP_INDEX`` must then read
0. A swap carried out in the cycles after the restart reached the core
loaded the flushed window's base instead (M1 of the ring mend's review). The
mend (the plan, section *Swap index across a restart*) keeps two bits beside
``SWAP_INDEX`` and reads 0 once a restart has overtaken the swap. Every
shipping configuration was then synthesized and laid out again.

The same work traced the hold comparison's misses of the previous record to
the layout tool's timer and moved the flow's final hold report to the open
timer that sign-off uses (*The hold comparison*).

.. image:: swap-01.png
   :width: 480

The picture is release 1.2's final layout (layout run 75), the hand-off
design.

The directed run
----------------

``swap_restart`` (``eco/swap_bench.patch``) enables different pairs in the
two sets and, with transmit traffic, sends a ``SWAP`` with ``dfe_rst_n``
falling 20 to 90 ns after its last byte in 1 ns steps, low for 14
``dfe_clk`` cycles (71 cases). Once the new run has admitted index 0 it reads
``STATUS`` and ``SWAP_INDEX``. A swap that was carried out must read 0 or an
index of the old run from the first that can still wait at the last byte,
``(F0 - 1) & ~1``, to the last that the frames complete before the restart
admit; a refused swap must leave ``SWAP_INDEX`` as it was. The response code
is judged as in the ring runs, and the new run's first samples against the
reference model with the new set from index 0.

``make swap_bench_unmended`` builds release 1.2's and release 1.5's RTL with
the bench patch and without the mend, and requires the run to fail with its
cases counted: 12 of 71 on each, at offsets 37, 39, 40, 43 to 47, 49, 52, 54
and 55 ns, each reading 76, 78 or 80 where 0 is due. Built at 0.909 ns the
failing offsets are 36, 37, 39, 40, 43 to 47, 52, 54 and 55 ns. The first line
of the log without the mend (release 1.2's RTL), where index 80 needs frame
81, which never came::

    ERROR at 47864000 ps: SWAP, sample clock reset from +37.0 ns: SWAP_INDEX 80, frames 0 to 80 complete before the restart, 79 at the last byte, expected 0 or 78 to 79

With the mend the run passes in ``make eco1_bench``, ``make g1_bench``
(0.909 ns) and ``make lp1_bench``, as does every other run there, and
``make eco1_xcheck``, ``make lp1_xcheck``, ``make eco1_formal``,
``make lp1_formal`` and ``make eco1_formal_bounded_jobs`` pass on the mended
RTL.

The run cannot time the request's arrival at the core, so it accepts any
old-run index in that range. At 1.0 GHz that let two faulty cases pass
(+36 ns reading 76, +38 ns reading 78, where the mended RTL reads 0): the
flushed window's base, which here lies inside the range. Built at 0.909 ns
every case that the mend changes is caught. Sign-off's bench, which takes at
most twelve runs, does not run ``swap_restart``, so its coverage leaves the
new read of 0 (``imc_config.sv``, the ``swap_lost`` branch of the
``SWAP_INDEX`` read) uncovered; the project's bench covers it.

The layout runs
---------------

Runs 68 to 70 rebuilt runs 59, 61 and 62 (the RTL before this mend) on a new
machine at four threads; their final DEFs equal those of runs 59, 61 and 62
by hash, and the hold comparison was traced on them. Runs 71 to 74 took the
mended netlists and stopped at the floorplan, because the netlists' starting
utilization differed from the recorded figures; the settings now record the
new figures. Runs 75 to 78 are the layouts, each closed on its first pass;
they ran once in a scratch folder and once in the build folders, at three
threads, with equal final DEFs by hash.

=============================================  ===========  ===========  ===========  ===========
figure                                         75 (1.2)     76 (grade)   77 (slot 2)  78 (1.5)
=============================================  ===========  ===========  ===========  ===========
start utilization                              52.43%       52.36%       52.89%       52.52%
placed ``core_clk`` setup at SS                -35.6 ps     +20.3 ps     +28.6 ps     +29.1 ps
setup at SS after the tree                     +17.4 ps     +15.7 ps     +19.2 ps     +19.0 ps
setup at SS at global route                    +5.9 ps      +3.0 ps      +1.3 ps      +10.5 ps
global route overflow, after the extra round   30, then 0   27, then 0   13, then 0   18, then 0
final setup at SS, hold at FF (flow)           +20.1, +5.1  +18.4, +5.2  +19.4, +5.2  +24.2, +5.1
router markers                                 0            0            0            0
final utilization (taps and fill left out)     55.06%       54.97%       55.54%       55.09%
=============================================  ===========  ===========  ===========  ===========

Release 1.2's placed setup missed by 35.6 ps, on the mixer's multiplier
(``u_mixer.p7_cos[2]`` to ``u_mixer.p8_uic_lo[23]``); the plan asks for a
met placed figure before the tree. The netlist differs from run 59's only in
synthesis's draw around two registers of the sequencer, and the same path
met after the tree (+17.4 ps) and at global route (+5.9 ps) with no
overflow, so the run went on to detailed routing, as the flow's own stages do.

Sign-off
--------

Whole runs 49 to 52 are the recorded runs of the four mended
configurations, one each; release 1.1 is unchanged and keeps whole run 39.
Release 1.5's run reads its power goal from ``signoff/pending`` and prints
SIGNOFF OPEN, with that goal its one open item::

    SIGNOFF OPEN imc_lp1 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  =============  =============  =============  =============
figure                       49 (1.2)       50 (grade)     51 (slot 2)    52 (1.5)
===========================  =============  =============  =============  =============
verdict                      PASS           PASS           PASS           OPEN: power
setup at SS                  +20.5 ps       +19.0 ps       +20.7 ps       +24.2 ps
hold at FF                   +4.9 ps        +4.9 ps        +5.2 ps        +4.6 ps
power in the window          70.53 mW       74.38 mW       70.72 mW       55.71 mW
IR drop, VDD / VSS           1.80, 1.87%    1.91, 1.99%    2.21, 1.91%    1.66, 1.75%
mutants, all / control       26/30, 18/20   26/30, 18/20   26/30, 18/20   27/30, 16/20
line / branch coverage       99.2, 98.8%    99.2, 98.8%    99.2, 98.8%    99.2, 98.9%
DRC (50 of 247 windows)      0              0              0              0
===========================  =============  =============  =============  =============

The survivors of release 1.2's draw are those of the previous record (17,
18, 19, 23, 93 and 96). Release 1.5's are 1, 19, 25, 93, 96, 97 and 106;
106 holds the read gate enable of ``u_ibuf_a0`` high, the mutation that
release 1.5's first draw numbered 105, and ``make lp1_gates_bad`` now names
it ``mutant_106`` and shows the RTL's assertion catching it, as it shows for
1 and 96. Branch coverage fell from 99.0% to 98.8% (release 1.5: 98.9%) by
the uncovered read of 0.

``make lp1_power`` on runs 75 and 78 reads 70.57 and 55.75 mW at the rated
load in the measurement window, +0.06% and +0.07% from sign-off's 70.53 and
55.71 mW, and 63.29 and 41.77 mW at half load in its window.

The hold comparison
-------------------

``correlate_hold`` failed on runs 59, 61 and 62 (1.02, 1.63 and 1.07 ps,
``runs/ring-01.rst``) and did so again on their rebuilds 68 to 70, against
sign-off's timing group run on the same databases. The flow's ``final.spef``
and sign-off's SPEF differ only in their date, and Liberty and the SDC are
the same. On one end the figures split by timer alone
(``u_ibuf_a0.u_macro/raddr_in[6]``, func mode at FF):

===============================================  ===========  ==========
session                                          timer        slack (ps)
===============================================  ===========  ==========
the flow's hold-end script, database or DEF      layout tool  19.0678
a copy of sign-off's script                      layout tool  19.0678
the flow's hold-end script on the final DEF      openroad     18.1440
sign-off                                         openroad     18.1440
===============================================  ===========  ==========

The first line of the paths that differs is the buffer that drives the
macro's clock pin (flow first)::

    25.2440  39.0237  24.1125  158.0706 ^ clk_pad3104/Y (BUFx4f)
    25.2440  40.6383  24.9552  159.0159 ^ clk_pad3104/Y (BUFx4f)
             29.5701   2.3490  162.5479 ^ u_ibuf_a0.u_macro/rclk
             30.7665   2.3528  163.4238 ^ u_ibuf_a0.u_macro/rclk

Both timers reduce the net alike (about 90 ohms between the buffer and the
pin's 25.2 fF), but the layout tool drives it with 23.1 fF of effective
capacitance where OpenSTA takes the whole 25.2 fF, so its capture clock
reaches every SRAM about 0.85 ps earlier at FF. Setting the layout tool's
delay calculator changed nothing. At the second slot's port ends the
reference register of the port budgets differed: two registers lie within
0.1 ps of the mean clock arrival, the timers' arrivals differ by about
0.04 ps, and the flow's pick (``u_scheduler.tok_valid[13]``) has an early
arrival 1.49 ps later than sign-off's (``u_mixer.p8_urs_lo[19]``), which
moves every input port's hold end by that much.

The flow's six hold-end sessions now run in openroad on the final DEF, with
a run-time copy of the sequential Liberty without the clock gates'
falling-arc condition (as sign-off copies it; with the stock copy the
registers behind clock gates go untimed in shift mode), the SPEF read again
after the SDC for the ports' loads, and a constraint log of their own; they
run three at a time. On runs 75 to 78 every end equals sign-off's to
0.00 ps in both modes at TT and FF. The repairs still run in the layout
tool, whose view reads the SRAM inputs up to about 1 ps better than
sign-off (measured on runs 68 to 70: at most 1.02 ps at FF, and 1.19 ps at
TT at the second slot's ports), inside their 5 ps hold margin; sign-off's
hold stays at +4.9 ps or more. ``correlate_hold`` therefore now shows that
the flow's final figures are sign-off's, not that the repairs' own view is.

Project checks
--------------

Every project check passed on runs 75 to 78, the hold comparison included.

=====================================  ========  ========  ========  ========
check                                  75        76        77        78
=====================================  ========  ========  ========  ========
``core_clk`` insertion (ps)            298.8     292.9     305.8     294.9
skew ``core_clk`` (ps)                 34.1      44.0      39.8      30.9
gate arrival window (ps)               18.5      16.3      18.8      16.1
``core_clk`` flops behind a gate       91.0%     91.0%     91.0%     90.9%
hold, flow better than sign-off (ps)   0.00      0.00      0.00      0.00
=====================================  ========  ========  ========  ========

The views of the four configurations were rebuilt (``make views``,
``make g1_views``, ``make s2_views``, ``make lp1_views``); every model lies
within 3 ps of its block and ``check_views`` passed.

The release run
---------------

``make signoff THREADS=11 SIGNOFF_FLAGS=--release`` ran once from a clean
checkout of commit 6ea41b1 beside the locked limits, with an empty
``build/``. It rebuilt release 1.1 and the four mended configurations (layout
runs 79 to 83), whose final DEFs equal those of runs 58 and 75 to 78 by hash
(``check_final_defs``), and their views, and printed::

    SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imc_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imc_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS imc_slot2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN imc_lp1 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Those are whole runs 53 to 57; ``imc_lp1`` runs without the release bars,
with its power goal the one open item. Their figures equal the recorded ones
(the ``record`` check passed), and every one of the 45 steps passed, the
project's checks on all five databases with them; release 1.1's hold
comparison read 0.00 ps at TT and FF in both modes. The run took 125.6
minutes at eleven threads (the last one, 95.6 at twelve): 41 minutes for the
five layouts, 7 to 9 minutes each with their hold-end sessions, 5 for the
views, 61 for the five whole sign-off runs and 18 for the checks,
benches and proofs.

Power recovery
==============

Release 1.5 is release 1.2 with a clock gate in front of each of the 15 SRAM
clock pins, enabled only on the edges that carry an access (the plan, section
*Power recovery*). It is built by release 1.1's stage scripts from the
patched RTL's own synthesis, in ``build/lp1/``, with its own settings
(``flow/settings_lp1.tcl``) on release 1.1's recorded outline. Layout run 52
is the one that sign-off reads.

.. image:: lp1-01.png
   :width: 480

The picture shows the placement of layout run 52 with the SRAM gates and
their leaf buffers (green) at the macros' clock pins and the 15 enable
registers (yellow), drawn by ``make lp1_picture``
(``flow/picture_gates.tcl``). The scheduler's nine registers sit with the
picker south of the inner corner, the writer's four by the input macros and
the reader's two by the output macros.

The runs
--------

========  ==============================================  ================================================
run       change                                          result
========  ==============================================  ================================================
51        first layout, synthesis draw 0, 8 threads       start 53.40%, placed +30.7 ps, global route no
                                                          overflow after one extra round, setup +32.6 ps,
                                                          hold +5.1 ps, no router marker
52        synthesis draw 3, 12 threads (the release       start 52.72%, placed +28.6 ps, global route no
          run's count)                                    overflow after one extra round, setup +21.3 ps,
                                                          hold +5.4 ps, no router marker
========  ==============================================  ================================================

Run 51 closed on its first pass, but its start lay over the specification's
53%: synthesis of the patched RTL gave 7,995.5 um\ :sup:`2`, 164.6 um\ :sup:`2`
over release 1.2's, and the new gates and registers are about
10 um\ :sup:`2` of that. The rest is synthesis's draw. Draws 1 to 3 gave
7,889.9, 7,846.5 and 7,885.7 um\ :sup:`2`, 28, 41 and 18 ps short of the
clock by synthesis's estimate (draw 0: 29 ps). Draw 3 rates best by period
times area and is laid out in run 52. Synthesis gives the same netlist at 6
and at 12 threads; the layout is built at the release run's 12.

Placement and routing
---------------------

============================================  ==============  ==============
figure                                        run 51          run 52
============================================  ==============  ==============
cells after the scan swap (um\ :sup:`2`)      6,854.1         6,744.2
start on release 1.1's outline                53.40%          52.72%
placed ``core_clk`` setup at SS               +30.7 ps (FIR)  +28.6 ps (FIR)
setup at SS after the tree                    +24.5 ps        +18.8 ps
global route overflow, after the extra round  16, then 0      15, then 0
setup at SS at global route                   +13.6 ps        +6.0 ps
final setup at SS, hold at FF (flow)          +32.6, +5.1 ps  +21.3, +5.4 ps
router markers                                0               0
============================================  ==============  ==============

The worst final path of run 52 in the flow is the picker's loop into
``u_scheduler.en_ibuf_b0_rclk`` and ``ibuf_b0_ren`` (+21.3 ps), which share
their next state, then the FIR's products (+22.0 ps). The final utilization
is 55.39%, 2.67 points over the start.

Clock tree
----------

The tree stage places each SRAM gate at its macro's clock pin, drives it from
a one-pin leaf buffer of the nearest ungated tap (core) or of the
``dfe_clk`` tree, and sizes it to ICGx2 LVT. The stage's repairs then took
the six ``dfe_clk`` gates to ICGx8DC. After the tree of run 52:

=====================================  ================  ================
figure                                 after the tree    final (check)
=====================================  ================  ================
``core_clk`` skew, flops and SRAMs     36.9 ps           40.4 ps
``dfe_clk`` skew                       3.5 ps            5.3 ps
insertion, latest ``core_clk`` pin     287.1 ps          292.4 ps
gated SRAM pins, latest                --                276.9 ps
window at the 25 regional gates        16.9 ps (trunk)   16.2 ps
=====================================  ================  ================

Before the project's clock check learnt the SRAM gates, it read 40 regional
gates and a window of 83.4 ps on run 51. It now counts the 25 regional gates
alone and holds the gated macro pins to the insertion and skew limits.

Sign-off
--------

Whole run 28 read run 51 and failed on the mutants alone (25 of 30 caught
over all modules, 17 of 20 in control logic), beside the record that a run
without ``--record`` cannot pass:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 837 s
   SIGNOFF FAIL imc_lp1 (not signed off): 27 passed; failed: mutants, record

The survivors over all modules were 1 (an SRAM gate enable on
``u_ibuf_a0``'s write pin held high on high-carrier words), 17 and 18 (in
the picker's window), 19 (proved equivalent on both earlier RTLs) and 25.
Sign-off's own proof of 1 and 105 (the read pin's enable held high) ends at
its 20 s limit with no answer, and ``patience = 4`` left that limit as it
was (a run of the mutants alone), so the setting was taken out again. All 50 mutants were then run on all
16 runs of the bench: ``skip_seven``, one of ECO 1's review runs, catches 17
and 18, which no other run does, and the second random seed catches nothing
that another run misses. Sign-off's bench takes twelve runs, so release 1.5's
design file runs ``skip_seven`` in place of that seed. With it, 27 of 30 and
17 of 20 are caught. Survivors 1 and 105 change only the edges of an idle
macro's clock pin. The bench's own assertions catch both
(``make lp1_gates_bad``), and ``make lp1_formal`` fails on such a change.

Whole run 29 read run 52 and passed every check but the record, and whole
run 30 (``make lp1_signoff_record``) wrote the same figures to
``runs/signoff.csv`` and printed SIGNOFF PASS (28 passed).
``runs/final_defs.sha256`` holds the hash of run 52's final DEF. Run 29:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 591 s
   PASS  power        5 of 5 items passed, 479 s
   PASS  ir           2 of 2 items passed, 568 s
   SIGNOFF FAIL imc_lp1 (not signed off): 28 passed; failed: record

=======================================  ====================  ====================
figure                                   release 1.2 (run 25)  release 1.5 (run 29)
=======================================  ====================  ====================
power at the workload, SS                59.6 mW               35.3 mW
of which macros                          52.0 mW               27.8 mW
clock tree, sequential, combinational    1.44, 3.00, 3.16 mW   1.40, 3.01, 3.10 mW
setup at SS, hold at FF                  +27.8 ps, +5.2 ps     +24.6 ps, +4.7 ps
static IR drop, worst rail               1.72%                 0.97%
clock-pin slew at TT                     passed                36.7 ps
mutants (all, control)                   26 of 30, 18 of 20    27 of 30, 17 of 20
lines and branches covered               99.0%, 99.0%          99.0%, 99.0%
=======================================  ====================  ====================

Release 1.2's split by kind comes from a power-only run on its final
database, which read the same 59.56 mW. The gates took 24.2 mW of clock-pin
energy out of the macros' figure, as the plan counted. Sign-off's power averages the whole workload run, of which
about 70% is start-up (the plan, *Accesses at the rated load*).

Power at the rated load
-----------------------

``make lp1_power`` simulates each final netlist's bench with an activity
dump, and times the power with the final parasitics at SS, adding the
specification's fixed estimates for the macros. Over the whole workload run
it reads release 1.2 at 59.57 mW (sign-off 59.56 mW) and release 1.5 at
35.29 mW (sign-off 35.28 mW).

=========================================  ===========  ===========
span                                       release 1.2  release 1.5
=========================================  ===========  ===========
whole workload run, rated load             59.6 mW      35.3 mW
measurement window, rated load             70.8 mW      55.8 mW
measurement window, pairs 0 to 3 alone     63.4 mW      41.8 mW
SRAM clock pins in the rated window        32.1 mW      17.2 mW
=========================================  ===========  ===========

The gates save what the plan counted (15.0 mW in the rated window, 21.6 mW
at half load), but the rated window draws more than the run's average, which
is mostly start-up. Release 1.5 therefore misses the goal of 50.0 mW in the
rated window, while sign-off's ``power_mw`` meets it. The coefficient macros
take 2.64 of their 2.69 mW each there, since nearly every cycle reads them.

Checks of the project
---------------------

``make lp1_checks`` on run 52 with whole run 29's timing: the clock checks
(insertion 292.4 ps, skew 40.4, 5.3 and 2.1 ps, window 16.2 ps over the 25
regional gates, 15 SRAM gates, gated pins at most 276.9 ps), the shares
(90.9% of 7,530 ``core_clk`` flops behind a regional gate, none behind an
SRAM gate, SLVT 0%), the enables (25 regional and 15 SRAM gate enables, the
SRAM ones at least +560.7 ps of setup at SS and +69.0 ps of hold at FF), the
trunk report, scan shift through all ten chains (941 or 942 flops in each
core chain, 457 and 290), the pin cuts and the hold comparison (the flow at
most 0.79 ps better than sign-off, at ``u_ibuf_*`` read addresses in shift
mode at FF) passed, with each new check's bad case failing. The floorplan
check read chain 7 as open on its first pass, because placement had put a
slew buffer between ``scan_out_7_buf`` and its pin, and the check followed no
buffer there. It now does, and a copy with that buffer cut from the pin still
fails.

The bench's 16 runs pass on the patched RTL with the monitor bound in, with
no edge through a gate without an access and no access on a stopped edge
(``make lp1_bench``), and ``make lp1_formal`` proves every enable equal to
its access. The views (``make lp1_views``) match the block within 0.75 ps.

Release run
-----------

``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` ran once from a clean
checkout of commit c4970f4 beside the locked limits, with an empty
``build/``. It rebuilt release 1.1 (layout run 53), ECO 1 on it (54), the
grade (55), the second slot (56) and release 1.5 (57), and ``make
check_final_defs`` read each final DEF equal by hash to its recorded run (43,
44, 45, 46 and 52). The sign-off command printed SIGNOFF PASS with the
release bars for all five configurations:

.. code-block:: text

   SIGNOFF PASS imc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS imc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS imc_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS imc_slot2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS imc_lp1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are whole runs 31 to 35. Release 1.5's figures in run 35 equal those
of run 30 (power 35.28 mW, setup +24.6 ps, hold +4.7 ps, IR 0.97%). Every
project check of the run passed on all five databases, with the benches,
the four-state checks, the gate checks and their bad copies, the proof of
the gate enables and the mutants' proofs and bounded checks. Every step
passed, in 104.8 minutes (6,286 s); ECO 1's bounded checks took about 10
minutes of it, within their new limits.

After the release run, the rated-load power went into ``signoff/pending`` as
a row of the project's own, ``release_1_5:rated_power``. Sign-off refuses a
row keyed to one of its configurations that names no check of it, and takes
a row whose name is no configuration as the project's own. Whole run 36 of
``imc_lp1`` with the release bars and that row printed SIGNOFF PASS (29
passed) with the same figures.

Ring requests around a reset
============================

Release 1.2's RTL, and with it the 1.1 GHz grade, the second slot and
release 1.5, broke three rules of the interface specification when a reset
met a ring request. A ``dfe_rst_n`` restart of exactly ``2W`` raised the
core's flag for about 18 ns, less than one ``ring_clk`` cycle, and the ring
node could miss it and wait forever for an answer. The ring node refused from
its own two-flop view of the flag, which lags the core by two to three ring
cycles, so writes that the core had carried out were answered ``0xC0``. A
``COMMIT`` met by ``core_rst_n`` between its P1 and P8 writes left a torn
entry and was answered ``0xC0``. The mend (the plan, section *Ring requests
around a reset*) lets the core answer every request it is sent and lets a
started commit finish through a reset. Every shipping configuration was then
synthesized and laid out again, release 1.2 for the first time as a layout of
its own rather than as an ECO on release 1.1.

.. image:: ring-01.png
   :width: 480

The picture is release 1.5's final layout (layout run 62) with its 15 SRAM
clock gates (green) and their enable registers (yellow).

The directed runs
-----------------

Three runs of the project's testbench (``eco/ring_bench.patch``) sweep the
reset against the request's last byte. ``make ring_bench_unmended`` builds
release 1.2's and release 1.5's RTL without the mend and requires every run
to fail with its failing cases counted. The mended RTL passes all three in
``make eco1_bench``, ``make g1_bench`` (0.909 ns) and ``make lp1_bench``.

=======================  ========================================  =======  ==============  ==========
run                      sweep                                     cases    failing before  after
=======================  ========================================  =======  ==============  ==========
``ring_restart_status``  ``STATUS`` read, ``dfe_rst_n`` low for     41       8 (no answer)   0
                         ``2W`` from 28 to 36 ns, 0.2 ns steps
``ring_restart_write``   ``SWAP``, ``PAIR_SHADOW``, ``STATUS``      568      283             0
                         clear and ``COMMIT``, ``dfe_rst_n`` low
                         for 8 or 12 cycles from -10 to +60 ns
``ring_reset_commit``    ``COMMIT``, ``core_rst_n`` from 30 to      41       14              0
                         70 ns, entry read back through ``rx``
=======================  ========================================  =======  ==============  ==========

Before the mend, ``ring_restart_write`` failed 277 cases with ``0xC0`` on a
write that was done and 6 with no answer, and ``ring_reset_commit`` found a
torn entry for resets from 43 to 49 ns and a whole entry answered ``0xC0``
from 50 to 56 ns. Two lines of the logs without the mend::

    ERROR at 8064000 ps: SWAP, sample clock reset 8 cycles from -5.0 ns: answered C0 (refused), but ACTIVE_SET is now 0, SWAP_INDEX 0
    ERROR at 69024000 ps: COMMIT, core reset from +43.0 ns: code c0, entry written in part (taps 0-1 and branch old, taps 2-3 old, word and tap 4 new)

The review of the change (design review, *Cases of the ring mend review*)
ran its own bench of about 1,000 trials and found no broken response rule.
It found an older defect (M1, a stale ``SWAP_INDEX`` after a ``SWAP`` in the
two cycles before the core's flag rises at a restart) and an older limit of
``W`` against a 4.5 ns core (M4), both left open, and text of the plan that
was corrected.

The layout runs
---------------

Runs 59 to 62 took the mended netlists through release 1.1's stage scripts
with each configuration's settings, four at a time with four threads each.
Run 58 rebuilt release 1.1 on this machine at eight threads, and its final
DEF equals that of run 43 by hash, so the results do not depend on the thread
count. Each run closed on its first pass.

=============================================  ===========  ===========  ===========  ===========
figure                                         59 (1.2)     60 (grade)   61 (slot 2)  62 (1.5)
=============================================  ===========  ===========  ===========  ===========
start utilization                              52.38%       52.28%       52.84%       52.76%
placed ``core_clk`` setup at SS                +28.4 ps     -47.4 ps     +22.9 ps     +21.5 ps
setup at SS after the tree                     +19.2 ps     +15.9 ps     +17.2 ps     +17.2 ps
global route overflow, after the extra round   23, then 0   108, then 0  11, then 0   20, then 0
final setup at SS, hold at FF (flow)           +20.0, +5.2  +17.4, +5.2  +18.9, +5.1  +20.5, +5.0
router markers                                 0            0            0            0
final utilization (taps and fill left out)     54.99%       55.39%       55.46%       55.47%
=============================================  ===========  ===========  ===========  ===========

The grade's placed figure is before its full setup repair after the tree, as
in its earlier runs (``runs/grade-01.rst``).

Sign-off
--------

Whole run 37 read layout run 59 and failed only the frozen comparison and the
ECO's bounds on changed cells, which no longer apply to a new layout and were
taken out of ``signoff/imc_eco1.toml``, and the record. Whole runs 38 to 42
are the recorded runs, one for each configuration, with the locked limits
that take power and IR drop over the workload's measurement window
(45,083.8 to 49,250.5 ns).

===========================  =============  =============  =============  =============  =============
figure                       39 (1.1)       38 (1.2)       40 (grade)     41 (slot 2)    42 (1.5)
===========================  =============  =============  =============  =============  =============
verdict                      PASS           PASS           PASS           PASS           FAIL: power
setup at SS                  +26.3 ps       +23.5 ps       +18.0 ps       +19.3 ps       +24.7 ps
hold at FF                   +5.3 ps        +5.2 ps        +5.3 ps        +5.0 ps        +5.0 ps
power in the window          70.70 mW       70.64 mW       74.72 mW       70.65 mW       55.62 mW
IR drop, VDD / VSS           1.78, 1.82%    1.85, 1.92%    1.98, 2.05%    2.19, 1.91%    1.76, 1.83%
mutants, all / control       28/30, 18/20   26/30, 18/20   26/30, 18/20   26/30, 18/20   27/30, 16/20
line / branch coverage       99.2, 99.2%    99.1, 99.0%    99.1, 99.0%    99.1, 99.0%    99.2, 99.0%
DRC (50 of 247 windows)      0              0              0              0              0
===========================  =============  =============  =============  =============  =============

Release 1.5 failed its power goal alone::

    FAIL  goals        2 of 3 items passed, 0 s
            fail power_mw: 55.621 (at most 50)

That goal is now listed in ``signoff/pending`` as sign-off keys it
(``imc_lp1:goals:power_mw``), so a run of ``imc_lp1`` prints SIGNOFF OPEN
without the release bars. The survivors of release 1.5's mutant draw are now
1 (the writer's gate enable held high), 19, 25, 93, 96 (the tap gate enable
held high outside reset, new with the mend) and 97; ``make lp1_gates_bad``
shows 1 and 96 caught by the RTL's assertions.

Project checks
--------------

Every project check passed on release 1.1 (run 58) and the grade (run 60).
On release 1.2 (run 59), the second slot (run 61) and release 1.5 (run 62)
the hold comparison failed, and every other check passed.

=====================================  ========  ========  ========  ========  ========
check                                  58        59        60        61        62
=====================================  ========  ========  ========  ========  ========
``core_clk`` insertion (ps)            292.0     301.8     309.4     308.3     299.6
skew ``core_clk`` (ps)                 40.0      42.0      45.2      41.5      36.0
gate window (ps)                       18.7      17.5      17.9      17.6      17.8
gated share                            91.2%     91.0%     91.0%     91.0%     90.9%
hold, flow better than sign-off (ps)   0.95      1.02      0.98      1.63      1.07
=====================================  ========  ========  ========  ========  ========

``correlate_hold`` holds the flow's final hold at every end within 20 ps of
failing to at most 1 ps better than sign-off's. It failed on three databases::

    run 59: correlate_hold: FAIL shift FF: flow at most 1.02 ps better than sign-off over 3114 ends under 20 ps, 0 ends over 1 ps worse; worst flow 5.23 ps, worst sign-off 5.19 ps
    run 61: correlate_hold: FAIL shift TT: flow at most 1.63 ps better than sign-off over 158 ends under 20 ps, 0 ends over 1 ps worse; worst flow 11.16 ps, worst sign-off 11.15 ps
    run 62: correlate_hold: FAIL shift FF: flow at most 1.07 ps better than sign-off over 3267 ends under 20 ps, 0 ends over 1 ps worse; worst flow 5.03 ps, worst sign-off 4.95 ps

On runs 59 and 62 the ends over the tolerance are write data pins of
``u_coef_2`` (13 and 27 of them), with 12.6 and 9.6 ps of hold slack or more
at sign-off; on every database the SRAM input pins read 0.9 ps or more better
in the flow at FF. The two analyses read the same parasitics (the total
capacitance of every net is equal in the flow's and sign-off's SPEF) and the
same constraints, and the flow's path to ``u_coef_2.u_macro/wd_in[23]``
credits 1.97 ps of clock reconvergence pessimism; where the other 1 ps comes
from inside sign-off's timing was not traced. On run 61 the four ends over
the tolerance are a scan chain's first flops and ``u_ring_reset.s1``, ends of
input ports, with 14.4 ps or more at sign-off. The port budgets take the
register nearest the mean clock arrival as their reference, and a 1.6 ps
difference of that reference gave the same figure there before (layout run
21, ``flow/hold_ends.tcl``); whether that is the cause on run 61 was not
traced. The check stays as it is, and fails.

What was not run
----------------

- The release run, ``make signoff THREADS=12 SIGNOFF_FLAGS=--release`` from a
  clean checkout of commit b00150a, rebuilt every configuration as layout
  runs 63 to 67 with the final DEFs of runs 58 to 62 by hash, and printed
  SIGNOFF PASS with the release bars for ``imc``, ``imc_eco1``, ``imc_1g1``
  and ``imc_slot2`` (whole runs 44 to 47) and SIGNOFF OPEN for ``imc_lp1``
  (48, power goal open). 41 of its 44 steps passed in 95.6 minutes; the
  project checks of release 1.2, the second slot and release 1.5 failed on
  the hold comparison alone, as above.
- The review's bench sent no transmit traffic, so M1 was found by reasoning
  only, and no run covers it.

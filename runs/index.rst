Layout runs
===========

Each row is one run of the flow on the synthesized netlist, from the floorplan
to placed timing at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, the
SDC's uncertainty and its 5% derates. WNS and TNS are the worst and total
negative setup slack over every path into each clock's registers and ports,
read from the placed timing reports. Hold is the worst hold slack of the three
clocks before the clock tree exists, so it only shows where hold buffers will
go. Overflow comes from a global route of the placed design. No run reached
detailed routing, so the DRC column stays empty (--).

=====  =======  ===============  ===============  ========  ========  ==========  =====  ============
run    stage    core_clk WNS /   dfe_clk WNS /    ring_clk  hold      overflow    DRC    area (um2)
                TNS (ps)         TNS (ps)         WNS (ps)  (ps)
=====  =======  ===============  ===============  ========  ========  ==========  =====  ============
1      place    -1.9 / -1.9      419.6 / 0        550.2     -6.8      not run     --     7,932
2      place    -15.9 / -32.8    423.9 / 0        565.7     -8.2      0           --     8,031
3      place    26.9 / 0         562.9 / 0        595.0     -7.8      not kept    --     8,038
4      place    28.2 / 0         428.4 / 0        567.2     -8.2      not kept    --     8,031
5      place    26.3 / 0         469.4 / 0        567.5     -8.4      0           --     8,058
6      place    26.8 / 0         451.5 / 0        628.5     -6.0      not run     --     8,731
=====  =======  ===============  ===============  ========  ========  ==========  =====  ============

The area is that of ``report_design_area``, cells and macros together. The records
of the runs that decided something are:

- `place-01.rst`_: the first placement of the real netlist on the L outline.
- `place-05.rst`_: setup repair at placement, and the cell set that it may use.
- `place-06.rst`_: ``TAPS`` = 5, and the operand fanout in the term generator.

- `cts-07.rst`_: the clock trunk, the leaf trees and the insertion delay.
- `route-10.rst`_: the trunk rule, shift-mode hold between the domains and the
  routed repair.
- `cts-15.rst`_: the gate window on the strict measure, and trunk sizing on the
  global route.
- `pdn-16.rst`_: the macros' own M5 and M7 straps and the denser M8-M9 mesh,
  for the static drop at the input macro row.
- `route-17.rst`_: routed timing on sign-off's parasitics at SS, TT and FF,
  detailed routing from M2, and where the global route's last overflow was.
  Runs 18 to 20 are ``make signoff`` rebuilds of it from clean checkouts, with
  the same final DEF.
- `route-21.rst`_: the outline derived from the 53% starting utilization
  (W 183.060 um, H 122.040 um), what moved and why, and the final hold ends
  one corner to a session. Runs 22 and 23 are the ``make signoff`` rebuilds
  of it from clean checkouts, with the same final DEF.
- `eco-01.rst`_: ECO 1 on the final database of run 21. Runs 24 to 26 start
  from that database; their placed figure is on placement wires after the
  repair of the new cells, and run 24 stopped there. Run 26 is the ECO's
  database. Runs 27 and 28 are the release run of release 1.2, which rebuilt
  run 21 and run 26 from a clean checkout with the same final DEFs.
- `grade-01.rst`_: the 1.1 GHz grade. Runs 29 and 30 rebuilt releases 1.1
  and 1.2 on a new machine (their figures equal those of runs 21 and 26).
  Runs 31 to 36 are the grade's, timed against its 0.909 ns clock; run 31
  stopped at the fill and shows its routed timing before the routed repair.
  Run 36 is the grade's database. Runs 37 to 39 and 40 to 42 are the two
  attempts of release 1.3's release run, with the final DEFs of runs 29, 30
  and 36.
- `slot2-01.rst`_: the second slot's derivative. Runs 43 to 45 rebuilt
  release 1.1, ECO 1 and the grade on a new machine (their figures equal
  those of runs 21, 26 and 36), and ``runs/final_defs.sha256`` holds their
  final DEFs' hashes. Run 46 is the derivative's database. Runs 47 to 50 are
  the release run of release 1.4, with the final DEFs of runs 43 to 46 by
  hash.
- `lp1-01.rst`_: the power-recovered block of release 1.5. Run 51 is its
  first layout, from synthesis's default draw, and run 52, from draw 3, is
  its database. Runs 53 to 57 are the release run of release 1.5, with the
  final DEFs of runs 43 to 46 and 52 by hash.
- `ring-01.rst`_: the ring mend in every configuration that ships. Run 58
  rebuilt release 1.1 on a new machine (final DEF equal to run 43's by hash).
  Run 59 is release 1.2, laid out anew from its mended RTL on release 1.1's
  outline, and runs 60 to 62 are the grade, the second slot and release 1.5,
  each from its mended netlist; ``runs/final_defs.sha256`` holds the hashes
  of runs 58 to 62. Runs 63 to 67 are the release run of this state, with
  the final DEFs of runs 58 to 62 by hash.
- `swap-01.rst`_: the swap index mend in every configuration that ships.
  Runs 68 to 70 rebuilt runs 59, 61 and 62 on a new machine (final DEFs
  equal by hash), on which the hold comparison was traced. Runs 71 to 74
  stopped at the floorplan on the recorded starting utilization. Runs 75 to
  78 are release 1.2, the grade, the second slot and release 1.5 laid out
  from their mended netlists; ``runs/final_defs.sha256`` holds the hashes of
  runs 58 and 75 to 78. Runs 79 to 83 are the release run of this state,
  with the final DEFs of runs 58 and 75 to 78 by hash.

.. _place-01.rst: place-01.rst
.. _place-05.rst: place-05.rst
.. _place-06.rst: place-06.rst
.. _cts-07.rst: cts-07.rst
.. _route-10.rst: route-10.rst
.. _cts-15.rst: cts-15.rst
.. _pdn-16.rst: pdn-16.rst
.. _route-17.rst: route-17.rst
.. _route-21.rst: route-21.rst
.. _eco-01.rst: eco-01.rst
.. _grade-01.rst: grade-01.rst
.. _slot2-01.rst: slot2-01.rst
.. _lp1-01.rst: lp1-01.rst
.. _ring-01.rst: ring-01.rst
.. _swap-01.rst: swap-01.rst

Clock tree and routing runs
---------------------------

These runs start from the placed database of run 6 or its successor on the
same RTL, and go through the clock tree, routing, the routed repair, fill and
GDS. Timing is with propagated clocks on the router's own extraction up to
run 16 and on OpenROAD's, as sign-off extracts, from run 17 (on placement
estimates for runs that stopped at the clock tree). WNS is the
worst setup slack at SS over every path into the clock, hold the worst hold
slack at FF of the three clocks, and from run 13 of ``scan_clk`` in shift
mode too. Insertion is the latest ``core_clk``
register arrival at SS with the 5% derate, and skew the spread of those
arrivals. DRC counts the router's markers on the final database. Overflow
is what the global route leaves for detailed routing; runs 15 and 16 show the
count before the router's extra rounds, which cleared it.

=====  =========  ========  =======  ========  ========  ==========  =======  ==========  =====  ==========
run    stage      core_clk  dfe_clk  ring_clk  hold FF   insertion   skew     overflow    DRC    area (um2)
                  WNS (ps)  WNS      WNS (ps)  (ps)      (ps)        (ps)
                            (ps)
=====  =========  ========  =======  ========  ========  ==========  =======  ==========  =====  ==========
7      cts        not run   not run  not run   not run   447.6       40.9     --          --     --
8      cts        not run   not run  not run   not run   not built   --       --          --     --
9      gds        12.3      507.0    645.9     10.0      298.5       42.8     1           3      8,981
10     gds        12.1      508.3    648.7     10.0      304.9       34.1     0           3      8,984
11     gds        10.0      494.2    628.2     10.2      298.7       41.9     0           72     8,963
12     gds        10.0      494.4    628.2     2.4       298.7       41.9     0           3      8,963
13     gds        10.0      494.5    628.1     2.1       298.7       41.9     0           3      8,924
14     gds        10.0      494.5    628.1     5.4       298.7       41.9     0           3      8,928
15     gds        14.5      533.3    587.9     5.0       300.2       28.5     9           0      9,072
16     gds        13.2      533.9    586.7     5.7       302.5       37.6     5           0      9,063
17     gds        21.9      535.3    594.0     5.1       293.9       41.9     0           0      9,064
18     gds        21.9      535.3    594.0     5.1       293.9       41.9     0           0      9,064
19     gds        21.9      535.3    594.0     5.1       293.9       41.9     0           0      9,064
20     gds        21.9      535.3    594.0     5.1       293.9       41.9     0           0      9,064
21     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
22     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
23     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
24     eco place  -140.6    456.6    468.6     not run   not built   --       not run     --     --
25     eco gds    9.1       481.6    484.5     5.2       292.0       40.0     0           0      --
26     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
27     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
28     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
29     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
30     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
31     grade gds  20.8      481.8    557.6     -3.0      not read    --       0           0      --
32     grade gds  20.8      481.8    557.6     5.0       303.4       39.8     0           0      9,117
33     grade gds  21.2      525.8    561.3     5.1       295.2       42.6     0           0      9,007
34     grade gds  21.2      525.8    561.3     5.1       295.2       42.6     0           0      9,007
35     grade gds  -66.7     419.8    544.8     5.5       288.2       40.7     0           0      8,996
36     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
37     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
38     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
39     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
40     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
41     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
42     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
43     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
44     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
45     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
46     slot2 gds  26.2      510.7    593.4     5.2       306.9       44.9     0           0      8,989
47     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
48     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
49     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
50     slot2 gds  26.2      510.7    593.4     5.2       306.9       44.9     0           0      8,989
51     lp1 gds    32.6      491.2    582.3     5.1       299.9       39.1     0           0      9,160
52     lp1 gds    21.3      410.3    540.6     5.4       292.4       40.4     0           0      9,067
53     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
54     eco gds    26.9      487.5    484.4     5.2       291.9       40.0     0           0      9,099
55     grade gds  25.9      483.3    528.8     5.1       288.2       40.4     0           0      9,026
56     slot2 gds  26.2      510.7    593.4     5.2       306.9       44.9     0           0      8,989
57     lp1 gds    21.3      410.3    540.6     5.4       292.4       40.4     0           0      9,067
58     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
59     gds        20.0      493.2    584.3     5.2       301.8       42.0     0           0      9,002
60     grade gds  17.4      514.1    589.8     5.2       309.4       45.2     0           0      9,066
61     slot2 gds  18.9      547.8    579.9     5.1       308.3       41.5     0           0      8,997
62     lp1 gds    20.5      503.0    635.4     5.0       299.6       36.0     0           0      9,079
63     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
64     gds        20.0      493.2    584.3     5.2       301.8       42.0     0           0      9,002
65     grade gds  17.4      514.1    589.8     5.2       309.4       45.2     0           0      9,066
66     slot2 gds  18.9      547.8    579.9     5.1       308.3       41.5     0           0      8,997
67     lp1 gds    20.5      503.0    635.4     5.0       299.6       36.0     0           0      9,079
68     gds        20.0      493.2    584.3     5.2       301.8       42.0     0           0      9,002
69     slot2 gds  18.9      547.8    579.9     5.1       308.3       41.5     0           0      8,997
70     lp1 gds    20.5      503.0    635.4     5.0       299.6       36.0     0           0      9,079
71     floorplan  not run   not run  not run   not run   not built   --       not run     --     --
72     floorplan  not run   not run  not run   not run   not built   --       not run     --     --
73     floorplan  not run   not run  not run   not run   not built   --       not run     --     --
74     floorplan  not run   not run  not run   not run   not built   --       not run     --     --
75     gds        20.1      475.9    551.8     5.1       298.8       34.1     0           0      9,013
76     grade gds  18.4      496.4    477.9     5.2       292.9       44.0     0           0      8,998
77     slot2 gds  19.4      544.5    583.2     5.2       305.8       39.8     0           0      9,011
78     lp1 gds    24.2      553.2    632.4     5.1       294.9       30.9     0           0      9,018
79     gds        24.8      486.4    448.8     5.2       292.0       40.0     0           0      9,040
80     gds        20.1      475.9    551.8     5.1       298.8       34.1     0           0      9,013
81     grade gds  18.4      496.4    477.9     5.2       292.9       44.0     0           0      8,998
82     slot2 gds  19.4      544.5    583.2     5.2       305.8       39.8     0           0      9,011
83     lp1 gds    24.2      553.2    632.4     5.1       294.9       30.9     0           0      9,018
=====  =========  ========  =======  ========  ========  ==========  =======  ==========  =====  ==========

Up to run 16 the skew column is the flow's older figure, the spread of the
late arrivals at the ``core_clk`` flip-flops and at seven of its nine SRAM
clock pins. Skew is now defined once, over every flip-flop and SRAM clock pin
of a domain (*Markeb-IMC plan and specification*, section *Clock plan*). By
that measure the final database of run 16 reads as follows, in the clock check
and in the flow's clock report alike:

==============  ===========  =========
clock           skew (ps)    limit
==============  ===========  =========
``core_clk``    45.3         80 ps
``dfe_clk``     13.7         80 ps
``ring_clk``    2.4          80 ps
==============  ===========  =========

Whole sign-off runs
-------------------

- `signoff-02.rst`_: runs 1 and 2, the crossing of the core flag, shift-mode
  hold, slew and the first IR feeds.
- `signoff-03.rst`_: whole run 3 (26 checks passed, IR and one DRC marker
  failed) and partial run 4 on the final grid.
- `route-17.rst`_ holds partial run 5 (slack and electrical on layout run 17).
- `signoff-08.rst`_: whole runs 6 and 7 (SIGNOFF PASS, run 7 recorded in
  ``runs/signoff.csv``) and the release run 8.
- `signoff-11.rst`_: whole runs 9 and 10 on the outline of release 1.1
  (run 9 before the record, run 10 recorded in ``runs/signoff.csv``,
  SIGNOFF PASS) and the release run 11 (SIGNOFF PASS with the release bars).
- `signoff-13.rst`_: whole runs 12 and 13 on ECO 1 (run 12 stopped after
  equivalence failed on four registers, run 13 recorded in
  ``runs/signoff.csv``, SIGNOFF PASS) and the release runs 14 and 15 of
  release 1.2 (SIGNOFF PASS with the release bars for both configurations).
- `grade-01.rst`_: whole runs 16 and 17 on the 1.1 GHz grade (run 16 failed
  the clock-pin slew at TT on layout run 34, run 17 on layout run 36 recorded
  in ``runs/signoff.csv``, SIGNOFF PASS), the stopped attempt of the release
  run (whole run 18) and the release run of release 1.3 (runs 19, 20 and 21,
  SIGNOFF PASS with the release bars for the three configurations).
- `slot2-01.rst`_: whole runs 22 and 23 on the derivative (run 22 before
  the record, run 23 recorded in ``runs/signoff.csv``, SIGNOFF PASS) and the
  release run of release 1.4 (runs 24 to 27, SIGNOFF PASS with the release
  bars for the four configurations).
- `lp1-01.rst`_: whole runs 28 to 30 on the power-recovered block (run 28
  on layout run 51 failed the mutants, run 29 on layout run 52 passed all but
  the record, run 30 recorded in ``runs/signoff.csv``) and the release run of
  release 1.5 (runs 31 to 35, SIGNOFF PASS with the release bars for the five
  configurations), and run 36 of ``imc_lp1`` with the release bars and the
  project's pending row (SIGNOFF PASS).
- `ring-01.rst`_: whole run 37 on release 1.2 laid out anew (failed only the
  frozen comparison and the ECO's bounds, taken out since, and the record),
  and the recorded runs with the window's power: 38 (``imc_eco1``), 39
  (``imc``), 40 (``imc_1g1``) and 41 (``imc_slot2``), SIGNOFF PASS, and 42
  (``imc_lp1``), which failed its power goal alone, now pending, and 43, the
  same with the pending row (SIGNOFF OPEN); and the release run of this state
  (runs 44 to 47 SIGNOFF PASS with the release bars, run 48 of ``imc_lp1``
  SIGNOFF OPEN).
- `swap-01.rst`_: the recorded runs of the swap index mend: 49
  (``imc_eco1``), 50 (``imc_1g1``) and 51 (``imc_slot2``), SIGNOFF PASS,
  and 52 (``imc_lp1``), SIGNOFF OPEN with its power goal the one open item;
  and the release run of this state (runs 53 to 56 SIGNOFF PASS with the
  release bars, run 57 of ``imc_lp1`` SIGNOFF OPEN, every step passing).

.. _signoff-02.rst: signoff-02.rst
.. _signoff-03.rst: signoff-03.rst
.. _signoff-08.rst: signoff-08.rst
.. _signoff-11.rst: signoff-11.rst
.. _signoff-13.rst: signoff-13.rst

Bench and mutant runs
---------------------

- `mutants-01.rst`_: the eight mutants that survived sign-off run 3. New
  checks catch four (``test=order`` and new parts of ``test=reset_core`` and
  ``test=reset_dfe``), proofs show three equivalent
  (``make formal-mutants``), and one (18) still survives. Mutants caught:
  28 of 30 over all modules, 18 of 20 in control logic.

.. _mutants-01.rst: mutants-01.rst

Markeb-IMC design review
========================

Before design work, the plan was reviewed independently by working concrete
cases through it, and a second reading added cases R2-1 to R2-4. For
each failing case the tables give its severity, the fix that is now in the
specification (or the reason for none), and the test or run that covers it.
You select a bench run with its plusargs (``test=...``).

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At ``TAPS`` = 5, NCO word, branch, enable and tap 4 need 49 bits in one
       46-bit coefficient word.
     - high
     - Fields fixed macro by macro: ``{branch, tap1, tap0}``,
       ``{spare, tap3, tap2}``, ``{tap4, word}``. Stream enables live in the
       pair table in flip-flops.
     - First synthesis at ``TAPS`` 3, 4 and 5 (run record *Trial synthesis*).
   * - DR-2
     - SRAM clock pins on a gated leaf miss the read of an isolated term or a
       coefficient write, so stale taps are used.
     - medium
     - Every SRAM clock pin hangs on its own leaf buffer from an ungated tap.
       The retire write registers sit behind ``acc`` gates.
     - ``test=coef`` (one pair at light load after a coefficient load); the
       trunk report (``make trunk_report``) lists the driver of each SRAM
       clock pin.
   * - DR-3
     - Clearing a pair's enable at rated load retires an index while its
       terms are in flight. With no pair enabled, retirement laps the output
       buffer.
     - medium
     - The pair table has active and shadow copies, switched at the swap
       index. An index is admitted only when its input is complete, and its
       set is latched then. It retires when every stream of that set has
       added its term.
     - ``test=enable`` (disable and enable by swap in mid-traffic, four pairs
       disabled with the window full). Every run starts with no pair
       enabled for about 1,800 samples.
   * - DR-4
     - During a core reset the scheduler issues nothing, every gate stays
       closed and the reset reaches no gated register.
     - high
     - Every gate enable resets to 1, the reset is held at least 128 core
       cycles, and every register that keeps state is reset.
     - ``test=reset_core`` and the gatesim check of sign-off, from random
       starts and from all ones.
   * - DR-5
     - NCO phase kept as per-stream state drifts after a reset or a dropped
       term.
     - high
     - The phase is ``(n * word) mod 2^24`` from the index that travels with
       the term, with no state. A dropped term counts as zero in the delay
       line.
     - ``test=reset_dfe``, ``test=reset_core``, ``test=overload``.
   * - DR-6
     - A one-sided reset leaves toggles and Gray pointers out of step, so a
       swap repeats or a pointer jump is sampled wrongly.
     - high
     - A domain raises its flag first and clears its toggles and pointers
       ``W`` cycles later. A receiver ignores its partner while the flag is
       up and for three cycles after its own reset. A request pending at a
       core reset is refused.
     - ``test=reset_core``, ``test=reset_ring``, ``test=reset_dfe`` and the
       crossings check of sign-off.
   * - DR-7
     - The dfe reset drops the first words and shifts carriers against each
       other.
     - high
     - All carriers share one frame index. The first accepted edge is named
       (the fourth after the pin is sampled high), and framing errors are
       reported.
     - ``test=reset_dfe`` (a word on the first accepted edge and one edge
       before it), ``test=framing``.
   * - DR-8
     - The locked size of 100,000 cells lets a netlist of 150,000 pass the
       size check.
     - none
     - No change. ``TAPS`` is set from measured counts to come nearest the
       planned 50,000, and the README reports the count.
     - Run record *Trial synthesis*.
   * - DR-9
     - Clock mux, trunk, gate and leaf with the 5% derate exceed 350 ps.
     - high
     - Budget written as derated arrivals: 42 + 131 + 42 + 110 = 326 ps.
     - ``make check_clocks`` on the routed database.
   * - DR-10
     - Unequal leaf trees give 85 ps of skew, and a trunk balanced to exactly
       25 ps reads 26.3 ps with derate.
     - medium
     - One latency target for every leaf, short leaves padded, trunk balanced
       to 15 ps, measured with derates.
     - ``make check_clocks`` (skew per domain, window at the gates).
   * - DR-11
     - Single-point feeds 50 um apart drop about 5% at 3 W/mm2. Without M7
       straps, M6 and M8 meet only where they overlap.
     - medium
     - M7 straps, feeds as 16 um bump footprints on M9 with one over the
       input macro row, straps sized for 2.5% a rail.
     - Sign-off's ir check, fed from the bump footprints of
       ``signoff/power_sources.toml``.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A lost carrier-3 word, or a start in mid-frame after a dfe reset,
       shifts one carrier by a sample for good while every later frame still
       carries each carrier once.
     - high
     - Carrier 0 comes first in every frame. Frame 0 starts at the first
       carrier-0 word after the reset, and frames are then eight
       ``dfe_clk`` cycles whether words are valid or not.
     - ``test=framing`` (lost word, repeated carrier, carrier 0 late),
       ``test=reset_dfe``.
   * - R2-2
     - A pair disabled at index 1000 and enabled on other carriers at 50000
       keeps its old delay-line contents, which enter the new sums.
     - high
     - A stream starts a new run, with an empty delay line, after a core
       reset, after a dfe restart and at a swap that changes its pair's
       enable or carriers. The model implements runs from the specification.
     - ``test=enable`` (a pair disabled and enabled again starts with an
       empty delay line in the model), ``test=reset_dfe``.
   * - R2-3
     - After a core reset, samples that were never written look retired and
       leave as old data.
     - medium
     - The core keeps its flag up until its new window base is loaded and
       stable in the retire pointer. The reader emits zero for every sample
       before that base.
     - ``test=reset_core``.
   * - R2-4
     - A term in flight when its index reaches the deadline lands in the slot
       after it has been reused by index ``n + 8``.
     - high
     - A closed index issues no more terms but retires only after its issued
       terms have been added, so its slot is never reused under a term in
       flight.
     - ``test=overload``, ``test=enable`` (the core nine frames behind) and
       ``test=order`` (a stream that kept missing its deadline catches up
       alone, so its index holds one term in flight), and the RTL assertion
       ``a_term_in_window``, which was seen to fail when retirement does not
       wait for terms in flight.

Cases of the ECO 1 review
-------------------------

The plan of ECO 1 (in the plan, *ECO 1: every admitted index issues*) was
reviewed against the specification alone, at the new limit of the window.
Each finding changed the plan's text, and each has a run of the ECO's bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - The window is full at indices 100 to 107 and a stream whose pair is
       off sits at offset 8. Index 100 retires and the stream drops to offset
       7, which names index 108, while slot 4 still holds the set of index
       100. If it skips there, it never issues index 108 once a swap has
       enabled its pair.
     - medium
     - A stream issues or skips at level 7 only once ``base + 7`` is
       admitted, by the admitted count held on four bits. Offset 8 matches
       no level.
     - ``test=skip_seven``.
   * - E1-2
     - After a restart the core's flag falls two or three core cycles after
       the sample clock domain's flag, before the reader acts, so the reader
       never sees it fall after seeing it up.
     - medium
     - The reader leaves its reset with index 0 as its first index, which is
       the restart's first index. The plan now says so.
     - ``test=restart_phase`` (five releases spread over one core period).
   * - E1-3
     - With ``core_clk`` at 4.5 ns the pointer can be loaded up to 18 ns
       after the flag rises, after the reader's 16.3 ns reset has ended.
     - low
     - None in the RTL. The reader takes no value from the pointer until the
       core's flag falls or sample 0 is due 16 frames later, so nothing at
       the ports changes. The plan states the clock range of its argument.
     - ``test=restart_busy``, ``test=reset_dfe`` (core at 4.5 ns).
   * - E1-4
     - A retirement in flight when the restart begins publishes its index
       after the load of 0, and the reader takes that index as its first.
     - medium
     - The load wins. No retirement publishes from the first cycle that sees
       the flag until the core runs again, and a later one publishes
       ``base``, which is 0 by then.
     - ``test=restart_busy`` (restarts at eight phases of a frame with the
       window full, six of them with a retirement in flight).
   * - E1-5
     - Terms of the old window still in the pipeline reach P14 after the
       restart and are added to indices 0 and 1.
     - low
     - Already so in release 1.1: terms in flight are not added, the
       accumulators are cleared and every stream starts a new run. The plan
       now says so.
     - ``test=restart_busy`` (2, 8 and 16 streams, samples 0 to 7 exact).
   * - E1-6
     - A restart during the 64-cycle hold after a core reset is not
       described, and a hold that ignored the flag would leave ``base`` at
       the old frame count.
     - low
     - The restart path takes over from the hold. The plan now says so.
     - ``test=restart_hold`` (six restarts from before to late in the hold).

Cases of the speed grade review
-------------------------------

The plan of the 1.1 GHz grade (in the plan, *Speed grade: 1.1 GHz*) was
reviewed against the specification and the grade's limits alone. Each
finding changed the plan's text or its build, and each names the run or
check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1-1
     - The grade's netlist is synthesized again at 0.909 ns. The floorplan
       derives the outline at 53% from it and stops when that differs from
       the recorded outline, or when the start differs from the recorded
       52.87% by more than 0.05 points, so the grade stops at its floorplan.
     - high
     - The grade's settings take the recorded outline, the chip's slot, and
       record the grade's own start. Synthesis maps to all three thresholds,
       which gives the smaller netlist (start 52.31%, under 53%).
     - ``make check_floorplan`` with the grade's settings, layout runs 33
       and 34.
   * - G1-2
     - A launch flip-flop of a critical path also drives its scan hop, the
       shortest path of the block. Swapped to SLVT, it takes hold slack at
       FF, where release 1.2 holds only +5.2 ps, so "few hold buffers" is no
       bound.
     - medium
     - Hold at FF is repaired after every step that can swap cells (the
       tree and the routed repairs of both modes), and the plan no longer
       estimates the buffers.
     - Sign-off ``slack`` at FF in both modes on the grade's database.
   * - G1-3
     - ``W`` = 64 core cycles is 58.2 ns at 0.909 ns, under the three
       ``ring_clk`` cycles (60 ns) that *Resets* asks for.
     - low
     - None in the RTL. The flag is captured at most one ``ring_clk`` cycle
       plus the crossing bound after it rises (20.9 ns), so the cleared
       toggles are never seen first. *Resets* now states the rule once,
       in time, in a form that both clocks meet (two receiver cycles plus
       the crossing bound), and the grade's section cites it.
     - ``test=reset_core`` at 0.909 ns (a core reset with a ring request on
       the ring), sign-off ``crossings``.
   * - G1-4
     - The SRAM paths are called a pass on typical-only views under a 10%
       derate, and their slack falls at 0.909 ns.
     - low
     - The plan marks the SRAM figures as estimates, and a run derates the
       macros' delays and checks by 1.46, the cells' largest slow-to-typical
       ratio.
     - ``make g1_sram_derate``.
   * - G1-5
     - ``restart_phase`` predicts the core clock's phase from the nominal
       0.909 ns while the simulator runs at 0.910 ns, so it fails at the
       grade's period.
     - low
     - None in the locked testbench. The grade's bench is built at a time
       precision of 1 fs, which the simulator applies over the bench's own
       1 ps, so the core clock runs at 0.909 ns and ``restart_phase``
       passes there. Built at 1 ps it must still fail on the release phase
       alone. Sign-off's runs of the grade take 1 fs from the grade's
       design file. Sign-off's bench does not take ``restart_phase``.
     - ``make g1_bench``.

Cases of the second slot review
-------------------------------

The plan of the derivative for the second slot (in the plan, *Second slot*)
was reviewed against the specification and the derivative's limits alone.
Each finding changed the plan's text or a check, and each names the run or
check that covers it. Layout run 46 is the derivative's first layout, and
whole sign-off run 22 judged it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S2-1
     - The plan's IR estimate assumed that no point lies more than 35 um
       from a feed point, which is wrong on both outlines, and it named the
       southeast corner as the one to watch.
     - high
     - The plan lists the pads that the new outline keeps (none falls in
       the notch), names the upper leg's east side and the lower leg's top
       rows east of the corner as the farthest points, and expects about 2%.
     - Sign-off ``ir`` on whole run 22: 2.11% ``VDD`` at ``u_coef_1``,
       1.78% ``VSS`` at ``u_coef_0``.
   * - S2-2
     - The FIR (3,006 um\ :sup:`2` of final cells) may crowd the thinner
       lower leg, and the congestion gate looked only between the tap and
       output macros.
     - medium
     - The gate reads global route over the whole lower leg. No region is
       set, because placement keeps the FIR west of the corner on its own.
     - Layout run 46: global route 7 tracks of overflow after the main
       rounds, none after the first extra round; tightest area in the upper
       leg, between the input macros.
   * - S2-3
     - ``u_coef_2`` faces its pins into the 13.4 um of rows between it and
       the keep-out, which the north spine also crosses.
     - medium
     - The plan names the strip and its hazards. The macro keeps its
       orientation, with the mixer and scheduler west and south of it.
     - Layout run 46 (no overflow, no router marker); sign-off ``grid``,
       ``placement``, ``routing`` and ``slack`` on whole run 22.
   * - S2-4
     - The placed-setup gate had no baseline, and it left out the mixer's
       rotation, tap 4, the macros' paths and the retire pointer.
     - medium
     - The gate names release 1.1's placed figures as the baseline, adds
       whole-block setup and those classes.
     - Layout run 46 placed at +23.8 ps (mixer rotation, against +27.9 ps);
       sign-off ``slack`` and ``crossings`` on whole run 22.
   * - S2-5
     - Release 1.2's cells would read 56.07% on the new L, 3.2 points over
       the start, which leaves less of the 4-point final window than the
       plan said.
     - medium
     - The plan states the final window and the margin.
     - ``make check_floorplan_final``: 55.41% on layout run 46 (+2.58
       points).
   * - S2-6
     - The trunk text named the wrong longest run and put the writer, a
       ``dfe_clk`` unit, on a ``core_clk`` tap.
     - low
     - Corrected: the upper leg's run is the longest, about 330 ps of
       insertion is expected.
     - ``make check_clocks``: insertion 306.9 ps, gate window 17.0 ps, skew
       44.9, 7.9 and 2.7 ps.
   * - S2-7
     - ``u_coef_2`` holds tap 4, so moving it into the upper leg adds a
       22-bit bus between the legs.
     - low
     - The plan lists every bus between the legs.
     - Layout run 46 and sign-off ``slack`` on whole run 22.
   * - S2-8
     - The leaf trees keep release 1.1's 60 ps slew target, which the grade
       had to lower to 50 ps.
     - low
     - Kept at 60 ps, to be read on the first routed database.
     - Sign-off ``clocks`` on whole run 22: 44.4 ps at TT.
   * - S2-9
     - The macro table's places did not follow its own rounding rule, and
       other figures were loose (the pins' centre against the corner, the
       release named for the 1.72% drop).
     - low
     - The plan states that the macro placer moves each origin to the
       0.048 um M4 track step, and the figures are corrected.
     - ``make check_floorplan`` (macro places on the tracks).

Cases of the power recovery review
----------------------------------

The plan of release 1.5 (in the plan, *Power recovery*) was reviewed against
the specification and its limits alone. The review's report was cut off after
its first two cases (P1 and P2), so the review ran once more, on the plan as
P2's fix had left it and with a shorter report (R1 to R9). Each case
changed the plan's text, the design's checks or the build, and each names
the run or check that covers it. Layout run 51 is the first layout from the
default synthesis draw, layout run 52 the one from draw 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1, R1
     - The goal was shown only as sign-off's average over the whole
       workload run, about 70% of which is start-up with the pipeline idle.
       At the rated load the plan gave no figure.
     - high
     - The plan states what sign-off averages, derives the macros' part at
       the rated load (37.1 mW before logic) and takes the window's figure
       from a measurement, not from the run's average.
     - Sign-off ``power``: 35.3 mW on whole run 30. ``make lp1_power``:
       55.8 mW in the window at the rated load (release 1.2: 70.8 mW), over
       the goal, so the case stands and the item is open in the README.
   * - P2
     - The output macros' write enable loads only on edges that ``en_sum``
       passes. Read as an ungated copy that loads on every edge, the
       scheduler's enable would drop a write or stop an edge with an access.
     - high
     - The copies hold while ``en_sum`` is low, so they load on the same
       edges with the same next state and reset. The plan says so in the
       table and the text.
     - ``make lp1_formal`` (scheduler task, with the write enable loaded as
       its regional gate lets it), ``a_obuf*_wclk_*`` in every bench run,
       ``lp1_formal_bad`` and ``lp1_gates_bad`` (a copy that drops
       ``retire_load1``).
   * - R2
     - The start of 53.40% on release 1.1's fixed outline lies over the
       specification's 53%, and the 164.6 um\ :sup:`2` of growth over
       release 1.2's synthesis was unexplained.
     - high
     - The growth is synthesis's draw (the new cells are about
       10 um\ :sup:`2`). Of draws 0 to 3, draw 3 rates best by period times
       area and is laid out, with a start of 52.72%.
     - The floorplan's own measure and ``make check_floorplan`` on layout
       run 52.
   * - R3
     - Sign-off's gate window might count the 15 SRAM gates, whose clock
       pins arrive about 80 ps after the regional gates'.
     - medium
     - Sign-off has no gate-window check. The project's clock check counts
       and windows the 25 regional gates alone, lists the SRAM gates apart
       and holds each gated macro pin to the insertion and skew limits.
       Before that change it read 40 gates and an 83.4 ps window on layout
       run 51.
     - ``make check_clocks`` and ``check_clocks_sram_bad``.
   * - R4
     - The proof takes each unit alone, so the equality of the output
       macros' enable with the summing network's write enable rests on a
       model of that register.
     - medium
     - The model is the summing network's register with ``en_sum`` as its
       clock enable, which is what its regional gate makes of it.
       ``retire_load0`` and ``retire_load1`` are scheduler outputs, and
       ``coef_tap_ce`` is a scheduler register, so no other case crosses a
       unit.
     - ``make lp1_formal``; the bench's ``a_obuf*_wclk_*`` assertions, which
       read the summing network's own register in every run.
   * - R5
     - The plan did not show that the bench reaches every gate's cases, and
       the assertions cannot see a wrong access, a glitch or a hold miss.
     - medium
     - The plan maps the bench's runs to the cases. A wrong access is the
       bench's own check; glitches and hold are timing's.
     - Every bench run; the monitor's counts (``make lp1_bench``); sign-off
       ``gatesim``, ``slack`` (hold in both modes at SS, TT and FF) and
       ``clocks``.
   * - R6
     - The macros' branches are padded at SS alone, so hold at the macro
       input pins at FF may move with the gate's delay.
     - medium
     - Hold is repaired after the tree and on the routed database at every
       corner, as for release 1.2, and read by class.
     - Sign-off ``slack`` on whole run 28 (hold +5.1 ps FF) and on the
       recorded run; ``make correlate_hold``.
   * - R7
     - In scan capture the gates follow chain values, and the assertions
       are disabled only in shift.
     - low
     - The plan states that the assertions judge functional operation,
       which is all that the bench runs, and that the gates take
       ``scan_en`` as their test enable like the regional gates.
     - ``make check_scan`` (shift through every chain of the routed
       netlist); sign-off ``crossings`` and ``slack`` in shift mode.
   * - R8
     - Synthesis could merge each enable register with its access
       register, and the power engine could miss the saving behind buffers
       after a gate.
     - low
     - Synthesis keeps every register as written; the netlist holds the 15
       enable registers. Sign-off's activity comes from a simulation of the
       final netlist, so the gated nets carry their own toggles.
     - ``make lp1_checks`` (``check_gate_enables``: 15 SRAM gate enables);
       sign-off ``power`` (35.3 mW on whole run 28).
   * - R9
     - The Clock plan still said the SRAM pins stay ungated, the power
       table's clock-pin figure read 32.21 mW for 32.18, and the half-load
       claim ignored the carriers of the remaining pairs.
     - low
     - Corrected.
     - The plan.

Cases of the ring mend review
-----------------------------

The change of *Ring requests around a reset* (in the plan) was reviewed
against the interface specification, the plan and the patched RTL of release
1.2 and release 1.5. The review drove its own bench of about 1,000 trials
(commits and ``STATUS`` reads against core resets from 40 ns before to 220 ns
after the last byte, ``SWAP`` and ``STATUS`` against ``2W`` restarts, a ring
reset inside a core reset, power-up with every reset asserted, the core at
1.0 and 0.909 ns) and found every request answered once, in time and with the
right code, and every commit written whole or not at all. The same bench
failed 18 of 120 trials on the RTL before the change. It sent no transmit
traffic, so it did not reach M1 or look at ``rx``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A ``SWAP`` decoded in the two core cycles before the core's flag
       rises at a ``dfe_rst_n`` restart is carried out, and ``SWAP_INDEX``
       then reads the old window's admit index instead of 0, the first index
       admitted after the restart. The defect is older than the change
       (ECO 1's restart path). The wider form: a swap carried out before a
       restart whose index the flushed window never admits keeps that index.
     - medium
     - ``eco/swap_rtl.patch`` (plan, *Swap index across a restart*):
       ``SWAP_INDEX`` reads 0 when a restart comes before the swap's index
       is admitted, or when the swap is carried out during a restart.
     - Bench run ``swap_restart`` (``dfe_rst_n`` 20 to 90 ns after the
       ``SWAP``'s last byte); ``make swap_bench_unmended`` shows it failing
       without the fix.
   * - M2
     - The commit's token chain and the tap macros' enables (and release
       1.5's two tap SRAM gate enables) are unknown at power-up until the
       chain flushes, about eight cycles into the first reset.
     - low
     - The plan states it. The coefficient SRAMs have no reset and are
       undefined at power-up anyway.
     - ``make eco1_xcheck`` and ``make lp1_xcheck`` (control outputs known
       after reset).
   * - M3
     - The plan miscounted the commit's writes (seven cycles apart, the last
       eight after the start, the answer nine cycles earlier than before),
       left out that ``W`` must be at least 8 for the commit, that the
       refusal in reset can come on the first reset edge, the flag's
       two-cycle lag, the exceptions to the receivers' rule and the crossing
       table, and gave the core flag's width at one clock only.
     - low
     - Corrected in the plan.
     - The plan.
   * - M4
     - ``W`` = 4 for ``dfe_clk`` (8.1 ns) is less than two cycles plus the
       crossing bound of a core at 4.5 ns (13.5 ns), which the plan allows
       for 24 frames after a restart. The rule is older than the change.
     - low
     - None in this change. Listed as open in the README.
     - Nothing yet.

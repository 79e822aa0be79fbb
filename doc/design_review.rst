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
       toggles are never seen first. The plan restates the rule for the
       grade.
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
     - None in the locked testbench. The run is a listed miss at 0.909 ns
       that must fail on the release phase alone, and it runs again at
       0.908 ns. Sign-off's bench does not take it, so the grade's sign-off
       is not blocked.
     - ``make g1_bench``.

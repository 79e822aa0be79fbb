Mutants 01: the survivors of sign-off run 3
===========================================

Sign-off run 3 (commit fed3375) caught 26 of 30 mutants over all modules and
16 of 20 in control logic. The RTL has not changed since (``git diff fed3375
-- rtl macros`` is empty), and this run drew the same mutants under the same
numbers, except that mutant 4 is now a different change in
``imc_ring_node.sv``. Both forms of mutant 4 are caught. For each survivor this
record gives the mutant, why the bench missed it, and what now catches it or
shows it equivalent.

Method. Each mutant was first made by hand in a patched copy of ``rtl/``
under ``build/mut/N/`` (never committed), as sign-off draws it and without
the RTL's assertion (sign-off's mutant runs leave assertions out). The copy
was built with the bench as sign-off builds it. On the old bench every copy
passed all ten runs. Every expectation of a new check comes from
*Markeb-IMC plan and specification* and *Markeb-IMC interface specification*, and the design as written passes
each one. Each new check fails on its mutant's copy. A counting copy of the
scheduler showed which runs reach each mutant's state.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 24 26 22 22

   * - mutant
     - change
     - why the bench missed it
     - added
     - before / after
   * - 17 (all)
     - ``imc_scheduler.sv:226``: ``win_open[5]`` always 0. Index
       ``base + 5`` cannot issue until ``base`` retires
     - It needs six or more admitted indices and nothing older to issue. The
       ten runs never reached that state: at the specified clocks the window
       holds two to four indices, and in the slowed runs the core is always
       busy with older indices
     - ``test=reset_dfe``: a restart with the core at 5.5 ns for 18 frames,
       pair 0 alone. No term may be dropped, and values from sample 8 on
       are exact
     - survived / caught by ``test=reset_dfe``
   * - 18 (all)
     - ``imc_scheduler.sv:225``: ``admit_offset[1]`` stuck at 0 in
       ``5 < admit_offset``. With 6 or 7 indices admitted, index
       ``base + 5`` counts as not admitted
     - The runs reach its state (``test=reset_core`` 48 times,
       ``test=enable`` and ``test=overload`` 9 times each), and no output
       changes (see below)
     - none
     - survived / **survived**
   * - 19 (all)
     - ``imc_scheduler.sv:414``: ``gap`` resets to 0, not 7
     - It is equivalent: only an all-zero delay line meets the changed gap
     - proof ``make formal-mutants`` (``m19``)
     - survived / survived, proved equivalent
   * - 29 (all)
     - ``imc_scheduler.sv:275``: ``upper_mask[15]`` stuck at 0. Stream 15
       comes last among the streams of one index
     - Pick order shows only where a deadline cuts an index. In
       ``test=overload``, streams 14 and 15 sat at a closed index and never
       competed (every index issued streams 0 to 13). The other runs drop
       nothing
     - ``test=order``: with the round-robin order 8 to 15, then 0 to 7, the
       deadline drops stream 7 and never stream 15
     - survived / caught by ``test=order``
   * - 94 (control)
     - ``imc_ring_node.sv:112``: ``ign`` goes from 3 to 0 in one cycle
       instead of three
     - It is equivalent: a request needs five bytes, so the node decodes
       one six or more cycles after a reset, when ``ign`` is 0 either way
     - proof ``make formal-mutants`` (``m94``)
     - survived / survived, proved equivalent
   * - 97 (control)
     - ``imc_scheduler.sv:589``: ``retire_phase`` and ``retire_slot`` are
       not reset
     - It is equivalent: a cut-off retirement shifts out inside the reset,
       and the summing network resets all that it steers
     - proof ``make formal-mutants`` (``m97``)
     - survived / survived, proved equivalent
   * - 104 (control)
     - ``imc_scheduler.sv:373``: ``in_flight`` is blind to a term of
       ``base`` at P6. An index whose only term in flight is at P6 retires 8
       cycles early. The term is lost from its sample and lands in the slot
       of index ``n + 8``
     - It needs one term of an index alone in the pipeline, which happens
       only when a stream that missed its deadlines catches up alone. In
       ``test=overload`` the streams that missed deadlines, 14 and 15, caught
       up together, one cycle apart
     - ``test=order``, last part: pair 3 alone while the core is still
       behind, with stream 7 the only stream still missing deadlines
     - survived / caught by ``test=order``
   * - 109 (control)
     - ``imc_scheduler.sv:414``: under ``rst`` the normal update of
       ``offset[7]`` stays on, so stream 7 keeps its place through a core
       reset and starts up to seven indices late
     - ``test=reset_core`` reset the core with stream 7 at most two indices
       ahead, and at the specified sample clock it caught up within frames,
       long before the first swap (a pair write and a swap take about 40 frames)
     - ``test=reset_core``, last part: streams 6 and 7 off and ahead in a
       full window, a core reset, the sample clock slowed 8 times, and pair
       3 swapped in as soon as the core takes requests
     - survived / caught by ``test=reset_core``
   * - total
     -
     -
     -
     - all: 26 of 30 / **28 of 30** (93.3%); control: 16 of 20 / **18 of
       20** (90%)

First failure on each hand copy with the new bench: 17 ``test=reset_dfe``,
sample 8 branch 1 zero (model -78 -203); 29 ``test=order``, "stream 15,
eighth in the round-robin order, lost terms at the deadline" (stream 15
dropped 94 of 176 terms, stream 7 none); 104 ``test=order``, sample 1671
branch 2 wrong (rx 756 -575, model -85 -350 or zero); 109
``test=reset_core``, samples 872 to 874 branch 3 zero (model -331 -273 and
others). The copies of 18, 19, 94 and 97 pass all eleven runs. The checks
for 17, 29, 104 and 109 also hold on seeds 2 to 7 of the new runs, and the
check for 17 holds with the core at any period from 4.6 to 6.8 ns.

The new checks
--------------

``test=order`` (new run, about 1 s). The interface says that of the ready
streams the scheduler picks the oldest index, and among equals the next
stream after the last pick. Streams 6, 7 and 15 each land alone on a branch,
so their drops show. With pairs 0 to 3 alone, every index ends with stream
7. Once all pairs are on, each index issues streams 8 to 15, then 0 to 7.
With the core at 1.15 ns and then 1.085 ns, about 14 and 15 of the 16 terms
of an index issue before its deadline. Stream 7 must lose terms and stream
15, eighth in line, none. Then pair 3 runs alone while the core is still
behind. Stream 7 catches up on indices whose stream 6 term issued long
before. A closed index retires only after its issued terms are added, so
every value must match the model, with drops inferred as in
``test=overload``.

``test=reset_core``, last part (under 0.2 s more). Pair 3 is off. With the
core at 1.3 ns the window fills, and streams 6 and 7, which skip every
index, run ahead to its end. Then comes a core reset. The sample clock is
slowed 8 times, so that three of its cycles stay inside the core's W of 64
cycles. Pair 3 is written and swapped in as soon as the core takes requests,
2W + 64 cycles after the pin. The swap takes effect at the next index that
the core admits, and from that index every sample must carry both terms of
pair 3.

``test=reset_dfe``, last part (about 0.7 s more). This is a restart with
pair 0 alone and the core at 5.5 ns for 18 frames. A term reaches P14 13
slow cycles after P1, so retirement lags and the window grows deep. Each
index's two terms still issue a few cycles after it is admitted, far ahead
of its deadline of 12 frames. DROP must stay clear. The first samples may
leave as zero (LATE, ``either`` 0 to 7), and later values must be exact.

Equivalence proofs
------------------

``make formal-mutants`` (``scripts/formal.mk``) writes renamed copies of the
module as written and of the mutant into ``build/formal/rtl``
(``formal/mutate.py``; ``rtl/`` is untouched). It then runs sby on a
miter (``formal/miter_m*.sv``) with both copies on the same inputs,
from a start of zeros. Sign-off's own proof, on the whole block, gives up on
each of these after a minute.

- 94, ``m94.sby``: abc pdr, 5 s. Every output of the ring node is equal in
  every cycle, for any inputs, ``rst`` and ``clear`` included.
- 97, ``m97.sby``: k-induction (Yices), 50 s. The one assumption is that a
  reset pulse lasts at least 8 cycles (``u_core_reset`` holds it for at
  least 2W = 128). Every scheduler output is equal in every cycle, except
  that ``retire_capture`` and ``retire_load0/1`` are equal only while
  ``rst`` is low, and ``retire_slot`` only where ``retire_capture`` is high.
  Argument for the rest: ``imc_summing`` is their only reader. While ``rst``
  is high it resets ``acc_r``/``acc_i``, ``retire_value`` and ``write_en``,
  with its gates forced on. A macro write needs ``write_en``, which needs a
  load in a cycle with ``rst`` low, where all inputs are equal. So no
  difference reaches a macro write or an output.
- 19, ``m19.sby``: k-induction (Yices), 36 s, with no assumption. Every
  scheduler output except ``p9_gap`` is equal in every cycle. Wherever a
  term is at P9 with unequal ``p9_gap``, no term of its stream has passed P9
  since the last reset. Argument for the rest: ``imc_fir`` clears every
  delay line under ``rst`` (the scheduler forces ``en_state`` on from the
  first cycle of a reset), and writes a line only when a term of its own
  stream passes P9. That stream's line is therefore all zero. For every gap
  an all-zero line gives taps 1 to 4 of the window as zero, so each window,
  each line and each FIR output is equal.

Each miter has a negative check, which fails as it should: a copy of 94 with
``ign`` stuck at 3 fails in 13 cycles. A scheduler whose dfe-restart path
also sets ``gap`` to 0 breaks ``m19``'s invariants in 7 cycles. ``m97`` with
one-cycle resets allowed is not proved.

Mutant 18, still surviving
--------------------------

For ``admit_offset`` A of 0 to 5 or 8, ``win_admitted[5]`` is unchanged; the
change applies only to A = 6 or 7. Then index ``base + 6`` or ``base + 7``
is not yet admitted, so F is at most ``base + 8``. Index ``base + 5`` closes
only at F = ``base + 17``. Admission moves on one index a cycle once F
passes, so the hidden index reappears while F is at most ``base + 9``, eight
or more frames before its deadline. The mutant therefore never makes a term
miss its own deadline. All it does is delay some terms by up to two frames,
and only where the core would otherwise be idle. A port difference would
need the core to stay saturated from then until the deadline of a later
index at least eight frames on, with exactly these few terms deciding one
drop. No short test with an expectation from the specification can aim at
that knife edge. It is not equivalent in the strict sense, so it stays a
survivor. The slowed restart that kills 17 leaves 18's STATUS and values
equal to the design's.

Observations (RTL frozen, nothing changed)
------------------------------------------

- The scheduler never issues index ``base + 7`` (``level_ready`` covers
  offsets 0 to 6), where the plan lets a stream issue any admitted index.
  After a dfe restart it also retires nothing for 64 core cycles, a hold
  that the plan describes only for a core reset. Both matter only with the
  core slowed. With the core kept at 4.5 ns for 24 frames after the restart
  instead of 18, the design as written drops terms of index 7, so the new
  part of ``test=reset_dfe`` restores the clock at frame 18.
- With the sample clock slowed 64 times, a core reset sets LATE. The core
  clears its retire pointer W = 64 cycles after its flag rises, before the
  reader has seen the flag for three of its own cycles. W is sized for the
  specified clocks, so the bench slows that clock only 8 times.
- The RTL assertion ``a_term_in_window`` fires on the hand copy of 104 when
  it is kept. Sign-off leaves it out, so the check at the ports was needed.
- The bench counts a zero sample as a dropped term in its drop inference. It
  cannot tell a LATE zero from a drop, so the overloads of ``test=overload``
  and ``test=order`` must stay short of 16 frames behind, which they do
  (LATE stays clear).

Commands
--------

- ``make bench``: all 11 runs pass, 21.4 s in the runs and 30.5 s with the
  build (before: 10 runs, 17.6 s).
- ``signoff run signoff/imc.toml -j 3 --only lock,design,bench,mutants,coverage
  --out build/signoff-mut``, at commit 6e37929 (the bench and RTL of this
  record): SIGNOFF PARTIAL in 10 min 19 s. Lock, design,
  bench (17 of 17), coverage (99.15% of lines, 99.15% of branches) and
  mutants (28 of 30, 18 of 20) pass.
- ``make formal-mutants -j 3``: m94, m97 and m19 PASS, 52 s.
- The four-state simulator on ``test=order``,
  ``test=reset_dfe`` and ``test=reset_core``: BENCH PASS each (2.7, 2.5 and
  3.1 s).
- Hand copies of the 8 survivors on the old and the new bench: as in the
  tables above.

Not run: the other sign-off groups (gatesim among them, which repeats the
bench on the netlists), ``make ci``, the four-state bench targets
(``tools/sim.mk``), synthesis and layout in this record's run. Whole sign-off
runs 7 and 8 (``runs/signoff-08.rst``) later ran every check on this bench.

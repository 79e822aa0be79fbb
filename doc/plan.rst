Markeb-IMC plan and specification
=================================

Markeb-IMC cancels the third-order intermodulation products that the eight
transmit carriers of an FDD radio unit leave in its four receive branches.
For each of eight carrier pairs it forms the two third-order terms, moves each
term to its landing frequency with an NCO, shapes it with a short complex FIR
filter and adds it into the receive branch that the term lands in. The block
is one flat level, ``imc``, in ASAP7 at 1.0 GHz, with nine SRAM macros.

This document is the specification. The ports, the ring frames, the register
map and the outcome of every conflict are in the *Markeb-IMC interface
specification*. Everything that you need to verify the block from its ports is
in these two documents.

Terms and names
---------------

Carrier
   One of the eight transmit carriers, 0 to 7.
Pair
   One of eight configurable carrier pairs, 0 to 7. Pair ``p`` names two
   carriers, A and B, and an enable.
Stream
   Stream ``s`` (0 to 15) is term ``t = s mod 2`` of pair ``p = s / 2``.
   Term 0 is A squared times conj(B), term 1 is B squared times conj(A).
Sample index
   ``n``, a 24-bit count of input frames that wraps modulo 2\ :sup:`24`. All
   carriers share it, so term ``n`` of a pair uses two samples that entered in
   the same frame.
Frame
   Eight consecutive ``dfe_clk`` cycles, in which the DFE sends one sample of
   every carrier. Carrier 0 comes in the first cycle of each frame.
Set
   The configuration comes in two copies, set 0 and set 1. One is active and
   the other is the shadow set, which the ring writes. A swap exchanges them.
``TAPS``
   Taps per stream, a parameter of the top. It is 5 (see *Size*).

Data path
---------

Every number below is a two's complement integer. ``round(x, k)`` means
``(x + 2^(k-1)) >>> k``, an arithmetic shift that rounds half up.
``sat(x, w)`` clamps ``x`` to the range of a signed ``w``-bit number.

Input samples
   ``x = a + jb`` with ``a`` and ``b`` the 16-bit ``tx_i`` and ``tx_q``.

Term generator
   For stream ``s`` at index ``n``, ``x1`` and ``x2`` are the samples of
   index ``n`` of carriers A and B of pair ``s/2`` (term 0) or of B and A
   (term 1). With ``x1 = a + jb`` and ``x2 = c + jd``:

   ========  ===========================================  =======
   value     definition                                    width
   ========  ===========================================  =======
   ``sr``    ``round(a*a - b*b, 15)``                     18
   ``si``    ``round(2*a*b, 15)``                         18
   ``ur``    ``round(sr*c + si*d, 16)``                   18
   ``ui``    ``round(si*c - sr*d, 16)``                   18
   ========  ===========================================  =======

   ``u = ur + j ui`` is x1 squared times conj(x2). None of these values can
   exceed its width, so there is no saturation.

NCO and mixer
   The phase of stream ``s`` at index ``n`` is ``phi = (n * word) mod 2^24``,
   where ``word`` is the stream's 24-bit NCO word in the set that is active
   for index ``n``. It has no state and depends only on the index and the
   word. The table index is ``k = phi[23:14]`` and the table holds

   ``cos_k = rint(2047 * cos(2 pi (2k+1) / 2048))`` and
   ``sin_k = rint(2047 * sin(2 pi (2k+1) / 2048))``,

   12-bit values, where ``rint`` rounds to the nearest integer. The rotated
   term is

   ``vr = round(ur*cos_k - ui*sin_k, 11)``,
   ``vi = round(ur*sin_k + ui*cos_k, 11)``, each 18 bits.

FIR filter
   Each stream has its own delay line of the last ``TAPS - 1`` rotated terms.
   Tap ``h_m = hr_m + j hi_m`` (``m = 0`` to ``TAPS - 1``) holds two 11-bit
   values. With ``v_s[n]`` the rotated term of stream ``s`` at index ``n``:

   ``Pr = sum_m (hr_m * vr_s[n-m] - hi_m * vi_s[n-m])``,
   ``Pi = sum_m (hr_m * vi_s[n-m] + hi_m * vr_s[n-m])``,

   ``yr = sat(round(Pr, 10), 20)`` and ``yi = sat(round(Pi, 10), 20)``.

   ``v_s[n-m]`` is taken as zero where index ``n-m`` lies before the start of
   the stream's current run (see *Stream runs*) or where that term was
   dropped. The taps are those of the set active at index ``n``.

Summing network
   The sum for branch ``b`` at index ``n`` is the sum of ``y_s[n]`` over every
   stream ``s`` that is enabled at index ``n``, whose branch field is ``b``,
   and whose term was not dropped. Sixteen 20-bit values fit in the 24-bit
   accumulator, so the sum is exact and does not depend on the order in which
   terms arrive.

Output
   ``rx_i = sat(round(acc_r, 2), 16)`` and ``rx_q = sat(round(acc_i, 2), 16)``.
   A branch that no enabled stream lands on leaves as zero.

Stream runs
   A stream's delay line starts empty (all zero) at the first index of a run.
   A run starts at the first index after a core reset, after a restart of the
   core pipeline (see *Resets*), and at the swap index of a swap that changes
   the pair's enable, carrier A or carrier B. A swap that changes only taps,
   NCO words or branches does not start a run.

The reference model in ``model/`` computes these values without timing and is
the testbench's golden data.

Timing of the pipeline
----------------------

The core pipeline takes one term per ``core_clk`` cycle and never stalls.

=======  ===================================================================
stage    work
=======  ===================================================================
P0       the scheduler picks stream and index, and registers the read
         addresses and the enables
P1       input buffer read (both copies) and read of ``u_coef_2`` (NCO word)
P2       capture of the read data, selection of x1 and x2, NCO multiply starts
P3-P4    x1 squared, in two cycles
P5-P6    times conj(x2), in two cycles, with the NCO phase completed and the
         table looked up
P7-P8    rotation, in two cycles, with the term bus registered at the inner
         corner and tap macros ``u_coef_0`` and ``u_coef_1`` read at P8
P9       FIR delay line of stream ``s`` read, shifted and written
P10-P12  ``TAPS`` complex products, adder tree, rounding and saturation
P13      branch and slot select
P14      accumulator read-add-write, one cycle
=======  ===================================================================

A term read from the buffers at P1 is added to its accumulator at P14, 13
cycles later. The specification's limit is 20 cycles, and an assertion in the
RTL holds the fixed distance. The read-add-write of P14 is one cycle by
construction. The delay line is read and written in the same cycle at P9, so
the scheduler may pick one stream on consecutive cycles.

Scheduling and retirement
-------------------------

The core keeps a window of at most eight sample indices, held in eight slots
(slot ``n mod 8``). ``base`` is the oldest index in the window that has not
retired.

Admission
   The core sees ``F``, the count of complete input frames, through a Gray
   coded synchronizer. A buffer word holds samples ``2i`` and ``2i+1``, so
   index ``n`` is admitted once frame ``n | 1`` is complete, that is, once
   ``F > n | 1``. Indices are admitted in order and only while
   ``n < base + 8``. At admission the slot records which set is active, and
   with it the mask of enabled streams.

Issue
   Stream ``s`` may issue index ``n`` when ``n`` is admitted, ``s`` is enabled
   in the slot's set, the slot is not closed and ``s`` has issued every
   earlier index of the window. Each stream issues its indices in order. Of
   the ready streams the scheduler picks the one with the oldest index, and
   among equals the next one after the last pick in round-robin order.

Deadline
   Index ``n`` is closed once ``F >= n + 12``. No more of its terms issue,
   and every enabled stream that had not issued it has its term dropped. Terms
   already in the pipeline are still added, so a closed index retires only
   after its issued terms have reached P14. A dropped term sets status bit
   ``DROP`` and counts as zero in the stream's delay line.

Retirement
   Index ``base`` retires once every enabled stream has added its term, or
   once it is closed and its issued terms have been added. Retirement writes
   the four branch outputs of the index to the output SRAMs and frees the
   slot. Indices retire in order. Retirement never runs ahead of the input,
   because an index exists only once its input is complete.

At the rated load of 16 streams, two indices of 16 terms each arrive every
2 x 16.276 ns, so 32 terms fill 983 of every 1,000 core cycles. The window of
eight indices and the deadline of 12 frames never bind at that load.

Output timing
-------------

The output reader emits sample ``n`` a fixed ``L = 16`` frames after input
frame ``n``. With ``E(k, c)`` the ``dfe_clk`` edge at cycle ``c`` of frame
``k`` (``E(0, 0)`` is the edge that samples the carrier-0 word that starts
frame 0, and ``E(k, c) = E(0, 0) + 8k + c`` edges), branch ``b`` of sample
``n`` is launched on ``rx`` at edge ``E(n + 16, 2b + 3)`` with ``rx_valid``
high. ``rx_valid`` is high on those edges only, so it is high every second
cycle. Between them the ``rx`` data and branch hold their last value.

Sample ``n`` leaves as zero and sets status bit ``LATE`` when index ``n`` or
``n | 1`` has not retired by the time the reader needs it. It also leaves as
zero, without ``LATE``, when it lies before the first index that the core
handled after its last reset or restart. A word is read only once both of its
samples have retired.

The latency budget for the worst index (even ``n``, which waits for frame
``n + 1``):

=========================================  ================
step                                       time
=========================================  ================
frame ``n + 1`` complete                   ``(n + 2) T``
Gray synchronizer and admission            4 ns
32 terms issued, oldest index first        32 ns
P0 to P14 and retirement                   18 ns
retire pointer to ``dfe_clk``              7 ns
total                                      ``(n + 5.8) T``
deadline path: closed at ``(n + 13) T``    ``(n + 14.4) T``
read for output                            ``(n + 16) T``
=========================================  ================

``T`` is 16.276 ns, one frame. Between admission and read, the writer is at
most 17 frames ahead of any index the core reads, and the core at most 18
indices ahead of the reader, both well inside the 64 samples that each buffer
holds.

Input framing
-------------

After ``dfe_rst_n`` rises (see *Resets*) the writer looks for the first word
with ``tx_valid`` high and ``tx_carrier`` 0. That word starts frame 0. From
then on frames are eight ``dfe_clk`` cycles long, counted whether ``tx_valid``
is high or not, so a lost word can never shift one carrier against another.
A valid word in frame ``k`` is written as sample ``k`` of its carrier, unless
that carrier has already been written in frame ``k``, in which case it is
dropped. A frame is a framing error, which sets status bit ``FRAME``, when
the word in its first cycle is missing or is not carrier 0, or when it does not
carry each of the eight carriers exactly once. A carrier missing from a frame
keeps its older buffer contents at that index, and the outputs that use that
sample are undefined for ``TAPS`` indices. The writer does not realign on its
own, and only a ``dfe_rst_n`` finds frame 0 again. A frame cut short by
``dfe_rst_n`` does not set ``FRAME``, and an error in a frame whose last word
is taken on or after the first edge that samples ``dfe_rst_n`` low may not
set it.

Resets
------

Each clock domain has its own active-low reset pin, which drives only that
domain's reset synchronizer. Every register is a plain flip-flop with a
synchronous reset. The synchronizer samples the pin with two flip-flops and
drives the domain's reset and its status flag (the flag tells the other
domains that this one is not running).

- The flag and the domain's reset rise on the second edge after the first
  edge that samples the pin low, and the domain's registers take their reset
  values from the edge after it. An output may still be launched on that
  second edge. The toggles and Gray pointers that the
  domain sends to others are cleared only ``W`` cycles later. ``W`` cycles of
  the sender's clock must last at least two cycles of its slowest receiver
  plus the crossing bound of one ``core_clk`` period, so that the receiver's
  synchronizer holds the flag before a cleared toggle or pointer can reach it.
  ``W`` is 64 for ``core_clk`` (64 ns, or 58.2 ns at 0.909 ns, against 41 ns
  for ``ring_clk`` in release 1.1, whose ack toggle is cleared, and 5.1 ns for
  ``dfe_clk`` from *Ring requests around a reset* on), 4 for ``dfe_clk`` (8.1 ns against 3 ns for
  ``core_clk``) and 4 for ``ring_clk`` (80 ns against 3 ns).
- The reset is held for at least ``2W`` cycles. It ends, and the flag falls,
  on the third edge after the first edge that samples the pin high, or when
  ``2W`` cycles have passed, whichever is later.
- While a domain is held in reset every regional clock gate enable in it is
  forced on, so the reset reaches every gated register.

A receiver ignores a partner's toggles and pointers while the partner's flag
is up and for three of its own cycles after its own reset. The ring node of
the configurations that ship is the exception: it reads no flag of the core
and acts on the core's ack toggle at any time (see *Ring requests around a
reset*). It copies them into
its last-seen registers in that time, and acts on nothing.

Effect of each reset alone, with the other domains running:

``dfe_rst_n``
   The writer and the reader stop, ``rx_valid`` stays low, and frame framing
   is lost. The writer accepts words again from the fourth ``dfe_clk`` edge
   after the first edge that samples the pin high. Frame 0 then begins at the
   first carrier-0 word it accepts, and the frame index restarts at 0. The
   core sees the flag, empties its window, marks every stream to start a new
   run, and restarts at index 0 once the flag falls. The first output is
   sample 0 at ``E(16, 3)``. Configuration, coefficients and status are kept.
``core_rst_n``
   The core's window, pipeline, accumulators and configuration registers are
   cleared. Every pair is then disabled, set 0 is active and the status bits
   are zero. The coefficient SRAMs keep their contents. A ring request pending
   at the core reset, and every request that reaches the core while its flag
   is up, is answered as refused (by the core itself in every configuration
   that ships, see *Ring requests around a reset*). The reader emits zeros while the core's flag
   is up. After the reset the core takes ``F`` once its synchronizer has
   settled, sets ``base`` to ``F`` rounded down to even, loads the retire
   pointer with it, holds it for 64 cycles and only then drops its flag, so
   that the pointer never jumps while the reader watches it. The reader
   treats every sample before that index as not handled (zero, no ``LATE``).
``ring_rst_n``
   The ring node drops the frame it is receiving and the response it is
   sending. A request that the core has already carried out stays done, and
   its response is not sent. A request that the core holds behind a swap in
   progress is dropped without effect. The ring node accepts bytes again from
   the fourth ``ring_clk`` edge after the first edge that samples the pin
   high. The core
   and the data path are not affected.

The edge numbers assume that the pin was low for at least ``2W`` cycles of the
domain's own clock.

Clock domains and crossings
---------------------------

============  ============  ===============================  =======================
clock         period        drives                           reset
============  ============  ===============================  =======================
``core_clk``  1.000 ns      scheduler, data path, core       ``core_rst_n``
                            side of the ring and SRAMs
``dfe_clk``   2.0345 ns     writer, reader, SRAM ports       ``dfe_rst_n``
``ring_clk``  20 ns         ring node, coefficient staging   ``ring_rst_n``
``scan_clk``  10 ns         all three domains in shift       none
============  ============  ===============================  =======================

``core_clk`` runs at its rated period (1.000 ns, or 0.909 ns for the 1.1 GHz
grade). A slower ``core_clk``, of at most 4.5 ns, is allowed only for up to 24
frames after a restart, and in that time terms may drop (``DROP``) and
samples may leave as zero (``LATE``).

``dfe_clk`` and ``ring_clk`` are asynchronous to ``core_clk`` and to each
other. Every crossing uses one of these schemes:

=====================================  ========================================
crossing                               scheme
=====================================  ========================================
frame count ``F``, dfe to core         24-bit Gray code, two-flop synchronizers
retire pointer, core to dfe            24-bit Gray code, two-flop synchronizers
framing and late events, dfe to core   toggles, two-flop synchronizers
ring request and response              toggles, data held and qualified by them
reset flags, each pair of domains      two-flop synchronizers (in the
                                       configurations that ship, no core flag
                                       goes to ``ring_clk``)
SRAM data                              inside the two-clock macros, ordered by
                                       the pointers
=====================================  ========================================

A two-clock word is read only after both of its halves are written, and its
writer does not return to it for 32 words, so no word is read while it is
written.

Memories
--------

================================  ==================  ==========================================
instances                         macro               contents and address
================================  ==================  ==========================================
``u_ibuf_a0``, ``u_ibuf_a1``      fakeregfile_128x64  copy A; macro 0 carriers 0-3, macro 1
``u_ibuf_b0``, ``u_ibuf_b1``                          carriers 4-7; copy B the same. Word
                                                      ``{x[n|1], x[n & ~1]}``, each
                                                      ``{i[15:0], q[15:0]}``; address
                                                      ``{carrier[1:0], n[5:1]}``
``u_coef_0``                      fakeram_32x46       ``{branch[1:0], tap1, tap0}``
``u_coef_1``                      fakeram_32x46       ``{2'b00, tap3, tap2}``
``u_coef_2``                      fakeram_32x46       ``{tap4, word[23:0]}``
``u_obuf_0``, ``u_obuf_1``        fakeregfile_64x64   branches 0 and 1, 2 and 3; word
                                                      ``{y[n|1], y[n & ~1]}``, each
                                                      ``{i[15:0], q[15:0]}``; address
                                                      ``{branch[0], n[5:1]}``
================================  ==================  ==========================================

A tap is 22 bits, ``{hr[10:0], hi[10:0]}``. The coefficient macros are
addressed ``{set, s}``. Tap 4 exists only at ``TAPS`` = 5. Every input sample
is written to both copies in the same ``dfe_clk`` cycle, with the write mask
selecting the half word; copy A is read for x1 and copy B for x2 in the same
core cycle.

Each macro sits behind a wrapper (``imc_ibuf_ram``, ``imc_coef_ram``,
``imc_obuf_ram``), and each has a simulation model of the project's own with
the LEF's pins, because the shipped models are wrong or empty.

Coefficient writes use a cycle in which the scheduler issues nothing. The
core writes ``u_coef_2`` when that empty slot is at P1 and the tap macros when
it is at P8. A pending write takes the next cycle, so it completes within 10
core cycles of reaching the core.

Clock plan
----------

``scan_mode`` selects ``scan_clk`` into each of the three domains through one
clock mux a domain (``imc_clock_mux``, an AO22 cell) at the clock pins.

``core_clk`` drives a planned trunk on M6 and M7 with a double-width,
double-spacing rule. It runs north from the south pin through the inner corner
into the upper leg, and east and west along the lower leg, to six to eight tap
points. Each tap feeds a cluster of regional clock gates (``imc_clock_gate``,
an ICGx1 cell whose test enable is ``scan_en``). The tree builder makes only
the leaf trees below the gates and below the ungated taps.

==========================  ==============================================  ==========================
gates                       registers behind them                           enable
==========================  ==============================================  ==========================
``fir_state[15:0]``         FIR delay line of one stream                    stream ``s`` at P9
``stage_term``              pipeline registers P1 to P8 of the term         a term in those stages
                            generator
``stage_mix``               pipeline registers of the mixer                 a term in those stages
``stage_fir``               pipeline registers P10 to P13                   a term in those stages
``stage_sum``               pipeline register of P14 and retirement         a term or a retirement
``acc[3:0]``                accumulator slots and retire register of one    a term or a retirement
                            branch                                          for that branch
``config``                  core configuration registers                    a ring write
==========================  ==============================================  ==========================

Each enable is registered in the scheduler, one register for each gate, and
loads from the pick pipeline a cycle ahead. Scheduler state, synchronizers,
reset logic and the enable registers stay ungated. The SRAMs' clock pins hang
on their own leaf buffers from ungated taps, because a regional gate's leaf
would skip the read or write edge of an isolated term or of a coefficient
write. Release 1.5 puts a gate of each pin's own below that leaf buffer,
enabled by the pin's accesses alone (*Power recovery*).

Insertion budget (late arrival at SS with the 5% derate): clock pin and mux
42 ps, trunk 131 ps, gate 42 ps, leaf tree 110 ps, total 326 ps against the
specification's 350 ps. The trunk is balanced to 15 ps at the gates' clock
pins, which leaves room for derate inside the 25 ps window. Every leaf tree is
built to one latency target, which keeps the skew of each domain low.

The skew of a domain is the latest less the earliest clock arrival over every
flip-flop clock pin and every SRAM clock pin (``clk``, ``wclk``, ``rclk``)
that the domain's clock reaches. The regional gates' own clock pins are left
out, because the gate window covers them. The arrivals are the late arrivals
of the rising edge at SS, with the constraints' 5% late derate and propagated
clocks, on the parasitics that the router extracts from the routed wires.
Because every pin takes its late arrival, the derate of the shared trunk
cancels and no pessimism is taken back. The limit is 80 ps in each of
``core_clk``, ``dfe_clk`` and ``ring_clk``. The clock check and the clock
report of the layout flow both use this measure.

The enable path: an enable register on a leaf clock launches about 150 ps
after its gate's clock arrives, so the path from enable register to gate has
1000 - 150 - 30 (uncertainty) - 50 (derate) - 30 (gate setup) = about 740 ps.

Every enable path must meet setup at SS and hold at FF in one ``core_clk``
cycle, and no timing exception (false path, multicycle path, maximum or
minimum delay, disabled arc) may touch it. It is timed by the ICG cell's own
setup and hold arcs on ENA, against the arrival at the gate's own clock pin.
The enable registers are scan flip-flops with an inverted output only (QN),
so synthesis puts one inverter between each register and its ENA pin to
restore the level, and the repair stages may add buffers there. Inverters and
buffers are the only cells allowed on that path, because they add delay but no
function. Any other cell between the register and the gate is a fault.

``dfe_clk`` serves two clusters, the writer and input macros in the upper leg
and the reader and output macros at the east edge, and is balanced by its own
tree. ``ring_clk`` stays near the south pins.

Port budgets
------------

=========================  ==============  =============================
interface                  outside delay   left inside (SS, after 3% and
                                           insertion)
=========================  ==============  =============================
``tx_*`` (input, dfe)      0.81 ns         about 1.16 ns
``rx_*`` (output, dfe)     1.02 ns         about 0.95 ns
``ring_*`` (ring)          9 ns in, 9 out  about 10.4 ns
=========================  ==============  =============================

Every output is driven by a register, and every input goes first into a
register. Port delays count from the mean clock arrival at the registers.

Floorplan
---------

The outline is an L, made of a bounding box of width ``W`` and height ``H``
with ``W / H = 3 / 2``, less a notch of ``0.55 W`` by ``0.5 H`` at the northeast
corner, which holds the receive decimator. The upper leg is the west
``0.45 W`` of the top half, and the lower leg is the whole bottom half. The core is
the L itself, so its area is ``0.725 W H``.

The plan estimated about 6,000 um\ :sup:`2` of cells after scan and clock
tree. Release 1.0 kept an outline fixed at RTL freeze (W 186.354 um,
H 124.200 um, bounding box 23,145 um\ :sup:`2`), sized from the synthesized
cells grown by 15%; on it the netlist that enters placement started at 51.0%,
under the specification's 53%.

The outline is now derived from the starting utilization itself. The
floorplan measures the netlist that enters placement: the synthesized netlist
with each flip-flop counted as its scan twin, plus an inverter where its Q
output is used, which is all that the scan swap changes (6,768.0 um\ :sup:`2`
of standard cells), and the nine macros (1,796.0 um\ :sup:`2`). At 53% this
needs an L core of 16,158.5 um\ :sup:`2`, so a bounding box of
22,287.6 um\ :sup:`2` at the L's 0.725 share and 3:2, or H = 121.89 um.
``H`` is rounded up to two rows (0.54 um), so that the rows pair off under the
rails, and ``W = 1.5 H`` up to the site grid (0.054 um). Both roundings only
add area, so the start figure stays just under 53%:

====================  =========================
figure                value
====================  =========================
``W``                 183.060 um
``H``                 122.040 um
bounding box          22,341 um\ :sup:`2` (22,340.6)
notch from            (82.404, 61.020) um
L-shaped core         16,199 um\ :sup:`2` (16,198.6)
starting utilization  52.87%
====================  =========================

The notch's west edge is ``0.45 W`` rounded to the site grid, so the notch is
0.5499 W wide. Rounding ``H`` to one row instead would give 52.9% to 53.1%,
closer to 53% only by a few hundredths of a point and at the cost of unpaired
rows. The outline is recorded in the layout settings. The floorplan derives it
again on every run and stops if the netlist asks for another one, so the
outline cannot drift from its netlist. It never grows.

::

    y=H +-----------------+
        | ibuf a0 a1 b0 b1|      notch (decimator), 0.55 W x 0.5 H
    tx->| writer  term_gen|      2 um halo along its edges
        |        [corner] +--------------------------------+
        | sched coef  mixer     fir          summing obuf  |-> rx
    y=0 +--------+pins+------------------------------------+
        x=0     0.45 W                                    x=W

- The four input macros stand in one row along the north edge of the upper
  leg, in mirrored pairs, so that their pin edges (all pins on M4, one side)
  face a shared channel of about 10 um.
- The writer sits between the ``tx`` pins and the macros, and the term
  generator fills the south of the upper leg at the inner corner, so the term
  bus crosses the corner once, through a register stage.
- ``u_coef_2`` stands by the scheduler and mixer south of the corner, the tap
  macros by the FIR, and the two output macros side by side near the east
  edge, with the reader and ``rx`` registers between them and the pins.
- No cell lies within 2 um of the notch edges, and nothing of the block, on
  any layer, lies in the notch.
- The region around the inner corner keeps routing room for the trunk and the
  term bus under a placement density limit. Macros keep a halo for the hold
  buffers that their pins need.
- Signals route on M1 to M7. Power uses M1 and M2 rails, M5 (vertical), M6
  (horizontal) and M7 (vertical) straps, and an M8 and M9 mesh. M7 straps are
  needed because M6 and M8 are both horizontal.

Utilization
~~~~~~~~~~~

The starting utilization is measured on the netlist that enters placement,
after the scan swap, and on the L core of the outline
(16,198.6 um\ :sup:`2`, which includes the 2 um keep-out along the notch).
The used area is the LEF area of the standard cells and of the nine macros,
which lie wholly inside the core. Taps, which placement inserts, and fill are
left out, and the macro halos count as free core. The floorplan computes this
figure before it draws the outline, and the scan swap stage prints it again
from the swapped netlist. The placed and final figures are measured the same
way on their DEF files.

=================================  ===========  ============  ===========
netlist                            cells (um2)  macros (um2)  utilization
=================================  ===========  ============  ===========
synthesized                        6,166.9      1,796.0       49.2%
after the scan swap (start)        6,768.0      1,796.0       52.87%
=================================  ===========  ============  ===========

The scan flops add 9.7% to the synthesized cell area. Placement, the clock
tree and the routed repair add more after the start; their figures for the
current layout run are in the run records and the README.

The floorplan check (``make check_floorplan``) holds the placed design to the
recorded starting utilization of 52.87%: at most 0.5 points under it, because
placement only adds cells, and at most 2 points over it. On the final database
it allows up to 4 points over, because the clock tree and the routed repair
add about 1.3 points. It also holds the die to the recorded ``W`` and ``H``.
A wrong outline or lost cells move the placed figure out of this window:
release 1.0's placed design, on its larger outline, reads 52.10%, 0.77 points
under the start, and fails on the outline and on utilization
(``tests/cases/outline_bad``). The figure is recorded, with its source, in
the layout settings rather than measured in the run under check, so that a
netlist or an outline that goes wrong in one run cannot move the figure it is
held to. The floorplan stops if its own measure differs from the recorded one
by more than 0.05 points.

Power and IR drop
-----------------

The block is fed from the chip's bumps, 50 um apart for each rail, with one
over the input macro row. Each feed is the footprint of a 16 um bump pad on
the M9 straps under it, and these footprints are the sign-off sources. At
about 45 mW in 0.015 mm\ :sup:`2` (3 W/mm\ :sup:`2`), single-point feeds
would drop about 5%, so the straps are sized from the first power figure to
keep each rail at 2.5% or less of the specification's 3%. Each two-clock macro
counts 2.5 mW and each 32x46 macro 1.2 mW (estimates).

Modes
-----

``func`` runs ``core_clk``, ``dfe_clk`` and ``ring_clk``. ``shift`` runs
``scan_clk`` alone, in place of all three, with ``scan_mode`` and ``scan_en``
high. Each domain has its own scan chains. Chains 0 to 7 are ``core_clk``,
chain 8 is ``dfe_clk`` and chain 9 is ``ring_clk``, so ``K`` is 10. The RTL
ties the scan outputs low, because the chains are stitched after placement.

Size
----

``TAPS`` moves the size most, because each tap adds four real multipliers
and 16 x 2 x 18 delay-line flip-flops. The count was measured at the first
synthesis at ``TAPS`` 3, 4 and 5 (run record *Trial synthesis*):

======  =======  ==========  ================
TAPS    cells    flip-flops  cell area (um2)
======  =======  ==========  ================
3       34,305   6,407       6,663
4       37,782   7,233       7,224
5       41,679   8,213       7,841
======  =======  ==========  ================

Each tap adds about 3,700 cells. ``TAPS`` is 5. Throughput does not depend on
``TAPS``.

The plan first aimed at about 50,000 cells. The design measures fewer, and its
planned size is now what it measures. It is neither padded nor cut to reach a
count. Cells are the standard-cell instances of each netlist, without the nine
macros, the taps and the fill (layout run 16):

=====================  =======  =============================================
netlist                cells    added
=====================  =======  =============================================
synthesized            42,349
after the scan swap    42,349   none, each flip-flop is swapped one for one
placed                 44,304   1,955, nearly all scan enable and repair
                                buffers
final                  46,456   1,468 hold, 567 clock tree, 112 port and
                                5 slew buffers
=====================  =======  =============================================

Synthesis reports 42,358 cells because it counts the macros. The final layout
also holds 3,269 taps and 240,951 fill cells. On the outline of release 1.1
(layout run 21) the same netlist places as 44,238 cells and ends as 46,317,
with 3,232 taps and 221,891 fill cells.

RTL freeze
----------

The RTL is frozen with the outline above. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

ECO 1: every admitted index issues
----------------------------------

Release 1.1 departs from two rules of this specification. Its scheduler never
issues index ``base + 7``: a stream's window offset has three bits, offset 7
means that the stream has passed offsets 0 to 6, and the picker looks at
offsets 0 to 6 only. *Scheduling and retirement* (Issue) lets a stream issue
every admitted index of the eight-index window. After a ``dfe_rst_n`` restart
the core also retires nothing for 64 core cycles, a hold that *Resets* states
only for a core reset. Both matter only with ``core_clk`` below its rated
frequency. With the core at 4.5 ns for 24 frames after a restart, release 1.1
drops terms of index 7, where the rules drop none.

ECO 1 corrects both on the signed-off database of release 1.1. The RTL, the
testbench and the scripts of release 1.1 stay as they are, so that ``make``
still rebuilds it. The change to the RTL and the testbench is a patch in
``eco/``, which ``make`` applies to a copy. ECO 1 has its own sign-off
configuration, ``signoff/imc_eco1.toml``, with the limits of ``imc``.

Issue at offset 7
   Each stream's offset gets a fourth bit. Offsets 0 to 7 name the next index
   of the window that the stream has to issue or skip, and offset 8 means that
   it has passed all eight. The picker reads all eight levels of the window,
   so the priority grows from 14 groups (two for each level, above and below
   the last pick) to 16. A stream at offset 7 that is not enabled in the slot
   of ``base + 7`` now skips to 8. At a retirement every offset above 0 drops
   by one, so offset 8 becomes 7. A stream issues or skips at level 7, as at
   every level, only once ``base + 7`` is admitted. In the cycle after a
   retirement, the slot of the new ``base + 7`` still holds the set of the
   retired index, and the admitted count (held on four bits) keeps a stream
   from skipping on it. Offset 8 matches no level. No other rule changes: the
   deadline, the retirement and the round-robin order already cover all eight
   slots.

The picker's loop
   The loop runs from the offsets through the level match, the 16-group
   priority and the grant to the offsets' next state, in one cycle as before.
   Both next values of each offset (stay and step, each already corrected
   for a retirement) are formed before the grant is known, and the grant only
   selects. The priority over 16 groups has the depth of the one over 14
   (four levels of a prefix tree). The pending flag of a stream used the set
   of the picked term, which is an OR over all 16 grants. Since the grant is
   one-hot, the stream's own set gives the same value, so the pending flag
   now uses it and leaves that OR off the path. Release 1.1's worst routed
   path ran from ``u_scheduler.base[1]`` to ``u_scheduler.pending[8]``.

Restart without a hold
   The 64-cycle hold after a core reset exists so that the reader never sees
   the retire pointer jump. At a ``dfe_rst_n`` restart the reader is itself
   held in reset, for at least ``2W`` = 8 ``dfe_clk`` cycles after the
   sample clock domain's flag rises, and it acts on the pointer three cycles
   later still. ECO 1 therefore loads zero into the retire pointer on the
   first core cycle that sees the flag, while the reader is in reset, and
   goes straight to running, with ``base`` at 0, when the flag falls. The
   reader takes the core's first index from the pointer only when it sees the
   core's flag fall after seeing it up, and the flag rises one core cycle
   after the pointer is loaded, so the reader never reads it in motion. The
   reader leaves its own reset with index 0 as its first index, which is
   right for a restart, so a flag that falls before the reader acts is no
   hazard either. With ``core_clk`` slower than about 4 ns the load can land
   after the reader's reset has ended (at 4.5 ns up to 18 ns after the flag
   rises, against 16.3 ns), but the reader still takes no value from the
   pointer until the flag falls or sample 0 is due, 16 frames later. The core
   reset keeps its hold, because there the reader runs throughout.

   The load wins over a retirement. No retirement publishes the pointer from
   the first cycle that sees the flag until the core runs again, and one that
   ends after that publishes ``base``, which is 0 by then. Terms still in the
   pipeline at the restart are not added, the accumulators are cleared, and
   every stream starts a new run. A restart during the hold after a core
   reset leaves the hold for the restart path. While the restart lasts, the
   core's flag is up, so ring requests to core registers are refused.

The restart rule in *Resets* (``dfe_rst_n``) reads as before: the core empties
its window and restarts at index 0 once the flag falls. ECO 1 adds that it
does so without a hold.

=============================  ==============================================
registers                      change
=============================  ==============================================
``offset[0..15][3]``           16 flip-flops added
``offset``, ``gap``,           next state from the 16-group picker
``pending``, ``last_pick``,
the P1 addresses and tokens
``state``, ``busy``, ``base``  a restart goes from DFE to RUN
``retire_gray``                loaded with 0 when a restart begins
=============================  ==============================================

No register is removed. The netlist difference that synthesis gives, the
cells that the layout adds and removes, and the bounds of the frozen figures
are in the run record ``runs/eco-01.rst``.

Speed grade: 1.1 GHz
--------------------

Release 1.3 adds a faster grade of release 1.2 for radio units whose core PLL
runs at 1.1 GHz. ``core_clk`` has a period of 0.909 ns, with 27.3 ps of setup
uncertainty (3%) and 8 ps of hold uncertainty. Everything else that this
specification fixes stays as it is: the function of release 1.2, the L outline
and notch, the pins and their order, the other three clocks, the port budgets,
insertion, skew, trunk, gating and IR limits, and the throughput at the rated
load, which now takes 894 of every 1,000 core cycles. The grade has its own
sign-off configuration, ``signoff/imc_1g1.toml``, whose locked limits differ
from those of ``imc`` only in ``core_clk``. Release 1.2 stays the 1.0 GHz
hand-off.

The grade is built from release 1.2's RTL (release 1.1's with ECO 1's patch)
by release 1.1's stage scripts, in ``build/g1/``. What differs lies in the
grade's own files: the constraints ``constraints/func_1g1.sdc`` and the
settings ``flow/settings_1g1.tcl``, which the layout reads over
``flow/settings.tcl``. Three of those settings are new to release 1.1's stage
scripts (``outline_from_netlist``, ``tree_max_slew`` and
``setup_repair_options``), and the scripts keep release 1.1's steps where
they are not set. ``make g1_layout`` builds the grade, and ``make`` still
rebuilds releases 1.1 and 1.2 as they were.

Outline and start
   The grade drops into release 1.1's slot, so its settings take the
   recorded outline (W 183.060 um, H 122.040 um) rather than the one that
   its own netlist would derive, and record the grade's own starting
   utilization, measured on its netlist after the scan swap. Synthesis at
   0.909 ns with RVT and LVT cells gave 6,797.1 um\ :sup:`2` of cells, which
   starts at 53.05% on the slot (layout run 32). With SLVT in the library as
   well, synthesis gives 6,677.2 um\ :sup:`2`, with 3,739 of its 41,363
   cells SLVT. That netlist starts at 52.31% and closes with as much slack
   (layout run 33), so the grade uses it.

Release 1.2 at 0.909 ns
   ``make g1_ends_release`` times release 1.2's routed database (layout run
   30, which rebuilt run 28 with the same figures) at SS under the grade's
   constraints, with sign-off's extraction. Each
   core-to-core path loses 91 ps of period and gains 2.7 ps of uncertainty,
   so a path with less than 88.3 ps of slack at 1.0 GHz fails. 474 ends fail,
   all inside ``core_clk``, and the worst misses by 61.4 ps:

   ======================================  =====  =======  ==========
   class                                   ends   failing  worst (ps)
   ======================================  =====  =======  ==========
   FIR products (P10 to P11)               420    142      -61.4
   picker and issue (scheduler loop)       241    140      -58.4
   FIR adder tree and rounding (P12-P13)   114    43       -48.6
   mixer rotation (P7 to P8)               128    36       -45.8
   term generator (P2 to P7)               238    69       -42.8
   mixer NCO and table (P2 to P6)          34     6        -21.6
   accumulator read-add-write (P14)        445    38       -14.1
   SRAM paths                              24     0        +33.8
   crossings (under 0.909 ns)              4      0        +93.4
   ======================================  =====  =======  ==========

   Ends with more than 100 ps of slack are not listed. Among them are every
   port, with the core chains' scan ports at 40% of 0.909 ns, and the 25 gate
   enables, whose worst setup slack falls from +573.5 ps to about +485 ps.
   Hold does not depend on the period: release 1.2 holds +5.2 ps at FF.

What closes each class
   The worst path runs from ``u_fir.p10_hi`` to ``u_fir.p11_nim_hi`` and
   arrives at 1,195.6 ps, about 905 ps of it after the register's clock pin,
   so it must become 7% faster. At SS an SLVT cell is 15 to 19% faster than
   its LVT twin and about 35% faster than its RVT twin (NAND2x1, AO22x1,
   XOR2x1 and BUFx2, mid-table). Threshold voltage therefore closes every
   class without an RTL change: about half of the LVT cells of the worst
   paths, or a third of their RVT cells, must become SLVT.

   - The FIR, mixer and term generator classes are multipliers and adder
     trees between registers. Synthesis maps them again at 0.909 ns, and the
     repairs after placement, the tree and routing may take SLVT cells.
     Once the tree is built the grade misses by about 100 ps, so the setup
     repairs after the tree and on the routed database change as many cells
     as they need, where release 1.1's change a few at a time (layout runs 35
     and 36).
   - The picker's loop and the accumulator's read-add-write are one cycle by
     construction, so only faster cells and short wires close them. The
     repairs swap their cells to SLVT.
   - Crossings, ports and gate enables pass without change. SRAM paths pass
     too, but only as an estimate: the views are typical only, under the
     10% derate of the constraints. ``make g1_sram_derate`` times the grade
     with the macros' delays and checks derated by 1.46 instead, the largest
     slow-to-typical ratio of the kit's cells (NAND2x1, BUFx2, AO22x1 and
     DFFHQNx1, RVT and LVT, mid-table).

   The worst paths of the 474 failing ends pass through 3,066 standard cells
   (798 RVT and 2,268 LVT), 6.5% of release 1.2's 46,974. If each of them
   became SLVT, the share would stay far below the specification's 32%. The
   repairs may take SLVT anywhere, and the project's own count
   (``make check_shares``) measures the share on the final netlist. The clock
   tree keeps its LVT buffers, so the insertion delay does not change with the
   grade. Its leaf trees are built to 50 ps of clock slew on placement
   estimates, below sign-off's 60 ps at TT, because a leaf built to 60 ps
   routed at 60.7 ps (layout run 34).

   At FF an SLVT cell is faster still, so every path through it loses hold
   slack, the short ones too. A launch flip-flop of a critical path also
   drives its scan hop to the next flip-flop, the shortest path of the block,
   and release 1.2 holds only +5.2 ps at FF. The repairs therefore mend hold
   at FF after every step that can swap cells: after the tree, and in the
   routed repairs of both modes, each of which times hold again once setup is
   repaired. The hold margins stay those of release 1.1, and sign-off's hold
   at FF in both modes is the measure.

Constraints at 0.909 ns
   Every number of the functional constraints that follows from the core
   period changes with it, and no other:

   ============================================  ========  ========
   constraint                                    1.0 GHz   1.1 GHz
   ============================================  ========  ========
   ``core_clk`` period                           1,000 ps  909 ps
   ``core_clk`` setup uncertainty                30 ps     27.3 ps
   crossings to and from ``core_clk``            1,000 ps  909 ps
   ``core_rst_n`` and ``scan_en``                1,000 ps  909 ps
   core chains' scan ports (40%)                 400 ps    363.6 ps
   ============================================  ========  ========

   A crossing's bound is the shorter period of its two clocks, so that a Gray
   pointer changes one bit at a time at its receiver. ``dfe_clk`` and
   ``ring_clk`` keep their budgets, and the shift mode is unchanged. The gate
   enables have no exception, so they are timed at the new period as they
   are. The layout settings hold no number derived from 1.0 ns.

Power and IR drop
   Release 1.2 draws 59.6 mW in the workload at SS. Switching power grows with
   the clock, so the grade draws at most 1.1 times that, 65.6 mW, and the
   macros' fixed estimates make it less. An SLVT cell leaks about 30 nW at SS
   (6.4 times its LVT twin), so even 5,000 of them add only 0.15 mW. The
   grid of release 1.1 dropped 1.72% at 59.6 mW, and the drop grows with the
   current, to about 1.9% at 65.6 mW, under the specification's 3%.

Resets at 0.909 ns
   ``W`` stays 64 in the grade. The rule in *Resets* asks that 64 core cycles
   last at least two ``ring_clk`` cycles plus one core period (41 ns), and at
   0.909 ns they last 58.2 ns.

Testbench at 0.909 ns
   The grade runs release 1.2's testbench unchanged, with ``+period_ns=0.909``
   for every run. Under the bench's own time precision of 1 ps the simulator
   would round the half period of 0.4545 ns to 455 ps, so ``make g1_bench``
   builds the bench at a precision of 1 fs, which the simulator applies over
   every module, and the core clock runs at 0.909 ns, measured edge to edge.
   Every run passes there, ``restart_phase`` included, which predicts the
   core clock's phase about 400 ns ahead from the nominal period. Built at
   1 ps, where the clock runs at 0.910 ns, ``restart_phase`` must fail on
   the release phase alone, which shows that the rule sees the period it
   runs at. The runs that slow the core clock set it back to 1.0 ns rather
   than to the plusarg's period, so only the runs without a slowed phase run
   wholly at the grade's clock. Sign-off takes its time precision from the
   grade's design file, which gives 1 fs, so its bench, coverage, mutants,
   gate-level runs and power run the core at 0.909 ns too. Sign-off's bench
   takes at most twelve runs and not the four of the ECO 1 review,
   ``restart_phase`` among them.

Second slot
-----------

Release 1.4 lays out release 1.2 for a second radio unit ASIC, whose receive
decimator is narrower and taller. Its notch at the northeast corner takes
``0.5 W`` by ``0.6 H`` of the bounding box, against ``0.55 W`` by ``0.5 H``
in release 1.1's slot. Everything else that this specification fixes stays
as it is: the function of release 1.2 at 1.0 GHz, the 3:2 bounding box, the
2 um keep-out along the notch edges, the 53% starting utilization from which
the outline is sized, the pin edges and their order, signal routing on M1 to
M7 with M8 and M9 for power, the clocks, both modes and every limit. The
derivative has its own sign-off configuration, ``signoff/imc_slot2.toml``,
whose locked limits differ from those of ``imc`` only in the die-area goal
(at most 22,938.0 um\ :sup:`2`).

The derivative is laid out anew from release 1.2's RTL (ECO 1's patched
copy) and its synthesis at 1.0 GHz, by release 1.1's stage scripts, in
``build/s2/``. What differs lies in the settings ``flow/settings_slot2.tcl``,
which the layout reads over ``flow/settings.tcl``: the notch shares, the
recorded outline and start, the places of the coefficient macros, the south
pins and the trunk. Releases 1.1 and 1.2 and the grade are rebuilt
unchanged.

Outline of the second slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan measures the netlist that enters placement as in *Floorplan*.
Release 1.2's synthesis gives 6,688.3 um\ :sup:`2` of cells after the scan
swap and 1,796.0 um\ :sup:`2` of macros. At 53% this needs an L core of
16,008 um\ :sup:`2`, which is 0.7 of the bounding box with the new notch,
so ``H`` = 123.47 um before rounding. ``H`` is rounded up to two rows and
``W = 1.5 H`` up to the site grid:

====================  ==========================  ==========================
figure                second slot                 release 1.1's slot
====================  ==========================  ==========================
``W``                 185.490 um                  183.060 um
``H``                 123.660 um                  122.040 um
bounding box          22,938.0 um\ :sup:`2`       22,340.6 um\ :sup:`2`
notch from            (92.772, 49.464) um         (82.404, 61.020) um
upper leg             92.8 x 74.2 um              82.4 x 61.0 um
lower leg             185.5 x 49.5 um             183.1 x 61.0 um
L-shaped core         16,058.4 um\ :sup:`2`       16,198.6 um\ :sup:`2`
starting utilization  52.83%                      52.87%
====================  ==========================  ==========================

The bounding box equals the specification's die-area goal for the
derivative. The upper leg grows by 1,855 um\ :sup:`2` (to
6,883 um\ :sup:`2`) and the lower leg loses 1,995 um\ :sup:`2` (to
9,175 um\ :sup:`2`). The outline and the start are recorded in the
derivative's settings, and the floorplan stops if its own measure differs.

Units in the legs
~~~~~~~~~~~~~~~~~

``scripts/unit_areas.py`` gives each placed cell the unit of the nearest
register or macro through nets of fanout 32 or less, and sums the cell area
of each unit in each leg. On release 1.2's final database (layout run 44),
the units lie as follows:

================  =======  ==========  ==========
unit              cells    upper leg   lower leg
                           (um2)       (um2)
================  =======  ==========  ==========
``u_fir``         17,721   0.5         3,005.7
``u_summing``     8,127    0.0         1,302.0
``u_term_gen``    5,889    836.5       0.7
``u_mixer``       4,490    500.1       136.8
``u_scheduler``   4,228    8.2         530.1
``u_config``      2,223    1.8         263.2
``u_in_writer``   1,596    175.5       36.5
``u_ring_node``   1,480    0.0         207.4
``u_out_reader``  603      57.2        45.3
others            617      76.3        24.8
cells             46,974   1,656.1     5,552.5
macros                     1,123.6     672.4
================  =======  ==========  ==========

The final database holds the clock tree and the repair's buffers, each
counted with the unit that it serves, so the figures are about 2 points above
the start.

In release 1.1's slot the upper leg holds the writer, the term generator and
most of the mixer, and the lower leg holds the scheduler, the configuration,
the FIR, the summing network, the reader and the ring node. If the units kept
their legs, the lower leg would read 67.8% on the new outline and the
upper leg 40.4%. The derivative therefore moves the mixer whole, the
scheduler and the core configuration into the upper leg, so the data flow
reads from the input buffers in the north of the upper leg, through the
writer, the term generator, the scheduler and the mixer in the upper leg, down
into the FIR in the west half of the lower leg, and east through the summing
network to the output buffers by the ``rx`` pins. The estimate is then 54.9%
for the upper leg and 57.0% for the lower leg, with the macros and on final
areas, against 56.1% for the whole L.

The term bus crosses from the upper leg into the lower one once, from the
mixer's P8 register to the FIR's delay lines, as in release 1.1, where the
mixer's registers lie around (37, 65) um and the delay lines around
(16, 30) um. The two legs now share a 92.8 um boundary (82.4 um before), so
the bus has more room. The tap macros stand east of the corner, 50 um from the
FIR's products, as before, and their read at P8 and the products' registers
at P10 keep two cycles for that distance. ``u_coef_2`` moves up with the
scheduler and the mixer, so its NCO word and the scheduler's reads stay inside
the upper leg. Its tap 4 (22 bits, read at P1) now crosses between the legs
as well, through its pipeline registers to the FIR at P10, beside the term
bus, the P8 addresses of the tap macros, the retire pointer and the gate
enables.

Macros and pins
~~~~~~~~~~~~~~~

Every macro is found by query and placed from the new outline's edges and
inner corner, as in release 1.1. Each offset is rounded to the row and site
grid, and the macro placer then moves the origin up to the next 0.048 um step
in y, which puts the macro's M4 pins on the M4 tracks:

====================  ======================  ==================================
macro                 place (lower left, um)  rule
====================  ======================  ==================================
``u_ibuf_*``          x 16.794 to 70.568,     row from the west and north edges,
                      y 90.048                as before
``u_coef_2`` (MY)     (71.334, 63.456)        21.438 west and 13.878 north of
                                              the inner corner
``u_coef_0`` (R0)     (117.018, 8.928)        24.246 east of the corner and
                                              40.554 below it
``u_coef_1`` (R0)     (117.018, 27.312)       24.246 east of the corner and
                                              22.194 below it
``u_obuf_0`` (R0)     (144.774, 10.800)       14 um from the east edge, side
``u_obuf_1`` (R0)     (163.134, 10.800)       by side, centred in the lower leg
====================  ======================  ==================================

The input row keeps its 16.8 um writer strip by the ``tx`` pins and now ends
20.2 um short of the notch keep-out, which leaves the term generator room
beside copy B. ``u_coef_2`` moves into the upper leg with the scheduler and
the mixer that read it, with its pins facing east to the corner. Between its
east edge (77.4 um) and the keep-out (90.8 um) lie 13.4 um of rows, of which
the first 5 um are its low-density pin strip and which the north spine of the
trunk crosses, so routing and taps there are read at global route and in
sign-off's layout checks. The tap
macros stand one above the other by the start of the FIR, pins facing west,
and are centred in the lower leg's 47.5 um of rows below the keep-out (about
9 um of rows below ``u_coef_0`` and 9 um above ``u_coef_1``). The output
macros are 28.0 um tall, which leaves 10.8 um of rows below them and 8.7 um
above them to the keep-out. Each macro keeps its 1 um row halo and the 5 um
low-density strip in front of its pins. The corner reserve keeps its size
and moves with the corner.

The pins keep their edges and order. The 36 ``tx`` pins spread over the upper
leg's west edge, 74.2 um long, at 1.84 um (release 1.1: 1.47 um). The 35
``rx`` pins spread over the lower leg's east edge, 49.5 um long, at 1.18 um
(1.51 um). The 47 south pins keep their 0.768 um pitch and are centred so that
``core_clk`` lies at half of ``W`` (x = 92.745 um), 27 nm west of the inner
corner, from x = 75.85 to 111.20 um.

Clock trunk
~~~~~~~~~~~

The trunk keeps its structure: a root buffer by the south pins, a spine north
to the inner corner and into the upper leg, and spines west and east along the
lower leg, with seven taps. The north spine turns at 0.47 ``W`` (87.2 um),
4 um inside the keep-out of the notch's west edge. The taps follow the units:
two in the upper leg (by the corner for the scheduler and the configuration,
and under the input row for the term generator, the mixer and the input
macros' read clocks), and five along the lower leg (the FIR's delay lines in
the west, the FIR's pipeline, the middle by the tap macros, east of the FIR
and east by the summing network). Each of the 25 regional gates is placed at
its registers and joins the nearest tap, as before.

The root moves 10.3 um east with ``core_clk``, so the run to the east tap
shortens by about 8 um and the run to the upper tap, now about 134 um through
the corner, becomes the longest, about 12 um longer than before. At about
0.3 ps a micron on the sized trunk that adds about 4 ps to the latest gate,
and the insertion budget of *Clock plan* (326 ps) becomes about 330 ps, under
the 350 ps limit. The trunk sizing stops at a 10 ps gate window (the layout
setting), inside the 15 ps balance of *Clock plan* and the 25 ps limit. The
leaf trees keep release 1.1's 60 ps slew target. The grade built them to
50 ps after one of its leaves routed at 60.7 ps at TT, so sign-off's clock
slew at TT is read on the derivative's first routed database.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.1's, drawn over the new L. The bumps keep their places
from the die's lower-left corner: ``VDD`` pads at x = 25, 75, 125 and 175 um
and y = 15, 65 and 115 um, ``VSS`` pads at the same x and y = 40 and 90 um,
each counted where its centre lies over the block. The new notch drops no
pad of the lower leg, whose rows lie at y = 15 and 40 um, and the upper leg
keeps the same six pads as before, with the ``VSS`` pad at (75, 90) um now
reaching three more M9 straps, east of x = 82 um, that the wider leg adds.
``scripts/power_sources.py`` regenerates the feed points from the
derivative's routed database into ``signoff/power_sources_slot2.toml``.

The core is 0.9% smaller and the workload the same. The points farthest from
their rail's pads are now the upper leg's east side (15 um east of the
x = 75 um column, against 5 um before) and the lower leg's top rows east of
the corner, 34 um above the ``VDD`` row. Release 1.1's grid dropped 1.72%
at release 1.2's 59.6 mW, so the drop is expected near 2% on each rail,
under the 2.5% that the grid was sized for and the specification's 3%. The
places to watch are the tap macros and the output macros, whose estimated
power sits in the lower leg's upper half, and the upper leg's east side.

What placement and global route must show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run goes on to detailed routing only when:

- the placed design is within the floorplan check's window of the 52.83%
  start, and each leg's utilization (``scripts/unit_areas.py``) is within 3
  points of the other;
- placed setup at SS is met over the whole block and within 20 ps of release
  1.1's placed figure (layout run 21: +27.9 ps, FIR products +29.8 ps), whose
  netlist differs only in the scheduler's cones, by class: the FIR products
  (P10 to P11), the mixer's rotation, the picker's one-cycle loop, the
  accumulator's read-add-write, the term bus and tap 4 between the legs, and
  the macros' address and data paths;
- global routing ends with no overflow on any layer, and the congestion map
  of the lower leg, whose rows are 11.6 um shorter in height, shows no hot
  spot between the tap macros and the output macros.

After the clock tree, the gate window (at most 25 ps), the insertion
(at most 350 ps) and the skew of each domain (at most 80 ps) are read before
routing. The final utilization must stay within 4 points of the start
(56.83%). Release 1.1 grew by 2.36 points from its start to its final
database, and release 1.2's cells would read 56.07% on the new L, so about
0.8 points remain for the longer wires.

If the floorplan cannot close, the macro places, the corner reserve and the
unit regions are redesigned first. An RTL change would need a patch on ECO 1
under the locked testbench, reviewed like ECO 1.

Power recovery
--------------

Release 1.5 is release 1.2 with a clock gate in front of each SRAM clock
pin, enabled only on the edges that carry an access. It drops into release
1.1's slot in place of release 1.2: the outline, notch, halos, pins and pin
order, power grid, bumps, trunk, the 25 regional gates and every limit of the
specification stay as they are, at 1.0 GHz. Its sign-off configuration,
``signoff/imc_lp1.toml``, includes locked limits that differ from those of
``imc`` only in one more goal, ``power_mw`` at most 50.0 (sign-off's power at
the rated load, SS). Releases 1.1 and 1.2, the grade and the second slot are
rebuilt unchanged.

The RTL change is a patch on ECO 1's patched RTL, ``lp1/lp1_rtl.patch``, which
make applies after ECO 1's patches into ``build/lp1/src``. The bench is
release 1.2's (the locked testbench with ECO 1's bench patch), unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power of release 1.2 at the rated load (the bench's workload run
on the final netlist, SS) is 59.56 mW. The per-instance figures give the
macros' share.

===========================  ========  ==========================================
kind                         mW        of which
===========================  ========  ==========================================
macros                       51.97     18.60 fixed estimate (2.5 mW per two-clock
                                       macro, 1.2 mW per 32x46 macro), 32.18
                                       internal (clock-pin energy), 1.16
                                       leakage, 0.03 switching
clock network                1.44
sequential                   3.00
combinational                3.16
total                        59.56     Liberty's internal 36.51, switching 3.07
                                       and leakage 1.38, and the fixed estimate
===========================  ========  ==========================================

The macros' Liberty charges 1.345 pJ on the rising and on the falling edge of
every clock pin, with or without an access. A ``core_clk`` pin therefore
burns 2.69 mW and a ``dfe_clk`` pin 1.32 mW. Each two-clock macro reads
4.15 mW (one pin of each clock and 0.13 mW of leakage), and each 32x46 macro
2.83 mW. The fixed estimate is added by sign-off for each macro whatever its
clock does, so it cannot be recovered.

Note that the recovered power rests on that model. A memory that gates its
own periphery when it is not enabled would save less, because its idle edges
already cost less than its access edges.

Accesses at the rated load
~~~~~~~~~~~~~~~~~~~~~~~~~~

From the data flow: every ``dfe_clk`` cycle writes one input macro of each
copy (carriers 0 to 3 into macro 0, 4 to 7 into macro 1), so each write pin
takes half the edges. Each term read at P1 reads one input macro of each copy,
chosen by the carrier of x1 and of x2, and one ``u_coef_2`` word, and reads
the tap macros at P8. Coefficient writes use empty slots. At 983.04 Msps of
terms nearly every core cycle carries a term, so the coefficient macros are
busy in almost every cycle, and the input macros share the reads by the
carriers that the pairs use. Retirement writes each output macro twice a
frame (the two halves of a word), and the reader reads each twice a frame.

The shares in the table are the bench's own counts on the patched RTL (make
``lp1_bench``, workload run): in the measurement window at the rated load, and
over the whole run, which starts with about 39 us of start-up and
configuration before the pairs are swapped in. Sign-off's power takes the
whole run.

====================  ========  ============  ============  ============
pin                   clock     idle edges,   idle edges,   saved over
                                rated load    whole run     whole run
====================  ========  ============  ============  ============
``u_ibuf_*/wclk``     dfe_clk   50.0%         50.0%         0.66 mW each
``u_ibuf_a0/rclk``    core_clk  44.7%         83.3%         2.24 mW
``u_ibuf_a1/rclk``    core_clk  57.0%         87.0%         2.34 mW
``u_ibuf_b0/rclk``    core_clk  44.7%         83.3%         2.24 mW
``u_ibuf_b1/rclk``    core_clk  57.0%         87.0%         2.34 mW
``u_coef_*/clk``      core_clk  1.7%          70.2%         1.89 mW each
``u_obuf_*/wclk``     core_clk  87.7%         87.7%         2.36 mW each
``u_obuf_*/rclk``     dfe_clk   75.0%         75.1%         0.99 mW each
====================  ========  ============  ============  ============

An idle edge is one without an access, which the gate removes.

Sign-off's power averages the whole workload run, of which about 30% is at
the rated load: the input macros' reads are 16.7% of all edges over the run
against 55.3% in the window, and the coefficient macros' accesses 29.8%
against 98.3%. Over the whole run the gates remove 24.2 mW of clock-pin
energy, so sign-off's power should read about 35.5 mW with the gates' and
enable registers' own power (about 0.2 mW), well within the goal of 50.0 mW.
In steady operation at the rated load they remove 15.0 mW of the macros'
32.2 mW, which leaves 18.6 mW of fixed estimate, 1.2 mW of macro leakage and
17.3 mW of clock-pin energy, 37.1 mW before the logic. The logic's own power
in that window is higher than its average over the run, because the pipeline
and its regional gates idle during the start-up, so the window's figure is
measured and not derived from the run's average: ``make lp1_power`` gives
both releases' power over the whole run and in the measurement window, at the
rated load and with half the pairs idle.

With half of the pairs disabled, the term rate halves, so the input
macros' reads and the coefficient macros' accesses halve while the writes and
the output reads stay. The gates then remove about 21.5 mW in steady
operation, against 15.0 mW at the rated load. The input macros' share of
that depends on which carriers the remaining pairs use.

Measured by ``make lp1_power`` on the final layouts (layout runs 48 and 52):

========================================  ===========  ===========  ========
span of the workload run                  release 1.2  release 1.5  saved
========================================  ===========  ===========  ========
whole run, rated load (sign-off's span)   59.6 mW      35.3 mW      24.3 mW
window, rated load                        70.8 mW      55.8 mW      15.0 mW
window, half the pairs idle (0 to 3)      63.4 mW      41.8 mW      21.6 mW
========================================  ===========  ===========  ========

The savings are those counted above. At the rated load, though, release 1.2
draws 70.8 mW, not the whole run's 59.6 mW, so release 1.5 reads 55.8 mW in
the window, over the goal of 50.0 mW, while sign-off's ``power_mw`` (the
whole run) reads 35.3 mW and meets it. What remains in the window is the
fixed estimate (18.6 mW), the coefficient macros (7.9 mW, busy on 98.3% of
the edges, which no gate of its own pin can remove), the input macros' reads
(5.3 mW), their writes and the output macros (4.0 mW), the leakage (1.4 mW)
and the logic at full rate (18.7 mW). Getting under 50.0 mW there would take
fewer accesses or less logic power, not only fewer idle edges: a change of
release 1.2's RTL beyond this release's gates.

The gates
~~~~~~~~~

Each of the 15 SRAM clock pins has its own ``imc_clock_gate``
(``u_sram_gate_<pin>``) at the top of the block, between the domain's clock
and the macro's wrapper. Their test enable is ``scan_en``, as for the regional
gates, so every macro takes every edge in shift. Each enable is a register of
its own that loads on the edge before the access, with the same next state as
the access register that the macro samples on the next edge. The gate
therefore passes an edge exactly when the macro reads or writes on it.

==========================  =====  ================================  ======================================
gates                       clock  enable register                   next state, as the access
==========================  =====  ================================  ======================================
``ibuf_{a,b}{0,1}_rclk``    core   ``u_scheduler.en_ibuf_*_rclk``    the P1 read of that macro
                                                                     (``ibuf_*_ren``), loaded at P0
``coef0_clk``,              core   ``u_scheduler.en_coef0_clk``,     the P8 tap read or write
``coef1_clk``                      ``u_scheduler.en_coef1_clk``      (``coef_tap_ce``), loaded at P7
``coef2_clk``               core   ``u_scheduler.en_coef2_clk``      the P1 word read or write
                                                                     (``coef2_ce``), loaded at P0
``obuf{0,1}_wclk``          core   ``u_scheduler.en_obuf*_wclk``     the summing network's write enable:
                                                                     ``retire_load0`` or ``retire_load1``,
                                                                     loaded only while ``en_sum`` is high
``ibuf_{a,b}{0,1}_wclk``    dfe    ``u_in_writer.en_ibuf_*_wclk``    the writer's ``wen_lo`` or ``wen_hi``
``obuf{0,1}_rclk``          dfe    ``u_out_reader.en_obuf*_rclk``    the reader's ``ren_0`` or ``ren_1``
==========================  =====  ================================  ======================================

The ``core_clk`` enables are registered in the scheduler, as the Clock plan
asks of every gate enable, and the ``dfe_clk`` enables in the writer and the
reader. All 15 are ungated flops. The output macros' write enable sits in the
summing network behind the regional gate ``stage_sum``, so it loads only on
the edges that ``en_sum`` passes. Its copies in the scheduler are ungated
flops that hold their value while ``en_sum`` is low, so they load on exactly
the same edges, with the same next state and the same reset. Every other
access register is an ungated flop whose enable copy has the same next state
and reset. ``make lp1_formal`` proves by induction, for each of the three
units with free inputs, that every enable equals its access in every cycle
after the first two cycles of a reset (every reset of the block lasts
longer), restarts and flushes included. No access moves by a cycle, so the port timing of the
specification (``doc/interface.rst``), the latency budget and the 13 cycles
from buffer read to accumulator write (against the limit of 20) are as in
release 1.2.

While a macro's clock is stopped, its read data holds the last word read. In
the macros' models the read data changes only on an edge with a read, in
release 1.2 as well, so the read data of the gated block equals release 1.2's
in every cycle. The registers that capture read data in a cycle without a read
(P2 for the input macros and ``u_coef_2``, P9 for the tap macros, the reader's
launch register) carry no valid term or sample with it, as in release 1.2.

Each run of the bench checks the gates through simulation-only assertions in
the top: ``a_<pin>_stopped`` fails when a macro takes an access on an edge
that its gate stopped, and ``a_<pin>_idle`` when an edge passes a gate without
an access. Both hold outside shift, once the domain is out of reset. They
judge functional operation, which is all that the bench runs: in scan
capture the gates and the access registers hold chain values, and the gates
then follow their enables as the regional gates do. The bench's runs reach
every gate. Input writes and output reads run in every run, reads and
retirements in every run with traffic, coefficient writes in ``coef`` and
``enable``, core resets under traffic in ``reset_core``, restarts with terms
in flight in ``reset_dfe``, ``restart_busy`` and ``restart_hold``, and
isolated terms where a run disables pairs (``enable``). The
project's bench build binds a monitor (``lp1/sram_gate_monitor.sv``) that
counts each pin's edges, passed edges and accesses, and ``make lp1_bench``
gives the share that each gate removed. ``make lp1_gates_bad`` runs copies
with a gate held open or an enable that drops one kind of access, and each
must fail on its assertion.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock tree stage places each gate at its macro's clock pin, below the
macro's own leaf buffer from an ungated tap (or from the ``dfe_clk`` tree),
and sizes it to ICGx2 in LVT, since an ICGx1 would drive the 25 fF macro pin
slowly. The gate takes the place of a pad buffer in the macro's branch: the
stage pads each macro clock pin up to the mean register arrival of its clock,
measured at the macro pin behind the gate. Insertion thus stays near the mean
register arrival (about 290 ps against the 350 ps limit), skew within each
domain keeps the 80 ps limit with the gate's delay in each macro's branch, and
the macro input pins see the same clock as in release 1.2, so their hold repair
is as before. The SRAM gates are not regional gates: the trunk, its 25 gates,
their taps and the 25 ps window are unchanged, and the trunk report lists the
SRAM gates in a table of their own.

An enable path runs from an ungated register to a gate at the same macro's
pin, whose clock arrives about a gate's delay ahead of the registers. It has
most of a cycle (about 850 ps), meets setup at SS and hold at FF with no
exception, and the project's enable check covers these gates with the
regional ones. Their next-state logic is that of the access registers, so the
picker's loop gains at most one load on each of its outputs.

The 15 enable registers are scan flops in the core chains and chain 8. The
gated share of ``core_clk`` flops falls by the nine new ungated flops, about
0.1 points below release 1.2's 91.0%.

IR drop at the new power falls with it on the same grid and bumps.

What placement and global route must show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL with the script's default draw gave
7,995.5 um\ :sup:`2`, 164.6 um\ :sup:`2` over release 1.2's synthesis, of which
the 15 gates and 15 registers are about 10 um\ :sup:`2`, and started at 53.40%
on release 1.1's outline, over the specification's 53%. The rest is the draw:
synthesis takes its cells in an order that any change of the text redraws,
which moves the area by about 2% either way. Draws 1 to 3 gave 7,889.9,
7,846.5 and 7,885.7 um\ :sup:`2`, 28, 41 and 18 ps short of the clock by
synthesis's estimate. Draw 3 rates best by period times area, as synthesis
rates its own tries, and is the one laid out: 6,744.2 um\ :sup:`2` of cells
after the scan swap, a start of 52.72% on release 1.1's outline (the outline
derived from this netlist is only reported, as for the grade). A run
goes on to the clock tree and routing only when placed setup at SS is met,
with the FIR products, the picker's loop, the enables of the SRAM gates and
the macros' address, data and read paths read by class, and global routing
ends with no overflow. After the tree, each gated macro pin's insertion, the
skew of each domain and the gate window are read before detailed routing.

Ring requests around a reset
----------------------------

Every configuration that ships (release 1.2, the 1.1 GHz grade, the second
slot and release 1.5) takes a further patch on its patched RTL that settles
who answers a ring request when a reset meets it. Release 1.1's RTL and the
earlier patches are unchanged.

Before the change, the outcome of a request was decided in two places. The
request sequencer in the core carried out or dropped a request by its own
flag, and the ring node chose ``0xC0`` from its own two-flop view of that
flag. A ``dfe_rst_n`` restart of ``2W`` raises the core's flag for about
18 ns, less than one ``ring_clk`` cycle, so the ring node could miss it and
wait for an answer that never came. The ring node's view also lags the core's
by two to three ring cycles, so a request could be carried out and answered
``0xC0``. A ``COMMIT`` writes ``u_coef_2`` at P1 and ``u_coef_0`` and
``u_coef_1`` seven cycles later, so a core reset between the two writes left
a torn entry.

Who answers
   The ring node answers a staging register access and an unknown operation
   itself. It passes every other request to the core and waits for the
   core's answer. It never refuses on its own and no longer reads the core's
   flag. The core's sequencer answers every request that it is sent, exactly
   once, and the answer says what it did. A request carried out is answered
   with its own code. A request that meets the core's flag when it is
   decoded is answered ``0xC0`` one cycle later, with nothing done. The
   decision to carry out or refuse is taken in one cycle, by the same logic
   that acts on it.

Core reset
   The sequencer's state returns to idle, but the answer path keeps running.
   From the first reset edge on which the configuration's clock gate is open
   (the first, if the gate was armed for an answer, else the second, since
   the gate's enable is forced on in reset), every request that has been sent
   and not answered is refused, and so is every request that arrives during
   the reset. A request answered on the last edge before the reset stays
   answered, since the ack toggle has no reset. A cleared toggle would read
   as an answer at the ring node, so the toggle is never cleared. While the
   ring node is itself in reset (its flag is up in the core), the core drops
   requests, and its ack toggle and last-seen copy follow the request toggle,
   so that both sides agree when the ring node starts again.
``COMMIT``
   A commit starts on the edge on which its token enters the pipeline, and
   only on an edge outside reset. It is answered ``0x81`` on that edge,
   because nothing stops it afterwards: the token chain and the tap macros'
   enables are cleared by the core's clear, ``W`` cycles after the reset
   rises, not by its reset, so the P8 write follows the P1 write seven cycles
   later whether or not a reset has come in between. The last write lands
   eight cycles after the commit starts, so ``W`` must be at least 8; it is 64.
   A commit that has not started when the reset comes is refused and writes
   nothing. Release 1.5's two SRAM gate enables of the tap macros follow the
   same rule. At power-up these registers are unknown until about eight
   cycles into the first reset, when the chain has flushed, so the tap macros
   can take one write of undefined data then; their contents are undefined at
   power-up anyway.
``dfe_rst_n``
   The core's flag rises two core cycles after the core first sees the sample
   clock domain's flag and falls two cycles after it stops seeing it.
   Requests that the sequencer decodes while the flag is up are refused, as
   above. A commit in progress completes, as before.
``ring_rst_n``
   Unchanged: the response of an outstanding request is dropped. The core
   drops a request that it has not yet decoded or holds behind a swap, and
   still carries out one that it is already executing.

The core's flag is now read only by the reader, on ``dfe_clk``. During a
restart the sample clock domain's flag is up for at least ``2W`` = 8
``dfe_clk`` cycles (16.3 ns), so the core's flag lasts at least 16
``core_clk`` cycles (17 cycles, 15.5 ns, at 0.909 ns, and 3 cycles, 13.5 ns,
with the core at 4.5 ns), over six ``dfe_clk`` cycles in every case. After a
core reset it lasts at least ``2W`` cycles. The core's toggles and pointers that a reset clears (the retire
pointer) go to ``dfe_clk`` alone, so ``W`` = 64 needs only two ``dfe_clk``
cycles plus the crossing bound (5.1 ns).

A refusal is answered one cycle after the request is decoded, as a carried
out request is, and the commit's answer comes nine cycles earlier than
before, so every response still begins well inside 40 ``ring_clk`` cycles. The commit's last write ends eight core cycles
after its answer, long before the master can send its next request. The change adds no register to the data path.
In the ring node the flag's two-flop synchronizer and its copy are removed. In
the sequencer the ``ACK`` state becomes the refusal state, and the commit's
token chain loses its last stage.

Three directed runs of the project's testbench cover the change, each failing
on the RTL without it: a ``STATUS`` read with ``dfe_rst_n`` low for exactly
``2W`` starting 28 to 36 ns after the last byte (0.2 ns steps); ``SWAP``,
``PAIR_SHADOW``, a ``STATUS`` clear and ``COMMIT`` with ``dfe_rst_n`` falling
from 10 ns before to 60 ns after the last byte (1 ns steps), each checked by
reading back what was done; and ``COMMIT`` with ``core_rst_n`` falling 30 to
70 ns after the last byte, checked through ``rx``.

Release 1.2 is no longer an ECO on release 1.1's database. Its patched RTL is
synthesized and laid out anew on release 1.1's outline with release 1.1's
stage scripts, as the grade and the second slot are. Synthesis of the patched
RTL gave 6,688.8 um\ :sup:`2` of cells after the scan swap, a start of 52.38%
on release 1.1's outline. The grade, the second slot and release 1.5 are laid
out again with their own settings. A run goes on to the clock tree and routing
only when placed setup at SS is met and global routing ends with no overflow,
as before.

Swap index across a restart
---------------------------

Every configuration that ships takes one more patch on its patched RTL
(``eco/swap_rtl.patch``) so that ``SWAP_INDEX`` reads the index from which a
swap took effect at every offset from a ``dfe_rst_n`` restart. Release 1.1's
RTL and the earlier patches are unchanged.

The sequencer loads ``SWAP_INDEX`` with the window's next index to admit when
it carries out a swap. Index ``n`` is admitted only once frame ``n | 1`` is
complete, so a swap waits up to one frame for its index. A restart that comes
in that time flushes the window before the index is admitted, and the new run
starts at index 0 with the new set: ``S`` is then 0, but ``SWAP_INDEX`` kept
the discarded index. A swap carried out in the cycles after the sample clock
domain's flag first reaches the core, before the core's flag rises, loaded the
flushed window's base, an index the old run had already admitted. Both cases
showed with ``dfe_rst_n`` falling from about 34 to 54 ns after the swap's last
byte.

The sequencer now keeps two bits beside ``SWAP_INDEX``, on the ungated core
clock:

- ``swap_wait`` rises when a swap is carried out outside a restart, and falls
  when the window's next index to admit moves past ``SWAP_INDEX``, which only
  an admission does outside a restart;
- ``swap_lost`` rises when a restart comes while ``swap_wait`` is high, or
  when the swap is carried out during a restart, and falls with the next swap.

While ``swap_lost`` is high, ``SWAP_INDEX`` reads 0. Both bits reset with the
core. Admission and the restart cannot meet in one cycle, since the window
admits only while the sample clock domain's flag is down, so ``swap_wait``
falls before a later restart can see it. The change adds two registers and a
24-bit AND on the read path, and nothing to the data path.

A directed run of the project's testbench covers it, failing on the RTL
without the change: with transmit traffic, a ``SWAP`` with ``dfe_rst_n``
falling 20 to 90 ns after its last byte (1 ns steps), then a read of
``SWAP_INDEX`` once the new run has started, checked against the frames that
were complete before the restart.

Synthesis of the mended RTL gives 6,697.5 um\ :sup:`2` of cells after the
scan swap for release 1.2 and the second slot, 6,685.9 um\ :sup:`2` for the
grade and 6,712.0 um\ :sup:`2` for release 1.5: starts of 52.43%, 52.89%,
52.36% and 52.52% on their outlines, each laid out again with its own
settings.

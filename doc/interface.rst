Markeb-IMC interface specification
==================================

You feed ``imc`` the transmit samples of the eight carriers on ``dfe_clk``
and receive one cancellation sample per receive branch on the same clock. You
set up the carrier pairs and the filter coefficients over a byte-wide register
ring on ``ring_clk``, while the block computes on ``core_clk``. The numbers of
the data path, the output latency and the effect of each reset are given in
the *Markeb-IMC plan and specification*.

Ports
-----

=====================  ===  =====  ==========  =============================================
port                   dir  width  clock       function
=====================  ===  =====  ==========  =============================================
``core_clk``           in   1                  core clock, 1.0 GHz
``dfe_clk``            in   1                  sample clock, 491.52 MHz
``ring_clk``           in   1                  register ring clock, 50 MHz
``scan_clk``           in   1                  scan shift clock, 100 MHz
``core_rst_n``         in   1      async       core reset, active low
``dfe_rst_n``          in   1      async       sample-clock reset, active low
``ring_rst_n``         in   1      async       ring reset, active low
``tx_i``               in   16     dfe_clk     transmit sample, in-phase
``tx_q``               in   16     dfe_clk     transmit sample, quadrature
``tx_carrier``         in   3      dfe_clk     carrier of the sample
``tx_valid``           in   1      dfe_clk     a sample is present
``rx_i``               out  16     dfe_clk     cancellation sample, in-phase
``rx_q``               out  16     dfe_clk     cancellation sample, quadrature
``rx_branch``          out  2      dfe_clk     receive branch of the sample
``rx_valid``           out  1      dfe_clk     a sample is present
``ring_in_data``       in   8      ring_clk    request byte
``ring_in_valid``      in   1      ring_clk    request byte is present
``ring_out_data``      out  8      ring_clk    response byte
``ring_out_valid``     out  1      ring_clk    response byte is present
``scan_mode``          in   1      static      selects ``scan_clk`` into every domain
``scan_en``            in   1      scan_clk    shift enable, also the clock gates' test enable
``scan_in``            in   10     scan_clk    chain inputs (0-7 core, 8 dfe, 9 ring)
``scan_out``           out  10     scan_clk    chain outputs
=====================  ===  =====  ==========  =============================================

Every output is launched by a register of its own clock. ``scan_mode`` is 0
in functional operation. Reset pins may change at any time.

Transmit stream
---------------

The DFE sends one word per ``dfe_clk`` cycle, in frames of eight cycles. The
first word of every frame is carrier 0, and the other seven carriers follow in
any order, each once. A word is taken at a rising edge of ``dfe_clk`` when
``tx_valid`` is high. The framing rules, the first accepted edge after
``dfe_rst_n`` and what a missing or repeated carrier does are in the
specification's *Input framing* and *Resets*. An idle carrier is sent as
zeros.

Receive stream
--------------

``rx_valid`` is high on every second ``dfe_clk`` cycle once output has
started, carrying branches 0, 1, 2 and 3 of one sample index in that order,
four words per frame. Sample ``n`` leaves in frame ``n + 16``, at the edges
given in the specification's section *Output timing*. A sample that was not retired in
time leaves as zero.

Register ring
-------------

The ring carries one request at a time. The master sends a request frame of
five bytes on ``ring_in_data`` with ``ring_in_valid`` high, and must wait for
the response frame on ``ring_out`` before it sends the next request. Bytes of
a frame need not be on consecutive cycles. The response frame is five bytes on
consecutive ``ring_clk`` cycles with ``ring_out_valid`` high.

Request frame:

====  ===================================================
byte  content
====  ===================================================
0     operation (``0x01`` write, ``0x02`` read)
1     register address
2     data bits 23 to 16
3     data bits 15 to 8
4     data bits 7 to 0
====  ===================================================

Response frame:

====  ===================================================================
byte  content
====  ===================================================================
0     ``0x81`` write done, ``0x82`` read done, ``0xC0`` refused,
      ``0xC1`` error (unknown operation or address, or a write to a
      read-only register)
1     register address of the request
2-4   read data of a done read, the request's data of a done write, zero
      with ``0xC0`` and ``0xC1``
====  ===================================================================

A response begins at most 40 ``ring_clk`` cycles after the last byte of its
request, except that a write held by a swap in progress (see *Conflicts*) is
answered once it has been carried out. Bytes that arrive while a request is
outstanding are ignored.

The ring node answers a staging register access and an unknown operation
itself. It passes every other request to the core, which answers each one
exactly once, also around a reset: done when it carried the request out,
``0xC0`` with nothing done when the core's flag was up as the request reached
it or when a core reset met the request first. A ``COMMIT`` is carried out
whole or not at all. Once its write has begun it completes, through a core
reset too, and is answered ``0x81``. A ``ring_rst_n`` drops the response of
the outstanding request, whatever the core did with it.

Registers
---------

Data is 24 bits. Addresses not listed answer with ``0xC1``.

=========  ================  ======  ==============================================
address    name              access  content
=========  ================  ======  ==============================================
0x00       ``ID``            R       ``0x494D43``
0x01       ``STATUS``        R, W1C  sticky bits 0 ``FRAME``, 1 ``DROP`` and 2
                                     ``LATE``, which a write of 1 clears, and
                                     read-only bits 3 ``SWAP_BUSY`` and 4
                                     ``ACTIVE_SET``, which ignore writes;
                                     ``ACTIVE_SET`` changes when the swap is
                                     carried out, while indices before ``S``
                                     keep the old set
0x02       ``SWAP``          W       any write requests a swap
0x03       ``SWAP_INDEX``    R       index from which the last swap took effect
0x04       ``FRAME_COUNT``   R       the core's count of complete input frames
                                     since ``dfe_rst_n``, which alone resets it
0x05       ``COMMIT``        W       bits 3:0 name a stream; writes the staged
                                     coefficients into that stream's shadow entry
0x10-0x17  ``PAIR_SHADOW``   R, W    pair ``p`` = address - 0x10, with bit 0
                                     enable, bits 3:1 carrier A and bits 6:4
                                     carrier B
0x18-0x1F  ``PAIR_ACTIVE``   R       the same fields of the active set
0x80-0x84  ``STAGE_TAP``     R, W    staged tap ``m`` = address - 0x80, with
                                     bits 21:11 ``hr`` and bits 10:0 ``hi``
0x85       ``STAGE_WORD``    R, W    staged NCO word, bits 23:0
0x86       ``STAGE_BRANCH``  R, W    staged branch, bits 1:0
=========  ================  ======  ==============================================

All registers reset to zero, except ``ID``. ``PAIR_*``, ``STATUS``,
``SWAP_INDEX`` and the active set are in the core and are reset by
``core_rst_n``. The staging registers are in the ring node and are reset by
``ring_rst_n``. A staging register, read or written, is answered by the ring
node alone, even while the core is in reset. ``ID`` and unlisted addresses
go to the core like every other request, so they are answered ``0xC0`` while
the core's flag is up. The coefficient SRAMs have no reset and cannot be read back over the ring.

Bits that a register does not define read as zero and are ignored on write.
A read of a write-only register (``SWAP``, ``COMMIT``) answers ``0x82`` with
zero data. ``FRAME`` records framing errors, ``DROP`` records terms dropped
at their deadline, and ``LATE`` records samples that left as zero because they
were not retired in time.

Loading coefficients
   Write the staging registers, then write ``COMMIT`` with the stream number.
   The commit writes taps 0 to ``TAPS - 1``, the word and the branch of that
   stream into the shadow set in one empty pipeline slot. The staging
   registers keep their values, so streams that share taps need only the
   fields that differ. Write the pair table into ``PAIR_SHADOW``. Then write
   ``SWAP``.

Swap
   A swap takes effect at index ``S``, the next index that the core admits
   after the swap request reaches it. Every index from ``S`` on uses the new
   active set (pair table, taps, words and branches); every earlier index keeps
   the old one. ``SWAP_INDEX`` reads ``S``. When a ``dfe_rst_n`` restart
   discards the window before ``S`` is admitted, the swap takes effect at the
   new run's first index, and ``S`` is 0. ``SWAP_BUSY`` stays high until
   every index before ``S`` has retired. After a swap the shadow set holds the
   contents of the set that was active before it.

Conflicts
---------

======================================  ===========================================
requests that meet                      outcome
======================================  ===========================================
a coefficient write and a term on the   The write wins. The scheduler leaves
single-port coefficient macros          the next cycle empty and the write uses
                                        it at P1 and P8, so no term is lost or
                                        delayed by more than one cycle.
writer and reader on one two-clock      They cannot meet. A word is read only
input word                              after both halves are written, and is
                                        not written again for 32 words.
retire writes and reader on one output  They cannot meet. A word is read only
word                                    after both of its samples retired.
a term added at P14 and a retirement    They cannot meet. A slot retires only
on the accumulator slots                after its last term is added, and is
                                        reused only by index ``n + 8``.
a swap and terms in flight              each term uses the set latched for its
                                        index at admission
a ``PAIR_SHADOW`` or ``COMMIT`` write   held until ``SWAP_BUSY`` falls, then
while ``SWAP_BUSY`` is high             carried out and answered
a ``SWAP`` while ``SWAP_BUSY`` is high  held until ``SWAP_BUSY`` falls, then
                                        carried out
a frame with a repeated carrier         the repeat is dropped and ``FRAME`` set
a frame with a missing carrier or       ``FRAME`` set; the missing sample keeps
without carrier 0 first                 its older buffer contents
a request frame while a request is      its bytes are ignored
outstanding
a request that reaches the core while   answered ``0xC0`` refused, nothing done
the core's flag is up, or is pending
at a core reset
a ``COMMIT`` and a core reset           written whole and answered ``0x81`` if its
                                        write began before the reset, else
                                        answered ``0xC0`` with nothing written
a ``STATUS`` clear and a new event in   the event wins and the bit stays set
the same cycle
======================================  ===========================================

First transfers after a reset
-----------------------------

================  ================================================================
reset             first transfer accepted
================  ================================================================
``dfe_rst_n``     a ``tx`` word at the fourth ``dfe_clk`` edge after the first
                  edge that samples the pin high, which starts frame 0 if it is
                  carrier 0
``ring_rst_n``    a request byte at the fourth ``ring_clk`` edge after the first
                  edge that samples the pin high
``core_rst_n``    a request that reaches the core after its flag falls (earlier
                  requests to core registers are refused)
================  ================================================================

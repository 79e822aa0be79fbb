Markeb-IMC RTL structure
========================

The RTL of ``imc`` is SystemVerilog in ``rtl/``, with one module per file,
named after the module. The top level holds the clock muxes and reset
synchronizers of the three domains, the sample-clock writer and reader, the
ring node, and the core units that form, mix, filter and sum the terms. You
will find the behaviour in the *Markeb-IMC plan and specification* and the
*Markeb-IMC interface specification*.

Naming
------

- ``pK_name`` is a value held during pipeline stage ``PK``, that is, in a
  register loaded by the edge that ends stage ``P(K-1)``. A read address that
  an SRAM samples at the end of ``P1`` is ``p1_...``, and the data it returns
  during ``P2`` is ``p2_..._rdata``.
- ``rst`` is the synchronous, active-high reset of a domain, from its reset
  synchronizer. ``clear`` is high from ``W`` cycles into a reset until the
  reset ends. Registers that another domain samples (toggles, Gray pointers)
  are cleared by ``clear`` and otherwise hold their value during ``rst``.
- ``flag`` is the "not running" flag of a domain, seen by the other domains.
- Signals that cross a domain keep the sender's name, and the receiver
  synchronizes them with ``imc_sync``.
- Every register is a plain flip-flop with a synchronous reset or none.
  Pipeline registers whose content is used only under a valid bit carry no
  reset. Every register that keeps state across terms (delay lines,
  accumulators, configuration, control) is reset.

Module tree
-----------

================================  ===============  ========================================
instance                          module           clock
================================  ===============  ========================================
``u_core_clock_mux``              imc_clock_mux    core_clk / scan_clk
``u_dfe_clock_mux``               imc_clock_mux    dfe_clk / scan_clk
``u_ring_clock_mux``              imc_clock_mux    ring_clk / scan_clk
``u_core_reset``                  imc_reset_sync   core (``W`` = 64)
``u_dfe_reset``                   imc_reset_sync   dfe (``W`` = 4)
``u_ring_reset``                  imc_reset_sync   ring (``W`` = 4)
``u_in_writer``                   imc_in_writer    dfe
``u_out_reader``                  imc_out_reader   dfe
``u_ring_node``                   imc_ring_node    ring
``u_config``                      imc_config       core (ring requests, pair tables,
                                                   status, swap and commit)
``u_scheduler``                   imc_scheduler    core (window, picks, addresses, all
                                                   gate enables, retire pointer)
``u_term_gen``                    imc_term_gen     core, gate ``stage_term``
``u_mixer``                       imc_mixer        core, gate ``stage_mix``
``u_fir``                         imc_fir          core, gates ``stage_fir`` and
                                                   ``fir_state[15:0]``
``u_summing``                     imc_summing      core, gates ``stage_sum``, ``acc[3:0]``
``u_ibuf_a0`` ... ``u_ibuf_b1``   imc_ibuf_ram     write dfe, read core
``u_coef_0`` ... ``u_coef_2``     imc_coef_ram     core
``u_obuf_0``, ``u_obuf_1``        imc_obuf_ram     write core, read dfe
================================  ===============  ========================================

Each RAM wrapper holds one macro instance named ``u_macro``. Each clock gate
is an ``imc_clock_gate`` inside the unit whose registers it clocks, named
``u_gate_<name>`` (``u_gate_term``, ``u_gate_mix``, ``u_gate_fir``,
``u_gate_state[s]``, ``u_gate_sum``, ``u_gate_acc[b]``, ``u_gate_config``).

Wrappers
--------

====================  ===========================  ================  ========================
module                inputs                       outputs           contents
====================  ===========================  ================  ========================
``imc_reset_sync``    ``clk``, ``rst_n_pin``       ``rst``,          parameter ``W``
                                                   ``flag``,
                                                   ``clear``
``imc_sync``          ``clk``, ``d[WIDTH-1:0]``    ``q[WIDTH-1:0]``  parameter ``WIDTH``, two
                                                                     flip-flops, no reset
``imc_clock_gate``    ``clk``, ``en``,             ``gclk``          one ICGx1_ASAP7_75t_R
                      ``test_en``
``imc_clock_mux``     ``clk_func``, ``clk_scan``,  ``clk``           one AO22x2_ASAP7_75t_R
                      ``sel``                                        and one inverter for
                                                                     ``sel``
``imc_ibuf_ram``      ``wclk``, ``wen``,           ``rdata[63:0]``   fakeregfile_128x64
                      ``waddr[6:0]``,
                      ``wdata[63:0]``,
                      ``wmask[63:0]``, ``rclk``,
                      ``ren``, ``raddr[6:0]``
``imc_obuf_ram``      as ``imc_ibuf_ram``, with    ``rdata[63:0]``   fakeregfile_64x64
                      ``waddr[5:0]`` and
                      ``raddr[5:0]``
``imc_coef_ram``      ``clk``, ``ce``, ``we``,     ``rdata[45:0]``   fakeram_32x46
                      ``addr[4:0]``,
                      ``wdata[45:0]``
====================  ===========================  ================  ========================

The macro models in ``macros/`` carry the pins of the LEF. A two-clock macro
writes ``mem[waddr] = (mem[waddr] & ~wmask) | (wdata & wmask)`` at ``wclk``
when ``wen`` is high, and loads ``rdata`` with ``mem[raddr]`` at ``rclk`` when
``ren`` is high. Otherwise ``rdata`` holds. The single-port macro, at ``clk``
with ``ce`` high, writes ``mem[addr] = wdata`` when ``we`` is high and
otherwise loads ``rdata`` with ``mem[addr]``. Its ``rdata`` holds on a write
and while ``ce`` is low.

Sample-clock and ring units
---------------------------

==================  ========================================  ====================================
unit (domain)       inputs                                    outputs
==================  ========================================  ====================================
``imc_in_writer``   ``clk``, ``rst``, ``clear``,              ``wen_lo``, ``wen_hi`` (macro 0 or 1
(dfe)               ``tx_i[15:0]``, ``tx_q[15:0]``,           of both copies), ``waddr[6:0]``,
                    ``tx_carrier[2:0]``, ``tx_valid``         ``wdata[63:0]``, ``wmask[63:0]``,
                                                              ``frame_gray[23:0]`` (Gray code of
                                                              ``F``), ``frame_err_tgl``,
                                                              ``locked``, ``frame_index[23:0]``,
                                                              ``slot[2:0]``
``imc_out_reader``  ``clk``, ``rst``, ``clear``, ``locked``,  ``ren_0``, ``ren_1``,
(dfe)               ``frame_index[23:0]``, ``slot[2:0]``,     ``raddr[5:0]``, ``rx_i[15:0]``,
                    ``retire_gray[23:0]`` and ``core_flag``   ``rx_q[15:0]``, ``rx_branch[1:0]``,
                    (from the core, unsynchronized),          ``rx_valid``, ``late_tgl``
                    ``rdata_0[63:0]``, ``rdata_1[63:0]``
``imc_ring_node``   ``clk``, ``rst``, ``clear``,              ``ring_out_data[7:0]``,
(ring)              ``ring_in_data[7:0]``,                    ``ring_out_valid``, ``req_tgl``,
                    ``ring_in_valid``, ``ack_tgl``,           ``req_op[1:0]``, ``req_addr[7:0]``,
                    ``ack_code[7:0]``, ``ack_data[23:0]``,    ``req_data[23:0]``,
                    ``core_flag`` (from the core,             ``stage_taps[109:0]`` (tap ``m`` at
                    unsynchronized; release 1.1 only)         ``[22m+21:22m]``),
                                                              ``stage_word[23:0]``,
                                                              ``stage_branch[1:0]``
==================  ========================================  ====================================

The writer's ``locked``, ``frame_index`` and ``slot`` give ``(k, c)`` of the
current edge ``E(k, c)`` to the reader.

The ring node holds every ``req_*`` and ``stage_*`` output while a request is
outstanding. It answers requests to the staging registers locally. In release
1.1, a request for a core register is refused at once while the core's flag
is seen up, and is refused if the flag rises while it waits. The
configurations that ship answer it as *Ring requests around a reset* below
describes.

Core units
----------

``imc_config`` contains the core side of the ring, the pair tables and the
status register. ``imc_scheduler`` contains the window, the picks, the SRAM
read addresses, the coefficient port arbitration, every gate enable and the
retire pointer. ``imc_summing`` contains the accumulators and the output SRAM
writes. Their ports among themselves follow from the top ``imc``.

The data-path units take their controls from the scheduler:

==================  ==================================================  ======================
unit                inputs                                              outputs
==================  ==================================================  ======================
``imc_term_gen``    ``clk`` (ungated core clock), ``scan_en``,          ``p7_ur[17:0]``,
                    ``en_term`` (high in each cycle in which a term is  ``p7_ui[17:0]``
                    at P1 to P6), ``p1_x1_upper`` (carrier bit 2 of
                    x1, selecting macro 0 or 1 of copy A),
                    ``p1_x2_upper`` (the same for x2 in copy B),
                    ``p1_half`` (index bit 0, where 0 selects bits
                    31:0 and 1 bits 63:32), ``p2_ibuf_a0_rdata``,
                    ``p2_ibuf_a1_rdata``, ``p2_ibuf_b0_rdata``,
                    ``p2_ibuf_b1_rdata`` (each 64 bits)
``imc_mixer``       ``clk``, ``scan_en``, ``en_mix`` (a term at P1 to   ``p9_vr[17:0]``,
                    P8), ``p1_index[23:0]``, ``p2_coef2_rdata[45:0]``   ``p9_vi[17:0]``,
                    (``{tap4, word}``), ``p7_ur``, ``p7_ui``            ``p9_tap4[21:0]``
``imc_fir``         ``clk``, ``rst``, ``scan_en``, ``en_fir`` (a term   ``p13_yr[19:0]``,
(``#(TAPS)``)       at P9 to P12), ``en_state[15:0]`` (bit ``s`` high   ``p13_yi[19:0]``,
                    during P9 of a term of stream ``s``, and during     ``p13_branch[1:0]``
                    reset), ``p9_stream[3:0]``, ``p9_gap[2:0]``,
                    ``p9_vr``, ``p9_vi``, ``p9_coef0_rdata[45:0]``
                    (``{branch, tap1, tap0}``),
                    ``p9_coef1_rdata[45:0]``
                    (``{2'b00, tap3, tap2}``), ``p9_tap4``
==================  ==================================================  ======================

A half word is ``{i[15:0], q[15:0]}``.

``p9_gap`` is the number of terms of the stream dropped just before this one,
up to 6, and 7 starts a new run. At P9 the delay line ``d[1..TAPS-1]`` of
stream ``s`` (``d[1]`` the newest) gives the window ``w[0] = v``, ``w[m] = 0``
for ``1 <= m <= gap`` and ``w[m] = d[m - gap]`` otherwise. The delay line is
then written with ``d[m] = w[m - 1]``, and ``w`` goes on to the products.

An enable register, like every control register, takes its reset value under
``rst``. The gate enables reset to 1 so that the reset reaches the gated
registers (design review, DR-4).

SRAM clock gates (release 1.5)
------------------------------

Release 1.5's patch (``lp1/lp1_rtl.patch``) puts one ``imc_clock_gate`` at
the top in front of each SRAM clock pin (``u_sram_gate_<pin>``, with
``scan_en`` as the test enable) and adds one output to a unit for each gate's
enable. Each enable is an ungated register with the next state and reset of
the access it lets through, so it loads on the edge before that access.

==================  ================================================  ==============================
unit                enable outputs                                    next state of
==================  ================================================  ==============================
``imc_scheduler``   ``en_ibuf_{a0,a1,b0,b1}_rclk``                    ``ibuf_*_ren``
``imc_scheduler``   ``en_coef0_clk``, ``en_coef1_clk``                ``coef_tap_ce``
``imc_scheduler``   ``en_coef2_clk``                                  ``coef2_ce``
``imc_scheduler``   ``en_obuf0_wclk``, ``en_obuf1_wclk``              the summing network's write
                                                                      enable, held while ``en_sum``
                                                                      is low
``imc_in_writer``   ``en_ibuf_a0_wclk``, ``en_ibuf_b0_wclk``          ``wen_lo``
``imc_in_writer``   ``en_ibuf_a1_wclk``, ``en_ibuf_b1_wclk``          ``wen_hi``
``imc_out_reader``  ``en_obuf0_rclk``, ``en_obuf1_rclk``              ``ren_0``, ``ren_1``
==================  ================================================  ==============================

The enables reset to 0, as their accesses do. The wrappers and the macros'
own ports are unchanged.

Ring requests around a reset
----------------------------

Every configuration that ships takes a further patch (``eco/ring_rtl.patch``,
and ``lp1/ring_lp1.patch`` for release 1.5's gate enables) on its patched RTL.

==================  ======================================================================
unit                change
==================  ======================================================================
``imc_ring_node``   no ``core_flag`` input and no synchronizer for it; a core request is
                    always sent to the core, and the ring node answers it only with the
                    core's ack
``imc_config``      no ``clear`` input; ``IDLE`` takes a request once settled and while
                    the ring's flag is down; ``DECODE`` goes to ``REFUSE`` when the
                    core's flag is up, and ``REFUSE`` answers ``0xC0``; ``WAIT`` answers
                    a commit on ``commit_start``; in reset, an unanswered request is
                    refused once ``en_config`` is high; ``ack_tgl``, ``ack_code`` and
                    ``ack_data`` have no reset, and ``ack_tgl`` and ``req_last`` follow
                    the request toggle while the ring's flag is up
``imc_scheduler``   ``commit_done`` becomes ``commit_start`` (``commit_go``), which is low
                    in reset; ``tok_commit`` shrinks to seven stages and, with
                    ``coef_tap_ce`` and ``coef_tap_we``, is cleared by ``clear``
                    instead of ``rst``; reads through ``coef_tap_ce`` still stop in
                    reset
==================  ======================================================================

In release 1.5, ``en_coef0_clk`` and ``en_coef1_clk`` take ``coef_tap_ce``'s
new next state and clear, so they still equal it in every cycle.


Swap index across a restart
---------------------------

Every configuration that ships takes ``eco/swap_rtl.patch`` after the ring
mend. ``imc_config`` gains ``swap_wait`` and ``swap_lost`` on the ungated core
clock (plan, *Swap index across a restart*); a read of ``SWAP_INDEX`` returns 0
while ``swap_lost`` is high. ``swap_index`` stays on the configuration's gated
clock, and no port changes.

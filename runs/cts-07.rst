Runs 7 to 9: clock trunk and insertion delay
============================================

The clock stage starts from the placed database with scan stitched
(``core_clk`` +26.8 ps at SS with ideal clocks). It builds the ``core_clk``
trunk by script, moves the 25 regional gates to the taps nearest their
registers, hangs every SRAM clock pin on its own buffer from an ungated tap,
and has the tree builder make only the leaf trees below the gates and the
ungated leaf drivers, plus the ``dfe_clk`` and ``ring_clk`` trees. All
figures here are late arrivals at SS with the 5% derate, on placement
estimates.

Run 7: RVT trunk over three spines
----------------------------------

The first trunk used RVT ``BUFx16f`` cells: a root by the pin, three spines
(north, west, east) and seven taps. The gates' clock pins saw 180 to 218 ps,
and every leaf tree took 110 to 157 ps below its gate. Each trunk stage cost
40 to 64 ps at SS::

     1    3.1   31.5   42.7   44.2 ^ u_core_clock_mux.u_ao22/Y (AO22x2_ASAP7_75t_R)
     3   26.3   37.6   40.2   84.4 ^ clk_trunk_root2794/Y (BUFx16f_ASAP7_75t_R)
     2   17.6   23.5   53.9  138.3 ^ clk_trunk_north2791/Y (BUFx16f_ASAP7_75t_R)
     7   20.6   30.7   63.9  202.2 ^ clk_tap_upper2772/Y (BUFx16f_ASAP7_75t_R)

Balancing by smaller tap drivers did not converge. A smaller driver on a
lightly loaded tap is hardly slower, and it unloads its spine, which makes its
neighbours earlier. The window swung between 30 and 42 ps over ten rounds, and
the latest register arrival reached 447.6 ps, against the 350 ps limit.

Run 8: RVT star from the root
-----------------------------

Dropping the spines, so that the root drives all seven taps, saves a stage
but puts up to 120 um of wire behind one driver. The tap inputs then saw 144
to 200 ps of slew and 40 to 60 ps of wire delay, so the gates were no earlier
(190 to 254 ps). The run was stopped.

Run 9: LVT clock cells, spines and pad buffers
----------------------------------------------

The spines came back, and every clock cell that the stage adds (trunk, leaf
drivers, SRAM buffers, pads and the leaf trees) and the three clock muxes are
LVT, which is about a quarter faster at SS. A tap that is a pad's delay early
gets a pad buffer ahead of its driver, and a tap that is less early gets a
smaller driver. Leaves and SRAM clock pins are padded the same way to the
latest leaf and to the mean register arrival.

=========================================  =========  =========  =========
figure (SS, late, derated)                 run 7      run 8      run 9
=========================================  =========  =========  =========
gate clock pins (ps)                       180 - 218  190 - 254  145 - 158
trunk window at the gates (ps)             38 to 59   63         13.0
``core_clk`` registers (ps)                407 - 448  not built  273 - 315
``core_clk`` skew (ps)                     40.9       not built  41.7
``dfe_clk`` registers (ps)                 254 - 278  not built  184 - 199
``ring_clk`` registers (ps)                164 - 165  not built  127 - 128
=========================================  =========  =========  =========

Run 9 meets the insertion limit with 35 ps to spare and the skew limit with
38 ps. The trunk of run 9, as it stands in run 12:

==================  =============  ===============  ==========================================
buffer              cell           place (um)       drives
==================  =============  ===============  ==========================================
root                BUFx16f (L)    (83.9, 4.9)      north, west and east spines
north spine         BUFx16f (L)    (83.9, 39.7)     taps ``upper`` and ``corner`` (padded)
west spine          BUFx16f (L)    (45.7, 14.9)     taps ``west`` and ``fir`` (padded)
east spine          BUFx16f (L)    (125.2, 14.9)    taps ``middle``, ``east_mid``, ``east``
tap ``west``        BUFx10 (L)     (20.4, 34.8)     16 ``u_gate_state`` gates
tap ``fir``         BUFx4f (L)     (55.1, 25.1)     ``u_gate_fir``
tap ``upper``       BUFx16f (L)    (40.5, 81.8)     ``u_gate_term``, ``u_gate_mix``, leaf, 4 ``rclk``
tap ``corner``      BUFx8 (L)      (80.1, 50.0)     leaf (150 registers), ``u_coef_2``
tap ``middle``      BUFx4f (L)     (109.9, 32.7)    ``u_gate_config``, leaf, ``u_coef_0``, ``u_coef_1``
tap ``east_mid``    BUFx4f (L)     (132.1, 25.1)    ``u_gate_sum``, ``u_gate_acc[0..1]``, leaf, ``u_obuf_0`` ``wclk``
tap ``east``        BUFx4f (L)     (160.8, 30.0)    ``u_gate_acc[2..3]``, leaf, ``u_obuf_1`` ``wclk``
==================  =============  ===============  ==========================================

Open
----

- The gated leaves are built one by one, and the tree builder does not
  balance them against each other. Padding in steps of one LVT ``BUFx4f``
  (about 35 ps) leaves up to 28 ps between leaves, which is most of the
  ``core_clk`` skew.
- The clock cells add LVT leakage on the clock network. The LVT share of
  the whole netlist is 29% after routing, and no SLVT cell is used.

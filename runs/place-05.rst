Run 5: setup repair at placement
================================

Run 2 kept delay cells and the weakest sizes out of the placer's repairs.
Its worst path moved to the term generator and grew to -15.9 ps (8 ends,
-32.8 ps in total). The cause was the same kind of cell choice: a BUFx2
driving 16 loads and an INVx2 driving 18, at 135 ps of slew::

    18   19.0  122.8   67.0  284.6 ^ _64662_/Y (INVx2_ASAP7_75t_L)
    16   17.0  135.1  109.2  393.8 ^ fanout2252/Y (BUFx2_ASAP7_75t_R)
    ...
                             -15.9   slack (VIOLATED)

The placement stage therefore runs a setup repair after legalization, and
legalizes again. Run 3 let that repair size every cell for slack and area,
and it resized 8,052 cells (6,384 of them to another Vt) to mend 8 ends. Run 4
limited it to the failing paths (21 cells) for the same result. Both runs
left 1,700 to 2,900 SLVT cells in a netlist that synthesis had built from RVT
and LVT, and the equivalence job reads RVT and LVT only. Run 5 keeps the
repairs to RVT and LVT as well.

==========================  =========  =========  =========  =========
figure                      run 2      run 3      run 4      run 5
==========================  =========  =========  =========  =========
core_clk WNS (ps)           -15.9      26.9       28.2       26.3
core_clk TNS (ps)           -32.8      0          0          0
cells resized by repair     none       8,052      21         18
SLVT cells                  not kept   2,896      1,696      0
cell area (um2)             8,031      8,038      8,031      8,058
==========================  =========  =========  =========  =========

Result
------

Every clock meets setup at placement. The worst ``core_clk`` path is again a
FIR product in one stage, from ``u_fir.p10_hi[2][6]`` to
``u_fir.p11_nre_hi[2][23]``, through 22 cells (8 full adders and majority
gates) at +26.3 ps. The worst ``dfe_clk`` and ``ring_clk`` paths are the
``scan_en`` bound of the SDC (1,000 ps), at +469.4 and +567.5 ps. Hold is
still open by up to 8.4 ps, from ``scan_in[8]`` into the scan input of
``u_dfe_reset.s1``, with ideal clocks.

The global route of the placed design uses 21% of the M1 to M7 capacity with
no overflow. The tightest spot, 95% full, lies in the channel of the
``u_ibuf_a0`` and ``u_ibuf_a1`` pins::

    Total          2021469        426742           21.11%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (34.2, 96.9) (36.5, 99.2) um: 95% of what detailed routing can fill

.. image:: place-05.png

Scan and checks
---------------

The 7,233 flops were swapped for scan flops and stitched into ten chains:
chains 0 to 7 hold 811 or 812 ``core_clk`` flops each, chain 8 holds 451
``dfe_clk`` flops and chain 9 holds 290 ``ring_clk`` flops. None ends on a
first synchronizer stage. ``scan_en`` reaches its 7,258 pins through a tree
of 523 buffers in 11 levels, with a fanout of 24 at most.

==========================================  ======================================
check                                       result
==========================================  ======================================
equivalence of the stitched netlist         equivalent, with ``scan_en`` held at 0
sign-off's early run on ``3_place.def``     5 of 5 checks passed (lock, placement,
                                            exceptions, sdc, constrained)
floorplan and scan check                    passed
==========================================  ======================================

Open
----

- The FIR products (P10 to P11) hold the most logic levels of the core, and
  they keep only 26 ps at placement. The clock tree and routing will take
  part of that.
- The clock trunk, the tree and hold repair come in later stages. Until then
  the corner reserve is only a density limit of 40%, and no routing is held
  back for the trunk.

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

.. _place-01.rst: place-01.rst
.. _place-05.rst: place-05.rst
.. _place-06.rst: place-06.rst

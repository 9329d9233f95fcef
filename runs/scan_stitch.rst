Scan stitching
==============

The stitch stage (``make stitch``) was run on the final placement of the
trial netlist (stages of baba48e) and the shift simulation (``make
scan-shift``) on its netlist. The flops are traced to ``clk`` or ``pclk``
through the clock gates and cut into seven balanced ``clk`` chains, each a
serpentine walk of one horizontal band toward the scan ports, and one
``pclk`` chain. Every synchronizer's first stage is followed directly by its
own second stage, so no chain ends on a first stage, and the stage stops
with an error if one would.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length
   * - 0 to 5
     - clk
     - 1,310
   * - 6
     - clk
     - 1,309
   * - 7
     - pclk
     - 50

The shift simulation runs the stitched netlist in Icarus with
``test_mode`` and ``scan_en`` at 1 and both clocks at the 40 ns shift period,
sends a different LFSR pattern into each chain, and checks 256 bits at every
``scan_out`` from exactly one chain length on::

   scan-shift: 8 passed, 0 failed

It was seen to fail on a copy of the netlist with the scan inputs of two
flops of chain 3 exchanged (``make scan-shift-fault``)::

   ERROR chain 3 cycle 1310: scan_out 1, expected 0

Before stitching, ``scan_en`` was held constant by the functional SDC, so
repair never buffered it and the clock gates' test enables saw 4.2 to 5.3 ns
of slew. The stage lifts that case analysis for its own repair, which put
1,697 buffers on 55 nets. The test enables now see at most 0.325 ns and the
scan flops 0.971 ns, against 1.2 ns::

   scan enable worst slew: flops 0.971 ns, clock gates 0.325 ns

What failed or was not checked
------------------------------

* One mux select (``_185935_/S``) reads 3.3 ns of slew after the stage, and
  a ring2 data pin sits at its 0.38 ns limit. Neither was traced yet.
* Shift-mode timing is not checked: hold on the direct Q to scan-input
  links waits for the clock tree and a pass with the shift SDC.
* The simulation uses behavioural models of the scan flop and the clock
  gate (``tests/scan/scan_cells.v``) and Liberty-derived combinational cells,
  not the kit's UDP models.

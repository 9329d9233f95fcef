Clock tree
==========

The clock tree stage (``make cts``, ``flow/scripts/cts.tcl``) was run on the
stitched final placement of the trial netlist. The SRAM clock pins are taken
off the net before the tree is built, the tree is built for the registers
(clusters of 8 at most, a buffer every 200 um, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` only), and each macro is then hung on the point of its own
branch whose slow-corner arrival is nearest 0.7 ns ahead of the mean arrival
of the registers that drive its inputs, through a chain of ``sg13g2_buf_8``
every 400 um. The search never passes a clock gate, so a macro stays behind
the same gate as its capture registers. The SDC is then sourced again with
the tree built, and setup is repaired at both corners and hold at the fast
corner with a 0.03 ns margin::

   cts: clk slow registers  9169 pins, mean 3.068, min 2.727, max 3.510, skew 0.783 ns
   cts: clk slow macros       11 pins, mean 2.451, min 2.378, max 2.550, skew 0.172 ns
   cts: clk slow macro lead 0.616 ns
   cts: clk fast macro lead 0.247 ns
   cts: 769 hold buffers, 12557 of 1257042 um2 of cell area (1.00%)
   cts: final slow setup WNS 0.150 TNS 0.000 ns
   cts: final fast hold WNS 0.030 TNS 0.000 ns
   cts: final slow hold WNS 0.031 TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS, slow
     - +0.409 ns
     - +0.150 ns
   * - hold WNS, fast
     - -0.495 ns (TNS -37.5)
     - +0.030 ns
   * - hold WNS, slow
     - -0.495 ns (TNS -13.3)
     - +0.031 ns
   * - hold buffers
     -
     - 769, 1.00% of cell area (limit 8%)
   * - tree buffers
     -
     - 2,247, largest fanout 8

All figures use placement-estimated parasitics.

What failed or was not checked
------------------------------

* The macros lead by 0.616 ns at the slow corner, not 0.7, and by 0.247 ns
  at the fast one. The threshold macro sits behind the blanker's clock gate
  and cannot be taken earlier than the gate's output. Hold repair covers the
  rest at 1% of cell area.
* Register skew is 0.783 ns at the slow corner, because the builder
  balances gated branches against free ones only coarsely.
* 18 register clock pins exceed 150 ps of slew at the slow corner; sign-off
  judges clock-pin slew at the typical corner, which was not measured.
* 19 slew violations remain on the ``scan_en`` and ``test_mode`` network
  (the reset synchronizers' bypass mux select reads 3.3 ns), since those
  nets are constant in the functional SDC.
* The stage reads mean arrivals through a procedure that the sign-off SDC
  helper defines, so it depends on that file being sourced by the SDC.
* Nothing was routed.

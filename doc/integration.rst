Integration
===========

``drayton_amdem`` is one flat block in IHP SG13G2 with nine SRAM macros and
two clocks, ``clk`` at 85 MHz and ``pclk`` at 50 MHz. The chip places it as a
hard macro with the channelizer in its notch and the deinterleaver north of
it. These notes give what the chip needs beyond the port behaviour, which the
Interface page specifies.

``make views`` builds the hand-off views of both revisions, revision A's in
``build/views/reva`` from its final routed database (``build/pnr``) and
revision B's in ``build/views/revb`` from the database of its timing ECO
(``build/revb``), each with its extraction and its GDS. Both sets have the
same file names. ``make views-check`` reads every set back in OpenSTA at each
mode and corner, once as the netlist with the kit's Liberty and the SPEF and
once as the timing model alone, and fails on any warning or error.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``drayton_amdem.lef``
     - abstract: pins, obstructions on Metal1 to TopMetal1, the L as an
       overlap polygon
   * - ``drayton_amdem_slow_1p08V_125C.lib``
     - timing model at the slow corner
   * - ``drayton_amdem_fast_1p32V_m40C.lib``
     - timing model at the fast corner
   * - ``drayton_amdem.v``
     - routed netlist, with the clock tree, repair buffers and scan chains
   * - ``drayton_amdem.spef``
     - parasitics of the routed layout, one extraction. Each corner scales
       its capacitance as sign-off does, with ``*C_UNIT 1.12 PF`` at the
       slow corner and ``*C_UNIT 0.88 PF`` at the fast one
   * - ``drayton_amdem.gds``
     - layout, with the standard cells' and the macros' own layouts merged
   * - ``drayton_amdem_func_slow.sdc``, ``drayton_amdem_func_fast.sdc``,
       ``drayton_amdem_shift_slow.sdc``, ``drayton_amdem_shift_fast.sdc``
     - the block's constraints in the functional and the scan shift mode at
       each corner, standalone (section Port budgets)
   * - ``pin_order.rst``
     - the pin table below, checked against the RTL's port list

Release 1.10 for the chip
-------------------------

Release 1.10 mends the lock test's primary carrier test (design review, row
F29) and keeps release 1.8's common turn of the tertiary estimates (row
F28), in the RTL, and lays both revisions out again by release 1.7's flow,
with its SRAM antenna diodes and strict antenna check, on release 1.7's
outline, pins, macro places, supply straps, feed points and spare lattice
(records "Release 1.10 revision A" and "Release 1.10 revision B").
Both revisions were laid out and their records renewed, and their views
were written and read back with the pin table below unchanged, but
revision A's release run failed the sign-off command's ``rtl`` check, so
release 1.10 is not signed off. Until it is, release 1.7 (commit 4ba43b1, release 1.6's RTL) is the
last signed-off release of both revisions.

Nothing changes at the ports or in the register map. What the chip's logic
sees:

* Demodulation. A locked clean station whose channel's phase turns alike
  on every bin by 0.4 to 0.6 degree a symbol keeps its tertiary decisions
  right under its programme audio (row F28), where releases 1.6 and 1.7
  decided the low pairs wrong. A primary carrier that an acquisition near
  the delay bound holds a grid position off fails the lock test on the
  symbol after the acquiring one, and the channel acquires again (row F29);
  releases 1.7 and earlier kept such a carrier wrong. Stations under white
  noise acquire about as often as in release 1.7 (white noise study: 3.1%
  of the symbols against 2.8% at a primary Es/N0 of 35 dB with
  ``GROUP_SHIFT`` 0x342).
* The bin 0 estimate word holds the channel's acquisition age in bits
  63:60, which no port or register shows.
* ``ID`` reads 0x414D_0118, as on releases 1.3 to 1.7 and release 1.2's
  base layers, so software cannot tell the releases apart by a register.

The layout is new, so the chip's balance must be redone against release
1.10's views.

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.7, revision A
     - release 1.10, revision A
   * - power on the sign-off workload at typical
     - 45.0 mW
     - 44.8 mW
   * - static drop of the block, worst rail
     - 0.053% (0.64 mV)
     - 0.050% (0.60 mV)
   * - mean ``clk`` arrival at the registers, slow / fast
     - 2.68 / 1.11 ns
     - 2.69 / 1.11 ns
   * - mean ``pclk`` arrival, slow
     - 0.49 ns
     - 0.43 ns

Release 1.7 for the chip
------------------------

Release 1.7 is release 1.6's RTL laid out again with an antenna diode for
every SRAM input and every cell input that an SRAM output drives
(Floorplan, section Antenna diodes), on release 1.6's outline, pins, macro
places, supply straps, feed points and spare lattice (records "Release 1.7
revision A" and "Release 1.7 revision B"). Release 1.6's GDS broke the
kit's cumulative antenna limit on three SRAM address nets, counted with the
metal and gates inside the macros; release 1.7's passes the strict antenna
check. Its views of both revisions were written and read back (``make views
views-check``), and the pin table below is unchanged. Both revisions end
``SIGNOFF PASS`` under ``--release``: release 1.7 is the release to
integrate.
Nothing changes at the ports, in the register map or in what the chip's
logic sees (release 1.6, below).

The layout is new, so the chip's balance must be redone against release
1.7's views.

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.6, revision A
     - release 1.7, revision A
   * - power on the sign-off workload at typical
     - 44.9 mW
     - 45.0 mW
   * - static drop of the block, worst rail
     - 0.054% (0.64 mV)
     - 0.053% (0.64 mV)
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.68 / 1.67 / 1.11 ns
     - 2.68 / 1.67 / 1.11 ns
   * - register skew of ``clk`` (sign-off)
     - 0.46 ns
     - 0.51 ns
   * - mean ``pclk`` arrival, slow
     - 0.49 ns
     - 0.49 ns

Release 1.6 for the chip
------------------------

Release 1.6 mends the tertiary estimates of a locked station whose channel
phase turns slowly under its programme audio (design review, row F28) and
lays both revisions out again on release 1.5's outline, pins, macro places,
supply straps, feed points and spare lattice (records "Release 1.6 revision
A" and "Release 1.6 revision B"). Both revisions ended ``SIGNOFF PASS``
under ``--release``. Release 1.7 replaces its layouts: its GDS breaks the
kit's antenna rules at three SRAM address pins. Nothing changes at the ports
or in the register map. What the chip's logic sees, in release 1.6 and 1.7:

* Demodulation. Under its programme audio a locked clean station whose
  channel's phase turns alike on every bin by 0.4 degree a symbol or more
  has tertiary decisions of the low pairs wrong in releases 1.6 and 1.7,
  which release 1.10 mends (Release 1.10 for the chip). A clean station's
  tertiary LLRs stand as high as in release 1.4 again (median 22 in silence
  and 15 under audio in the acquisition bounds study, against 6 and 10 in
  release 1.5).
* ``ID`` reads 0x414D_0118, as on releases 1.5, 1.4 and 1.3 and release
  1.2's base layers, so software cannot tell the releases apart by a
  register.
* Spare cells: 307 clusters of 15 cells (68,514 um2), as in release 1.5. The
  counter fix of release 1.2 does not apply to release 1.6's or 1.7's
  layouts.

The layout is new, so the chip's balance must be redone against release
1.6's views.

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.5, revision A
     - release 1.6, revision A
   * - power on the sign-off workload at typical
     - 44.6 mW
     - 44.9 mW
   * - static drop of the block, worst rail
     - 0.059% (0.71 mV)
     - 0.054% (0.64 mV)
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.66 / 1.66 / 1.10 ns
     - 2.68 / 1.67 / 1.11 ns
   * - register skew of ``clk`` (sign-off)
     - 0.57 ns
     - 0.46 ns
   * - mean ``pclk`` arrival, slow
     - 0.52 ns
     - 0.49 ns

Release 1.5 for the chip
------------------------

Release 1.5 mended the demodulation of hybrid stations under their
programme audio (design review, rows F25 to F27) and laid both revisions out
again on release 1.4's outline (records "Release 1.5 revision A" and
"Release 1.5 revision B"). Both revisions ended ``SIGNOFF PASS`` under
``--release``. Release 1.6 replaces it. Its tertiary decisions went wrong
under audio on a channel whose phase turns slowly (row F28), and its
tertiary LLRs stood lower than release 1.4's.

Release 1.4 for the chip
------------------------

Release 1.4 mends the acquisition and the lock test under programme audio
(design review, rows F22 to F24) and lays both revisions out again on
release 1.3's outline, pins, macro places, supply straps, feed points and
spare clusters (records "Release 1.4 revision A" and "Release 1.4 revision
B"). Both revisions end ``SIGNOFF PASS`` under ``--release``, and their
views were written and read back (``make views views-check``). Release
1.5 replaces it. Nothing changes at the ports or in the register map. What
the chip's logic saw:

* Acquisition. A clean station with quiet programme audio is demodulated
  right within a few symbols, and a channel at its retry limit acquires
  again when its errors stand far above the pilots' noise (Signal
  processing, Acquisition, with the limits listed there).
* ``ID`` reads 0x414D_0118, as on release 1.3 and release 1.2's base
  layers, so software cannot tell the releases apart by a register.
* Release 1.3's repairs are kept: every completed symbol gives its 100
  beats however long ``llr_ready`` is held, a channel's symbols leave in
  their order and the order across channels after a long hold is free
  (Interface, Long hold), ``DROPPED_SYMBOLS`` and ``SYMBOLS`` count the zero
  symbols, and the first APB access after ``rst_n`` may start in the
  ``pclk`` cycle after the third rising ``pclk`` edge that follows the
  core's release (Interface, Resets).
* Spare cells: 288 clusters of 15 cells (64,273 um2), as in release 1.3.
  The counter fix of release 1.2 does not apply to release 1.4's layouts.

The chip's registers on the sample stream and the LLR link see the same
mean ``clk`` arrival as in release 1.3 within 0.01 ns, but the layout is
new, so the chip's balance must be redone against release 1.4's views.

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.3, revision A
     - release 1.4, revision A
   * - power on the sign-off workload at typical
     - 44.6 mW
     - 44.9 mW
   * - static drop of the block, worst rail
     - 0.062% (0.75 mV)
     - 0.049% (0.59 mV)
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.66 / 1.66 / 1.10 ns
     - 2.66 / 1.65 / 1.09 ns
   * - register skew of ``clk`` (sign-off)
     - 0.60 ns
     - 0.59 ns
   * - mean ``pclk`` arrival, slow
     - 0.43 ns
     - 0.40 ns

Release 1.2 for the chip
------------------------

Release 1.2 is not signed off, and releases 1.3 and 1.4 replace it. The figures below are those of release 1.2's revision
A (record "Release 1.2 revision A"; its clean-checkout release run, record
"Release 1.2 release run", ended ``SIGNOFF PASS`` on a layout equal to it by
content stamp) and of the counter fix (record "Counter fix"). The views of
all four layouts were written and read back (``make views views-check``,
record "Release 1.2 extra-rule DRC and views"): the pins and their order
are the same in all four abstracts, and each fix's abstract differs from
its base's only in obstructions of the changed metal. The fixes add one
crossing path, from the held APB address into the counters' clear, with
1.31 ns of slack under the crossing's 10 ns maximum delay at the slow
corner.

Unchanged at the boundary: the outline and notch, every pin's place, layer
and order, the macro places, the supply straps and the feed points, the
ports and their protocol, the port budgets and standalone constraints, the
resets and their lengths, and the scan ports and modes. The counter fix
changes metal only and keeps all of these too.

* Revision field. Bits 15:8 of ``ID`` are a metal revision: 1 in the base
  layers (``ID`` reads 0x414D_0118, as in release 1.1) and 2 with the
  counter fix (0x414D_0218). Software tells the counters' behaviour apart by
  it (Interface, section Event counters).
* Counters. With revision 2 a read of an event counter clears it in the
  access cycle and keeps that cycle's event, so a host that only reads loses
  no event. A read that ``presetn`` cuts short after the core has taken it
  clears the counter without returning the count.
* Spare cells. 262 clusters of 15 cells (58,471 um2) stand fixed in the
  base layers for later metal-only fixes (Floorplan, section Spare cells).
  They add leakage and area, no switching.
* Changed masks of the fix. Metal1 to Metal5 and Via1 to Via4 on both
  revisions; TopVia1, TopMetal1 and every layer below Metal1 unchanged, by
  the layer comparison of each fix's GDS with its base (record "Counter
  fix").

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.1
     - release 1.2, revision A
   * - power on the sign-off workload at typical
     - 41.9 mW
     - 41.8 mW
   * - static drop of the block, worst rail
     - 0.042% (0.50 mV)
     - 0.039% (0.46 mV)
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 3.30 / 2.07 / 1.38 ns
     - 3.23 / 2.00 / 1.32 ns
   * - register skew of ``clk`` (sign-off)
     - 0.77 ns
     - 0.65 ns
   * - mean ``pclk`` arrival, slow
     - 0.39 ns
     - 0.41 ns

The chip's registers on the sample stream and the LLR link see a ``clk``
arrival about 0.07 ns earlier at the slow corner than in release 1.1, and
must be balanced again against release 1.2's views once they are built.

Release 1.1 for the chip
------------------------

Release 1.1 (commit a387ec4) changes the block's RTL for area and power
and lays both revisions out again. The figures below are revision A's
(run records "Release 1.1 revision A" and "Release 1.1 release run"; the
release build's layouts equal the first build's by content stamp). The views
of both revisions were built from the release build and read back (``make
views views-check``). The section Revision A and revision B below gives
release 1.1's figures beside release 1.0's.

Unchanged at the boundary: the outline and notch, every pin's place, layer
and order, the macro places, the supply straps and the feed points, the
ports and their protocol, the port budgets and standalone constraints, the
resets and their lengths, and the scan ports and modes.

.. list-table::
   :header-rows: 1

   * - what the chip sees
     - release 1.0
     - release 1.1
   * - power on the sign-off workload at typical
     - 53.7 mW
     - 41.9 mW
   * - static drop of the block, worst rail
     - 0.041% (0.49 mV)
     - 0.042% (0.50 mV)
   * - mean ``clk`` arrival at the registers, slow / typical / fast
     - 2.90 / 1.81 / 1.20 ns
     - 3.30 / 2.07 / 1.38 ns
   * - register skew of ``clk`` (sign-off)
     - 0.83 ns
     - 0.77 ns
   * - mean ``pclk`` arrival, slow
     - 0.53 ns
     - 0.39 ns
   * - scan chains 0 to 6 on ``clk``
     - 1,442 or 1,441 flops each
     - 1,367 or 1,368 flops each

The chip's registers on the sample stream and the LLR link see a ``clk``
arrival about 0.40 ns later at the slow corner than in release 1.0, and must
be balanced again against the new views. The drop share stays far under the
3%, and the lower power leaves more of the budget to the chip's grid. A
tester loads shorter chains.

Outline
-------

The outline is an L with a bounding box of 3,690 x 2,460 um. The southeast
corner, 1,230 x 1,476 um (x 2,460 to 3,690, y 0 to 1,476 in block
coordinates), is notched for the channelizer. The origin is the lower left
corner of the bounding box. Sizes and their derivation are in Floorplan,
section Outline.

The LEF gives the bounding box as its ``SIZE`` and the L as a ``POLYGON`` on
the kit's ``OVERLAP`` layer. The block has no shape in the notch on any
layer, so the channelizer can be placed there and routed up to the sample
pins on the notch's west edge. Tools that check overlap by bounding box
alone will flag the channelizer and must be given the overlap polygon.

Pins
----

Signal pins are 0.3 um wide and sit on the outline's edges, on Metal3 on
the upright edges and on Metal2 on the north edge. Ports are placed in
interface order and then in bit order (Floorplan, section Pins).

- ``smp_*``, ``clk`` and ``rst_n`` are on the notch's west edge, facing the
  channelizer.
- ``llr_*`` are on the north edge, facing the deinterleaver.
- ``pclk``, ``presetn``, ``apb_*`` and the scan ports are on the west edge.

The table is generated by ``scripts/pin_order.py`` from the abstract LEF.
The script fails when a port of the RTL's top module has no pin or more than
one, when a pin is no port, when the directions differ, or when a pin lies
off its interface's edge. ``make
integration-pins`` refreshes the table here from the views. The table
generated from release 1.7's revision A (record "Release 1.7 revision A")
is the one here, unchanged from release 1.0's revision A. Revision B keeps every pin, which its sign-off holds (pins and pin
order frozen), so the table serves both revisions.

.. pin-order-begin

.. Generated by scripts/pin_order.py from build/views/reva/drayton_amdem.lef, written from build/pnr/final.odb.
.. Regenerate it rather than edit it.

========== ==== ====== ========== =========
edge       pins layer  first (um) last (um)
========== ==== ====== ========== =========
notch west 41   Metal3 139.860    344.400
north      51   Metal2 2556.000   2940.000
west       101  Metal3 889.980    1590.120
========== ==== ====== ========== =========

=== ====== ========= ====== ==============
pin use    layer     shapes narrowest (um)
=== ====== ========= ====== ==============
VDD power  TopMetal1 134    3.00
VSS ground TopMetal1 132    6.00
=== ====== ========= ====== ==============

The notch's west edge (x = 2460.000 um), from south to north:

=============== === ====== ======= ==========
pin             dir layer  y (um)  width (um)
=============== === ====== ======= ==========
``smp_valid``   in  Metal3 139.860 0.300
``smp_start``   in  Metal3 144.060 0.300
``smp_chan[0]`` in  Metal3 148.260 0.300
``smp_chan[1]`` in  Metal3 152.460 0.300
``smp_chan[2]`` in  Metal3 156.660 0.300
``smp_chan[3]`` in  Metal3 160.860 0.300
``smp_chan[4]`` in  Metal3 165.060 0.300
``smp_i[0]``    in  Metal3 169.260 0.300
``smp_i[1]``    in  Metal3 173.460 0.300
``smp_i[2]``    in  Metal3 177.660 0.300
``smp_i[3]``    in  Metal3 181.860 0.300
``smp_i[4]``    in  Metal3 186.060 0.300
``smp_i[5]``    in  Metal3 190.260 0.300
``smp_i[6]``    in  Metal3 194.460 0.300
``smp_i[7]``    in  Metal3 198.660 0.300
``smp_i[8]``    in  Metal3 202.860 0.300
``smp_i[9]``    in  Metal3 207.060 0.300
``smp_i[10]``   in  Metal3 211.260 0.300
``smp_i[11]``   in  Metal3 215.460 0.300
``smp_i[12]``   in  Metal3 219.660 0.300
``smp_i[13]``   in  Metal3 223.860 0.300
``smp_i[14]``   in  Metal3 228.060 0.300
``smp_i[15]``   in  Metal3 232.260 0.300
``smp_q[0]``    in  Metal3 236.460 0.300
``smp_q[1]``    in  Metal3 240.660 0.300
``smp_q[2]``    in  Metal3 244.860 0.300
``smp_q[3]``    in  Metal3 249.060 0.300
``smp_q[4]``    in  Metal3 253.260 0.300
``smp_q[5]``    in  Metal3 257.460 0.300
``smp_q[6]``    in  Metal3 261.660 0.300
``smp_q[7]``    in  Metal3 265.860 0.300
``smp_q[8]``    in  Metal3 270.060 0.300
``smp_q[9]``    in  Metal3 274.260 0.300
``smp_q[10]``   in  Metal3 278.460 0.300
``smp_q[11]``   in  Metal3 282.660 0.300
``smp_q[12]``   in  Metal3 286.860 0.300
``smp_q[13]``   in  Metal3 291.060 0.300
``smp_q[14]``   in  Metal3 295.260 0.300
``smp_q[15]``   in  Metal3 299.460 0.300
``rst_n``       in  Metal3 331.800 0.300
``clk``         in  Metal3 344.400 0.300
=============== === ====== ======= ==========

The north edge (y = 2460.000 um), from west to east:

================== === ====== ======== ==========
pin                dir layer  x (um)   width (um)
================== === ====== ======== ==========
``llr_valid``      out Metal2 2556.000 0.300
``llr_ready``      in  Metal2 2563.680 0.300
``llr_chan[0]``    out Metal2 2571.360 0.300
``llr_chan[1]``    out Metal2 2579.040 0.300
``llr_chan[2]``    out Metal2 2586.720 0.300
``llr_chan[3]``    out Metal2 2594.400 0.300
``llr_chan[4]``    out Metal2 2602.080 0.300
``llr_carrier[0]`` out Metal2 2609.760 0.300
``llr_carrier[1]`` out Metal2 2617.440 0.300
``llr_carrier[2]`` out Metal2 2625.120 0.300
``llr_carrier[3]`` out Metal2 2632.800 0.300
``llr_carrier[4]`` out Metal2 2640.480 0.300
``llr_carrier[5]`` out Metal2 2648.160 0.300
``llr_carrier[6]`` out Metal2 2655.840 0.300
``llr_carrier[7]`` out Metal2 2663.520 0.300
``llr_data[0]``    out Metal2 2671.200 0.300
``llr_data[1]``    out Metal2 2678.880 0.300
``llr_data[2]``    out Metal2 2686.560 0.300
``llr_data[3]``    out Metal2 2694.240 0.300
``llr_data[4]``    out Metal2 2701.920 0.300
``llr_data[5]``    out Metal2 2709.600 0.300
``llr_data[6]``    out Metal2 2717.280 0.300
``llr_data[7]``    out Metal2 2724.960 0.300
``llr_data[8]``    out Metal2 2732.640 0.300
``llr_data[9]``    out Metal2 2740.320 0.300
``llr_data[10]``   out Metal2 2748.000 0.300
``llr_data[11]``   out Metal2 2755.680 0.300
``llr_data[12]``   out Metal2 2763.360 0.300
``llr_data[13]``   out Metal2 2771.040 0.300
``llr_data[14]``   out Metal2 2778.720 0.300
``llr_data[15]``   out Metal2 2786.400 0.300
``llr_data[16]``   out Metal2 2794.080 0.300
``llr_data[17]``   out Metal2 2801.760 0.300
``llr_data[18]``   out Metal2 2809.440 0.300
``llr_data[19]``   out Metal2 2817.120 0.300
``llr_data[20]``   out Metal2 2824.800 0.300
``llr_data[21]``   out Metal2 2832.480 0.300
``llr_data[22]``   out Metal2 2840.160 0.300
``llr_data[23]``   out Metal2 2847.840 0.300
``llr_data[24]``   out Metal2 2855.520 0.300
``llr_data[25]``   out Metal2 2863.200 0.300
``llr_data[26]``   out Metal2 2870.880 0.300
``llr_data[27]``   out Metal2 2878.560 0.300
``llr_data[28]``   out Metal2 2886.240 0.300
``llr_data[29]``   out Metal2 2893.920 0.300
``llr_data[30]``   out Metal2 2901.600 0.300
``llr_data[31]``   out Metal2 2909.280 0.300
``llr_data[32]``   out Metal2 2916.960 0.300
``llr_data[33]``   out Metal2 2924.640 0.300
``llr_data[34]``   out Metal2 2932.320 0.300
``llr_data[35]``   out Metal2 2940.000 0.300
================== === ====== ======== ==========

The west edge (x = 0.000 um), from south to north:

================== === ====== ======== ==========
pin                dir layer  y (um)   width (um)
================== === ====== ======== ==========
``presetn``        in  Metal3 889.980  0.300
``pclk``           in  Metal3 895.860  0.300
``apb_psel``       in  Metal3 901.740  0.300
``apb_penable``    in  Metal3 907.620  0.300
``apb_pwrite``     in  Metal3 913.500  0.300
``apb_paddr[0]``   in  Metal3 919.380  0.300
``apb_paddr[1]``   in  Metal3 925.260  0.300
``apb_paddr[2]``   in  Metal3 931.140  0.300
``apb_paddr[3]``   in  Metal3 937.020  0.300
``apb_paddr[4]``   in  Metal3 942.900  0.300
``apb_paddr[5]``   in  Metal3 948.780  0.300
``apb_paddr[6]``   in  Metal3 954.660  0.300
``apb_paddr[7]``   in  Metal3 960.540  0.300
``apb_paddr[8]``   in  Metal3 966.420  0.300
``apb_paddr[9]``   in  Metal3 972.300  0.300
``apb_paddr[10]``  in  Metal3 978.180  0.300
``apb_paddr[11]``  in  Metal3 984.060  0.300
``apb_pwdata[0]``  in  Metal3 989.940  0.300
``apb_pwdata[1]``  in  Metal3 995.820  0.300
``apb_pwdata[2]``  in  Metal3 1001.700 0.300
``apb_pwdata[3]``  in  Metal3 1007.580 0.300
``apb_pwdata[4]``  in  Metal3 1013.460 0.300
``apb_pwdata[5]``  in  Metal3 1019.340 0.300
``apb_pwdata[6]``  in  Metal3 1025.220 0.300
``apb_pwdata[7]``  in  Metal3 1031.100 0.300
``apb_pwdata[8]``  in  Metal3 1036.980 0.300
``apb_pwdata[9]``  in  Metal3 1042.860 0.300
``apb_pwdata[10]`` in  Metal3 1048.740 0.300
``apb_pwdata[11]`` in  Metal3 1054.620 0.300
``apb_pwdata[12]`` in  Metal3 1060.500 0.300
``apb_pwdata[13]`` in  Metal3 1066.380 0.300
``apb_pwdata[14]`` in  Metal3 1072.260 0.300
``apb_pwdata[15]`` in  Metal3 1078.140 0.300
``apb_pwdata[16]`` in  Metal3 1084.020 0.300
``apb_pwdata[17]`` in  Metal3 1089.900 0.300
``apb_pwdata[18]`` in  Metal3 1095.780 0.300
``apb_pwdata[19]`` in  Metal3 1101.660 0.300
``apb_pwdata[20]`` in  Metal3 1107.540 0.300
``apb_pwdata[21]`` in  Metal3 1113.420 0.300
``apb_pwdata[22]`` in  Metal3 1119.300 0.300
``apb_pwdata[23]`` in  Metal3 1125.180 0.300
``apb_pwdata[24]`` in  Metal3 1131.060 0.300
``apb_pwdata[25]`` in  Metal3 1136.940 0.300
``apb_pwdata[26]`` in  Metal3 1142.820 0.300
``apb_pwdata[27]`` in  Metal3 1148.700 0.300
``apb_pwdata[28]`` in  Metal3 1154.580 0.300
``apb_pwdata[29]`` in  Metal3 1160.460 0.300
``apb_pwdata[30]`` in  Metal3 1166.340 0.300
``apb_pwdata[31]`` in  Metal3 1172.220 0.300
``apb_prdata[0]``  out Metal3 1178.100 0.300
``apb_prdata[1]``  out Metal3 1183.980 0.300
``apb_prdata[2]``  out Metal3 1189.860 0.300
``apb_prdata[3]``  out Metal3 1195.740 0.300
``apb_prdata[4]``  out Metal3 1201.620 0.300
``apb_prdata[5]``  out Metal3 1207.500 0.300
``apb_prdata[6]``  out Metal3 1213.380 0.300
``apb_prdata[7]``  out Metal3 1219.260 0.300
``apb_prdata[8]``  out Metal3 1225.140 0.300
``apb_prdata[9]``  out Metal3 1231.020 0.300
``apb_prdata[10]`` out Metal3 1236.900 0.300
``apb_prdata[11]`` out Metal3 1242.780 0.300
``apb_prdata[12]`` out Metal3 1248.660 0.300
``apb_prdata[13]`` out Metal3 1254.540 0.300
``apb_prdata[14]`` out Metal3 1260.420 0.300
``apb_prdata[15]`` out Metal3 1266.300 0.300
``apb_prdata[16]`` out Metal3 1272.180 0.300
``apb_prdata[17]`` out Metal3 1278.060 0.300
``apb_prdata[18]`` out Metal3 1283.940 0.300
``apb_prdata[19]`` out Metal3 1289.820 0.300
``apb_prdata[20]`` out Metal3 1295.700 0.300
``apb_prdata[21]`` out Metal3 1301.580 0.300
``apb_prdata[22]`` out Metal3 1307.460 0.300
``apb_prdata[23]`` out Metal3 1313.340 0.300
``apb_prdata[24]`` out Metal3 1319.220 0.300
``apb_prdata[25]`` out Metal3 1325.100 0.300
``apb_prdata[26]`` out Metal3 1330.980 0.300
``apb_prdata[27]`` out Metal3 1336.860 0.300
``apb_prdata[28]`` out Metal3 1342.740 0.300
``apb_prdata[29]`` out Metal3 1348.620 0.300
``apb_prdata[30]`` out Metal3 1354.500 0.300
``apb_prdata[31]`` out Metal3 1360.380 0.300
``apb_pready``     out Metal3 1366.260 0.300
``apb_pslverr``    out Metal3 1372.140 0.300
``scan_en``        in  Metal3 1490.160 0.300
``test_mode``      in  Metal3 1496.040 0.300
``scan_in[0]``     in  Metal3 1501.920 0.300
``scan_in[1]``     in  Metal3 1507.800 0.300
``scan_in[2]``     in  Metal3 1513.680 0.300
``scan_in[3]``     in  Metal3 1519.560 0.300
``scan_in[4]``     in  Metal3 1525.440 0.300
``scan_in[5]``     in  Metal3 1531.320 0.300
``scan_in[6]``     in  Metal3 1537.200 0.300
``scan_in[7]``     in  Metal3 1543.080 0.300
``scan_out[0]``    out Metal3 1548.960 0.300
``scan_out[1]``    out Metal3 1554.840 0.300
``scan_out[2]``    out Metal3 1560.720 0.300
``scan_out[3]``    out Metal3 1566.600 0.300
``scan_out[4]``    out Metal3 1572.480 0.300
``scan_out[5]``    out Metal3 1578.360 0.300
``scan_out[6]``    out Metal3 1584.240 0.300
``scan_out[7]``    out Metal3 1590.120 0.300
================== === ====== ======== ==========

.. pin-order-end

Supply
------

``VDD`` and ``VSS`` are the block's only supplies. Their pins are the
TopMetal1 straps, 6.0 um wide with a pitch of 75.6 um for each net, which
run north-south over the whole L and stop at the notch's edges. TopMetal2 is
the chip's. The block has no shape on it, and the chip's TopMetal2 grid joins
the straps by TopVia2 wherever it crosses one of the same net.

The block's static drop was held to 3% on each rail with the supply fed at
those crossings, for an assumed chip grid of east-west TopMetal2 straps with
a ``VDD`` and ``VSS`` pair every 180 um, ``VDD`` at y = 45 + 180 n um and
``VSS`` 90 um above it (Floorplan, section Power grid). That gives 570
feed points for ``VDD`` and 512 for ``VSS``. A coarser chip grid feeds fewer
points, so the chip must keep at least this density or repeat the analysis
with its own grid. The drop in the chip's grid adds to the block's.

The block takes 0.041% of the 3% static drop allowed on each rail in
revision A and 0.041% in revision B, at 53.7 mW and 53.7 mW on the
workload at typical, which leaves the rest of the budget to the chip's grid
and package.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other, and the block carries
its own crossings. ``rst_n`` must be held for at least 4 ``pclk`` periods
(80 ns, about 7 ``clk`` periods) and ``presetn`` for at least 4 ``pclk``
periods (80 ns), as Interface, section Resets, derives. Both resets assert
asynchronously and are released
through synchronizers inside the block, so the chip needs no synchronized
release. The block bounds the spread from each reset pin to its registers at
10 ns.

The port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The chip's registers on the sample stream
and the LLR link must therefore be balanced against the block's insertion
delay, which the timing models give as the minimum and maximum clock tree
path of each clock. In revision A's views of release 1.1, with the
extraction scaled for each corner, they are (rising edge, release 1.0 in
parentheses):

.. list-table::
   :header-rows: 1

   * - clock
     - slow corner (ns)
     - fast corner (ns)
   * - ``clk``
     - 2.43 to 3.49 (1.98 to 3.16)
     - 1.03 to 1.51 (0.83 to 1.33)
   * - ``pclk``
     - 0.29 to 0.30 (0.39 to 0.42)
     - 0.12 to 0.13 (0.17 to 0.18)

Revision B keeps the clock tree. In release 1.0 its models gave the same
paths within 1 ps (0.8 ps at the slow corner's latest register).

The views leave out the clock ports' driving cell, so these figures start at
the block's pin. The spread of ``clk`` is wide because the SRAM clock pins are
tapped from the tree about 0.6 ns (slow corner) ahead of the registers.

Port budgets
------------

The block was closed against these budgets from ``constraints/func.sdc``. The
chip must meet them at the slow corner for setup and at the fast corner for
hold. Each is counted from the mean clock arrival at the block's registers.

The standalone SDCs give the budgets as delays from the clock port. The
constraints count them from the register nearest the mean, and OpenSTA takes
that register's late clock arrival for maximum delays and its early one for
minimum delays, with the 5% derates. The generator adds these arrivals to
the input delays and takes them from the output delays, so every SDC holds
for one corner. Its header gives the register and both arrivals. Counting
from the mean alone would move the slack of every ``clk`` port path by about
0.145 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min (ns)
     - output delay, max / min (ns)
     - load (fF)
   * - ``smp_*``
     - ``clk``, 11.764 ns
     - 4.2 / 0.0
     -
     -
   * - ``llr_ready``
     - ``clk``
     - 5.9 / 0.0
     -
     -
   * - ``llr_valid``, ``llr_data``, ``llr_chan``, ``llr_carrier``
     - ``clk``
     -
     - 5.9 / 0.0
     - 20
   * - ``apb_*`` inputs
     - ``pclk``, 20.0 ns
     - 9.0 / 0.0
     -
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``pclk``
     -
     - 9.0 / 0.0
     - 20

Every input was driven by ``sg13g2_buf_4`` in the block's sign-off. The
setup uncertainty was 0.35 ns, the hold uncertainty 0.04 ns, and cell and net
delays were derated by 5% early and late.

Scan
----

The block has eight scan chains, stitched after placement, so they exist in
the netlist and not in the RTL, where ``scan_out`` is tied to 0. The lengths
below are release 1.1's (``build/pnr/scan_chains.txt``).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 4 and 6
     - ``clk``
     - 1,367 each
   * - 5
     - ``clk``
     - 1,368
   * - 7
     - ``pclk``
     - 50

In functional use ``scan_en`` and ``test_mode`` must be held at 0. For shift
both are 1, and the tester drives ``clk`` and ``pclk`` with the same 25 MHz
clock in phase. ``test_mode`` also bypasses the reset synchronizers, so the
resets reach the flops straight from their pins and must stay released while
the chains shift. In the shift mode ``scan_in`` and ``scan_out`` have 10 ns
of input and output delay against the mean arrival of their chain's clock
(``constraints/shift.sdc``), ``clk`` for chains 0 to 6 and ``pclk`` for
chain 7. At the slow corner ``pclk`` arrives about 2.5 ns before ``clk``, so
chain 7 must be strobed against ``pclk``.

Timing views
------------

Each model is written by ``write_timing_model`` in an OpenROAD session of
its own, with only its corner loaded, because with both loaded the fast model
takes the slow corner's clock-to-output and would hide hold misses at the
chip level.

.. list-table::
   :header-rows: 1

   * - model
     - standard cells
     - SRAMs
     - use
   * - ``drayton_amdem_slow_1p08V_125C.lib``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup
   * - ``drayton_amdem_fast_1p32V_m40C.lib``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - hold

The models are timed on the corner's scaled SPEF and on the corner's
standalone functional SDC without ``set_driving_cell``. The tool adds the
clock port's driving cell to every arc, which would make the chip's hold look
better than flat timing does. They give setup and hold constraints at the
inputs, clock-to-output tables over the output load, and the clock tree paths
above. They carry neither the derates nor the clock uncertainty, since
removing both from the constraints left the models unchanged, so the chip
applies its own.

Revision A and revision B
-------------------------

Revision B is a timing ECO of revision A for the automotive-grade variant.
Both have the same outline, overlap polygon, pins and pin order, supply
straps and feed points, macros and clock tree, and the same logic and scan
chains. They differ only in repair cells and in the wiring of the nets on
them. Release 1.1's figures are from its sign-off runs (run records "Release
1.1 revision A" and "Release 1.1 revision B"), release 1.0's from the run
records "Revision A release build" and "Revision B".

.. list-table::
   :header-rows: 1

   * - item
     - revision A, 1.1
     - revision B, 1.1
     - revision A, 1.0
     - revision B, 1.0
   * - hold uncertainty, both modes
     - 40 ps
     - 60 ps
     - 40 ps
     - 60 ps
   * - transition limit on core nets
     - 1.2 ns
     - 0.8 ns
     - 1.2 ns
     - 0.8 ns
   * - setup slack, slow corner
     - +0.480 ns
     - +0.483 ns
     - +0.130 ns
     - +0.119 ns
   * - hold slack, fast corner
     - +0.017 ns
     - +0.015 ns
     - +0.015 ns
     - +0.016 ns
   * - worst transition on a core net, slow corner
     - 0.863 ns
     - 0.720 ns
     - 0.959 ns
     - 0.769 ns
   * - placed standard cells
     - 86,731
     - 86,821 (80 added, 101 resized)
     - 95,401
     - 95,510 (94 added, 119 resized)
   * - power on the workload at typical, static drop
     - 41.9 mW, 0.042%
     - 41.9 mW, 0.041%
     - 53.7 mW, 0.041%
     - 53.7 mW, 0.041%

The chip must use the views of the revision that it builds. Revision B's
constraints and models already carry its tighter figures, and its hold
budgets at the ports are those of revision A with 20 ps more uncertainty.

What the views leave out
------------------------

- Scan timing. The models hold ``scan_en`` and ``test_mode`` at 0, so these
  two ports have no arcs. ``scan_in`` and ``scan_out`` keep the scan flops'
  own checks at the functional clocks. The shift mode is timed on the
  netlist and the SPEF with the shift mode's SDC of each corner.
- Unused bits. ``apb_penable``, ``apb_paddr[1:0]`` and ``apb_pwdata[31:12]``
  reach no register, and ten bits of ``apb_prdata`` are constant 0, so these
  pins have no arcs.
- The resets' arcs. ``rst_n`` and ``presetn`` carry only the recovery check
  of their synchronizers, which the chip need not meet, since the release is
  synchronized inside the block.
- Supplies in the models. ``VDD`` and ``VSS`` appear in the Liberty models as
  plain inputs without ``pg_pin`` groups. The netlist has no supply ports.
- Antenna data. The LEF has no antenna areas, so a long chip net into one of
  the block's pins can break the antenna rule in the GDS while the chip's own
  check passes. We recommend a diode (``sg13g2_antennanp``) beside each
  block input and each gate that the block drives.
- Power. The models have no power or leakage data.
- The constraints are the block's own and are not written for the chip's
  timing. Each drives every input, the clock ports included, with
  ``sg13g2_buf_4``, so it needs the kit's standard-cell Liberty.

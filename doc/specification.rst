Drayton-AMDEM specification
===========================

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. An abutting channelizer sends one interleaved stream of
complex samples. For each channel and OFDM symbol the block blanks impulses,
transforms the symbol, cancels the leakage that blanking causes by iterating
over its own decisions, equalizes, demaps, and sends soft bits to a
deinterleaver. It is one flat block, ``drayton_amdem``, in IHP SG13G2 at
85 MHz with nine SRAM macros. The plan estimated about 32,000 standard
cells. The frozen RTL synthesizes to 69,806 logic cells without buffers and
ties, and the planned size is corrected to that measured figure, about
70,000, with nothing padded or cut. The size sits in the per-carrier
datapath, so ``CHANNELS`` barely moves it (58,542 cells at 16 channels
against 58,840 at 24, before first-symbol acquisition). The equalizer, the
acquisition, the demapper and the complex multiplier hold about two thirds
of it (record "Cell count study"). The sign-off command's size check
allows 1.5 times the locked 64,000 cells and passes.

The specification has five parts:

* this page (function, memories, budgets, clocking, floorplan summary)
* the signal-processing page, with the exact arithmetic
* the interface page, with ports, registers and resets
* the units page, with the module list and internal ports
* the floorplan page, with the outline, macro places and grid

Function
--------

Per channel and symbol (270 samples at 46.51 ksps, a 256-point transform,
172.3 symbols/s):

* ingest and blanker fill a 512-sample ring per channel and mark a sample
  blanked when its envelope exceeds a programmable multiple of the running
  mean
* the transform engine runs one radix-2 butterfly per cycle, forward and
  inverse, with block floating point
* the canceller rebuilds the blanked samples from the current decisions
  (inverse transform, mask, forward transform) and adds them to the stored
  blanked spectrum
* the equalizer keeps recursive per-carrier channel and noise estimates and
  combines the secondary and tertiary carriers in complementary pairs
* the demapper forms max-log LLRs for 64-QAM, 16-QAM and BPSK, scaled by CSI
  and by the symbol's blanked fraction, and sends them on a valid/ready link
* the scheduler takes completed symbols and runs up to six iterations on
  each, under the control of APB3 registers

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ring0, ring1, ring2
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 512 samples of 32 bits per channel, two a word, eight channels a macro
   * - estimate
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 82 words per channel (1,968 words): bin 0 with both exponents, then one word per carrier pair
   * - mask
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - one blanking bit per ring sample, 16 words per channel
   * - threshold
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - per-channel blanker state (running mean, pointers, counts)
   * - bank0, bank1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - transform points, 128 per bank, read on port A and written on port B
   * - spectrum
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - the current symbol's blanked spectrum

The channel-estimate exponents are kept in the bin 0 estimate word and not in
the threshold word. The threshold word then has one writer (the blanker), and
the estimate memory has one writer (the pass), so neither can overwrite the
other's fields. Bin 0 has a 20+20-bit estimate and an exponent of its own.
The data carriers have a second exponent, set by the pilots, and each group
is held at the pilots' level through ``GROUP_SHIFT``, so neither the analog
carrier nor the pilots set the scale of the weakest group's 12-bit
estimates.

Each macro sits behind a wrapper that ties the BIST pins low and ``A_DLY``
and ``B_DLY`` high, drives every input from a register, and captures
``DOUT`` in a register with no logic ahead of it. The ring and mask macros
write with bit masks. The others write whole words and have their masks tied
high.

SRAM contents survive ``rst_n``. Every channel is then unsynchronized, drops
samples until ``smp_start``, writes its blanker state afresh, and acquires its
channel estimates from its first symbol, outward from the pilots, so no stale
word is ever used.

Cycle budget
------------

One channel-symbol with six iterations:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - load 256 samples (128 or 129 ring words) with the mask
     - 140
   * - forward transform, 8 stages of 128 butterflies and 8 turnaround
     - 1,088
   * - acquisition, on a channel's first symbol after ``rst_n`` only
     - 309
   * - first pass (spectrum store, equalize, demap, rebuild input)
     - 258
   * - iterations 1 to 5: inverse 1,088, forward 1,088, pass 258
     - 12,170
   * - iteration 6: inverse, forward, last pass 235
     - 2,411
   * - phase changes, 20 of at most 4
     - 80
   * - total
     - 16,456 of 16,500

A pass reads 153 carriers, one a cycle, and the shared multiplier forms one
product per carrier (received times conjugate estimate). Channel power and
error power use the equalizer's own squarers, and decisions times estimate
use shift and add. The rebuild input covers all 256 bins, so the write port
sets the pass length, 256 writes and the pipeline depth.

The bank turnaround from the read of a butterfly's operands to the write of
its results is 7 cycles (the macro read, capture, multiplier stage 1,
multiplier stage 2, add and subtract, scale and round, write register),
against a limit of 8. The complex multiplier therefore has exactly two
stages.

At 24 channels the engine is busy 24 x 172.3 x 16,456 / 85e6 = 80.1% of the
time. Later symbols of a channel need no acquisition and take 16,147 cycles
(78.6%).

Deadline. A symbol's ring words and mask bits are overwritten 242 samples
after the symbol ends, 242 x 85e6 / 46,510 = 442,275 cycles. If all 24
channels end a symbol together, the last starts after at most
23 x 16,456 = 378,488 cycles (740 units of 512), even if every one is a first
symbol, and would need 33 units, 773 in all, against the ``DEADLINE`` reset
value of 863 units (441,856 cycles). The scheduler therefore cuts iterations
only when the link stalls or the engine falls behind.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 11.764 ns (85 MHz)
     - everything but the APB slave
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous
     - the APB slave and its side of the handshake
   * - both, in mode ``shift``
     - 40 ns (25 MHz)
     - scan shift, ``scan_en`` and ``test_mode`` at 1

``clk`` has one tree. The macro clock pins are taken about 0.7 ns (slow
corner) ahead of the registers. The macros' data and mask inputs need about
1.0 ns of hold at the slow corner and 0.4 ns at the fast one, so this skew
pays that hold without delay cells, and it adds the same time to every read
path. Clock gates (``sg13g2_slgcp_1`` behind a wrapper, test enable from
``scan_en``) gate the datapath registers of a unit while it is idle. Each
macro sits behind the same gate as its capture registers, or with them on
the free clock: the threshold macro and its capture registers run on the
blanker's gate, and the other eight macros and theirs on the free clock.

The crossings are the APB request and acknowledge (two-flop synchronizers),
the address, data and direction held stable by the requester, and the core's
reset state synchronized into ``pclk``. Paths between the domains are bounded
by ``set_max_delay -ignore_clock_latency`` of 10 ns with
``set_false_path -hold``.

Timing budget
-------------

Figures are at the slow corner (1.08 V, 125 C) with 5% derate and 0.35 ns
setup uncertainty. Macro clock-to-output figures are the slow Liberty's at
about 34 fF.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - 2048x64 read to capture register
     - 11.764 - 0.35 - 9.13 x 1.05 - 0.34 (scan flop setup) = 1.49 ns, plus the 0.7 ns early macro clock, so the capture register sits within 100 um of its pin
   * - 512x32 read (6.38 ns)
     - 4.3 ns left with the early clock, capture register first, then logic
   * - 256x32 and 64x64 reads (5.1 to 5.3 ns)
     - capture register first, then logic
   * - macro inputs
     - setup is negative, hold paid by the early macro clock
   * - ``smp_*`` in 4.2 ns
     - registered at the pins
   * - ``llr_*`` out 5.9 ns, ``llr_ready`` in 5.9 ns
     - from and to registers at the pins
   * - ``apb_*`` in and out 9 ns of 20 ns
     - registered in the APB slave
   * - scan flop
     - about 0.18 ns per path, counted from the first placement
   * - clock gate
     - a gated branch can be 0.3 ns off a free one after the tree

Floorplan summary
-----------------

The outline is an L with a bounding box of 3,690 x 2,460 um (1.5:1) and the
southeast 1,230 x 1,476 um notched for the channelizer. It gives 7.129 mm2 of
core, sized at RTL freeze for 52% utilization from the cells of the frozen
RTL as placed (about 1.344 mm2) and 2.339 mm2 of macros:
(2.339 + 1.344) / 0.52 = 7.083 mm2 of core, which an L of 0.8 of its
1.5:1 bounding box, less a 10 um margin, reaches at a height of 2,450 um,
rounded up to 2,460 um. The floorplan page gives the steps. The sample pins and
``clk``, ``rst_n`` sit on the notch's west edge, the LLR link on the north
edge, and APB, scan, ``pclk`` and ``presetn`` on the west edge. Signals use
Metal1 to Metal5, the grid uses Metal5 and TopMetal1, and TopMetal2 is left
to the chip. The floorplan page gives the macro places and the grid.

Revision B
----------

Revision B serves the automotive-grade variant. It is a timing ECO on
revision A's signed-off routed database, and its figures are not locked.

.. list-table::
   :header-rows: 1

   * - target
     - revision A
     - revision B
   * - hold uncertainty, both modes, every corner
     - 40 ps
     - 60 ps
   * - maximum transition on core nets, both modes, every corner
     - 1.2 ns
     - 0.8 ns
   * - setup at 85 MHz, 350 ps setup uncertainty, 5% OCV
     - met
     - met
   * - standard cells added, resized or moved
     -
     - at most 4% of revision A's

The 4% counts revision A's final standard cells with fill, taps and
antenna diodes left out, and takes (added + resized + moved) / that count.
RTL, synthesized netlist, macros, pins and their order, outline, grid and
clock tree stay as in revision A. Revision B's constraints are revision A's
with ``set_clock_uncertainty -hold 0.06`` and ``set_max_transition 0.8``.

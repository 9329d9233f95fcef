Drayton-AMDEM specification
===========================

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. An abutting channelizer sends one interleaved stream of
complex samples. For each channel and OFDM symbol the block blanks impulses,
transforms the symbol, cancels the leakage that blanking causes by iterating
over its own decisions, equalizes, demaps, and sends soft bits to a
deinterleaver. It is one flat block, ``drayton_amdem``, in IHP SG13G2 at
85 MHz with nine SRAM macros. The plan estimated about 32,000 standard
cells. The frozen RTL of release 1.0 synthesized to 69,806 logic cells
without buffers and ties, and the planned size was corrected to that
measured figure, about 70,000, with nothing padded or cut. The size sits in
the per-carrier datapath, so ``CHANNELS`` barely moves it (58,542 cells at
16 channels against 58,840 at 24, before first-symbol acquisition). The
equalizer, the acquisition, the demapper and the complex multiplier held
about two thirds of it (record "Cell count study"). The sign-off command's
size check allows 1.5 times the locked 64,000 cells and passes.

Release 1.1 takes three bit-exact changes from that record: clock gates in
place of load enables in four storage arrays, estimate writes through the
macro's bit mask, and a demapper that takes one axis a cycle. Its RTL
synthesizes to 61,665 logic cells without buffers and ties (``make synth``),
under the locked 64,000, at 4 more cycles on a first symbol. Synthesis maps
carries with Yosys's own Brent-Kung tree rather than a Kogge-Stone tree
(candidate 6 of that record), and with the repairs and mends since then the
count is 63,963, 37 under the limit (record "Cell count study" lists the
other candidates).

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
     - 82 words per channel (1,968 words): bin 0 with both exponents and the channel's acquisition age, then one word per carrier pair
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
``DOUT`` in a register with no logic ahead of it. The ring, mask and
estimate macros write with bit masks. The others write whole words and have
their masks tied high.

The estimate macro uses its mask for the primary carriers only. A primary
word holds carriers ``+k`` and ``-k``, which a pass updates in different
slots, so each write enables only its own carrier's estimate and noise code
(``Hp`` and ``Np`` for ``+k``, ``Hm`` and ``Nm`` for ``-k``). The equalizer
therefore carries no copy of the other half from the read to the write, and
only bin 0's four fraction bits on each axis travel with the estimate. Bin 0,
the pair words and the acquisition write whole words. The mask inputs are
driven from the wrapper's registers like the data inputs and need the same
hold.

SRAM contents survive ``rst_n``. Every channel is then unsynchronized, drops
samples until ``smp_start``, writes its blanker state afresh, and acquires its
channel estimates from its first symbol, outward from the pilots, so no stale
word is ever used. A channel acquires again whenever the lock test of its
estimates asks for it, and on a symbol in which the blanker restarted its
running mean (signal-processing page, Acquisition).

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
   * - acquisition, on a symbol that acquires the channel's estimates
     - 313
   * - first pass (spectrum store, equalize, demap, rebuild input)
     - 258
   * - iterations 1 to 5: inverse 1,088, forward 1,088, pass 258
     - 12,170
   * - iteration 6: inverse, forward, last pass 237
     - 2,413
   * - phase changes, 20 of at most 4
     - 80
   * - total
     - 16,462 of 16,500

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

At 24 channels the engine is busy 24 x 172.3 x 16,462 / 85e6 = 80.1% of the
time. Any symbol may acquire, so the budget counts the acquisition on every
one. A symbol that reads its estimates takes 16,149 cycles (78.6%).

The workload run of the testbench measures 16,301 cycles for a symbol that
acquires, with six iterations (``FIGURE symbol_cycles``).
The demapper's two lane stages (Units page, Pass stages) lengthen only the
passes whose end waits for the lanes to drain, the last pass (235 to 237
cycles) and pass 0 with the acquisition (548 to 550). A rebuilding pass ends
with the 256th write of the bank write port, and its lanes drain before
that, so it keeps 258 cycles. In the budget above only the
last pass grows, because the 313 + 258 cycles given to pass 0 of a symbol
that acquires already cover 550.

The LLR FIFO has 10 entries, and the pass issues a slot with a beat only
while fewer than 10 are reserved. An entry is reserved at the edge that
issues the slot and returned at the edge that moves the beat into the output
register. The beat is pushed at the end of lane stage 17, 18 cycles after its
issue, and with ``llr_ready`` high it leaves the FIFO one cycle later, so a
reservation lasts 19 cycles. The one-axis demapper packs the beat without a
register, so the push stays at stage 17 as in release 1.0. Slots are two
cycles apart and carry at most one beat, so a slot finds at most 9 earlier
beats reserved and 10 entries let a beat issue in every slot. The margin is
one cycle, since a reservation of 20 cycles would need 11 entries.

The pass lengths and the reservation were measured on a copy of the pass
unit test with a monitor added, on the model's vectors with ``llr_ready``
always high, for the RTL before and after the change. Every beat took 18
cycles from issue to push and 19 to the output register, at most 10 entries
were reserved, and no slot was held back.

Deadline. A symbol's ring words and mask bits are overwritten 242 samples
after the symbol ends, 242 x 85e6 / 46,510 = 442,270 cycles. If all 24
channels end a symbol together, the last starts after at most
23 x 16,462 = 378,626 cycles (740 units of 512), even if every one is a first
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
path.

The crossings are the APB request and acknowledge (two-flop synchronizers),
the address, data and direction held stable by the requester, and the core's
reset state synchronized into ``pclk``. Paths between the domains are bounded
by ``set_max_delay -ignore_clock_latency`` of 10 ns with
``set_false_path -hold``.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` behind ``amdem_clock_gate``, with
its test enable on ``scan_en``, so every gated flop shifts in mode ``shift``.
Unit gates stop the datapath registers of a unit while it is idle:

.. list-table::
   :header-rows: 1

   * - unit gate
     - enable
   * - blanker
     - a sample waiting in the FIFO, or one in flight
   * - transform
     - a transform starting or running
   * - shared multiplier
     - the engine outside its idle and load phases, or a transform running
   * - pass datapath (canceller, equalizer, demapper)
     - the pass busy

Storage gates take the place of load enables. The kit has no flop with an
enable, so a register that loads only now and then would otherwise need a
multiplexer on every bit. Each storage gate clocks one entry or register
group, and its enable is that group's write condition:

.. list-table::
   :header-rows: 1

   * - storage array
     - module
     - gates
     - bits per gate
     - enable
   * - sample FIFO
     - ``amdem_ingest``
     - 16, one per entry
     - 39
     - push to that entry
   * - symbol queue (channel, start, blanked count)
     - ``amdem_scheduler``
     - 32, one per entry
     - 23
     - push to that entry
   * - LLR FIFO
     - ``amdem_llr_out``
     - 10, one per entry
     - 49
     - push to that entry
   * - mask buffers
     - ``amdem_loader``
     - 2, one per buffer
     - 32
     - a mask word arriving for that buffer
   * - held ring sample and its blank bit
     - ``amdem_loader``
     - 1
     - 33
     - a ring word arriving
   * - bank write registers and window mask
     - ``amdem_loader``
     - 1
     - 336
     - a sample pair ready

That makes 66 gates, 4 unit gates and 62 storage gates, as in the
synthesized netlist, where release 1.0 had 5 (the LLR FIFO had one gate for
all its entries). The queue's ages count on
every tick and stay on the free clock. The sample FIFO and the symbol queue
accept a push while full only when their head leaves in the same cycle. The
LLR FIFO has no full term, because the pass reserves an entry for every beat
that it issues, so a push never finds it full.

A gate's enable comes from registers of the same cycle, and the gate fires
ahead of its flops by its own delay and a leaf buffer, about 0.5 to 0.9 ns at
the slow corner. Every enable is timed with that lead from placement on, and
an enable that cannot meet it is driven from a register. The sample FIFO's
enables pass through the 24-way lookup of the channel's sync flag and the
blanker's pop.

Each macro and its capture registers sit behind the same gate or none. The
threshold macro and its wrapper run on the blanker's unit gate, and the other
eight macros and their wrappers on the free clock. No storage gate clocks a
wrapper.

The tree is built so that every clock-net pin stays under 0.72 ns at the slow
corner. Revision B holds every net to 0.8 ns, clock nets included, and keeps
the tree as it is, so it could not repair a clock pin over that limit.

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
   * - storage gate enable
     - the gate's lead over its flops, about 0.5 to 0.9 ns, counted from placement on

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

The 4% counts revision A's final standard cells with fill, taps, antenna
diodes and spare cells left out, and takes (added + resized + moved) / that
count. No spare may be added, moved, resized or used.
RTL, synthesized netlist, macros, pins and their order, outline, grid and
clock tree stay as in revision A. Revision B's constraints are revision A's
with ``set_clock_uncertainty -hold 0.06`` and ``set_max_transition 0.8``.

Spare cells and the revision field
----------------------------------

Revision A's base layers hold 288 clusters of spare cells (floorplan page)
and a metal revision field in bits 15:8 of ``ID``, built from tie-cell pairs
(``amdem_metal_revision``). The base layers read 1, so ``ID`` reads
0x414D_0118. A later functional change can then be made in metal alone, from
the spares, and step the field. The layouts are revision A, from the RTL
(``drayton_amdem``, ``build/pnr``), and revision B, its timing ECO
(``drayton_amdem_revb``, ``build/revb``).

Release 1.2's counter fix was such a change on release 1.2's layouts (a read
of an event counter clears it in the same cycle, revision 2). Its patches in
``eco/counter_fix``, its ECO script and its sign-off configurations
(``drayton_amdem_counter_fix``, ``drayton_amdem_revb_counter_fix``) work on
those layouts and are not part of the build of this RTL.

Interface
=========

This page specifies what can be seen at the ports and registers of
``drayton_amdem``. The arithmetic behind the LLRs is given in the
signal-processing section of the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 85 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample is present
   * - ``smp_i``, ``smp_q``
     - in
     - 16 each
     - clk
     - sample, signed
   * - ``smp_chan``
     - in
     - 5
     - clk
     - channel tag
   * - ``smp_start``
     - in
     - 1
     - clk
     - first sample of a symbol (cyclic prefix included)
   * - ``llr_valid``
     - out
     - 1
     - clk
     - a beat is offered
   * - ``llr_ready``
     - in
     - 1
     - clk
     - the deinterleaver takes the beat
   * - ``llr_data``
     - out
     - 36
     - clk
     - six signed 6-bit LLRs, LLR 0 in bits 5:0
   * - ``llr_chan``
     - out
     - 5
     - clk
     - channel of the beat
   * - ``llr_carrier``
     - out
     - 8
     - clk
     - signed carrier index (for a pair, the positive one)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``, may be stopped between
       accesses
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - end of access, error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains 0 to 7 (``scan_out`` is 0 in the RTL)

The parameter ``CHANNELS`` (16 to 24) is 24 in this design.

Sample stream
-------------

A sample is taken at every rising edge of ``clk`` with ``smp_valid`` high.
There is no back-pressure. The channelizer must send at most 24 samples in any
48 consecutive cycles, in any pattern, so the longest burst is 24 samples on
consecutive cycles. Samples are queued in a 16-entry FIFO and taken by the
blanker at one every two cycles. A sample that finds the FIFO full is lost and
counted in ``FIFO_OVERFLOW``, which can only happen when the rate limit is
broken.

A sample tagged ``CHANNELS`` or more (24 to 31) is dropped at the pins and
counted in ``TAG_DROPS``. Nothing else is changed.

Samples are taken from the fourth rising edge of ``clk`` after ``rst_n`` is
released. One at the third edge may be lost.

After ``rst_n`` every channel is unsynchronized. Such a channel drops its
samples (uncounted) until one carries ``smp_start``. That sample starts the
channel's state afresh (ring pointer 0, running mean from its own envelope).
SRAM contents left from before the reset are never used: the channel's first
symbol acquires its channel estimates instead of reading them.

Two samples of one channel may arrive in consecutive cycles. Each sample is
blanked against the state left by every earlier sample of its channel.

``smp_start`` starts a symbol. The 270th sample from it completes the symbol
and queues it for demodulation. A ``smp_start`` before the 270th sample
abandons the partial symbol (counted in ``SHORT_SYMBOLS``) and starts a new
one. Samples after the 270th without ``smp_start`` are stored and tracked by
the running mean but start no symbol.

LLR link
--------

A beat moves at a rising edge of ``clk`` with ``llr_valid`` and ``llr_ready``
both high. Once ``llr_valid`` is high it stays high, with ``llr_data``,
``llr_chan`` and ``llr_carrier`` unchanged, until the beat moves or ``rst_n``
is asserted.
``llr_valid`` does not wait for ``llr_ready``, and no path runs from
``llr_ready`` to ``llr_valid`` within a cycle. ``llr_ready`` may be held low
for any time. While the output FIFO is full the last pass of the current
symbol stalls, and no beat is lost or repeated.

Each symbol gives 100 beats in increasing carrier order: -81..-57 (primary),
2..26 (tertiary pairs), 28..52 (secondary pairs), 57..81 (primary). Every
completed symbol gives its 100 beats, however long ``llr_ready`` is held low,
and the symbols of one channel leave in the order they completed. A symbol
that cannot be demodulated gives its beats with ``llr_data`` 0 (a zero
symbol), so that the deinterleaver keeps its place in every channel. Apart
from ``rst_n``, the only symbol that gives no beat is one lost at the limit
given under Long hold. ``rst_n`` ends the engine's symbol after the beats it
has given and discards every queued and owed symbol, so the deinterleaver
must be reset together with the block.

Completed symbols wait for the engine in a queue of 32, besides the symbol
that the engine is working on. Symbols that join the queue when they
complete leave in the order they completed, each demodulated or sent as
zeros by the rule under Demodulation. While the link flows at the nominal
workload the queue holds at most 23 symbols, so symbols of all channels
leave in the order they completed.

Long hold
~~~~~~~~~

While ``llr_ready`` is low, the engine stops in the last pass of its symbol
once the output FIFO is full, and completed symbols collect in the queue. A
symbol that completes while 32 symbols wait cannot join the queue, and is
owed to its channel instead. So is a symbol that completes while its channel
has owed symbols that have not yet joined the queue, so that the channel's
order holds.

* An owed symbol is a zero symbol, whatever ``DEADLINE`` and its age.
* Owed symbols join the tail of the queue as places become free. A free
  place is taken by a symbol that completes, if its channel has nothing
  owed, or else by an owed symbol within ``CHANNELS`` cycles in which no
  symbol completes, the channels being visited in turn.
* A channel's owed symbols leave in their order, after every symbol of the
  channel that joined the queue before them and before every later one.
* Across channels the order is free. A channel's owed symbols can leave
  before or after those of other channels, and before or after symbols of
  other channels that completed later.

For example, at 24 channels that end their symbols together, with
``llr_ready`` held low from the first beat of a round until the next round
has completed, the engine holds channel 0 of the first round, the queue takes
channels 1 to 23 of the first round and 0 to 8 of the second, and channels 9
to 23 of the second round are owed. After the hold the first round leaves
(its late symbols as zeros), then channels 0 to 8 of the second round, then
the 15 owed zero symbols, then the third round.

A channel can be owed up to 1,023 symbols, 5.9 s of its symbols at 172.3
symbols/s. A symbol that completes while its channel is owed 1,023 is lost.
It gives no beat and is counted in ``DROPPED_SYMBOLS``, so the deinterleaver
loses its place in that channel. At the nominal workload the queue alone
rides out a hold of about one symbol period (5.8 ms), and the owed counts
extend that a thousandfold. We chose 10 bits, since each further bit would
double that hold at the cost of 24 flip-flops and a share of the counts'
read multiplexer.

``DROPPED_SYMBOLS`` counts lost symbols and zero symbols alike, so it does
not show a loss. A host tells a loss by the owed limit instead. A channel is
owed one more symbol for each of its symbol periods in which it finds the
queue full or already owes symbols, so it loses a symbol only after 1,023
such periods in a row (5.9 s). Once the link flows again the owed symbols
join the queue as zero symbols of one pass each, which leave about every 240
cycles (the ``owed_limit`` case of the testbench's ``recovery`` run). A hold
that ends well before 5.9 s therefore loses no symbol, whatever the number
of active channels.

Demodulation
------------

Completed symbols are queued and demodulated one at a time. A symbol gets
``ITERATIONS`` leakage-cancelling iterations (0 to 6) after its first pass.
With six iterations a channel-symbol takes at most 16,500 cycles from its
dispatch to its last beat offered, when the link does not stall.

The scheduler lowers the iterations of a symbol when, at its dispatch, its
age plus its processing time would pass ``DEADLINE``. Ages and times are
counted in units of 512 cycles. A symbol with ``n`` iterations is reckoned to
take ``3 + 5n`` units. The largest ``n`` up to ``ITERATIONS`` that fits is
used, and the symbol is counted in ``CUT_SYMBOLS`` if that is fewer than
``ITERATIONS``. If not even ``n = 0`` fits, the symbol is dropped and sent as
zeros. Ages saturate at 1,023 units, so a symbol that has waited that long
is sent as zeros whatever ``DEADLINE`` holds.

The rule protects the window load. Only the load reads a symbol's ring words
and mask bits, and the engine keeps the window's mask bits for the
iterations. The load ends well within the 3 units of ``n = 0``, so a symbol
that fits is loaded before its ring words are overwritten, provided that
``DEADLINE`` is at most its reset value. The reckoning of the iterations
only keeps the end of the symbol near ``DEADLINE``. A symbol that acquires
its estimates can end after it, which does no harm, since nothing reads the
ring after the load.

``DROPPED_SYMBOLS`` counts every zero symbol, dropped by this rule or owed
under Long hold, when it is dispatched, and every symbol lost at the owed
limit when it completes. A loss in the cycle of a zero symbol's dispatch is
counted one cycle later, so both are counted. ``SYMBOLS`` counts every symbol
whose last pass ends, zero symbols included, and ``CUT_SYMBOLS`` never
counts a zero symbol.

Registers
---------

All registers are 32 bits wide and sit in the ``clk`` domain. Bits that are
not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x414D_0118
     - design identifier, ``CHANNELS`` in bits 7:0, the metal revision in
       bits 15:8 (1 in the base layers, stepped by a metal-only change;
       Specification, Spare cells and the revision field)
   * - 0x008
     - ``ITERATIONS``
     - RW
     - 6
     - 2:0, a field value of 7 stores 6
   * - 0x00C
     - ``BLANK_MULT``
     - RW
     - 32
     - 7:0, threshold in eighths of the running mean, 0 switches blanking off
   * - 0x010
     - ``Z_SHIFT``
     - RW
     - 8
     - 4:0
   * - 0x014
     - ``LLR_SHIFT``
     - RW
     - 12
     - 4:0
   * - 0x018
     - ``GROUP_SHIFT``
     - RW
     - 0
     - 3:0 primary, 7:4 secondary, 11:8 tertiary
   * - 0x01C
     - ``DEADLINE``
     - RW
     - 863
     - 9:0, in units of 512 cycles
   * - 0x040
     - ``FIFO_OVERFLOW``
     - RC
     - 0
     - 15:0
   * - 0x044
     - ``TAG_DROPS``
     - RC
     - 0
     - 15:0
   * - 0x048
     - ``SHORT_SYMBOLS``
     - RC
     - 0
     - 15:0
   * - 0x04C
     - ``DROPPED_SYMBOLS``
     - RC
     - 0
     - 15:0, zero symbols dispatched and symbols lost
   * - 0x050
     - ``CUT_SYMBOLS``
     - RC
     - 0
     - 15:0
   * - 0x054
     - ``SYMBOLS``
     - RC
     - 0
     - 15:0, symbols whose last pass has ended (last beat in the output
       FIFO)
   * - 0x058
     - ``BLANKED_SAMPLES``
     - RC
     - 0
     - 15:0, samples blanked in symbol windows
   * - 0x05C
     - ``RING_WAITS``
     - RC
     - 0
     - 15:0, engine ring reads held back by ingest
   * - 0x060
     - ``SYMBOL_CYCLES``
     - RO
     - 0
     - 15:0, cycles of the last channel-symbol from dispatch to the end of
       its last pass, saturating at 0xFFFF. A zero symbol loads it too, and
       a last pass that waits for ``llr_ready`` counts the wait

RC counters are described under Event counters below. Any other address
ends its access with ``apb_pslverr`` and reads 0.

When a register is written while it is in use:

* ``ITERATIONS``, ``Z_SHIFT``, ``LLR_SHIFT`` and ``GROUP_SHIFT`` are sampled
  when a symbol is dispatched, so a symbol is demodulated with one set of
  values and a write takes effect from the next dispatch.
* The data estimates are held at the pilots' level through ``GROUP_SHIFT``,
  so a change of a field scales that group's estimates in every running
  channel by the change, in powers of two. The field should be set before
  the channels acquire, that is before the first symbol after ``rst_n``.
* ``BLANK_MULT`` is read for every sample. A write takes effect at a sample
  that reaches the blanker after the write has ended (``apb_pready``).
* ``DEADLINE`` is read at every dispatch.

Event counters
~~~~~~~~~~~~~~

Each RC counter adds one for each of its events, up to 0xFFFF, where it
stays. An access acts on a counter in the one ``clk``
cycle in which the core takes the request, and a read returns the count
from before that cycle.

.. list-table::
   :header-rows: 1

   * - access
     - effect
   * - read
     - returns the count, the counter goes on counting
   * - write of any value
     - the counter is cleared to 0, and an event in the access cycle is lost
   * - read that ``presetn`` cuts short after the core has taken it
     - no effect

A host that reads a counter and then clears it by a write loses every event
between the two access cycles. This is metal revision 1, which ``ID[15:8]``
reads. Release 1.2's counter fix (metal revision 2) changed these rules on
release 1.2's layouts only (Specification, Spare cells and the revision
field).

APB accesses
------------

Accesses follow APB3. Every access crosses to the ``clk`` domain by a
four-phase request and acknowledge, so ``apb_pready`` rises a few cycles
after ``apb_penable`` (typically 4 to 6 ``pclk`` cycles). Address, data and
direction are held in ``pclk`` registers without reset from the setup phase
until the core's acknowledge has fallen again.

The APB slave sees the core's reset state through a two-flop synchronizer in
the ``pclk`` domain, which neither reset clears, so every ``pclk`` register
acts on the same value at both edges of ``rst_n``. While the slave sees the
core in reset, every access ends in its first access cycle with
``apb_pslverr`` and reads 0. A request that is waiting for the core then is
dropped at the next ``pclk`` edge, and its access ends the same way. Nothing
of a refused or dropped access that keeps the first-access time under Resets
reaches the core after the release, and ``apb_pready`` rises only in an
access phase.

The core takes a request only once it has seen the request line low after
leaving reset. A request that is already high then is acknowledged with
``apb_pslverr`` and read data 0 and has no effect in the core. Such a request
can only come from a slave that raised it before it saw the reset, which
happens when ``pclk`` was stopped while ``rst_n`` was asserted.

The slave sees the assertion of ``rst_n`` at the second rising ``pclk`` edge
after it, or at the third when ``rst_n`` falls close to an edge. An access
that is in flight then is handled as follows.

* If the core has taken its request before ``rst_n`` asserted, the access
  has had its effect in the core and is lost with the core's state. It ends
  with its response, or with ``apb_pslverr`` and read data 0, whichever the
  slave sees first. The response of a read holds the data read when the core
  took the request, in a register that no reset clears.
* Otherwise its request waits, since the core's side of the handshake is in
  reset, and is dropped. The access ends with ``apb_pslverr`` and read data 0
  at the latest at the fifth rising ``pclk`` edge after the assertion.
* An access whose setup phase ends after the slave has seen the reset is
  refused in its first access cycle.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers in their own domains. ``test_mode`` bypasses the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps going
   * - ``rst_n``
     - 4 ``pclk`` periods (80 ns, about 7 ``clk`` periods)
     - all ``clk`` logic: FIFO, channel states and flags, queue and owed
       symbols, engine,
       LLR output, registers and counters, the core side of the APB handshake
     - SRAM contents (never used again before rewrite), the APB slave
   * - ``presetn``
     - 4 ``pclk`` periods (80 ns)
     - the APB slave and its side of the handshake
     - all ``clk`` logic, including register values and traffic, and the
       APB slave's synchronizer of the core's reset state

While ``rst_n`` is asserted samples are ignored, ``llr_valid`` is low and APB
accesses end with an error, as APB accesses states. The length of ``rst_n``
covers the ``pclk`` synchronizer of the reset state (two edges), the drop of a
waiting request (one edge) and a spare edge for a synchronizer that resolves
late. While ``pclk`` runs, these four rising ``pclk`` edges all fall within
the 80 ns that follow the assertion, and the core leaves reset at the second
rising ``clk`` edge after the release, at least one ``clk`` period later, so
no dropped request reaches the core. A request that the slave raises while
``rst_n`` is still asserted is kept from the core by the rule under APB
accesses. With ``pclk`` stopped through ``rst_n``, the first access after
``pclk`` starts again waits as after the release. One that starts earlier can
end with ``apb_pslverr`` and still take effect.

While ``presetn`` is asserted the core keeps running, and a request already
in flight either completes with its own address and data or does not happen.
No access to any other address or with other data can result. A request
that the core has taken has its full effect there, even when ``presetn``
ends its transfer without a response, so a counter read cut short this way
still acts on the counter as given under Event counters. The length of
``presetn`` covers the core's synchronizer and its acknowledge (about three
``clk`` periods).

The first access after a reset may start its setup phase as follows. An
access that starts earlier after ``rst_n`` may be refused.

* After ``presetn``, in the ``pclk`` cycle after the second rising ``pclk``
  edge that follows the release. When the release nearly coincides with a
  ``pclk`` edge, the slave leaves reset one edge later and the access takes
  one ``pclk`` cycle longer.
* After ``rst_n``, in the ``pclk`` cycle after the third rising ``pclk``
  edge that follows the second rising ``clk`` edge after the release. The
  core leaves reset at that ``clk`` edge, and the slave sees it at the second
  ``pclk`` edge, or at the third when the two edges nearly coincide.

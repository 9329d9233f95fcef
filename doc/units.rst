Units
=====

The RTL is flat at the top level ``drayton_amdem`` and has one module per file
in ``rtl/``. Every unit runs on ``clk`` except the APB slave. ``rst_n`` below
means the synchronized core reset. Datapath registers carry no reset.

Module list
-----------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``drayton_amdem``
     - top: reset synchronizers, units, scan ports (``scan_out`` tied 0)
   * - ``amdem_ingest``
     - pin registers, tag check, sync flags, 16-entry FIFO
   * - ``amdem_blanker``
     - threshold read-modify-write with forwarding, envelope, running mean, ring and mask writes, symbol completion
   * - ``amdem_ring_store``
     - ring0..2 and mask wrappers, write and read ports, ingest priority
   * - ``amdem_scheduler``
     - queue of completed symbols, ages, iteration cut, drops, estimate-valid flags
   * - ``amdem_engine``
     - phase sequencer, bank wrappers and their port multiplexers, shared multiplier
   * - ``amdem_loader``
     - ring and mask reads for a window, bank writes in bit-reversed order, window mask register
   * - ``amdem_transform``
     - butterfly addressing, forward (decimation in time) and inverse (decimation in frequency), block floating point
   * - ``amdem_cmul``
     - 16 by 17-bit complex multiply, exactly two register stages
   * - ``amdem_twiddle``
     - quarter-wave table and twiddle selection
   * - ``amdem_pass``
     - carrier order of a pass, spectrum and estimate wrappers, seeding
   * - ``amdem_canceller``
     - combination of the stored and rebuilt spectra, exponent alignment, rebuild input
   * - ``amdem_equalizer``
     - channel power, decisions times estimate, error power, estimate and noise update
   * - ``amdem_demapper``
     - decisions and LLRs with CSI and blanked-fraction weights
   * - ``amdem_llr_out``
     - beat FIFO and output register
   * - ``amdem_apb_slave``
     - APB3 in ``pclk``, holding registers, request and acknowledge
   * - ``amdem_regfile``
     - core side of the handshake, registers and counters
   * - ``amdem_sram_*``
     - macro wrappers (read data in the third cycle after ``read_en``)
   * - ``amdem_clock_gate``, ``amdem_sync2``, ``amdem_reset_sync``
     - cell wrappers

Memory wrappers
---------------

A wrapper registers every macro input. A request in cycle ``t`` reaches the
macro's pins at the edge that ends ``t``, the macro is clocked at the end of
``t + 1``, and ``read_data`` holds the word from cycle ``t + 3`` until the
next read's word replaces it. The two-port bank reads on port A and writes on
port B.

Internal ports
--------------

Blanker to ring store: ``ring_write_en``, ``ring_write_chan[4:0]``,
``ring_write_pointer[8:0]``, ``ring_write_sample[31:0]`` (Q in 31:16, I in
15:0), and ``mask_write_en``, ``mask_write_chan``, ``mask_write_pointer``,
``mask_write_bit``. A write is always accepted.

Loader to ring store: ``ring_read_valid``, ``ring_read_ready``,
``ring_read_chan[4:0]``, ``ring_read_word[7:0]`` (pointer bits 8:1). The
request moves when both are high, and the 64-bit word (even pointer in bits
31:0) appears on ``ring_read_data`` with ``ring_read_data_valid`` three
cycles later. The mask port is alike, with ``mask_read_word[3:0]`` (pointer
bits 8:5) and 32-bit ``mask_read_data``. A read is refused in a cycle in which
the blanker writes the same macro.

Blanker to scheduler: ``symbol_push``, ``symbol_chan[4:0]``,
``symbol_start[8:0]``, ``symbol_blanked[8:0]``.

Scheduler to engine: ``job_valid``, ``job_ready``, ``job_chan[4:0]``,
``job_start[8:0]``, ``job_blanked[8:0]``, ``job_iterations[2:0]``,
``job_zero`` (send zeros), ``job_first`` (seed the estimates). The engine
samples ``ITERATIONS``-independent register values (``Z_SHIFT``,
``LLR_SHIFT``, ``GROUP_SHIFT``) when the job moves. ``job_done`` pulses when
the job's last beat has entered the output FIFO.

Engine to pass: ``pass_start`` (pulse), ``pass_done`` (pulse), and, held for
the pass, ``pass_chan``, ``pass_first_symbol``, ``pass_index_zero``,
``pass_last``, ``pass_zero``, ``pass_blanked``, ``pass_bank_exponent[7:0]``
(signed: ``eS`` for pass 0, else ``ei + ef - 8``), ``z_shift``, ``llr_shift``,
``group_shift``. The pass returns ``pass_rebuild_peak[15:0]`` with
``pass_done``. It reads and writes the banks by natural bin index through
``pass_bank_read_en``, ``pass_bank_read_bin[7:0]``, ``bank_read_data[31:0]``
(three cycles later) and ``pass_bank_write_en``, ``pass_bank_write_bin``,
``pass_bank_write_data``. It uses the shared multiplier through
``pass_mul_a`` (16+16), ``pass_mul_b`` (17+17) and ``mul_product`` (34+34,
two cycles later).

Bank mapping. Transform point ``x`` (0..255) lives in bank ``parity(x)`` at
word ``x[7:1]``. Word bit 7 (the second transform slot) is held at 0, since
one transform is in flight at a time. A butterfly's two points differ in one
bit and so always lie in different banks.

Turnaround. From the edge that clocks a bank read into the macro to the edge
that clocks the write of its result is at most 8 cycles. With the wrapper
timing above, capture, two multiplier stages, add and subtract, and scale and
round, it is 7.

Word layouts
------------

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - bank and spectrum point
     - real 15:0, imaginary 31:16
   * - ring word
     - sample at the even pointer in 31:0 (Q in 31:16, I in 15:0), odd pointer in 63:32
   * - mask word
     - bit ``i`` is pointer ``{word, i}``
   * - estimate word 0
     - H0 real 15:0, H0 imaginary 31:16, N0 39:32, eH 45:40
   * - estimate words 1 to 81
     - Hp real 11:0, Hp imaginary 23:12, Hm real 35:24, Hm imaginary 47:36, Np 55:48, Nm 63:56

The estimate address is ``82 * channel + j``.

Implementation notes
--------------------

* The mask is applied as the inverse transform writes its last stage, and the
  masked peak is taken there. Every inverse is followed by a masked forward
  transform, so the result equals masking at the forward transform's first
  read.
* A pass issues carriers in two-cycle slots (a single carrier and an idle
  cycle, or ``+k`` then ``-k``). Estimate reads fall in even cycles and their
  writes in odd ones, so the single-port estimate memory never sees both in
  one cycle. The bank write port writes every cycle, carrier results when
  they arrive and zeros for the 103 empty bins in between. A rebuilding pass
  takes 258 cycles and a last pass 235.
* The LLR FIFO has 10 entries, and a slot with a beat is issued only while
  fewer than 10 entries are reserved.

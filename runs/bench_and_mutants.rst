Bench, coverage and mutants
===========================

The sign-off command's function checks were run on a fresh clone of commit
e47e814, as CI runs them (``signoff run signoff/drayton_amdem.toml --only
lock,design,bench,coverage,mutants -j 8``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 245 s
   figures: bench_symbol_cycles=16007

.. list-table::
   :header-rows: 1

   * - figure
     - first mutant run (commit aedfe14)
     - this run
   * - bench runs
     - 9
     - 11
   * - RTL simulation time, all runs
     - 8.4 s
     - 10.6 s
   * - mutants caught, general draw
     - 20 of 30
     - 28 of 30 (bar 26)
   * - mutants caught, control draw
     - 16 of 20
     - 20 of 20 (bar 14)
   * - lines, branches covered
     - not run
     - 100%, 99.1%
   * - cycles per channel-symbol
     - 16,007
     - 16,007 (goal 16,500)

The first run's ten general survivors were studied one by one. Eight are now
caught by new cases and checks (a second symbol on every channel, the
deadline cut and drop with zero beats, all 32 queue entries aged out, Q
saturation, a sample just under the blanking threshold, an exact
``SYMBOL_CYCLES`` window, a ``RING_WAITS`` bound, counter saturation, and an
APB read one ``pclk`` cycle before the first allowed access after
``rst_n``). The two left change nothing at the ports::

   survivor 0 (all): rtl/amdem_pass.sv:164: u_engine.u_pass.lane_valid is never reset
   survivor 29 (all): rtl/amdem_loader.sv:247: u_engine.u_loader.write_peak[4] stuck at 0 in 'write_peak > peak'

The first is the last stage of a valid lane whose earlier stage is held
clear by the reset, so it is cleared at the first clock edge of any reset
that meets its minimum length. The second only clears bit 4 of a peak that
is compared with 8,192 and 16,384, which never moves a value across either
threshold. The verification notes give both arguments.

Not run here: gate-level simulation, which needs the final netlist. The six
uncovered branches are listed in the verification notes (four saturation
arms of the bin 0 estimate, a FIFO arm reached only in scan mode, and the
reset synchronizer's ``test_mode`` bypass).

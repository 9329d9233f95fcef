Verification
============

The reference model (``model/``) computes, from a sample stream and the
register settings, every beat that the block must send. The top-level
testbench drives the stream and compares each beat with the model's.

Case files
----------

Each case lives in ``tests/cases/NAME/`` and is written by
``model/make_cases.py`` (``make model``). All files are read with
``$readmemh`` and end with a line of all ``F`` digits.

``samples.hex``, one 48-bit word per sample in stream order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:40
     - idle cycles before this sample
   * - 37
     - ``smp_start``
   * - 36:32
     - ``smp_chan``
   * - 31:16
     - ``smp_q``
   * - 15:0
     - ``smp_i``

``beats.hex``, one 56-bit word per expected beat in link order:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 52:48
     - ``llr_chan``
   * - 43:36
     - ``llr_carrier``
   * - 35:0
     - ``llr_data``

``registers.hex``, one 48-bit word per register write made after reset and
before the first sample: address in bits 43:32 and data in bits 31:0.

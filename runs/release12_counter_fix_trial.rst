Release 1.2 counter fix on the trial layout
===========================================

The counter fix was first made on the trial layout of release 1.2 (record
"Release 1.2 trial of the spare cells"): its placement with 262 spare
clusters, routed to a final database with the builder's own clock tree. That
layout is not a release base, and the run is the development of
``flow/scripts/counter_fix.tcl``. The script ran directly on a copy of the
trial's final database (``build/pnr_a1``) with revision A's limit of
1.2 ns, on the script of commit 23644ca and then on the script with the two
changes below.

The change
----------

The netlist change was taken from the base netlist and the patched RTL
resynthesized by the base's own settings:

* The counters' clear term comes from one ``nor2`` (``_200018_``) whose input
  A carries the inverted register write and which feeds nothing but the
  counters. Its input moves to the inverted access (``_111970_``), so a read
  clears as well. No gate is needed.
* Every bit of a counter is 0 while its clear is 1, so bit 0 takes
  ``clear & event | old D`` from one spare ``a21o_2``, or a ``mux2_2`` with the
  clear as select.
* Where the event is not a net within 100 um of the register, bit 0 takes the
  counter's increment term, and a second spare holds that term's
  not-saturated input high during a clear, so the event is kept at 0xFFFF
  too. ``fifo_overflow`` exists only inside counter 0's increment gate.
* Bits 0 and 1 of the revision field move to the other cell of their pairs,
  and the field reads 2.

The script finds the nets by their function, from the register names, by
simulating random words over the cells' Liberty functions, and checks the
128 counter bits again on the changed netlist with and without an access.

Touched gates and spares
------------------------

.. list-table::
   :header-rows: 1

   * - counter (register)
     - spare, distance
     - before
     - after
   * - all
     - none
     - ``_200018_/A`` on ``_111974_`` (inverted register write)
     - on ``_111970_`` (inverted access)
   * - 7 (``counter[0]``)
     - ``spare_166_mux2_2_0``, 38 um; ``spare_164_mux2_2_0``, 45 um
     - D from ``_112180_``; increment term's not-saturated input ``_112082_``
     - D from the mux (S clear, A0 old D, A1 increment ``_112115_``); not-saturated held high during a clear
   * - 6 (``counter[16]``)
     - ``spare_167_a21o_2_0``, 49 um; ``spare_165_a21o_2_0``, 30 um
     - D from ``_112348_``; not-saturated ``_112230_``
     - D from the a21o (clear, increment ``_112235_``, old D); not-saturated or clear
   * - 5 (``counter[32]``)
     - ``spare_187_a21o_2_0``, 40 um
     - D from ``_112511_``
     - clear and ``symbol_done``, or old D
   * - 4 (``counter[48]``)
     - ``spare_187_mux2_2_0``, 62 um
     - D from ``_112672_``
     - mux of old D and ``cut_symbol`` by the clear
   * - 3 (``counter[64]``)
     - ``spare_166_a21o_2_0``, 9 um; ``spare_164_a21o_2_0``, 28 um
     - D from ``_112829_``; not-saturated ``_112714_``
     - clear and increment ``_112719_``, or old D; not-saturated or clear
   * - 2 (``counter[80]``)
     - ``spare_167_mux2_2_0``, 37 um
     - D from ``_112986_``
     - mux of old D and the event by the clear
   * - 1 (``counter[96]``)
     - ``spare_149_a21o_2_0``, 91 um
     - D from ``_113148_``
     - clear and the event, or old D
   * - 0 (``counter[112]``)
     - ``spare_149_mux2_2_0``, 52 um; ``spare_148_a21o_2_0``, 60 um
     - D from ``_113325_``; not-saturated ``_113209_``
     - mux of old D and increment ``_113212_``; not-saturated or clear
   * - ``ID[15:8]``
     - none
     - bit 0 on ``u_bit0_high``, bit 1 on ``u_bit1_low`` (1)
     - bit 0 on ``u_bit0_low``, bit 1 on ``u_bit1_high`` (2)

Twelve spare gates and five spare buffers (below) were used, the farthest
98 um from the logic it joins.

Fanout
------

The first run (script of 23644ca) routed clean and passed ``frozen``,
``equiv``, ``structure`` and ``antenna`` in sign-off, but ``electrical``
failed on fanout in every mode and corner::

   fail fanout/func/slow_1p08V_125C: 9 pins over; worst _200027_/Y 9 (at most 8), _200266_/Y 9 (at most 8)

Repair had split each counter's clear term into copies of exactly eight
loads, the kit's limit, so every spare input on a clear copy made nine. The
script now plans the change, counts each net's loads after it, and where a
net would pass eight, the nearest free spare ``buf_4`` takes the new loads
and the net's existing load nearest to it. The net keeps eight and the moved
load gains one buffer's delay. Five nets needed it (``_112011_``,
``net28149``, ``net28147``, ``_112235_``, ``net28263``), with buffers 4 to
98 um away. Each spare now also takes, of the copies of its clear and event
within 100 um, the one with the least slew at the slow corner, since
revision B holds every net to 0.8 ns.

Routing and timing
------------------

69 nets lost their wires and were routed again incrementally (global route
from the start's guides, detailed route at eight threads); the router ended
with 0 violations, and ``check_antennas`` found none on the touched nets.
No cell was added, moved, resized or removed (346,650 cells). The run took
19.5 minutes.

.. list-table:: Slow corner, extracted
   :header-rows: 1

   * - figure
     - trial base
     - counter fix
   * - setup WNS (flow)
     - +0.300 ns
     - +0.300 ns
   * - hold WNS fast / slow (flow)
     - +0.017 / +0.045 ns
     - +0.018 / +0.044 ns
   * - worst slew of the touched nets
     - 0.794 ns (``_112011_``, a clear copy)
     - 0.902 ns (same net), under revision A's 1.2 ns

The clear copy ``_112011_`` was at 0.794 ns before the change; on revision B
its base is repaired to 0.72 ns, and the fix's own check holds every touched
net to 0.8 ns there before its route is accepted.

Sign-off
--------

``signoff run`` with a copy of ``signoff/drayton_amdem_counter_fix.toml``
pointed at this layout and its base (``--only
frozen,goals,equiv,structure,electrical,antenna,routing,drc,lvs``), on the
rerun:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen (base layers, pins, pin order, outline, clock tree; no ``except``)
     - PASS, 5 of 5
   * - equiv (against the patched RTL synthesized again)
     - PASS, 6 of 6
   * - structure
     - PASS, 7 of 7 (the base's entries only)
   * - electrical
     - PASS, 19 of 19
   * - antenna, routing
     - PASS, 1 of 1 and 6 of 6
   * - drc, lvs
     - PASS, 3 of 3 and 14 of 14 (the kit's extra rules not run, as in every release run over 10,000 cells)
   * - goals
     - ``changed_cells`` 0 (no cell added, removed, moved or resized); the locked goals ``bench_symbol_cycles`` and ``die_area_um2`` were not measured by this partial run, so the check ended ``ERROR``

Not done
--------

* ``rtl``, the bench, gate simulation and the rest of a full run were not
  run on this layout, and the changed masks were not compared here.
* Neither fix has yet run on a release base, and revision B's fix has not
  run at all.

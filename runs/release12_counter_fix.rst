Counter fix
===========

The counter fix is the metal-only change of release 1.2: every access to an
event counter clears it in its access cycle and loads it with that cycle's
event, at 0xFFFF too, and the metal revision field reads 2 (Interface, section
Event counters). ``flow/scripts/counter_fix.tcl`` made it on the final
databases of release 1.2's revision A (record "Release 1.2 revision A") and
revision B (record "Release 1.2 revision B"), by ``make counter-fix`` and
``make revb-counter-fix`` in the clean checkout of those layouts at commit
b680220. The same script served both. The script's development, the fanout
finding and a partial sign-off of the same change are in the record "Release
1.2 counter fix on the trial layout", whose placement equals these bases'.

.. image:: release12_fix/revb_layout.png
   :width: 600

The picture is revision B's fixed layout (``make revb-counter-fix``, which
draws ``build/revb_counter_fix/final.png``).

Netlist change
--------------

The change was taken from the base netlist and the patched RTL synthesized
again by the base's settings. The script finds every net by its function from
the register names (random words over the cells' Liberty functions), so it
found the same gates and nets in both revisions.

.. list-table:: Touched gates, before and after (both revisions)
   :header-rows: 1

   * - counter (register)
     - spares used, distance
     - before
     - after
   * - all eight
     - none
     - ``_200018_/A`` on ``_111974_`` (inverted register write)
     - on ``_111970_`` (inverted access)
   * - 7 (``counter[0]``)
     - ``spare_166_mux2_2_0`` 38 um, ``spare_164_mux2_2_0`` 45 um
     - D from ``_112180_``
     - mux of old D and increment ``_112115_`` by the clear; not-saturated ``_112082_`` held high during a clear
   * - 6 (``counter[16]``)
     - ``spare_167_a21o_2_0`` 49 um, ``spare_165_a21o_2_0`` 30 um
     - D from ``_112348_``
     - clear and increment ``_112235_``, or old D; not-saturated ``_112230_`` or clear
   * - 5 (``counter[32]``)
     - ``spare_187_a21o_2_0`` 40 um
     - D from ``_112511_``
     - clear and ``symbol_done``, or old D
   * - 4 (``counter[48]``)
     - ``spare_187_mux2_2_0`` 62 um
     - D from ``_112672_``
     - mux of old D and ``cut_symbol`` by the clear
   * - 3 (``counter[64]``)
     - ``spare_166_a21o_2_0`` 9 um, ``spare_164_a21o_2_0`` 28 um
     - D from ``_112829_``
     - clear and increment ``_112719_``, or old D; not-saturated ``_112714_`` or clear
   * - 2 (``counter[80]``)
     - ``spare_167_mux2_2_0`` 37 um
     - D from ``_112986_``
     - mux of old D and the event by the clear
   * - 1 (``counter[96]``)
     - ``spare_149_a21o_2_0`` 91 um
     - D from ``_113148_``
     - clear and the event, or old D
   * - 0 (``counter[112]``)
     - ``spare_149_mux2_2_0`` 52 um, ``spare_148_a21o_2_0`` 60 um
     - D from ``_113325_``
     - mux of old D and increment ``_113212_``; not-saturated ``_113209_`` or clear
   * - fanout
     - ``spare_166``, ``164``, ``167``, ``150``, ``165`` ``buf_4``, 4 to 98 um
     - ``_112011_``, ``net28149``, ``net28147``, ``_112235_``, ``net28263`` would have nine loads
     - each buffer takes the new loads and one existing load, the net keeps eight
   * - ``ID[15:8]``
     - none
     - bit 0 on ``u_bit0_high``, bit 1 on ``u_bit1_low`` (1)
     - bit 0 on ``u_bit0_low``, bit 1 on ``u_bit1_high`` (2)

Seventeen spares were used, twelve gates and five buffers, all within 98 um
of the logic they join. The script cleared each spare's untouchable mark
before connecting it and set it again after. It checked the 128 counter bits
on the changed netlist by simulation, with and without an access, and found
no cell added, moved, resized or removed (346,550 cells in revision A,
346,646 in revision B). 69 nets lost their wires and were routed again
incrementally, and the router ended with 0 violations in both.

Timing and slew
---------------

.. list-table:: Slow corner unless named, extracted, flow's timing
   :header-rows: 1

   * - figure
     - revision A, base
     - revision A, fix
     - revision B, base
     - revision B, fix
   * - setup WNS
     - +0.335 ns
     - +0.335 ns
     - +0.590 ns
     - +0.590 ns
   * - hold WNS, fast / slow
     - +0.029 / +0.084 ns
     - +0.029 / +0.084 ns
     - +0.015 / +0.085 ns
     - +0.015 / +0.085 ns
   * - worst slew of the touched nets
     - 0.797 ns (``_112011_``)
     - 0.900 ns (``_112011_``), limit 1.2
     - 0.489 ns (``_112719_``)
     - 0.631 ns (``_112719_`` and ``_112235_``), limit 0.8

On revision B the script held the touched nets to 0.8 ns at global route
(worst 0.698 ns) before it started the detailed route, and again on the
extraction (0.631 ns). Revision B's own repair had taken the clear copy
``_112011_`` from 0.797 to 0.402 ns, so it reached only 0.445 ns there. Each
fix took 19 minutes.

Changed masks
-------------

``make counter-fix-masks`` and ``make revb-counter-fix-masks`` compared each
fix's GDS with its base's, layer by layer (``scripts/mask_compare.py``, a
flat XOR per layer and datatype, 188 s each). Both passed with the same list
of changed masks::

   | changed metal layers: Metal1 (8/0), Metal2 (10/0), Metal3 (30/0), Metal4 (50/0), Metal5 (67/0), Via1 (19/0), Via2 (29/0), Via3 (49/0), Via4 (66/0)
   | changed mark layers: none
   | changed base layers: none
   | changed unknown layers: none
   mask_compare: pass

The mask shop remakes nine masks, Metal1 to Metal5 and Via1 to Via4;
TopVia1, TopMetal1 and every layer below Metal1 are unchanged. On revision
A the XOR has 201 polygons on Metal1 (1.8 um2), 708 on Metal2 (619 um2), 343
on Metal3 (948 um2), 61 on Metal4 and 13 on Metal5. Their extent runs from x
43 to 2,995 um, far beyond the register file: the incremental detailed route
also moved wires of nets that it was not given, as the router does when it
clears its own violations. Those changes are metal only too.

Own checks
----------

``make checks-own-counter-fix checks-scan-counter-fix
checks-own-revb-counter-fix checks-scan-revb-counter-fix`` passed: hold
buffers 0.60% (revision A's fix) and 0.61% (revision B's fix), unchanged
from the bases; utilization 52.2%; no TopMetal2 shape; the scan shift
simulation through all eight chains of each fixed netlist.

Not done
--------

* Neither fix has been signed off on these layouts, and the bases' records
  are not yet renewed. The partial sign-off of the same change on the trial
  layout passed ``frozen``, ``equiv``, ``structure``, ``electrical``,
  ``antenna``, ``routing``, ``drc`` and ``lvs``.
* The correlation of the flow's figures with sign-off's needs the fixes'
  sign-off runs and was not run.

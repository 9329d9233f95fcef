Release 1.2 trial of the spare cells
====================================

Before the layout that counts, the release 1.2 base RTL (revision field in
``ID``) and the new spare stage ran from synthesis to the clock tree in
``build/pnr`` of the working checkout, on the scripts that became commit
23644ca. It answered three questions: where the spares must stand so that
every control-unit cell has one within 100 um, how sign-off judges the spares
and the revision field's tie pairs, and what the spares do to the tree.

Synthesis
---------

``make synth`` gave 61,349 logic cells without buffers and ties (release 1.1:
61,665, the difference being ABC's mapping of the read path, which now takes
eight live revision bits in place of constants). The 16 tie cells of the
revision field came through as instances of their own, each pair with one
loaded and one open output.

Spare placement
---------------

``spares.tcl`` ran three times before the placement passed ``make check``.

.. list-table::
   :header-rows: 1

   * - attempt
     - clusters
     - finding
     - change
   * - 1
     - 208 (46,420 um2)
     - the marks were set before ``global_connect``, which then skipped the spares (6,240 supply pins open, ODB-0383); 41 control-unit cells lay 101 to 137 um from a cluster, the register file's counters at x 540 to 590 um and the ingest block's counters at x 1,545 to 1,614 um, outside the areas taken from release 1.1's placement
     - marks set after the supplies are connected; the control areas made to cover where both placements put the units, grown by about 50 um
   * - 2
     - 247 (55,123 um2)
     - 10 scheduler cells at y 1,145 to 1,191 um lay 101 to 119 um from a cluster
     - the scheduler's area raised to y 1,270 um
   * - 3
     - 262 (58,471 um2)
     - every control-unit cell within 95 um of a cluster (LLR output 95, others 64 to 70 um), every 200 um tile that is at least half rows holds a cluster
     - kept

The third placement gave 50.8% utilization with 4.6% of the cell area in
spares. The revision field's pairs stand at (322.56, 1137.78) um, fixed,
and the tie repair of the placement stage left all 16 cells and their nets as
synthesis made them.

Sign-off's view of the spares
-----------------------------

``signoff run`` with a copy of the configuration pointed at the clock-tree
database (``--only structure,crossings,equiv,rtl`` and the early run on the
placement):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - early (placement of attempt 3)
     - PASS, 4 of 4: lock, sdc, constrained, exceptions
   * - structure (attempt 3)
     - PASS, 7 of 7, with the existing entries only (10 constant outputs, 23 unread inputs)
   * - crossings (attempt 3)
     - PASS, 9 of 9
   * - equiv (attempt 1)
     - PASS, 6 of 6
   * - rtl (attempt 1)
     - PASS, 7 of 7; 1 of 32,515 compare points on 20,000 random cycles (``u_engine.u_pass.u_equalizer.error_square_imag[26]``)

No spare and no tie pair needed an entry: open spare outputs, tied spare
inputs and the unloaded halves of the tie pairs are none of ``structure``'s
classes, and the spares add no register to ``equiv`` or ``rtl``. The first
run of ``structure``, ``equiv`` and ``rtl`` was on attempt 1's tree; its
``crossings`` did not run, because the trial configuration had lost its mode
names, and was run again with ``structure`` on attempt 3. Each tie net of a
cluster has 15 loads against the kit's fanout limit of 8. The flow's timer
reports no fanout violation on them, because they carry constants. Sign-off's
electrical check on the full layout decides this.

Clock tree
----------

On attempt 3's placement the tree builder, with release 1.1's settings, gave
a register skew of 0.884 ns and a mean insertion delay of 3.770 ns at the
slow corner (release 1.1 at the same stage: 0.777 and 3.632). The same
placement with every spare removed before the tree gave the same figures to
the picosecond, so the spares do not act as obstacles to the tree's buffers.
They moved the placement (HPWL +2.1%), and the builder made another tree:

* both ends of the spread were gated branches: the blanker's gate at 4.374 ns
  and the loader's mask gates at 3.446 ns, against free registers between
  3.842 and 4.294 ns (placement parasitics, flow constraints);
* the builder padded the register tree's root with 11 single-load delay
  buffers (release 1.1: 9), which moved every free register about 0.18 ns
  later.

The tree stage now hangs each of the 66 gates on the register-tree tap that
brings its registers' mean arrival to the free registers' mean, as the SRAM
clock pins already are, and prunes the builder's separate tree of gates.
With every gate on the register tree, five of the root chain's delay buffers
(every other one) come off, which moves all arrivals alike. The settings of
``clock_tree_synthesis`` are release 1.1's.

.. list-table:: After the tree, slow corner, placement parasitics
   :header-rows: 1

   * - figure
     - release 1.1
     - attempt 3, builder's tree
     - attempt 3, gates re-hung and root trimmed
   * - register skew
     - 0.777 ns
     - 0.884 ns
     - 0.726 ns
   * - mean register insertion delay
     - 3.632 ns
     - 3.770 ns
     - 3.501 ns
   * - macro lead
     - 0.622 ns
     - 0.594 ns
     - 0.658 ns
   * - register clock-pin slew
     - 0.210 ns
     - 0.274 ns
     - 0.274 ns
   * - hold buffers (share of cell area)
     - 625 (0.76%)
     - 673 (0.80%)
     - 381 (0.45%)
   * - setup WNS after repair
     - +0.115 ns
     - +0.034 ns
     - +0.142 ns

A first version moved only the 17 gates whose registers fell outside the
free registers' spread and trimmed the register tree's chain alone; the
remaining gates then stood 0.37 ns late and the skew rose to 1.084 ns. A
version that re-estimated the parasitics after each gate took 27 minutes;
the committed one moves all gates in one pass and re-estimates once.

Not done
--------

* The trial's placement is the layout that the development of revision B's
  stage and of the counter fix ran on. It was routed with the builder's tree
  and is not the release layout.
* ``make gate-enables`` and ``make clock-report`` were not run on the trial.

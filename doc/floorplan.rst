Floorplan
=========

The block is an L with a bounding box of 3,690 x 2,460 um (1.5:1). Its
southeast corner, 1,230 x 1,476 um, is notched for the channelizer, which
sits against the ADC interface and feeds the sample stream into the notch's
west edge. The die is the L itself (``initialize_floorplan`` with a polygon),
so the notch has no rows, no grid and no pins, and no blockage is needed to
keep the placer out of it. The core stands about 10 um inside every edge,
rounded to whole sites (0.48 um) and rows (3.78 um).

Outline
-------

The outline is sized for 52% utilization, counted as standard cells and
macros over the L-shaped core. It was recomputed at RTL freeze from the
placement of the frozen RTL, with scan flops, tie cells and repair buffers.

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
   * - die, L of 3,690 x 2,460 um less 1,230 x 1,476 um
     - 7.262
   * - core, 10 um inside the die
     - 7.129
   * - macros (four 2048x64, one 512x32, one 64x64, two two-port 256x32, one 256x32)
     - 2.339
   * - standard cells, placement of the frozen RTL
     - 1.341

The frozen RTL placed on the previous outline (3,600 x 2,400 um, core 6.783
mm2) came to 54.3%, so its cells took about 1.344 mm2. At 52% the core
needs (2.339 + 1.344) / 0.52 = 7.083 mm2. The notch stays a third of the
width and 0.6 of the height, so the L is 0.8 of its bounding box. For a
height H and a width of 1.5 H, the core is 1.2 H^2 less the 10 um margin
along the 5 H perimeter, plus 400 um2 for the corners, and it reaches 7.083
mm2 at H = 2,450 um. We round up to 3,690 x 2,460 um. With the core edges on
the site and row grid below, the core is 7.129 mm2, and the placement of the
frozen RTL on it has 1.341 mm2 of cells, which gives 51.6%.

The two outlines before this one were sized the same way: 3,300 x 2,200 um
from an estimate of 0.65 mm2 of cells before synthesis (61.5% once placed),
and 3,600 x 2,400 um from the first placement's 1.162 mm2 (51.6%), which
the first-symbol acquisition then took to 54.3%.

.. list-table::
   :header-rows: 1

   * - core edge
     - coordinate (um)
     - grid
   * - west, east
     - x 10.08, 3,679.68
     - sites 21 and 7,666
   * - notch's west edge
     - x 2,449.92
     - site 5,104
   * - south, north
     - y 11.34, 2,449.44
     - rows 3 and 648, so 645 rows
   * - notch's north edge
     - y 1,489.32
     - row 394, so 254 rows above the notch

The macros fill 32.8% of the core, so each 0.1 mm2 of cells moves
utilization by 1.4 points. The floorplan check fails outside 46 to 58%, which
on this outline is 0.94 to 1.80 mm2 of cells. A miss within the band is
corrected by recomputing the outline from the placed area. A larger one means
that the cell area behind the macro plan has changed, and the plan is redone
with the outline.

Macros
------

Only Metal5 crosses a macro, so no signal may need to pass vertically over
one. Every macro has all its pins on one long edge, on Metal2, and that edge
faces the logic that uses the macro. Places are lower left corners in die
coordinates. N pins face south, FS (MX in the database) pins face north.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - place (um)
     - orientation
     - pins face
   * - ring0
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - (30, 1803)
     - N
     - south, into the central channel
   * - ring1
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - (845, 1803)
     - N
     - south
   * - estimate
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - (1660, 1803)
     - N
     - south, to the equalizer
   * - ring2
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - (30, 30)
     - FS
     - north, into the central channel
   * - threshold
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - (1046, 30)
     - FS
     - north, to the blanker
   * - mask
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - (1930, 30)
     - FS
     - north, to the blanker
   * - bank0
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - (2967, 1506)
     - FS
     - north, across the 650 um channel to bank1
   * - bank1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - (2967, 2293)
     - N
     - south, to bank0
   * - spectrum
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - (1700, 1410)
     - N
     - south, to the canceller

A keep-out that would leave a strip of rows under 20 um against the core's
edge runs on to the edge. Such strips lay under bank0 (two rows above the
notch) and along the north and south rows of macros, and cells placed there
had to route round the macro to reach its pins.

The north row stands 30 um below the die's north edge, and ring2, the
threshold and the mask 30 um above its south edge. The mask stands 113 um
from the notch, as on the earlier outlines, so that the blanker stays level with
the sample pins. The threshold stands at x 1046 so that its east edge clears a
TopMetal1 VSS strap. At x 1054 the edge fell inside the strap and the grid
generator left out the Metal5 vias there (PDN-0110). The spectrum store keeps
274 um below the estimate macro's pins for the equalizer. The closest pairs
are ring0, ring1 and the estimate (30.5 um apart). The scripts find each macro by its master and a name pattern
(``*ring0*``, ``*estimate*`` and so on), and stop if a pattern matches none or
several, or if a macro has no place in the plan.

The banks stand against the east edge, bank0 on the notch and bank1 against
the north edge, 30 um below it like the north row, with their pins facing
each other across a channel of 650 um. Between the estimate macro and the
banks a gap of 522 um runs from the central channel to the north edge, and
the LLR pins sit at its top. No cell can be placed above a bank or beside it
on the east, so the demapper, the LLR FIFO, the transform engine and the
multiplier form one area, reached from the central channel and from the gap.

Two earlier plans split that area. On the first outline the banks stood
45.5 um east of the estimate macro, and the global-route estimate put all of
its 318 overflows at the estimate macro and the banks. With the banks 205.5 um
east of it and bank1 in the middle of the wing (at y 1920), the placer put
869 demapper cells above bank1 and 804 between the banks, and the estimate
kept 118 overflows on the upright layers over bank1, where no track is free
(design review R20). With bank1 moved to the north edge, the same estimate
has no overflow (run record "routed pass").

The equalizer sits between the estimate macro's pins and the spectrum
store, the demapper and the LLR FIFO in the gap below the LLR pins, and the
transform engine and the multiplier between the banks. The blanker and the input
registers sit on the threshold and mask pins, level with the sample pins. The
rings' ports, the scheduler and the APB slave use the central channel between
ring2 and the north row.

Keep-outs
---------

Each macro keeps standard cells 40 um away from its pin edge and 10 um from
its other edges, as hard placement blockages tied to the instance. The 40 um
leaves the 352 Metal2 pins of a 2048x64 macro room for pin access, and still
lets the capture registers sit within the 100 um of their pins that the
2048x64 read budget allows. Row pieces shorter than 20 um beside a macro are
removed, since no TopMetal1 strap of both nets crosses them.

The placer does not keep the capture registers there by itself. In the
routed pass they lay up to 270 um from their pins, and three macro outputs
drove more than their 64 fF. Before global placement, each register that
alone takes a macro output is therefore set 45 um in front of its pin and
held there while the rest is placed. On the frozen RTL that is 442 registers,
every macro output that is used, and after legalization the farthest lies
58 um from its pin.

Antenna diodes
--------------

The sign-off command's antenna check runs ``check_antennas``, which sees an
SRAM pin only through the figures of its LEF. In the GDS, the gate behind an
SRAM input also gathers the macro's own wire to it (up to 41% of the kit's
cumulative limit of 200), and the cells on an SRAM output are joined to the
macro's driver only through the macro's own metal, so such a net can break
the limit in the GDS while sign-off passes.

Every SRAM input therefore has a diode (``sg13g2_antennanp``) of its own,
placed just outside its pin keep-out in line with its pin, and every cell
input that an SRAM output drives has one beside its cell: 2,356 and 447
diodes. They go in at the global-route stage, after its repair and before
detailed placement, so that detailed routing joins each to its pin
(``flow/scripts/macro_diodes.tcl``). Each records the pin it serves. The
ECO stage keeps them, and holds their nets with over eight inputs while
``repair_design`` runs, since the resizer counts a diode against the cells'
fanout limit of 8 and sign-off does not. The macro input stage moves a
buffered SRAM input's diode to the pin's new net, and it and revision B's
stage add a diode wherever a new buffer or cell lacks one. Each of these
stages fails when a pin has no diode of its own on its net within 80 um
(SRAM input) or 20 um (cell on an SRAM output).

``make antenna-strict`` runs each final GDS through a copy of the kit's
antenna deck, written at run time, in which a driver or diode protects a
gate only from the metal layer that joins it, and fails on a cumulative
ratio over 1.1 times the limit or on any item of the other antenna rules
(``scripts/antenna_strict.sh``, ``scripts/antenna_report.py``).

Pins
----

Signal pins are 0.3 um wide, on Metal3 on the upright edges and on Metal2 on
the north edge, each on a routing track. They are placed in interface order
and then bit order, so the order is fixed by the port names.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
     - pitch (um)
   * - ``smp_valid``, ``smp_start``, ``smp_chan``, ``smp_i``, ``smp_q``
     - notch's west edge (x 2460)
     - y 140 to 300
     - 4.2
   * - ``rst_n``, ``clk``
     - notch's west edge
     - y 332 and 345
     - 12.6
   * - ``llr_valid``, ``llr_ready``, ``llr_chan``, ``llr_carrier``, ``llr_data``
     - north (y 2460), between the estimate macro and bank1
     - x 2556 to 2940
     - 7.68
   * - ``presetn``, ``pclk``, ``apb_*``
     - west (x 0)
     - y 890 to 1372
     - 5.88
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - y 1490 to 1590
     - 5.88

The sample pins are level with the blanker, the LLR pins above the demapper,
and the APB and scan pins at the west end of the central channel.

Power grid
----------

The grid has one domain (``VDD``, ``VSS``). The macros' ``VDD!`` and
``VDDARRAY!`` join ``VDD`` and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of each net (um)
     - share of the layer's width
   * - Metal1
     - rails along the rows
     - 0.44
     - 7.56
     -
   * - Metal4
     - upright straps over the cells, rails to Metal5
     - 1.2
     - 37.8
     - 6%
   * - Metal5
     - level straps over the cells
     - 2.2
     - 52.92
     - 8%
   * - Metal5
     - level straps over the macros, across their Metal4 supply pins
     - 1.2
     - 15.12
     - 16%
   * - TopMetal1
     - north-south straps over the whole L, the block's supply pins
     - 6.0
     - 75.6
     - 16%
   * - TopMetal2
     - none, the chip's
     -
     -
     -

Metal1 rails and Metal5 straps both run east-west, so the rails reach Metal5
through narrow Metal4 straps. Stacked vias from Metal1 straight to TopMetal1
were refused by the grid generator wherever a Metal5 strap lay near. Over the
macros the Metal5 pitch is set by the array supply (``VDDARRAY!``), which
covers only the upper 19 um of the 64x64 macro, so each net needs a strap at
least every 19 um there. The first level pair over the cells sits 6.3 um
above the core's edge, in the 18.7 um strip of rows below the macros on the
south edge. At 17.8 um it crossed their halos, the grid generator moved its
pieces below them, and two pieces ended under a TopMetal1 ``VSS`` strap with
too little overlap for a via (PDN-0110). The grid stage stops on any via
that it leaves out. With their spacing the straps take about a quarter of
the Metal5 tracks over the macros and a tenth over the cells, and the rest is
left to signals. TopMetal1 straps stop at the notch's edges and carry
the supply in from the chip's TopMetal2, which crosses them. The static drop
is held to 3% on each rail with the supply fed at those crossings.

For the drop analysis we take the chip's TopMetal2 straps to run east-west, a
VDD and VSS pair every 180 um, with VDD at y = 45 + 180 n um and VSS 90 um
above it in block coordinates. ``scripts/power_sources.py`` reads the
block's TopMetal1 straps from the grid database and writes a feed point at
every crossing of a strap with a chip strap of the same net into
``signoff/drayton_amdem.power.toml`` (570 for VDD and 512 for VSS). A
coarser chip grid feeds fewer points, so the chip must keep at least this
density or repeat the analysis with its own grid.

Spare cells
-----------

From release 1.2 the base layers hold spare cells, so that a functional fix
after the base masks changes metal only. The spares are grouped in clusters
of two rows. Each cluster holds the cells below (59 um wide, 223 um2).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity of a rewired term
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - gating a term
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - and-or terms
   * - ``sg13g2_a21o_2``, ``sg13g2_mux2_2``
     - 1 each
     - a term added into a register's next state, a selection
   * - ``sg13g2_xor2_1``
     - 1
     - counters and parity
   * - ``sg13g2_buf_4``
     - 1
     - a long net
   * - ``sg13g2_sdfrbp_1``
     - 1
     - a new register
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - the cluster's ties, 15 inputs each

A spare cannot be resized, and revision B holds every net to 0.8 ns. The
and-or cell, the multiplexer and the buffer are therefore the two- and
four-drive sizes: an ``a21o_1`` into a 400 um net rises in about 0.8 ns at
the slow corner. The spare register is an ``sg13g2_sdfrbp_1`` and not a
``sdfrbpq``, because the stitching stage takes every ``sdfrbpq`` into the
scan chains. Its D, scan input, scan enable and clock pin are tied low and its
reset is tied inactive, so the tree gains no sink and the chains pass it by.
The scan shift simulation has a model of it. A fix that needs a register
connects it to a leaf buffer with fewer than eight sinks and checks the
0.72 ns clock-pin limit again.

Clusters stand on a lattice of 200 um over the rows of the L, and of 100 um
over the control units (register file, APB slave, scheduler, ingest control,
LLR output), where late fixes are most likely. A point of the rows is then at
most 141 um from a lattice point, and a control unit's cell at most 71 um, so
a fix's gates lie within about 100 um of the logic they join. The control
areas cover where those units' cells stood in the release 1.1 layout and in a
placement with spares, grown by about 50 um.

.. list-table::
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
   * - register file and APB slave
     - 10 to 700
     - 840 to 1,445
   * - scheduler
     - 260 to 2,230
     - 380 to 1,270
   * - ingest
     - 1,480 to 2,480
     - 130 to 640
   * - LLR output
     - 2,420 to 2,990
     - 2,110 to 2,450

The lattice starts at (60, 61) um. ``spares.tcl`` places the clusters after
the macros and the grid and before global placement. Each lattice point takes
the nearest free two-row place within half a pitch, clear of macros,
keep-outs and other clusters, and is dropped where there is none. The cells
are fixed and marked untouchable, so that no repair, hold or tree step uses,
sizes, moves or removes them, and their outputs are left open. An ECO script
clears a spare's mark before it connects it.

This gives 307 clusters (109 of 416 lattice points dropped on macros and
keep-outs), 4,605 cells and 68,514 um2, 5.0% of the placed cell area, on
release 1.5's placement of revision A (run record "Release 1.5 revision A").
The plan's estimate was about 150 clusters and 33,000 um2. The difference is
the control areas, which cover where placements of the repaired and mended
RTL put those units' cells, and every 200 um tile that is at least half rows
has a cluster of its own. Utilization at placement is 51.9% with the spares.
Synthesis is unchanged, and spares are counted apart from the logic: revision
B's 4% bound, its stage's own 4% stop, ``scripts/revb_compare.py``, the
hold-buffer share and the cell counts leave them out and give them
separately.

The 16 tie cells of the metal revision field (interface page) are placed by
the same script as one fixed block of two rows in the register file's area,
each bit's high cell beside its low cell, so that a metal fix moves a bit's
net by a few microns.

``make check`` holds the placed database to this section: the mix of every
cluster, a cluster in every 200 um tile that is at least half rows, every
control-unit cell within 100 um of a cluster's centre, every spare fixed and
untouchable, its inputs only on its own cluster's tie nets, no load on its
outputs and no supply pin open. ``make check-fault-spares`` shows the check
failing on a copy with one cluster's buffer removed and one spare neither
fixed nor untouchable.

On that placement the farthest control cell stands 96 um from a cluster's
centre (LLR output), the scheduler's 70 um and the ingest's 68 um.

Flow
----

Each stage is an OpenROAD script under ``flow/scripts`` that reads the
previous stage's database from ``build/pnr`` and writes its own. Detailed
routing runs with eight threads and every other stage with four, so that a
run repeats exactly. ``make place`` stops after placement and ``make gds``
runs on to the layout.

.. list-table::
   :header-rows: 1

   * - database
     - script
     - contents
   * - ``1_1_floorplan.odb``
     - ``floorplan.tcl``, ``tracks.tcl``
     - netlist without ABC's buffers, L outline, rows, tracks (0.48 x 0.42 um on Metal1 to Metal5)
   * - ``1_2_macros.odb``
     - ``macros.tcl``
     - macros placed and locked, keep-outs, rows cut
   * - ``2_1_scan.odb``
     - ``scan.tcl``
     - flops swapped for scan flops, unstitched
   * - ``2_2_pins.odb``
     - ``pins.tcl``
     - signal pins
   * - ``3_pdn.odb``
     - ``pdn.tcl``
     - power grid, checked for connectivity
   * - ``3_1_spares.odb``
     - ``spares.tcl``
     - spare clusters and the revision field's tie pairs, fixed and untouchable
   * - ``4_place.odb``, ``4_place.sdc``
     - ``place.tcl``
     - tie cells, capture registers at the macro pins, timing-driven global placement at both corners, electrical repair, legal placement
   * - ``5_stitch.odb``, ``5_stitch.v``
     - ``stitch.tcl``
     - scan chains stitched by location, scan enable buffered
   * - ``6_cts.odb``
     - ``cts.tcl``
     - clock tree without the builder's latency balancing, every clock gate hung on the tree at its registers' mean by a buffer chain that starts at its tap, the early SRAM branch, setup and hold repair at both corners
   * - ``7_grt.odb``
     - ``grt.tcl``
     - global route without overflow, slew and timing repair on its estimate, a diode for each SRAM input and each cell on an SRAM output, antenna diodes, filler cells
   * - ``8_route.odb``
     - ``route.tcl``
     - detailed route, antenna repair rounds
   * - ``8_route.spef``
     - ``extract.tcl``
     - extraction in a session of its own, since it rewrites the wires it reads
   * - ``9_eco.odb``
     - ``eco.tcl``
     - on the extracted layout: the antenna repair's diodes taken out (the SRAM diodes stay), port buffers, a clock buffer for each long-slew register, slew and capacitance repair with 30% margins, hold repair, changed nets routed again
   * - ``9_eco.spef``
     - ``extract.tcl``
     - the ECO layout extracted
   * - ``9_2_pins.odb``
     - ``pin_eco.tcl``
     - a buffer in front of every SRAM input on a net that has one over 75% of its slew limit on that extraction, the pin's diode moved with it, a diode for each SRAM pin and cell that lacks one, the nets routed again
   * - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - ``final.tcl``
     - supplies connected, extraction, reports
   * - ``final.gds``
     - ``def2stream.py`` of the flow scripts
     - the DEF streamed with the cells' and the macros' layouts

The tree builder clocks each gate as one more leaf, so that its registers
come late by the gate and the tree below it. With its latency balancing on,
it gives the gates a tree of their own and pads the registers' root with
delay buffers to meet it. The tree stage builds without that balancing
(``-no_insertion_delay``) and hangs each clock gate on the tap of the tree
that brings its registers' mean arrival to the free registers' mean, as it
hangs the SRAM clock pins, by a chain of buffers whose first buffer stands
at the tap. On the repaired RTL's placement this took the registers' mean
slow arrival after the stage from 3.379 to 3.040 ns, at a skew of 0.829
against 0.820 ns, for 650 hold buffers against 583 (record "Clock tree of
the repaired RTL"). The builder's other settings are release 1.1's.

Scan flops go in before the grid is built, because ``scan_replace`` stops on
this kit once a grid exists. The chains are stitched after placement.

Up to placement the flow times the functional constraints, in which
``scan_en`` and ``test_mode`` are held at 0. From the clock tree on it reads
``constraints/flow.sdc``, which takes the functional constraints and leaves
both free, so that hold repair also covers the paths from one scan flop to
the next, which only the shift mode uses. The tree of the routed pass, with
the banks moved and these constraints, took 409 hold buffers (0.53% of the
cell area) against 769 before. The two changes were not run apart.
``scripts/check_floorplan.py`` holds the placed database to this page:
outline, macro places, orientations and spacing, keep-outs, pin edges and
layers, utilization, the spare cells, and signal layers up to Metal5 with
nothing on TopMetal2.

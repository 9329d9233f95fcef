# Drayton-AMDEM

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. It takes one interleaved stream of complex samples from a
channelizer, blanks impulses, transforms each OFDM symbol, cancels the
leakage that blanking causes by iterating over its own decisions, equalizes,
demaps, and sends soft bits to a deinterleaver. It is one flat block,
`drayton_amdem`, in IHP SG13G2 at 85 MHz with nine SRAM macros and about
70,000 logic cells.

<img src="runs/revision_b/layout.png" width="360" alt="final layout of revision B">

The picture is revision B's final layout (run record `runs/revision_b.rst`).

## Release 1.1, in progress

Release 1.1 recovers area and power with three bit-exact RTL changes
(clock-gated storage arrays, estimate writes through the macro's bit mask, a
one-axis demapper) on release 1.0's outline, pins, macro places, grid and
feed points. Its RTL freeze is the RTL of commit 33a690b: 61,665 logic cells
against the locked 64,000, 16,297 cycles per channel-symbol, the locked
testbench passing with its cases unchanged.

Release 1.1 is not signed off yet, and release 1.0 stays the signed-off
release. The first build of both revisions from a clean checkout ran at
commits 33a690b (revision A) and d9c2fcd (revision B, after two fixes to
its ECO stage). Revision A's release run passed every check but `record`,
which still held release 1.0's figures, and the record was renewed on that
layout. Revision B's release run likewise passed every check but `record`
(30 passed), and its record was renewed. Still to run: the clean-checkout
`make signoff` of the release commit against the renewed record, the
extra-rule DRC of both GDS, and revision B's views. The figures so far are in the run records
"Release 1.1 revision A" (`runs/release11_revision_a.rst`) and "Release 1.1
revision B" (`runs/release11_revision_b.rst`).

Release 1.1's first build beside release 1.0 (revision A: run record
"Release 1.1 revision A", built at 33a690b, release run at f2a4e5a;
revision B: run record "Release 1.1 revision B", ECO at d9c2fcd; release
1.0's columns as in the table further down):

| figure | A, 1.0 | A, 1.1 | B, 1.0 | B, 1.1 |
|---|---|---|---|---|
| logic cells (locked 64,000) | 69,806 | 61,665 | 69,806 | 61,665 |
| placed standard cells | 95,401 | 86,731 | 95,510 | 86,821 |
| cell area | 1,448,982 um2 | 1,346,548 um2 | 1,450,450 um2 | 1,347,989 um2 |
| utilization over the L (own check) | 53.1% | 51.7% | 53.2% | 51.7% |
| power, sign-off workload | 53.7 mW | 41.9 mW | 53.7 mW | 41.9 mW |
| setup WNS, slow | +0.130 ns | +0.480 ns | +0.119 ns | +0.483 ns (flow) |
| hold WNS, fast | +0.015 ns (40 ps) | +0.017 ns | +0.016 ns (60 ps) | +0.015 ns (flow) |
| worst transition, slow | 0.959 ns of 1.2 | 0.863 ns | 0.769 ns of 0.8 | 0.720 ns (flow) |
| worst clock-net pin slew, slow | not measured | 0.206 ns | not measured | 0.209 ns |
| register skew (sign-off) | 0.833 ns | 0.766 ns | same tree | same tree |
| hold buffers | 0.68% | 1.15% | 0.69% | 1.17% |
| cells changed by revision B (4%) | | | 213 (0.22%) own count, 249 sign-off | 181 (0.21%) own count, 214 sign-off (goal 3,466) |
| cycles per channel-symbol (16,500) | 16,293 | 16,297 | same RTL | same RTL |
| sign-off | 30 passed | 29 passed, `record` failed on release 1.0's figures, record renewed | 31 passed | 30 passed, `record` failed on release 1.0's figures, record renewed |

## Release 1.0

Release 1.0 is commit e5c8413. Both revisions end
`SIGNOFF PASS` under `--release` with `signoff/pending` empty, from one
release build: revision A rebuilt from a clean checkout into an empty build
folder, and revision B by its ECO on that database. Revision A signed off
with 30 checks passed and revision B with 31, and the project's own checks
pass on both. The layouts were signed off at commit bc3f9b2, and no input
of either layout changed after it. Revision A's GDS is also clean against
the kit's extra DRC rules.

## Targets and results

Revision A is the block as signed off at 85 MHz. Revision B is a timing ECO
of revision A's routed database for the automotive-grade variant, with a
hold uncertainty of 60 ps and a transition limit of 0.8 ns. Revision A's
figures come from the release build of commit 3a033be, signed off at
f87a8b4 (run record "Revision A release build", `runs/revision_a.rst`), and
revision B's from the ECO on that database at commit f87a8b4, signed off at
bc3f9b2 (run record "Revision B", `runs/revision_b.rst`).

| target | specification | revision A | revision B |
|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), 0.35 ns setup uncertainty, 5% OCV, extracted, every corner | +0.130 ns | +0.119 ns |
| hold | met in both modes at every corner; uncertainty 40 ps (A), 60 ps (B) | +0.015 ns | +0.016 ns |
| maximum transition on core nets | 1.2 ns (A), 0.8 ns (B) | 0.959 ns worst | 0.769 ns worst |
| SRAM inputs and outputs | 0.595 ns input slew, 64 fF output load | 0.443 ns, 15.9 fF | met (sign-off electrical check), 15.9 fF |
| cells changed by revision B | at most 4% of revision A's standard cells | | 213 cells, 0.22% (own count); sign-off counts 249 (94 added, 119 resized, 36 moved), 0.26% |
| cycles per channel-symbol, six iterations | at most 16,500 | 16,293 | same RTL |
| cells | about 70,000 logic cells (planned size corrected to the measured one) | 69,806 logic cells, 95,401 placed standard cells | 69,806, 95,510 placed standard cells |
| die area | at most 9,080,000 um2 (goal) | 9,077,400 um2 (3,690 x 2,460 um, L with a 1,230 x 1,476 um notch) | same |
| utilization | 52% over the L-shaped core | 53.1% (own check; the sign-off command gives 42.3% over the core's bounding box) | 53.2% (own check; 42.4% over the bounding box) |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 | 0.041% (0.49 mV) at 53.7 mW | 0.041% (0.49 mV) at 53.7 mW |
| hold buffers | under 8% of cell area | 0.68% | 0.69% |
| DRC, LVS | clean | clean; DRC with the kit's extra rules clean (862 rules) | clean; DRC with the kit's extra rules clean (862 rules, run of its own after the release) |
| TopMetal2 | empty | no shape | no shape |
| sign-off | `SIGNOFF PASS` under `--release` | 30 passed, nothing pending | 31 passed, nothing pending |

The block is one level, so flat timing across levels does not apply to it.
The functional SDC sets no clock-path slew limit (`set_max_transition
-clock_path`), so no clock-slew script of our own is needed. The sign-off
command judges clock-pin slew at typical.

## What is closed and what is open

Closed:

- the specification in `doc/` (function, signal processing, interface,
  units, floorplan, design review, integration notes), with the planned
  size corrected to the measured 70,000 logic cells and revision B's
  targets
- a bit-exact reference model (`make model`) and the full RTL at 24
  channels, whose beats match the model bit for bit in every bench run
- the self-checking top-level testbench under the sign-off command: 15
  items, 27 of 30 general and all 20 control mutants caught, 99.7% of lines
  and 99.1% of branches, in CI. The three survivors are proved equal to the
  RTL at the ports (`make equivalence`, `doc/verification.rst`, section
  Mutant equivalence proofs)
- the flow from synthesis to GDS as the project's own OpenROAD stages, whose
  post-route stages time on sign-off's corner parasitics; its last figures
  equal sign-off's in every mode and corner (`make correlation`)
- revision B as a scripted ECO stage (`make revb`) on revision A's routed
  database, within 0.22% of revision A's cells against 4%
- the project's own checks on both final layouts: hold buffers,
  utilization, TopMetal2, four-state and scan shift simulations, and revision
  B's cells, macros and grid against revision A's (`make signoff`)
- hand-off views of both revisions with standalone SDCs and the pin order
  of every interface edge (`make views`, `make views-check`), and the
  integration notes (`doc/integration.rst`)
- RTL freeze of release 1.0 on the RTL of commit feecb4e, and of release
  1.1 on the RTL of commit 33a690b (61,665 logic cells, 16,297 cycles, 28 of
  30 and 20 of 20 mutants, 99.7% of lines and 99.2% of branches; the two
  survivors proved equal at the ports). Later RTL changes need a reason
  from a report, a review or a failing test
- unit tests of the four clock-gated storage arrays at their limits
  (`make unit-arrays`, with six fault runs), the gate enable check after
  placement (`make gate-enables`, in CI) and the clock-net slew check of
  revision A (`make clock-nets`, in `make signoff`)
- extra-rule DRC of release 1.0's revision B GDS, clean

Open:

- release 1.1 is not signed off yet (section Release 1.1, in progress): the
  clean-checkout `make signoff` of its release commit, the kit's extra DRC
  rules on both GDS and revision B's views remain to run
- on release 1.1's revision A the sign-off command's `rtl` check proves the
  final netlist equal to the RTL except one of 32,515 compare points
  (`u_equalizer.error_square_real[26]`), which rests on 20,000 random cycles
- the placement model of a clock gate's enable (ideal clocks less 1.932 ns)
  is not a bound: on one sample FIFO gate the tree took 0.57 ns more than the
  model, with 3.994 ns left (record "Release 1.1 trial to global route")
- a carrier turned alone by a quarter turn still locks one grid position
  off (R14). The case lies outside the specification's channel bounds, and
  the bounds study passes, but `model/study_acquisition.py` fails on it and
  stays a listed miss in `tests/known_misses`. A lone carrier turned by 100
  degrees locks only after 40 to 60 symbols
- the acquisition's branch where the slope alone passes 16 bits is never
  reached, and an SMT model of the chain shows that no input can reach it
  (`doc/verification.rst`, section Slope-alone branch). It stays on the
  coverage report's uncovered list
- one fault that cannot be seen at the pins, bit 4 of a candidate in the
  load's peak compare, rests on an argument and has no proof
- the sign-off command's `rtl` check proves both final netlists equal to the
  RTL except two of 33,757 compare points, which rest on 20,000 random
  cycles (`u_acquisition.predicted_imag[15]`, `acquire_mul_b[28]`); its
  `equiv` check against the synthesized netlist is complete
- the sign-off command measures utilization over the core's bounding box
  (42.3%); our own check over the L gives 53.1%
- revision B's figures are not locked, since they await approval
- revision B's release run leaves out the kit's extra DRC rules, as a
  release run does over 10,000 cells. They ran afterwards on release 1.0's
  revision B GDS in a run of their own, with no marker (record "Extra-rule
  DRC of release 1.0's revision B", `runs/revision_b_extra_rules.rst`)

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang reader,
SymbiYosys with z3, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), OpenSTA (`sta`), Python 3 with NumPy, and the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI suite: model, unit tests, mutant equivalence proofs, bench, coverage and mutants, flow through global placement, the early sign-off run, the floorplan check, scan stitching and the shift simulation |
| `make model` | regenerates the cases in `tests/cases/` and runs the model's self-checks |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, scan flops, pins, grid and global placement in `build/pnr/` |
| `make check` | the floorplan check on the placed design |
| `make congestion` | the global-route estimate of the placement |
| `make stitch`, `make scan-shift` | scan chains, and the shift simulation through them |
| `make cts`, `make grt`, `make route`, `make eco`, `make pin-eco`, `make gds` | clock tree, global route, detailed route, the ECO on the routed layout, the macro input stage, final database and GDS of revision A |
| `make corner-timing`, `make correlation` | the flow's last figures per mode and corner, and their distance from sign-off's |
| `make revb` | revision B: repair plan, two ECO rounds on revision A's routed database, final database and GDS in `build/revb/` |
| `make signoff` | both revisions: the release run on each GDS against the committed record, the flow against sign-off, then the project's own checks on each, each a target of its own (`signoff-release-reva`, `checks-own-reva` and so on); it never renews the record, and a dry run starts nothing |
| `make signoff-record` | renews both revisions' records in `runs/signoff.csv` by runs of their own, after a change that moves the figures |
| `make drc-extra-rules` | DRC of both revisions' GDS with the kit's extra rules, which a release run leaves out (`drc-extra-rules-reva`, `drc-extra-rules-revb`) |
| `make views`, `make views-check` | LEF, Liberty per corner, netlist, SPEF, GDS, standalone SDCs per mode and corner and the pin order of both revisions, and their read-back in OpenSTA |
| `make equivalence` | the surviving mutants proved equal to the RTL at the ports |
| `make bench` | the bench under the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

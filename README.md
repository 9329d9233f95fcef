# Drayton-AMDEM

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. It takes one interleaved stream of complex samples from a
channelizer, blanks impulses, transforms each OFDM symbol, cancels the
leakage that blanking causes by iterating over its own decisions, equalizes,
demaps, and sends soft bits to a deinterleaver. It is one flat block,
`drayton_amdem`, in IHP SG13G2 at 85 MHz with nine SRAM macros.

<img src="runs/frozen_pass/layout.png" width="360" alt="final layout">

The picture is the final layout of the frozen RTL (run record
`runs/frozen_pass.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 85 MHz (11.764 ns), slow and fast corners, extracted, 5% OCV | setup +0.149 ns | frozen RTL pass, second full run |
| hold | met in both modes at every corner | +0.014 ns | frozen RTL pass, second full run |
| cycles per channel-symbol, six iterations | at most 16,500 | 16,293 | bench of the frozen RTL |
| cells | about 32,000 (ceiling 64,000) | 69,806 without buffers and ties, over the ceiling | synthesis of the frozen RTL |
| utilization | 52% over the L-shaped core | 51.6% placed, 53.1% final (own check; the sign-off command gives 42.3% over the core's bounding box) | frozen RTL pass |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 | 0.040% (0.48 mV) at 53.7 mW | frozen RTL pass |
| max transition, capacitance, fanout | 1.2 ns, Liberty's pin limits, 8 | met (slowest SRAM input 0.476 ns of 0.595, largest SRAM output load 17.0 fF of 64) | frozen RTL pass |
| hold buffers | under 8% of cell area | 0.64% | frozen RTL pass |
| DRC, LVS | clean | clean (DRC without the kit's extra rules) | frozen RTL pass |
| TopMetal2 | empty | no shape in the GDS | frozen RTL pass |

The block is signed off: the full run `signoff run
signoff/drayton_amdem.toml -j 8 --record` on the final layout ended
`SIGNOFF PASS` with 29 checks passed and nothing pending, and the
project's own checks pass on the same layout. The first full run on this
layout, before the macro input stage, failed on one SRAM input's slew
(0.636 ns against 0.595), which that stage repaired. The block is one
level, so flat timing across levels does not apply to it. The functional
SDC sets no clock-path slew limit (`set_max_transition -clock_path`), so no
clock-slew script of our own is needed; the sign-off command judges
clock-pin slew at typical.

## What is closed and what is open

Closed:

- the specification in `doc/` (function, signal processing, interface,
  units, floorplan, design review, integration notes)
- a bit-exact reference model (`make model`) and the full RTL at 24
  channels, whose beats match the model bit for bit in every bench run
- the self-checking top-level testbench under the sign-off command: 15
  items, 27 of 30 general and all 20 control mutants caught (the three
  survivors change nothing at the ports), 99.7% of lines and 99.1% of
  branches, in CI
- the flow from synthesis to GDS as the project's own OpenROAD stages:
  floorplan, macros, scan, pins, grid, placement, scan stitching, clock
  tree, global route, detailed route, an ECO stage on the routed layout, a
  macro input stage on its extraction, and GDS (`runs/frozen_pass.rst`)
- the project's own checks on the final layout: hold buffers, utilization,
  TopMetal2, four-state and scan shift simulations (`make signoff`)
- hand-off views (`make views`)
- RTL freeze, on the RTL of commit feecb4e (first-symbol acquisition and the
  data carriers' own exponent). The outline was recomputed from its placement
  for 52% utilization: 3,690 x 2,460 um with a 1,230 x 1,476 um notch
  (`doc/floorplan.rst`, section Outline). Later RTL changes need a reason
  from a report, a review or a failing test

Open:

- a carrier turned alone by a quarter turn still locks one grid position
  off (R14). The case lies outside the specification's channel bounds, and
  the bounds study passes, but `model/study_acquisition.py` fails on it and
  stays a listed miss in `tests/known_misses`
- the cell count: 69,806 without buffers and ties in synthesis of the
  frozen RTL, over the 64,000 ceiling (58,970 before the acquisition). The
  record "Cell count study" (`runs/cell_count_study.rst`) measures where the
  cells go and which changes would bring them under it; none is built
- DRC of the final layout ran without the kit's extra rules
- the acquisition's branch where the slope alone passes 16 bits is never
  reached by any bench case (`doc/verification.rst`, section Surviving
  mutants of the acquisition change)

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang reader,
Verilator 5, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI suite: model, unit tests, bench, coverage and mutants, flow through global placement, the early sign-off run, the floorplan check, scan stitching and the shift simulation |
| `make model` | regenerates the cases in `tests/cases/` and runs the model's self-checks |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, scan flops, pins, grid and global placement in `build/pnr/` |
| `make check` | the floorplan check on the placed design |
| `make congestion` | the global-route estimate of the placement |
| `make stitch`, `make scan-shift` | scan chains, and the shift simulation through them |
| `make cts`, `make grt`, `make route`, `make eco`, `make pin-eco`, `make gds` | clock tree, global route, detailed route, the ECO on the routed layout, the macro input stage, final database and GDS |
| `make signoff` | the full sign-off run on the GDS, then the project's own checks (hold buffers, utilization, TopMetal2, four-state, scan shift on the final netlist) |
| `make views` | LEF, Liberty per corner, netlist, SPEF, GDS and SDCs for chip integration |
| `make bench` | the bench under the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

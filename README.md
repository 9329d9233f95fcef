# Drayton-AMDEM

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. It takes one interleaved stream of complex samples from a
channelizer, blanks impulses, transforms each OFDM symbol, cancels the
leakage that blanking causes by iterating over its own decisions, equalizes,
demaps, and sends soft bits to a deinterleaver. It is one flat block,
`drayton_amdem`, in IHP SG13G2 at 85 MHz with nine SRAM macros.

<img src="runs/routed_pass/layout.png" width="360" alt="routed layout">

The picture is the routed layout after the ECO stage (run record
`runs/routed_pass.rst`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 85 MHz (11.764 ns), slow and fast corners, extracted, 5% OCV | setup +0.462 ns after the ECO (+0.424 ns before it) | routed pass |
| hold | met in both modes at every corner | +0.013 ns after the ECO (-0.051 ns func and -1.260 ns shift at `scan_out[7]` before it) | routed pass |
| cycles per channel-symbol, six iterations | at most 16,500 | 16,293 with acquisition (16,007 in the routed pass) | bench of the current RTL |
| cells | about 32,000 (ceiling 64,000) | 69,806 without buffers and ties, over the ceiling (58,970 in the routed pass) | synthesis of the current RTL |
| utilization | 52% over the L-shaped core | 53.0% (own check; the sign-off command gives 42.2% over the core's bounding box) | routed pass |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 | 0.046% (0.56 mV) at 45.9 mW | routed pass |
| max transition, capacitance | 1.2 ns and Liberty's pin limits | one SRAM input at 0.83 ns (limit 0.595), three SRAM outputs over 64 fF (pending) | routed pass, ECO |
| hold buffers | under 8% of cell area | 0.67% | routed pass, ECO |
| DRC, LVS | clean | clean before the ECO (extra rules included) | routed pass |
| TopMetal2 | empty | no shape in the GDS | routed pass, ECO |

The design is not signed off. The full sign-off run on the routed layout
ended `SIGNOFF FAIL` with 24 checks passed and 5 failed; the ECO stage that
followed cleared four of them and most of the fifth, and what remains is
in `signoff/pending`. The block is one level, so flat timing across levels
does not apply to it. The functional SDC sets no clock-path slew limit
(`set_max_transition -clock_path`), so no clock-slew script of our own is
needed; the sign-off command judges clock-pin slew at typical.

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
  tree, global route, detailed route, an ECO stage on the routed layout,
  extraction and GDS (`runs/routed_pass.rst`)
- the project's own checks on the final layout: hold buffers, utilization,
  TopMetal2, four-state and scan shift simulations (`make signoff`)
- hand-off views (`make views`)
- RTL freeze, on the RTL of commit feecb4e (first-symbol acquisition and the
  data carriers' own exponent). The outline was recomputed from its placement
  for 52% utilization: 3,690 x 2,460 um with a 1,230 x 1,476 um notch
  (`doc/floorplan.rst`, section Outline). Later RTL changes need a reason
  from a report, a review or a failing test

Open:

- the layout of the frozen RTL on the recomputed outline is in progress;
  the layout, the sign-off figures and `runs/signoff.csv` below are still
  those of the routed pass on the previous RTL and outline
- a carrier turned alone by a quarter turn still locks one grid position
  off (R14). The model study `model/study_acquisition.py` fails on that case
  and is a listed miss in `tests/known_misses`
- the cell count: 69,806 without buffers and ties in synthesis of the
  frozen RTL, over the 64,000 ceiling (58,970 before the acquisition)
- the acquisition's branch where the slope alone passes 16 bits is never
  reached by any bench case (`doc/verification.rst`, section Surviving
  mutants of the acquisition change)
- one SRAM input's slew and three SRAM outputs' load (`signoff/pending`)
- the ECO layout has had the timing, electrical and layout checks of the
  sign-off command but not a full run; DRC and LVS are clean only on the
  layout before the ECO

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
| `make cts`, `make grt`, `make route`, `make eco`, `make gds` | clock tree, global route, detailed route, the ECO on the routed layout, final database and GDS |
| `make signoff` | the full sign-off run on the GDS, then the project's own checks (hold buffers, utilization, TopMetal2, four-state, scan shift on the final netlist) |
| `make views` | LEF, Liberty per corner, netlist, SPEF, GDS and SDCs for chip integration |
| `make bench` | the bench under the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

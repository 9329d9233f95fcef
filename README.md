# Drayton-AMDEM

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. It takes one interleaved stream of complex samples from a
channelizer, blanks impulses, transforms each OFDM symbol, cancels the
leakage that blanking causes by iterating over its own decisions, equalizes,
demaps, and sends soft bits to a deinterleaver. It is one flat block,
`drayton_amdem`, in IHP SG13G2 at 85 MHz with nine SRAM macros.

<img src="runs/final_placement/layout.png" width="360" alt="placed layout">

The picture is the final placement of the trial netlist (run record
`runs/final_placement.rst`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 85 MHz (11.764 ns), slow corner with 5% OCV | placed setup met, worst +0.139 ns on the global-route estimate, ideal clocks | final placement, baba48e |
| cycles per channel-symbol, six iterations | at most 16,500 | 16,007 | bench and mutants record, e47e814 |
| bank read to bank write | at most 8 cycles | 7 | transform unit test, 508f4a7 |
| cells | about 32,000 (ceiling 64,000) | 58,840 without buffers and ties | first synthesis, 543ccbc (first placement record) |
| utilization | 52% | 51.7% | final placement, baba48e |
| hold with 40 ps uncertainty | met at both corners | +0.030 ns fast, +0.031 ns slow after the clock tree, placement parasitics | clock tree record |
| max transition | 1.2 ns | 19 misses on the constant `scan_en` and `test_mode` nets | clock tree record |
| static IR drop | 3% per rail | 1.96% (estimate, default activity) | placement of an earlier netlist |
| hold buffers | under 8% of cell area | 1.00% after the clock tree, placement parasitics | clock tree record |

The design is not signed off. It has been taken through the clock tree;
routing, GDS and the full sign-off are not done yet. The block
is one level, so flat timing across levels does not apply to it.

## What is closed and what is open

Closed:

- the specification in `doc/` (function, signal processing, interface,
  units, floorplan, design review)
- a bit-exact reference model with seven cases (`make model`)
- the full RTL at 24 channels, whose beats match the model bit for bit in
  every bench run
- the self-checking top-level testbench, eleven runs under the sign-off
  command, which catches 28 of 30 general and 20 of 20 control mutants and
  covers 100% of lines and 99.1% of branches
- constraints for the `func` and `shift` modes, synthesis, and the project's
  own stages from floorplan to global placement
- eight scan chains stitched by location, with a shift simulation through
  every chain (`runs/scan_stitch.rst`)
- a clock tree stage with an early branch for the SRAM clocks
  (`runs/clock_tree.rst`), not yet in CI

Open:

- a channel's first symbol seeds its estimates for a flat channel only
  (design review R14). The model study `model/study_acquisition.py` fails on
  a turned channel and is a listed miss in `tests/known_misses`
- the cell count is almost twice the 32,000-cell estimate (first placement
  record)
- 119 global-route overflows over bank1, where the demapper is split
  (design review R20), and the early macro clock's hold margin with the
  derate (R21)
- routing, GDS, DRC, LVS and the full sign-off, and shift-mode timing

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
| `make bench` | the bench under the sign-off command |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

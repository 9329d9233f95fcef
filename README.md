# Drayton-AMDEM

Drayton-AMDEM demodulates the digital sidebands of up to 24 hybrid AM IBOC
stations at once. It takes one interleaved stream of complex samples from a
channelizer, blanks impulses, transforms each OFDM symbol, cancels the
leakage that blanking causes by iterating over its own decisions, equalizes,
demaps, and sends soft bits to a deinterleaver. It is one flat block,
`drayton_amdem`, in IHP SG13G2 at 85 MHz with nine SRAM macros and 63,963
logic cells. The RTL of this tree is release 1.10.

<img src="runs/release110_a/layout.png" width="360" alt="final layout of revision A, release 1.10">

The picture is revision A's final layout of release 1.10 (run record
"Release 1.10 revision A", `runs/release110_revision_a.rst`).

Both revisions of release 1.10 were laid out from this RTL and their
records renewed by their own record runs, but revision A's release run
under `--release` failed its `rtl` check (section Release 1.10), so
release 1.10 is not signed off. The last finished and signed-off layouts
of both revisions are release 1.7's (commit 4ba43b1), which hold release
1.6's RTL (commit 8550d55).

## Release 1.10

Release 1.10 mends the primary carrier test of design review row F29 (a
primary carrier held a grid position off by its own decisions) once more,
in the specification, the model and the RTL together. Release 1.9 judged a
primary carrier only once its channel's acquisition was 15 symbols old, so
a carrier that an acquisition near the delay bound held off stayed wrong
for about 16 symbols. Now a primary carrier is judged on every update
symbol after the acquiring one whose error reaches the noise value that it
updates, and a noise value above `P1 >> 7` fails the lock test where the
channel has settled or where the data carriers' errors stand far above the
pilots' noise (Signal processing, Estimate update). On a clean station such
a carrier fails the test on the symbol after the seeded one: the two draws
of the model check at 1.48 samples fail it on their second symbol and are
right from their third, and the new bench case `lock_held` (that station
from power-up, in a draw of the case generator whose acquisition holds
carrier -64 off) fails on release 1.9's RTL and passes.

The seeds next to the gap that an acquisition from a symbol with noise
leaves off the channel settle within the pilots' noise, which the same
noise raises, so they are judged only once the channel has settled, as in
release 1.9. The white noise study (`make model-study`, model of commit
c93e938; 40 stations a row, symbols 6 to 40) finds the stations acquiring
on 3.1, 2.9 and 1.7% of their symbols at a primary Es/N0 of 35 dB
(`GROUP_SHIFT` 0x342, 0x453, 0x564) with 4,308, 3,535 and 4,263 wrong
decisions, against 2.8, 2.9 and 1.5% and 4,033, 3,535 and 4,068 without
the test, as in release 1.9. The bench case `lock_noise` (four stations at
35 dB) acquires on 3 of its 136 symbols from symbol 6 (model), and the
acquisition bounds study counts 2,002 acquisitions of 2,000 clean stations
near the delay bound in their first six symbols in silence, as without the
test.

Release 1.9's mends of the test's earlier faults stay: no flag of the test
outlives `rst_n` (the peak is reloaded by carrier -81 in every pass, and
`make bench-init` runs the bench with every flop that has no reset at 1 or
at random), and each carrier is judged against its own pass's `P1 >> 7`
(bench case `lock_own_power`). The channel's acquisition age lives in bits
63:60 of the bin 0 estimate word.

Every case was generated again; the bench passes its 16 items under the
sign-off command, the pass unit test's self-check catches each of its 101
bad inputs (among them a mutant for each term of the new rule), and the
model's checks pass but for their listed miss. The RTL synthesizes to
63,963 logic cells, 37 under the 64,000 limit, at 16,301 cycles per
channel-symbol.

Both revisions were laid out again from this RTL in a fresh clone with an
empty build folder, by one `make gds` and one `make revb`, on release 1.7's
outline, pins, macro places, grid, spare lattice and flow, with its SRAM
antenna diodes (records "Release 1.10 revision A" and "Release 1.10
revision B"). Revision A ends at +0.250 ns setup and +0.026 ns hold,
revision B at +0.055 ns and +0.016 ns (60 ps) with 216 cells changed
(0.24%, own count; sign-off counts 259 against its bound of 3,616). Revision B's stage now runs a third round on
the second round's own extraction: its second round had ended at -0.100 ns
on the final extraction after +0.307 ns on its estimate, on buffers that
it had added. The project's own checks passed on both layouts (hold
buffers, utilization, TopMetal2, the strict antenna check of both GDS with
one net at 200.7 within the allowance, revision A's clock-net
slew, the four-state simulation, scan shift through all eight chains of
both netlists, and revision B's cells, macros and grid against revision
A's), and the views of both were written and read back (`make views
views-check`), with the pin table unchanged. Revision A's first release
run passed every check that ended but `rtl`, and the `rtl` check failed
again when run alone on the same layout: synthesis names the flops of the
pass's bin array `lane_bin` with the bit first where the check's read of
the RTL puts the stage first, and leaves eight flops without a name, and
the check proves nothing behind the registers that it cannot pair
(record "Release 1.10 revision A"); run alone on revision B's layout it
fails the same way. Release 1.8's synthesis names them
the same way and its `rtl` check passed, so the cause is not fully traced;
keeping the flops' names through synthesis needs a new layout. Revision
B's release run failed the same check, and revision A's second release
run had not ended at this commit. CI (`.ci/run`) on fresh clones of commits f7f2a6b and 2cf59b6 with an
empty `HOME` ran its 22 steps in 53 and 62 minutes beside the layout and
sign-off runs: 21 passed each time, and the model step failed on its
listed miss; the later commits change documents and run records only.

## Release 1.9

Release 1.9 is commit dd50783, with the RTL of commit c2f78b6. It mended
three faults of release 1.8's carrier test (false fails while seeds settle
under white noise, a flag that outlived `rst_n`, early carriers judged
against the previous job's `P1`) but judged a channel only once its
acquisition was 15 symbols old. Its revision A was laid out and its record
renewed by its own run (record "Release 1.9 revision A"); its release run
and its revision B did not finish, and release 1.10 replaces it.

## Release 1.8

Release 1.8 is commit 0cb0fda. It added the tertiary estimates' common
turn from the +1 pilot (row F28: tertiary pairs under programme audio on a
channel turning alike on every bin by 0.4 degree a symbol or more) and the
first form of the primary carrier test (row F29), and laid both revisions
out by release 1.7's flow (records "Release 1.8 revision A" and "Release
1.8 revision B"). Its release run of revision A ended `SIGNOFF FAIL`: the
gate-level simulation of the recovery run failed on both netlists when its
flops started at 1 or at random, the carrier test's flag fault above. It
was not signed off.

## Release 1.7

Release 1.7 is commit 4ba43b1. Its RTL has the fault of row F28 and no
test for row F29, which release 1.10 mends (above). What follows is its
record.

Release 1.7 is release 1.6's RTL laid out again so that the GDS meets the
kit's antenna rules at the SRAM pins. Release 1.6's GDS broke the cumulative
antenna limit of 200 on three SRAM address nets (244.3, 223.2 and 221.3 by
the strict check below), counted with the metal and gates inside the
macros, while sign-off passed: the sign-off command's antenna check runs
`check_antennas`, which sees a macro only through its LEF. Now:

- every SRAM input has an antenna diode of its own just outside its pin
  keep-out, and every cell input that an SRAM output drives has one beside
  its cell (2,832 diodes in revision A), placed before detailed routing;
  each stage that can change these nets adds what is missing and fails
  when a pin has no diode within 80 um (SRAM input) or 20 um (cell)
  (Floorplan, section Antenna diodes; `make macro-diodes-fault` shows the
  check failing on a removed and a moved diode)
- `make antenna-strict` runs each final GDS through a run-time copy of the
  kit's antenna deck in which a driver or diode protects a gate only from
  the metal that joins it, and fails on a ratio over 1.1 times the limit.
  It stands in for the sign-off command where that command cannot see the
  macros' insides, and is part of `make signoff`. On release 1.6's GDS it
  fails on the three nets above; on both revisions of release 1.7 it
  passes, with two cell-to-cell nets at 200.9 and 200.2 standing within
  the allowance.
  `make antenna-strict-fault` (in CI) shows it failing on an unguarded
  wire and passing with a diode

Both revisions were laid out again in a fresh clone (records "Release 1.7
revision A" and "Release 1.7 revision B"); the stages up to the clock tree,
whose inputs did not change, came from a fresh clone of release 1.6's
commit. Revision A ends at +0.299 ns setup and +0.028 ns hold, revision B
at +0.260 ns and +0.015 ns (60 ps) with 252 cells changed (0.28%). The SRAM
diodes double the loads of 39 nets into five to eight SRAM pins. The stage
that buffers SRAM inputs near their slew limit now buffers every SRAM input
of such a net and moves its diode with it: 130 pins on 23 nets, against 4
pins in release 1.6. A first layout that buffered only the pins over the
threshold failed sign-off's transition check on 9 SRAM inputs left on those
nets (0.649 ns against 0.595 ns), and was set aside with its revision B.
The views of both final layouts were written and read back (`make views
views-check`), and the pin table is unchanged. Revision A ended `SIGNOFF
PASS` under `--release` with 29 checks passed on its record renewed by its
own record run (its `lock` check is not applicable in the clone's folder and
passed in the main checkout). The flow against sign-off and the project's
own checks passed on it (hold buffers, utilization, TopMetal2, the strict
antenna check, the clock-net slew, the four-state simulation and scan shift
through all eight chains), and on revision B the strict antenna check,
hold buffers, utilization, TopMetal2, scan shift and its cells, macros and
grid against revision A's. Revision B ended `SIGNOFF PASS` under
`--release` with 30 checks passed on its record renewed by its own run (its
`lock` check likewise passed in the main checkout), and its flow against
sign-off passed too. CI
(`.ci/run`) on a fresh clone of commit e0d065f with an empty `HOME` ran its
22 steps in 29 minutes beside the layout runs: 21 passed, and the model
step failed on its listed miss. The later commits change the macro input
stage, which CI does not run, revision B's bound (read by `signoff
validate`) and documents.

## Release 1.6

Release 1.6 is commit 8550d55. Its GDS breaks the kit's antenna rules on
three SRAM address nets (above), and release 1.7 replaces it. What follows
is its record.

Release 1.6 mends the tertiary estimates of a locked station whose channel
phase turns slowly under its programme audio (design review, row F28;
Signal processing, Estimate update). Release 1.5's tertiary step took the
pair's signs alone, which cannot see a turn common to both estimates of a
pair, so the audio leaked into the pair combination as the channel turned,
and at 0.1 to 0.5 degree a symbol a quarter to two thirds of the
station-symbols under audio had a wrong tertiary decision. Now:

- a tertiary carrier whose error is under `P1 >> 7` steps by its own error,
  as the other groups do, so in silence and on the higher pairs the
  estimates follow the channel and the noise estimates no longer take a
  dither (median tertiary |LLR| 22 in silence and 15 under audio in the
  acquisition bounds study, against 6 and 10 in release 1.5)
- the others step from the pair: by its signs at 1/32, or by the pair's
  turn at 1/128 radian on both carriers where the sign-sign correlation of
  the pair's error with `conj(z(-k))` finds one, which keeps the two
  estimates' sizes equal

The tertiary drift study now judges turning channels too: no wrong decision
from the fourth symbol on in 8,000 station-symbols without a turn and in
3,080 at each of 0.1 and 0.25 degree a symbol, under audio and in silence.
Faster turns remain open (below). The specification, the model and the RTL
changed together, and every case was generated again. The new bench case
`lock_rotation` (four stations turning 0.25 degree a symbol over 80 symbols)
fails on release 1.5's RTL and passes. The RTL synthesizes to 63,958 logic
cells, 42 under the 64,000 limit, at 16,301 cycles per channel-symbol.
Fault F29 (one primary carrier held a grid position off near the delay
bound) is not mended in this release.

Both revisions were laid out again from this RTL by one `make gds` and one
`make revb` in a fresh clone with an empty build folder, on release 1.5's
outline, pins, macro places, grid, spare lattice and tree stage, with no
flow change (records "Release 1.6 revision A" and "Release 1.6 revision
B"). Revision A ends at +0.298 ns setup and +0.030 ns hold, revision B at
+0.292 ns and +0.016 ns (60 ps) with 285 cells changed (0.32%).
Revision A ended `SIGNOFF PASS` under `--release` with 29 checks passed
on its record renewed by its own record run (its `lock` check is not
applicable in the clone's folder and passed in the main checkout), and the
flow against sign-off and the project's own checks passed on both layouts
(hold buffers, utilization, TopMetal2, revision A's clock-net slew, the
four-state simulation, scan shift through all eight chains of both
netlists, and revision B's cells, macros and grid against revision A's).
Revision B ended `SIGNOFF PASS` under `--release` with 30 checks passed on
its record renewed by its own run (its `lock` check likewise passed in the
main checkout), and its flow against sign-off passed too. The views of both revisions were written and read back
(`make views views-check`), and the pin table is unchanged. The kit's extra
DRC rules were not run on either GDS. CI (`.ci/run`) on a fresh clone of
commit 35cdcf5 with an empty `HOME` ran its 21 steps in 22 minutes beside
the sign-off runs: 20 passed, and the model step failed on its listed miss.

## Release 1.5

Release 1.5 is commit ddec070. It mended the acquisition's tertiary steps,
the tertiary update and the lock test under programme audio (design
review, rows F25 to F27), and both revisions ended `SIGNOFF PASS` under
`--release` (records "Release 1.5 revision A" and "Release 1.5 revision
B").

## Release 1.4

Release 1.4 mends the acquisition of clean stations with quiet programme
audio, which release 1.3 left locked wrong on about one station in fifty
(design review, rows F22 to F24; Signal processing, Estimate update and
Acquisition):

- the audio test holds the acquisition's chains from half a unit of audio on
  an axis (was a whole unit)
- the data test also fails when the secondary pairs' errors pass `P1` and
  stand far above the pilots' noise, which a side turned a quarter turn
  against the other gives
- a channel at its retry limit acquires again after a symbol that read its
  estimates with errors far above the pilots' noise, so a clean station
  acquired wrong three times is no longer kept so

The specification, the model and the RTL changed together, and the cases
were generated again. The bench's lock cases (`lock_retry`, `lock_turn`,
`lock_four`, `lock_interferer`) fail on release 1.3's RTL and pass. In the
clean-stations study 797 of 800 stations are right on their first symbol
(698 before) and none has a wrong primary or secondary decision from its
fourth symbol on (21 before). The studies also found limits that this release
does not mend (rows F25 and F26): under the programme audio a station whose
delay passes about 1 sample still acquires wrong, and a locked station's
tertiary estimates drift under the audio over tens of symbols.

Both revisions were laid out again from this RTL on release 1.3's outline,
pins, macro places, grid, spare clusters and tree stage (records "Release
1.4 revision A" and "Release 1.4 revision B"). A first layout with lock-test
margins of 7 and 8 bit lengths was dropped when the studies showed that
noise-limited stations acquired again too often; with margins of 10 the RTL
synthesizes to 63,955 logic cells. Revision B's stage now repairs setup in
each round: its first run ended 0.042 ns short, after routing had taken a
path that the first round's estimate had met.

Revision A ended `SIGNOFF PASS` under `--release` with 30 checks passed,
and revision B with 31, each on its record renewed by its own
record run. `signoff/pending` is empty. The project's own checks passed
(flow against sign-off, hold buffers, utilization and TopMetal2 on both
layouts, scan shift through all eight chains of both netlists, revision A's
clock-net slew, the four-state simulation, and revision B's cells, macros
and grid against revision A's), and the views of both were written and read back (`make views
views-check`). The release runs ran in the main checkout's build folder,
revision B's from a second work tree of the same commit on the same build
folder, and the own checks as their separate targets, not as one `make
signoff`. The kit's extra DRC rules (862) ran clean on both GDS. CI
(`.ci/run`) on a fresh clone of commit 3b81be7 with an empty `HOME` ran its
21 steps in 17 minutes: 20 passed, and the floorplan check failed on the
placement (seven scheduler registers too far from a spare cluster), which
is now a listed miss and was not run again.

## Release 1.3

Release 1.3 is commit a1f52eb. It repaired the held link, the blanker, the
acquisition and the core reset (design review, rows F1 to F21), and both
revisions ended `SIGNOFF PASS` under `--release` (records "Release 1.3
revision A" and "Release 1.3 revision B").

## Release 1.1

Release 1.1 is commit a387ec4. From a clean checkout of that commit and an
empty build folder, `make signoff` built both revisions and signed them off
under `--release` against the committed record, with `signoff/pending`
empty: revision A ended `SIGNOFF PASS` with 30 checks passed and revision B
with 31, and the project's own checks passed on both (run record
"Release 1.1 release run", `runs/release11_release.rst`). Revision B's
stage was started in the same checkout beside revision A's release run, to
overlap an hour, and `make signoff` found it up to date. The layouts equal
release 1.1's first build by content stamp. Both GDS are clean against the
kit's extra DRC rules (862 rules), and the views of both revisions were
built and read back (`make views views-check`).

Release 1.1 recovers area and power with three bit-exact RTL changes
(clock-gated storage arrays, estimate writes through the macro's bit mask, a
one-axis demapper) on release 1.0's outline, pins, macro places, grid and
feed points. Its RTL freeze is the RTL of commit 33a690b: 61,665 logic cells
against the locked 64,000, 16,297 cycles per channel-symbol, the locked
testbench passing with its cases unchanged.

Release 1.1 beside release 1.0 (release 1.1: release run at a387ec4, stage
figures from the run records "Release 1.1 revision A" and "Release 1.1
revision B"; release 1.0: commit e5c8413, run records "Revision A release
build" and "Revision B"):

| figure | A, 1.0 | A, 1.1 | B, 1.0 | B, 1.1 |
|---|---|---|---|---|
| logic cells (locked 64,000) | 69,806 | 61,665 | 69,806 | 61,665 |
| placed standard cells | 95,401 | 86,731 | 95,510 | 86,821 |
| cell area | 1,448,982 um2 | 1,346,548 um2 | 1,450,450 um2 | 1,347,989 um2 |
| utilization over the L (own check) | 53.1% | 51.7% | 53.2% | 51.7% |
| power, sign-off workload | 53.7 mW | 41.9 mW | 53.7 mW | 41.9 mW |
| setup WNS, slow | +0.130 ns | +0.480 ns | +0.119 ns | +0.483 ns |
| hold WNS, fast | +0.015 ns (40 ps) | +0.017 ns (40 ps) | +0.016 ns (60 ps) | +0.015 ns (60 ps) |
| worst transition, slow | 0.959 ns of 1.2 | 0.863 ns of 1.2 | 0.769 ns of 0.8 | 0.720 ns of 0.8 |
| worst clock-net pin slew, slow | not measured | 0.206 ns | not measured | 0.209 ns |
| register skew (sign-off) | 0.833 ns | 0.766 ns | same tree | same tree (0.770 ns) |
| mean `clk` arrival at the registers, slow | 2.90 ns | 3.30 ns | same tree | same tree |
| hold buffers | 0.68% | 1.15% | 0.69% | 1.17% |
| cells changed by revision B (4%) | | | 213 (0.22%) own count, 249 sign-off | 181 (0.21%) own count, 214 sign-off (goal 3,466) |
| cycles per channel-symbol (16,500) | 16,293 | 16,297 | same RTL | same RTL |
| sign-off under `--release` | 30 passed | 30 passed | 31 passed | 31 passed |

## Release 1.2

Release 1.2 put 262 spare clusters and a metal revision field into revision
A's base layers, laid both revisions out again and changed the event
counters by a metal-only ECO on both (records "Release 1.2 revision A",
"Release 1.2 revision B", "Counter fix", "Release 1.2 record", "Release 1.2
extra-rule DRC and views" and "Release 1.2 release run"). Its clean-checkout
`make signoff` at commit e5a1581 built all four layouts and signed off
revision A under `--release`, but did not end, so release 1.2 is not signed
off. The repaired RTL above keeps the spares and the revision field, whose
base reads 1, so `ID` reads 0x414D_0118 as in release 1.2's base layers.
The counter fix's ECO works on release 1.2's layouts only.

## Release 1.0

Release 1.0 is commit e5c8413. Both revisions end
`SIGNOFF PASS` under `--release` with `signoff/pending` empty, from one
release build: revision A rebuilt from a clean checkout into an empty build
folder, and revision B by its ECO on that database. Revision A signed off
with 30 checks passed and revision B with 31, and the project's own checks
pass on both. The layouts were signed off at commit bc3f9b2, and no input
of either layout changed after it. Both GDS are also clean against the
kit's extra DRC rules (revision B's run came after the release, record
"Extra-rule DRC of release 1.0's revision B"). Release 1.0 stays buildable
from its commit.

## Targets and results

Revision A is the block as signed off at 85 MHz. Revision B is a timing ECO
of revision A's routed database for the automotive-grade variant, with a
hold uncertainty of 60 ps and a transition limit of 0.8 ns. Release 1.10's
figures come from its record and release runs and own checks (run records
"Release 1.10 revision A" and "Release 1.10 revision B"), release 1.7's
from its records at commit 4ba43b1.

| target | specification | revision A, 1.10 | revision B, 1.10 | release 1.7, A / B |
|---|---|---|---|---|
| core clock, setup | 85 MHz (11.764 ns), 0.35 ns setup uncertainty, 5% OCV, extracted, every corner | +0.250 ns | +0.055 ns | +0.299 / +0.260 ns |
| hold | met in both modes at every corner; uncertainty 40 ps (A), 60 ps (B) | +0.026 ns | +0.016 ns | +0.028 / +0.015 ns |
| maximum transition on core nets | 1.2 ns (A), 0.8 ns (B) | no pin over its limit (sign-off electrical check) | no pin over its limit (sign-off electrical check) | no pin over / 0.720 ns worst |
| SRAM inputs and outputs | 0.595 ns input slew, 64 fF output load | met (sign-off macros and electrical checks) | met (sign-off macros and electrical checks) | met / met |
| antenna, cumulative metal over gate area, with the metal and gates inside the SRAMs | at most 200 (the kit's limit) | 200.7 worst: 1 net over 200, within the strict check's allowance of 220 (open, below) | 200.7 worst: the same net as revision A's, within the allowance | 200.9 worst, 2 nets within the allowance / the same |
| cells changed by revision B | at most 4% of revision A's standard cells | | 216 cells, 0.24% (own count); sign-off counts 259 against a goal of 3,616 | 252 own count, 297 sign-off |
| cycles per channel-symbol, six iterations | at most 16,500 | 16,301 | same RTL | 16,301 |
| cells | at most 64,000 logic cells (the locked figure) | 63,963 logic cells, 93,314 placed standard cells and 4,605 spares | 63,963, 93,447 placed standard cells and 4,605 spares | 63,958 logic cells |
| die area | at most 9,080,000 um2 (goal) | 9,077,400 um2 (3,690 x 2,460 um, L with a 1,230 x 1,476 um notch) | same | same |
| utilization | 52% over the L-shaped core | 53.8% (own check, spares counted) | 53.9% (own check) | 53.8% / 53.9% |
| static IR drop | 3% per rail, fed where the chip's TopMetal2 crosses TopMetal1 | 0.050% (0.60 mV), first release run | 0.050% (0.60 mV) | 0.053% / 0.053% |
| hold buffers | under 8% of cell area | 0.67% | 0.68% | 0.72% / 0.72% |
| DRC, LVS | clean | clean in the first release run; the kit's extra rules not run | clean (release run); extra rules not run | clean; extra rules not run |
| TopMetal2 | empty | no shape | no shape | no shape |
| sign-off | `SIGNOFF PASS` under `--release` | first release run: every check that ended passed but `rtl`, which failed again alone; not signed off | release run: `rtl` failed (5 of 6 items), mutants and the checks before them passed; not signed off | 29 / 30 passed |

The block is one level, so flat timing across levels does not apply to it.
The functional SDC sets no clock-path slew limit (`set_max_transition
-clock_path`), so no clock-slew script of our own is needed. The sign-off
command judges clock-pin slew at typical.

## What is closed and what is open

Closed:

- the specification in `doc/` (function, signal processing, interface,
  units, floorplan, design review, integration notes), with the planned
  size corrected to the measured 70,000 logic cells of release 1.0, release
  1.1's 61,665, and revision B's targets
- a bit-exact reference model (`make model`) and the full RTL at 24
  channels, whose beats match the model bit for bit in every bench run
- the self-checking top-level testbench under the sign-off command: 16
  items, its cases generated by the model (`make model`). On the RTL at
  this commit 28 of 30 general and 19 of 20 control mutants are caught,
  with 99.71% of lines and 99.35% of branches (release 1.6's revision A
  release run). Survivor 0 is proved equal to the RTL at the ports (`make
  equivalence`, `doc/verification.rst`, section Mutant equivalence proofs);
  survivors 2 and 92 are open (below)
- the repairs of the held link, the blanker, the acquisition and the core
  reset in specification, model and RTL, each with a test that fails on the
  RTL before it (design review, rows F1 to F21), and release 1.4's mends of
  the acquisition and lock test under quiet programme audio (rows F22 to
  F24), with the bench's lock cases failing on release 1.3's RTL, and
  release 1.5's mends of the acquisition's tertiary steps, the tertiary
  update and the lock test (rows F25 to F27), with the bench cases
  `lock_delay` and `lock_drift` failing on release 1.4's RTL, and release
  1.6's tertiary update that follows a turning channel under audio (row
  F28), with the bench case `lock_rotation` failing on release 1.5's RTL,
  and release 1.8's common turn of the tertiary estimates and primary
  carrier test (rows F28 and F29), with the bench case `lock_turning`
  failing on release 1.7's RTL
- the flow from synthesis to GDS as the project's own OpenROAD stages, whose
  post-route stages time on sign-off's corner parasitics; its last figures
  equal sign-off's in every mode and corner (`make correlation`)
- revision B as a scripted ECO stage (`make revb`) on revision A's routed
  database, with transition, setup and hold repair in each of its two
  rounds: 0.22% of revision A's cells in release 1.4, 0.23% in release 1.3,
  0.21% in release 1.1, 0.22% in release 1.0, against 4%
- the project's own checks on both final layouts: hold buffers,
  utilization, TopMetal2, the strict antenna check of each GDS, four-state
  and scan shift simulations, and revision B's cells, macros and grid
  against revision A's (`make signoff`)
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
- release 1.1: both revisions `SIGNOFF PASS` under `--release` from one
  clean-checkout `make signoff` of commit a387ec4, own checks passed, the
  kit's extra DRC rules clean on both GDS, views of both built and read
  back (record "Release 1.1 release run")
- extra-rule DRC of release 1.0's revision B GDS, clean
- release 1.3: both revisions laid out from the repaired RTL and signed
  off under `--release` (records "Release 1.3 revision A" and "Release
  1.3 revision B"); the mean `clk` arrival traced to the tree builder's
  latency balancing and brought 0.57 ns under release 1.2's (record "Clock
  tree of the repaired RTL")
- release 1.7: both revisions laid out with the SRAM antenna diodes, the
  strict antenna check passed on both GDS and failed on release 1.6's, the
  records renewed, views of both built and read back (records "Release 1.7
  revision A" and "Release 1.7 revision B"); both `SIGNOFF PASS` under
  `--release` (29 and 30 checks)
- release 1.6: both revisions laid out from the mended RTL in a fresh
  clone, revision A signed off under `--release` (`SIGNOFF PASS`, 29
  checks), own checks passed on both, views of both built and read back
  (records "Release 1.6 revision A" and "Release 1.6 revision B"); revision
  B `SIGNOFF PASS` under `--release` (30 checks)
- release 1.5: both revisions laid out from the mended RTL and signed off
  under `--release` (`SIGNOFF PASS`, 30 and 31 checks), own checks
  passed on both, views of both built and read back, the kit's extra DRC
  rules clean on revision A's GDS (records "Release 1.5 revision A" and
  "Release 1.5 revision B")
- release 1.4: both revisions laid out from the mended RTL, signed off under
  `--release` (`SIGNOFF PASS`, 30 and 31 checks passed, `signoff/pending`
  empty), own checks passed on both, views of both built and read back,
  the kit's extra DRC rules clean on both GDS (records "Release 1.4
  revision A" and "Release 1.4 revision B")

Open:

- release 1.10 is not signed off: the sign-off command's `rtl` check fails
  on revision A's layout (in its release run and again alone) because it
  cannot pair the flops of `lane_bin`, which synthesis names with the bit
  index first, and eight flops that synthesis leaves without a name; run
  alone on revision B's layout it fails with the same counts. The
  mend (flop names kept through synthesis) needs a new layout of both
  revisions
- a station at its retry limit with noise or interference on its data
  carriers that the pilots do not share acquires more often (10 to 15% of
  its symbols with noise on the primary carriers alone; Signal processing,
  Acquisition)
- a channel whose phase turns alike on every bin by more than 0.6 degree a
  symbol leaves its primary estimates behind, so some primary decisions go
  wrong and the lock test makes it acquire again: 123 of 3,080
  station-symbols at 0.75 degree a symbol in silence and 128 under audio,
  with 9 tertiary decisions wrong there under audio, and about one in ten
  at 1 degree (tertiary drift study, which judges up to 0.6 degree; Signal
  processing, Acquisition)
- the primary carrier test judges a channel before its acquisition is 15
  symbols old only where the data carriers' errors stand far above the
  pilots' noise. Under white noise a carrier that a noisy acquisition holds
  off is therefore caught only once the channel has settled, and the test
  still costs a little there: at a primary Es/N0 of 35 dB with
  `GROUP_SHIFT` 0x342 the stations acquire on 3.1% of their symbols against
  2.8% without it, with 4,308 wrong decisions against 4,033 (white noise
  study). A carrier held off the channel while the channel is locked is
  decided wrong on some symbols before its noise value passes the test's
  limit (within 20 symbols in each case of the model check)
- the continuity test sees a turn of a side's estimates at once only when
  it is made within four carriers; a turn spread wider shows as the
  estimates settle. No bench case drives the continuity test; the pass unit
  test's crafted jobs and the model checks do
- one model check fails and is listed (`model`): after a re-acquisition on
  its multipath channel at Z_SHIFT 10, three LLRs of the next symbol round to
  0. The pair-sign chain reaches the secondary carriers with a less exact
  slope in silence than the per-carrier chain did. A slope started from the
  pilots mended it in a trial of the model but cost acquisitions under bass
  over the pilots, so it was not taken
- the precision study misses one of its 20 rows (listed `study-precision`):
  at a tertiary pair SNR of 8 dB (0.0254 against 0.0215 at `GROUP_SHIFT`
  0x354), where a smaller tertiary step did not help and the cause was not
  found
- the RTL synthesizes to 63,963 logic cells, 37 under the 64,000 limit.
  The mapping moves by tens of cells with small changes (the same mend
  with the test's judged flag kept counted 64,002), so a further change
  needs cells found elsewhere. Candidate 2 of the cell count study (the
  scheduler's ages from a stamp, 739 cells measured with a lockstep run
  against the scheduler of release 1.5) was not taken, and its lockstep
  run left the stale fields of a reset queue and the scan shift unchecked
- the bench's lock cases take the far-above test only with a pilots' noise
  of 0; the pass unit test covers a non-zero one
- both extra-rule DRC runs leave density unchecked and the kit's macros as
  black boxes
- release 1.10 was not signed off by one clean-checkout `make signoff`:
  both layouts were built from synthesis on by `make gds` and `make revb`
  in a fresh clone with an empty build folder, and the record runs, the
  release runs and the own checks ran there as their separate targets.
  The kit's extra DRC rules were not run on any GDS of releases 1.6 to 1.10
  (revision A's of release 1.5 was clean)
- the strict antenna check allows a cumulative ratio up to 1.1 times the
  limit of 200, as the sign-off command's guidance on this deck allows;
  one cell-to-cell net stands at 200.7 in both revisions of release 1.10
  (release 1.7: two nets at 200.9 and 200.2)
- holding the SRAM diodes' nets of over 8 inputs through the ECO stage's
  `repair_design` also keeps their slew from being repaired there, and the
  macro input stage then buffers 109 SRAM inputs. Splitting these nets
  before the diodes go in was not tried
- sign-off counts 259 cells changed by revision B where
  `scripts/revb_compare.py` counts 216 (release 1.7: 297 and 252); antenna
  diodes that the rounds add explain part of it, the rest is not traced
- release 1.5's first release run of revision B failed on the `rtl` check
  alone, with the check's read of the RTL cut short, and release 1.10's
  first release run of revision A failed on it the same way (outputs
  `apb_prdata[16]` and up unproved, 2,539 RTL registers without a partner);
  neither was traced
- the mutants check on release 1.10's RTL (CI on commit f7f2a6b) leaves
  general survivor 2 (a bit of the
  acquisition's level saturation compare) and control survivor 92 (the
  secondary sum's `P1` compare never latched, which the continuity test
  masks in every bench case that turns a side) besides survivor 0 (proved
  equal at the ports); 2 and 92 are not argued, proved or given a better
  test. Mutant 10 of release 1.5 is now set aside by the check's own rule
- `ID` reads 0x414D_0118 on releases 1.3 to 1.10 and on release 1.2's base
  layers, so software cannot tell them apart by a register
- the mutant-equivalence selftest counts an undecided proof of a bad edit
  as caught (`level_held_compare` came out undecided, not disproved)
- an acquisition made while bass lies over the pilots can fail (row F5);
  seeds in the analog carrier's frame would mend it for about 450 cells and
  21 cycles. A locked station stays locked through bass
- an acquiring symbol weights its LLRs with the seed's noise code, up to
  22 dB too confident for a weak station (row F11)
- the bench's runs take 224 to 233 s in all under the sign-off command on
  release 1.10's RTL (125 s in release 1.6's record run of revision A),
  over its guide of 40 s, which slows its gate-level simulation and
  mutants. `lock_rotation` and `lock_held` add about 34 s, all in the
  `recovery` run, since the command allows at most 12 bench runs
- the tree builder left a late region in the free register tree of
  release 1.3 (leaves `clkbuf_leaf_289` to `309` and `448` to `464`, up to
  0.4 ns after the mean at the slow corner); not traced again on release
  1.4's tree
- in release 1.1's release run, revision B's stage ran as a second make
  invocation in the same checkout beside revision A's release run, to overlap an hour,
  and `make signoff` found it up to date (record "Release 1.1 release
  run"). A `make signoff` that runs every stage in turn has not been timed
- on release 1.1 the sign-off command's `rtl` check proves both final
  netlists equal to the RTL except one of 32,515 compare points
  (`u_equalizer.error_square_real[26]`), which rests on 20,000 random cycles
- the placement model of a clock gate's enable (ideal clocks less 1.932 ns)
  is not a bound: on one sample FIFO gate the tree took 0.57 ns more than the
  model, with 3.994 ns left (record "Release 1.1 trial to global route")
- a carrier turned alone by a quarter turn still locks one grid position
  off (R14), and the continuity test does not see it, since its estimate
  follows its neighbours. The case lies outside the specification's channel bounds, and
  `model/study_acquisition.py` fails on it and
  stays a listed miss in `tests/known_misses`. A lone carrier turned by 100
  degrees locks only after 40 to 60 symbols
- the acquisition's branch where the slope alone passes 16 bits is never
  reached, and an SMT model of the chain shows that no input can reach it
  (`doc/verification.rst`, section Slope-alone branch). It stays on the
  coverage report's uncovered list
- one fault that cannot be seen at the pins, bit 4 of a candidate in the
  load's peak compare, rests on an argument and has no proof
- on release 1.0 the sign-off command's `rtl` check proved both final
  netlists equal to the RTL except two of 33,757 compare points, which rest
  on 20,000 random cycles (`u_acquisition.predicted_imag[15]`,
  `acquire_mul_b[28]`); its `equiv` check against the synthesized netlist is
  complete in both releases
- the sign-off command measures utilization over the core's bounding box
  (41.2% in release 1.1, 42.3% in 1.0); our own check over the L gives 51.7%
  (53.1%)
- revision B's figures are not locked, since they await approval
- a release run leaves out the kit's extra DRC rules over 10,000 cells.
  They run in runs of their own (`make drc-extra-rules`, 1 h 18 min for
  release 1.4's revision A at four threads): clean on both GDS of release 1.1 (record "Release 1.1 release
  run") and of release 1.0 (records "Revision A release build" and
  "Extra-rule DRC of release 1.0's revision B")

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in slang reader,
SymbiYosys with z3, Verilator 5, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), OpenSTA (`sta`), Python 3 with NumPy, and the IHP
SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

The sign-off command's antenna check runs `check_antennas`, which sees the
SRAMs only through their LEF views. For the metal and gates inside them, the
project's strict antenna check of each GDS (`make antenna-strict`, a
run-time copy of the kit's antenna deck) stands in, as part of `make
signoff`.

## Use

| command | what it does |
|---|---|
| `make test` | the CI suite: model, unit tests, mutant equivalence proofs, bench, coverage and mutants, flow through global placement, the early sign-off run, the floorplan check, the strict antenna check's fault run, scan stitching and the shift simulation |
| `make model` | regenerates the cases in `tests/cases/` and runs the model's self-checks |
| `make synth` | synthesis into `build/synth/` |
| `make place` | floorplan, macros, scan flops, pins, grid and global placement in `build/pnr/` |
| `make check` | the floorplan check on the placed design |
| `make congestion` | the global-route estimate of the placement |
| `make stitch`, `make scan-shift` | scan chains, and the shift simulation through them |
| `make cts`, `make grt`, `make route`, `make eco`, `make pin-eco`, `make gds` | clock tree, global route, detailed route, the ECO on the routed layout, the macro input stage, final database and GDS of revision A |
| `make corner-timing`, `make correlation` | the flow's last figures per mode and corner, and their distance from sign-off's |
| `make revb` | revision B: repair plan, two ECO rounds on revision A's routed database, final database and GDS in `build/revb/` |
| `make signoff` | both revisions: the release run on each GDS against the committed record, the flow against sign-off, then the project's own checks on each, each a target of its own (`signoff-release-reva`, `checks-own-reva`, `checks-compare-revb` and so on), side by side as their inputs allow under the thread pool; it never renews the record, and a dry run starts nothing |
| `make signoff-record` | renews both revisions' records in `runs/signoff.csv` by runs of their own, after a change that moves the figures |
| `make antenna-strict`, `make antenna-strict-fault` | the strict antenna check of revision A's GDS (`ANTENNA_GDS`, `ANTENNA_DIR` for another), and its fault run on two small layouts |
| `make macro-diodes-fault` | the SRAM diode check's fault run on the clock tree stage's database |
| `make drc-extra-rules` | DRC of both revisions' GDS with the kit's extra rules, which a release run leaves out (`drc-extra-rules-reva`, `drc-extra-rules-revb`) |
| `make views`, `make views-check` | LEF, Liberty per corner, netlist, SPEF, GDS, standalone SDCs per mode and corner and the pin order of both revisions, and their read-back in OpenSTA |
| `make equivalence` | the surviving mutants proved equal to the RTL at the ports |
| `make bench` | the bench under the sign-off command |
| `make bench-init`, `make bench-init-fault` | the same bench built with Verilator apart from the sign-off command and run with every flop that has no reset started at 1 or at random (`hold_24`, `lock_own_power`), and its fault run with the carrier test's peak never reloaded, which must fail |
| `make model-study` | the model's seven studies (`build/model_study/`), among them the white noise study of the primary carrier test |
| `make spares`, `make check-fault-spares` | the spare clusters and the revision field's tie pairs before global placement, and the floorplan check's fault run on a copy with a spare removed and one spare loose |
| `make unit-regfile` | the register file's counters and `ID` |
| `scripts/threads.sh N COMMAND` | runs a command once N threads of the pool (`THREAD_CAP`, 14 under `make signoff`) are free |
| `scripts/gds_stamp.py GDS` | sha256 of a GDS without the stream's date fields, to compare two builds of one layout |
| `scripts/mask_compare.py BASE.gds FIX.gds` | the layer-by-layer XOR of a metal-only fix against its base layout, which fails where a layer below Metal1 differs |

The counter fix of release 1.2 (the patches in `eco/counter_fix/`,
`flow/counter_fix.mk`, `flow/scripts/counter_fix.tcl`, `scripts/mask_compare.mk`
and its sign-off files) works on release 1.2's layouts and is outside the build
and CI. Its targets (`make counter-fix`, `make revb-counter-fix`,
`make counter-fix-bench`, `make unit-regfile-fix`, `make mask-compare-fault`)
run at commit e503ce0.

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

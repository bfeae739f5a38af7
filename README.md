# Quetta-BPS

Quetta-BPS is the pulse-width bit-plane scheduler of a field-sequential LCoS
driver, built as a complete IHP SG13G2 chip with its pad ring. It receives
8-bit pixel codes from a host at up to 27 MHz, splits each code into twelve
display segments, keeps each segment's bit plane of a 320 x 192 field in its
own 2048x64 SRAM, and replays the planes to the panel over a 32-bit bus at
the 90 MHz core clock, in the order and for the durations that a per-color
slot table gives. The top module is `quetta_chip`: 73 pads, twelve
RM_IHPSG13_1P_2048x64_c2_bm_bist macros and 31,695 standard cells as
synthesized (sign-off's `synth_cells` in the recorded run of 34607e6).

<img src="runs/routed.png" width="480" alt="routed chip">

The routed chip, Metal2 to Metal5: the twelve SRAMs in four columns and
three rows, their bank slices in the channels under the pin edges, the
remapper between the columns and the south strip with the sequencer,
registers and panel unit above the 53-pad south row.

## Status

Recorded run: in a clean clone of 34607e6 whose build folder started empty,
`make signoff` rebuilt both chips to their sealed and filled GDS, and `make
signoff-quetta SIGNOFF_ARGS=--record` and `make signoff-eco
SIGNOFF_ARGS=--record` then signed them off in that folder with nothing to
rebuild (sign-off refuses `--record` together with `--release`, so the first
make ran no sign-off; `runs/recorded_run.rst`). Frozen chip: SIGNOFF PASS,
29 checks. ECO chip: SIGNOFF PASS, 30 checks. Every own check (scan shift, four-state
reset, SRAM clock lead, floorplan, duty cycle) passed in both makes, and
`runs/signoff.csv` holds the figures of these two runs. The flow and design
files of 34607e6 are those of release 1.1.

Release 1.1 is declared on the design files of commit 6a581c9. Both chips
were built from an empty build folder in a clean clone and passed
`signoff run --release`, with every own check passing in the same makes
(`runs/rebuild.rst`): the frozen chip by `make signoff-quetta
SIGNOFF_ARGS=--release` at 74b75bd (29 checks), the ECO chip (DC balancing,
`eco/`, `flow/eco_patch.tcl`) on that chip's final database by `make
signoff-eco SIGNOFF_ARGS=--release` at 6a581c9 (30 checks; 66 cells added and
none removed, moved or resized, 0.136% of the frozen standard cells against
the 2% limit). `signoff/pending` is empty. Release 1.0 (`runs/release.rst`)
was the pair of chips of the flow of 710db16; its records stay as they were
run.

Hand-off: `make handoff` built both chips' folders from the release 1.1
chips. The pad lists (`runs/pad_list.csv`, `runs/pad_list_eco.csv`) and the
worst port slack and IR drop of both (`runs/handoff_summary.csv`) are
committed from those, not from the recorded run.

Figures in this README come from the recorded run named in the target
table, and CI from a clean clone of 8d38f1a (a clean clone of acc4acb also
passed, 12 of 12 in 1,049 s). The commits after 34607e6 (0f672f6 to acc4acb)
add the strict antenna check, the worst-pin report, a guard against
`--record` with `--release`, and per-chip log names for the clock lead and
duty-cycle checks; none of them changes a flow stage's inputs, the RTL or the
constraints, so the figures stand for the head of main. The antenna figures
come from the check of 0f672f6 run on the recorded run's GDS. A rebuild from an empty build
folder is not bit-identical from global placement on. Three builds with the
same placement inputs gave placed databases that differ in bytes; for the two
that were compared, every instance's place, master and connections were
equal, and the routed chips differed in some tens of hold and antenna cells.
The recorded run's frozen chip lies within 8 ps of release 1.1's in slack.

RTL freeze: the RTL is frozen at commit a8eb8bd. After the freeze an RTL
change needs a reason from a report, a review or a failing test. The
specification sets the core utilization at RTL freeze. `scripts/check_floorplan.tcl`
judges it on the placed chip ((standard cells without fill, decap and taps,
plus macros) over the core): 52.10%, on a core of 4,188.0 x 3,092.04 um (818
rows). On the final databases it prints 53.07% (frozen) and 53.08% (ECO),
with the clock tree, repair buffers and antenna diodes. The die is
4,889 x 3,800 um, 18,578,200 um2 (18.58 mm2).

| Item | State |
|---|---|
| specification, interface, design review, reference model | closed |
| RTL (N = 6 orderings), testbench, mutants, coverage | closed; RTL frozen at a8eb8bd |
| constraints, floorplan, pad ring, power grid, placement, scan chains | closed, checked in CI |
| clock trees, routing, route ECO (four rounds) | closed |
| timing, both modes, every corner | closed: no negative slack |
| GDS with seal ring and fill, DRC, LVS | closed: no marker, no mismatch |
| electrical limits, clock-pin slew | closed |
| DC-balancing ECO: specification, review, patches, bench, model, ECO stage | closed |
| DC-balancing ECO: review row E6 (color write in a field start's cycle) | closed: `+test=dc_frames` of the ECO bench (`runs/eco.rst`) |
| frozen chip's whole make from an empty build folder | closed: `make signoff-quetta SIGNOFF_ARGS=--release` at 74b75bd |
| ECO chip built on it in the same folder, release run | closed: `make signoff-eco SIGNOFF_ARGS=--release` at 6a581c9 |
| hand-off views (`make handoff`), both chips | closed |
| the kit's extra DRC rules | not run (sign-off leaves them out above 10,000 cells) |
| whole make from an empty build folder with `--record`, `runs/signoff.csv` renewed | closed: recorded run of 34607e6 (`runs/recorded_run.rst`) |
| strict antenna check on the drawn layout (`make antenna`) | closed: 0 markers on both chips of the recorded run and of release 1.1 |
| SRAM clock lead centred in its band | open, not a miss: bank 10 reads 0.893 ns in the recorded run (0.901 ns in release 1.1) with its only delay buffer on the tap's long wire; taking it off would add about 0.25 ns |
| interface specification, a `NEXT_COLOR` write in a field start's own cycle | open: the text allows the write to be lost or kept, and the ECO bench accepts both |
| bit-identical rebuilds | not reached: placed databases differ in bytes between builds, cause not traced |
| ECO bench time | over sign-off's 40 s note (about 50 s for 16 items), a note and not a miss |

Nothing fails in the recorded run or in either release 1.1 make, so
`signoff/pending` has no row.

Size: the requirements estimate about 29,000 standard cells. The locked
`cells` limit of 58,000 is a bar against a synthesis that runs away, set at
twice the estimate, and the size check passes against it. Sign-off counted
31,695 synthesized cells (`synth_cells`, recorded run of 34607e6). The number of
orderings N was chosen at the first synthesis: N = 4 gave 28,964 cells in
all and N = 6 gave 31,636; N = 6 was taken because its count without buffers
and ties (29,470) matched the estimate. N stays at 6, since the RTL is frozen
and 6 is inside the accepted range.

## Targets and results

Both columns come from the recorded run of 34607e6 (`runs/recorded_run.rst`):
the chips built by `make signoff` from an empty build folder in a clean
clone, signed off by `make signoff-quetta SIGNOFF_ARGS=--record` and `make
signoff-eco SIGNOFF_ARGS=--record` in that folder. The release 1.1 figures
are in `runs/rebuild.rst`.

| Target | Limit | Frozen | ECO | Run |
|---|---|---|---|---|
| plane out | 1,920 cycles | 1,920 | 1,920 | bench, workload run |
| first word after load command | 8 cycles | 5 | 5 | bench, workload run |
| last word and strobe | 1,940 cycles | 1,925 | 1,926 (bit set) | bench, workload run |
| synthesized cells (estimate 29,000; bar 58,000) | 58,000 | 31,695 | 31,744 | `synth_cells` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | recorded runs |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | recorded runs |
| core utilization at freeze | 52% | 52.10% placed (53.07% final) | frozen placement (53.08% final) | check_floorplan.tcl in the recorded makes |
| die | 18,549,000 to 18,606,000 um2 | 18,578,200 um2 | 18,578,200 um2 | recorded runs |
| cells added, removed, moved (ECO) | 2% | | 66, 0, 0 (0.136%) | ECO recorded run |
| setup WNS, func, slow / typ / fast | 0 ns | +0.297 / +1.776 / +1.966 | +0.293 / +1.767 / +1.960 | recorded runs, TNS 0 |
| hold WNS, func, slow / typ / fast | 0 ns | +0.295 / +0.196 / +0.145 | +0.294 / +0.161 / +0.080 | recorded runs, TNS 0 |
| setup WNS, shift, slow / typ / fast | 0 ns | +8.964 / +9.834 / +10.311 | +8.964 / +9.834 / +10.311 | recorded runs, TNS 0 |
| hold WNS, shift, slow / typ / fast | 0 ns | +0.156 / +0.196 / +0.145 | +0.179 / +0.161 / +0.080 | recorded runs, TNS 0 |
| clock-pin slew, typ | 150 ps | 94.1 ps | 94.1 ps | recorded runs |
| slew, capacitance, fanout | Liberty and SDC | no pin over, listed pad pins aside; worst core load 286.5 of 300 fF | same; worst core load 286.5 of 300 fF | recorded runs; worst core pin by `make report-limits` |
| SRAM clock lead, slow | 0.8 to 1.2 ns | 0.893 to 1.086 ns | 0.893 to 1.086 ns | own check on sign-off's slow parasitics, recorded makes |
| panel bus at 45% and 55% duty | 0 ns | +0.798 setup, +2.202 hold (slow) | +0.785 setup, +2.195 hold (slow) | own check on the flow's extraction, recorded makes |
| static IR drop | 3% | 0.75% (8.96 mV) | 0.75% (8.97 mV) | recorded runs |
| power on the workload | | 57.7 mW (9.57 ms) | 57.8 mW | recorded runs |
| DRC | no marker | 0 (main deck with density; extra rules not run) | 0 | recorded runs |
| antennas on the drawn layout | no marker | 0 (strict copy of the kit's deck) | 0 | `make check-antenna` on the recorded run's GDS |
| LVS | no mismatch | 0 | 0 | recorded runs |
| scan shift, routed netlist | every bit | 38,944 bits, 8 chains | 39,136 bits, 8 chains | recorded makes |
| four-state reset | no unknown | 0 unknown | 0 unknown (patched RTL) | recorded makes |
| sign-off's peak memory and time | | 28.5 GB, 52 min | 29.2 GB, 54 min | recorded runs, -j 6 |
| whole make from an empty build folder | | flow to the sealed GDS in 1 h 40 min at 6 threads, sign-off make 63 min | ECO flow 23 min, sign-off make 63 min | recorded run |
| CI time | 20 minutes | 16.2 minutes (970 s, 12 passed, 0 failed) | | clean clone of 8d38f1a, empty build folder and home (the landing of 34607e6 took 1,204 s) |

The kit's SRAM has its fast view characterized at -55 C, while the standard
cells' fast corner is at -40 C. Sign-off's fast corner (fast_1p32V_m40C)
reads the SRAM from that -55 C view, so fast-corner figures of the SRAM paths
(hold at the SRAM inputs, the read path from A_DOUT) rest on it.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the reference model and its agreement with the bench, the four-state reset
simulation, the strict antenna check on its bad and good layouts, the flow through placement with its own checks and the
sign-off's early check on the placed database, the scan shift
simulation, and sign-off's lock, design and bench checks on the ECO's
patched copy with the patched model's agreement with that bench, then prints
`N passed, N failed`. The sign-off function checks
run beside the flow.

| Target | What it does |
|---|---|
| `make bench` | lock, design and bench checks through `signoff` |
| `make model` | the reference model on `tests/cases/` |
| `make place` | synthesis, floorplan and placement (`build/flow`) |
| `make flow-ci` | the flow with its checks, as in CI |
| `make flow-faults` | each own check run on a faulty copy, where it must fail |
| `make xcheck` | four-state reset simulation in Icarus |
| `make scan-sim` | gate-level scan shift through all eight chains |
| `make route` | clock trees, shift hold repair, global and detailed routing |
| `make eco` | four ECO rounds on sign-off's parasitics of the routed chip |
| `make chip` | final database, GDS, seal ring and density fill |
| `make flow-image-routed` | `runs/routed.png` from the final GDS |
| `make signoff` | `signoff-quetta`, then `signoff-eco`; `SIGNOFF_ARGS=--release` makes both release runs, `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; the two flags go in runs of their own |
| `make signoff-quetta` | the whole sign-off run of the frozen chip and the own checks on it |
| `make eco-source` | the patched copy of the sources under `build/eco` (`eco/rtl.patch`, `eco/bench.patch`, `eco/model.patch`) |
| `make eco-bench`, `eco-mutants`, `eco-coverage` | sign-off's function checks on the patched copy |
| `make eco-model` | the patched model's tests and its agreement with the last `make eco-bench`, which must be newer than the patched sources |
| `make eco-chip` | the DC-balancing ECO on the frozen chip's final database, to the sealed and filled GDS |
| `make signoff-eco` | the whole sign-off run of the ECO chip (`signoff/quetta_eco.toml`) and the own checks on it |
| `make antenna`, `make check-antenna` | the strict antenna check on both chips' GDS, or on `ANTENNA_GDS` (about 20 minutes and 4.3 GB a chip) |
| `make antenna-bad` | the strict antenna check on a bad and a good layout, where it must fail and pass |
| `make report-limits` | worst core slew, capacitance and fanout at the slow corner on sign-off's parasitics (a report) |
| `make handoff` | hand-off views of both chips under `build/handoff` |
| `make handoff-bad` | the hand-off's checks on bad inputs, where they must fail |
| `make pad-list`, `make runs/handoff_summary.csv` | the committed pad lists and hand-off summary from the hand-off folders |

`build/` is where everything is built. It may be a link to a cache folder.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`),
Yosys with its built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Magic and Netgen, plus `make`, `jq`, `patch`, GNU `time` (for `make signoff` and the antenna check) and Python 3
from the distribution.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of meeting requests
- `doc/design_review.rst`: the design review table
- `doc/integration.rst`: board and start-up notes
- `doc/model.rst`: what the reference model covers
- `runs/runs.rst`: the table of flow runs, with a record of each
- `eco/README.rst`: the DC-balancing ECO's patches and how make applies them
- `runs/release.rst`: the recorded and release runs of release 1.0
- `runs/rebuild.rst`: the clock lead fix and both chips of release 1.1 built from an empty build folder
- `runs/recorded_run.rst`: the recorded run of both chips from an empty build folder, the strict antenna check and the worst core pins
- `runs/pad_list.csv`, `runs/pad_list_eco.csv`: the pad lists, generated by `flow/pad_list.tcl`
- `runs/handoff_summary.csv`: worst port slack and IR drop of both hand-offs, generated by `flow/handoff_summary.py`

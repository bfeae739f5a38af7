# Quetta-BPS

Quetta-BPS is the pulse-width bit-plane scheduler of a field-sequential LCoS
driver, built as a complete IHP SG13G2 chip with its pad ring. It receives
8-bit pixel codes from a host at up to 27 MHz, splits each code into twelve
display segments, keeps each segment's bit plane of a 320 x 192 field in its
own 2048x64 SRAM, and replays the planes to the panel over a 32-bit bus at
the 90 MHz core clock, in the order and for the durations that a per-color
slot table gives. The top module is `quetta_chip`: 73 pads, twelve
RM_IHPSG13_1P_2048x64_c2_bm_bist macros and 31,695 standard cells as
synthesized (sign-off's `synth_cells` in the whole run of fb39894).

<img src="runs/routed.png" width="480" alt="routed chip">

The routed chip, Metal2 to Metal5: the twelve SRAMs in four columns and
three rows, their bank slices in the channels under the pin edges, the
remapper between the columns and the south strip with the sequencer,
registers and panel unit above the 53-pad south row.

## Status

Not signed off as a design yet: the frozen chip has SIGNOFF PASS, but one
own check failed in the same run and the ECO chip's run is listed below.

Frozen chip: SIGNOFF PASS. The whole sign-off run of `make signoff-quetta`
on the chip of the flow of commit 710db16 passed every check, both modes and
all three corners (record: `runs/closure.rst`, figures: `runs/signoff.csv`).
In the same make, four of the five own checks passed; the floorplan check
failed on the utilization of the final database (53.07% against 52% +/- 1.0),
which stands in `signoff/pending`. Synthesis to placement came from the build
folder, with unchanged content keys. A clean clone built from an empty build
folder reproduced the placed, tree and routed databases bit for bit, but the
whole make has not yet been run from empty in one go.

ECO chip (DC balancing): specified, reviewed, patched, benched and built on
the frozen chip's final database (`eco/`, `flow/eco_patch.tcl`). Its whole
sign-off run (`make signoff-eco`, flow of 710db16) passed 30 checks and failed
only `record`, since it was run without `--record`: 66 cells added, 0 removed,
moved or resized, 0.136% against the 2% limit, setup WNS +0.384 ns, hold WNS
+0.074 ns, 0 DRC markers, LVS clean. Its own checks passed except the
floorplan utilization (53.08%). Both misses stand in `signoff/pending`
(`runs/eco.rst`, picture `runs/routed_eco.png`).

Figures in this README come from the whole runs of the flow of commit
710db16 (frozen: `make signoff-quetta`; ECO: `make signoff-eco`) unless a row
names another run. Later commits change documents, records and the pending
list only.

Release 1.0 is not declared: `signoff run --release` has not been run.

RTL freeze: the RTL is frozen at commit a8eb8bd. After the freeze an RTL
change needs a reason from a report, a review or a failing test. Core
utilization at freeze, by `scripts/check_floorplan.tcl` on the placed chip
((standard cells without fill, decap and taps, plus macros) over the core), is
52.10%, on a core of 4,188.0 x 3,092.04 um (818 rows). The die is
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
| floorplan check on the final database | open: utilization 53.07% (frozen), 53.08% (ECO) |
| DC-balancing ECO: specification, review, patches, bench, ECO stage | closed; 30 of 31 sign-off checks pass |
| DC-balancing ECO: recorded run, hand-off views, release 1.0 | open |
| hand-off views (`make handoff`) | frozen chip built (pad list committed); ECO chip not built |

Size: the requirements estimate about 29,000 standard cells. The locked
`cells` limit of 58,000 is a bar against a synthesis that runs away, set at
twice the estimate, and the size check passes against it. Sign-off counted
31,695 synthesized cells (`synth_cells`, whole run of fb39894). The number of
orderings N was chosen at the first synthesis: N = 4 gave 28,964 cells in
all and N = 6 gave 31,636; N = 6 was taken because its count without buffers
and ties (29,470) matched the estimate. N stays at 6, since the RTL is frozen
and 6 is inside the accepted range.

## Targets and results

Frozen chip: the whole run of `make signoff-quetta` on the flow of 710db16,
unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| plane out | 1,920 cycles | 1,920 | bench, workload run |
| first word after load command | 8 cycles | 5 | bench, workload run |
| last word and strobe | 1,940 cycles | 1,925 | bench, workload run |
| synthesized cells (estimate 29,000; bar 58,000) | 58,000 | 31,695 (`synth_cells`) | whole run |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | whole run |
| coverage, lines and branches | 90% | 100%, 100% | whole run |
| core utilization at freeze | 52% | 52.10% placed; 53.07% final | check_floorplan.tcl at 422e0f1; whole run |
| die | 18,549,000 to 18,606,000 um2 | 4,889 x 3,800 um, 18,578,200 um2 | whole run |
| setup WNS, func, slow / typ / fast | 0 ns | +0.385 / +1.777 / +1.966 ns, TNS 0 | whole run |
| hold WNS, func, slow / typ / fast | 0 ns | +0.293 / +0.190 / +0.142 ns, TNS 0 | whole run |
| setup WNS, shift, slow / typ / fast | 0 ns | +8.970 / +9.838 / +10.313 ns, TNS 0 | whole run |
| hold WNS, shift, slow / typ / fast | 0 ns | +0.152 / +0.190 / +0.142 ns, TNS 0 | whole run |
| clock-pin slew, typ | 150 ps | 94.4 ps | whole run |
| slew, capacitance, fanout | Liberty and SDC | no pin over, listed pad pins aside | whole run |
| SRAM clock lead, slow | 0.8 to 1.2 ns | 0.908 to 1.055 ns, all 12 banks | make signoff-quetta, own check on sign-off's slow parasitics |
| panel bus at 45% and 55% duty | 0 ns | +0.799 setup (slow, 45%), +2.206 hold (slow, 55%) | make signoff-quetta, own check on the flow's extraction |
| static IR drop | 3% | 0.75% (8.96 mV) | whole run |
| power on the workload | | 57.8 mW (workload of 9.57 ms) | whole run |
| DRC | no marker | 0 (main deck with density; extra rules not run) | whole run |
| LVS | no mismatch | 0 | whole run |
| scan shift, routed netlist | every bit | 38,944 bits, 8 chains, pass | make signoff-quetta |
| four-state reset | no unknown | 0 unknown of 40 control outputs | make signoff-quetta |
| sign-off's peak memory | | 28.9 GB (largest process, -j 6), 59 minutes | whole run |
| CI time | 20 minutes | 19.2 minutes (10 passed, 0 failed) | clean clone of 95718d6 |

The kit's SRAM has its fast view characterized at -55 C, while the standard
cells' fast corner is at -40 C. Sign-off's fast corner (fast_1p32V_m40C)
reads the SRAM from that -55 C view, so fast-corner figures of the SRAM paths
(hold at the SRAM inputs, the read path from A_DOUT) rest on it.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the reference model and its agreement with the bench, the four-state reset
simulation, the flow through placement with its own checks and the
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
| `make eco` | two ECO rounds on sign-off's parasitics of the routed chip |
| `make chip` | final database, GDS, seal ring and density fill |
| `make flow-image-routed` | `runs/routed.png` from the final GDS |
| `make signoff` | `signoff-quetta`, then `signoff-eco` |
| `make signoff-quetta` | the whole sign-off run of the frozen chip and the own checks on it (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-source` | the patched copy of the sources under `build/eco` (`eco/rtl.patch`, `eco/bench.patch`, `eco/model.patch`) |
| `make eco-bench`, `eco-mutants`, `eco-coverage` | sign-off's function checks on the patched copy |
| `make eco-model` | the patched model's tests and its agreement with the last `make eco-bench` |
| `make eco-chip` | the DC-balancing ECO on the frozen chip's final database, to the sealed and filled GDS |
| `make signoff-eco` | the whole sign-off run of the ECO chip (`signoff/quetta_eco.toml`) and the own checks on it |
| `make handoff` | hand-off views of both chips under `build/handoff` |
| `make handoff-bad` | the hand-off's checks on bad inputs, where they must fail |

`build/` is where everything is built. It may be a link to a cache folder.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`),
Yosys with its built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Magic and Netgen, plus `make`, `jq`, `patch`, GNU `time` (for `make signoff`) and Python 3
from the distribution.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of meeting requests
- `doc/design_review.rst`: the design review table
- `doc/integration.rst`: board and start-up notes
- `doc/model.rst`: what the reference model covers
- `runs/runs.rst`: the table of flow runs, with a record of each
- `eco/README.rst`: the DC-balancing ECO's patches and how make applies them
- `runs/pad_list.csv`: the pad list, generated by `flow/pad_list.tcl`

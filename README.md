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

Release 1.1 is declared on the design files of commit 6a581c9. Both chips
were built from an empty build folder in a clean clone and passed
`signoff run --release`, with every own check passing in the same makes, and
`signoff/pending` is empty (`runs/rebuild.rst`).

Frozen chip: `make signoff-quetta SIGNOFF_ARGS=--release` at 74b75bd, from
an empty build folder, gave SIGNOFF PASS (29 checks, record included) and
passed the own scan shift, four-state reset, SRAM clock lead, floorplan and
duty cycle checks. The route ECO's lead trim now estimates every net that it
changes, which brought the clock lead of the rebuilt chip back into the band
(0.901 to 1.065 ns, against 0.773 ns on bank 10 in the rebuild at 877f2bd).

ECO chip (DC balancing, `eco/`, `flow/eco_patch.tcl`): built on that frozen
chip's final database in the same build folder, then `make signoff-eco
SIGNOFF_ARGS=--release` at 6a581c9: SIGNOFF PASS (30 checks, record included), with every own check passing. The ECO added 66 cells and removed, moved or resized none, 0.136% of the frozen standard cells against the 2% limit. Its bench carries the new E6 fields of `+test=dc_frames` (16 of 16 items). Records:
`runs/rebuild.rst`, `runs/eco.rst`.

Release 1.0 (`runs/release.rst`) was the pair of chips of the flow of 710db16
in the build folder, both SIGNOFF PASS with `--release`. Its records stay as
they were run.

Hand-off: `make handoff` built both chips' folders from the release 1.1
chips. The pad lists (`runs/pad_list.csv`, `runs/pad_list_eco.csv`) and the
worst port slack and IR drop of both (`runs/handoff_summary.csv`) are
committed.

Figures in this README come from the release 1.1 makes named in the target
table, and CI from a clean clone of 73ed4cb. `runs/signoff.csv` holds the
figures of the recorded runs of the release 1.0 chips (the frozen chip's
whole run of the flow of 710db16 in `runs/closure.rst`, and the ECO chip's
run with `--record` at 877f2bd). The release 1.1 runs' record check found
their main figures within 2% of it, so the file was not renewed. A rebuild from an empty build folder is
not bit-identical from global placement on. Three builds with the same
placement inputs gave placed databases that differ in bytes; for the two
that were compared, every instance's place, master and connections were
equal, and the routed chips differed in some tens of hold and antenna cells.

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
| `runs/signoff.csv` renewed for the release 1.1 chips (`--record`) | not run: it holds release 1.0's figures, which both release 1.1 record checks accepted within 2% |
| SRAM clock lead centred in its band | open, not a miss: bank 10 reads 0.901 ns with its only delay buffer on the tap's long wire; taking it off would add about 0.25 ns |
| interface specification, a `NEXT_COLOR` write in a field start's own cycle | open: the text allows the write to be lost or kept, and the ECO bench accepts both |
| bit-identical rebuilds | not reached: placed databases differ in bytes between builds, cause not traced |
| ECO bench time | over sign-off's 40 s note (about 50 s for 16 items), a note and not a miss |

Nothing fails in either release 1.1 make, so `signoff/pending` has no row.

Size: the requirements estimate about 29,000 standard cells. The locked
`cells` limit of 58,000 is a bar against a synthesis that runs away, set at
twice the estimate, and the size check passes against it. Sign-off counted
31,695 synthesized cells (`synth_cells`, whole run of fb39894). The number of
orderings N was chosen at the first synthesis: N = 4 gave 28,964 cells in
all and N = 6 gave 31,636; N = 6 was taken because its count without buffers
and ties (29,470) matched the estimate. N stays at 6, since the RTL is frozen
and 6 is inside the accepted range.

## Targets and results

The frozen column comes from `make signoff-quetta SIGNOFF_ARGS=--release` at
74b75bd and the ECO column from `make signoff-eco SIGNOFF_ARGS=--release` at
6a581c9, both in one clean clone whose build folder started empty.

| Target | Limit | Frozen | ECO | Run |
|---|---|---|---|---|
| plane out | 1,920 cycles | 1,920 | 1,920 | bench, workload run |
| first word after load command | 8 cycles | 5 | 5 | bench, workload run |
| last word and strobe | 1,940 cycles | 1,925 | 1,926 (bit set) | bench, workload run |
| synthesized cells (estimate 29,000; bar 58,000) | 58,000 | 31,695 | 31,744 | `synth_cells` |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | release runs |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | release runs |
| core utilization at freeze | 52% | 52.10% placed (53.07% final) | frozen placement (53.08% final) | check_floorplan.tcl in the release makes |
| die | 18,549,000 to 18,606,000 um2 | 18,578,200 um2 | 18,578,200 um2 | release runs |
| cells added, removed, moved (ECO) | 2% | | 66, 0, 0 (0.136%) | ECO release run |
| setup WNS, func, slow / typ / fast | 0 ns | +0.298 / +1.776 / +1.966 | +0.293 / +1.780 / +1.969 | release runs, TNS 0 |
| hold WNS, func, slow / typ / fast | 0 ns | +0.303 / +0.191 / +0.139 | +0.293 / +0.161 / +0.079 | release runs, TNS 0 |
| setup WNS, shift, slow / typ / fast | 0 ns | +8.964 / +9.834 / +10.312 | +8.964 / +9.834 / +10.312 | release runs, TNS 0 |
| hold WNS, shift, slow / typ / fast | 0 ns | +0.151 / +0.191 / +0.141 | +0.184 / +0.161 / +0.079 | release runs, TNS 0 |
| clock-pin slew, typ | 150 ps | 94.5 ps | 94.5 ps | release runs |
| slew, capacitance, fanout | Liberty and SDC | no pin over, listed pad pins aside | same | release runs |
| SRAM clock lead, slow | 0.8 to 1.2 ns | 0.901 to 1.065 ns | 0.901 to 1.064 ns | own check on sign-off's slow parasitics, release makes |
| panel bus at 45% and 55% duty | 0 ns | +0.798 setup, +2.207 hold (slow) | +0.803 setup, +2.186 hold (slow) | own check on the flow's extraction, release makes |
| static IR drop | 3% | 0.75% (8.96 mV) | 0.75% (8.97 mV) | release runs |
| power on the workload | | 57.7 mW (9.57 ms) | 57.8 mW | release runs |
| DRC | no marker | 0 (main deck with density; extra rules not run) | 0 | release runs |
| LVS | no mismatch | 0 | 0 | release runs |
| scan shift, routed netlist | every bit | 38,944 bits, 8 chains | 39,136 bits, 8 chains | release makes |
| four-state reset | no unknown | 0 unknown | 0 unknown (patched RTL) | release makes |
| sign-off's peak memory and time | | 28.2 GB, 65 min | 27.3 GB, 56 min | release runs, -j 6 |
| whole make from an empty build folder | | 3 h 7 min, flow at 6 threads | 23 min of ECO flow beside the frozen sign-off, then 65 min | release makes |
| CI time | 20 minutes | 22.5 minutes (11 passed, 0 failed) | | clean clone of 73ed4cb, empty build folder and home |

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
| `make eco` | four ECO rounds on sign-off's parasitics of the routed chip |
| `make chip` | final database, GDS, seal ring and density fill |
| `make flow-image-routed` | `runs/routed.png` from the final GDS |
| `make signoff` | `signoff-quetta`, then `signoff-eco`; `SIGNOFF_ARGS=--release` makes both release runs |
| `make signoff-quetta` | the whole sign-off run of the frozen chip and the own checks on it (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make eco-source` | the patched copy of the sources under `build/eco` (`eco/rtl.patch`, `eco/bench.patch`, `eco/model.patch`) |
| `make eco-bench`, `eco-mutants`, `eco-coverage` | sign-off's function checks on the patched copy |
| `make eco-model` | the patched model's tests and its agreement with the last `make eco-bench`, which must be newer than the patched sources |
| `make eco-chip` | the DC-balancing ECO on the frozen chip's final database, to the sealed and filled GDS |
| `make signoff-eco` | the whole sign-off run of the ECO chip (`signoff/quetta_eco.toml`) and the own checks on it |
| `make handoff` | hand-off views of both chips under `build/handoff` |
| `make handoff-bad` | the hand-off's checks on bad inputs, where they must fail |
| `make pad-list`, `make runs/handoff_summary.csv` | the committed pad lists and hand-off summary from the hand-off folders |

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
- `runs/release.rst`: the recorded and release runs of release 1.0
- `runs/rebuild.rst`: the clock lead fix and both chips of release 1.1 built from an empty build folder
- `runs/pad_list.csv`, `runs/pad_list_eco.csv`: the pad lists, generated by `flow/pad_list.tcl`
- `runs/handoff_summary.csv`: worst port slack and IR drop of both hand-offs, generated by `flow/handoff_summary.py`

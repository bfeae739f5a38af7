# Quetta-BPS

Quetta-BPS is the pulse-width bit-plane scheduler of a field-sequential LCoS
driver, built as a complete IHP SG13G2 chip with its pad ring. It receives
8-bit pixel codes from a host at up to 27 MHz, splits each code into twelve
display segments, keeps each segment's bit plane of a 320 x 192 field in its
own 2048x64 SRAM, and replays the planes to the panel over a 32-bit bus at
the 90 MHz core clock, in the order and for the durations that a per-color
slot table gives. The top module is `quetta_chip`: 73 pads, twelve
RM_IHPSG13_1P_2048x64_c2_bm_bist macros and 31,695 standard cells as
synthesized. The RTL is frozen at a8eb8bd. A DC-balancing change is built on
the signed-off chip as an ECO (`eco/`), with its own sign-off configuration.

<img src="runs/routed.png" width="480" alt="routed chip">

The routed chip of release 1.2, Metal2 to Metal5: the twelve SRAMs in four
columns and three rows, their bank slices in the channels under the pin
edges, the remapper between the columns and the south strip with the
sequencer, registers and panel unit above the 53-pad south row.

## Status

Release 1.2. Both chips were built from an empty build folder in a clean
clone of 1853cc5 (`make chip eco-chip`, flow at 6 threads). The clone was
then moved to 6583403, which changes only the testbench, documents and make
targets, and `make signoff-quetta SIGNOFF_ARGS=--release` and `make
signoff-eco SIGNOFF_ARGS=--release` signed both chips off there without
rebuilding a stage. Frozen chip: SIGNOFF PASS, 29 checks. ECO chip: SIGNOFF
PASS, 30 checks. Every own check passed in the same makes, and
`signoff/pending` is empty. A second clone of 1853cc5, built beside the
first, gave the same design at every stage and the same DEF, netlist and GDS
content for both chips (`runs/reproducible_build.rst`). `make handoff` made
both hand-off folders from the release chips, and the pad lists and
`runs/handoff_summary.csv` come from them. The commits after 6583403 change
only documents, reports and checks. Release records: `runs/release_1_2.rst`,
and for releases 1.0 and 1.1 and the recorded run, `runs/runs.rst`.

On a second machine, whose build folder was empty, `make chip eco-chip` at
ae7e455 (the stage inputs of 1853cc5) gave both chips again, and `make
signoff-quetta` and `make signoff-eco` with `SIGNOFF_ARGS=--record` at
e250dd8 gave SIGNOFF PASS with 29 and 30 checks, every own check passing and
every figure equal to the release runs'. `runs/signoff.csv` comes from those
two runs (`runs/recorded_run_1_2.rst`). The pad lists and hand-off summary of
that build equal the committed ones. `make extra-drc`'s two runs on the GDS
files of that build, started at db6d55a and ea5270f, passed sign-off's drc
check with the kit's extra rules on both chips (`runs/extra_drc.rst`).

| Closed | Run |
|---|---|
| specification, interface, design review, reference model; RTL frozen at a8eb8bd | earlier releases (`runs/runs.rst`) |
| testbench, mutants (27 of 30, 18 of 20 on both chips), coverage (100%), bench faults (STATUS read, dc_balance field 3) | release 1.2 runs |
| timing exceptions listed with their endpoints (15, 116) | specification, section Clocks; release 1.2 runs |
| both chips from an empty build folder with `--release`, every own check, hand-off views, pad lists | release 1.2 runs of 1853cc5 at 6583403 |
| builds that repeat in design and outputs | `runs/reproducible_build.rst`; the same figures from a build on a second machine (`runs/recorded_run_1_2.rst`) |
| `runs/signoff.csv` renewed from the release 1.2 chips | `--record` runs at e250dd8 of the build of ae7e455 |
| planned cells 29,000 in the locked limits, size bar 43,500 | sign-off's lock and size runs at ae7e455, and the `--record` runs |
| documents state the CUT and commit boundaries, OVERFLOW under a receiver reset in test mode, the cycle of a register access and of each error, and the completion after the last pixel | specification, interface specification and reference model at e250dd8; `make model` |
| the completion and pixel-error bounds after a host_clk edge bound the start of the cycle | specification at ea5270f |
| the kit's extra DRC rules, all 272, on both chips: 0 markers | `make extra-drc`'s two runs on the GDS files of the `--record` runs (`runs/extra_drc.rst`) |

`signoff/pending` has no row, since no check of either release run and no
own check fails. The open items below are runs not yet made or notes, not
misses of a sign-off check.

| Open item | State |
|---|---|
| FLW-0945 | the clock tree stage's line still prints the worst clock-pin slew from before its split buffers (0.730 ns in release 1.2); invalidating the timer's delays did not refresh it, a full timing update does, and it waits for the next flow change |
| a `NEXT_COLOR` write in a field start's own cycle | the interface specification gives two outcomes; the ECO bench accepts those and a third (the old color with `NEXT_COLOR` at the written value) for any write up to 60 cycles after the start pixel, since the pins do not show the core's start cycle (design review E6) |
| ECO bench time | 51.4 s in the ECO chip's release run and 60 s in its `--record` run beside other work (49 s in `make eco-bench`), over sign-off's 40 s note; the frozen bench takes 27.0 s |
| SRAM clock lead | bank 10 at 0.903 ns, 0.103 ns inside the 0.8 ns edge, with its only delay buffer on the tap's long wire |
| bit-identical databases | the same design in the same order at every stage, but 7 stage databases of each build differ in bytes outside the design, cause not traced |

## Targets and results

Figures of the release 1.2 runs (`runs/release_1_2.rst`): the chips built
at 1853cc5 and signed off at 6583403, unless the last column names another
run. The `--record` runs of the build of ae7e455, signed off at e250dd8
(`runs/recorded_run_1_2.rst`), gave the same figures, apart from sign-off's
time and peak memory (73 and 66 minutes, 28.9 and 29.6 GB) and the ECO bench
time.

| Target | Limit | Frozen | ECO | Run |
|---|---|---|---|---|
| plane out | 1,920 cycles | 1,920 | 1,920 | bench, workload run |
| first word after load command | 8 cycles | 5 | 5 | bench, workload run |
| last word and strobe | 1,940 cycles | 1,925 | 1,926 (bit set) | bench, workload run |
| synthesized cells, buffers and ties aside (planned 29,000; bar 1.5 times that) | 43,500 | 29,470 (31,695 in all) | 29,500 (31,744 in all) | sign-off's lock and size runs at ae7e455 |
| mutants caught, all and control | 85%, 70% | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | release runs |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | release runs |
| core utilization at freeze | 52% | 52.10% placed (53.06% final) | frozen placement (53.08% final) | `check_floorplan.tcl` |
| die | 18,549,000 to 18,606,000 um2 | 18,578,200 um2 | 18,578,200 um2 | release runs |
| cells added, removed, moved (ECO) | 2% | | 66, 0, 0 (0.136%) | ECO release run |
| setup WNS, func, slow / typ / fast | 0 ns | +0.347 / +1.780 / +1.968 | +0.342 / +1.771 / +1.963 | release runs, TNS 0 |
| hold WNS, func, slow / typ / fast | 0 ns | +0.293 / +0.190 / +0.138 | +0.292 / +0.163 / +0.079 | release runs, TNS 0 |
| setup WNS, shift, slow / typ / fast | 0 ns | +8.956 / +9.830 / +10.309 | +8.956 / +9.830 / +10.309 | release runs, TNS 0 |
| hold WNS, shift, slow / typ / fast | 0 ns | +0.144 / +0.190 / +0.138 | +0.162 / +0.163 / +0.079 | release runs, TNS 0 |
| clock-pin slew, typ | 150 ps | 94.1 ps | 94.1 ps | release runs |
| slew, capacitance, fanout | Liberty and SDC | no pin over (listed pad pins are held to their tables' range) | no pin over | release runs |
| SRAM clock lead, slow | 0.8 to 1.2 ns | 0.903 to 1.066 ns | 0.903 to 1.066 ns | own check on sign-off's slow parasitics |
| panel bus at 45% and 55% duty, slow | 0 ns | +0.804 setup, +2.190 hold | +0.791 setup, +2.183 hold | own check on the flow's extraction |
| static IR drop | 3% | 0.75% (8.96 mV) | 0.75% (8.97 mV) | release runs |
| power on the workload, typ | | 57.75 mW (9.57 ms) | 57.80 mW | release runs |
| DRC | no marker | 0 | 0 | release runs (main deck with density); the kit's extra rules too, 0 markers, on the GDS files of the `--record` runs (`runs/extra_drc.rst`) |
| LVS | no mismatch | 0 | 0 | release runs |
| antennas | no violation | 0 nets | 0 nets | release runs (pad inputs without LEF values are not checked) |
| scan shift, routed netlist | every bit | 38,944 bits, 8 chains | 39,136 bits, 8 chains | release makes |
| four-state reset | no unknown | 0 unknown | 0 unknown (patched RTL) | release makes |
| timing exceptions | a reason each | 15 exceptions, 116 excepted endpoints | 15 exceptions, 116 excepted endpoints | release runs; listed in the specification, section Clocks |
| sign-off time and peak memory, -j 6 | | 62 min, 28.8 GB | 52 min, 29.8 GB | release runs |
| whole build from an empty build folder | | 1 h 53 min to the sealed GDS at 6 threads, beside a second build | ECO flow 28 min after the frozen chip | release 1.2 build |
| CI time | 20 minutes | 22.7 minutes (1,362 s, 11 passed, 0 failed), over the aim | | clean clone of 6980149, empty build folder and home, nothing else running; the same tests took 28.4 minutes at 9e04197, alone, and 17.0 minutes at f04b396, so the machine's speed varies |

The kit's SRAM has its fast view characterized at -55 C, while the standard
cells' fast corner is at -40 C. Sign-off's fast corner (fast_1p32V_m40C)
reads the SRAM from that -55 C view, so fast-corner figures of the SRAM
paths rest on it. Power figures rest on the kit's typical Liberty only and
are estimates; the SRAMs' share is discussed in `runs/release_1_2.rst`.

## Build and test

The test command, which CI runs on every landing through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks with the
reference model's agreement, the model itself, the four-state reset
simulation and its fault case, the ECO's bench and model on its patched
copy, the flow through placement with its own checks, their fault cases and
sign-off's early check, and the scan shift simulation with its fault case,
and prints `N passed, N failed`.

`make signoff` builds both chips from the sources to their sealed and filled
GDS and signs each off with its own checks, in about four hours at 6
threads. `SIGNOFF_ARGS=--release` makes the release runs and
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, in runs of their own.

| Target | What it does |
|---|---|
| `make bench`, `make mutants`, `make coverage` | sign-off's function checks of the frozen design |
| `make model` | the reference model on `tests/cases/` |
| `make place`, `make route`, `make chip` | the flow to placement, to routing, to the sealed and filled GDS (`build/flow`) |
| `make eco-chip` | the DC-balancing ECO on the frozen chip's final database |
| `make signoff-quetta`, `make signoff-eco` | one chip's sign-off run and its own checks |
| `make flow-ci`, `make flow-faults` | the flow as in CI, and each own check on a faulty copy |
| `make xcheck`, `make scan-sim` | four-state reset simulation, gate-level scan shift |
| `make eco-source`, `eco-bench`, `eco-model`, `eco-mutants`, `eco-coverage` | the ECO's patched copy and its function checks |
| `make handoff`, `make pad-list` | hand-off views of both chips under `build/handoff`, and the committed pad lists |
| `make compare-builds OTHER=folder` | each stage against another build of the same commit (`FLOW_VARIANT=eco` for the ECO chip) |
| `make extra-drc` | sign-off's drc with the kit's extra rules on both chips, about 3 hours a chip and 7 GB for its largest part; run it with no flow, sign-off or CI run beside it |
| `make report-limits`, `make power-groups` | worst core slew, load and fanout; register power by clock gating |

`build/` may be a link to a cache folder. The project needs `signoff` (only
its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with the IHP
SG13G2 platform (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`), Yosys with
its slang front end, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Magic and Netgen, and `make`, `jq`, `patch`, GNU `time`, `setarch` and
Python 3 from the distribution.

## Documents

- `doc/spec.rst`: the specification, with clocking, timing exceptions, floorplan and budgets
- `doc/interface.rst`: ports, registers and the outcome of meeting requests
- `doc/design_review.rst`: the design review table
- `doc/integration.rst`: integration notes
- `doc/model.rst`: the reference model, the testbench's checks and the mutants no test can show
- `eco/README.rst`: the DC-balancing ECO's patches
- `runs/runs.rst`: the table of runs with a record of each, among them `runs/release_1_2.rst`, `runs/recorded_run_1_2.rst`, `runs/reproducible_build.rst` and `runs/extra_drc.rst`
- `runs/pad_list.csv`, `runs/pad_list_eco.csv`, `runs/handoff_summary.csv`: generated by `flow/pad_list.tcl` and `flow/handoff_summary.py` from the release 1.2 hand-off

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

Not signed off. The whole sign-off run (`make signoff`) has been made on the
routed chip of commit fb39894, built from an empty build folder, and every
miss stands in `signoff/pending` with its figure. The record is
`runs/second_pass.rst`. Later commits change documents, the pending list and
one crossing entry of `signoff/quetta.toml`, not the flow.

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
| clock trees, routing, route ECO | done; clock-pin slew on 4 pins open |
| timing, both modes, every corner | closed: no negative slack |
| GDS with seal ring and fill, DRC | done; 800 um window density open on 10 windows |
| LVS | closed: every pin, port and device matches |
| electrical limits | open: 1 slew and 60 capacitance misses |
| DC-balancing ECO | open |

Size: the requirements estimate about 29,000 standard cells. The locked
`cells` limit of 58,000 is a bar against a synthesis that runs away, set at
twice the estimate, and the size check passes against it. Sign-off counted
31,695 synthesized cells (`synth_cells`, whole run of fb39894). The number of
orderings N was chosen at the first synthesis: N = 4 gave 28,964 cells in
all and N = 6 gave 31,636; N = 6 was taken because its count without buffers
and ties (29,470) matched the estimate. N stays at 6, since the RTL is frozen
and 6 is inside the accepted range.

## Targets and results

Figures from the whole sign-off run of fb39894 unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| plane out | 1,920 cycles | 1,920 | bench, workload run |
| first word after load command | 8 cycles | 5 | bench, workload run |
| last word and strobe | 1,940 cycles | 1,925 | bench, workload run |
| synthesized cells (estimate 29,000; bar 58,000) | 58,000 | 31,695 (`synth_cells`) | whole run |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | whole run |
| coverage, lines and branches | 90% | 100%, 100% | whole run |
| core utilization at freeze | 52% | 52.10% placed | check_floorplan.tcl at 422e0f1 |
| die | | 4,889 x 3,800 um, 18.58 mm2 | |
| setup WNS, func, slow / typ / fast | 0 ns | +0.942 / +1.551 / +1.812 ns, TNS 0 | whole run |
| hold WNS, func, slow / typ / fast | 0 ns | +0.166 / +0.091 / +0.036 ns, TNS 0 | whole run |
| setup WNS, shift, slow / typ / fast | 0 ns | +8.970 / +9.838 / +10.313 ns, TNS 0 | whole run |
| hold WNS, shift, slow / typ / fast | 0 ns | +0.166 / +0.091 / +0.036 ns, TNS 0 | whole run |
| SRAM clock lead, slow | 0.8 to 1.2 ns | 0.865 to 1.078 ns, all 12 banks | make signoff, own check on sign-off's slow parasitics |
| panel bus at 45% and 55% duty | 0 ns | +0.477 setup (slow, 45%), +2.421 hold (slow, 55%) | make signoff, own check on the flow's extraction |
| static 0.75% (8.9 mV) drop | 3% | 0.75% (8.9 mV) | whole run |
| power on the workload | | 57.6 mW (workload of 9.57 ms) | whole run |
| DRC | no marker | 10 markers, all 800 um window density (Activ 3, Metal2 3, Metal3 2, Metal4 1, Metal5 1); no other rule | whole run |
| LVS | no mismatch | 0 | whole run |
| scan shift, routed netlist | every bit | 38,944 bits, 8 chains, pass | make signoff |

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
sign-off's early check on the placed database, and the scan shift
simulation, then prints `N passed, N failed`.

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
| `make signoff` | the whole sign-off run and the own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`build/` is where everything is built. It may be a link to a cache folder.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts
with the IHP SG13G2 platform (`FLOW_HOME`), the IHP SG13G2 kit (`PDK_ROOT`),
Yosys with its built-in slang front end, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Magic and Netgen, plus `make`, `jq` and Python 3 from the
distribution.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of meeting requests
- `doc/design_review.rst`: the design review table
- `doc/integration.rst`: board and start-up notes
- `doc/model.rst`: what the reference model covers
- `runs/runs.rst`: the table of flow runs, with a record of each

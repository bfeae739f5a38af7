Second pass: gated scan inputs, shift repair, route ECO and the whole sign-off run
=================================================================================

The chip was rebuilt from an empty build folder with the flow of commit
422e0f1 up to detailed routing, the route ECO of commit 55bde0e, and the fill
of commit fb39894 (``make chip``, then ``make signoff``). The RTL is that of
a8eb8bd, unchanged since the first pass. The flow ran at six threads to
detailed placement and eight after it.

Changes against the first pass
------------------------------

- Each scan input reaches its chain head through an ``sg13g2_and2_1`` with
  scan_en (``flow/scan_stitch.tcl``), so func mode's case analysis removes
  host_code from every scan data pin.
- shift.sdc holds rst_n high, since the tester changes it only with the
  clocks stopped, and bounds only the crossings between the two domains'
  registers. A tester input timed on one clock into a register of the other
  is an ordinary path of the 40 ns cycle.
- A stage after the tree (``flow/shift_hold.tcl``) repairs shift hold on the
  tester inputs.
- Each SRAM clock pin takes its clock through a tap buffer at the chosen tree
  net's driver, and the pins are hung again in up to three passes.
- Port pins lie on the pad cells' Metal5 pad-pin shapes, not on the bond pads.
- A route ECO in two rounds (``flow/route_eco.tcl``) repairs hold, slew and
  capacitance and sets the SRAM clock lead on sign-off's extracted
  parasitics.
- The chip GDS gets the project's own tiled density fill
  (``flow/density_fill.py``).

Placement
---------

``make place`` report by class (slow, func, placement parasitics, ideal
clocks). The chain heads' scan data paths, -21 ns in the first pass, are gone::

    sram_read         0.972  u_core/gen_bank[4].u_slice/u_sram/u_macro/A_DOUT[57] -> u_core/gen_bank[4].u_slice/capture[57]$_DFF_P_/D
    sram_inputs       8.853
    or_tree           4.524
    remapper          4.382
    sequencer         1.798  u_core/gen_bank[11].u_slice/u_controller/word_last$_DFF_PN0_/Q -> u_core/u_sequencer/load_start[4]$_DFF_PN0_/D
    spi               4.273
    host_bus          5.545  host_code[5] -> u_core/u_receiver/input_code[5]$_DFF_PN0_/D
    panel_bus        -2.898  u_core/u_panel/data_out[1]$_DFF_PN0_/Q -> panel_data[1]

The panel bus figure is the ideal-clock artifact of the earlier records.
``scripts/check_floorplan.tcl``::

    utilization 52.10% (cells 846695 um2, macros 5899603 um2, core 12949464 um2); 52% needs a core 3098 um tall
    FLOORPLAN CHECK PASS

Chains: 110 flip-flops on host_clk, 1,215 or 1,216 on each of the seven
core_clk chains, 8 scan input gates.

Clock tree and shift hold
-------------------------

The first attempt hung the SRAM clock pins straight on tree nets. Each pin
then slowed the pins hung earlier on the same nets, and the second pass found
banks 0.6 to 0.9 ns off their targets. With a tap buffer in front of each pin
the second pass found them 0.10 to 0.15 ns off. The func repair on the built
tree left setup at +0.027 ns (spi_miso, against a 0.05 ns margin) and added
2,458 hold buffers.

The shift-mode hold stage::

    shift hold before repair: worst slack min -1.861
    u_core/u_sequencer/led_remaining[12]$_DFFE_PN0P_/SCD   -1.86   (chain head)
    u_core/u_spi/u_sync_sclk/first$_DFF_PN0_/D               -1.41
    shift hold after repair: worst slack min 0.080

Global and detailed routing
---------------------------

Global routing had no overflow (Metal2 15.2%, Metal3 11.9%, Metal4 4.6%,
Metal5 4.2% of capacity), added 399 hold buffers and removed 278 antenna
violations in three rounds. Detailed routing ended with no violation in
14.5 minutes: 3,622,473 um of wire and 318,010 vias.

Route ECO
---------

Sign-off's extraction of the routed database showed five banks outside the
0.8 to 1.2 ns lead window that the estimates of the tree stage had passed.
Placement parasitics use the platform's clock wire at 2.49 ohm/um, while the
router took the long tap nets onto Metal4 and Metal5 at about 0.65 ohm/um::

    u_core/gen_bank[8].u_slice/u_sram/u_macro            1.937     4.006     2.069     1.740
    FAIL u_core/gen_bank[8].u_slice/u_sram/u_macro leads its launching registers by 2.069 ns, outside 0.8 to 1.2
    FAIL u_core/gen_bank[1].u_slice/u_sram/u_macro leads its launching registers by 0.721 ns, outside 0.8 to 1.2

The ECO also found 97 tap and delay buffers without a load. The tree stage's
re-hanging matches buffer names without their hierarchical prefix, so it
left the buffers of its failed attempts in place. The ECO removes them.

.. list-table::
   :header-rows: 1

   * - Round
     - Hold before (ns, flow SDC)
     - Hold buffers
     - Slew / cap / fanout repairs
     - Cells changed
     - Nets routed again
   * - 1 (on the routed chip)
     - -0.161
     - 19
     - 22 / 101 / 5
     - 61
     - 138
   * - 2 (on round 1)
     - +0.035
     - 2
     - 8 / 98 / 0
     - 7
     - 22

Round 1 estimated its new delay-buffer nets without wire and overshot
(bank 8 read 0.35 ns of lead after it). Round 2, on a fresh extraction, put
every bank between 0.91 and 1.09 ns on its own estimates. On the final
database with the flow's nominal extraction::

    CLOCK LEAD PASS   (0.824 to 1.031 ns over the twelve banks)

Fill
----

``make chip`` took about five minutes. The fill's own count, of the die::

    Activ      36.50%   GatPoly   15.69%   Metal1   46.36%   Metal2   40.11%   Metal3   43.52%
    Metal4     48.70%   Metal5    45.20%   TopMetal1 48.87%  TopMetal2 42.71%

The whole sign-off run
----------------------

``make signoff FLOW_THREADS=4 SIGNOFF_ARGS=--record`` (which exits 1 on the
verdict below) ran
``signoff run signoff/quetta.toml`` with every check, both modes and all
three corners, in 82 minutes. A first attempt at ``-j 10`` was stopped by the
kernel's out-of-memory killer after 26 minutes, with sign-off's own process
at 30 GB while the decks ran beside it. At ``-j 4`` it stayed at 27 GB.

Verdict: SIGNOFF FAIL. Passed: lock, design, size, structure, equiv, rtl,
bench, coverage, mutants, gatesim, placement, macros, grid, antenna, power,
ir, parasitics, corners, sdc, exceptions, goals. Open (every miss on the
pending list): drc, clocks, electrical. Failed: slack, constrained, routing
and lvs, each only because a pending row of the first pass no longer had a
miss under it::

    fail pending/setup/func/*: nothing fails under the pending row quetta:slack:setup/func/*: remove the row
    fail pending/top_layer: nothing fails under the pending row quetta:routing:top_layer: remove the row
    fail pending/*: nothing fails under the pending row quetta:lvs: remove the row

and crossings, because the shift-mode entry of the configuration named
nothing that the check searches (it searches func only)::

    fail other/host_code: rst_n, u_core.u_receiver.host_running: matches no crossing that an earlier entry has not taken

The stale rows were removed and the entry was taken out afterwards; the
crossings check was then run alone (see below). Not applicable: frozen,
rebuilt, levels, faults, record (the run wrote runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.942
     - +0.166
   * - func
     - typ
     - +1.551
     - +0.091
   * - func
     - fast
     - +1.812
     - +0.036
   * - shift
     - slow
     - +8.970
     - +0.166
   * - shift
     - typ
     - +9.838
     - +0.091
   * - shift
     - fast
     - +10.313
     - +0.036

No endpoint fails, so TNS is 0 in every mode and corner. Other figures:
IR drop 0.75% (8.9 mV, limit 3%), power 57.6 mW on the 9.57 ms workload,
router violations 0, 47,327 placed cells with 951,422 um2 of cell area,
utilization 52.9% after the tree and repairs, wire 3.63 m, core_clk latency
3.83 ns, port skew 0.53 ns, coverage 100% of lines and branches, mutants
26 of 30 and 18 of 20.

The misses::

    electrical slew/func/slow_1p08V_125C: 1 pins over; worst u_core/gen_bank[0].u_slice/u_sram/u_macro/A_MEN 0.6025 ns (at most 0.5952)
    electrical capacitance/func/slow_1p08V_125C: 60 pins over; worst u_core/u_panel/place15589/X 358.7 fF (at most 300)
    clocks slew/func/typ_1p20V_25C: 278.49 ps (at most 150), u_core/gen_bank[10].u_slice/u_packer/write_pending$_DFFE_PN0P_/CLK; 4 of 8617 pins over
    drc rule/AFil.g2: 3 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00' at (1200.00, 800.00), (1600.00, 800.00), (3600.00, 800.00)
    drc rule/M2Fil.h: 3, M3Fil.h: 2, M4Fil.h: 1, M5Fil.h: 1, at (2400.00, 800.00) and beside it

LVS passed: every pin, port and device of the extracted GDS matched the
database, with the kit's SRAM, pad, corner, filler and bond pad cells as
black boxes. Every other rule of the kit's main DRC deck passed; the extra
rules were left out (``extra_rules = false``, as at a release of this size).

Diagnosis
---------

- The window density misses lie in the south strip, where the logic is
  densest and the fill's spacing to drawn shapes leaves little room in the
  800 um windows. The fill was judged on its whole-die figures and not yet on
  windows.
- The capacitance misses are on placement buffers of the panel unit and the
  south strip driving long nets. The route ECO's ``repair_design`` reported
  about 100 of them in each round and inserted only 8 and 1 buffers.
- The four slow clock pins are the packer's write_pending registers in
  bank 10, behind a capture clock gate.


The project's own checks in the same ``make signoff``::

    SCAN SIM PASS        38,944 bits through the 8 chains of the routed netlist, 309 s
    XCHECK PASS          448 cycles, 40 control outputs, 0 unknown after reset
    CLOCK LEAD PASS      0.865 to 1.078 ns over the twelve banks, sign-off's slow parasitics
    FLOORPLAN CHECK PASS utilization 52.91% after the tree and repairs
    DUTY CYCLE PASS      worst setup +0.477 ns (slow, 45% high), worst hold +2.421 ns (slow, 55% high)

The crossings check, run alone with the shift entry taken out
(``signoff run --only crossings``, commit 54ca448)::

    PASS  crossings    6 of 6 items passed, 52 s

What was not run or stays open
------------------------------

- DRC window density (10 markers), the 4 slow clock pins, and the slew and
  capacitance misses, each in the pending list.
- The tree stage's re-hanging leaves unloaded tap buffers, which only the
  route ECO removes; its name match in ``flow/clock_repair.tcl`` is not yet
  fixed, since that would change the tree of this run.
- The lead targets of the tree stage rest on placement parasitics, which put
  long clock wires at the platform's 2.49 ohm/um; the route ECO sets the lead
  on extracted parasitics instead.
- ``signoff run --release`` was not run. The kit's extra DRC rules were not
  run.
- The flow repairs hold and electrical limits with the flow's SDC, in which
  scan_en and test_mode are free; sign-off judges each mode with them held.


Recorded whole run from an empty build folder
=============================================

Both chips were built from an empty build folder in a clean clone of
34607e6, signed off with ``--record``, and ``runs/signoff.csv`` was renewed
from those two runs. The design files, flow and constraints of 34607e6 are
those of release 1.1 (74b75bd for the flow, 6a581c9 for the ECO bench);
34607e6 changed only documents after them.

What was run
------------

1. ``make signoff SIGNOFF_ARGS="--record --release"`` in the clone, with the
   build folder empty (02:29 to 04:50 UTC, 25 December 2026, flow at 6
   threads). The flow rebuilt the frozen chip to its sealed and filled GDS
   (synthesis 02:30, placement 02:36, clock trees 02:50, routing and the four
   route ECO rounds to 04:00, GDS 04:09) and, in the ECO target, the ECO chip
   on that chip's final database (04:19 to 04:42). Sign-off then refused the
   two flags together, for both chips::

       SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   so no sign-off run was made in this make, and its clock lead checks failed
   for want of sign-off's parasitics. Its scan shift, four-state reset,
   floorplan and duty-cycle checks passed on both chips. ``flow/flow.mk`` now
   stops at once when ``SIGNOFF_ARGS`` holds both flags.
2. ``make signoff-quetta SIGNOFF_ARGS=--record`` in the same folder (04:22 to
   05:25). It found the frozen chip up to date, ran the whole sign-off run and
   the own checks.
3. ``make signoff-eco SIGNOFF_ARGS=--record`` in the same folder, once the
   frozen chip's sign-off had ended (05:18 to 06:21). It found the ECO
   chip up to date, ran its whole sign-off run and the own checks.

Steps 2 and 3 rebuilt nothing: each stage's key, the digest of its inputs,
was unchanged. The release runs of release 1.1 (``runs/rebuild.rst``) stay
the ``--release`` evidence; these two runs are the recorded ones.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO chip
   * - verdict
     - SIGNOFF PASS, 29 checks (frozen, rebuilt, levels, faults and record not applicable)
     - SIGNOFF PASS, 30 checks (rebuilt, levels, faults and record not applicable)
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.297 / +1.776 / +1.966
     - +0.293 / +1.767 / +1.960
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.295 / +0.196 / +0.145
     - +0.294 / +0.161 / +0.080
   * - setup WNS, shift, slow / typ / fast (ns)
     - +8.964 / +9.834 / +10.311
     - +8.964 / +9.834 / +10.311
   * - hold WNS, shift, slow / typ / fast (ns)
     - +0.156 / +0.196 / +0.145
     - +0.179 / +0.161 / +0.080
   * - TNS
     - 0 in both modes at every corner (no negative slack)
     - 0 in both modes at every corner (no negative slack)
   * - clock-pin slew, typ
     - 94.1 ps of 150 ps (8,617 pins)
     - 94.1 ps of 150 ps (8,624 pins)
   * - slew, capacitance, fanout
     - 0 pins over, every mode and corner
     - 0 pins over, every mode and corner
   * - static IR drop
     - VDD 0.746% (8.96 mV), VSS 0.611% (7.33 mV)
     - VDD 0.748% (8.97 mV), VSS 0.612% (7.34 mV)
   * - power on the workload (typ)
     - 57.74 mW
     - 57.79 mW
   * - DRC (main deck with density, 591 rules)
     - 0 markers
     - 0 markers
   * - LVS
     - clean
     - clean
   * - router
     - 0 violations, 0 opens of 48,984 nets, 0 shorts
     - 0 violations, 0 opens of 49,050 nets, 0 shorts
   * - synthesized cells (``synth_cells``)
     - 31,695
     - 31,744
   * - cell area, wire length
     - 972,137 um2, 3,648,543 um, 323,511 vias
     - 973,500 um2, 3,670,759 um, 324,388 vias
   * - ECO cells added, removed, moved
     -
     - 66 added, 0 removed, 0 resized, 0 moved (0.136% against 2%); 222 nets rerouted
   * - sign-off's time and peak memory, -j 6
     - 51 min 55 s, 28.5 GB
     - 54 min 1 s, 29.2 GB
   * - scan shift, routed netlist
     - 38,944 bits compared, 8 chains: pass
     - 39,136 bits compared, 8 chains: pass
   * - four-state reset
     - 0 unknown: pass
     - 0 unknown (patched RTL): pass
   * - SRAM clock lead, slow, on sign-off's parasitics
     - 0.893 (bank 10) to 1.086 ns (bank 9): pass
     - 0.893 (bank 10) to 1.086 ns (bank 9): pass
   * - panel bus at 45% and 55% duty (slow)
     - +0.798 setup, +2.202 hold: pass
     - +0.785 setup, +2.195 hold: pass
   * - core utilization
     - 52.10% placed, 53.07% final: pass
     - 52.10% placed (frozen placement), 53.08% final: pass

The record's figures (``runs/signoff.csv``): against release 1.0's record,
the frozen chip's setup slack moved from 0.385 to 0.297 ns, its hold slack
from 0.142 to 0.145 ns, its power from 57.76 to 57.74 mW and its cell area
from 972,613 to 972,137 um2. The ECO chip's setup slack moved from 0.384 to 0.293 ns, its hold slack from 0.074 to 0.080 ns, its power from 57.81 to 57.79 mW and its cell area from 973,964 to 973,500 um2. Every figure moved less than the record check's 2% (for a slack, 2% of the 11.111 ns period, 0.222 ns), as the release 1.1 record checks had found; release 1.0's chips were of the flow of 710db16, and the cause of the 90 ps of setup slack was not traced.

Against the release 1.1 build of the same flow, the frozen chip's func setup
slack differs by 1 ps, its hold slack by up to 8 ps, and the SRAM clock lead
spans 0.893 to 1.086 ns against 0.901 to 1.065 ns. The same band, 0.893 to
1.086 ns, was read on the 877f2bd rebuild run again from the route ECO with
the lead fix. Builds from an empty folder are not bit-identical from global
placement on (``runs/rebuild.rst``), so such differences are expected.

Strict antenna check
--------------------

``make antenna`` (``flow/antenna.mk``) runs a stricter copy of the kit's
antenna deck on each chip's sealed and filled GDS: the copy looks for the
protecting diffusion on each layer's partial net, not on the whole net.
Sign-off's antenna check reads the flow's own antenna model and notes that
the inputs of the output pads and bond pads have no antenna values in their
LEF; this check reads the drawn layout, pad cells included. On the GDS of
this run, by ``make check-antenna`` with ``ANTENNA_GDS`` set to each chip:

.. list-table::
   :header-rows: 1

   * - Chip
     - Markers
     - Rule categories read
     - Time, peak memory
   * - frozen
     - 0
     - 31
     - 18 min 39 s, 4.3 GB
   * - ECO
     - 0
     - 31
     - 19 min 15 s, 4.2 GB

The release 1.1 chips gave 0 markers too (18 min 20 s and 17 min 49 s).
``make antenna-bad``, in CI, shows the check failing on an inverter with a
0.5 x 400 um Metal2 strip on its input (12 markers, Ant.b on Metal2 and up),
on a wrong top cell and on a broken report, and passing the same inverter
with a 1 um2 stub.

Worst core pins
---------------

Sign-off's electrical check passes every pin; it names the worst load only
for the board-facing pad pins (10 pF, held to their tables' 30 pF). ``make
report-limits`` (``flow/report_limits.tcl``) reads the frozen chip's final
database with sign-off's slow parasitics of this run, takes the board loads
off and disables timing through the pad cells, so that the worst core pin
shows. It is a report, and sign-off stays the judge::

    max slew
    core_clk                                1.2000    0.7127    0.4873 (MET)
    max fanout
    clkbuf_4_1__f_host_clk_core/X             8      8      0 (MET)
    max capacitance
    u_core/u_panel/place15730/X             0.3000    0.2865    0.0135 (MET)

On the ECO chip, with its own slow parasitics, the same three pins are the worst, with the same figures (``build/limits/run3_quetta_eco.rpt`` of ``make report-limits``).

Own check excerpts, frozen chip
-------------------------------

::

    4 patterns of 1217 bits, 6084 shift cycles, test_mode 1, seed 1
    38944 bits compared, receiver reset bit toggled 2469 times
    SCAN SIM PASS
    XCHECK PASS
    u_core/gen_bank[10].u_slice/u_sram/u_macro           2.634     3.527     0.893     0.623
    u_core/gen_bank[9].u_slice/u_sram/u_macro            2.932     4.019     1.086     0.371
    CLOCK LEAD PASS
    utilization 52.10% at the placed stage (cells 846695 um2, macros 5899603 um2, core 12949464 um2); 52% needs a core 3098 um tall
    FLOORPLAN CHECK PASS
    utilization 53.07% at the final stage (cells 972137 um2, macros 5899603 um2, core 12949464 um2); 52% needs a core 3155 um tall
    FLOORPLAN CHECK PASS
    slow   0.45        0.798      3.313
    slow   0.55        1.909      2.202
    DUTY CYCLE PASS

Sign-off's slowest checks in the frozen run: drc 3,085 s, lvs 2,964 s,
mutants 2,395 s, rtl 2,000 s, ir 1,417 s; they run side by side at -j 6.
The layout picture ``runs/routed.png`` is this run's frozen chip and
``runs/routed_eco.png`` its ECO chip, both drawn by ``make runs/routed.png``
and ``make runs/routed_eco.png`` in the clone from its final GDS.

After the run, acc4acb gave each chip's clock lead log and duty-cycle folder
a name of its own (the ECO chip's checks had overwritten the frozen chip's
log; the make output kept both). ``make check-clock-lead`` and ``make
check-duty-cycle`` with the new paths on the recorded ECO chip passed again,
0.893 to 1.086 ns of lead.

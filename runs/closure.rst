Closure: filler mix, far clock sinks, repair margins and a shift-mode ECO round
===============================================================================

The second pass left three checks open at sign-off: drc (ten 800 um window
density markers), clocks (278 ps on four register clock pins at typ) and
electrical (60 capacitance and one slew miss). This pass fixed each at its
cause in the flow and reran the chip from the clock tree stage on. Synthesis,
floorplan and placement were taken from the build folder, where their content
keys were unchanged since the RTL freeze (a8eb8bd). The flow ran at six
threads.

Changes
-------

- Filler cells: ``FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2
  sg13g2_fill_1`` (``flow/config.mk``), and the reworked density fill of
  ``flow/density_fill.py``.
- Tree stage (``flow/clock_repair.tcl``): far sinks of tree nets buffered, lead
  buffers matched with their hierarchical prefix, an overshooting delay buffer
  taken off, unloaded lead buffers counted.
- Clock wire estimate on Metal4 and Metal5 (``flow/clock_root.tcl``,
  ``flow/shift_hold.tcl``).
- Repair at global route with ``CAP_MARGIN = 40`` and ``SLEW_MARGIN = 20``
  (``flow/flow.mk``).
- Route ECO (``flow/route_eco.tcl``): drivers over their limits on the
  extracted parasitics are sized up before ``repair_design``, and a third
  round repairs shift-mode hold.

Window density
--------------

The Activ misses were in core rows covered only by ``sg13g2_fill_1`` and
``_2``, where the fill's keep-out around cell outlines leaves no room for an
Activ square. The metal misses came from gaps that the tiled fill left at tile
borders and beside drawn metal. With the wider fillers, the row gaps take
Activ fill, and the fill now drops squares that come too close across passes
and fills the metal left between tiles. ``signoff run --only drc`` on a trial
GDS (the final database of fb39894 with the new fillers and fill) passed the
deck with its density rules (591 rules, 2,433 s). The fill's own figures on
this pass's chip, of the whole die::

    Activ      38.67%   GatPoly   19.37%   Metal1   46.36%   Metal2   45.75%   Metal3   47.82%
    Metal4     52.13%   Metal5    48.90%   TopMetal1 48.87%  TopMetal2 42.71%

The streamed GDS has 924,181 instances in its top cell, against 1,761,875 in
the second pass.

Clock-pin slew
--------------

The four slow pins were not behind a clock gate's missing tree, as the second
pass assumed. Each sat on a tree net of level 7 whose driver the builder had
placed below an SRAM row, with sinks 950 um away across it and no repeater
(sign-off's typ parasitics of the second pass)::

    u_core/gen_bank[10].u_slice/u_packer/write_pending$_DFFE_PN0P_/CLK slew 0.278 net clknet_7_90_0_core_clk_core_regs driver clkbuf_7_90_0_core_clk_core_regs/X (sg13g2_buf_8) fanout 7
      clkbuf_7_90_0_core_clk_core_regs/X   (3063.9, 1808.8)
      write_pending/CLK                    (3099.8, 2754.0)

After the tree is built, every tree net with a register or clock-gate pin
over 0.2 ns of estimated slew at the slow corner has its sinks beyond 300 um
grouped (200 um) and buffered with an ``sg13g2_buf_8`` at the group's centre.
Gated and free nets are treated alike. The tree stage buffered 14 groups on
six nets: four on a leaf net of the tree that clocks the clock gates, and ten on five
level-7 nets of the register tree, including the one above. An estimate on the stage's database
afterwards found no register clock pin over 120 ps at typ. Note that the
stage's own log line FLW-0945 printed the pre-split worst slew (0.730 ns),
since the timer had not been updated; the figure is not used.

Capacitance and slew
--------------------

Placement estimates read long nets low. On the final database of fb39894,
sign-off's slow extraction gave a median of 1.29 and up to 2.69 times the
capacitance that ``estimate_parasitics -placement`` gave on 1,187 driver pins
over 120 fF (for example ``u_core/u_panel/place15622/X``, 0.43 pF against
0.16 pF). The route ECO's ``repair_design`` found the misses on sign-off's
parasitics but buffered by its own estimate, which reads a new net as having
no wire ("no estimated parasitics. Using wire load models"), and so inserted
one buffer for 101 nets. Repair at global route now overfixes capacitance by
40% and slew by 20%: it inserted 195 buffers on 198 nets, and neither ECO
round found a driver to size.

Tree stage and the clock wire estimate
--------------------------------------

With the hierarchical prefix matched, the tree stage left no unloaded lead
buffer (FLW-0947: 0, against 97 in the second pass). The clock wire estimate
on Metal4 and Metal5 did not land the SRAM lead. Sign-off's slow extraction
of the routed chip read the lead at 1.053 to 2.556 ns, against a target of
1.0, because the same estimate also shortens the register tree, whose leaf
nets lie on Metal2 and Metal3. The route ECO took it into 0.908 to 1.054 ns
by extraction after two rounds. It also under-read the shift-mode hold of the
tester inputs, which the tree stage repairs on its estimate and which the
func ECO rounds never see.

.. list-table:: Route ECO rounds
   :header-rows: 1

   * - Round
     - Mode, hold margin
     - Setup / hold before (ns)
     - Lead before (ns, extracted)
     - Cells changed
     - Nets routed again
   * - 1 (on the routed chip)
     - func, 0.05
     - -0.493 / -0.032
     - 1.053 to 2.556
     - 84 (13 hold, 4 repair buffers, lead buffers)
     - 111
   * - 2
     - func, 0.05
     - +0.731 / +0.051
     - 0.282 to 1.054
     - 0
     - 7
   * - 3
     - shift, 0.05
     - +8.970 / -0.540
     - 0.908 to 1.054
     - 8
     - 16
   * - 4
     - shift, 0.15
     - +8.972 / -0.117
     - 0.908 to 1.054
     - 546
     - 1,092

Rounds 3 and 4 were added after the whole runs below. Round 4 holds 0.15 ns
of margin, so it buffered the scan data pins of chain neighbours with under
0.15 ns of shift hold as well as the two misses. Those paths exist only with
scan_en high, and shift setup has 9 ns to spare.

The first whole run
-------------------

``make signoff FLOW_THREADS=6 SIGNOFF_ARGS=--record`` on the chip of two ECO
rounds (flow of eb8b261), in 56 minutes, with sign-off's largest process at
28.3 GB (``/usr/bin/time``)::

    FAIL  electrical   fail pending/*: nothing fails under the pending row quetta:electrical:*: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row quetta:clocks:*: remove the row
    FAIL  drc          fail pending/*: nothing fails under the pending row quetta:drc: remove the row
    FAIL  slack        fail hold/shift/slow_1p08V_125C: -0.53958 ns (at least 0), spi_sclk to u_core/u_spi/u_sync_sclk/first$_DFF_PN0_/D; 10 of 17257 endpoints miss, by 3.315 ns in all
    SIGNOFF FAIL quetta (not signed off): 25 passed; failed: drc, slack, clocks, electrical

drc, clocks and electrical had no miss left: clock-pin slew 94.4 ps at typ,
no DRC marker, and only the listed pad pins over their own limits. The
pending list was emptied. The shift-mode miss led to round 3. The make was
stopped after sign-off, before its own checks, since those would have read
the new round's database.

The second whole run, on the chip of three rounds (flow of 5aa0f5f), was
stopped after 18 minutes, once its slack check had reported::

    FAIL  slack        fail hold/shift/slow_1p08V_125C: -0.11685 ns (at least 0), host_code[1] to u_core/gen_bank[3].u_slice/capture[63]$_DFF_P_/SCD; 2 of 17257 endpoints miss, by 0.2011 ns in all

Every other check that had ended by then passed, electrical and clocks among
them. The path runs through a far-sink buffer of the tree stage in front of
bank 3's capture clock gate, which puts 0.31 ns more latency on that gate's
registers, and round 3's estimates of the new hold nets had left it at
+0.051 ns. Round 4 followed.

A clean clone of b551695 was built from an empty build folder with
``make chip FLOW_THREADS=6``. Its placed, tree and routed databases are the
same files bit for bit as the ones this pass used (``3_place.odb`` SHA-1
0436beb4, ``4_cts.odb`` 5ad568dc, ``5_3_routed.odb`` 7d1582f1). It then
stopped at the first ECO extraction, whose log redirect needed a
``build/signoff`` folder that only an earlier run had made (fixed in
95718d6). The ECO rounds, final stage and fill were not repeated from empty.

The third whole run
-------------------

``make signoff-quetta FLOW_THREADS=6 SIGNOFF_ARGS=--record`` on the chip of
four ECO rounds (flow of 710db16), in 59 minutes, with sign-off's largest
process at 28.9 GB (``/usr/bin/time``, ``-j 6``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 3189 s
    PASS  lvs          25 of 25 items passed, 3538 s
    SIGNOFF PASS quetta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.385
     - +0.293
   * - func
     - typ
     - +1.777
     - +0.190
   * - func
     - fast
     - +1.966
     - +0.142
   * - shift
     - slow
     - +8.970
     - +0.152
   * - shift
     - typ
     - +9.838
     - +0.190
   * - shift
     - fast
     - +10.313
     - +0.142

No endpoint fails, so TNS is 0 everywhere. The worst setup path is bank 11's
SRAM address (sram_address[8] to the macro, +0.385 ns), whose clock leads by
0.945 ns. Other figures: IR drop 0.75% (8.96 mV), power 57.8 mW on the
9.57 ms workload, 0 DRC markers (the extra rules not run), LVS clean with the
kit's cells as black boxes, router violations 0, clock-pin slew 94.4 ps at
typ (limit 150), no pin over its slew or capacitance limit apart from the
listed pad pins, 48,552 placed cells with 972,613 um2 of cell area,
utilization 53.07%, core_clk latency 3.88 ns, port skew 0.60 ns, mutants
26 of 30 and 18 of 20, coverage 100% of lines and branches.

The own checks of the same make::

    SCAN SIM PASS        38,944 bits through the 8 chains of the routed netlist, 342 s
    XCHECK PASS          448 cycles, 40 control outputs, 0 unknown after reset
    CLOCK LEAD PASS      0.908 to 1.055 ns over the twelve banks, sign-off's slow parasitics
    DUTY CYCLE PASS      worst setup +0.799 ns (slow, 45% high), worst hold +2.206 ns (slow, 55% high)
    FLOORPLAN CHECK FAIL utilization 53.07% is not within 1.0 of 52%

The floorplan check judges the utilization target of the freeze on the final
database as well. Round 4's 546 cells took it past 53%; sign-off read 53.00%
on the chip of two rounds. The miss stands in the pending list. The placed
database holds 52.10%, which CI checks.

What was not run or stays open
------------------------------

- The floorplan check's utilization on the final database (pending list).
- The whole make was not run from an empty build folder in one go. Synthesis
  to placement came from the build folder (their keys unchanged), and a
  clean clone reproduced them and the routed database bit for bit, but not
  the ECO rounds.
- ``signoff run --release`` and the kit's extra DRC rules were not run.
- The tree stage's lead estimate rests on one clock wire for every clock net,
  which misreads the register tree; the route ECO sets the lead on
  extraction instead.

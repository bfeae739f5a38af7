Release 1.2
===========

Release 1.2 keeps the RTL frozen at a8eb8bd and the DC-balancing ECO as a
patch on it. It changes the flow so that a build repeats
(``runs/reproducible_build.rst``), one reason in the func constraints, the
testbenches, and documents. Both chips were built again from an empty build
folder in a clean clone and passed sign-off with ``--release``.

What was run
------------

1. Two clean clones of 1853cc5, each with an empty build folder, ran ``make
   chip eco-chip`` side by side at 6 threads (12:15 to 14:36 UTC, 25 December
   2026). The frozen chip reached its sealed and filled GDS at 14:08 (placed
   at 12:25, clock trees at 12:44, routed at 13:11, route ECO rounds to
   14:00), and the ECO chip followed. The first clone is the release build;
   the second is the comparison of ``runs/reproducible_build.rst``.
2. The first clone was moved to 6583403 with ``git pull --ff-only``. The
   commits in between change the testbench, the ECO's bench patch, documents
   and make targets, and no stage key.
3. ``make signoff-quetta SIGNOFF_ARGS=--release`` in that clone (14:11 to
   15:23), then ``make signoff-eco SIGNOFF_ARGS=--release`` (15:14 to 16:14). Both
   found every flow stage up to date. The ECO make copied and patched the
   sources again, since the bench patch had changed, and its synthesis key
   stayed the same.
4. ``make handoff`` in the same clone, for the frozen chip from 15:23 to
   15:26 and for the ECO chip from 16:14 to 16:17. The pad lists and
   ``runs/handoff_summary.csv`` are committed from those two folders.

The clone lies outside the project's home, so sign-off's lock check found no
locked limits beside it and printed N/A. In the project's home, where the locked limits lie,
``signoff run signoff/quetta.toml --only lock`` and the same for
``signoff/quetta_eco.toml`` passed (2 and 1 items) at f04b396, whose
committed copies of the limits are those of 6583403.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO chip
   * - verdict
     - SIGNOFF PASS, 29 checks (lock, frozen, rebuilt, levels and faults not applicable)
     - SIGNOFF PASS, 30 checks (lock, rebuilt, levels and faults not applicable)
   * - setup WNS, func, slow / typ / fast (ns)
     - +0.347 / +1.780 / +1.968
     - +0.342 / +1.771 / +1.963
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.293 / +0.190 / +0.138
     - +0.292 / +0.163 / +0.079
   * - setup WNS, shift, slow / typ / fast (ns)
     - +8.956 / +9.830 / +10.309
     - +8.956 / +9.830 / +10.309
   * - hold WNS, shift, slow / typ / fast (ns)
     - +0.144 / +0.190 / +0.138
     - +0.162 / +0.163 / +0.079
   * - TNS
     - 0 in both modes at every corner
     - 0 in both modes at every corner
   * - clock-pin slew, typ
     - 94.1 ps of 150 ps
     - 94.1 ps of 150 ps
   * - slew, capacitance, fanout
     - 0 pins over, every mode and corner
     - 0 pins over, every mode and corner
   * - static IR drop
     - VDD 0.747% (8.96 mV), VSS 0.611% (7.33 mV)
     - VDD 0.748% (8.97 mV), VSS 0.612% (7.34 mV)
   * - power on the workload (typ)
     - 57.75 mW
     - 57.80 mW
   * - DRC (main deck with density, 591 rules)
     - 0 markers
     - 0 markers
   * - LVS
     - clean
     - clean
   * - router
     - 0 violations, 0 opens of 48,973 nets, 0 shorts
     - 0 violations, 0 opens of 49,039 nets, 0 shorts
   * - synthesized cells (``synth_cells``)
     - 31,695
     - 31,744
   * - cell area, wire length
     - 971,998 um2, 3,648,372 um, 323,606 vias
     - 973,360 um2, 3,670,968 um, 324,505 vias
   * - ECO cells added, removed, moved
     -
     - 66 added, 0 removed, 0 moved (0.136% against 2%)
   * - timing exceptions
     - 15 exceptions, 116 excepted endpoints
     - 15 exceptions, 116 excepted endpoints
   * - sign-off's time and peak memory, -j 6
     - 62 min 4 s, 28.8 GB
     - 52 min 2 s, 29.8 GB
   * - scan shift, routed netlist
     - 38,944 bits compared, 8 chains: pass
     - 39,136 bits compared, 8 chains: pass
   * - four-state reset
     - 0 unknown: pass
     - 0 unknown (patched RTL): pass
   * - SRAM clock lead, slow, on sign-off's parasitics
     - 0.903 (bank 10) to 1.066 ns (bank 6): pass
     - 0.903 (bank 10) to 1.066 ns (bank 6): pass
   * - panel bus at 45% and 55% duty (slow)
     - +0.804 setup, +2.190 hold: pass
     - +0.791 setup, +2.183 hold: pass
   * - core utilization
     - 52.10% placed, 53.06% final: pass
     - 52.10% placed (frozen placement), 53.08% final: pass

Against the recorded run of 34607e6 (``runs/signoff.csv``), the frozen
chip's setup slack moved from +0.297 to +0.347 ns, its hold slack from
+0.145 to +0.138 ns, its cell area from 972,137 to 971,998 um2 and its power
from 57.74 to 57.75 mW. The ECO chip's setup slack moved from +0.293 to +0.342 ns, its hold slack
from +0.080 to +0.079 ns, its cell area from 973,500 to 973,360 um2 and its
power from 57.79 to 57.80 mW. The record check passed on both chips, since every move is
inside its 2%. Up to global routing the frozen chip holds the same design
as the recorded run's, in another database order (``make compare-builds``
dumps of ``3_place``, ``4_cts`` and ``5_1_grt``). Global placement now runs
without address randomization, which gives another, now repeatable, order
of the freed database slots, and the detailed router then routes the same
design differently.

Testbench and mutants
---------------------

The frozen testbench took the expected ``STATUS`` when a read frame ended.
By then the bench could have retired the plane behind ``LOAD_ACTIVE`` and the
strobe behind ``DISPLAYED_COLOR``, so a read within about 200 cycles before a
strobe was compared with the wrong state. No run read ``STATUS`` there. The
orderings run now reads it 20, 55, 90, 125 and 160 cycles before the strobes
of slots 1 to 5 of its green field. On the old bench four of the five reads
fail::

    MISS ... cycle=174243 register 0x03 read 0x0011, expected 0x0000 (mask 0xffff)

The bench now takes the expected value at the read's 8th ``spi_sclk`` rising
edge, and the orderings run passes on both benches. The ECO bench had worked
round the same fault by retiring planes 1,000 cycles late. That fixed
``LOAD_ACTIVE`` but not ``DISPLAYED_COLOR`` (``read 0x0011, expected 0x0010``
with the same reads). It keeps the late retiring, which its ``LOAD`` lines
need, and takes ``STATUS`` as the frozen bench does.

The ECO bench's dc_balance run accepted both orders of field 3. The
specification gives the old value there, because the register update falls
in the cycle after slot 1's command, and the run now accepts only
``iifffttttfff``. With a scratch write five cycles before the command, the
check fails with ``planes of field 3 went out as iffffttttfff, expected
iifffttttfff``, which the old check passed.

The resets run now sets ``RX_RESET`` in test mode, where the receiver reset
does not reach the host domain, and expects ``STATUS.RX_IN_RESET`` to stay
high until rst_n. That catches the mutant of ``quetta_receiver.sv`` line 115
that survived before. The other five survivors reach no port in any case
that the specification defines, for the reasons given in the reference
model document, section Mutants that no test can show.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ECO
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - survivors
     - 6, 13, 27, 93, 105
     - 5, 13, 27, 93, 105
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - bench runs, total time
     - 27.0 s (release run)
     - 51.4 s (release run), over the 40 s note

Timing exceptions
-----------------

The specification's section Clocks now lists every exception of both modes
with the endpoints it matches. An OpenROAD session that reads each mode's
constraints on the recorded run's final database and matches each exception
as sign-off counts them gave 8 exceptions and 76 endpoints in func and 7 and
40 in shift, sign-off's 15 and 116. The host-to-core bound matched the
overflow toggle's and the host running level's synchronizers, which its
reason did not name, and the core-to-host bound matched rst_n's path into
the host reset synchronizer. The reason above those lines in func.sdc now
names all three. The bounds themselves were right, so only the comment
changed.

Power on the workload
---------------------

Sign-off's power check of the frozen chip on the workload run (9.57 ms of
bench time, typical corner, activity from a run without cell delays) gave
57.75 mW in the release 1.2 run, split as follows. The recorded run of
34607e6 gave 57.74 mW with the same split to 0.01 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 17.29
   * - registers
     - 24.92
   * - combinational logic
     - 2.49
   * - pads
     - 12.99
   * - SRAM macros
     - 0.06
   * - total
     - 57.75

``make power-groups`` splits the register power by the clock at each
register. The 6,095 registers whose clock pin toggles in every core cycle
take 23.03 mW, and the 2,522 behind clock gates take 1.88 mW. The largest
free-running groups hold their value through enable multiplexers, which
load them only when a pixel arrives, a register is written or a field
starts:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Power (mW)
   * - the remapper's upper line (``u_remapper/line``)
     - 1,920
     - 7.48
   * - the slot tables (``u_registers/slot_table``)
     - 1,152
     - 4.39
   * - the sequencer's copy of the slot tables (``u_sequencer/in_use``)
     - 1,152
     - 4.13
   * - the cost units' sum tables (``u_remapper/gen_cost[*].u_cost/sum_table``)
     - 162
     - 0.63
   * - the ordering ranks (``u_registers/order_ranks``, ``u_remapper/ranks_in_use``)
     - 252
     - 0.98

The first three take 16.0 mW. Clock gates on them would change the RTL,
which is frozen, so they stay as a note for a later design.

The SRAM figure rests on the kit's typical Liberty of
RM_IHPSG13_1P_2048x64_c2_bm_bist, so it is an estimate. That model gives an
energy at the clock pin for each state of A_MEN, A_WEN and A_REN (122.4 pJ
for a read, 155.4 pJ for a write, none when idle) and a leakage of 1.58 uW a
macro. It gives no power for the address, data and test pins and no
separate figure for the array supply. Sign-off's 0.063 mW is 0.019 mW of
leakage and 0.043 mW of internal power for the twelve macros. Each bank's
address register changes about 0.8 million times a second in the workload
(bits 0 and 10 of ``sram_address``). If each change is one access, the
model's energies give about 0.1 mW a bank and 1.2 to 1.5 mW for the twelve,
some twenty times sign-off's figure. Why sign-off's internal power is lower
was not traced.

The antenna check
-----------------

The edited copy of the kit's antenna deck (``make antenna``) was removed.
Sign-off's antenna check, which reads the LEF's antenna values, is the
project's antenna check. Its note that the output pads' and bond pads'
inputs have no ``ANTENNAGATEAREA`` is in the integration notes, section What
was not checked.

What failed or was not run
--------------------------

- No ``--record`` run was made in the release build. The release 1.2 chips
  were built again on a second machine and recorded there
  (``runs/recorded_run_1_2.rst``).
- The kit's extra DRC rules ran only in part, on the release 1.1 chips
  (``runs/extra_drc.rst``).
- The clock tree stage's FLW-0945 line still prints 0.730 ns, the worst
  clock-pin slew from before its split buffers. The change in 1853cc5, which
  invalidates the timer's delays before the measure, did not refresh the
  value. Run again on this build's placed database with the stage cut short
  after the measure, the same line gave 0.730 ns as it stands, and 0.174 ns
  (at ``u_core/u_remapper/line[308][1]``) after a full timing update
  (``sta::find_timing_cmd 1``, or a ``report_checks``, or a query of one
  pin first). The fix changes a stage input, so it waits for the next flow
  change.
- The frozen chip's sign-off run found the lock check not applicable, since
  the clone lay away from the locked limits (see What was run).
- The ECO bench takes 49 s, over sign-off's 40 s note.

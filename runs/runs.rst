Runs
====

One row for each flow run that decided something. Slack is in ns at the slow
corner in func mode (5% derates, 0.3 ns setup and 0.05 ns hold uncertainty),
with placement parasitics and ideal clocks unless the stage says otherwise.
``make flow-image`` draws ``placement.png`` from the placed database.
The routed pictures are ``routed.png`` and ``routed_eco.png`` (the frozen and
ECO chips of release 1.2, built from an empty build folder at 1853cc5, and
byte for byte the pictures of the build of ae7e455 on a second machine),
``routed_from_empty.png`` (frozen chip rebuilt from an empty build folder at
877f2bd, whose clock lead missed on bank 10) and ``routed_lead_fix.png``
(that rebuild run again from the route ECO with the lead fix).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`extra_drc` (sign-off's drc with the kit's extra rules on both chips of the build of ae7e455, the ``--record`` runs' GDS files)
     - ``--only drc`` with ``extra_rules = true``: drc PASS on both chips, 863 KLayout rules with density, all 272 extra rules among them
     - not read
     - not read
     - not read
     - not read
     - 0 markers on both chips (894 Pad.fR noted, as in every run)
     - not read
     - not read
   * - :doc:`recorded_run_1_2` (sign-off's lock and size checks at ae7e455, planned cells 29,000)
     - ``--only lock,size`` on both configurations: pass; 29,470 and 29,500 cells against the bar of 43,500
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - :doc:`recorded_run_1_2` (frozen chip from an empty build folder on a second machine, built at ae7e455, recorded at e250dd8)
     - make signoff-quetta with ``--record``: SIGNOFF PASS, 29 checks; every own check passes; ``runs/signoff.csv`` renewed
     - +0.347 func, +8.956 shift (slow)
     - 0 (no failing endpoint)
     - +0.138 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 971,998
     - 52.10% placed; 53.06% final
   * - :doc:`recorded_run_1_2` (ECO chip on it)
     - make signoff-eco with ``--record``: SIGNOFF PASS, 30 checks; every own check passes; ``runs/signoff.csv`` renewed
     - +0.342 func, +8.956 shift (slow)
     - 0 (no failing endpoint)
     - +0.079 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 973,360
     - 53.08% final (52.10% placed)
   * - :doc:`release_1_2` (frozen chip from an empty build folder, release 1.2, built at 1853cc5, signed off at 6583403)
     - make signoff-quetta with ``--release``: SIGNOFF PASS, 29 checks; every own check passes
     - +0.347 func, +8.956 shift (slow)
     - 0 (no failing endpoint)
     - +0.138 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 971,998
     - 52.10% placed; 53.06% final
   * - :doc:`release_1_2` (ECO chip on it, release 1.2)
     - make signoff-eco with ``--release``: SIGNOFF PASS, 30 checks; every own check passes
     - +0.342 func, +8.956 shift (slow)
     - 0 (no failing endpoint)
     - +0.079 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 973,360
     - 53.08% final (52.10% placed)
   * - :doc:`reproducible_build` (second build of 1853cc5 beside the release build)
     - ``make chip eco-chip`` to both sealed GDS; ``make compare-builds``: same design in the same order at all 24 stages, same DEF, netlist and GDS content, 7 stage databases differ in bytes
     - not read
     - not read
     - not read
     - not read
     - not run
     - same as the release build
     - same as the release build
   * - :doc:`reproducible_build` (global placement and resizer repeated on one placed database, 6 and 1 threads, address randomization on and off)
     - ``3_3_place_gp`` and ``3_4_place_resized`` only: 2 outcomes in 2 placements with randomization on, 4 byte-identical placements with it off; the resizer repeats on a given database
     - not read
     - not read
     - not read
     - not read
     - not run
     - same design as the recorded run
     - not read
   * - :doc:`release_1_2` (clock tree stage of the release 1.2 build cut short after FLW-0945, four variants)
     - ``4_1_cts`` from ``3_place.odb``: the line's slew reads 0.730 ns as in the flow, 0.174 ns after a full timing update
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - :doc:`extra_drc` (sign-off's drc with the kit's extra rules on the release 1.1 chips)
     - ``--only drc`` with ``extra_rules = true``: neither run finished; 93 (frozen) and 91 (ECO) of the 272 extra rules ran
     - not read
     - not read
     - not read
     - not read
     - 0 markers in every finished part (894 Pad.fR noted, as in every run)
     - not read
     - not read
   * - :doc:`recorded_run` (frozen chip from an empty build folder, recorded run, 34607e6)
     - make signoff-quetta with ``--record`` on the chip that make signoff built from an empty build folder: SIGNOFF PASS, 29 checks; every own check passes
     - +0.297 func, +8.964 shift (slow)
     - 0 (no failing endpoint)
     - +0.145 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 972,137
     - 52.10% placed; 53.07% final
   * - :doc:`recorded_run` (ECO chip on it, recorded run, 34607e6)
     - make signoff-eco with ``--record``: SIGNOFF PASS, 30 checks; every own check passes
     - +0.293 func, +8.964 shift (slow)
     - 0 (no failing endpoint)
     - +0.080 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 973,500
     - 53.08% final (52.10% placed)
   * - :doc:`recorded_run` (edited copy of the kit's antenna deck, 0f672f6, on the recorded run's GDS and on release 1.1's)
     - a KLayout run outside sign-off, removed at release 1.2; not a check of the design, which sign-off's antenna check covers
     - not read
     - not read
     - not read
     - not read
     - 0 markers of the edited deck
     - not read
     - not read
   * - :doc:`rebuild` (frozen chip from an empty build folder, release 1.1, 74b75bd)
     - make signoff-quetta with ``--release`` from an empty build folder: SIGNOFF PASS, 29 checks; every own check passes
     - +0.298 func, +8.964 shift (slow)
     - 0 (no failing endpoint)
     - +0.139 (fast, func)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 972,172
     - 52.10% placed; 53.07% final
   * - :doc:`rebuild` (ECO chip on the frozen chip from an empty build folder, release 1.1, 6a581c9)
     - make signoff-eco with ``--release``: SIGNOFF PASS, 30 checks; every own check passes
     - +0.293 func, +8.964 shift (slow)
     - 0 (no failing endpoint)
     - +0.079 (fast, both modes)
     - 0
     - 0 DRC markers; LVS clean
     - 973,502
     - 53.08% final (52.10% placed)
   * - :doc:`rebuild` (877f2bd rebuild run again from the route ECO with the lead fix)
     - four route ECO rounds with the lead fix on the routed database of the 877f2bd rebuild: clock lead check passes (0.893 to 1.086 ns)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - :doc:`release` (frozen chip of the build folder, release run, e995daf)
     - whole sign-off run with ``--release``: SIGNOFF PASS, 30 checks; every own check passes
     - +0.385 func, +8.970 shift (slow)
     - 0 (no failing endpoint)
     - +0.142 (fast, both modes)
     - 0
     - 0 DRC markers; LVS clean
     - 972,613
     - 53.07% final (52.10% placed)
   * - :doc:`release` (frozen chip from an empty build folder, 877f2bd)
     - make signoff-quetta with ``--release`` from an empty build folder: SIGNOFF PASS, 29 checks; own clock lead check fails (bank 10, 0.773 ns)
     - +0.391 func, +8.964 shift (slow)
     - 0 (no failing endpoint)
     - +0.149 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 972,293
     - 52.10% placed; 53.07% final
   * - :doc:`release` (ECO chip, release run, c8bdf22)
     - whole sign-off run with ``--release``: SIGNOFF PASS, 31 checks, record included
     - +0.384 func, +8.970 shift (slow)
     - 0 (no failing endpoint)
     - +0.074 (fast, both modes)
     - 0
     - 0 DRC markers; LVS clean
     - 973,964
     - 53.08% final (52.10% placed)
   * - :doc:`release` (ECO chip, recorded run, 877f2bd)
     - whole sign-off run with ``--record``: SIGNOFF PASS, 30 checks
     - +0.384 func, +8.970 shift (slow)
     - 0 (no failing endpoint)
     - +0.074 (fast, both modes)
     - 0
     - 0 DRC markers; LVS clean
     - 973,964
     - 53.08% final (52.10% placed)
   * - :doc:`eco` (ECO chip, flow of 710db16)
     - whole sign-off run of the DC-balancing ECO chip: 30 checks pass, record fails (run without --record)
     - +0.384 (slow)
     - 0 (no failing endpoint)
     - +0.074
     - 0
     - 0 DRC markers; LVS clean
     - 973,964
     - 53.08%
   * - :doc:`closure` (third whole run, flow of 710db16)
     - whole sign-off run on the routed, filled chip after four ECO rounds: SIGNOFF PASS
     - +0.385 func, +8.970 shift (slow)
     - 0 (no failing endpoint)
     - +0.142 (fast, both modes)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 972,613
     - 53.07% (52.10% placed)
   * - :doc:`closure` (second whole run, flow of 5aa0f5f, stopped)
     - whole sign-off run after three ECO rounds, stopped at the slack miss
     - see record
     - see record
     - -0.117 (shift, slow)
     - 0
     - not reached
     - see record
     - see record
   * - :doc:`closure` (first whole run, flow of eb8b261)
     - whole sign-off run after two ECO rounds
     - +0.386 func, +8.970 shift (slow)
     - -3.315 (shift hold)
     - -0.540 (shift, slow)
     - 0
     - 0 router violations, 0 DRC markers; LVS clean
     - 963,479
     - 53.00%
   * - :doc:`second_pass`
     - whole sign-off run on the routed, filled chip (extracted, propagated)
     - +0.94 func, +8.97 shift (slow)
     - 0 (no failing endpoint)
     - +0.036 (fast, both modes)
     - 0
     - 0 router violations; 10 window-density markers, no other DRC marker; LVS clean
     - 951,422
     - 52.9% (52.10% placed)
   * - :doc:`first_signoff`
     - detailed route, sign-off timing and layout (extracted, propagated)
     - +0.04 func, -11.46 shift
     - see record
     - -0.23 func, -1.74 shift
     - 0
     - 0 router violations, decks not run
     - 958,930
     - 53.0%
   * - :doc:`placement_scan`
     - detailed placement, chains stitched
     - -21.15 (scan data into chain heads), -2.90 (panel bus), +0.97 (core_clk functional)
     - -229.95
     - -0.68
     - not run
     - not run
     - 835,032
     - 52.0%
   * - :doc:`clock_tree`
     - global route (propagated clocks, one corner a session)
     - -0.28 (bank 11 capture)
     - -20.15
     - +0.18 (slow), +0.08 (fast)
     - 0
     - not run
     - 834,223 (placed, before the tree)
     - 52.0% (placed)
   * - :doc:`first_placement`
     - detailed placement
     - -2.28 (panel bus), +0.95 (core_clk)
     - -69.54
     - -0.73
     - 0 (trial global route)
     - not run
     - 795,780
     - 55.3%
   * - :doc:`flow_bringup`
     - detailed placement (placeholder core)
     - -2.61 (panel bus)
     - -71.48
     - -0.70
     - not run
     - not run
     - 209,213
     - 50.4%

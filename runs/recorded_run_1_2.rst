Recorded runs of release 1.2
============================

The release 1.2 chips were built again on a machine whose build cache was
empty, signed off with ``--record``, and ``runs/signoff.csv`` was renewed
from those two runs. The build started at ae7e455, whose stage inputs are
those of 1853cc5, the release 1.2 build. ae7e455 copies the locked limits
with the planned cell count of 29,000 in place of 58,000, which only
sign-off's size check reads. The sign-off runs started at e250dd8, which
changes documents and the reference model after it.

What was run
------------

1. ``make chip eco-chip`` in the project's home with an empty build folder
   (flow at 6 threads, 00:58 to 03:15 UTC, 26 December 2026). Synthesis
   ended at 00:59, placement at 01:07, clock trees at 01:22, global routing
   at 01:29, detailed routing at 01:50 and the route ECO rounds at 02:42.
   The sealed and filled GDS of the frozen chip was written at 02:50 and
   that of the ECO chip at 03:15. A clean clone ran CI beside it from 01:03
   to 01:24.
2. ``make signoff-quetta SIGNOFF_ARGS=--record`` (02:52 to 04:16), beside the
   end of the ECO flow.
3. ``make signoff-eco SIGNOFF_ARGS=--record`` (04:08 to 05:27), started once
   the frozen chip's sign-off run had ended and its own checks were running.
4. ``make build/handoff/quetta/SHA256SUMS`` and the same for the ECO chip,
   whose pad lists and worst port slacks were compared with the committed
   ones.
5. ``flow/routed_image.py`` on both chips' ``6_final.gds``, into a folder
   outside the project, compared with ``runs/routed.png`` and
   ``runs/routed_eco.png``.

Before the build, at ae7e455, ``signoff run signoff/quetta.toml --only
lock,size`` passed (2 and 2 items), as did ``--only lock`` for
``signoff/quetta_eco.toml`` (1 item) and, in a clone that had synthesized the
patched RTL with ``make eco-synth``, ``--only size`` for it (2 items)::

    29470 cells (at most 43500), buffers and ties aside; 29000 planned
    29500 cells (at most 43500), buffers and ties aside; 29000 planned

Steps 2 and 3 rebuilt nothing. The lock check ran in the project's home and
passed in both runs.

Results
-------

Every figure below equals that of the release 1.2 runs
(``runs/release_1_2.rst``) to the digits given there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip
     - ECO chip
   * - verdict
     - SIGNOFF PASS, 29 checks (frozen, rebuilt, levels, faults and record
       not applicable)
     - SIGNOFF PASS, 30 checks (rebuilt, levels, faults and record not
       applicable)
   * - setup WNS, func, slow (ns)
     - +0.347
     - +0.342
   * - hold WNS, func, slow / typ / fast (ns)
     - +0.293 / +0.190 / +0.138
     - +0.292 / +0.163 / +0.079
   * - setup / hold WNS, shift, slow (ns)
     - +8.956 / +0.144
     - +8.956 / +0.162
   * - cell area, wire length
     - 971,998 um2, 3,648,372 um
     - 973,360 um2, 3,670,968 um
   * - ECO cells changed
     -
     - 0.136% (``eco_changed_cells_pct`` 0.135968)
   * - power on the workload (typ), IR drop on VDD
     - 57.75 mW, 0.747%
     - 57.80 mW, 0.748%
   * - synthesized cells, buffers and ties aside (bar 43,500)
     - 29,470 (31,695 in all)
     - 29,500 (31,744 in all)
   * - mutants, coverage
     - 27 of 30 and 18 of 20; 100% of lines and branches
     - 27 of 30 and 18 of 20; 100% of lines and branches
   * - own checks
     - scan shift 38,944 bits, four-state reset 0 unknown, SRAM clock lead
       0.903 to 1.066 ns, duty +0.804 setup and +2.190 hold, utilization
       52.10% placed and 53.06% final: all pass
     - scan shift 39,136 bits, four-state reset 0 unknown, SRAM clock lead
       0.903 to 1.066 ns, duty +0.791 setup and +2.183 hold, 53.08% final:
       all pass
   * - sign-off time and peak memory, -j 6
     - 73 min, 28.9 GB
     - 66 min, 29.6 GB

The record moved from the recorded run of 34607e6 as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, 34607e6
     - Frozen, now
     - ECO, 34607e6
     - ECO, now
   * - ``setup_slack_ns``
     - 0.296577
     - 0.347259
     - 0.292554
     - 0.341943
   * - ``hold_slack_ns``
     - 0.144556
     - 0.137687
     - 0.079906
     - 0.079132
   * - ``cell_area_um2``
     - 972137
     - 971998
     - 973500
     - 973360
   * - ``power_mw``
     - 57.7384
     - 57.7459
     - 57.7939
     - 57.8038
   * - ``wire_length_um``
     - 3.64854e+06
     - 3.64837e+06
     - 3.67076e+06
     - 3.67097e+06

The other figures of ``runs/signoff.csv`` kept their values. Both chips'
pad lists and every row of the hand-off summary equal the committed ones of
the release 1.2 hand-off, apart from the generators' header lines, which
name the commit. Both layout pictures drawn from this build are
byte-identical to the committed ones, which therefore show these chips.

What was not run
----------------

- The kit's extra DRC rules (``runs/extra_drc.rst``): the machine was not
  free for the 3 hours or more that the front-end part needs.
- ``make compare-builds`` against the release 1.2 build, whose folder was
  not on this machine. The equal sign-off figures, cell area, wire length
  and pad lists are the evidence that the build repeated.

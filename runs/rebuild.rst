Rebuild from an empty build folder
==================================

The frozen chip rebuilt from an empty build folder at 877f2bd passed
sign-off with ``--release``, but its own SRAM clock lead check failed on
bank 10 at 0.773 ns against 0.8 to 1.2 ns (``runs/release.rst``). The
route ECO had left that bank at 1.002 ns by its own figure.

Cause
-----

The route ECO trims each bank's lead by taking delay buffers off the SRAM's
clock pin or adding them, and judges the result on sign-off's extracted
parasitics. A net whose pins the trim changes keeps its extracted network,
but the timer hangs a pin that is not in that network on the driver's node.
In the last round, bank 10 read 0.891 ns with one delay buffer at the end of
the tap's 1.3 mm net. The trim took that buffer off, which put the SRAM pin
on the tap net, and then added two buffers in front of the pin. The first of
them sat on the tap net without its wire. The path to the first new buffer,
on the trim's parasitics and then on sign-off's extraction of the result::

    0.260    0.161    0.170    8.691 v .../clock_lead_tap20206/X (sg13g2_buf_8)
             0.161    0.000    8.691 v .../clock_lead_delay23933/A (sg13g2_buf_2)

    0.261    0.162    0.170    8.692 v .../clock_lead_tap20206/X (sg13g2_buf_8)
             0.327    0.152    8.843 v .../clock_lead_delay23933/A (sg13g2_buf_2)

The 0.152 ns of wire and the slower edge at the buffer's input made the SRAM
clock 0.23 ns later than the trim's figure, and no round followed to see it.
The same error ran through every round of that build: a bank whose trim
touched the tap net read 0.2 ns less lead at the next extraction, and long
chains added in the first round up to 0.76 ns less, since each new net was
taken as having no wire.

Fix
---

``flow/route_eco.tcl`` (74b75bd) estimates every net whose pins the trim
changes again from placement, with the clock wire on Metal4 and Metal5 as in
the tree stage, before it reads the lead. The first delay buffer behind the
tap, which carries the long wire, stays in place unless the lead is under the
check's 0.8 ns, so later rounds only cut the short nets between it and the
SRAM.

The routed database of the 877f2bd rebuild was run again from the route ECO
with the fix (``make eco`` in that build folder). Lead in ns, by the trim
after round 1 and 2 and by the next round's extraction:

.. list-table::
   :header-rows: 1

   * - Bank
     - Round 1, before fix
     - Round 1, fix
     - Round 2, before fix
     - Round 2, fix
   * - 0
     - 1.050, read 0.849
     - 1.035, read 0.961
     - 0.977, read 0.963
     - no change
   * - 4
     - 1.026, read 0.514
     - 1.063, read 0.757
     - 0.994, read 0.959
     - 0.968, read 0.964
   * - 8
     - 1.043, read 0.282
     - 1.032, read 0.838
     - 0.953, read 0.940
     - 0.938, read 0.944
   * - 10
     - 1.098, read 0.894
     - 0.987, read 0.893
     - 1.004, read 0.771
     - no change (first buffer kept)
   * - 11
     - 1.171, read 0.425
     - 1.017, read 1.186
     - 0.968, read 0.953
     - 1.085, read 1.065

With the fix, rounds 3 and 4 changed no bank. Round 1 still misreads long
chains by up to 0.31 ns, since the new buffers are estimated at the SRAM pin
before legalization. After round 2 the trim's figure and the extraction
agreed within 0.02 ns. The clock lead check on sign-off's slow extraction of
the result::

    u_core/gen_bank[10].u_slice/u_sram/u_macro           2.634     3.527     0.893     0.623
    CLOCK LEAD PASS

The layout of this rerun, after the flow's final stage and GDS (``make
runs/routed.png`` in that build folder), is ``runs/routed_lead_fix.png``.
The twelve banks read 0.893 to 1.086 ns. Bank 10 stays at 0.893 ns, since
its only delay buffer is the first behind the tap and taking it off would
add about 0.25 ns. The lead is not centred in the band.

Whole make from an empty build folder
-------------------------------------

A clean clone of 74b75bd with an empty build folder and an empty home, at
six flow threads and ``-j 6`` for sign-off::

    make signoff-quetta SIGNOFF_ARGS=--release

    SIGNOFF PASS quetta: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SCAN SIM PASS
    XCHECK PASS
    CLOCK LEAD PASS
    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    DUTY CYCLE PASS

``report.json`` has ``release`` true, and the make ended with status 0. The
lock check has nothing to compare in a clone without the locked originals.
The whole make took 3 h 7 min: synthesis to placement 7 minutes, the tree
stage 17, global and detailed routing 28, the four route ECO rounds 53,
final database, GDS, seal ring and fill 8, sign-off 65 and the own checks 10.
Sign-off's largest process reached 28.2 GB. The machine's memory in use
peaked at 36.6 GB while the ECO chip's flow and a CI run shared it.

The route ECO's lead by round (ns, the trim's figure after each round):

.. list-table::
   :header-rows: 1

   * - Round
     - Banks changed
     - Lead range after the round
   * - 1, func
     - 10 (49 buffers)
     - 0.993 to 1.091
   * - 2, func
     - 4 (1 buffer added, inner buffers taken off)
     - 0.900 to 1.073
   * - 3, shift
     - none
     - 0.900 to 1.064
   * - 4, shift
     - none
     - 0.900 to 1.063

The own clock lead check read 0.901 to 1.065 ns on sign-off's slow
extraction, bank 10 lowest, bank 6 highest.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen chip, 74b75bd from empty
     - Release 1.0 frozen chip (``runs/release.rst``)
   * - setup WNS func, slow / typ / fast
     - +0.298 / +1.776 / +1.966 ns
     - +0.385 / +1.777 / +1.966 ns
   * - hold WNS func, slow / typ / fast
     - +0.303 / +0.191 / +0.139 ns
     - +0.293 / +0.190 / +0.142 ns
   * - setup WNS shift, slow / typ / fast
     - +8.964 / +9.834 / +10.312 ns
     - +8.970 / +9.838 / +10.313 ns
   * - hold WNS shift, slow / typ / fast
     - +0.151 / +0.191 / +0.141 ns
     - +0.152 / +0.190 / +0.142 ns
   * - cells, cell area
     - 48,521, 972,172 um2
     - 48,552, 972,613 um2
   * - clock-pin slew, IR drop, power
     - 94.5 ps, 0.75% (8.96 mV), 57.7 mW
     - 94.4 ps, 0.75% (8.96 mV), 57.8 mW
   * - SRAM clock lead, slow
     - 0.901 to 1.065 ns
     - 0.908 to 1.055 ns
   * - duty cycle, slow (45% setup, 55% hold)
     - +0.798, +2.207 ns
     - +0.799, +2.206 ns

The other own checks read 38,944 scan bits, 0 unknown after reset, and
52.10% placed (53.07% final, printed). The setup slack at slow is 0.087 ns
below release 1.0's, and the record check accepts it (2% of the period is 0.222 ns). The layout is
``runs/routed.png``.

ECO chip
--------

``make eco-chip`` ran in the same clone while the frozen chip's sign-off ran
(23 minutes: the ECO synthesis, the patch on the frozen final database, final
database, GDS, seal ring and fill). The ECO stage reported::

    [INFO FLW-0982] 57 cells added, 7 of them flip-flops
    [INFO FLW-0984] 7 flip-flops stitched at the tail of scan chain 1
    [INFO FLW-0985] 66 cells added or resized, 138 nets routed again

The clone was then brought to 6a581c9, whose changes (the ECO bench's E6
fields, the eco-model guard, documents) reach no stage of either chip: the
stage keys of both flows were unchanged and only the patched copy of the
sources was made again. Then::

    make signoff-eco SIGNOFF_ARGS=--release

    SIGNOFF PASS quetta_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SCAN SIM PASS
    XCHECK PASS
    CLOCK LEAD PASS
    FLOORPLAN CHECK PASS
    FLOORPLAN CHECK PASS
    DUTY CYCLE PASS

Sign-off took 56 minutes, with its largest process at 27.3 GB. Its bench
passed 16 of 16 items with the E6 fields, and the frozen check passed
4 of 4: 66 cells added, none removed, moved or resized (0.136%). Setup WNS
func +0.293 / +1.780 / +1.969 ns, hold func +0.293 / +0.161 / +0.079 ns,
hold shift +0.184 / +0.161 / +0.079 ns. The own checks read 39,136 scan
bits, 0 unknown after reset, lead 0.901 to 1.064 ns, duty +0.803 ns setup
and +2.186 ns hold at slow, and 53.08% final. The layout is
``runs/routed_eco.png``.

``make handoff`` then built both hand-off folders from these chips (33 files
each). ``runs/pad_list.csv`` and ``runs/pad_list_eco.csv`` equal release
1.0's apart from the title line, and ``runs/handoff_summary.csv`` was
written again from them.

Not run
-------

- The kit's extra DRC rules (sign-off leaves them out of a release of over
  10,000 cells).
- ``runs/signoff.csv`` was not renewed with ``--record``: its figures are
  release 1.0's, which the record checks of both runs accepted.
- The bit-for-bit difference between builds from an empty folder was not
  traced. The placed databases of three builds differ in bytes.

CI
--

A clean clone of 6a581c9, beside the frozen chip's sign-off run, and one of
73ed4cb on a quiet machine, each with an empty build folder and home::

    11 passed, 0 failed        1,288 s
    11 passed, 0 failed        1,351 s

The kit's extra DRC rules
=========================

Both sign-off configurations set ``[decks] extra_rules = false``, and sign-off
leaves the extra rules out of a ``--release`` run of over 10,000 cells, so no
release or recorded run reads them. ``make extra-drc`` runs sign-off's drc
check alone with configurations generated from each chip's, with only
``[decks]`` changed (``signoff/quetta_extra_drc.toml``,
``signoff/quetta_eco_extra_drc.toml``).

Release 1.2 chips: every rule, no marker
----------------------------------------

What was run
~~~~~~~~~~~~

Sign-off's drc check with the extra rules on the sealed and filled GDS of
both chips of the build of ae7e455 (``make chip eco-chip`` from an empty
build folder, 26 December 2026; the chips of the ``--record`` runs in
``runs/recorded_run_1_2.rst``, whose stage inputs are those of the release
1.2 build of 1853cc5). The frozen chip's run started at db6d55a and the ECO
chip's at ea5270f, which changes only the specification after it::

    signoff run signoff/quetta_extra_drc.toml --only drc -j 7 --out build/signoff/quetta_extra_drc
    signoff run signoff/quetta_eco_extra_drc.toml --only drc -j 7 --out build/signoff/quetta_eco_extra_drc

These are the two commands of ``make extra-drc``, started by hand so that
the chips ran side by side. The GDS files read (SHA-256):

- frozen chip, ``build/flow/results/ihp-sg13g2/quetta/base/quetta_chip.gds``:
  ``21f1e8f6f566c296026b1937abe32da791efd0ccf19a8590dc70a25e5719b2ff``
- ECO chip, ``build/flow/results/ihp-sg13g2/quetta/eco/quetta_chip.gds``:
  ``92c4c587e7507270c8465a13e9224476e17cc0da3808b1d4f4e5961c26b87b14``

Sign-off's report of each run lists these digests among its inputs, as do
the reports of the two ``--record`` runs. The layout pictures of these GDS
files are ``routed.png`` and ``routed_eco.png``: drawn again from this
build, they were byte-identical to the committed ones
(``runs/recorded_run_1_2.rst``).

The frozen chip's run went from 06:52 to 09:55 UTC. The ECO chip's first
run started at 06:52 beside it and a CI run of a clean clone; at 07:28 the
kernel stopped its sign-off process for want of memory (46.1 of 47 GiB in
use), and its KLayout processes, left without a parent, were ended by hand.
The ECO run was started again at 07:51 and ran beside the frozen one, with
nothing else on the machine, until 10:48.

Sign-off first holds the GDS to the database (gds/wires and gds/cells),
then runs the main deck in three parts and the extra rules in six, each a
KLayout process of its own with at most four at a time, and the density
deck beside them.

Results
~~~~~~~

Tool lines::

    PASS  drc          3 of 3 items passed, 10993 s
            note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL quetta_extra_drc (not signed off): 1 passed; ...

    PASS  drc          3 of 3 items passed, 10652 s
            note: not counted: 894 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL quetta_eco_extra_drc (not signed off): 1 passed; ...

and on both chips the items ``gds/wires`` ("0 shapes of the database are
missing from the GDS"), ``gds/cells`` ("0 cells differ between the GDS and
the database") and ``deck`` ("ran 863 KLayout rules, density"), with
``drc_violations`` 0. Both runs also note the kit's black boxes (the SRAM,
bond pad, corner, pad fillers and I/O cells), not checked inside.

.. list-table::
   :header-rows: 1

   * - Deck part
     - Rules
     - Frozen chip: markers, KLayout time
     - ECO chip: markers, KLayout time
   * - main deck (front end and back end in tiles, wells) and density deck
     - 591
     - 0 (894 Pad.fR noted); 561, 739, 823 and 1,976 s
     - 0 (894 Pad.fR noted); 460, 644, 732 and 1,703 s
   * - ``extra0``: the other rules, by their categories NW, PWB, NBL, NBLB,
       Act, AFil, TGO, Gat, GFil, pSD, nSDB, Cnt, CntB, Sal, EXTB, Rsil, Rppd,
       Rhi, MIM, npn, npnG, nmosi, Sdiod, Pad, Padc, Seal and LBE
     - 179
     - 0, 10,100 s
     - 0, 9,912 s
   * - ``extra1`` (LU.a)
     - 1
     - 0, 968 s
     - 0, 813 s
   * - ``extra2`` (LU.d)
     - 1
     - 0, 1,005 s
     - 0, 819 s
   * - ``extra3`` (LU.d1)
     - 1
     - 0, 864 s
     - 0, 752 s
   * - ``extra4`` (LU.c, LU.c1)
     - 2
     - 0, 5,896 s
     - 0, 5,234 s
   * - ``extra5``: metal and via rules M1.c to M5.d, V1.b1 to V4.c1, the
       fill rules of Metal1 to TopMetal2, and the slot rules Slt.*
     - 88
     - 0, 791 s
     - 0, 738 s

Every one of the 272 extra rules ran on both chips with no marker, as did the
main deck and the density rules. The KLayout time of each part is the
deck's own "completed in" line; four parts ran at a time, so the parts add
up to more than the run. The count of each extra part is the number of
categories in its marker database (272 in all); the main and density decks'
591 is sign-off's 863 less those 272. ``extra0`` held up to 6.9 GiB
(7,218,636 KiB on the ECO chip, by its log). The machine's memory in use,
read each minute from 07:25, peaked at 38.8 GiB with both runs side by side
and nothing else, and at 46.1 of 47 GiB with the CI run as well, when the
first ECO run was stopped. A chip takes about three hours; ``make
extra-drc`` runs the two chips one after the other, and they can share the
machine with each other but not with a flow, sign-off or CI run.

What was not run
~~~~~~~~~~~~~~~~

- The release 1.2 build's own folder was not on the machine: the GDS files
  above are those of the second build, which gave the release figures in
  every sign-off check (``runs/recorded_run_1_2.rst``). Their bytes were not
  compared with the release build's.
- Sign-off's other checks were not part of these runs (``SIGNOFF
  PARTIAL``); the ``--record`` runs of the same GDS files passed them.

Release 1.1 chips: partial runs
-------------------------------

What was run
~~~~~~~~~~~~

Sign-off's drc check with the extra rules on the sealed and filled GDS of
the release 1.1 chips (the build of 74b75bd and 6a581c9 in its own folder),
both chips side by side (their layout is that of ``routed.png`` and
``routed_eco.png`` but for the routing and the cells that routing and
the route ECO add), from 11:47 UTC on 25 December 2026, at ``-j 4``::

    signoff run signoff/quetta_extra_drc.toml --only drc -j 4 --out build/signoff/quetta_extra_drc
    signoff run signoff/quetta_eco_extra_drc.toml --only drc -j 4 --out build/signoff/quetta_eco_extra_drc

Sign-off runs the main deck in four parts (front end, back end, wells,
density) and the extra rules in six (``extra0.drc`` to ``extra5.drc``), each
a KLayout process of its own. The runs shared the machine with the release
1.2 flow builds and, from 14:11, the frozen chip's release sign-off.

- The ECO chip's ``extra0`` process (5.8 GB) was stopped by the kernel for
  want of memory at about 12:28. The ECO run was started again at 13:15. At
  14:14 its ``extra0`` was stopped the same way, and at 14:21 its sign-off
  process, so it gave no report.
- The frozen chip's run was stopped at 14:46, with ``extra0`` still running
  after 2 h 54 min, to keep the memory for the release sign-off.

Neither run reached its verdict. The parts that finished wrote their reports:

.. list-table::
   :header-rows: 1

   * - Deck part
     - Rules
     - Frozen chip
     - ECO chip
   * - main deck: front end, back end, wells, density
     - 591
     - 0 markers (back end: the 894 Pad.fR markers of the kit's bond pad
       against its I/O cell, which sign-off notes and does not count)
     - 0 markers, the same 894 Pad.fR
   * - ``extra1`` (LU.a)
     - 1
     - 0 markers
     - 0 markers, in both runs
   * - ``extra2`` (LU.d)
     - 1
     - 0 markers
     - 0 markers, in both runs
   * - ``extra3`` (LU.d1)
     - 1
     - 0 markers
     - 0 markers, in both runs
   * - ``extra4`` (LU.c, LU.c1)
     - 2
     - 0 markers (81 min)
     - not finished
   * - ``extra5``: metal and via rules M1.c to M5.d, V1.b1 to V4.c1, the
       fill rules of Metal1 to TopMetal2, and the slot rules Slt.*
     - 88
     - 0 markers
     - 0 markers, in both runs
   * - ``extra0``: front-end rules NW.*, PWB.*, NBL*, Act.c to Act.e, AFil.*,
       TGO.*, Gat.*, GFil.*, pSD.* and others
     - 179
     - not finished after 2 h 54 min
     - not finished

So 93 of the 272 extra rules ran on the frozen chip and 91 on the ECO chip,
with no marker. The 179 front-end rules of ``extra0`` and, on the ECO chip,
the two latch-up rules of ``extra4`` were not run to the end on either chip.
The runs on the release 1.2 chips above ran every rule.

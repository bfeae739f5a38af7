The kit's extra DRC rules
=========================

Both sign-off configurations set ``[decks] extra_rules = false``, and sign-off
leaves the extra rules out of a ``--release`` run of over 10,000 cells, so no
earlier run had read them. ``make extra-drc`` runs sign-off's drc check alone
with configurations generated from each chip's, with only ``[decks]``
changed (``signoff/quetta_extra_drc.toml``, ``signoff/quetta_eco_extra_drc.toml``).

What was run
------------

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
the two latch-up rules of ``extra4`` were not run to the end on either chip,
and no extra rule ran on the release 1.2 chips. ``extra0`` needs about 6 GB
and more than three hours beside other work, so it has to run alone, with no
flow or sign-off run beside it.

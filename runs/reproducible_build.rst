Builds that repeat
==================

Two builds of the same commit from an empty build folder gave different
chips. The recorded run of 34607e6 and the release 1.1 build of the same flow
and design files routed some thousands of nets differently and ended with
different hold and antenna cells (972,137 um2 of cells against 972,172 um2).
Both used 6 threads.

Where the builds part
---------------------

``make compare-builds`` (``flow/compare_builds.sh``) compares each stage's
database of two builds, first by bytes and then by a dump of every instance
(name, master, place, orientation, status), every net (its pins) and every
routed wire (its encoding), once in the database's own order and once
sorted. On the recorded run against release 1.1::

    3_2_place_iop: same bytes
    3_3_place_gp: bytes differ, design and database order the same
    3_4_place_resized: bytes differ, same design in another database order
    ...
    5_1_grt: bytes differ, same design in another database order
    5_2_route: design differs, 8251 lines of build a not in build b
    ...
    6_final: design differs, 11268 lines of build a not in build b
    BUILDS DIFFER

Global placement left the same instances in the same places, but a
different database. The resizer after it created the same five
``wire18462`` to ``wire18466`` buffers in both builds, and they took
different slots of the instance and net tables (the first line of each
build at the same table position)::

    I u_core/u_panel/gen_scan_out\[7\].u_scan_mux/wire18466 sg13g2_buf_8 638339 1838835 R0 PLACED
    I u_core/u_sequencer/wire18462 sg13g2_buf_8 2691486 1296525 R0 PLACED

The detailed router walks the nets in table order, so from there the same
design was routed differently. Its track assignment already differs::

    [INFO DRT-0186] Done with 27279 vertical wires in 14 frboxes and 24585 horizontal wires in 11 frboxes.
    [INFO DRT-0186] Done with 27314 vertical wires in 14 frboxes and 24629 horizontal wires in 11 frboxes.

Cause
-----

Each step was run again on the databases of the two builds. The resizer
(``3_4_place_resized``), run four times on the recorded run's global
placement at 6 and at 1 thread, gave the recorded run's table order each
time, and on release 1.1's placement gave release 1.1's order. The detailed
router's track assignment, run twice on each build's ``5_1_grt.odb``, gave
that build's own counts each time. Both steps repeat on a given database.

Global placement does not. In timing-driven mode it inserts repair buffers
and deletes them again, and the database reuses freed table slots for later
instances and nets. Run twice side by side on the same
``3_2_place_iop.odb`` at 6 threads, it gave two databases with the same
design, which the resizer then filled in the two orders above. Since only
the order of the freed slots changes, the order follows something outside
the inputs. Run four times with address space randomization off
(``setarch --addr-no-randomize``), two at a time, it gave four
byte-identical databases, so the order follows heap addresses.

Fix
---

``flow/flow.mk`` and ``flow/eco_flow.mk`` start every OpenROAD-flow-scripts
step under ``setarch --addr-no-randomize``, and the placement stage key
includes that setting, so a build folder made without it is placed again.
Sign-off and the project's own checks run as before.

Two builds of the same commit
-----------------------------

Two clean clones of 1853cc5, the commit that brought the fix, built the
frozen chip side by side from empty build folders at 6 threads (``make chip
eco-chip``, 12:15 to 14:08 UTC on 25 December 2026). The first clone is the
release 1.2 build (``runs/release_1_2.rst``), whose chips ``routed.png`` and
``routed_eco.png`` show; the second build's are the same. ``make
compare-builds`` on the two::

    1_synth: same bytes
    ...
    4_cts: same bytes
    5_1_grt: bytes differ, design and database order the same
    5_2_route: same bytes
    5_3_fillcell: same bytes
    5_3_routed: same bytes
    5_4_eco_1: bytes differ, design and database order the same
    ...
    6_final: bytes differ, design and database order the same
    24 stages compared
    BUILDS DIFFER

Every stage holds the same design in the same order. Where the bytes
differ, the dumps read the same instances, nets, routed wires, their flags
and the preferred pin access points of every pin. At ``5_1_grt`` the
difference is the pin access index that the database keeps for 113 antenna
diodes, which detailed routing computes again, and its output is identical
in bytes. From the first route ECO round on, the differing bytes lie in data
that the dumps do not read, and they were not traced. The final outputs
agree:

.. list-table::
   :header-rows: 1

   * - Output
     - Two builds
   * - ``6_final.def``, ``6_final.v``, ``6_final.sdc``, ``scan_chains.txt``
     - identical in bytes
   * - ``6_final.spef``
     - identical but for the ``*DATE`` line
   * - ``6_1_merged.gds``
     - 1,040 bytes differ (time stamps); every cell's shapes and instances
       the same
   * - ``quetta_chip.gds`` (sealed and filled)
     - 60.7 MB of 323 MB differ in bytes; every cell's shapes, by layer, and
       instances the same
   * - sign-off's extracted SPEF of the routed chip, first route ECO round
     - identical but for the ``*DATE`` line

The density fill runs its tiles on several threads, so it writes the same
shapes in another order. The GDS content was compared by a KLayout script
that counts each cell's shapes on each layer and sums a hash of each shape,
which does not depend on their order, and lists each cell's instances.

The ECO chips of the two builds compare the same way (``make compare-builds
FLOW_VARIANT=eco``)::

    5_route: bytes differ, design and database order the same
    6_1_fill: bytes differ, design and database order the same
    6_final: bytes differ, design and database order the same
    6_final.def: same bytes
    6_final.v: same bytes
    6_final.sdc: same bytes
    scan_chains.txt: same bytes
    quetta_chip.gds: same shapes and instances in every cell
    3 stages compared, 3 with the same design in other bytes
    BUILDS SAME DESIGN

On the recorded run against release 1.1, the same script reports the same
design in another order from ``3_4_place_resized`` to ``5_1_grt`` and a
different design from ``5_2_route`` on, and fails.

What stays open
---------------

The stage databases from the first route ECO round on still differ in bytes
outside what the dumps read, so a build is repeatable in its design and its
outputs but not bit for bit in every database. Sign-off's extraction and the
project's own checks run without ``setarch``; their outputs were not
compared between the two builds, apart from the extracted SPEF of the first
route ECO round.

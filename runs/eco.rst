DC-balancing ECO on the frozen chip
===================================

The ECO adds CONTROL.DC_BALANCE, the frame polarity and the two-cycle strobe
(Quetta-BPS specification, section DC balancing (ECO)) to the frozen chip's
final database of the flow of 710db16, the database of the passing whole run
(``runs/closure.rst``). Die, pads, macros and pin order are those of the
frozen chip. ``make eco-chip`` ran at four threads.

Patch and bench
---------------

``eco/rtl.patch`` touches the register block, the sequencer, the panel output
and their wiring in ``quetta_core``. Synthesis of the patched copy gave
31,758 cells against 31,709 of the frozen RTL in the same synthesis (+49),
and 8,624 flip-flops (+7). On the patched copy, sign-off's function checks
passed: lock, design and bench 15 of 15 (``make eco-bench``; 16 of 16 once
``+test=dc_frames`` was added), coverage 704 of
704 lines and 274 of 274 branches, mutants 26 of 30 and 18 of 20. The first
mutant run caught 25 of 30; the survivor in new logic (``~load_abort`` stuck
at 1 in the second strobe cycle) led to the timed field cuts of
``+test=dc_resets``, which catch it. The bit-set tests fail on the frozen
RTL, as they must. With the bit set, the workload gave ``load_cycles`` 1,926
(limit 1,940).

The ECO stage
-------------

``flow/eco_patch.tcl`` finds the registers and nets by name and adds the
patch as gates::

    [INFO FLW-0982] 57 cells added, 7 of them flip-flops
    [INFO FLW-0984] 7 flip-flops stitched at the tail of scan chain 1
    worst slack max 0.493
    worst slack min 0.035
    [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0985] 66 cells added or resized, 138 nets routed again

The new cells were legalized with every frozen cell locked. Detailed routing
needed three rounds of antenna repair and ended with no violation. The six
``reg_addr`` nets had no buffered copy with room for another load
(FLW-0989), so repair split them. Chain 1 grew from 1,215 to 1,222
flip-flops, and the other seven chains kept their lengths.

The ECO's whole run
-------------------

``make signoff-eco FLOW_THREADS=6`` (sign-off of ``signoff/quetta_eco.toml``
on the ECO chip of the flow of 710db16)::

    SIGNOFF FAIL quetta_eco (not signed off): 30 passed; failed: record
    ERROR record  runs/signoff.csv has no row for quetta_eco: run once with --record, and commit it

Every design check passed, frozen and equiv included: setup WNS +0.384 ns,
hold WNS +0.074 ns, 0 DRC markers, LVS clean, load_cycles 1,926. The record
check failed only because the run was made without ``--record``. Sign-off's
counts: cells_added 66, cells_removed 0, cells_moved 0, cells_resized 0,
0.136% of the frozen standard cells against the 2% limit. Sign-off took 58.5 minutes,
with its largest process at 28.8 GB.

The own checks of the same make::

    SCAN SIM PASS        39,136 bits, chain lengths 110 1222 1215 1215 1215 1215 1216 1216
    XCHECK PASS          four-state reset on the patched RTL
    CLOCK LEAD PASS      0.908 to 1.054 ns over the twelve banks, sign-off's slow parasitics
    DUTY CYCLE PASS      worst setup +0.788 ns (slow, 45% high), worst hold +2.188 ns (slow, 55% high)
    FLOORPLAN CHECK FAIL utilization 53.08% is not within 1.0 of 52%

The floorplan miss was the frozen chip's: the check judged the final
database's utilization, where the specification sets it at RTL freeze. The
check now judges the placed database and prints the final figure
(``runs/release.rst``). ``runs/routed_eco.png`` is the ECO chip's routed
layout (``make runs/routed_eco.png``).

Later runs on the same ECO chip (``runs/release.rst``): the run with
``--record`` at 877f2bd (SIGNOFF PASS, 30 checks), the hand-off views, and
the run with ``--release`` at c8bdf22 with the ECO bench of 16 items and the
model agreement of ``eco/model.patch`` (SIGNOFF PASS, 31 checks, record
included).

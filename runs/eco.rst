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

Review row E6 in the ECO bench
------------------------------

The ECO bench faulted every ``NEXT_COLOR`` write within 60 cycles of a field
start, so row E6 of the design review had no test. ``eco/bench.patch`` now
lets such a write leave two colors open, the old one (with ``NEXT_COLOR``
holding the written value, or advanced from the old color when the write
meets the start's own cycle) and the written one. Every field, plane, strobe
and register value that depends on it carries both until slot 0's polarity,
``led_en`` or a ``NEXT_COLOR`` read tells which was taken. The bench still
faults a second such write before the first is told, one whose two colors
have different tables or a pending commit, and one that meets an undecided
``DC_BALANCE`` at the same slot 0.

``+test=dc_frames`` gained a green field and six red and green fields after
its rst_n case, with the bit set. Each field starts 5 ns after a core_clk
edge and meets a write that sets or clears red. Its register update falls in
the cycle before, in or after the cycle in which the sequencer takes the
field start, which a scratch simulation with probes on the sequencer
confirmed (11 cycles from the host_clk restart to the field start, 3 cycles
from the 24th ``spi_sclk`` rising edge to the update). On the ECO RTL::

    dc_frames: NEXT_COLOR writes (cycles after the start pixel, color taken): 5:written:R 6:written:G 7:old:G 5:written:G 6:written:R 7:old:R
    dc_frames: 16 fields shown, 183 planes checked, 0 misses

Sequencer changes made in a scratch copy of the patched RTL and run with the
ECO bench's own Verilator command line:

.. list-table::
   :header-rows: 1

   * - Change
     - dc_frames before
     - dc_frames after
   * - polarity from a red flag taken from ``NEXT_COLOR`` at the field start,
       without the write of that cycle
     - pass
     - fail, 11,053 misses
   * - polarity from a red flag taken from a copy of ``NEXT_COLOR`` one cycle
       late
     - pass
     - fail, 11,053 misses
   * - field start takes the register without the write, and a write in the
       cycle after the start sets the field's own color
     - not run
     - fail, 2 misses
   * - field start takes the register without the write, and the write of
       that cycle is lost
     - not run
     - pass
   * - field start takes the register without the write, and the write of
       that cycle is kept
     - not run
     - pass

"Before" is the dc_frames run of the earlier bench. dc_balance, dc_resets and
dc_workload of the earlier bench also pass on the first two. The last two
take the old color for a write in the start's own cycle, and the bench passes
both, since the pins do not tell that cycle from the one after it. The first
lines of the failing runs, in the order of the table::

    MISS t=29519087000 cycle=983970 led_en at cycle 983962 is 010, expected 001
    MISS t=29526566072 cycle=984219 register 0x03 read 0x0001, expected 0x0000 (mask 0xffff)
    MISS t=29533100144 cycle=984437 register 0x02 read 0x0002, expected 0x0001 (mask 0xffff)

    MISS t=27152477000 cycle=905083 led_en at cycle 905075 is 001, expected 010
    MISS t=27159956072 cycle=905332 register 0x03 read 0x0004, expected 0x0005 (mask 0xffff)
    MISS t=27166490144 cycle=905550 register 0x02 read 0x0001, expected 0x0000 or 0x0002

    MISS t=31899710144 cycle=1063324 register 0x02 read 0x0001, expected 0x0000 or 0x0002

``make eco-bench`` then passed 16 of 16 bench items, on a machine loaded by
other runs::

    PASS  bench        16 of 16 items passed, 53 s
            note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow

dc_frames simulates 40 ms instead of 23 ms. Run back to back with the earlier
bench, it took 13.4 s against 8.1 s, and all runs together 50 s against 49 s
(41 s for the earlier bench on a quieter machine).

``make eco-model`` passed its 62 unit tests and compared 240 digests and 233
loads with ``AGREEMENT PASS``. The release runs of ``runs/release.rst`` used
the bench without these fields. Not run:

- such writes with the bit clear, between green and blue, or at a field that
  is abandoned
- the ECO mutant and coverage runs and the bench on gate-level netlists

Reference model
===============

The reference model (``model/quetta_model.py``) is an executable form of the
Quetta-BPS specification, written in Python with the standard library only.
It takes a pixel stream and a list of register writes, and gives for every
completed field the twelve banks' 960 words as the SRAM half holds them, the
panel bus words of every load with ``panel_start`` and ``panel_xfer``, and the
``led_en`` on-times. The testbench computes the same digests from its own
expectations, and ``scripts/check_model_agreement.py`` compares the two.

What is modelled
----------------

.. list-table::
   :header-rows: 1

   * - Function
     - Model
   * - Field framing
     - position count, field start, ``ORPHAN``, ``SHORT`` and ``LONG``
   * - Segments and orderings
     - six orderings (N = 6), (rank, bank) order with repeated ranks,
       ordering registers taken at each field start, reset rotation, writes
       to orderings 6 and 7 ignored
   * - Remapper
     - cost rule on sums of bank offsets with still and moving neighbors, the
       missing-neighbor rule, ties to the lower ordering, still pixels on
       ordering 0
   * - Packing and completion
     - 64-pixel words, ``{half, w}`` addressing, half swap at completion, the
       first field after rst_n in half 1
   * - Color
     - ``NEXT_COLOR`` assigned and advanced at every field start, writes of 3
       ignored, red after the receiver reset and writes ignored while
       ``RX_RESET`` is set
   * - Slot schedule
     - ``L = 1,925``, slot 0's command two cycles after the completion,
       stretch to 1,922 with ``STRETCH``, slot 11 up to the next field's first
       strobe, cut and abort with ``CUT``
   * - LED enables
     - on-time from each strobe, ended by the next strobe
   * - Slot tables
     - shadow copies, per-color commit at completion, ``LOCKED``
   * - Receiver reset
     - open field abandoned without ``SHORT``, pixels ignored while the bit is
       set and dropped as orphans until the next field start
   * - ``ERROR``
     - sticky bits with write-1-to-clear, an event in the cycle of its clear
       wins

Every pixel's slot vector is checked to show its exact code weight, every
completed field to hold exactly words 0 to 959 in order, and every schedule to
keep its strobes in order, its load commands at least 1,922 cycles apart and
its LED on-times apart. A failed check stops the case with ``MODEL FAIL``.

What is left out
----------------

The model has no clock-domain crossing. The FIFO is taken as always empty, so
``OVERFLOW`` is never raised, and the cycle-exact timing of pixels through the
crossing and of the completion after the last pixel is not modelled. Register
writes take effect between two pixels, and a completion takes effect right
after its field's 61,440th pixel, before any write placed before the next
pixel. SPI framing and timing, ``irq``, ``STATUS``, rst_n during a run, scan,
and the one-cycle wait of a write behind a read are not modelled. An aborted
load's words are listed up to the cycle of the completion that aborts it,
where the hardware may show up to four more.

Time
----

The model counts the core cycles of the testbench run that a case describes.
A case gives the field period and the pixel spacing, which is the host_clk
period over the core_clk period. The host clock is 27 MHz in every run. The
workload and still runs keep the core clock at 90 MHz (spacing 37037/11111).
The other runs shorten the simulation with a 30 ns core clock, which still
keeps up with the host (spacing 37037/30000), so a field's stream takes
75,852 core cycles instead of 204,802.

The ``n``-th field start is placed at ``n`` field periods, or one cycle after
the pixel before it if that is later, so a period of 0 sends every field
start right after the pixel before it. Every following pixel ``k`` pixels
later is placed ``floor(k x spacing)`` cycles after it. A field completes in
the cycle of its 61,440th pixel. Display events are given in cycles after
their own field's completion, and the distance between completions decides
cuts. The model places the completions of the cases in these cycles:

.. list-table::
   :header-rows: 1

   * - Case
     - Core clock period
     - Field period
     - First completion
     - Distance between completions
   * - workload
     - 11.111 ns
     - 204,802
     - 204,798
     - 204,802
   * - still
     - 11.111 ns
     - 500,000
     - 204,798
     - 500,000
   * - orderings
     - 30 ns
     - 75,852
     - 75,850
     - 75,852
   * - gradient
     - 30 ns
     - 75,852
     - 75,850
     - one field
   * - rx_reset
     - 30 ns
     - 0
     - 75,850
     - 122,764
   * - framing
     - 30 ns
     - 0
     - 80,911
     - 75,913
   * - display
     - 30 ns
     - 78,500
     - 75,850
     - 78,500, 78,500

The testbench holds the host back while a group of register writes due
before a pixel is still on the SPI port, so its cycles can run later than the
model's. Only the digests are compared.

The next completion (cycle ``C``) ends the previous field's schedule in cycle
``C + 1``. Where the specification leaves the outcome open, the model takes
these rules:

- A load command due in cycle ``C`` is issued and then aborted, and a
  stretch that delayed it raises ``STRETCH``. A command due in ``C + 1`` or
  later is dropped and raises nothing.
- A strobe due in ``C + 1`` is issued and its load is not aborted. When it is
  slot 11's strobe, every plane of the field is shown and ``CUT`` is not set,
  so the ``L + 1`` term of the fit rule is exact.

Stimulus and digest
-------------------

A case file in ``tests/cases`` is a JSON object:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``name``
     - case name
   * - ``bench_run``
     - name of the testbench run that uses the same stimulus, from its
       plusargs (``test=workload``)
   * - ``description``
     - the stimulus in words
   * - ``image``
     - ``generator`` (``seed``, and ``motion`` of ``still`` to clear every
       motion flag), ``gradient`` (``x_step``, ``y_step``, ``field_step``,
       ``motion_block``) or ``flat`` (``code``, ``motion``)
   * - ``fields``
     - number of image fields
   * - ``field_cycles``, ``pixel_cycles``
     - field period in core cycles, and pixel spacing as a fraction of core
       cycles (``"37037/11111"``)
   * - ``stream``
     - runs of pixels (``field``, ``first``, ``count``, ``start``), where
       ``start`` raises ``host_field_start`` on the run's first pixel; by
       default every image field in full, each with a field start
   * - ``writes``
     - register writes (``address``, ``value``) or a color's whole shadow
       table (``color``, ``table`` of bank, ``LENGTH`` and ``ONTIME``), each
       applied before stream pixel ``before``, in file order
   * - ``expect``
     - completed image fields, their colors, errors raised, orderings used,
       cuts, the final ``ERROR`` value, and counters that must not be zero

The generator is a 32-bit linear congruential generator,
``s(n+1) = (1664525 s(n) + 1013904223) mod 2^32`` with ``s(0)`` the seed,
advanced once before each pixel. A pixel takes ``code = s[31:24]`` and
``motion = s[22] AND s[21]``, and pixel ``p`` of image field ``f`` uses the
state after ``61,440 f + p + 1`` steps. A gradient pixel ``(x, y)`` of field
``f`` has code ``(x_step x + y_step y + field_step f) mod 256`` and moves when
``x div motion_block + y div motion_block + f`` is odd.

The digest of completed field ``k`` (in completion order from 0) and bank
``b`` is the CRC-32 of zlib over the bank's 960 words, each fed as eight bytes
with the least significant byte first. It is printed as
``DIGEST field=<k> bank=<b> crc=<8 lower-case hex digits>``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Covers
   * - workload
     - seed 1, 4 fields back to back, reset orderings, every color on a
       table of one weight unit at 750 cycles (192,880 cycles of the field),
       a compact red table committed after the red field has completed
     - sustained throughput, 25% moving pixels, every ordering taken, a
       commit that waits for the next field of its color
   * - orderings
     - seed 2, 2 fields back to back, all six orderings programmed with
       repeated, out-of-order and high ranks, orderings 1, 3, 4 and 5
       changed in mid-field 0
     - a programmed ordering 0, repeated and out-of-order ranks, orderings
       taken at field start, every ordering taken
   * - still
     - seed 3 codes, motion clear, 2 fields at the 60 Hz period, orderings 0
       to 3 programmed, a red table at its limit of 500,000 cycles
     - still pixels on ordering 0, on-times at 60 Hz, a table that fills
       the period without ``CUT``
   * - gradient
     - gradient, 4-pixel motion blocks, 1 field, orderings 1 to 3
       programmed
     - left and upper neighbors missing, still and moving, ties
   * - rx_reset
     - seed 5, receiver reset after pixel 29,999 of field 1 with a
       ``NEXT_COLOR`` write during it, pixels 30,000 to 37,999 of field 1
       sent without field start, a red table of 500-unit slots shown through
       the reset, a new red table committed in field 2
     - the spliced field never completes and sets no ``SHORT``, ``ORPHAN``,
       color back to red
   * - framing
     - seed 6, orphan, short and long pixels, ``NEXT_COLOR`` writes of 0 and
       3, 300 pixels of field 3 ended short by field 4
     - framing errors raised and cleared one at a time, a write of 3
       ignored
   * - display
     - seed 7, 3 fields, a red table written but never committed, a green
       table with a stretched slot and bank 12 committed, a write to it
       while locked, a blue table committed in field 1
     - commit, ``LOCKED``, ``STRETCH``, bank 12, a cut during the load of
       green's slot 4

Each case describes one testbench run, with the same image, stream, writes
and field period. The testbench issues some writes beside the stream without
holding it (the error clears of the framing run, the receiver reset, and the
later red tables of the workload and rx_reset runs), so they land later than
in the model. The cases place them where the delay changes no digest and no
expected outcome. The runs also check ``irq`` at its pin, which the model
does not have.

The testbench slows the core clock to 100 ns for field 3 of the framing run,
so that its pixels overflow the FIFO. The model takes every pixel of field 3
instead, and the field completes in neither. The registers and resets runs
have no case and print no digest, since they check the SPI port and rst_n
during a run.

The resets run also sets ``RX_RESET`` in test mode, where the receiver reset
does not reach the host domain, and expects ``STATUS.RX_IN_RESET`` to stay
high after the bit is cleared and to fall with the next rst_n. The orderings
run reads ``STATUS`` 20, 55, 90, 125 and 160 cycles before the strobes of
slots 1 to 5 of its green field, while each load is still active. The
testbench retires each plane and strobe as soon as the panel check has passed
its last cycle, which can come before a read frame ends, so it takes the
expected ``STATUS`` at the read's 8th ``spi_sclk`` rising edge.

The reset orderings light the equal-weight banks in different places of the
field, so moving pixels take every ordering even without ordering writes.
The gradient case gives ordering 3 reversed ranks, because seven equal ranks
light the banks exactly as the reset ordering 0 does, and ties go to the
lower number, so such an ordering would never be chosen.

Worked examples
---------------

Reset orderings
~~~~~~~~~~~~~~~

Ordering ``o`` resets to rank ``(j + o) mod 7`` for bank ``5 + j``, so it
lights bank ``5 + (7 - o) mod 7`` first and continues in bank order. The sums
``S_o(v)`` of the bank offsets ``j`` that light for each value ``v`` are:

.. list-table::
   :header-rows: 1

   * - Ordering
     - Banks in lighting order
     - v = 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 0
     - 5 6 7 8 9 10 11
     - 0
     - 1
     - 3
     - 6
     - 10
     - 15
     - 21
   * - 1
     - 11 5 6 7 8 9 10
     - 6
     - 6
     - 7
     - 9
     - 12
     - 16
     - 21
   * - 2
     - 10 11 5 6 7 8 9
     - 5
     - 11
     - 11
     - 12
     - 14
     - 17
     - 21
   * - 3
     - 9 10 11 5 6 7 8
     - 4
     - 9
     - 15
     - 15
     - 16
     - 18
     - 21
   * - 4
     - 8 9 10 11 5 6 7
     - 3
     - 7
     - 12
     - 18
     - 18
     - 19
     - 21
   * - 5
     - 7 8 9 10 11 5 6
     - 2
     - 5
     - 9
     - 14
     - 20
     - 20
     - 21

The sums of the ranks themselves would be ``v (v - 1) / 2`` under every
rotation. The largest emission is ``T = 4 x 21 + 3 = 87``, for ``t = 31``
under any ordering.

Cost
~~~~

Pixel A at (0, 0) has code 0x68 (``t = 13``, ``v = 3``, ``h = 1``) and pixel B
at (1, 0) has code 0xC8 (``t = 25``, ``v = 6``, ``h = 1``) and moves. A has no
neighbor and takes ordering 0, with slot vector 0x0E8, whether it moves or
not. Orderings 2 and 3 are programmed, and the others keep their reset ranks.

.. list-table::
   :header-rows: 1

   * - Ordering
     - Ranks of banks 5 to 11
     - S(3)
     - S(6)
     - T(13)
     - T(25)
     - Cost, A still
     - Cost, A moving
   * - 0
     - 0 1 2 3 4 5 6
     - 3
     - 15
     - 13
     - 61
     - 48
     - 48
   * - 1
     - 1 2 3 4 5 6 0
     - 7
     - 16
     - 29
     - 65
     - 52
     - 36
   * - 2
     - 3 3 0 7 7 1 0
     - 13
     - 17
     - 53
     - 69
     - 56
     - 16
   * - 3
     - 6 6 6 6 6 6 6
     - 3
     - 15
     - 13
     - 61
     - 48
     - 48
   * - 4
     - 4 5 6 0 1 2 3
     - 12
     - 19
     - 49
     - 77
     - 64
     - 28
   * - 5
     - 5 6 0 1 2 3 4
     - 9
     - 20
     - 37
     - 81
     - 68
     - 44

A still neighbor is scored against ordering 0's ``T(13) = 13``, and a moving
one against the same ordering's ``T(13)``. With A still, B takes ordering 0
on a tie with ordering 3, and slot vector 0x7E8. With A moving, B takes
ordering 2, which lights banks 7, 11, 10, 5, 6 and 8 for ``v = 6``, and slot
vector 0xDE8. Ordering 3 has seven equal ranks and so matches ordering 0 for
every code.

Rank order
~~~~~~~~~~

Ordering 2 above puts the seven banks in the order 7, 11, 10, 5, 6, 8, 9, so
``pos`` for banks 5 to 11 is 3, 4, 0, 5, 6, 2, 1. A value of 1 lights bank 7
alone and a value of 2 lights banks 7 and 11.

Slot schedule
~~~~~~~~~~~~~

A three-slot table, in which the last slot plays the part of slot 11, with
the field completing in cycle 0 and the next field in cycle 10,000:

.. list-table::
   :header-rows: 1

   * - Slot
     - Bank
     - LENGTH
     - ONTIME
     - Effective length
     - Command
     - panel_start
     - panel_xfer
     - LED on
     - LED off
   * - 0
     - 2
     - 200
     - 1,000
     - 3,200
     - 2
     - 7
     - 1,927
     - 1,927
     - 2,927
   * - 1
     - 7
     - 50
     - 2,500
     - 1,922
     - 3,202
     - 3,207
     - 5,127
     - 5,127
     - 7,049
   * - 2
     - 12
     - 0
     - 700
     - to the next field
     - 5,124
     - 5,129
     - 7,049
     - 7,049
     - 7,749

Slot 1 is stretched, which raises ``STRETCH`` in cycle 5,124, when the command
that it delays is issued. Slot 2's ``panel_start`` comes two cycles after slot
1's ``panel_xfer``, so a strobe held for two cycles still ends before it. The
next field's first strobe is in cycle 11,927. If the next field completes in
cycle 6,000 instead, slot 2's load is aborted, ``CUT`` is raised, and slot 1's
LED stays on for its whole 2,500 cycles, up to cycle 7,627.

The cycle of the next completion decides how the field ends:

.. list-table::
   :header-rows: 1

   * - Next completion
     - Outcome
     - Errors
   * - 5,123
     - slot 2's command, due in 5,124, is dropped and slot 1's load is aborted
     - ``CUT``
   * - 5,124
     - slot 2's command is issued, then aborted with slot 1's load
     - ``STRETCH``, ``CUT``
   * - 5,126
     - slot 1's strobe in 5,127 is issued and its LED stays on up to the next
       field's first strobe in 7,053, and slot 2's load is aborted
     - ``STRETCH``, ``CUT``
   * - 7,048
     - slot 2's strobe in 7,049 is issued and its LED is on up to 7,749
     - ``STRETCH``
   * - 7,049
     - every slot is shown
     - ``STRETCH``

Running
-------

``make model`` runs the unit tests of these examples and of the agreement
script, then every case, and prints the digests and a summary for each case
(fields completed, orderings histogram, neighbor counts of moving pixels,
errors and the final ``ERROR``, strobes, aborted loads, first words that
meet a strobe held for two cycles, and LED cycles). It writes a panel bus and
LED trace of each case, and a testbench-style log of its digests, under
``build/model``. The model takes any case files on its command line
(``model/quetta_model.py --log <folder> --trace <folder> <cases>``), writes
``run.<bench run>.log`` and ``<case>.trace`` into the two folders, and exits
with status 1 after any ``MODEL FAIL``.

All 44 unit tests pass, and every case ends in ``MODEL PASS`` with these
results:

.. list-table::
   :header-rows: 1

   * - Case
     - Fields completed
     - Moving pixels
     - Orderings taken
     - Errors (final ``ERROR``)
     - Strobes (aborted loads)
     - LED cycles
   * - workload
     - 4 (RGBR)
     - 61,832
     - 0 to 5
     - none (0x0000)
     - 48 (0)
     - 589,050
   * - orderings
     - 2 (RG)
     - 30,573
     - 0 to 5
     - none (0x0000)
     - 24 (0)
     - 24,000
   * - still
     - 2 (RG)
     - 0
     - 0
     - none (0x0000)
     - 24 (0)
     - 425,636
   * - gradient
     - 1 (R)
     - 30,720
     - 0, 1, 3, 5
     - none (0x0000)
     - 12 (0)
     - 12,000
   * - rx_reset
     - 2 (RR)
     - 38,300
     - 0 to 5
     - ``ORPHAN`` (0x0002)
     - 24 (0)
     - 70,800
   * - framing
     - 2 (GR)
     - 31,890
     - 0 to 5
     - ``ORPHAN``, ``SHORT``, ``LONG`` (0x0004)
     - 24 (0)
     - 24,000
   * - display
     - 3 (RGB)
     - 46,296
     - 0 to 5
     - ``STRETCH``, ``CUT``, ``LOCKED`` (0x0020)
     - 28 (1)
     - 49,780

No first word meets a strobe held for two cycles in any case. In the still
case the red slot 11 strobe comes 499,991 cycles after the red completion,
and its 1,936-cycle on-time ends in the cycle of the green field's first
strobe.

``scripts/check_model_agreement.py`` takes a testbench log, or the folder of
a ``signoff run --only bench`` run (the logs are ``bench/run.<run>.log``). It
compares every DIGEST line of each run with the model's digests for the case
that names that run, and fails on a missing, extra, repeated, different or
unreadable line, on a run that the testbench lists but the folder lacks, and
when no DIGEST line is found at all. ``make model-agree`` runs the testbench
through ``signoff`` and then the comparison.

Mutants that no test can show
-----------------------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. Before the test-mode receiver reset was added to the resets
run, six of them survived both the frozen bench and the ECO bench. One of
them, ``quetta_receiver.sv`` line 115 with the term
``host_reset_seen | (flush_armed & ~host_ready)`` stuck at 1, releases the
receiver's core side when ``RX_RESET`` is cleared without the host side
having been seen in reset. The resets run catches it, because in test mode
``STATUS.RX_IN_RESET`` must stay high up to rst_n. The other five change no
port in any case that the specification defines, for the reasons below,
which come from the RTL. The numbers are those of the frozen run and then
the ECO run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Mutant
     - Change
     - Why no port shows it
   * - 6 and 5, ``quetta_sync.sv`` line 12
     - The first stage of the SPI port's ``spi_sclk`` synchronizer is never
       reset.
     - The stage keeps sampling ``spi_sclk`` during rst_n, so it differs
       from the design only in the sample taken on the edge at which the
       core domain leaves reset, and only for the next cycle. The
       synchronized ``spi_cs_n`` reads low in that cycle, so the port may
       count one more edge. With ``spi_cs_n`` high, as the specification
       asks of a master until the reset has ended, the count is cleared in
       the next cycle and the bit shifted in with it leaves the shift
       register before any address or data bit is taken. With ``spi_cs_n``
       low, the count differs only for an ``spi_sclk`` that falls within
       one core cycle after the release, which the specification does not
       place to the cycle for an asynchronous input.
   * - 13 and 13, ``quetta_clock_gate.sv`` line 8
     - The test enable of bank 7's capture clock gate is inverted, so the
       gate is open in every functional cycle.
     - The capture register then loads DOUT in every cycle. DOUT changes
       only on a read, and every read is captured in the next cycle anyway,
       except one cut off by rst_n or by a load abort. After such a read
       the register's valid flag stays low, so the AND gate behind the
       register holds the bank's read data at zero until the next load has
       captured its own first word. In shift the gate would stay closed,
       but at RTL the capture register has no scan path and the scan
       outputs are tied low.
   * - 27 and 27, ``quetta_sequencer.sv`` line 226 (257 with the ECO)
     - ``lead_last[1]`` is cleared when a field completes instead of being
       held.
     - ``lead_last[1]`` is read only through ``strobe[1]``, which needs
       ``lead_active[1]``. The completion that clears it clears
       ``lead_active[1]`` too, and only a load command sets
       ``lead_active[1]`` again, writing ``lead_last[1]`` in the same
       cycle. The cleared value is never read.
   * - 93 and 93, ``quetta_packer_lane.sv`` line 67
     - Bank 5's write request is not masked by the receiver reset.
     - A word that waits in bank 5's write register in the first cycle of a
       receiver reset is still written, because its pending flag clears only
       at the end of that cycle. The word goes to the incoming half, which
       no load reads, and it completes no field, because the same reset
       clears every bank's completion flag. A field that completes
       afterwards has written all 960 words of that half from word 0
       before the halves swap.
   * - 105 and 105, ``quetta_bank_controller.sv`` line 54
     - Bank 2's SRAM read enable register is never reset.
     - When rst_n asserts while the read enable is high, the SRAM performs
       one more read on the next clock edge. A read changes only DOUT, and
       the same reset holds the capture enable low, so that DOUT is never
       captured. The next load's first read replaces it.

With the test-mode receiver reset in the resets run,
``signoff run signoff/quetta.toml --only mutants`` caught 27 of 30 and 18 of
20 mutants (543 s at ``-j 4``), and ``make eco-mutants`` caught 27 of 30 and
18 of 20 on the ECO bench (602 s at ``-j 4``). In both runs the resets run
caught the receiver's mutant and the five above survived.

DC balancing (ECO)
------------------

The ECO chip's model is this model with ``eco/model.patch`` applied, which
``make eco-source`` does in the patched copy of the sources, together with
the agreement script and two cases of the ECO testbench. Everything above
stays true of the frozen model, its cases and its script.

The patched model reads bit 1 of every CONTROL write as ``DC_BALANCE`` and
returns it in CONTROL reads. Each load takes the bit and the polarity as they
are in its command cycle, by the rules of the Quetta-BPS specification,
section DC balancing (ECO). The polarity is true while the bit is clear and
changes over at the slot 0 command of every red field that takes the bit
set. A load that took the bit set has the two-cycle strobe, and an inverted
load carries the complement of every word. An aborted load keeps what its
command took, so an aborted slot 0 of a red field still begins a frame. The
trace shows the inverted words and the second strobe cycle.

Writes placed by a load command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write placed before a pixel takes effect between two pixels, which is too
coarse for a write next to a load command. A case can place a CONTROL write
by a load command instead, with these keys in place of ``before``:

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``field``, ``slot``
     - the load, with fields counted in completion order from 0
   * - ``edge``
     - the cycle of the frame's 24th ``spi_sclk`` rising edge, plus the pad
       delay, counted from that load's command
   * - ``address``, ``value``
     - CONTROL and the written value, with ``RX_RESET`` clear

A command more than 4 cycles after the edge takes the written value, one 3
or 4 cycles after it takes either value, and an earlier one the old value.
When a command falls in that window, the model keeps both orders and works
every later load out for each. These writes are applied after the pixel
stream, so they may change ``DC_BALANCE`` only, and a case must not place
one inside a receiver reset.

Load lines
~~~~~~~~~~

Every ECO testbench run that has a case prints one line per plane, taken
from the pins:

``LOAD field=<k> slot=<s> bank=<b> data=<true|inverted> strobe=<n>``

.. list-table::
   :header-rows: 1

   * - Item
     - Meaning
   * - ``field``
     - completed field in completion order, as in the digest
   * - ``data``
     - ``true`` when all 1,920 words equal the plane's words, ``inverted``
       when all equal their complements, ``mixed`` otherwise
   * - ``strobe``
     - consecutive ``panel_xfer`` cycles from the first strobe cycle, up to
       three
   * - ``aborted`` (in place of data and strobe)
     - a load aborted by a field cut, whose words after the cut are free
   * - ``lost`` (in place of data and strobe)
     - a plane cut by rst_n, which only runs without a case have

The patched model prints the same lines for the first order that it allows.
The patched agreement script compares the LOAD lines of each run with every
order that the model allows for that run's case, and passes when they equal
one of them. It fails on a missing, extra, repeated, different or unreadable
LOAD line, on a run that prints LOAD lines but has no case, and when no LOAD
line is found at all, besides every digest failure above. A failure is
reported against the order nearest to the testbench.

``make eco-model`` runs the patched unit tests and then the patched script
on the logs of the last ``make eco-bench``. Besides the frozen tests, the
unit tests work through the polarity rules, the write window on either side
and at a red slot 0, and an aborted red slot 0. They also give the script a
flipped polarity, a missing LOAD line, a line that takes its polarity from
one order and its strobe from the other, and an unreadable line, each of
which must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Covers
   * - dc_workload
     - the workload case with CONTROL written 0x0002 before pixel 0
     - frames beginning at the red fields 0 and 3, green and blue fields in
       an inverted frame, the two-cycle strobe at 90 MHz
   * - dc_balance
     - seed 11, four red fields 75,852 cycles apart, slot 1 on bank 15 and
       slot 8 stretched, the bit set and cleared by load commands in
       mid-plane and mid-frame, and cleared once with the edge three cycles
       before the slot 1 command of field 3
     - the bit set in mid-frame and cleared at once to true, a plane of no
       bank inverted to ones, a write in the window with two orders

What stays with the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no rst_n, no host_clk that stops and no completion timing to
the cycle, so the dc_resets run has no case and prints no LOAD line. Its
rst_n pulses in a held strobe's second cycle and in the word 0 cycle that
follows a held strobe, its receiver resets, and its field completions placed
next to a held strobe are checked by the testbench alone. The dc_frames run
has no case either, because its writes are timed from field completions
placed to the cycle and it pulses rst_n in an inverted plane. Its write
window sweep, green fields alone, abandoned red field and ``NEXT_COLOR``
writes next to field starts are checked by the testbench alone as well. The
registers and resets runs have no case, as on the frozen chip. Writes placed before a pixel land later in the testbench than in the model, so the cases change
``DC_BALANCE`` that way only before pixel 0.

Results
~~~~~~~

``make eco-bench`` passed 16 of 16 bench items, and ``make eco-model`` then
passed its 62 unit tests and compared 240 digests and 233 loads of eight
runs with ``AGREEMENT PASS``. In that ``make eco-bench``, on the bench patch
with the dc_balance field 3 check held to one order, the runs took 49 s in
all, 9 s over sign-off's 40 s note. The loads of each field, one letter a
slot (``f`` bit clear, ``t`` true, ``i`` inverted, ``a`` aborted, ``-`` not
loaded), were:

.. list-table::
   :header-rows: 1

   * - Run
     - Loads
     - Loads of each field
   * - dc_workload
     - 48
     - iiiiiiiiiiii iiiiiiiiiiii iiiiiiiiiiii tttttttttttt
   * - dc_balance
     - 48
     - fffttttttttt iifffttttttt iiiiiiiiiftt iifffttttfff
   * - display
     - 29
     - ffffffffffff ffffa------- ffffffffffff
   * - orderings, still, rx_reset, framing
     - 24 each
     - ffffffffffff ffffffffffff
   * - gradient
     - 12
     - ffffffffffff

The model takes a command three or four cycles after the edge's cycle as
either value, which for an edge in the middle of its cycle is one cycle
wider than the specification, so in dc_balance it also allows
``iffffttttfff`` for field 3. There the edge comes two and a half cycles
before slot 1's command, the register update falls in the cycle after the
command, and the specification gives the old value. The testbench accepts
only ``iifffttttfff``, and the chip took the old value. The six runs with
the bit clear show every load as on the frozen chip.

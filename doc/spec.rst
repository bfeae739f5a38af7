Quetta-BPS specification
========================

Quetta-BPS is the bit-plane scheduler of a field-sequential LCoS driver. It
receives 8-bit pixel codes from a host, splits every code into twelve display
segments, keeps each segment's bit plane of a 320 x 192 field in its own
2048x64 SRAM, and replays the planes to the panel over a 32-bit bus at the
90 MHz core clock, in the order and for the durations that a per-color slot
table gives. Three color fields (red, green, blue) make one frame, and the
display is slaved to the host's field rate.

The chip is one flat level, ``quetta``, with the top module ``quetta_chip``
(73 pads and ``quetta_core``). Ports and registers are listed in the
Quetta-BPS interface specification. This document gives the behaviour that
verification relies on, the clocking, and the floorplan with its budgets.
The ECO chip is the same design with DC balancing added as an engineering
change on the signed-off layout (see DC balancing (ECO)).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - pixel receiver
     - registers the host bus at the pads and writes each valid pixel into
       an 8-entry asynchronous FIFO with Gray-coded pointers
     - host_clk, core_clk
   * - remapper
     - frames the field, splits each code into segments, picks one of N
       segment orderings per pixel and emits a 12-bit slot vector
     - core_clk
   * - packer lanes (12)
     - collect each bank's slot bit into 64-bit words
     - core_clk
   * - bank controllers (12)
     - arbitrate SRAM reads and writes, capture read data under the SRAM pins
     - core_clk
   * - slot sequencer
     - holds the slot tables, issues load commands, transfer strobes and LED
       enables
     - core_clk
   * - panel output
     - OR tree over the banks, 64-to-32 gearbox, output registers, forwarded
       clock
     - core_clk
   * - SPI register port
     - mode 0 slave, oversampled on core_clk
     - core_clk

A bank controller, its packer lane and its capture register form one bank
slice, placed in the channel under its SRAM.

Pixel input
-----------

The host drives ``host_code[7:0]``, ``host_motion``, ``host_valid`` and
``host_field_start``, all sampled on the rising edge of ``host_clk``
(27 MHz at most). A cycle with ``host_valid`` high carries one pixel. A pixel
with ``host_field_start`` high is the first pixel of a new field.
``host_field_start`` is ignored in cycles without ``host_valid``. Pixels of a
field arrive in raster order, line by line from the top, each line from the
left, so pixel index ``p = 320 y + x``. The host may send a pixel in every
host_clk cycle, without gaps.

The receiver writes each pixel, with its field-start flag, into the FIFO. The
core reads at most one pixel per core_clk cycle and never stalls, so the FIFO
fills only when the core clock is slower than the host clock or the core side
is held in reset. A pixel that arrives while the FIFO is full is dropped and
sets ``OVERFLOW``, unless the receiver reset holds the core side, which only
test mode allows. A pixel is written into the FIFO on the host_clk rising
edge after the one that samples it, so host_clk must give one more rising
edge after a field's last pixel for the field to complete.

Field framing
~~~~~~~~~~~~~

A field has 61,440 pixels. The remapper counts the pixels of the field being
received and applies these rules, in stream order:

- A field-start pixel always begins a new field at pixel 0. If the field
  before it had fewer than 61,440 pixels, ``SHORT`` is set and that field is
  abandoned. Its half of the SRAMs keeps whatever was written.
- A pixel without field start that arrives while no field is open (after
  rst_n, after a receiver reset, or after a field's 61,440th pixel) is
  dropped. It sets ``ORPHAN`` if no field has started since the last reset,
  and ``LONG`` if the last field already has all its pixels.
- Every accepted pixel advances the position. The field's 61,440th pixel
  closes it.

Segments and orderings
----------------------

Every code is split into twelve segments, one per bank. Bank ``k`` for
``k = 0`` to 4 holds code bit ``k`` (weight ``2^k``). Banks 5 to 11 hold seven
segments of weight 32 each, which together show the code's top three bits
``v = code[7:5]``. Exactly ``v`` of them are lit, so every pixel shows its
exact code weight under any ordering.

An ordering gives each of the seven equal-weight banks a 3-bit rank
(``rank[j]`` for bank ``5 + j``). The lit banks for a value ``v`` are the
first ``v`` banks in ascending order of (rank, bank number). Ranks may repeat
and need not be below 7. With ``pos[j]`` the number of banks that come before
bank ``5 + j`` in that order, bank ``5 + j`` is lit when ``pos[j] < v``.

The remapper has N orderings (N = 6 in this design, set from the first synthesis count; the plan accepts 2 to 8).
Each is set by two registers. Ordering registers are copied into use when a
field-start pixel is accepted, so a write takes effect at the next field
start and never within a field. The reset values rotate the ranks, so that
ordering ``o`` gives bank ``5 + j`` the rank ``(j + o) mod 7``.

Remapper
--------

For each accepted pixel the remapper chooses an ordering and emits the slot
vector: bits 4 to 0 are ``code[4:0]``, and bit ``5 + j`` is set when bank
``5 + j`` is lit under the chosen ordering.

Neighbors
~~~~~~~~~

Each pixel is compared with its left neighbor (the previous pixel of the same
line) and its upper neighbor (the pixel at the same position in the line
above). For a neighbor, only its top five code bits ``t = code[7:3]`` and its
motion flag are kept. The upper neighbors are held in a 320-entry line of
flip-flops that advances once per accepted pixel. A pixel in the first
column (x = 0) has no left neighbor and a pixel in the first line (y = 0) has
no upper neighbor. A missing neighbor takes no part in the cost.

Cost rule
~~~~~~~~~

For an ordering ``o`` and a value ``v``, ``S_o(v)`` is the sum of ``j`` over the
banks ``5 + j`` lit for ``v`` under ``o`` (0 for ``v = 0``, at most 21). The bank
offset ``j`` stands for the segment's place in the field, which is its place
in the reset slot tables. A sum of ranks would not serve, since every
permutation of the same ranks gives the same sums. For five top bits
``t = {v, h}`` with ``h = t[1:0]`` (code bits 4 and 3),

``T_o(t) = 4 S_o(v) + h``.

This is a measure of where in the field the pixel's large segments emit. The
cost of ordering ``o`` for a moving pixel ``P`` is the sum over its present
neighbors ``Q`` of

``| T_o(t_P) - T_m(t_Q) |``, where ``m = o`` if ``Q`` moves and ``m = 0`` if
``Q`` is still.

A still neighbor is assumed to show ordering 0, and a moving neighbor to make
the same choice as the pixel. The remapper picks the ordering of least cost,
and on a tie the lower ordering number. A still pixel (motion flag clear)
always takes ordering 0. With no neighbor present every cost is zero, so
ordering 0 is taken.

Packing
-------

A plane is 960 words of 64 pixels, in raster order, five words to a line. Bit
``i`` of word ``w`` is the slot bit of pixel ``64 w + i``. Each packer lane
shifts its bank's slot bit in with every accepted pixel and copies the
completed word into a write register after the word's 64th pixel. The write
register holds the word until its bank is free.

The SRAM address is ``{half, w}`` with ``w`` in bits 9 to 0. Bit 10 selects the
half. The displayed half is read by loads, and the other half (the incoming
half) is written. Reads have priority. A load reads at most every other
cycle, so a write waits at most one cycle, and the next word of the same bank
is at least 64 pixels later.

A field is complete when word 959 has been written in all twelve banks. A
field completes in a cycle that begins at most one host_clk period plus 12
core_clk cycles after the host_clk edge that samples its last pixel. The
halves then swap: the incoming half becomes the displayed half. After rst_n
half 0 is displayed and the first field is written into half 1.

Color
-----

Each field has a color: red (0), green (1) or blue (2). The color register
``NEXT_COLOR`` gives the color of the next field. Every accepted field-start
pixel assigns that color to the new field and then advances ``NEXT_COLOR``
(red, green, blue, red), whether or not the field completes. Software can
write ``NEXT_COLOR`` at any time. rst_n and the receiver reset set it to red, and while RX_RESET is set it
stays red and ignores writes.

The color is kept with the field and passes to the display when the field
completes. ``STATUS.DISPLAYED_COLOR`` gives the color of the field whose
plane was transferred last, and the LED enables follow that color.

Display sequencing
------------------

Slot tables
~~~~~~~~~~~

Each color has a table of twelve slots. Slot ``s`` holds a bank (4 bits), a
length ``LENGTH`` (12 bits, in units of 16 core cycles) and an LED on-time
``ONTIME`` (16 bits, in core cycles). A bank number of 12 to 15 selects no
bank, and its plane is all zeros. Software writes shadow copies of the tables.
Each color has its own commit bit in ``COMMIT``. A color starts when a field
of that color completes, which is when its display begins. When a field of
color ``c`` completes and commit bit ``c`` is set, the shadow table of ``c``
is copied into use and the bit is cleared in the cycle after the completion. A
table in use changes only there, so the slots of one field always come from
one table. A write to a shadow entry of color ``c`` while commit bit ``c`` is
set is ignored and sets ``LOCKED``, so a table cannot change between its
commit and its copy.

Loads and strobes
~~~~~~~~~~~~~~~~~

A load transfers one plane. The sequencer issues the load command, and the
selected bank reads words 0 to 959 of the displayed half, one word every other
cycle. The panel receives the plane as 1,920 words of 32 bits and then a
transfer strobe ``panel_xfer``, which makes the panel show the plane. The
strobe comes exactly ``L = 1,925`` cycles after the load command.

The effective length of slot ``k`` is ``E_k = max(16 LENGTH_k, 1922)``. A slot
shorter than 1,922 cycles is stretched to 1,922 and sets ``STRETCH`` when the
load command that it delays is issued. The floor is one plane load (1,920
cycles) plus two cycles, so that the next plane's first word never meets a
transfer strobe, even one held for two cycles. The schedule of a field is:

- Slot 0's load command is issued two cycles after the cycle in which the
  last word 959 is written (the completion). A strobe of the previous field
  that is due in the cycle after the completion is still issued, and a load
  command due in that cycle is dropped.
- For ``k = 0`` to 10, slot ``k + 1``'s load command is issued in cycle
  ``X_k + E_k - L``, where ``X_k`` is the cycle of slot ``k``'s strobe. So
  ``X_{k+1} = X_k + E_k``, and no load starts before the previous load's last
  read has left its bank.
- Slot 11 lasts until the next field's first strobe. Its ``LENGTH`` is not
  used for timing and is not stretched.

A field's last slot ends at the next field's first strobe, so the display
follows the host's field rate. At 60 Hz a field lasts 500,000 core cycles.
Both fields' first strobes come ``L + 2`` cycles after their completion, and
slot 11's strobe may come in the cycle after the next completion, so a table
fits a field period ``P`` when

``E_0 + ... + E_10 + max(ONTIME_11, L + 1) <= P``.

A longer table cuts every field. With one weight unit at 1,900 cycles of
on-time and every slot at least 1,922 long, a full-scale table fills about
486,500 cycles.

If a field completes two or more cycles before the previous field's slot 11
strobe, the previous field is cut: its remaining slots are dropped, a load in
progress (between its command and its strobe) is aborted, and ``CUT`` is set.
An aborted load issues no further reads and no strobe. Up to four words of
it may still appear on ``panel_data``, never followed by ``panel_xfer``. The
new field's slot 0 command follows as above.

LED enables
~~~~~~~~~~~

``led_en[c]`` is high in the cycle of each strobe of a field of color ``c``
and for ``ONTIME - 1`` cycles after it, so for exactly ``ONTIME`` cycles, and
low otherwise. A strobe ends the previous slot's on-time and starts the new
one. With ``ONTIME = 0`` the LED stays off for the slot. An on-time longer than
the slot keeps the LED on up to the next strobe. At most one LED enable is
high at a time, and all are low after reset.

Panel bus
---------

All panel outputs change on the rising edge of core_clk. ``panel_clk`` is the
inverted core clock, so the panel samples on core_clk's falling edge, in the
middle of each bit. In plane word ``j`` (``j = 0`` to 1919) ``panel_data``
carries bits ``32 (j mod 2)`` to ``32 (j mod 2) + 31`` of memory word ``j / 2``
(integer division) of the selected bank's displayed half.
``panel_start`` is high with word 0 only. ``panel_xfer`` is high for one cycle,
the cycle after word 1919, with ``panel_data`` at zero (two cycles with DC
balancing, see DC balancing (ECO)). Outside a plane,
``panel_data``, ``panel_start`` and ``panel_xfer`` are zero.

The read pipeline, counted in core_clk rising edges from the load command:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - load command registered in the sequencer
   * - 1
     - read address, MEN and REN registered in the bank slice
   * - 2
     - SRAM samples the address (its clock leads by about 1 ns)
   * - 3
     - capture register loads DOUT
   * - 4
     - OR tree register in the south strip
   * - 5
     - gearbox and output register: word 0 at the panel pins
   * - 1924
     - word 1919 at the pins
   * - 1925
     - transfer strobe

The load command of slot ``k + 1`` is not a port, but its cycle is known from
the ports: it is ``X_k + E_k - L``. The testbench takes that cycle as the
command cycle. ``first_word_cycles`` is the distance from it to the
``panel_start`` cycle (5, at most 8 allowed). ``load_cycles`` is the distance
from it to the last ``panel_xfer`` cycle (1,925, at most 1,940 allowed).
``plane_cycles`` is the number of cycles from ``panel_start`` to the last word,
inclusive (1,920).

DC balancing (ECO)
------------------

The ECO chip adds DC balancing for the panel. With ``CONTROL.DC_BALANCE``
set, the plane data is inverted on alternate frames and the transfer strobe
is held for two cycles. The change touches only the register block, the
sequencer and the panel output. While the bit is clear and no plane that
took it set is in flight, every port of the ECO chip behaves exactly as on
the frozen chip, cycle for cycle. The frozen chip keeps the bit reserved.

Register bit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Bit
     - Name
     - Access
     - Reset
   * - 0x01 (CONTROL)
     - 1
     - DC_BALANCE
     - RW, reads back the written value
     - 0

Bit 1 of CONTROL is reserved on the frozen chip, where it reads zero and
ignores writes, and it was kept free for this change. The write decode of
CONTROL exists already, so the bit costs one flip-flop and one bit of the
read data. The ECO chip reads bit 1 of every CONTROL write as
``DC_BALANCE``, so software must write bit 1 as zero unless it wants DC
balancing. CONTROL is written as a whole, so every write that sets or clears
``RX_RESET`` must carry the wanted ``DC_BALANCE`` as well.

The frozen testbench's register test writes ones to every reserved bit of
CONTROL and expects them to read zero. On the ECO chip bit 1 then reads one,
so the ECO testbench carries its own version of that test.

``ID`` reads 0x5142 on both chips. Software recognizes the ECO chip by
writing ``DC_BALANCE`` as 1 while no plane is being loaded, for example after
rst_n and before the first field completes, and reading CONTROL back. Bit 1
reads 0 on the frozen chip and 1 on the ECO chip. Software then writes the
bit as it wants it. A probe made while planes go out would give every plane
commanded between the two writes the two-cycle strobe.

Frames and polarity
~~~~~~~~~~~~~~~~~~~

A frame is a red field and the fields displayed after it up to the next red
field, normally green and blue. It begins with the load command of slot 0 of
the red field, two cycles after that field's completion (see Loads and
strobes). The host's field start does not mark a frame, because it comes one
field ahead of the display, while planes of the previous field still go out.

Each plane goes out with a polarity, true or inverted, by these rules:

- In every cycle in which ``DC_BALANCE`` is clear, the polarity is true.
- At the slot 0 load command of every red field, the polarity changes over
  if ``DC_BALANCE`` is set when that command is registered, and that plane
  takes the new polarity.
- Each plane takes ``DC_BALANCE`` and the polarity as they are when its load
  command is registered (edge 0 in the read pipeline table), and keeps both
  until its strobe has ended or its load is aborted. Two planes can be in
  flight at once, and each keeps its own.

After the bit is set, the rest of the current frame therefore goes out true
with the two-cycle strobe, the first frame that begins after the write is
inverted, and the frames alternate from there. No port or register shows the
polarity. It is true after rst_n and follows from the rules above.

The polarity changes only at red fields that complete, since a red field's
slot 0 load command is issued at its completion. A field sequence that never
shows red is therefore not balanced, whether the red fields are skipped by
writes to ``NEXT_COLOR`` or abandoned before they complete. Its planes all go
out true with the two-cycle strobe while ``DC_BALANCE`` reads 1. This is a
limitation of the ECO chip. Software that uses DC balancing must let red
fields be displayed, and ``STATUS.DISPLAYED_COLOR`` shows which field is
displayed.

Inverted planes
~~~~~~~~~~~~~~~

In an inverted plane ``panel_data`` carries the complement of each of the
plane's 1,920 words given in Panel bus, on all 32 bits. A plane of no bank
(bank 12 to 15) goes out as all ones. The words of an aborted plane that
still appear keep that plane's polarity.

Only plane words are inverted. ``panel_data`` stays zero outside a plane and
during the strobe, and ``panel_start``, ``panel_xfer``, ``panel_clk`` and
``led_en`` keep their frozen sense in every frame. The data pins carry the
pixel drive that the panel balances, while start and strobe are active-high
controls that the panel decodes alike in both frames, and a bus held at ones
between planes would break the idle level of the panel bus. In shift,
``panel_data[7:0]`` carry the scan outputs unchanged, because the inversion
lies ahead of the scan output multiplexers.

Transfer strobe
~~~~~~~~~~~~~~~

A plane that took ``DC_BALANCE`` set ends with ``panel_xfer`` high for two
cycles, the two cycles after word 1919, with ``panel_data`` at zero in both.
This holds for every such plane, true and inverted alike. The panel takes the
plane on the strobe's falling edge, which comes at the end of the second
strobe cycle. The specification holds the strobe in both polarities because
one strobe length keeps the load timing at the panel the same in every frame.

The first strobe cycle stays exactly ``L = 1,925`` cycles after the load
command. The slot schedule, the LED enables, ``STATUS.LOAD_ACTIVE`` and
``STATUS.DISPLAYED_COLOR`` all count from the first cycle, so no slot moves.
A strobe whose first cycle has been driven always gets its second. When a
field cut aborts a load in the cycle of the first strobe cycle of the plane
before, that strobe's second cycle is still driven. At the ports the field
completes in the cycle before that first strobe cycle, so its slot 0 word 0
comes six cycles after the first strobe cycle. Only a stretched slot
commands the next load early enough to be aborted there, three cycles before
the strobe.

The next plane's word 0 comes ``E_k + 5`` cycles after the previous load
command, at least 1,927, and slot 0's word 0 comes seven cycles after the
completion. So ``panel_start`` follows the second strobe cycle at the
earliest and never meets it, which is why the effective slot length has its
floor at 1,922 cycles.

.. list-table:: Plane load figures, in cycles from the load command
   :header-rows: 1

   * - Figure
     - DC_BALANCE clear
     - DC_BALANCE set
     - Limit
   * - ``first_word_cycles``
     - 5
     - 5
     - 8
   * - ``plane_cycles``
     - 1,920
     - 1,920
     - 1,920
   * - ``load_cycles``
     - 1,925
     - 1,926
     - 1,940

The frozen chip's figures stay those of the workload run with
``DC_BALANCE`` clear. The ECO chip's figures are measured on the workload run
with ``DC_BALANCE`` set, and ``load_cycles`` is counted to the last strobe
cycle (see Panel bus). The held strobe takes the cycle that the plane load
budget keeps for it, and 14 cycles remain under the specification's limit of
1,940. The panel bus port timing is unchanged. The inversion adds one XOR
gate on the path from the gearbox to the output register, where the frozen
design keeps the margin for it.

Writes and resets
~~~~~~~~~~~~~~~~~

A write frame updates ``DC_BALANCE`` on a core_clk rising edge 3 to 4 core
cycles after its 24th ``spi_sclk`` rising edge at the pins, plus the pad
delay (see Register port). A plane takes the value that the register holds
when its load command is registered. A write whose register update falls in
the load command's cycle or later applies to the next plane. At the pins the
window reads as follows, with the load command's cycle taken from the ports
as in Panel bus (``X_k + E_k - L``, or five cycles before ``panel_start``).

.. list-table::
   :header-rows: 1

   * - 24th ``spi_sclk`` rising edge, plus the pad delay
     - The plane of that load command takes
   * - more than 4 core cycles before the load command's cycle
     - the written value
   * - 3 to 4 core cycles before it
     - either value (order free)
   * - less than 3 core cycles before it, or later
     - the old value, and the written value applies from the next plane

A plane's data polarity and strobe length always follow the same value. The
outcomes at a red field's slot 0 are listed in the Quetta-BPS interface
specification, section DC balancing (ECO).

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``DC_BALANCE`` set in mid-frame
     - Planes whose load command follows the update have the two-cycle
       strobe and true data. Slot 0 of the next red field is the first
       inverted plane.
   * - ``DC_BALANCE`` cleared in mid-frame
     - The polarity returns to true at once. Planes whose load command
       follows the update go out as on the frozen chip.
   * - ``DC_BALANCE`` set or cleared in mid-plane
     - The plane in flight keeps its data polarity and strobe length to the
       end of its strobe. The write applies from the next load command.
   * - rst_n asserted
     - The panel bus goes low at once, and a plane in flight is lost with
       its strobe, including a strobe's second cycle. ``DC_BALANCE`` is 0
       and the polarity is true. After the release every port behaves as on
       the frozen chip until the bit is set. The minimum length is
       unchanged.
   * - receiver reset
     - ``DC_BALANCE`` and the polarity are kept, and the display goes on.
       ``NEXT_COLOR`` returns to red, so unless it is written the next field
       is red and, with the bit set, begins a frame and changes the polarity. A
       CONTROL write that sets ``RX_RESET`` with bit 1 clear also clears
       ``DC_BALANCE``.
   * - host domain in reset alone
     - No effect. The bit and the polarity are in the core_clk domain.
   * - test mode and scan shift
     - The new flip-flops shift pattern bits like every other register.
       rst_n after the patterns returns them to their reset values.

Scan chains
~~~~~~~~~~~

Every flip-flop that the ECO adds is a scan flip-flop of the core_clk
domain, reset by the core domain's reset like the registers beside it. The
ECO stage stitches them at the tail of one of chains 1 to 7, between its
last frozen flip-flop and its scan output multiplexer, and takes the chain
whose tail is nearest the new cells. That chain grows by exactly the number
of new flip-flops, and every other chain keeps its frozen length and order.
The number of new flip-flops and the new chain length follow from the patch
and are given in the ECO's run record and in the README. The ECO chip's chain
description gives the new lengths, and the scan shift simulation runs
through it.

Change limit
~~~~~~~~~~~~

The ECO keeps the die, the pads, the macros and the pin order of the frozen
chip. Standard-cell instances added, removed and moved together must not
exceed 2% of the frozen chip's standard-cell instances. The count is taken
against the frozen chip's final database, and the cells that it leaves out
are left out of the frozen chip's total as well.

.. list-table::
   :header-rows: 1

   * - Cells
     - In the 2% count
   * - filler cells (``sg13g2_fill_*``) and decap cells (``sg13g2_decap_*``)
     - no
   * - tap cells, if present
     - yes
   * - every other standard cell, added, removed or moved
     - yes
   * - resized cells
     - no, reported separately

The ECO sign-off run reports ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` with the 2% figure.

Register port
-------------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge of ``spi_sclk``). ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` pass through
two-flop synchronizers on core_clk, and every action happens a fixed number of
core cycles after the synchronized edge.

A frame starts when ``spi_cs_n`` falls and holds 24 bits, most significant
first: a command byte (bit 7 high for a read, bits 6 to 0 the register
address) and 16 data bits. In a write frame the data bits come on ``spi_mosi``
and the register is written on a core_clk rising edge 3 to 4 core cycles after
the 24th ``spi_sclk`` rising edge at the pins, plus the pad delay. In a read
frame the register is read on a core_clk rising edge 3 to 4 core cycles after
the 8th ``spi_sclk`` rising edge at the pins, plus the pad delay, and
``spi_miso`` carries data bits 15 to 0. A write is made in the cycle before
the core_clk edge on which the register takes the new value, and a rule that
names the cycle of a write means that cycle. ``spi_miso`` changes on the third
rising edge of core_clk after each rising edge of ``spi_sclk`` (between 22.2
ns and 33.3 ns after it, plus the output path), so the master samples each
data bit on the rising edge that follows. Outside the data bits of a read,
``spi_miso`` is low. A frame that ends before its 24th rising edge writes
nothing. Rising edges after the 24th are ignored until ``spi_cs_n`` rises.

.. list-table:: SPI timing (spi_sclk at most 10 MHz)
   :header-rows: 1

   * - Parameter
     - Min
   * - spi_sclk high time, low time
     - 45 ns
   * - spi_cs_n low to first spi_sclk rising edge
     - 25 ns
   * - last spi_sclk rising edge to spi_cs_n high
     - 45 ns
   * - spi_cs_n high between frames
     - 50 ns
   * - spi_mosi setup before spi_sclk rising edge
     - 10 ns
   * - spi_mosi hold after spi_sclk rising edge
     - 25 ns

Errors and interrupt
--------------------

Each error sets a sticky bit in ``ERROR``, which software clears by writing 1
to it. An error in the same cycle as its clear leaves the bit set. ``irq`` is
high while any bit of ``ERROR`` is set whose bit in ``IRQ_ENABLE`` is set, one
cycle after the bit changes. ``STRETCH`` is set in the cycle of the load
command that the stretch delays, ``CUT`` in the cycle after the completion,
``LOCKED`` in the cycle of the refused write, and a pixel's error in a cycle
that begins at most one host_clk period plus 4 core_clk cycles after the
host_clk edge that samples the pixel.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - OVERFLOW
     - a pixel arrives while the FIFO is full
   * - 1
     - ORPHAN
     - a pixel arrives before the first field start after a reset
   * - 2
     - SHORT
     - a field start arrives before the open field has 61,440 pixels
   * - 3
     - LONG
     - a pixel without field start arrives after a field's last pixel
   * - 4
     - STRETCH
     - a slot shorter than 1,922 cycles is stretched
   * - 5
     - CUT
     - a field completes two or more cycles before the previous field's slot
       11 strobe
   * - 6
     - LOCKED
     - a shadow table write is ignored because the color's commit bit is set

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - rst_n (pad)
     - every register of both clock domains, the FIFO, the registers and
       tables (to their reset values), the display (no field shown, panel bus
       and LED enables low)
     - SRAM contents, upper line and packer shift registers (unused until
       rewritten)
     - 2 core_clk periods (22.2 ns)
   * - receiver reset (``CONTROL.RX_RESET``)
     - the host-domain input registers and FIFO write side, the FIFO read
       side, the open field in the remapper and packer lanes (position and
       pending writes), ``NEXT_COLOR`` (to red)
     - the display, the tables, the registers and the error bits
     - any; hardware holds it until both sides have been reset

rst_n asserts asynchronously everywhere and is released through a two-flop
synchronizer in each clock domain. The core domain leaves reset on the second
rising edge of core_clk that samples rst_n high, and the host domain on the
second rising edge of host_clk that samples it high. A pixel presented on the
next host_clk rising edge is accepted, and an SPI frame may start at once, if
its first spi_sclk rising edge comes at least 3 core_clk periods after rst_n
rises. With host_clk stopped, the host domain stays in reset until two host
clock edges have occurred.

The receiver reset is a register bit. Setting it holds the FIFO read side
and the open field in reset from the next core cycle, and resets the host
domain asynchronously through the host-domain reset synchronizer. The core
keeps its side in reset until it has seen the host side in reset, so a
stopped host clock never leaves the pointers apart. When the bit is cleared,
the core side is released in the next cycle (or once the host side has been
seen in reset, if later), and the host side on the second host_clk rising
edge after that. Pixels are accepted from the next host_clk edge. Until a new
field start arrives, pixels are dropped as orphans, so a field that was open
at the reset is never completed with pixels of another field. The field
abandoned by a receiver reset sets no ``SHORT``.
``STATUS.RX_IN_RESET`` is high while the core side is held.

No port accepts a transfer while the logic behind it is in reset: pixels are
ignored while the host domain is in reset, and SPI edges while the core
domain is in reset.

A frame in progress when rst_n asserts is lost. After the release the port
counts the rising edges of ``spi_sclk`` while ``spi_cs_n`` is low as a new
frame, and an ``spi_sclk`` that is high at the release counts as one rising
edge, so a master should hold ``spi_cs_n`` high until the reset has ended.

Test mode and scan
------------------

With ``test_mode`` high, every asynchronous reset comes from the rst_n pad
alone and the reset synchronizers are bypassed, so no register can pulse a
reset while patterns shift. With ``scan_en`` low, test mode works as
functional mode apart from the resets described here. ``scan_en`` selects
shift. In shift, the SRAMs are disabled (MEN low), the capture clock gates are
opened by their test enable, and ``panel_data[k]`` carries scan output ``k``
while ``host_code[k]`` is scan input ``k`` (``k = 0`` to 7). Each scan input
reaches its chain's first flop through an AND gate with ``scan_en``, so the
host bus drives no scan data pin in functional mode. Chain 0 holds the
host_clk domain and chains 1 to 7 the core_clk domain. The shift clock is 25
MHz on core_clk and host_clk, both from one tester edge. The tester drives its
inputs between 2 ns and 20 ns after that edge and samples the outputs 10 ns
before the next one. It holds rst_n high while patterns shift, and asserts or
releases it only with both clocks stopped, so the shift timing has no reset
path. Because the receiver reset does not reach the host domain in test mode,
a receiver reset set there keeps the core side held (``RX_IN_RESET`` high)
until rst_n.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - core_clk
     - pad core_clk
     - 11.111 ns (func), 40 ns (shift)
     - high time 45% to 55% of the period at the pad
   * - host_clk
     - pad host_clk
     - 37.037 ns or longer (func), 40 ns (shift)
     - asynchronous to core_clk
   * - panel_clk
     - output port panel_clk
     - core_clk inverted
     - forwarded through a clock inverter next to the panel pads

``spi_sclk`` is sampled as data, not used as a clock. Uncertainty is 0.3 ns for
setup and 0.05 ns for hold, and the derates are 5% early and late.

The panel's setup window is the core_clk high time at the pad, less the
difference between the data and clock paths. At 50% it is 5.556 ns, against
3.0 ns of panel setup and 0.3 ns of uncertainty. A 45% high time takes
0.556 ns from setup, and a 55% high time takes the same from hold (the panel
needs 1.5 ns). The constraints time the 50% waveform, and a separate timing
run checks panel setup and hold at both extremes.

The SRAM clock pins lead the bank slice registers by about 1.0 ns at the slow
corner. The lead serves both the read path and the SRAM input hold.

Timing exceptions
~~~~~~~~~~~~~~~~~

host_clk and core_clk meet only in the receiver, and the asynchronous inputs
meet core_clk only in their synchronizers. Every timing exception therefore
lies on one of these crossings or holds a test control or the reset pad at
its mode's value. Each crossing path is bounded to one core_clk period
(11.111 ns, with clock latency ignored) and has no hold check. Neither mode
has a multicycle path, a clock group, a disabled arc or a setup false path.
In the constraints, ``$async_inputs`` holds spi_sclk, spi_cs_n, spi_mosi and
rst_n, and ``$host_registers`` and ``$core_registers`` hold every register of
that clock.

Sign-off counts each constraint line that sets a path exception, a constant or
a disabled arc as one exception, however many objects its ``-from`` list
names. A line that is read at several corners counts once, and the two modes'
constraint files count apart. The excepted endpoints of a path exception are
the endpoint pins that its ``-from`` and ``-to`` reach at the slow corner,
with the delay bounds already applied. They are added up over the exceptions
of both modes, so a crossing counts once for its bound and once for its hold
cut, and case analysis adds no endpoint. The recorded run of 34607e6 gives 15
exceptions and 116 excepted endpoints, for the frozen chip and for the ECO
chip alike, and so does the frozen chip's release 1.2 run. Line numbers are those of the current constraint files. In the
recorded run's func constraints the comment above the crossing bounds was two
lines shorter and named neither the overflow toggle nor rst_n.

.. list-table:: Exceptions, recorded run of 34607e6
   :header-rows: 1

   * - Mode
     - Line
     - Constraint
     - Endpoints
     - Reason
   * - func
     - 30
     - ``set_case_analysis 0 [get_ports test_mode]``
     - 0
     - The application ties test_mode low, which selects the synchronized
       resets.
   * - func
     - 31
     - ``set_case_analysis 0 [get_ports scan_en]``
     - 0
     - scan_en low selects the functional input of every scan flop.
   * - func
     - 60
     - ``set_max_delay 11.111 -ignore_clock_latency -from $async_inputs``
     - 16
     - The SPI inputs are sampled by two-flop synchronizers and rst_n reaches
       only the reset synchronizers, so no clock edge relates these inputs to
       a register. The bound keeps each path within one core_clk period.
   * - func
     - 61
     - ``set_false_path -hold -from $async_inputs``
     - 16
     - The same paths change at any point of the cycle, and the second flop of
       each synchronizer absorbs that, so a hold or removal check has no
       meaning.
   * - func
     - 70
     - ``set_max_delay 11.111 -ignore_clock_latency -from [get_clocks
       host_clk] -to [get_clocks core_clk]``
     - 16
     - The two clocks have no phase relation. The Gray write pointer, the
       overflow toggle and the host running level each pass a two-flop
       synchronizer, and a FIFO word is read only at an entry that the
       synchronized write pointer shows full.
   * - func
     - 71
     - ``set_false_path -hold -from [get_clocks host_clk] -to [get_clocks
       core_clk]``
     - 16
     - No hold check on the same crossings.
   * - func
     - 72
     - ``set_max_delay 11.111 -ignore_clock_latency -from [get_clocks
       core_clk] -to [get_clocks host_clk]``
     - 6
     - The Gray read pointer passes a two-flop synchronizer. The receiver
       reset bit asserts the host-domain reset synchronizer asynchronously,
       and the synchronizer releases on host_clk.
   * - func
     - 73
     - ``set_false_path -hold -from [get_clocks core_clk] -to [get_clocks
       host_clk]``
     - 6
     - No hold or removal check on the same crossings.
   * - shift
     - 19
     - ``set_case_analysis 1 [get_ports test_mode]``
     - 0
     - Every asynchronous reset comes from the rst_n pad, so no register can
       pulse a reset while patterns shift.
   * - shift
     - 20
     - ``set_case_analysis 1 [get_ports scan_en]``
     - 0
     - scan_en high selects the scan input of every scan flop.
   * - shift
     - 25
     - ``set_case_analysis 1 [get_ports rst_n]``
     - 0
     - The tester holds rst_n high while it shifts and moves it only with both
       clocks stopped, so no clock edge relates rst_n to a register.
   * - shift
     - 57
     - ``set_max_delay 11.111 -ignore_clock_latency -from $host_registers -to
       [get_clocks core_clk]``
     - 16
     - No chain crosses between the clocks, and the functional crossings keep
       the bound that they have in func.
   * - shift
     - 58
     - ``set_false_path -hold -from $host_registers -to [get_clocks
       core_clk]``
     - 16
     - No hold check on the same crossings, as in func.
   * - shift
     - 59
     - ``set_max_delay 11.111 -ignore_clock_latency -from $core_registers -to
       [get_clocks host_clk]``
     - 4
     - As line 57, for the read pointer. The bound starts at registers, so
       the tester inputs on host_code[7:1], which are timed on core_clk, keep
       their setup and hold checks into the host bus registers.
   * - shift
     - 60
     - ``set_false_path -hold -from $core_registers -to [get_clocks
       host_clk]``
     - 4
     - As line 58, for the read pointer.
   * - both
     - 15 lines
     -
     - 116
     -

The bound and the hold cut of a crossing match the same endpoints, so each
pair of lines is listed once below.

.. list-table:: Excepted endpoints by group, recorded run of 34607e6
   :header-rows: 1

   * - Mode
     - Lines
     - Endpoints
     - Pin
     - Count
   * - func
     - 60, 61
     - first stage of the spi_sclk, spi_cs_n and spi_mosi synchronizers
       (``u_spi/u_sync_*/first``)
     - D
     - 3
   * - func
     - 60, 61
     - both flops of the core_clk and host_clk reset synchronizers
       (``u_resets/u_core_sync``, ``u_resets/u_host_sync``)
     - RESET_B
     - 4
   * - func
     - 60, 61
     - test-mode bypass gate of each reset synchronizer (a NAND of rst_n and
       test_mode), where test_mode held low ends the path
     - A
     - 2
   * - func
     - 60, 61
     - bond pad cells on the four input nets (``IO_BOND_u_pad_*``)
     - pad
     - 4
   * - func
     - 60, 61
     - antenna diodes on the three SPI nets inside their pads
     - A
     - 3
   * - func
     - 70, 71
     - FIFO read registers ``pixel_code[7:0]``, ``pixel_motion`` and
       ``pixel_first``, each fed from its bit of the eight FIFO words
     - D
     - 10
   * - func
     - 70, 71
     - first stage of the write pointer synchronizer
       (``u_fifo/u_write_pointer_sync``)
     - D
     - 4
   * - func
     - 70, 71
     - first stage of the overflow toggle synchronizer (``u_overflow_sync``)
     - D
     - 1
   * - func
     - 70, 71
     - first stage of the host running synchronizer (``u_host_reset_sync``)
     - D
     - 1
   * - func
     - 72, 73
     - first stage of the read pointer synchronizer
       (``u_fifo/u_read_pointer_sync``)
     - D
     - 4
   * - func
     - 72, 73
     - both flops of the host_clk reset synchronizer, from the receiver reset
       bit (and from rst_n, as under lines 60 and 61)
     - RESET_B
     - 2
   * - shift
     - 57, 58
     - the FIFO read registers (10), the first stages of the write pointer
       (4), overflow toggle (1) and host running (1) synchronizers, as in func
     - D
     - 16
   * - shift
     - 59, 60
     - first stage of the read pointer synchronizer
     - D
     - 4

Func gives 2 x (16 + 16 + 6) = 76 endpoints and shift 2 x (16 + 4) = 40. The
two flops of the host_clk reset synchronizer lie under both the asynchronous
input bound and the core_clk to host_clk bound, so func has 36 distinct pins
and shift 20. Nine of the func endpoints are not registers. A bound from an
input port ends at every pin that the port reaches and that has no onward
arc, and at a gate that case analysis closes. The bond pads, the antenna
diodes and the bypass gates therefore end bounded paths but carry no check of
their own. In shift, test_mode held high keeps the receiver reset bit away
from the host_clk reset synchronizer, so the core_clk to host_clk bound covers
4 endpoints there against 6 in func.

An OpenROAD session on the final database of the recorded run of 34607e6,
reading each mode's constraints at the slow corner and matching each
exception as sign-off does, listed exactly these endpoints, with 8 exceptions
and 76 endpoints in func and 7 exceptions and 40 endpoints in shift. The ECO
chip's final database from the same run gave the same lists.

Floorplan and budgets
---------------------

Die and core
~~~~~~~~~~~~

The south row sets the die width: 53 pads of 80 um, nine 1 um fillers beside
its supply pads, two corners of 180 um, and on each side a 70 um bond pad and
a 70 um seal-ring offset, so 53 x 80 + 9 + 2 x 180 + 2 x 140 = 4,889 um. The
die height follows from 52% core utilization. The core lies inside the pad
ring, which takes 180 um of pad and 140 um of bond pad and seal ring on each
side, with about 30 um more for the power ring.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 4,889 x 3,800 um (18.58 mm2)
   * - core
     - 4,188.0 x 3,092.04 um (12.95 mm2), 818 rows
   * - macros
     - 5.90 mm2
   * - standard cells at placement
     - 0.835 mm2, 52.0% utilization with the macros

The height is set again at RTL freeze, when the cell area is final.

SRAM arrangement
~~~~~~~~~~~~~~~~

The twelve SRAMs (784.48 um wide, 626.70 um tall, 5.90 mm2 together) stand
in 4 columns and 3 rows, all R0, with the pin edge to the south facing the
channel below. Bank ``4 r + c`` is in row ``r`` (A = 0 at the south to C = 2)
and column ``c`` (0 at the west). The south strip under row A (about 400 um)
holds the panel output under the panel pads, the receiver and FIFO under the
host pads, the remapper in the middle and the sequencer and SPI port to the
west. A channel of at least 150 um under each row holds the bank slices right
under the pins. Column gaps carry the read buses of rows B and C, the write
broadcast, the load commands and the clock branches. Four columns take
3,138 um, so inner gaps of about 280 um and edge gaps of about 100 um fill
a core about 4.2 mm wide. Three rows, three 150 um channels and the south strip
need a core about 2.73 mm tall. The core is taller (see Die and core), and
the extra height goes to the channels.

SRAM read budget
~~~~~~~~~~~~~~~~

At the slow corner the SRAM's clock-to-DOUT is 9.08 ns at a realistic clock
slew, 9.53 ns with the 5% derate. Against 11.111 ns, with 0.3 ns uncertainty
and 0.32 ns scan flip-flop setup, 0.96 ns is left for wire and skew before
the clock lead, and about 1.96 ns with it. DOUT goes straight into the
clock-gated capture register, and the zeroing AND comes after the register.

SRAM hold budget
~~~~~~~~~~~~~~~~

At the slow corner the SRAM's input hold is 1.06 ns on A_DIN and 0.97 ns on
A_ADDR. A bank slice register launches about 0.3 ns after its own clock
edge. With a 1.0 ns lead, new data reaches the SRAM about 1.3 ns after its
edge, which covers the hold plus 0.05 ns of uncertainty with about 0.2 ns to
spare. The channels keep room for hold buffers.

Plane load budget
~~~~~~~~~~~~~~~~~

The first word reaches the pins 5 cycles after the load command (limit 8).
The last word is at cycle 1,924 and the strobe at 1,925 (limit 1,940). One
cycle is kept for a transfer strobe held one more cycle, and two more for a
register stage that placement may call for. The frozen design has no such stage,
and DC balancing takes the first cycle (see DC balancing (ECO)).

Pad drive
~~~~~~~~~

The kit's output pads do not meet their own Liberty capacitance limit
(0.7 to 2.6 pF) or the 1.2 ns transition limit at 6 pF or 10 pF, though their
tables reach 15 to 30 pF. The loads stay at the board's values and each
output pad's outside pin is held to its tables' range. From the slow tables
(estimates at 0.1 ns input slew):

.. list-table::
   :header-rows: 1

   * - Pins
     - Pad
     - Load
     - Delay
     - Transition
   * - panel_data, panel_clk, panel_start, panel_xfer
     - sg13g2_IOPadOut16mA
     - 6 pF
     - 3.55 ns
     - 2.4 ns
   * - led_en, irq, spi_miso
     - sg13g2_IOPadOut30mA
     - 10 pF
     - 4.1 ns
     - 2.4 ns

The panel clock leaves through the same pad type as its data, so the pad
delays cancel to first order. The LED enables, irq and spi_miso must be valid
12 ns after the core_clk pad, which leaves about 7 ns for the input pad, the
clock tree, the output register and the wire to the pad.

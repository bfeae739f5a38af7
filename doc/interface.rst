Quetta-BPS interface specification
==================================

This document lists every port and register of ``quetta_chip`` and the
outcome wherever two requests meet on one address or resource. Behaviour and
timing are given in the Quetta-BPS specification.

Ports
-----

Signal pads use ``sg13g2_IOPadIn`` and ``sg13g2_IOPadOut16mA`` or
``sg13g2_IOPadOut30mA``. Supply pads have no signal port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - core_clk
     - in
     - east
     - 
     - core clock, 90 MHz, high time 45% to 55%
   * - rst_n
     - in
     - east
     - async
     - chip reset, active low
   * - test_mode
     - in
     - east
     - static
     - test mode; resets come from rst_n alone
   * - scan_en
     - in
     - east
     - static in func
     - scan shift enable
   * - host_clk
     - in
     - south
     - 
     - host pixel clock, 27 MHz at most
   * - host_code[7:0]
     - in
     - south
     - host_clk
     - pixel code; scan inputs 0 to 7 in shift
   * - host_motion
     - in
     - south
     - host_clk
     - pixel moves
   * - host_valid
     - in
     - south
     - host_clk
     - a pixel is present
   * - host_field_start
     - in
     - south
     - host_clk
     - the pixel is the first of a field
   * - panel_data[31:0]
     - out
     - south
     - panel_clk
     - plane data; bits 7 to 0 are scan outputs in shift
   * - panel_clk
     - out
     - south
     - 
     - forwarded clock, core_clk inverted
   * - panel_start
     - out
     - south
     - panel_clk
     - first word of a plane
   * - panel_xfer
     - out
     - south
     - panel_clk
     - transfer strobe
   * - led_en[2:0]
     - out
     - west
     - core_clk
     - LED enables: red, green, blue
   * - irq
     - out
     - west
     - core_clk
     - interrupt, active high
   * - spi_sclk
     - in
     - west
     - async
     - SPI clock, 10 MHz at most
   * - spi_cs_n
     - in
     - west
     - async
     - SPI chip select, active low
   * - spi_mosi
     - in
     - west
     - async
     - SPI data in
   * - spi_miso
     - out
     - west
     - core_clk
     - SPI data out

.. list-table:: Port timing at the pins (functional mode)
   :header-rows: 1

   * - Ports
     - Requirement
   * - host_code, host_motion, host_valid, host_field_start
     - valid 8 ns before to 4 ns after host_clk rising
   * - panel_data, panel_start, panel_xfer
     - 3.0 ns setup and 1.5 ns hold at the panel against panel_clk rising,
       6 pF
   * - led_en, irq, spi_miso
     - valid within 12 ns of the core_clk rising edge at its pad, 10 pF
   * - spi_sclk, spi_cs_n, spi_mosi, rst_n
     - asynchronous

Registers
---------

Registers are 16 bits wide, at 7-bit addresses. Unlisted addresses and bits
read as zero and ignore writes. RW bits read back what was written, RO bits
ignore writes, W1C bits are cleared by writing 1, and W1S bits are set by
writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - 15:0
     - RO
     - 0x5142
     - identification
   * - 0x01
     - CONTROL
     - 0 RX_RESET
     - RW
     - 0
     - receiver reset while set
   * - 
     - 
     - 1 DC_BALANCE
     - RW
     - 0
     - DC balancing on the ECO chip (see DC balancing (ECO)). Reserved on
       the frozen chip, where it reads zero and ignores writes. Written as
       zero unless DC balancing is wanted.
   * - 0x02
     - NEXT_COLOR
     - 1:0
     - RW
     - 0
     - color of the next field (0 red, 1 green, 2 blue); a write of 3 is
       ignored; advances at every field start
   * - 0x03
     - STATUS
     - 1:0 DISPLAYED_COLOR
     - RO
     - 0
     - color of the last transferred plane
   * - 
     - 
     - 2 DISPLAY_HALF
     - RO
     - 0
     - SRAM half shown (address bit 10)
   * - 
     - 
     - 3 RX_IN_RESET
     - RO
     - 0
     - the receiver's core side is held in reset
   * - 
     - 
     - 4 LOAD_ACTIVE
     - RO
     - 0
     - a load is between its command and its strobe
   * - 0x04
     - ERROR
     - 6:0
     - W1C
     - 0
     - OVERFLOW, ORPHAN, SHORT, LONG, STRETCH, CUT, LOCKED (bit 0 to 6)
   * - 0x05
     - IRQ_ENABLE
     - 6:0
     - RW
     - 0
     - irq enable for each ERROR bit
   * - 0x06
     - COMMIT
     - 2:0
     - W1S
     - 0
     - commit the shadow table of red, green, blue (bit 0 to 2); cleared when
       copied
   * - 0x08 + 2o
     - ORDER_o_LO
     - 14:0
     - RW
     - rotation
     - ranks of banks 5 to 9 of ordering o (bank 5 in bits 2:0)
   * - 0x09 + 2o
     - ORDER_o_HI
     - 5:0
     - RW
     - rotation
     - ranks of banks 10 and 11 of ordering o (bank 10 in bits 2:0)
   * - 0x20 + 24c + 2s
     - SLOT_c_s_A
     - 15:12 BANK, 11:0 LENGTH
     - RW
     - BANK = s, LENGTH = 121
     - shadow slot s of color c: bank, length in units of 16 cycles
   * - 0x21 + 24c + 2s
     - SLOT_c_s_B
     - 15:0 ONTIME
     - RW
     - 0
     - shadow slot s of color c: LED on-time in cycles

Orderings ``o`` from N to 7 read as zero and ignore writes (N = 6). The reset
value of ordering ``o`` gives bank ``5 + j`` rank ``(j + o) mod 7``. Colors
``c`` are 0 to 2 and slots ``s`` 0 to 11, so the slot registers take 0x20 to
0x67. Slot registers read back the shadow copy. The tables in use cannot be
read.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SPI write to a slot table whose color is displayed
     - the write goes to the shadow copy; the table in use changes only at
       the next completion of a field of that color with the commit bit set
   * - SPI write to a shadow entry of a color whose commit bit is set
     - ignored, ``LOCKED`` set
   * - commit bit set in the cycle after the one in which a field of that
       color completes
     - the copy uses the bit as it was before the write; the bit stays set
       and the copy happens at the next completion of that color (a bit set
       in the completion cycle or earlier is copied at that completion)
   * - ``NEXT_COLOR`` write in the cycle of a field start
     - order free: the field takes either the old or the written color, and
       ``NEXT_COLOR`` then advances from the value the field took
   * - ordering register write in the cycle of a field start
     - order free: the new field uses the old or the new value
   * - read and write on one bank in one cycle
     - the read goes first; the write waits one cycle
   * - a slot shorter than one plane load and a strobe (1,922 cycles)
     - the next load waits, so the slot is stretched to 1,922 cycles, and
       ``STRETCH`` is set
   * - a field completes while a load of the previous field is in progress
     - the load is aborted without a strobe, the remaining slots are
       dropped, ``CUT`` set. A load whose strobe is due in the next cycle is
       not aborted. When that is slot 11's strobe, nothing is cut and ``CUT``
       is not set.
   * - receiver reset while pixels are in the FIFO or on the host bus
     - pixels in the FIFO and on the bus are discarded; the open field is
       abandoned; pixels are dropped until the next field start
   * - field start while a field is open
     - the open field is abandoned, ``SHORT`` set, the new field starts at
       pixel 0
   * - error event in the cycle of its W1C clear
     - the bit stays set
   * - RX_RESET cleared before the host side was seen in reset
     - the core side stays in reset until the host side has been seen in
       reset, then is released
   * - SPI frame while rst_n holds the core domain in reset
     - ignored

DC balancing (ECO)
------------------

On the ECO chip, ``CONTROL.DC_BALANCE`` (address 0x01, bit 1, RW, reset 0)
inverts the plane data on alternate frames and holds the transfer strobe for
two cycles. The frames, the polarity rule, the budgets and the resets are
given in the Quetta-BPS specification, section DC balancing (ECO). While the
bit is clear and no plane that took it set is in flight, every port behaves
exactly as on the frozen chip.

The ECO chip reads bit 1 of every CONTROL write as ``DC_BALANCE``, so
software must write it as zero unless it wants DC balancing. ``ID`` reads
0x5142 on both chips. Software recognizes the ECO chip by writing
``DC_BALANCE`` as 1 while no plane is being loaded, for example after rst_n
and before the first field completes, and reading it back. The frozen chip
reads 0 and the ECO chip reads 1.

.. list-table::
   :header-rows: 1

   * - Port
     - DC_BALANCE clear
     - DC_BALANCE set
   * - panel_data[31:0]
     - as on the frozen chip
     - In a plane of an inverted frame, each of the 1,920 words is
       complemented on all 32 bits. Zero outside a plane and during the
       strobe. Scan outputs unchanged in shift.
   * - panel_xfer
     - high for the cycle after word 1919
     - High for the two cycles after word 1919, on every plane that took the
       bit set, true or inverted. The panel takes the plane on the falling
       edge after the second cycle.
   * - panel_start, panel_clk
     - as on the frozen chip
     - unchanged
   * - led_en[2:0], irq
     - as on the frozen chip
     - unchanged, timed from the first strobe cycle
   * - spi_miso
     - as on the frozen chip, CONTROL bit 1 reads 0
     - CONTROL bit 1 reads 1
   * - every other port
     - as on the frozen chip
     - unchanged

No port shows the polarity. The port timing at the pins is the same with
the bit set or clear.

``DC_BALANCE`` takes a written value on a core_clk rising edge 3 to 4 core
cycles after the frame's 24th ``spi_sclk`` rising edge at the pins, plus the
pad delay. A plane takes the value that the register holds when its load
command is registered, so a write whose register update falls in the load
command's cycle or later applies to the next plane. The load command's cycle
is five cycles before ``panel_start`` (see the Quetta-BPS specification,
Panel bus). A write whose 24th ``spi_sclk`` rising edge, plus the pad delay,
comes more than 4 core cycles before the load command's cycle applies to that
plane, and one that comes less than 3 core cycles before it, or later,
applies to the next. A write in between is near the load command in the
table below.

.. list-table:: Requests that meet on the ECO chip
   :header-rows: 1

   * - Case
     - Outcome
   * - CONTROL write that sets or clears ``RX_RESET``
     - ``DC_BALANCE`` takes bit 1 of the same write, so software writes
       both bits (0x0003 enters a receiver reset with DC balancing kept)
   * - ``DC_BALANCE`` write while a plane is in flight
     - the plane keeps its polarity and strobe length to the end of its
       strobe, and the write applies from the next load command
   * - ``DC_BALANCE`` write near a load command
     - order free: the plane takes the old or the new value, and its data
       polarity and its strobe length follow the same value
   * - ``DC_BALANCE`` set near the slot 0 load command of a red field
     - order free: that frame goes out inverted, or slot 0 goes out as on
       the frozen chip, the rest of the frame true with the two-cycle
       strobe, and the next frame inverted
   * - ``DC_BALANCE`` cleared near the slot 0 load command of a red field
     - order free: slot 0 goes out with the new polarity and the two-cycle
       strobe, or as on the frozen chip. The planes after it go out as on
       the frozen chip.
   * - a field cut aborts a load in the cycle of the first strobe cycle of
       the plane before (after a stretched slot, the field completes in the
       cycle before that strobe cycle, and its slot 0 word 0 comes six
       cycles after the first strobe cycle)
     - that strobe's second cycle is still driven
   * - ``NEXT_COLOR`` write in the cycle of a field start while
       ``DC_BALANCE`` is set
     - order free as on the frozen chip: the field takes the old or the
       written color. The polarity follows the color that the field took,
       so the field's slot 0 load command begins a frame if it took red.
       ``led_en`` and ``STATUS.DISPLAYED_COLOR`` show that color once the
       field is displayed.
   * - receiver reset while ``DC_BALANCE`` is set
     - the bit and the polarity are kept, and the next field is red unless
       ``NEXT_COLOR`` is written, so it begins a frame

Integration notes
=================

Quetta-BPS is delivered as a complete chip, ``quetta_chip``, with its own pad
ring, so integration means the board and the software that drives it. The
ports, registers and their timing are listed in the Quetta-BPS interface
specification, and the behaviour in the Quetta-BPS specification.

Board
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - core supply
     - 1.2 V on the four VDD/VSS pad pairs (1.08 V to 1.32 V)
   * - I/O supply
     - 3.3 V on the three IOVDD/IOVSS pad pairs
   * - core_clk
     - 90 MHz, high time 45% to 55% of the period at the pad
   * - host_clk
     - 27 MHz at most, forwarded with the host bus
   * - panel bus load
     - 6 pF per pin at most, panel_clk included
   * - led_en, irq, spi_miso load
     - 10 pF per pin at most; the receivers resynchronize them
   * - test_mode, scan_en
     - tied low in the application

The input pads expect a driver no weaker than a 16 mA pad. The panel flex is
that of the previous part: the south pad row keeps its bond order.

Start-up
--------

1. Hold rst_n low for at least two core_clk periods with both clocks running,
   then release it.
2. Program the slot tables of the three colors (SLOT_c_s_A and SLOT_c_s_B),
   the orderings if the reset rotations do not suit, and IRQ_ENABLE.
3. Write 0x7 to COMMIT. Each color takes its new table when its first field
   completes, and its bit then reads zero.
4. Start the host's field stream. The first field after reset is red, unless
   NEXT_COLOR was written.

Every slot's LENGTH must cover one plane load and the strobe (121 units or
more), and the table must fit the field period as the specification's
display sequencing section states. A table that does not fit raises CUT on
every field.

Changing tables at run time
---------------------------

Write the shadow entries of a color while its commit bit is clear, then set
the bit. A write to a color whose commit bit is set is ignored and raises
LOCKED. The bit clears when the table is taken into use, at the completion of
the next field of that color.

Recovering the pixel stream
---------------------------

To resynchronize with a host that has lost its place, set CONTROL.RX_RESET,
then clear it. The open field is discarded and pixels are dropped, with
ORPHAN, until the next field start. The display keeps showing the last
complete field in the meantime, and the next field is red.

Interrupt
---------

irq is high while any ERROR bit enabled in IRQ_ENABLE is set. Read ERROR,
then write the bits read back to clear them.

Scan test
---------

The tester drives core_clk and host_clk at 25 MHz from one edge, with
test_mode high for the whole test and scan_en high while patterns shift.
Scan inputs are host_code[7:0] and scan outputs panel_data[7:0]. The tester
applies its inputs between 2 ns and 20 ns after the clock edge and samples
the outputs 10 ns before the next edge. It holds rst_n high while patterns
shift and asserts or releases it only with both clocks stopped, because in
test mode rst_n reaches every flip-flop's reset directly.

Layout views
------------

The GDS top cell is quetta_chip, with the seal ring and density fill in the
top cell. Each port's pin is drawn on Metal5 over its pad cell's pad pin,
where the pad cell joins its bond pad. The bond pads are bondpad_70x70
instances against the outer edge of the pad cells.

Integration notes
=================

Quetta-BPS is delivered as a complete chip, ``quetta_chip``, with its own pad
ring, so integration means the package, the board and the software that
drives it. The ports, registers and their timing are listed in the
Quetta-BPS interface specification, and the behaviour in the Quetta-BPS
specification.

Figures below name their run. The release 1.2 sign-off run is ``make
signoff-quetta SIGNOFF_ARGS=--release`` on the frozen chip of release 1.2,
which was built at commit 1853cc5 and signed off at 6583403 with SIGNOFF PASS.
The same make runs the project's own checks of the chip (scan shift, duty
cycle, clock lead). The release 1.2 hand-off is ``make handoff`` at 6583403 on
that chip's final database, with the parasitics and reports of that run.

Hand-off views
--------------

``make handoff`` writes the views of the final chip to
``build/handoff/quetta/``. It takes the final database, the sealed and filled
GDS and the outputs of the whole sign-off run (``make signoff``), and it fails
if any of them, or a section of a copied report, is missing.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``quetta_chip.gds``
     - layout with seal ring and density fill
     - the flow (``make chip``)
   * - ``quetta_chip_pads.csv``
     - pad list
     - ``flow/pad_list.tcl`` from the final database
   * - ``quetta_chip.lef``
     - abstract of the die
     - ``write_abstract_lef``
   * - ``lib/quetta_chip_CORNER.lib``
     - timing model of func mode at each corner
     - ``write_timing_model``, one session a corner
   * - ``quetta_chip.v``
     - netlist without supply pins, physical-only cells left out
     - ``write_verilog``
   * - ``quetta_chip_power.v``
     - netlist with supply pins and every instance
     - ``write_verilog -include_pwr_gnd``
   * - ``spef/quetta_chip_CORNER.spef``
     - parasitics of each corner
     - sign-off's extraction
   * - ``sdc/quetta_chip_func.sdc``, ``sdc/quetta_chip_shift.sdc``
     - constraints of the two modes
     - ``constraints/``
   * - ``timing/MODE/CORNER/setup.rpt``, ``hold.rpt``
     - worst setup and hold paths
     - sign-off's timing run
   * - ``timing/MODE/CORNER/ports.tsv``
     - worst setup and hold slack of every signal port
     - ``flow/handoff_timing.tcl``
   * - ``ir/VDD.rpt``, ``ir/VSS.rpt``
     - static IR drop
     - sign-off's IR run
   * - ``SHA256SUMS``
     - checksums of the files above
     - ``sha256sum``

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The timing models use the kit's standard-cell and I/O
Liberty of each corner and the SRAM's flow view (its fast view is the kit's
-55 C one). Each model is written in a session that loads its own corner
alone, from the func constraints without their ``set_driving_cell`` line, so
the input arcs hold no board driver and the user adds its own. The port
reports in ``timing/`` do apply the driver, as sign-off does.

The SPEF copies declare ``/`` as hierarchy divider, where sign-off's files
declare ``|``. The names in them are the flat names of the netlist, which
contain slashes. With the slow files of release 1.2, OpenSTA 3.1 matched
every name of sign-off's file to ``quetta_chip.v``, as it did for the copy,
and OpenROAD 26Q2 annotated the same drivers of the final database from
either file. Other timers were not tried.

For the release 1.2 hand-off, ``quetta_chip.v`` and the slow and fast SPEF
were read into OpenSTA 3.1 with the func constraints, one corner a session.
Every SPEF name matched. The 279 drivers left without parasitics are those of
the nets between the 59 ports and their pad cells and the open outputs of 220
clock tree load cells, the same count as in the hand-off's own timing
sessions. The worst slack agrees with the release 1.2 sign-off run to 0.1 ps.

.. list-table:: Func mode, release 1.2 hand-off read into OpenSTA
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
     - Sign-off, setup and hold
   * - slow
     - +0.347 ns (SRAM address of bank 11)
     - +0.293 ns (packer scan input of bank 5)
     - +0.347 ns and +0.293 ns
   * - fast
     - +1.968 ns (panel_data[7])
     - +0.138 ns (remapper line scan input)
     - +1.968 ns and +0.138 ns

Each corner must be timed in a session of its own. With both corners in one
OpenSTA 3.1 session (``define_corners``, and likewise ``define_scene``), the
slow corner timed the capture edge of panel_clk with the fast corner's clock
delays and reported -3.694 ns of setup slack on panel_data[7].

The SDC files switch to propagated clocks only when the Tcl variable
``clock_tree_built`` is 1, so it must be set before they are read against the
routed netlist. ``func.sdc`` also reads ``core_clk_duty`` if it is set (see
Clocks).

``make pad-list`` copies the pad list to ``runs/pad_list.csv``, which is
committed. Its first line names the generator and the run. The committed copy
is that of the release 1.2 hand-off.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Voltage
     - Feeds
   * - VDD, VSS
     - 4 ``sg13g2_IOPadVdd``, 4 ``sg13g2_IOPadVss``
     - 1.2 V (1.08 V to 1.32 V)
     - core logic, SRAMs (periphery and VDDARRAY), core side of the pads
   * - IOVDD, IOVSS
     - 3 ``sg13g2_IOPadIOVdd``, 3 ``sg13g2_IOPadIOVss``
     - 3.3 V (3.0 V to 3.6 V)
     - output drivers and input buffers of the pads

The 73 pads stand on four sides of a 4,889 x 3,800 um die. The pad list
gives every pad's instance, side, order along the side, the centre of its pad
cell and of its bond pad in um, its signal or supply, and its cell. The side
and the order are derived from the positions in the database, and the
generator fails unless there are exactly 73 pads, no two pads overlap, every
pad has its own bond pad outside its outer edge, and every signal port is on
exactly one pad.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Order
     - Supplies
   * - south
     - 53
     - from the west
     - IOVSS and IOVDD after panel_data[11] and after panel_data[23], VDD and
       VSS after panel_xfer
   * - west
     - 8
     - from the south
     - none
   * - east
     - 6
     - from the south
     - VDD and VSS after scan_en
   * - north
     - 6
     - from the west
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS

The bond pads are 70 x 70 um, with their centres 105 um inside the die edge.
The south row keeps the bond order of the previous part, so its panel flex
can be reused.

Power on the workload is 57.75 mW at the typical corner, an estimate, since
only the typical corner was analysed (release 1.2 sign-off run). Static IR
drop is 0.75% (8.96 mV) on VDD and 0.61% (7.34 mV) on VSS (release 1.2
sign-off run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the pad
   * - core_clk
     - 90 MHz (11.111 ns)
     - high time 45% to 55% of the period
   * - host_clk
     - 27 MHz at most, asynchronous to core_clk
     - forwarded by the host with its bus
   * - panel_clk (output)
     - core_clk inverted
     - the panel samples on its rising edge
   * - spi_sclk
     - 10 MHz at most
     - sampled as data on core_clk, high and low times 45 ns at least

Every clock is timed with 0.3 ns of setup and 0.05 ns of hold uncertainty,
which must cover the jitter of the clock sources. The constraints
time core_clk at 50% duty cycle. The panel bus, whose setup and hold depend
on the high time, was also timed at 45% and 55% high: the worst setup slack
is +0.804 ns (slow, 45%) and the worst hold slack +2.190 ns (slow, 55%)
(release 1.2 sign-off run, on the flow's extraction).

Reset and start-up
------------------

Hold rst_n low for at least two core_clk periods (22.2 ns) with both clocks
running. rst_n asserts asynchronously, and each clock domain leaves reset on
the second rising edge of its own clock that samples rst_n high. A pixel
presented on the next host_clk rising edge after that is accepted. An SPI frame may start at once if
its first spi_sclk rising edge comes at least three core_clk periods after
rst_n rises. Hold spi_cs_n high until the reset has ended, since the port
counts an spi_sclk that is high at the release as a rising edge. With
host_clk stopped, the host domain stays in reset until two host_clk edges
have occurred.

After the reset:

1. Program the slot tables of the three colors (SLOT_c_s_A and SLOT_c_s_B),
   the orderings if the reset rotations do not suit, and IRQ_ENABLE.
2. Write 0x7 to COMMIT. Each color takes its new table when its first field
   completes, and its bit then reads zero.
3. Start the host's field stream. The first field after reset is red, unless
   NEXT_COLOR was written.

Every slot's LENGTH must cover one plane load and the strobe (121 units or
more), and the table must fit the field period as the specification's
display sequencing section states. A table that does not fit raises CUT on
every field.

Board loads and port timing
---------------------------

.. list-table:: Func mode at the pads, slack from the release 1.2 hand-off
   :header-rows: 1

   * - Ports
     - Pad cell
     - Load
     - Requirement
     - Worst setup slack
     - Worst hold slack
   * - host_code, host_motion, host_valid, host_field_start
     - ``sg13g2_IOPadIn``
     - 
     - valid 8 ns before to 4 ns after host_clk rising
     - +5.885 ns (slow, host_code[5])
     - +3.424 ns (slow, host_code[0])
   * - panel_data, panel_start, panel_xfer
     - ``sg13g2_IOPadOut16mA``
     - 6 pF
     - 3.0 ns setup and 1.5 ns hold at the panel against panel_clk rising
     - +1.274 ns (slow, panel_data[7])
     - +2.760 ns (slow, panel_data[29])
   * - panel_clk
     - ``sg13g2_IOPadOut16mA``
     - 6 pF
     - forwarded clock of the panel bus
     - 
     - 
   * - led_en, irq, spi_miso
     - ``sg13g2_IOPadOut30mA``
     - 10 pF
     - valid within 12 ns of core_clk rising at its pad
     - +0.911 ns (slow, spi_miso)
     - +3.484 ns (fast, led_en[0])
   * - spi_sclk, spi_cs_n, spi_mosi, rst_n
     - ``sg13g2_IOPadIn``
     - 
     - asynchronous, into two-flop synchronizers
     - +7.196 ns (slow, spi_mosi), against the one-period bound
     - not timed
   * - test_mode, scan_en
     - ``sg13g2_IOPadIn``
     - 
     - tied low in the application
     - held at 0 in func
     - held at 0 in func

The loads are upper limits, since the timing was run at these values. The inputs are timed
as driven by an ``sg13g2_IOPadOut16mA``, so a board driver must be at least
that strong. The output pads drive 6 pF and 10 pF, beyond their own Liberty
capacitance limit, and are timed from their delay tables. At the slow corner
the tables give a transition of about 2.4 ns at these loads (an estimate at
0.1 ns input slew).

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
complete field in the meantime, and the next field is red. CONTROL is written
as a whole, so on the ECO chip both writes carry DC_BALANCE as it should stay
(0x0003 then 0x0002 with DC balancing on, 0x0001 then 0x0000 with it off).

Interrupt
---------

irq is high while any ERROR bit enabled in IRQ_ENABLE is set. Read ERROR,
then write the bits read back to clear them.

Scan test
---------

The tester drives core_clk and host_clk at 25 MHz from one edge, with
test_mode high for the whole test and scan_en high while patterns shift.
Scan inputs are host_code[7:0] and scan outputs panel_data[7:0], chain k
from host_code[k] to panel_data[k]. The tester applies its inputs between
2 ns and 20 ns after the clock edge and samples the outputs 10 ns before the
next edge. It holds rst_n high while patterns shift and asserts or releases
it only with both clocks stopped, because in test mode rst_n reaches every
flip-flop's reset directly.

Chain 0 holds the 110 flip-flops of the host_clk domain, and chains 1 to 7
hold 1,215 or 1,216 flip-flops of the core_clk domain each (chains of
release 1.2). The flow writes each chain's order to ``scan_chains.txt`` beside
the final database. In shift, the worst slack at the tester's pins is +17.885
ns for setup (slow, host_code[5]) and +0.144 ns for hold (slow, spi_sclk)
(release 1.2 hand-off). The gate-level shift simulation passed 38,944 bits
through the eight chains of the routed netlist (release 1.2 sign-off run).

The SRAMs are disabled in shift (A_MEN low) and are on no chain, and their
BIST port is tied off, so the arrays are tested only by functional patterns
that load and display planes.

SRAM tie-offs
-------------

Each of the twelve ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` macros is connected
through the ``quetta_sram`` wrapper as follows.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
     - Reason
   * - A_BM[63:0]
     - all high
     - every write is a whole 64-bit word
   * - A_DLY
     - high
     - the kit's recommended setting of the internal timing
   * - A_BIST_EN
     - low
     - the functional port is always selected
   * - A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN
     - low
     - BIST port unused
   * - A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - low
     - BIST port unused
   * - VDD, VDDARRAY, VSS
     - VDD, VDD, VSS of the core
     - one core supply

DC balancing
------------

The ECO chip adds CONTROL.DC_BALANCE (bit 1, reset 0). With it set, the
plane words on panel_data are inverted on alternate frames and panel_xfer is
held two cycles. The frozen chip reads the bit as zero. Bit 1 must be written
as zero unless DC balancing is wanted, and the polarity changes only at red
fields. The Quetta-BPS specification, section DC balancing (ECO), gives the
rules.

Layout views
------------

The GDS top cell is quetta_chip, with the seal ring and density fill in the
top cell. Each port's pin is drawn on Metal5 over its pad cell's pad pin,
where the pad cell joins its bond pad. The bond pads are bondpad_70x70
instances against the outer edge of the pad cells. In the LEF, the signal
pins are these Metal5 shapes, the IOVDD and IOVSS pins are their bond pads on
TopMetal2, and the VDD and VSS pins are the core grid's TopMetal1 and
TopMetal2 straps.

What was not checked
--------------------

- Sign-off's antenna check reads the antenna values of the technology and
  cell LEF. It notes that the inputs of sg13g2_IOPadOut30mA,
  sg13g2_IOPadOut16mA and bondpad_70x70 were "not checked, for want of
  ANTENNAGATEAREA in the LEF", so the core nets that drive the output pads
  and the nets to the bond pads have no antenna check.
- Static IR drop covers VDD and VSS without the pads' own current. IOVDD and
  IOVSS, dynamic drop and the simultaneous switching of the 35 panel outputs
  were not analysed.
- ESD, latch-up and the order in which VDD and IOVDD come up rely on the
  kit's pad cells and were not checked.
- Package, bond wires and board traces were not modelled. The budgets apply
  at the pads.
- host_clk was timed at 50% duty cycle only, and core_clk at 45% and 55%
  only on the panel bus.
- Capture cycles (test_mode high, scan_en low) are timed by neither mode. No
  test patterns were generated and no fault coverage was measured.
- The timing models were not compared with flat timing of the chip, and the
  LEF was not read back into a placement tool.

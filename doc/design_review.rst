Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that could be shown with a failing case, with its severity, the fix taken or
the reason for none, and the test or run that covers it. Rows R1 to R10 come
from the review of the plan, and rows S1 to S3 from a second review of the
plan and the requirements. Rows E1 to E15 come from a review of the
DC-balancing change (Quetta-BPS specification and interface specification,
sections DC balancing (ECO)) against the requirements and the frozen design.
Tests named by ``+test=`` run in the testbench on the patched copy of the
design (the ECO bench).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A 60 Hz field is 500,000 core cycles. Twelve slots whose lengths carry
       the weights (255 units of 1,961 cycles) need 500,055 cycles plus the
       next field's slot-0 load, so every field would be cut.
     - The LED on-time carries the weight and is separate from the slot
       length. The next field's slot-0 load overlaps the last slot, which ends
       at the next field's first strobe. The specification states the rule
       for a table that fits the field period.
     - Bench run at the 60 Hz field period with a table at its limit: no CUT,
       every on-time measured at led_en.
   * - R2
     - serious
     - A reset released during a green field, or a field that never
       completes, makes a color count from reset slip, and blue data is then
       lit red for good.
     - Every field start advances the color, the color travels with the
       field, the receiver reset returns it to red, and software can set the
       next color and read the displayed one.
     - Bench: each reset released in each color, a dropped field, led_en
       color checked.
   * - R3
     - serious
     - A slot of 1,000 cycles starts the next load while the previous one
       still reads, both capture registers drive the OR tree and the plane
       is corrupt without any status. The same bank twice or a zero length
       collide the same way.
     - No load starts before the previous load's last read. Short slots are
       stretched to one plane load with a sticky status bit.
     - Bench: short, zero and repeated-bank tables, planes checked and
       STRETCH read.
   * - R4
     - serious
     - During scan shift the receiver-reset flip-flop takes pattern bits,
       pulses the host domain's asynchronous reset and clears chain 0 in mid
       shift.
     - In test mode every asynchronous reset comes from the rst_n pad alone.
     - Gate-level scan shift simulation through every chain with random
       patterns.
   * - R5
     - serious
     - Two SPI writes that swap two green slots are split by a color start,
       so one field shows one bank twice and another never. Duplicate ranks
       light two banks for one step of the top bits.
     - Shadow tables are copied only after a commit, at the next start of
       that color. Lit banks follow (rank, bank number) order.
     - Bench: commit timing around a color start; duplicate and
       out-of-order ranks against the reference model.
   * - R6
     - serious
     - No output pad of the kit meets its own capacitance limit or the 1.2 ns
       transition limit at 6 pF or 10 pF, so the electrical check fails on
       all 40 outputs whatever drive is chosen.
     - Each output pad's outside pin is listed with this reason and held to
       its tables' range. The 10 pF pins use the 30 mA pad and the panel pins
       the 16 mA pad. The loads stay at 6 pF and 10 pF.
     - Sign-off timing (electrical, port budgets) on the routed chip.
   * - R7
     - minor
     - The SRAM's input hold at the slow corner is 1.06 ns (A_DIN) and
       0.97 ns (A_ADDR). With a 0.5 ns SRAM clock lead the bank slice data
       changes about 0.8 ns after the SRAM edge and misses by up to 0.33 ns
       on about 900 pins.
     - SRAM clock lead of about 1.0 ns at the slow corner, checked by the
       project's clock script. A_BM is tied high. The channels keep room for
       hold buffers.
     - Clock script after clock tree synthesis; sign-off hold at slow and
       fast.
   * - R8
     - minor
     - The SRAM read margin is about 0.85 ns before any lead (9.08 ns
       clock-to-DOUT, 5% derate, scan flip-flop setup and an AND gate), not
       1.2 ns.
     - DOUT goes straight into a clock-gated capture register and the
       zeroing AND comes after it. The lead is a target, not spare margin.
     - Slow-corner setup on DOUT paths at placement and at sign-off.
   * - R9
     - minor
     - The plan's own estimate reaches about 27,400 cells at eight orderings,
       and its cell area is below the area used for the die.
     - Cells are counted at the first synthesis, N is set nearest 29,000 and
       the planned size is corrected if still off, without padding. The die
       height comes from the measured area.
     - First synthesis count and N in the run records; utilization script at
       RTL freeze.
   * - R10
     - minor
     - Chain 0 holds only the host domain (about 120 flip-flops), so eight
       balanced chains are impossible.
     - Chain 0 is short by design and chains 1 to 7 are balanced within a
       few flip-flops.
     - Floorplan and scan target script in CI; chain report.
   * - S1
     - serious
     - The receiver reset cleared only the host domain and the FIFO. A field
       that had delivered 40,000 pixels keeps its position in the core, the
       host's next field after the reset is stored from position 40,000 on,
       the spliced field completes after 21,440 more pixels, and it is
       displayed.
     - The receiver reset also abandons the open field in the core (remapper
       position, packer lanes and their pending writes), and pixels are
       dropped until the next field start.
     - Bench: receiver reset in mid-field with the host still sending, then
       a new field; no spliced field may complete or be shown.
   * - S2
     - serious
     - One commit bit, cleared after the first copy, updated only the color
       that started next. New tables for all three colors left two of them on
       old tables, and software read the cleared bit as completion.
     - One commit bit per color, each cleared only when that color's table
       has been copied. A shadow write to a color whose bit is set is ignored
       and flagged (LOCKED).
     - Bench: three tables committed together, each color checked at its own
       next start, and each bit read back.
   * - S3
     - serious
     - Panel data launch on core_clk rising and panel_clk rises on core_clk
       falling, so the panel's setup window is the core clock's high time.
       Constraints at 50% hide a 45% oscillator that leaves the panel 0.555 ns
       less setup than it needs.
     - The specification permits a core_clk high time of 45% to 55% at the
       pad. Panel setup and hold are timed at both extremes in addition to
       the 50% constraints.
     - The project's duty-cycle timing script on the placed and routed
       chip.
   * - E1
     - serious
     - The polarity changes only at a red field's slot 0. With the bit set
       and ``NEXT_COLOR`` written to green before every field start (a
       green-only display), every plane goes out true with the two-cycle
       strobe for as long as it runs, while CONTROL reads DC balancing on and
       no status bit shows it. A red field that is abandoned leaves the next
       green and blue fields unflipped in the same way.
     - Specification change. Start a frame at the slot 0 load command of
       every field whose color does not follow the previous displayed
       field's color in red, green, blue order, so that red-only and
       green-only sequences alternate too. Otherwise the specification and
       the integration notes must forbid such sequences while the bit is set.
       The specification keeps the rule. It states that a field sequence
       that never shows red is not balanced, as a limitation of the ECO
       chip, and that software which uses DC balancing must let red fields
       be displayed (``STATUS.DISPLAYED_COLOR``). No status bit is added.
     - ``+test=dc_workload`` (ECO bench): red, green, blue and red, the
       first frame inverted and the next true. ``+test=dc_balance`` (ECO
       bench): red fields only, alternating. ``+test=dc_frames`` (ECO
       bench): green fields alone go out true with the two-cycle strobe, the
       red field after them begins an inverted frame, and the green field
       after an abandoned red field stays inverted. ``+test=dc_resets`` (ECO
       bench): the red field after a receiver reset begins a frame. The
       polarity and strobe of every plane are checked at the pins. Blue
       after an abandoned red field is not run.
   * - E2
     - serious
     - The integration notes resynchronize the host by setting
       ``RX_RESET`` and clearing it. Written as 0x0001 and 0x0000, these
       writes also clear ``DC_BALANCE``, so after every resynchronization the
       panel runs unbalanced with the one-cycle strobe and nothing reports
       it.
     - The specification already states that CONTROL is written whole.
       Integration notes change: on the ECO chip the receiver reset is
       entered with 0x0003 and left with 0x0002 (bit 1 as read from
       CONTROL).
     - ``+test=dc_resets`` (ECO bench): receiver reset entered with 0x0003
       in mid-plane of an inverted frame (bit kept and read back) and with
       0x0001 (bit cleared), rst_n at its minimum length in the second cycle
       of an inverted plane's held strobe and in the word 0 cycle after a
       held strobe, each followed by a read in the first allowed SPI frame.
       ``+test=dc_frames`` (ECO bench): rst_n at its minimum length in
       mid-plane of an inverted plane, a CONTROL write of 0x0002 in the
       first allowed SPI frame, and the next red field inverted. Every
       plane's polarity and strobe are checked.
   * - E3
     - minor
     - The frozen interface lets software write any value to reserved bits,
       which are ignored. The claim that frozen software writes them as zero
       does not hold for the project's own testbench, whose ``registers``
       run writes 0xFFFE to CONTROL and so turns DC balancing on in the ECO
       chip, and expects bit 1 to read zero.
     - Specification change. Drop the claim and state that software must
       write bit 1 of CONTROL as zero to keep the frozen behaviour. The ECO
       bench's register run expects bit 1 to read back. The specification
       drops the claim, requires bit 1 written as zero unless DC balancing
       is wanted, and notes that the frozen register test reads back
       differently on the ECO chip.
     - ``+test=registers`` (ECO bench): 0xFFFE and both values of every bit
       written to CONTROL, bit 1 expected to read back. ``+test=dc_balance``
       (ECO bench): bit 1 read back beside ``RX_RESET`` and the reserved
       bits. The frozen runs (``display``, ``framing``, ``resets``,
       ``rx_reset``, ``orderings``, ``still`` and ``gradient``) run on the
       ECO chip with the bit clear and are checked cycle by cycle against
       the frozen rules. No run compares the ECO chip's panel trace with the
       frozen design's directly, and the bit-clear workload runs only on the
       frozen bench.
   * - E4
     - minor
     - ``ID`` reads 0x5142 on both chips, so software can tell the ECO chip
       only by writing bit 1 and reading it back. A probe made while planes
       go out gives every plane commanded between the two writes a two-cycle
       strobe.
     - Specification change. State how the ECO chip is recognized: probe
       bit 1 only before the first field completes after rst_n, or give the
       ECO chip its own ``ID`` value. The specification keeps ``ID`` and
       states the probe. ``DC_BALANCE`` written while no plane is being
       loaded, for example after rst_n, reads back 0 on the frozen chip and
       1 on the ECO chip.
     - ``+test=dc_balance`` and ``+test=dc_workload`` (ECO bench): the bit
       written as 1 after rst_n and before the first completion, read back
       as 1, with every panel cycle checked. ``+test=registers`` on the
       frozen bench reads bit 1 as 0. A probe made while planes go out is
       the mid-plane set of ``+test=dc_balance``.
   * - E5
     - minor
     - The requirement's "transfer strobe held one extra cycle" can be read
       as every plane while the bit is set, or only the planes of inverted
       frames. The two readings give different panel traces in every true
       frame. With the reading taken, true and inverted frames look the same
       at panel_start, panel_xfer and panel_clk, no register shows the
       polarity, and the LED on-time starts at the first strobe cycle, so
       nothing tells the panel or software the phase after rst_n or a cut
       field.
     - Specification change. Give the reason for the reading taken and
       state that no port marks the polarity and on which strobe cycle the
       panel takes the plane. A STATUS bit with the current polarity costs
       one bit of read data and gives software and the testbench the phase.
       The specification holds the strobe on every plane that took the bit
       set, because one strobe length keeps the load timing the same in
       every frame. The panel takes the plane on the falling edge after the
       second strobe cycle, and no port or register shows the polarity. No
       STATUS bit is added.
     - ``+test=dc_balance`` (ECO bench): the bit set, cleared and set again
       in mid-plane and mid-frame, the strobe length and polarity of every
       plane checked, and slot 1 (no bank) all ones on all 32 bits in each
       inverted frame. ``+test=dc_workload`` (ECO bench): the two-cycle
       strobe on every plane of true and inverted frames. The panel's own
       sampling edge is not observable at the pins.
   * - E6
     - minor
     - A ``NEXT_COLOR`` write in the cycle of a field start lets the field
       take either color. With the bit set, whether that field is red
       decides the polarity of every plane up to the next red field, so a
       testbench that resolves the color one way fails a design that took
       the other. The interface specification has no such row.
     - Specification change. Add the case to the interface specification:
       the polarity follows the color that the field took, which the
       testbench reads from the polarity of its slot 0 or from led_en.
       The interface specification now has this row.
     - ``+test=dc_frames`` (ECO bench): six red and green fields after
       rst_n with the bit set, each meeting a ``NEXT_COLOR`` write that sets
       or clears red and updates the register in the cycle before, in or
       after the cycle in which the core takes the field start. The pins do
       not show that cycle, so the testbench accepts either color for any
       write up to 60 cycles after the start pixel. It reads the color taken
       from slot 0's polarity and checks ``led_en``,
       ``STATUS.DISPLAYED_COLOR``, ``NEXT_COLOR`` and the polarity of every
       plane against it. Not run: such a write with the bit clear, between
       green and blue (read from ``led_en``), or at a field that is
       abandoned. The frozen bench still fails such a write as a bench
       fault.
   * - E7
     - minor
     - The interface specification says "within four core cycles of a load
       command", which reads as either side of it. The specification places
       the window after the 24th spi_sclk edge, and the register is written
       3 to 4 core cycles plus the input pad delay after that edge at the
       pin. A testbench that accepts either value for a command up to four
       cycles before the edge lets a design that samples the bit early pass.
     - Specification change. State the window at the pins: the load command
       (``X_k + E_k - L``, or slot 0's word 0 less 5) takes the old value
       before the 24th spi_sclk rising edge, the new value from five core
       cycles after it, and either in between. Both documents now give
       the update 3 to 4 core cycles after the 24th spi_sclk rising edge at
       the pins, plus the pad delay, and apply a write whose update falls
       in the load command's cycle or later to the next plane.
     - ``+test=dc_frames`` (ECO bench): set and clear writes whose 24th
       spi_sclk rising edge falls in mid-cycle 2, 3, 4, 5 and 6 cycles
       before a load command, and set (5 and 4 cycles) and clear (4 cycles)
       before slot 0 of a red field. ``+test=dc_balance`` (ECO bench): a
       clear 3 cycles before a command. The testbench accepts either value
       only at 4 cycles (or 5 when the edge falls in the last 2 ns of its
       cycle), as the specification states. Edges elsewhere in the cycle and
       pad delays are not swept.
   * - E8
     - minor
     - The specification keeps a strobe's second cycle "when a field cut
       aborts the next load in that cycle", and the interface specification
       names the abort in the second strobe cycle. In the frozen design a
       field that completes in the cycle before a strobe's first cycle
       raises ``load_abort`` during the first cycle, and ``panel_xfer`` is
       registered from ``plane_end & ~load_abort``, so a patch that adds the
       held cycle ahead of that mask loses it exactly there. The case needs a
       stretched slot (next command before the strobe) and a completion in
       one exact cycle.
     - Specification change. State the case in port terms in both
       documents: a completion in the cycle before a held strobe's first
       cycle (slot 0's word 0 six cycles after that first cycle) aborts the
       next load, and the strobe keeps both cycles. Both documents now
       state that when a field cut aborts a load in the cycle of the first
       strobe cycle of the plane before, that strobe's second cycle is
       still driven.
     - ``+test=dc_resets`` (ECO bench): a table with a stretched slot 7 and
       completions 2 cycles before, 1 cycle before and in the first cycle of
       its held strobe. The strobe keeps both cycles where the next load is
       aborted. Later cycles are not run. Branch coverage of the held-strobe
       term comes from the ECO coverage run, which is not part of the ECO
       bench.
   * - E9
     - minor
     - With a stretched slot the next load command comes three cycles
       before the previous strobe, and its word 0 one cycle after the held
       strobe's second cycle. A panel output that keeps one strobe-length
       flag and loads it at the next ``load_begin`` gives the previous plane
       the next plane's strobe length when the bit changes between the two
       commands. No frozen test changes the bit there.
     - None in the specification, which already gives each plane in flight
       its own bit and polarity. The testbench must cover it.
     - ``+test=dc_balance`` (ECO bench): the bit cleared twice while the
       stretched slot 8 (1,922 cycles) is in flight, before slot 9's
       command. ``+test=dc_frames`` (ECO bench): the bit set 6 cycles before
       slot 9's command, while slot 8 is in flight. In both, each plane's
       strobe length and polarity are checked.
   * - E10
     - minor
     - The locked goal ``bench_load_cycles`` comes from the frozen bench,
       which measures each load to the first ``panel_xfer`` cycle and runs
       its workload with the bit clear. On the ECO configuration the goal
       would read 1,925 and never see the held cycle.
     - Specification change. The ECO chip's plane load figures come from
       the workload run with the bit set before the first completion,
       measured to the last strobe cycle (1,926 expected). The
       specification measures the ECO chip's figures on the workload run
       with the bit set, to the last strobe cycle, and keeps the frozen
       figures from the bit-clear workload.
     - ``+test=dc_workload`` (ECO bench, bit set before the first
       completion): every load measured to its last strobe cycle must be
       1,926 cycles, and the run gives ``bench_load_cycles`` against the
       1,940 goal of the ECO sign-off configuration.
   * - E11
     - minor
     - The model agreement script compares only the digests of the SRAM
       halves, which DC balancing never changes, and the model takes writes
       between pixels and leaves out rst_n. A testbench and a patch that
       share a wrong reading of the polarity rule (a flip at the host's red
       field start, say) still agree with the model.
     - Reference model documentation change. The model patch gives each
       load its polarity and strobe length, the ECO bench prints one line
       per load, and the patched agreement script compares them. The rst_n
       cases stay with the testbench, and the model documentation says so.
     - Model agreement on the ECO bench logs (patched
       ``scripts/check_model_agreement.py``, ECO run).
   * - E12
     - minor
     - The polarity must reach 32 XOR gates under panel pads that span
       about 2.9 mm of the south row. The frozen panel unit already drives
       such nets over the 300 fF limit (``u_core/u_panel/place15589/X``,
       358.7 fF, whole sign-off run of fb39894), and the panel bus keeps
       +0.477 ns of setup at a 45% high time in the same run. A single
       polarity driver, moved output registers, or new logic fed from
       ``field_done`` or the combinational command would eat those margins.
     - None in the specification. The ECO stage buffers the polarity net in
       groups under the pads, leaves the output registers and their pad
       drivers in place, and takes ``load_begin`` and registered colors as
       inputs.
     - ECO sign-off timing (setup, hold, electrical and port budgets in
       both modes) and the duty-cycle timing script on the ECO chip.
   * - E13
     - minor
     - The plan does not say how the 2% is counted. Sign-off reports added,
       removed, moved and resized cells apart, and the ECO goal counts the
       first three, so a repair that resizes hundreds of cells changes the
       masks at no cost. Which cells count as fillers (fill, decap, taps) is
       not stated.
     - Specification change. Define the count against the frozen
       database: instances matched by name, resized cells included or
       reported beside the limit with the reason, and the cell types left
       out as fillers named. The specification counts added, removed and
       moved cells against 2% of the frozen chip's standard-cell instances,
       leaves out fill (``sg13g2_fill_*``) and decap cells, counts tap cells
       if present, and reports resized cells apart from the 2%.
     - ``cells_added``, ``cells_removed``, ``cells_moved`` and
       ``cells_resized`` of the ECO sign-off run, recorded with the 2%
       figure in the run records.
   * - E14
     - minor
     - The specification lengthens one chain "by exactly the number of new
       flip-flops" but never gives that number, so the chain description
       and the balance of chains 1 to 7 (1,215 and 1,216 flip-flops in the
       frozen chip) cannot be checked against it.
     - Specification change. List the new flip-flops (the register bit, the
       polarity, each plane's bit and polarity, the strobe hold) and the
       resulting chain length. The specification leaves both figures to
       the patch and gives them in the ECO's run record and the README.
     - Scan shift simulation and the four-state reset simulation on the ECO
       netlist; floorplan and scan check on the ECO database.
   * - E15
     - minor
     - The ECO stage builds its logic in Tcl apart from the RTL patch.
       Sign-off's equivalence checks match registers by name, so a new
       flip-flop named or encoded differently (polarity high for true, say)
       leaves points unproved or shows a false difference.
     - None in the specification. Each new flip-flop takes the name and
       encoding of the RTL patch's register.
     - Sign-off equivalence and RTL checks on the ECO configuration.

    // simulated time allowed for each run, with about a third to spare
    function automatic real run_limit_ms(string name);
        case (name)
            "workload": return 12.0;
            "still": return 14.0;
            "display": return 20.0;
            "resets": return 16.0;
            default: return 12.0;
        endcase
    endfunction

    task automatic run_test(string name);
        case (name)
            "workload": run_workload();
            "orderings": run_orderings();
            "still": run_still();
            "gradient": run_gradient();
            "rx_reset": run_rx_reset();
            "framing": run_framing();
            "display": run_display();
            "registers": run_registers();
            "resets": run_resets();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // runs whose outcome does not depend on the core rate use a 30 ns core clock, still faster
    // than the host clock, so that a field takes 76,000 core cycles instead of 205,000 and the
    // bench stays within its time budget
    real case_period = 30.0;

    // core cycles of one field's pixel stream, so that fields follow each other without a gap
    function automatic longint stream_cycles();
        return longint'($ceil(real'(FIELD_PIXELS) * host_period / core_period));
    endfunction

    task automatic use_case_clock();
        core_period = case_period;
        field_cycles = stream_cycles();
        $display("%s: core clock %0.3f ns, host clock %0.3f ns", test_name, core_period, host_period);
    endtask

    task automatic send_pixels(int field, int first, int count, bit start);
        for (int p = 0; p < count; p++) begin
            bit [7:0] code;
            bit motion;
            image_pixel(field, first + p, code, motion);
            host_pixel(start && p == 0, code, motion);
        end
        host_idle(1);
    endtask

    // every color gets on-times, so that led_en shows the color that each field took
    task automatic add_lit_tables();
        slot_entry_t entries [SLOTS];
        uniform_table(entries, 121, 1000);
        for (int c = 0; c < 3; c++)
            add_table(0, c, entries);
        add_write(0, ADDR_COMMIT, 16'h0007);
    endtask

    task automatic check_all_registers();
        for (int address = 0; address < 128; address++)
            reg_check(7'(address));
    endtask

    // every address with one pattern, then read back; control, error and commit have their own checks
    task automatic pattern_pass(bit [15:0] pattern);
        for (int address = 0; address < 128; address++) begin
            if (address == ADDR_CONTROL || address == ADDR_ERROR || address == ADDR_COMMIT)
                continue;
            reg_write(7'(address), pattern ^ 16'(address));
            reg_check(7'(address));
        end
    endtask

    // the bulk of a field on the slower core clock, once the SPI traffic around its start is over
    task automatic send_field_fast(int field);
        real period = core_period;
        send_pixels(field, 0, 3000, 1'b1);
        core_period = case_period;
        send_pixels(field, 3000, FIELD_PIXELS - 3000, 1'b0);
        core_period = period;
    endtask

    task automatic commit_table(int color, slot_entry_t entries [SLOTS]);
        write_table(color, entries);
        reg_write(ADDR_COMMIT, 16'(1 << color));
    endtask

    slot_entry_t recovery_table [SLOTS];

    // rst_n at its minimum length while the host keeps sending; a new field starts on the
    // first host_clk edge that the host domain accepts, and an SPI frame as early as allowed
    task automatic reset_in_traffic(int old_field, int old_first, int new_field, int new_count, bit set_rx);
        int p = old_first;
        if (set_rx) begin
            reg_write(ADDR_CONTROL, 16'h0001);
            wait_cycles(10);
        end
        fork
            begin
                fork
                    begin
                        #(3.0);
                        pulse_reset(2.0 * core_period);
                    end
                join_none
                do begin
                    bit [7:0] code;
                    bit motion;
                    image_pixel(old_field, p, code, motion);
                    host_pixel(1'b0, code, motion);
                    p++;
                end while (!(rst_n && host_edges_since_reset >= 1 && $realtime > rst_rise_time));
                if (new_count == FIELD_PIXELS)
                    send_field_fast(new_field);
                else
                    send_pixels(new_field, 0, new_count, 1'b1);
            end
            begin
                wait (!rst_n);
                wait (rst_n);
                #(3.0 * core_period - 25.0 + 0.5);
                reg_write(ADDR_IRQ_ENABLE, 16'h0055);
                reg_check(ADDR_IRQ_ENABLE);
                reg_check(ADDR_ID);
                reg_check(ADDR_CONTROL);
                commit_table(0, recovery_table);
            end
        join
    endtask

    function automatic longint plane_command(int field, int slot);
        foreach (planes[i])
            if (planes[i].field == field && planes[i].slot == slot)
                return planes[i].command;
        return -1;
    endfunction

    // a register read whose 8th spi_sclk rising edge falls in a given cycle
    task automatic check_in_cycle(longint at, bit [6:0] address);
        real lead = 725.0 * spi_scale();
        longint cycles = longint'($ceil(lead / core_period)) + 1;
        if (at - cycles < cycle)
            fail($sformatf("bench: cycle %0d is too close for a read", at));
        wait_cycles(at - cycles - cycle);
        #(real'(cycles) * core_period + core_period / 2.0 - lead);
        reg_check(address);
        if (register_read_cycle != at)
            fail($sformatf("bench: read meant for cycle %0d came in cycle %0d", at, register_read_cycle));
    endtask

    // STATUS read a given number of cycles before the strobe of a shown field's slot
    task automatic check_status_before_strobe(int field, int slot, int lead);
        longint command = plane_command(field, slot);
        while (command < 0) begin
            wait_cycles(16);
            command = plane_command(field, slot);
        end
        check_in_cycle(command + LOAD_LEAD - lead, ADDR_STATUS);
    endtask

    task automatic report_figures();
        if (first_word_max < 0 || load_max < 0 || plane_max < 0) begin
            fail("no plane load measured at the panel pins");
            return;
        end
        $display("FIGURE plane_cycles %0d", plane_max);
        $display("FIGURE first_word_cycles %0d", first_word_max);
        $display("FIGURE load_cycles %0d", load_max);
        $display("plane load: first word %0d to %0d, strobe %0d to %0d, plane %0d to %0d cycles; completion %0d cycles after the last pixel at most",
                 first_word_min, first_word_max, load_min, load_max, plane_min, plane_max, completion_latency_max);
    endtask

    task automatic expect_cuts(int count, string label);
        if (cuts_seen != count)
            fail($sformatf("%s: %0d fields cut, expected %0d", label, cuts_seen, count));
    endtask

    // one weight unit is 750 cycles of on-time, so twelve slots fit a 204,800-cycle field
    function automatic void field_rate_table(output slot_entry_t entries [SLOTS]);
        int lengths [SLOTS] = '{121, 121, 188, 375, 750, 1500, 1500, 1500, 1500, 1500, 1500, 1500};
        int weights [SLOTS] = '{1, 2, 4, 8, 16, 32, 32, 32, 32, 32, 32, 32};
        for (int s = 0; s < SLOTS; s++)
            entries[s] = make_slot(s, lengths[s], 750 * weights[s]);
    endfunction

    function automatic void compact_table(output slot_entry_t entries [SLOTS]);
        int weights [SLOTS] = '{1, 2, 4, 8, 16, 32, 32, 32, 32, 32, 32, 32};
        for (int s = 0; s < SLOTS; s++)
            entries[s] = make_slot(s, 121, 60 * weights[s]);
    endfunction

    // sustained workload, fields back to back
    task automatic run_workload();
        slot_entry_t entries [SLOTS];
        slot_entry_t last [SLOTS];
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd1;
        digests_on = 1'b1;
        start_up();
        if (core_period < 11.0 || core_period > 11.3 || host_period < 37.0)
            fail("workload must run the core clock at 90 MHz and the host clock at 27 MHz");
        field_cycles = stream_cycles();
        field_rate_table(entries);
        compact_table(last);

        // every error raises irq, so that a cut or a stretch shows at the pin as well
        add_write(0, ADDR_IRQ_ENABLE, 16'h007F);
        for (int c = 0; c < 3; c++)
            add_table(0, c, entries);
        add_write(0, ADDR_COMMIT, 16'h0007);
        add_fields(4);

        // each color takes its table at its own first completion
        add_probe(63440, PROBE_CHECK, ADDR_COMMIT, 16'h0000);

        // red committed again just after its completion waits for the next red field
        for (int s = 0; s < SLOTS; s++) begin
            add_probe(63440, PROBE_WRITE, 7'(ADDR_SLOT + 2 * s), {last[s].bank, last[s].length});
            add_probe(63440, PROBE_WRITE, 7'(ADDR_SLOT + 2 * s + 1), last[s].ontime);
        end
        add_probe(63440, PROBE_WRITE, ADDR_COMMIT, 16'h0001);
        add_probe(63440, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
        add_probe(124880, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
        add_probe(186320, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
        add_probe(186320, PROBE_CHECK, ADDR_STATUS, 16'h0000);
        play();
        wait_display_done();
        expect_field_count(4, "workload");
        expect_colors("RGBR", "workload");
        expect_cuts(0, "workload");
        reg_check(ADDR_COMMIT);
        expect_error_register(7'h00, "workload");
        for (int o = 0; o < ORDERINGS; o++)
            if (ordering_count[o] == 0)
                fail($sformatf("workload: ordering %0d never chosen", o));
        report_figures();
    endtask

    // all six orderings with repeated, out-of-order and high ranks, four of them changed in mid-field
    task automatic run_orderings();
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd2;
        use_case_clock();
        digests_on = 1'b1;
        start_up();
        add_lit_tables();
        add_ordering(0, 0, ranks_of(1, 1, 0, 2, 2, 3, 3));
        add_ordering(0, 1, ranks_of(3, 3, 0, 7, 7, 1, 0));
        add_ordering(0, 2, ranks_of(7, 5, 3, 1, 6, 4, 2));
        add_ordering(0, 3, ranks_of(7, 7, 7, 7, 7, 7, 7));
        add_ordering(0, 4, ranks_of(6, 2, 6, 0, 7, 2, 4));
        add_ordering(0, 5, ranks_of(4, 4, 1, 7, 0, 1, 7));

        // field 1 takes these, field 0 keeps the first set to its end
        add_ordering(30000, 1, ranks_of(5, 0, 5, 0, 5, 0, 5));
        add_ordering(30000, 3, ranks_of(0, 7, 0, 7, 0, 7, 1));
        add_ordering(30000, 4, ranks_of(1, 0, 3, 3, 5, 4, 6));
        add_ordering(30000, 5, ranks_of(2, 6, 2, 5, 3, 3, 0));
        for (int address = 8'h08; address < 8'h18; address++)
            add_probe(40000, PROBE_CHECK, 7'(address), 16'h0000);
        add_fields(2);
        play();

        // STATUS read while green loads near their strobes are still active
        for (int s = 1; s < 6; s++)
            check_status_before_strobe(1, s, 35 * s - 15);
        wait_display_done();
        expect_field_count(2, "orderings");
        expect_colors("RG", "orderings");
        expect_error_register(7'h00, "orderings");
        for (int o = 0; o < ORDERINGS; o++)
            if (ordering_count[o] == 0)
                fail($sformatf("orderings: ordering %0d never chosen", o));
    endtask

    // still pixels at the 60 Hz field period, under a red table at its limit: a moving pixel would
    // often take another ordering, and the table must fill the period without a cut
    task automatic run_still();
        slot_entry_t entries [SLOTS];
        int lengths [SLOTS] = '{121, 238, 475, 3825, 1900, 4095, 4095, 4095, 4095, 4095, 4095, 4095};
        int ontimes [SLOTS] = '{1900, 3800, 7600, 15200, 30400, 60800, 60800, 60800, 60800, 60800, 60800, 1936};
        int sum = 0;
        image_kind = IMAGE_STILL;
        image_seed = 32'd3;
        field_cycles = 500000;
        digests_on = 1'b1;
        start_up();
        for (int s = 0; s < SLOTS; s++) begin
            entries[s] = make_slot(s, lengths[s], ontimes[s]);
            if (s < SLOTS - 1)
                sum += effective_length(entries[s]);
        end
        sum += ontimes[SLOTS - 1] > LOAD_LEAD + 2 ? ontimes[SLOTS - 1] : LOAD_LEAD + 2;
        if (sum != 500000)
            fail($sformatf("still: table fills %0d cycles, not the 500,000 of a 60 Hz field", sum));
        add_write(0, ADDR_IRQ_ENABLE, 16'h007F);
        add_ordering(0, 0, ranks_of(1, 1, 0, 2, 2, 3, 3));
        add_ordering(0, 1, ranks_of(3, 3, 0, 7, 7, 1, 0));
        add_ordering(0, 2, ranks_of(7, 5, 3, 1, 6, 4, 2));
        add_ordering(0, 3, ranks_of(0, 0, 0, 0, 0, 0, 0));
        add_table(0, 0, entries);
        add_write(0, ADDR_COMMIT, 16'h0001);
        add_fields(2);
        play();
        wait_display_done();
        expect_field_count(2, "still");
        expect_colors("RG", "still");
        expect_cuts(0, "still");
        expect_error_register(7'h00, "still");
        for (int o = 1; o < ORDERINGS; o++)
            if (ordering_count[o] != 0)
                fail($sformatf("still: ordering %0d chosen for a still pixel", o));
        if (field_strobe_gap() > 0)
            $display("still: field period %0d cycles between first strobes", field_strobe_gap());
        report_led_runs();
    endtask

    task automatic run_gradient();
        image_kind = IMAGE_GRADIENT;
        gradient_x = 3;
        gradient_y = 5;
        gradient_field = 40;
        gradient_block = 4;
        use_case_clock();
        digests_on = 1'b1;
        start_up();
        add_lit_tables();
        add_write(0, 7'h0a, 16'h7e1b);
        add_write(0, 7'h0b, 16'h0001);
        add_write(0, 7'h0c, 16'h62ef);
        add_write(0, 7'h0d, 16'h0014);
        add_write(0, 7'h0e, 16'h272e);
        add_write(0, 7'h0f, 16'h0001);
        add_fields(1);
        play();
        wait_display_done();
        expect_field_count(1, "gradient");
        expect_colors("R", "gradient");
        expect_error_register(7'h00, "gradient");
        if (ordering_count[0] == 0 || ordering_count[0] == FIELD_PIXELS)
            fail("gradient: the image does not make the remapper choose between orderings");
    endtask

    // receiver reset in mid-field while the host sends the rest of the field
    task automatic run_rx_reset();
        slot_entry_t entries [SLOTS];
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd5;
        use_case_clock();
        field_cycles = 0;
        digests_on = 1'b1;
        start_up();

        // a red table long enough that the display runs through the reset
        uniform_table(entries, 500, 5000);
        add_write(0, ADDR_IRQ_ENABLE, 16'h0002);
        add_table(0, 0, entries);
        add_write(0, ADDR_COMMIT, 16'h0001);
        add_run(0, 0, FIELD_PIXELS, 1'b1);
        add_run(1, 0, 30000, 1'b1);
        add_run(1, 30000, 8000, 1'b0);
        add_run(2, 0, FIELD_PIXELS, 1'b1);

        // the host keeps sending while the receiver is held
        add_probe(91440, PROBE_WRITE, ADDR_CONTROL, 16'h0001);
        add_probe(91440, PROBE_CHECK, ADDR_STATUS, 16'h0000);
        add_probe(91440, PROBE_CHECK, ADDR_NEXT_COLOR, 16'h0000);
        add_probe(91440, PROBE_WRITE, ADDR_NEXT_COLOR, 16'h0002);
        add_probe(91440, PROBE_CHECK, ADDR_NEXT_COLOR, 16'h0000);
        add_probe(91440, PROBE_CHECK, ADDR_CONTROL, 16'h0000);
        add_probe(91440, PROBE_WRITE, ADDR_CONTROL, 16'h0000);
        add_probe(91440, PROBE_CHECK, ADDR_STATUS, 16'h0000);
        add_probe(99000, PROBE_CHECK, ADDR_ERROR, 16'h0000);
        add_probe(99000, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(130000, PROBE_CHECK, ADDR_NEXT_COLOR, 16'h0000);
        for (int s = 0; s < SLOTS; s++) begin
            add_probe(130000, PROBE_WRITE, 7'(ADDR_SLOT + 2 * s), {4'(s), 12'd121});
            add_probe(130000, PROBE_WRITE, 7'(ADDR_SLOT + 2 * s + 1), 16'd900);
        end
        add_probe(130000, PROBE_WRITE, ADDR_COMMIT, 16'h0001);
        play();
        wait_display_done();
        expect_field_count(2, "rx_reset");
        expect_colors("RR", "rx_reset");
        expect_error_register(7'h02, "rx_reset");
        reg_write(ADDR_ERROR, 16'h0002);
        expect_irq(1'b0, "rx_reset after clear");
        expect_error_register(7'h00, "rx_reset after clear");
    endtask

    // framing errors, then FIFO overflow with a slow core clock
    task automatic run_framing();
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd6;
        use_case_clock();
        field_cycles = 0;
        digests_on = 1'b1;
        start_up();
        add_lit_tables();
        add_write(0, ADDR_IRQ_ENABLE, 16'h0002);
        add_run(0, 0, 100, 1'b0);
        add_run(0, 0, 4000, 1'b1);
        add_run(1, 0, FIELD_PIXELS, 1'b1);
        add_run(2, 0, 50, 1'b0);
        add_run(2, 0, FIELD_PIXELS, 1'b1);
        add_write(65590, ADDR_NEXT_COLOR, 16'h0000);
        add_write(65590, ADDR_NEXT_COLOR, 16'h0003);

        // orphan
        add_probe(100, PROBE_ERROR, 7'h00, 16'h0002);
        add_probe(100, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(100, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0000);
        add_probe(100, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(100, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0002);
        add_probe(100, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(100, PROBE_WRITE, ADDR_ERROR, 16'h007D);
        add_probe(100, PROBE_ERROR, 7'h00, 16'h0002);
        add_probe(100, PROBE_WRITE, ADDR_ERROR, 16'h0002);
        add_probe(100, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(100, PROBE_ERROR, 7'h00, 16'h0000);
        add_probe(100, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0004);

        // short
        add_probe(4200, PROBE_ERROR, 7'h00, 16'h0004);
        add_probe(4200, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(4200, PROBE_WRITE, ADDR_ERROR, 16'h0004);
        add_probe(4200, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(4200, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0008);

        // long
        add_probe(65590, PROBE_ERROR, 7'h00, 16'h0008);
        add_probe(65590, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(65590, PROBE_WRITE, ADDR_ERROR, 16'h0008);
        add_probe(65590, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(65590, PROBE_ERROR, 7'h00, 16'h0000);
        add_probe(65590, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0001);
        add_probe(65590, PROBE_CHECK, ADDR_NEXT_COLOR, 16'h0000);
        play();
        wait_cycles(3000);
        expect_field_count(2, "framing");
        expect_colors("GR", "framing");

        // overflow: a 10 MHz core clock cannot keep up with the 27 MHz host
        core_period = 100.0;
        raise_error(ERR_OVERFLOW, 1'b0, cycle);
        send_pixels(3, 0, 300, 1'b1);
        field_corrupt = 1'b1;
        raise_error(ERR_OVERFLOW, 1'b1, cycle);
        core_period = case_period;
        wait_cycles(200);
        expect_error_register(7'h01, "overflow");
        expect_irq(1'b1, "overflow");
        reg_write(ADDR_ERROR, 16'h0001);
        expect_irq(1'b0, "overflow after clear");
        expect_error_register(7'h00, "overflow after clear");

        // the open field ends short at the next field start
        send_pixels(4, 0, 20, 1'b1);
        wait_cycles(100);
        expect_error_register(7'h04, "short after overflow");
        wait_display_done();
    endtask

    // shadow tables, commit, LOCKED, STRETCH, bank 12 and a cut with an aborted load
    task automatic run_display();
        slot_entry_t red [SLOTS];
        slot_entry_t green [SLOTS];
        slot_entry_t blue [SLOTS];
        int green_lengths [SLOTS] = '{50, 130, 4095, 500, 4095, 500, 4095, 4095, 4095, 4095, 4095, 4095};
        int green_ontimes [SLOTS] = '{1000, 5000, 100, 100, 100, 100, 100, 100, 100, 100, 100, 100};
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd7;
        use_case_clock();

        // the blue field completes 78,500 cycles after green, in the load of green's slot 4
        field_cycles = 78500;
        digests_on = 1'b1;
        start_up();
        for (int s = 0; s < SLOTS; s++) begin
            red[s] = make_slot(11 - s, 200, 900);
            green[s] = make_slot(s == 1 ? 12 : s == 0 ? 0 : s - 1, green_lengths[s], green_ontimes[s]);
            blue[s] = make_slot(s, s == 11 ? 0 : 121, s == 11 ? 30000 : 1500);
        end
        add_write(0, ADDR_IRQ_ENABLE, 16'h0040);
        add_table(0, 0, red);
        add_table(0, 1, green);
        add_write(0, ADDR_COMMIT, 16'h0002);
        add_write(0, 7'h38, 16'hb123);
        add_write(10, ADDR_ERROR, 16'h0040);
        add_table(62440, 2, blue);
        add_write(62440, ADDR_COMMIT, 16'h0004);
        add_fields(3);

        // locked write ignored and flagged
        add_probe(1, PROBE_ERROR, 7'h00, 16'h0040);
        add_probe(1, PROBE_CHECK, 7'h38, 16'h0000);
        add_probe(1, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(20, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(20, PROBE_WRITE, ADDR_IRQ_ENABLE, 16'h0030);

        // green slot 0 stretched
        add_probe(125000, PROBE_ERROR, 7'h00, 16'h0010);
        add_probe(125000, PROBE_IRQ, 7'h00, 16'h0001);
        add_probe(125000, PROBE_WRITE, ADDR_ERROR, 16'h0010);
        add_probe(125000, PROBE_IRQ, 7'h00, 16'h0000);
        add_probe(125000, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
        play();
        wait_display_done();
        expect_field_count(3, "display");
        expect_colors("RGB", "display");
        expect_cuts(1, "display");
        if (aborts_seen == 0)
            fail("display: the cut aborted no load");
        expect_error_register(7'h20, "display");
        expect_irq(1'b1, "display cut");
        reg_write(ADDR_ERROR, 16'h007F);
        expect_irq(1'b0, "display after clear");
        reg_check(ADDR_COMMIT);
        reg_check(7'h38);
        $display("display: aborted load showed up to %0d cycles of words after the completion", aborted_words_max);
    endtask

    function automatic longint field_strobe_gap();
        if (first_strobes.size() < 2)
            return -1;
        return first_strobes[1] - first_strobes[0];
    endfunction

    task automatic report_led_runs();
        string line = "";
        led_runs.push_back(led_cycles);
        foreach (led_runs[i])
            line = {line, $sformatf(" %0d", led_runs[i])};
        $display("led_en cycles after each strobe:%s", line);
    endtask

    // register port
    task automatic run_registers();
        slot_entry_t entries [SLOTS];
        longint start;
        int odd_banks [SLOTS] = '{7, 7, 7, 13, 0, 15, 7, 11, 12, 5, 7, 2};
        int odd_lengths [SLOTS] = '{0, 50, 120, 121, 200, 0, 300, 1, 121, 122, 121, 0};
        int odd_ontimes [SLOTS] = '{0, 1, 1500, 5000, 3200, 900, 100, 2500, 40, 1950, 1, 800};
        bit [15:0] data;
        bit valid;
        real fast_period;
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd9;
        start_up();

        // reset values at every address
        check_all_registers();

        // control and its reserved bits
        reg_write(ADDR_CONTROL, 16'hFFFE);
        reg_check(ADDR_CONTROL);
        reg_write(ADDR_CONTROL, 16'h0001);
        reg_check(ADDR_CONTROL);
        reg_check(ADDR_STATUS);
        reg_write(ADDR_CONTROL, 16'h0000);
        reg_check(ADDR_CONTROL);
        reg_check(ADDR_STATUS);

        // next color, a write of 3 is ignored
        for (int value = 0; value < 4; value++) begin
            reg_write(ADDR_NEXT_COLOR, 16'hFFFC | 16'(value));
            reg_check(ADDR_NEXT_COLOR);
        end
        reg_write(ADDR_NEXT_COLOR, 16'h0000);

        // read-only registers
        reg_write(ADDR_ID, 16'h0000);
        reg_check(ADDR_ID);
        reg_write(ADDR_STATUS, 16'hFFFF);
        reg_check(ADDR_STATUS);

        // error bits clear on one, an orphan pixel sets one
        host_pixel(1'b0, 8'h11, 1'b0);
        host_idle(40);
        reg_check(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'hFFFD);
        reg_check(ADDR_ERROR);
        reg_write(ADDR_IRQ_ENABLE, 16'h0002);
        expect_irq(1'b1, "orphan enabled");
        reg_write(ADDR_IRQ_ENABLE, 16'hFFFD);
        expect_irq(1'b0, "orphan masked");
        reg_check(ADDR_IRQ_ENABLE);
        reg_write(ADDR_IRQ_ENABLE, 16'h0000);
        reg_write(ADDR_ERROR, 16'h0002);
        reg_check(ADDR_ERROR);

        // commit bits set on one and hold the shadow tables
        reg_write(ADDR_COMMIT, 16'h0000);
        reg_check(ADDR_COMMIT);
        reg_write(ADDR_COMMIT, 16'h0005);
        reg_check(ADDR_COMMIT);
        reg_write(ADDR_COMMIT, 16'hFFFA);
        reg_check(ADDR_COMMIT);
        reg_write(7'h26, 16'h1234);
        reg_write(7'h39, 16'h4321);
        reg_write(7'h67, 16'h5678);
        reg_check(7'h26);
        reg_check(7'h39);
        reg_check(7'h67);
        reg_check(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h0040);
        reg_check(ADDR_ERROR);

        // a frame cut short writes nothing, edges after the 24th are ignored
        spi_frame(1'b0, ADDR_IRQ_ENABLE, 16'h007F, 20, 1'b0, data, valid);
        reg_check(ADDR_IRQ_ENABLE);
        spi_frame(1'b0, ADDR_IRQ_ENABLE, 16'h0011, 30, 1'b0, data, valid);
        reg_check(ADDR_IRQ_ENABLE);
        spi_frame(1'b1, ADDR_ID, 16'hFFFF, 32, 1'b0, data, valid);
        if (data !== ID_VALUE)
            fail($sformatf("long read frame returned 0x%04x", data));
        spi_frame(1'b1, ADDR_ID, 16'h0000, 12, 1'b0, data, valid);
        reg_check(ADDR_IRQ_ENABLE);

        // every address, both values of every bit, with the commit bits cleared by rst_n
        pulse_reset(2.0 * core_period);
        wait_cycles(4);
        pattern_pass(16'hA5A5);
        pulse_reset(2.0 * core_period);
        wait_cycles(4);

        // the opposite pattern in mid-traffic, then a red table of short, zero,
        // repeated and empty slots is committed and shown; the field goes in on the slower core clock
        for (int s = 0; s < SLOTS; s++)
            entries[s] = make_slot(odd_banks[s], odd_lengths[s], odd_ontimes[s]);
        fast_period = core_period;
        core_period = case_period;
        start = cycle;
        fork
            send_pixels(0, 0, FIELD_PIXELS, 1'b1);
            begin
                wait_cycles(200);
                pattern_pass(16'h5A5A);

                // the commit lands about 1,400 cycles before the field completes
                wait_cycles(start + stream_cycles() - 6800 - cycle);
                commit_table(0, entries);
                reg_check(ADDR_COMMIT);
            end
        join
        core_period = fast_period;
        wait (fields_shown != 0);
        for (int k = 0; k < 12; k++) begin
            reg_check(ADDR_STATUS);
            reg_check(ADDR_COMMIT);
            wait_cycles(2100 + 97 * k);
        end
        reg_write(ADDR_CONTROL, 16'h0001);
        reg_check(ADDR_STATUS);
        reg_check(ADDR_NEXT_COLOR);
        reg_write(ADDR_CONTROL, 16'h0000);
        wait_cycles(30);
        reg_check(ADDR_STATUS);
        wait_display_done();
        expect_field_count(1, "registers");
        expect_colors("R", "registers");
        reg_check(ADDR_ERROR);
        if (status_loads_seen == 0)
            fail("registers: STATUS never read during a load");
    endtask

    // each reset alone and together, in each color, from a random state
    task automatic run_resets();
        slot_entry_t entries [SLOTS];
        int colors [4] = '{0, 1, 2, 0};
        bit kinds [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
        image_kind = IMAGE_GENERATOR;
        image_seed = 32'd10;
        start_up();
        uniform_table(entries, 150, 1200);
        recovery_table = entries;
        commit_table(0, entries);
        reg_write(ADDR_IRQ_ENABLE, 16'h007F);

        // rst_n alone while green comes in and red is shown
        send_field_fast(0);
        send_pixels(1, 0, 3000, 1'b1);
        reset_in_traffic(1, 3000, 2, FIELD_PIXELS, 1'b0);
        wait_cycles(100);
        reg_check(ADDR_ERROR);
        reg_check(ADDR_NEXT_COLOR);

        // receiver reset alone while blue comes in and red is shown
        reg_write(ADDR_NEXT_COLOR, 16'h0002);
        send_pixels(3, 0, 3000, 1'b1);
        fork
            send_pixels(3, 3000, 4000, 1'b0);
            begin
                reg_write(ADDR_CONTROL, 16'h0001);
                reg_check(ADDR_STATUS);
                reg_check(ADDR_NEXT_COLOR);
                reg_write(ADDR_NEXT_COLOR, 16'h0001);
                reg_check(ADDR_NEXT_COLOR);
                reg_write(ADDR_CONTROL, 16'h0000);
                reg_check(ADDR_STATUS);
            end
        join
        send_pixels(4, 0, 10, 1'b1);
        wait_cycles(60);
        reg_check(ADDR_NEXT_COLOR);
        reg_check(ADDR_ERROR);
        reg_write(ADDR_ERROR, 16'h007F);

        // each reset released in the other colors
        for (int k = 0; k < 4; k++) begin
            wait_cycles(60);
            reg_write(ADDR_NEXT_COLOR, 16'(colors[k]));
            send_pixels(5 + k, 0, 2000, 1'b1);
            if (kinds[k]) begin
                pulse_reset(2.0 * core_period);
                wait_cycles(4);
            end else begin
                reg_write(ADDR_CONTROL, 16'h0001);
                reg_check(ADDR_NEXT_COLOR);
                reg_write(ADDR_CONTROL, 16'h0000);
            end
            reg_check(ADDR_NEXT_COLOR);
            reg_check(ADDR_STATUS);
            host_idle(6);
            send_pixels(9, 0, 10, 1'b1);
            wait_cycles(60);
            reg_check(ADDR_NEXT_COLOR);
            reg_check(ADDR_ERROR);
            reg_write(ADDR_ERROR, 16'h007F);
        end

        // both together: rst_n while the receiver reset is set
        send_pixels(10, 0, 3000, 1'b1);
        reset_in_traffic(10, 3000, 11, 100, 1'b1);
        wait_cycles(60);
        reg_check(ADDR_NEXT_COLOR);
        reg_check(ADDR_ERROR);
        reg_check(ADDR_STATUS);

        // an SPI frame while rst_n holds the core domain is ignored
        fork
            pulse_reset(3000.0);
            begin
                wait_cycles(4);
                reg_write(ADDR_IRQ_ENABLE, 16'h007F);
            end
        join
        wait_cycles(4);
        reg_check(ADDR_IRQ_ENABLE);

        // test mode, changed only while rst_n is low, takes rst_n around the synchronizers
        reg_write(ADDR_IRQ_ENABLE, 16'h0055);
        fork
            pulse_reset(2.0 * core_period);
            #(1.0) test_mode = 1'b1;
        join
        wait_cycles(4);
        reg_check(ADDR_IRQ_ENABLE);
        reg_write(ADDR_IRQ_ENABLE, 16'h0033);
        reg_check(ADDR_IRQ_ENABLE);

        // a receiver reset in test mode keeps the core side held after RX_RESET is cleared, up to rst_n
        reg_write(ADDR_CONTROL, 16'h0001);
        reg_check(ADDR_STATUS);
        reg_write(ADDR_CONTROL, 16'h0000);
        wait_cycles(40);
        reg_check(ADDR_STATUS);
        reg_check(ADDR_CONTROL);
        fork
            pulse_reset(2.0 * core_period);
            #(1.0) test_mode = 1'b0;
        join
        wait_cycles(4);
        reg_check(ADDR_IRQ_ENABLE);
        reg_check(ADDR_STATUS);

        // from a random state
        random_state();
        check_all_registers();

        // over every phase of a pixel crossing into the core
        sweep_rst();
        sweep_rx();

        // host_clk stopped through the receiver reset, then through rst_n
        host_stopped = 1'b1;
        wait_cycles(20);
        reg_write(ADDR_CONTROL, 16'h0001);
        reg_check(ADDR_STATUS);
        reg_write(ADDR_CONTROL, 16'h0000);
        wait_cycles(20);
        reg_check(ADDR_STATUS);
        host_stopped = 1'b0;
        do
            host_idle(1);
        while (host_edges - rx_edges_early < 1);
        send_pixels(12, 0, 10, 1'b1);
        wait_cycles(60);
        reg_check(ADDR_NEXT_COLOR);
        reg_check(ADDR_ERROR);
        host_stopped = 1'b1;
        wait_cycles(20);
        pulse_reset(2.0 * core_period);
        host_edges_since_reset = 0;
        wait_cycles(20);
        reg_check(ADDR_STATUS);
        commit_table(0, entries);
        host_stopped = 1'b0;
        do
            host_idle(1);
        while (host_edges_since_reset < 1);

        // a whole field after all of it
        send_field_fast(13);
        wait_display_done();
        expect_colors("RRR", "resets");
        expect_error_register(7'h00, "resets");
    endtask

    // random pixels and register writes, then rst_n at its minimum length
    task automatic random_state();
        model_on = 1'b0;
        check_on = 1'b0;
        fork
            repeat (1500) begin
                bit [31:0] value = noise();
                if (value[0])
                    host_pixel(value[11:4] == 8'h00, value[23:16], value[2]);
                else
                    host_idle(1);
            end
            repeat (16) begin
                bit [15:0] data;
                bit [31:0] value = noise();
                bit [31:0] pick = noise();
                reg_write(value[6:0], pick[15:0]);
                reg_read(value[14:8], data);
            end
        join
        host_idle(1);
        model_on = 1'b1;
        pulse_reset(2.0 * core_period);
        judge_from = cycle + 2;
        check_on = 1'b1;
        wait_cycles(4);
    endtask

    // a pixel on the bus, rst_n asserted at steps of a third of a core period across its crossing
    task automatic sweep_rst();
        for (int step = 0; step < 42; step++) begin
            bit start = step % 2 == 0;
            @(posedge host_clk);
            fork
                host_pixel(start, 8'hC3, 1'b1);
                begin
                    #(2.0 * host_period - 2.0 + real'(step) * core_period / 3.0);
                    pulse_reset(2.0 * core_period);
                end
            join
            host_idle(8);
            wait_cycles(12);
            reg_check(ADDR_NEXT_COLOR);
            reg_check(ADDR_ERROR);
        end
    endtask

    // a pixel on the bus, the receiver reset written at steps of 4 ns across its crossing
    task automatic sweep_rx();
        for (int step = 0; step < 41; step++) begin
            bit start = step % 2 == 1;
            send_pixels(14, 0, 3, 1'b1);
            host_idle(10);
            @(posedge host_clk);
            fork
                begin
                    #(59.0 + 4.0 * real'(step));
                    reg_write(ADDR_CONTROL, 16'h0001);
                end
                begin
                    repeat (64)
                        @(posedge host_clk);
                    host_pixel(start, 8'h3C, 1'b1, 1'b1);
                    host_idle(4);
                end
            join
            reg_write(ADDR_CONTROL, 16'h0000);
            host_idle(12);
            reg_check(ADDR_NEXT_COLOR);
            reg_check(ADDR_ERROR);
            reg_write(ADDR_ERROR, 16'h007F);
        end
    endtask

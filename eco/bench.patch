--- a/tb/quetta_tb.sv
+++ b/tb/quetta_tb.sv
@@ -64,6 +64,7 @@
 
     // clocks
     longint cycle = 0;
+    realtime cycle_time = 0.0;
     longint host_edges = 0;
     int     host_edges_since_reset = 0;
     bit     host_stopped = 1'b0;
@@ -73,6 +74,7 @@
         forever begin
             core_clk = 1'b1;
             cycle++;
+            cycle_time = $realtime;
             #(core_period / 2.0);
             core_clk = 1'b0;
             #(core_period / 2.0);
@@ -150,9 +152,36 @@
         bit     started;
         longint start_seen;
         bit     transferred;
+        longint xfer_last;
+        bit     measured;
+        int     color;
+        bit     resolved;
+        bit     balanced;
+        bit     inverted;
+        bit     undecided;
+        bit     other_balanced;
+        bit     other_inverted;
+        int     words_true;
+        int     words_inverted;
+        int     strobe_cycles;
+        bit     reported;
     } plane_t;
     plane_t     planes [$];
 
+    // DC_BALANCE as written, and each change with the window of load commands that may take either value
+    typedef struct {
+        longint early;
+        longint late;
+        bit     value;
+    } balance_change_t;
+    balance_change_t balance_changes [$];
+    bit         balance_bit = 1'b0;
+    bit         balance_taken = 1'b0;
+    bit         polarity = 1'b0;
+    bit         balance_waiting = 1'b0;
+    string      plane_marks [$];
+    longint     control_written = -1;
+
     typedef struct {
         longint at;
         int     color;
@@ -223,6 +252,7 @@
 
     function automatic void reset_registers();
         rx_bit = 1'b0;
+        balance_bit = 1'b0;
         next_color = 0;
         irq_enable = '0;
         commit_bits = '0;
@@ -690,6 +720,7 @@
             return;
         case (address)
             ADDR_CONTROL: begin
+                control_written = now;
                 if (data[0] && !rx_bit) begin
                     rx_bit = 1'b1;
                     rx_set_time = $realtime;
@@ -704,6 +735,16 @@
                     rx_edges_late = -1;
                     capture_release_edges();
                 end
+                // the update falls 3 to 4 cycles after the 24th edge, so a command 4 cycles after the edge's cycle
+                // may take either value; an edge in the last 2 ns of its cycle may count as the next cycle's
+                if (data[1] != balance_bit) begin
+                    balance_change_t change;
+                    change.early = now + 4;
+                    change.late = now + 5 + longint'($realtime - cycle_time > core_period - 2.0);
+                    change.value = data[1];
+                    balance_changes.push_back(change);
+                    balance_bit = data[1];
+                end
             end
             ADDR_NEXT_COLOR: begin
                 if (now - last_start_cycle < 60)
@@ -800,7 +841,7 @@
             ADDR_ID:
                 value = ID_VALUE;
             ADDR_CONTROL:
-                value = {15'd0, rx_bit};
+                value = {14'd0, balance_bit, rx_bit};
             ADDR_NEXT_COLOR: begin
                 value = 16'(next_color);
                 if (at - last_start_cycle < 80 || (at - rx_change_cycle < 20 && rx_bit))
@@ -926,6 +967,8 @@
                 aborts_seen++;
                 planes[i].abort_at = completion + 1;
                 remove_strobe(strobe);
+                settle_plane(i, 1'b0);
+                report_load(i);
             end
         end
         for (int i = stretch_due.size() - 1; i >= 0; i--)
@@ -962,6 +1005,19 @@
             plane.started = 1'b0;
             plane.start_seen = -1;
             plane.transferred = 1'b0;
+            plane.xfer_last = -1;
+            plane.measured = 1'b0;
+            plane.color = color;
+            plane.resolved = 1'b0;
+            plane.balanced = 1'b0;
+            plane.inverted = 1'b0;
+            plane.undecided = 1'b0;
+            plane.other_balanced = 1'b0;
+            plane.other_inverted = 1'b0;
+            plane.words_true = 0;
+            plane.words_inverted = 0;
+            plane.strobe_cycles = 0;
+            plane.reported = 1'b0;
             planes.push_back(plane);
             strobe.at = command + LOAD_LEAD;
             strobe.color = color;
@@ -974,6 +1030,7 @@
             end
         end
 
+        plane_marks.push_back("------------");
         display_half = ~display_half;
         last_completion = completion;
         first_strobes.push_back(start - FIRST_WORD + LOAD_LEAD);
@@ -998,9 +1055,22 @@
 
     // rst_n clears the display at once
     function automatic void display_reset(longint kill_at);
+        balance_change_t cleared;
         foreach (planes[i])
-            if (planes[i].kill_at < 0)
+            if (planes[i].kill_at < 0) begin
                 planes[i].kill_at = kill_at;
+                settle_plane(i, 1'b0);
+                report_load(i);
+            end
+        for (int i = balance_changes.size() - 1; i >= 0; i--)
+            if (balance_changes[i].early >= kill_at)
+                balance_changes.delete(i);
+            else if (balance_changes[i].late >= kill_at)
+                balance_changes[i].late = kill_at - 1;
+        cleared.early = kill_at;
+        cleared.late = kill_at;
+        cleared.value = 1'b0;
+        balance_changes.push_back(cleared);
         for (int i = strobes.size() - 1; i >= 0; i--)
             if (strobes[i].at >= kill_at)
                 strobes.delete(i);
@@ -1049,14 +1119,23 @@
                 end
             end else if (planes[i].started && !planes[i].transferred && panel_xfer && now > planes[i].start_seen) begin
                 planes[i].transferred = 1'b1;
+                planes[i].xfer_last = now;
                 if (planes[i].slot > 0) begin
-                    int load = int'(now - planes[i].command);
                     int length = int'(now - planes[i].start_seen);
-                    if (load > load_max) load_max = load;
-                    if (load < load_min) load_min = load;
                     if (length > plane_max) plane_max = length;
                     if (length < plane_min) plane_min = length;
                 end
+            end else if (planes[i].transferred && !planes[i].measured) begin
+                if (panel_xfer && now == planes[i].xfer_last + 1) begin
+                    planes[i].xfer_last = now;
+                end else begin
+                    planes[i].measured = 1'b1;
+                    if (planes[i].slot > 0) begin
+                        int load = int'(planes[i].xfer_last - planes[i].command);
+                        if (load > load_max) load_max = load;
+                        if (load < load_min) load_min = load;
+                    end
+                end
             end
         end
     endfunction
@@ -1103,6 +1182,115 @@
         return '0;
     endfunction
 
+    // one letter per plane, f with the bit clear, t or i with it set and true or inverted data
+    function automatic string plane_class(int i);
+        if (!planes[i].resolved)
+            return "-";
+        if (planes[i].undecided)
+            return "?";
+        if (!planes[i].balanced)
+            return "f";
+        return planes[i].inverted ? "i" : "t";
+    endfunction
+
+    function automatic void mark_plane(int i);
+        string marks;
+        string mark = plane_class(i);
+        if (planes[i].field >= plane_marks.size())
+            return;
+        marks = plane_marks[planes[i].field];
+        marks.putc(planes[i].slot, mark[0]);
+        plane_marks[planes[i].field] = marks;
+    endfunction
+
+    // polarity changes over at slot 0 of a red field, and is true whenever the bit is clear
+    function automatic bit polarity_after(int i, bit balanced, bit previous);
+        if (!balanced)
+            return 1'b0;
+        return previous ^ (planes[i].slot == 0 && planes[i].color == 0);
+    endfunction
+
+    // a load command takes the bit and the polarity of its own cycle
+    function automatic void resolve_plane(int i);
+        longint command = planes[i].command;
+        foreach (planes[j])
+            if (planes[j].undecided)
+                settle_plane(j, 1'b0);
+        while (balance_changes.size() > 0 && balance_changes[0].late <= command) begin
+            balance_taken = balance_changes[0].value;
+            if (!balance_taken)
+                polarity = 1'b0;
+            void'(balance_changes.pop_front());
+        end
+        planes[i].resolved = 1'b1;
+        planes[i].balanced = balance_taken;
+        planes[i].inverted = polarity_after(i, balance_taken, polarity);
+        if (balance_changes.size() > 0 && balance_changes[0].early <= command) begin
+            bit value = balance_changes[0].value;
+            if (balance_changes.size() > 1 && balance_changes[1].early <= command)
+                fail("bench: two DC_BALANCE writes within the window of one load command");
+            planes[i].undecided = 1'b1;
+            planes[i].other_balanced = value;
+            planes[i].other_inverted = polarity_after(i, value, value ? polarity : 1'b0);
+            if (planes[i].other_balanced == planes[i].balanced && planes[i].other_inverted == planes[i].inverted)
+                settle_plane(i, 1'b0);
+            else
+                balance_waiting = 1'b1;
+        end else begin
+            polarity = planes[i].inverted;
+        end
+        mark_plane(i);
+    endfunction
+
+    // after a write next to its load command a plane took the old value, or the new one, which is then used up
+    function automatic void settle_plane(int i, bit took_new);
+        if (!planes[i].undecided)
+            return;
+        if (took_new && balance_changes.size() > 0) begin
+            balance_taken = balance_changes[0].value;
+            void'(balance_changes.pop_front());
+            planes[i].balanced = planes[i].other_balanced;
+            planes[i].inverted = planes[i].other_inverted;
+        end else if (balance_changes.size() > 0) begin
+            balance_changes[0].early = planes[i].command + 1;
+        end
+        polarity = planes[i].inverted;
+        planes[i].undecided = 1'b0;
+        balance_waiting = 1'b0;
+        mark_plane(i);
+    endfunction
+
+    // word 0 tells the polarity, the second strobe cycle the strobe length
+    function automatic void observe_plane(int i, longint at, int slot);
+        if (at == planes[i].command + FIRST_WORD && planes[i].inverted != planes[i].other_inverted) begin
+            bit [31:0] word = plane_word(planes[i].buffer, planes[i].bank, 0);
+            settle_plane(i, seen_data[slot] == (word ^ {32{planes[i].other_inverted}}));
+        end else if (at == planes[i].command + LOAD_LEAD + 1) begin
+            settle_plane(i, seen_xfer[slot] == planes[i].other_balanced);
+        end
+    endfunction
+
+    // runs with a model case print one line per plane, taken from the pins
+    function automatic void report_load(int i);
+        string shown;
+        if (planes[i].reported)
+            return;
+        planes[i].reported = 1'b1;
+        if (!digests_on)
+            return;
+        if (planes[i].kill_at >= 0)
+            shown = "lost";
+        else if (planes[i].abort_at >= 0)
+            shown = "aborted";
+        else if (planes[i].words_true == PLANE_WORDS)
+            shown = $sformatf("data=true strobe=%0d", planes[i].strobe_cycles);
+        else if (planes[i].words_inverted == PLANE_WORDS)
+            shown = $sformatf("data=inverted strobe=%0d", planes[i].strobe_cycles);
+        else
+            shown = $sformatf("data=mixed strobe=%0d", planes[i].strobe_cycles);
+        $display("LOAD field=%0d slot=%0d bank=%0d %s", planes[i].field, planes[i].slot, planes[i].bank, shown);
+    endfunction
+
     function automatic void judge(longint at);
         int slot = int'(at % 16);
         bit [31:0] want_data = '0;
@@ -1114,25 +1302,60 @@
         bit [2:0]  want_led;
 
         foreach (planes[i]) begin
+            if (planes[i].resolved || at < planes[i].command)
+                continue;
+            if (planes[i].kill_at >= 0 && planes[i].command >= planes[i].kill_at)
+                continue;
+            resolve_plane(i);
+        end
+        if (balance_waiting)
+            foreach (planes[i])
+                if (planes[i].undecided)
+                    observe_plane(i, at, slot);
+
+        foreach (planes[i]) begin
             longint index = at - planes[i].command - FIRST_WORD;
+            bit [31:0] flip = {32{planes[i].inverted}};
             if (planes[i].kill_at >= 0 && at >= planes[i].kill_at)
                 continue;
             if (planes[i].abort_at >= 0 && at > planes[i].abort_at) begin
                 if (at <= planes[i].abort_at + 4 && !planes[i].gone && index >= 0 && index < PLANE_WORDS) begin
-                    maybe_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index));
+                    maybe_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index)) ^ flip;
                     maybe_start |= index == 0;
                     maybe_plane = i;
                 end
                 continue;
             end
             if (index >= 0 && index < PLANE_WORDS) begin
-                want_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index));
+                want_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index)) ^ flip;
                 want_start |= index == 0;
             end
-            if (at == planes[i].command + LOAD_LEAD && planes[i].abort_at < 0)
+            if (planes[i].abort_at < 0 && at == planes[i].command + LOAD_LEAD)
+                want_xfer = 1'b1;
+            if (planes[i].abort_at < 0 && planes[i].balanced && at == planes[i].command + LOAD_LEAD + 1)
                 want_xfer = 1'b1;
         end
 
+        // polarity and strobe length as the pins show them, for each plane's LOAD line
+        if (digests_on)
+            foreach (planes[i]) begin
+                longint index = at - planes[i].command - FIRST_WORD;
+                longint held = at - planes[i].command - LOAD_LEAD;
+                if (planes[i].reported || planes[i].abort_at >= 0 || index < 0 || held > 2)
+                    continue;
+                if (index < PLANE_WORDS) begin
+                    bit [31:0] word = plane_word(planes[i].buffer, planes[i].bank, int'(index));
+                    if (seen_data[slot] == word)
+                        planes[i].words_true++;
+                    else if (seen_data[slot] == ~word)
+                        planes[i].words_inverted++;
+                end else if (held >= 0 && seen_xfer[slot] && planes[i].strobe_cycles == held) begin
+                    planes[i].strobe_cycles++;
+                end
+                if (held == 2)
+                    report_load(i);
+            end
+
         if (maybe_plane >= 0 && seen_data[slot] == (want_data | maybe_data) && seen_start[slot] == (want_start | maybe_start)
             && seen_xfer[slot] == want_xfer) begin
             int extra = int'(at - planes[maybe_plane].abort_at);
@@ -1163,16 +1386,17 @@
                 failures++;
         end
 
-        // retire what is behind the judged cycle
+        // retire what is well behind the judged cycle; a STATUS read is compared only when its frame ends
         for (int i = planes.size() - 1; i >= 0; i--) begin
-            longint stop = planes[i].command + LOAD_LEAD;
+            longint stop = planes[i].command + LOAD_LEAD + longint'(planes[i].balanced);
             if (planes[i].abort_at >= 0)
                 stop = planes[i].abort_at + 4;
             if (planes[i].kill_at >= 0 && planes[i].kill_at < stop)
                 stop = planes[i].kill_at;
-            if (at > stop) begin
+            if (at > stop + 1000) begin
                 if (planes[i].abort_at < 0 && planes[i].kill_at < 0)
                     planes_checked++;
+                settle_plane(i, 1'b0);
                 planes.delete(i);
             end
         end
@@ -1191,11 +1415,11 @@
             longint index = at - planes[i].command - FIRST_WORD;
             if (index >= -FIRST_WORD && index <= PLANE_WORDS)
                 if (planes[i].abort_at >= 0)
-                    return $sformatf(" (field %0d slot %0d bank %0d word %0d, aborted)", planes[i].field, planes[i].slot,
-                                     planes[i].bank, index);
+                    return $sformatf(" (field %0d slot %0d bank %0d word %0d %s, aborted)", planes[i].field, planes[i].slot,
+                                     planes[i].bank, index, plane_class(i));
                 else
-                    return $sformatf(" (field %0d slot %0d bank %0d word %0d)", planes[i].field, planes[i].slot,
-                                     planes[i].bank, index);
+                    return $sformatf(" (field %0d slot %0d bank %0d word %0d %s)", planes[i].field, planes[i].slot,
+                                     planes[i].bank, index, plane_class(i));
         end
         return " (no plane due)";
     endfunction
--- a/tb/quetta_tb_runs.svh
+++ b/tb/quetta_tb_runs.svh
@@ -2,6 +2,10 @@
     function automatic real run_limit_ms(string name);
         case (name)
             "workload": return 12.0;
+            "dc_workload": return 12.0;
+            "dc_balance": return 16.0;
+            "dc_resets": return 20.0;
+            "dc_frames": return 32.0;
             "still": return 14.0;
             "display": return 20.0;
             "resets": return 16.0;
@@ -11,7 +15,11 @@
 
     task automatic run_test(string name);
         case (name)
-            "workload": run_workload();
+            "workload": run_workload(1'b0);
+            "dc_workload": run_workload(1'b1);
+            "dc_balance": run_balance();
+            "dc_resets": run_balance_resets();
+            "dc_frames": run_frames();
             "orderings": run_orderings();
             "still": run_still();
             "gradient": run_gradient();
@@ -163,7 +171,7 @@
     endfunction
 
     // sustained workload, fields back to back
-    task automatic run_workload();
+    task automatic run_workload(bit balanced);
         slot_entry_t entries [SLOTS];
         slot_entry_t last [SLOTS];
         image_kind = IMAGE_GENERATOR;
@@ -196,8 +204,24 @@
         add_probe(124880, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
         add_probe(186320, PROBE_CHECK, ADDR_COMMIT, 16'h0000);
         add_probe(186320, PROBE_CHECK, ADDR_STATUS, 16'h0000);
+
+        // with DC balancing the first frame is inverted and the second true
+        if (balanced) begin
+            reg_write(ADDR_CONTROL, 16'h0002);
+            reg_check(ADDR_CONTROL);
+        end
         play();
         wait_display_done();
+        if (balanced) begin
+            report_marks();
+            for (int f = 0; f < 3; f++)
+                expect_marks(f, "iiiiiiiiiiii", "dc_workload");
+            expect_marks(3, "tttttttttttt", "dc_workload");
+            reg_check(ADDR_CONTROL);
+            if (load_min != LOAD_LEAD + 1 || load_max != LOAD_LEAD + 1)
+                fail($sformatf("dc_workload: strobes end %0d to %0d cycles after their load commands, expected %0d",
+                               load_min, load_max, LOAD_LEAD + 1));
+        end
         expect_field_count(4, "workload");
         expect_colors("RGBR", "workload");
         expect_cuts(0, "workload");
@@ -850,3 +874,391 @@
             reg_write(ADDR_ERROR, 16'h007F);
         end
     endtask
+
+    // slot 1 selects no bank and slot 8 is stretched, so that an inverted plane of ones and a
+    // plane that starts right after a held strobe both go out
+    function automatic void balance_table(output slot_entry_t entries [SLOTS]);
+        for (int s = 0; s < SLOTS; s++)
+            entries[s] = make_slot(s == 1 ? 15 : s, s == 8 ? 0 : 160, 900);
+    endfunction
+
+    function automatic longint plane_command(int field, int slot);
+        foreach (planes[i])
+            if (planes[i].field == field && planes[i].slot == slot)
+                return planes[i].command;
+        return -1;
+    endfunction
+
+    // until a cycle counted from the load command of a shown field's slot
+    task automatic wait_plane(int field, int slot, longint offset);
+        longint command = plane_command(field, slot);
+        while (command < 0) begin
+            wait_cycles(16);
+            command = plane_command(field, slot);
+        end
+        if (cycle > command + offset)
+            fail($sformatf("bench: field %0d slot %0d is past cycle %0d of its load", field, slot, offset));
+        wait_cycles(command + offset - cycle);
+    endtask
+
+    // a write whose 24th spi_sclk rising edge falls in a given cycle
+    task automatic write_in_cycle(longint at, bit [6:0] address, bit [15:0] data);
+        real lead = 2325.0 * spi_scale();
+        longint cycles = longint'($ceil(lead / core_period)) + 1;
+        if (at - cycles < cycle)
+            fail($sformatf("bench: cycle %0d is too close for a write", at));
+        wait_cycles(at - cycles - cycle);
+        #(real'(cycles) * core_period + core_period / 2.0 - lead);
+        reg_write(address, data);
+        if (control_written != at)
+            fail($sformatf("bench: write meant for cycle %0d came in cycle %0d", at, control_written));
+    endtask
+
+    function automatic void report_marks();
+        string line = "";
+        foreach (plane_marks[f])
+            line = {line, " ", plane_marks[f]};
+        $display("%s: planes of each field (f bit clear, t true, i inverted):%s", test_name, line);
+    endfunction
+
+    task automatic expect_marks(int field, string marks, string label, string other = "");
+        if (field >= plane_marks.size())
+            fail($sformatf("%s: field %0d was never shown", label, field));
+        else if (plane_marks[field] != marks && plane_marks[field] != other)
+            fail($sformatf("%s: planes of field %0d went out as %s, expected %s%s", label, field, plane_marks[field],
+                           marks, other == "" ? "" : {" or ", other}));
+    endtask
+
+    // read-back, then the bit set and cleared in mid-plane, in mid-frame and next to a load command
+    task automatic run_balance();
+        slot_entry_t entries [SLOTS];
+        image_kind = IMAGE_GENERATOR;
+        image_seed = 32'd11;
+        use_case_clock();
+        digests_on = 1'b1;
+        start_up();
+
+        // read-back beside RX_RESET and the reserved bits
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'h0002);
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'hFFFE);
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'h0003);
+        reg_check(ADDR_CONTROL);
+        reg_check(ADDR_STATUS);
+        reg_write(ADDR_CONTROL, 16'h0001);
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'hFFFC);
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'h0000);
+        reg_check(ADDR_CONTROL);
+
+        // four red fields, each one frame
+        balance_table(entries);
+        for (int c = 0; c < 3; c++)
+            add_table(0, c, entries);
+        add_write(0, ADDR_COMMIT, 16'h0007);
+        for (int f = 1; f < 4; f++)
+            add_write(FIELD_PIXELS * (f - 1) + 40000, ADDR_NEXT_COLOR, 16'h0000);
+        add_fields(4);
+        fork
+            play();
+            begin
+                // set in mid-plane, so slot 2 goes out as before and the rest of the frame true with the held strobe
+                wait_plane(0, 2, 300);
+                reg_write(ADDR_CONTROL, 16'h0002);
+
+                // first inverted frame, cleared and set again in mid-frame
+                wait_plane(1, 1, LOAD_LEAD + 40);
+                reg_write(ADDR_CONTROL, 16'h0000);
+                wait_plane(1, 4, LOAD_LEAD + 40);
+                reg_write(ADDR_CONTROL, 16'h0002);
+
+                // inverted again, cleared in mid-plane of the stretched slot 8, whose last words
+                // follow slot 9's load command, then set in mid-frame
+                wait_plane(2, 8, 300);
+                reg_write(ADDR_CONTROL, 16'h0000);
+                wait_plane(2, 9, LOAD_LEAD + 40);
+                reg_write(ADDR_CONTROL, 16'h0002);
+
+                // inverted again, cleared three cycles before slot 1's load command, where either value may be
+                // taken, set in mid-frame, and cleared in slot 8 again, whose held strobe follows slot 9's command
+                wait_plane(3, 0, FIRST_WORD + 8);
+                write_in_cycle(plane_command(3, 1) - 3, ADDR_CONTROL, 16'h0000);
+                wait_plane(3, 4, LOAD_LEAD + 40);
+                reg_write(ADDR_CONTROL, 16'h0002);
+                wait_plane(3, 8, 300);
+                reg_write(ADDR_CONTROL, 16'h0000);
+            end
+        join
+        wait_display_done();
+        expect_field_count(4, "dc_balance");
+        expect_colors("RRRR", "dc_balance");
+        report_marks();
+        expect_marks(0, "fffttttttttt", "dc_balance");
+        expect_marks(1, "iifffttttttt", "dc_balance");
+        expect_marks(2, "iiiiiiiiiftt", "dc_balance");
+        expect_marks(3, "iifffttttfff", "dc_balance", "iffffttttfff");
+        expect_error_register(7'h10, "dc_balance");
+        reg_check(ADDR_CONTROL);
+    endtask
+
+    // long slots 5 and 6 and a stretched slot 7, so that the next field can complete next to slot 7's held strobe;
+    // slot 8 reads no bank, since its reads would make the last word's write wait in every other cycle
+    function automatic void cut_table(output slot_entry_t entries [SLOTS]);
+        balance_table(entries);
+        entries[5] = make_slot(5, 4095, 900);
+        entries[6] = make_slot(6, 922, 900);
+        entries[7] = make_slot(7, 0, 900);
+        entries[8] = make_slot(12, 160, 900);
+    endfunction
+
+    // cycles from the call to the completion of a whole field sent without a gap
+    localparam longint COMPLETION_LEAD = 75867;
+
+    longint completion_targets [int];
+
+    // a whole field that completes a given number of cycles after the strobe of a shown field's slot 7
+    task automatic send_field_completing(int field, int shown, longint offset);
+        while (fields_shown <= shown)
+            wait_cycles(16);
+        send_field_at(field, shown + 1, plane_command(shown, 7) + LOAD_LEAD + offset);
+    endtask
+
+    // a whole field, shown as a given field, that completes in a given cycle
+    task automatic send_field_at(int field, int shown, longint completion);
+        longint start;
+        completion_targets[shown] = completion;
+
+        // host_clk is restarted 5 ns after a core_clk edge, so that the completion follows that edge by a fixed count
+        start = completion - COMPLETION_LEAD;
+        wait_cycles(start - 4 - cycle);
+        host_stopped = 1'b1;
+        wait_cycles(start - cycle);
+        #(5.0);
+        host_stopped = 1'b0;
+        #(1.0);
+        send_pixels(field, 0, FIELD_PIXELS, 1'b1);
+    endtask
+
+    function automatic void expect_completions();
+        foreach (completion_targets[f]) begin
+            longint completion = f < first_strobes.size() ? first_strobes[f] - LOAD_LEAD - 2 : -1;
+            if (completion != completion_targets[f])
+                fail($sformatf("bench: field %0d completed in cycle %0d, %0d cycles from its target", f, completion,
+                               completion - completion_targets[f]));
+        end
+    endfunction
+
+    // each reset alone with the bit set, and cuts next to a held strobe
+    task automatic run_balance_resets();
+        slot_entry_t entries [SLOTS];
+        slot_entry_t cuts [SLOTS];
+        image_kind = IMAGE_GENERATOR;
+        image_seed = 32'd12;
+        use_case_clock();
+        start_up();
+        cut_table(cuts);
+        balance_table(entries);
+        commit_table(0, cuts);
+        reg_write(ADDR_CONTROL, 16'h0002);
+
+        // receiver reset in mid-plane of an inverted frame, then the host domain alone in reset with host_clk stopped
+        send_pixels(0, 0, FIELD_PIXELS, 1'b1);
+        send_pixels(1, 0, 5000, 1'b1);
+        host_stopped = 1'b1;
+        wait_plane(0, 3, 300);
+        reg_write(ADDR_CONTROL, 16'h0003);
+        reg_check(ADDR_CONTROL);
+        reg_check(ADDR_STATUS);
+        reg_write(ADDR_CONTROL, 16'h0002);
+        reg_check(ADDR_CONTROL);
+        wait_cycles(3000);
+        reg_check(ADDR_STATUS);
+        reg_check(ADDR_CONTROL);
+        host_stopped = 1'b0;
+        do
+            host_idle(1);
+        while (host_edges - rx_edges_early < 1);
+
+        // red again after the receiver reset, so a new frame; it completes two cycles before slot 7's strobe,
+        // which is aborted with its load
+        send_field_completing(2, 0, -2);
+
+        // RX_RESET written with bit 1 clear takes the bit with it
+        wait_plane(1, 2, LOAD_LEAD + 40);
+        reg_write(ADDR_CONTROL, 16'h0001);
+        reg_check(ADDR_CONTROL);
+        reg_write(ADDR_CONTROL, 16'h0000);
+        wait_plane(1, 5, LOAD_LEAD + 40);
+        reg_write(ADDR_CONTROL, 16'h0002);
+        expect_error_register(7'h30, "dc_resets cut");
+        reg_write(ADDR_ERROR, 16'h0030);
+
+        // completions in the cycle before slot 7's strobe, then in its first cycle, so that the strobe goes out
+        // with both cycles and the aborted load of slot 8 ends in the second; the green field continues the frame
+        send_field_completing(3, 1, -1);
+        send_field_completing(4, 2, 0);
+
+        // rst_n in the second cycle of a held strobe, then an access as early as allowed
+        wait_plane(3, 3, LOAD_LEAD + 1);
+        #(3.0);
+        pulse_reset(2.0 * core_period);
+        #(3.0 * core_period - 25.0 * spi_scale() + 0.5);
+        reg_check(ADDR_CONTROL);
+        reg_check(ADDR_STATUS);
+
+        // as on the frozen chip until the bit is set again, then rst_n in the word 0 cycle that follows a held strobe
+        commit_table(0, entries);
+        send_pixels(5, 0, FIELD_PIXELS, 1'b1);
+        wait_plane(4, 6, LOAD_LEAD + 40);
+        reg_write(ADDR_CONTROL, 16'h0002);
+        wait_plane(4, 9, FIRST_WORD);
+        #(3.0);
+        pulse_reset(2.0 * core_period);
+        #(3.0 * core_period - 25.0 * spi_scale() + 0.5);
+        reg_check(ADDR_CONTROL);
+        wait_display_done();
+        expect_completions();
+        expect_colors("RRRGR", "dc_resets");
+        expect_cuts(3, "dc_resets");
+        $display("dc_resets: aborted loads showed up to %0d cycles of words after the completion", aborted_words_max);
+        report_marks();
+        expect_marks(0, "iiiiiiiii---", "dc_resets");
+        expect_marks(1, "tttfffttt---", "dc_resets");
+        expect_marks(2, "iiiiiiiii---", "dc_resets");
+        expect_marks(3, "iiii--------", "dc_resets");
+        expect_marks(4, "fffffffttt--", "dc_resets");
+        expect_error_register(7'h00, "dc_resets");
+        reg_check(ADDR_CONTROL);
+    endtask
+
+    // a write of DC_BALANCE whose 24th spi_sclk rising edge comes a given number of cycles before a load command
+    task automatic write_balance_before(longint command, int lead, bit value);
+        write_in_cycle(command - lead, ADDR_CONTROL, {14'd0, value, 1'b0});
+    endtask
+
+    task automatic write_near_plane(int field, int slot, int lead, bit value);
+        longint command = plane_command(field, slot);
+        while (command < 0) begin
+            wait_cycles(16);
+            command = plane_command(field, slot);
+        end
+        write_balance_before(command, lead, value);
+    endtask
+
+    // marks with a choice per plane: A for i or f, B for f or t
+    function automatic bit marks_fit(string seen, string pattern);
+        if (seen.len() != pattern.len())
+            return 1'b0;
+        for (int s = 0; s < pattern.len(); s++)
+            case (pattern[s])
+                "A": if (seen[s] != "i" && seen[s] != "f") return 1'b0;
+                "B": if (seen[s] != "f" && seen[s] != "t") return 1'b0;
+                default: if (seen[s] != pattern[s]) return 1'b0;
+            endcase
+        return 1'b1;
+    endfunction
+
+    task automatic expect_pattern(int field, string pattern, string label);
+        if (field >= plane_marks.size())
+            fail($sformatf("%s: field %0d was never shown", label, field));
+        else if (!marks_fit(plane_marks[field], pattern))
+            fail($sformatf("%s: planes of field %0d went out as %s, expected %s", label, field, plane_marks[field],
+                           pattern));
+    endtask
+
+    // DC_BALANCE written 2 to 6 cycles before load commands, slot 0 of red fields included, then green fields
+    // alone, an abandoned red field, and rst_n in an inverted plane
+    task automatic run_frames();
+        slot_entry_t entries [SLOTS];
+        longint completion;
+        image_kind = IMAGE_GENERATOR;
+        image_seed = 32'd13;
+        use_case_clock();
+        start_up();
+        balance_table(entries);
+        for (int c = 0; c < 3; c++)
+            commit_table(c, entries);
+        send_pixels(0, 0, FIELD_PIXELS, 1'b1);
+
+        // a write 5 or more cycles ahead of a load command applies to that plane, one 4 cycles ahead to either
+        // plane, one 3 or fewer to the next
+        for (int f = 1; f < 4; f++) begin
+            reg_write(ADDR_NEXT_COLOR, 16'h0000);
+            completion = cycle + COMPLETION_LEAD + 400;
+            fork
+                send_field_at(f, f, completion);
+                case (f)
+                    1: begin
+                        write_near_plane(0, 1, 2, 1'b1);
+                        write_near_plane(0, 3, 2, 1'b0);
+                        write_near_plane(0, 5, 3, 1'b1);
+                        write_near_plane(0, 7, 3, 1'b0);
+
+                        // set while the stretched slot 8 is in flight and after slot 9's command
+                        write_near_plane(0, 9, 6, 1'b1);
+                        write_near_plane(0, 11, 6, 1'b0);
+                        write_balance_before(completion + 2, 5, 1'b1);
+                    end
+                    2: begin
+                        write_near_plane(1, 2, 4, 1'b0);
+                        write_near_plane(1, 4, 4, 1'b1);
+                        write_near_plane(1, 6, 5, 1'b0);
+                        write_near_plane(1, 8, 5, 1'b1);
+                        write_balance_before(completion + 2, 4, 1'b0);
+                    end
+                    3: begin
+                        write_near_plane(2, 2, 3, 1'b1);
+                        write_near_plane(2, 4, 6, 1'b0);
+                        write_balance_before(completion + 2, 4, 1'b1);
+                    end
+                endcase
+            join
+        end
+
+        // cleared and set again in mid-frame, so that the green fields start out true; red follows green
+        // and an abandoned red field is followed by green
+        for (int f = 4; f < 9; f++) begin
+            if (f < 8)
+                reg_write(ADDR_NEXT_COLOR, f < 6 ? 16'h0001 : 16'h0000);
+            fork
+                send_pixels(f, 0, f == 7 ? 20000 : FIELD_PIXELS, 1'b1);
+                if (f == 4) begin
+                    wait_plane(3, 5, LOAD_LEAD + 40);
+                    reg_write(ADDR_CONTROL, 16'h0000);
+                    wait_plane(3, 9, LOAD_LEAD + 40);
+                    reg_write(ADDR_CONTROL, 16'h0002);
+                end
+            join
+        end
+        expect_error_register(7'h14, "dc_frames");
+
+        // rst_n in mid-plane of an inverted frame, then the bit set in the first SPI frame allowed after it,
+        // so that the next red field begins an inverted frame
+        wait_plane(7, 4, 300);
+        #(3.0);
+        pulse_reset(2.0 * core_period);
+        #(3.0 * core_period - 25.0 * spi_scale() + 0.5);
+        reg_write(ADDR_CONTROL, 16'h0002);
+        reg_check(ADDR_CONTROL);
+        commit_table(0, entries);
+        send_pixels(9, 0, FIELD_PIXELS, 1'b1);
+        wait_display_done();
+        expect_completions();
+        expect_field_count(9, "dc_frames");
+        expect_colors("RRRRGGRGR", "dc_frames");
+        report_marks();
+        expect_pattern(0, "ffttffttfttf", "dc_frames");
+        expect_pattern(1, "iiAfBtfftttt", "dc_frames");
+        expect_pattern(2, "Afftffffffff", "dc_frames");
+        expect_marks(3, "iiiiiifffftt", "dc_frames", "ftttttfffftt");
+        expect_marks(4, "tttttttttttt", "dc_frames");
+        expect_marks(5, "tttttttttttt", "dc_frames");
+        expect_marks(6, "iiiiiiiiiiii", "dc_frames");
+        expect_marks(7, "iiiii-------", "dc_frames");
+        expect_marks(8, "iiiiiiiiiiii", "dc_frames");
+        expect_error_register(7'h10, "dc_frames");
+        reg_check(ADDR_CONTROL);
+    endtask
--- a/design.json
+++ b/design.json
@@ -36,7 +36,7 @@
     "data": [],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
+      "+test=dc_workload",
       "+test=registers",
       "+test=resets",
       "+test=framing",
@@ -44,7 +44,10 @@
       "+test=rx_reset",
       "+test=orderings",
       "+test=still",
-      "+test=gradient"
+      "+test=gradient",
+      "+test=dc_balance",
+      "+test=dc_resets",
+      "+test=dc_frames"
     ]
   },
   "spec": "doc/spec.rst",

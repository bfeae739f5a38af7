module quetta_tb;
    import quetta_tb_pkg::*;

    timeunit 1ns;
    timeprecision 1ps;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        host_clk = 1'b0;
    logic [7:0]  host_code = 8'd0;
    logic        host_motion = 1'b0;
    logic        host_valid = 1'b0;
    logic        host_field_start = 1'b0;
    wire  [31:0] panel_data;
    wire         panel_clk;
    wire         panel_start;
    wire         panel_xfer;
    wire  [2:0]  led_en;
    wire         irq;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;

    quetta_chip dut (
        .core_clk         (core_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .host_clk         (host_clk),
        .host_code        (host_code),
        .host_motion      (host_motion),
        .host_valid       (host_valid),
        .host_field_start (host_field_start),
        .panel_data       (panel_data),
        .panel_clk        (panel_clk),
        .panel_start      (panel_start),
        .panel_xfer       (panel_xfer),
        .led_en           (led_en),
        .irq              (irq),
        .spi_sclk         (spi_sclk),
        .spi_cs_n         (spi_cs_n),
        .spi_mosi         (spi_mosi),
        .spi_miso         (spi_miso)
    );

    // run control
    string test_name = "workload";
    real   core_period = 11.111;
    real   host_period = 37.037;
    int    failures = 0;
    int    reported = 0;
    bit    run_over = 1'b0;

    // bench random source, separate from the pixel generator
    bit [31:0] noise_state = 32'h1234_5678;

    function automatic bit [31:0] noise();
        noise_state = lcg_step(noise_state);
        return noise_state ^ (noise_state >> 15);
    endfunction

    // clocks
    longint cycle = 0;
    longint host_edges = 0;
    int     host_edges_since_reset = 0;
    bit     host_stopped = 1'b0;

    initial begin
        #(2.0);
        forever begin
            core_clk = 1'b1;
            cycle++;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin
        #(7.3);
        forever begin
            if (host_stopped)
                wait (!host_stopped);
            host_clk = 1'b1;
            host_edges++;
            if (rst_n)
                host_edges_since_reset++;
            else
                host_edges_since_reset = 0;
            #(host_period / 2.0);
            host_clk = 1'b0;
            #(host_period / 2.0);
        end
    end

    // expected fields, six buffers in turn
    localparam int BUFFERS = 6;
    bit [63:0]  field_words [BUFFERS][BANKS][FIELD_WORDS];
    int         next_buffer = 0;

    // registers as software sees them
    bit         rx_bit = 1'b0;
    bit         rx_test_held = 1'b0;
    int         next_color = 0;
    bit [6:0]   irq_enable = '0;
    bit [2:0]   commit_bits = '0;
    longint     commit_cycle [3];
    bit [20:0]  order_ranks [ORDERINGS];
    slot_entry_t shadow [3][SLOTS];
    slot_entry_t in_use [3][SLOTS];

    // error bits: definitely set from must_from, possibly set while may
    longint     must_from [7];
    bit [6:0]   may_bits = '0;
    longint     last_event [7];

    // framing
    bit         field_open = 1'b0;
    bit         field_since_reset = 1'b0;
    bit         field_corrupt = 1'b0;
    int         field_position = 0;
    int         field_buffer = 0;
    int         field_color = 0;
    int         field_emission [ORDERINGS][32];
    bit [6:0]   field_lit [ORDERINGS][8];
    bit [5:0]   line_neighbor [LINE_PIXELS];
    bit [5:0]   left_neighbor;
    longint     last_start_cycle = -1000000;
    int         ordering_count [ORDERINGS];

    typedef struct {
        int     buffer;
        int     color;
        longint closed;
    } pending_t;
    pending_t   pending [$];

    // display
    typedef struct {
        int     buffer;
        int     field;
        int     slot;
        int     bank;
        longint command;
        longint abort_at;
        longint kill_at;
        bit     gone;
        bit     started;
        longint start_seen;
        bit     transferred;
    } plane_t;
    plane_t     planes [$];

    typedef struct {
        longint at;
        int     color;
        int     ontime;
    } strobe_t;
    strobe_t    strobes [$];
    strobe_t    last_strobe;
    bit         have_strobe = 1'b0;
    longint     led_kill = -1;

    int         fields_shown = 0;
    int         planes_checked = 0;
    int         cuts_seen = 0;
    longint     stretch_due [$];
    int         aborts_seen = 0;
    longint     first_strobes [$];
    int         status_loads_seen = 0;
    bit         sweep_mode = 1'b0;
    int         aborted_words_max = 0;
    bit         display_half = 1'b0;
    longint     last_completion = -1000000;
    int         shown_colors [$];

    // panel figures over slots 1 to 11
    int         first_word_max = -1;
    int         first_word_min = 1000000;
    int         load_max = -1;
    int         load_min = 1000000;
    int         plane_max = -1;
    int         plane_min = 1000000;
    longint     completion_latency_max = 0;

    // led on-time measurement
    int         led_cycles = 0;
    int         led_runs [$];

    // checking
    bit         model_on = 1'b0;
    bit         check_on = 1'b0;
    longint     judge_from = 0;
    bit         digests_on = 1'b0;

    // reset and receiver reset bookkeeping
    realtime    rst_rise_time = 0;
    realtime    rx_set_time = -1.0e9;
    longint     rx_edges_early = -1;
    longint     rx_edges_late = -1;
    longint     rx_change_cycle = -1000000;

    localparam int DELAY = 8;
    bit [31:0] seen_data [16];
    bit        seen_start [16];
    bit        seen_xfer [16];
    bit [2:0]  seen_led [16];
    longint    last_sample = -1;
    longint    irq_grace = 0;
    longint    irq_required_since = -1;
    longint    irq_possible_until = -1;
    int        panel_misses = 0;

    function automatic void reset_errors();
        for (int b = 0; b < 7; b++) begin
            must_from[b] = -1;
            last_event[b] = -1000000;
        end
        may_bits = '0;
    endfunction

    function automatic void reset_registers();
        rx_bit = 1'b0;
        rx_test_held = 1'b0;
        next_color = 0;
        irq_enable = '0;
        commit_bits = '0;
        for (int o = 0; o < ORDERINGS; o++)
            order_ranks[o] = rotation_ranks(o);
        for (int c = 0; c < 3; c++)
            for (int s = 0; s < SLOTS; s++) begin
                shadow[c][s] = reset_slot(s);
                in_use[c][s] = reset_slot(s);
            end
        reset_errors();
    endfunction

    function automatic void fail(string message);
        failures++;
        if (reported < 40) begin
            reported++;
            $display("MISS t=%0t cycle=%0d %s", $realtime, cycle, message);
        end
        if (failures >= 2000)
            finish_run();
    endfunction

    function automatic void finish_run();
        if (run_over)
            return;
        run_over = 1'b1;
        $display("%s: %0d fields shown, %0d planes checked, %0d misses", test_name, fields_shown, planes_checked, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%s: %0d misses", test_name, failures);
        end
        $finish;
    endfunction

    function automatic void raise_error(int bit_index, bit certain, longint from);
        last_event[bit_index] = from;
        if (certain) begin
            if (must_from[bit_index] < 0 || must_from[bit_index] > from)
                must_from[bit_index] = from;
        end else begin
            may_bits[bit_index] = 1'b1;
        end
    endfunction

    function automatic bit [6:0] errors_certain(longint at);
        bit [6:0] bits = '0;
        for (int b = 0; b < 7; b++)
            bits[b] = must_from[b] >= 0 && must_from[b] <= at;
        return bits;
    endfunction

    // a cut is known only from the next slot 0, a stretch only once no cut can drop it
    function automatic bit [6:0] errors_possible();
        bit [6:0] bits = may_bits;
        for (int b = 0; b < 7; b++)
            if (must_from[b] >= 0)
                bits[b] = 1'b1;
        if (pending.size() > 0)
            bits[ERR_CUT] = 1'b1;
        if (stretch_due.size() > 0 && stretch_due[0] <= cycle)
            bits[ERR_STRETCH] = 1'b1;
        return bits;
    endfunction

    // write-1-to-clear; an event close to the clear may land on either side
    function automatic void clear_errors(bit [6:0] bits, longint at);
        for (int b = 0; b < 7; b++) begin
            if (!bits[b])
                continue;
            if (must_from[b] > at) begin
                continue;
            end
            if (must_from[b] >= 0 && at - last_event[b] < 40) begin
                must_from[b] = -1;
                may_bits[b] = 1'b1;
                continue;
            end
            if (may_bits[b] && at - last_event[b] < 40)
                continue;
            must_from[b] = -1;
            may_bits[b] = 1'b0;
        end
    endfunction

    localparam int IMAGE_GENERATOR = 0;
    localparam int IMAGE_STILL = 1;
    localparam int IMAGE_GRADIENT = 2;

    int        image_kind = IMAGE_GENERATOR;
    bit [31:0] image_seed = 32'd1;
    int        gradient_x = 3;
    int        gradient_y = 5;
    int        gradient_field = 40;
    int        gradient_block = 4;
    bit [31:0] cursor_state;
    longint    cursor_steps = -1;

    task automatic image_pixel(input int field, input int pixel, output bit [7:0] code, output bit motion);
        longint steps;
        if (image_kind == IMAGE_GRADIENT) begin
            int x = pixel % LINE_PIXELS;
            int y = pixel / LINE_PIXELS;
            code = 8'((gradient_x * x + gradient_y * y + gradient_field * field) % 256);
            motion = ((x / gradient_block + y / gradient_block + field) % 2) == 1;
            return;
        end
        steps = longint'(field) * FIELD_PIXELS + pixel + 1;
        if (cursor_steps < 0 || cursor_steps > steps) begin
            cursor_state = image_seed;
            cursor_steps = 0;
        end
        while (cursor_steps < steps) begin
            cursor_state = lcg_step(cursor_state);
            cursor_steps++;
        end
        code = cursor_state[31:24];
        motion = cursor_state[22] & cursor_state[21];
        if (image_kind == IMAGE_STILL)
            motion = 1'b0;
    endtask

    function automatic bit buffer_busy(int buffer);
        foreach (planes[i])
            if (planes[i].buffer == buffer)
                return 1'b1;
        foreach (pending[i])
            if (pending[i].buffer == buffer)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic void open_field();
        do begin
            field_buffer = next_buffer;
            next_buffer = (next_buffer + 1) % BUFFERS;
        end while (buffer_busy(field_buffer));
        for (int b = 0; b < BANKS; b++)
            for (int w = 0; w < FIELD_WORDS; w++)
                field_words[field_buffer][b][w] = '0;
        for (int o = 0; o < ORDERINGS; o++) begin
            for (int t = 0; t < 32; t++)
                field_emission[o][t] = emission(order_ranks[o], 5'(t));
            for (int v = 0; v < 8; v++)
                field_lit[o][v] = lit_banks(order_ranks[o], v);
        end
        field_open = 1'b1;
        field_corrupt = 1'b0;
        field_position = 0;
        field_color = next_color;
        next_color = (next_color + 1) % 3;
        field_since_reset = 1'b1;
    endfunction

    function automatic int choose_ordering(bit [7:0] code, bit motion, int x, int y);
        int best = 0;
        int best_cost = 0;
        bit [4:0] top = code[7:3];
        if (!motion)
            return 0;
        for (int o = 0; o < ORDERINGS; o++) begin
            int cost = 0;
            int own = field_emission[o][top];
            if (x > 0)
                cost += distance(own, field_emission[left_neighbor[0] ? o : 0][left_neighbor[5:1]]);
            if (y > 0)
                cost += distance(own, field_emission[line_neighbor[x][0] ? o : 0][line_neighbor[x][5:1]]);
            if (o == 0 || cost < best_cost) begin
                best = o;
                best_cost = cost;
            end
        end
        return best;
    endfunction

    function automatic void accept_pixel(bit [7:0] code, bit motion);
        int x = field_position % LINE_PIXELS;
        int y = field_position / LINE_PIXELS;
        int order = choose_ordering(code, motion, x, y);
        bit [11:0] slots = {field_lit[order][code[7:5]], code[4:0]};
        int word = field_position / 64;
        int bit_index = field_position % 64;
        ordering_count[order]++;
        for (int b = 0; b < BANKS; b++)
            field_words[field_buffer][b][word][bit_index] = slots[b];
        left_neighbor = {code[7:3], motion};
        line_neighbor[x] = {code[7:3], motion};
        field_position++;
        if (field_position == FIELD_PIXELS) begin
            pending_t entry;
            field_open = 1'b0;
            if (!field_corrupt) begin
                entry.buffer = field_buffer;
                entry.color = field_color;
                entry.closed = cycle;
                pending.push_back(entry);
            end
        end
    endfunction

    localparam int FATE_ACCEPT = 0;
    localparam int FATE_IGNORE = 1;
    localparam int FATE_UNSURE = 2;

    // whether the host domain takes a pixel at the next host_clk rising edge
    function automatic int pixel_fate();
        longint edge_index = host_edges + 1;
        if (!rst_n || host_edges_since_reset + 1 < 3)
            return FATE_IGNORE;
        if (rx_bit) begin
            if ($realtime + host_period / 2.0 < rx_set_time + 6.0 * core_period)
                return FATE_UNSURE;
            return FATE_IGNORE;
        end
        if (rx_edges_early >= 0 && edge_index - rx_edges_early <= 2)
            return FATE_IGNORE;
        if (rx_edges_late >= 0 && edge_index - rx_edges_late >= 3)
            return FATE_ACCEPT;
        if (rx_edges_early >= 0)
            return FATE_UNSURE;
        return FATE_ACCEPT;
    endfunction

    // framing rules, applied when the pixel is put on the bus
    function automatic void model_pixel(bit start, bit [7:0] code, bit motion);
        int fate;
        if (!model_on)
            return;
        fate = pixel_fate();
        if (fate == FATE_IGNORE)
            return;
        if (sweep_mode && (fate == FATE_UNSURE || start)) begin
            if (start) begin
                raise_error(ERR_SHORT, 1'b0, cycle);
                if (fate == FATE_ACCEPT) begin
                    field_corrupt = 1'b1;
                    last_start_cycle = cycle;
                end
            end
            return;
        end
        if (fate == FATE_UNSURE) begin
            if (start)
                fail("bench: field start sent while its acceptance is undecided");
            if (field_open)
                field_corrupt = 1'b1;
            else
                raise_error(field_since_reset ? ERR_LONG : ERR_ORPHAN, 1'b0, cycle);
            return;
        end
        if (start) begin
            if (field_open)
                raise_error(ERR_SHORT, 1'b1, cycle + 40);
            open_field();
            last_start_cycle = cycle;
            accept_pixel(code, motion);
            return;
        end
        if (!field_open) begin
            raise_error(field_since_reset ? ERR_LONG : ERR_ORPHAN, 1'b1, cycle + 40);
            return;
        end
        accept_pixel(code, motion);
    endfunction

    // one pixel waits in a mailbox and goes on the bus at the next falling host_clk edge
    bit        host_full = 1'b0;
    bit        host_next_start;
    bit [7:0]  host_next_code;
    bit        host_next_motion;
    bit        host_next_sweep;

    always @(negedge host_clk) begin
        if (host_full) begin
            host_valid = 1'b1;
            host_field_start = host_next_start;
            host_code = host_next_code;
            host_motion = host_next_motion;
            sweep_mode = host_next_sweep;
            model_pixel(host_next_start, host_next_code, host_next_motion);
            sweep_mode = 1'b0;
            host_full = 1'b0;
        end else begin
            bit [31:0] value;
            value = noise();
            host_valid = 1'b0;
            host_field_start = value[0];
            host_code = value[15:8];
            host_motion = value[1];
        end
    end

    // returns on a rising host_clk edge; the pixel is sampled on the next one
    task automatic host_pixel(bit start, bit [7:0] code, bit motion, bit sweep = 1'b0);
        @(posedge host_clk);
        while (host_full)
            @(posedge host_clk);
        host_next_sweep = sweep;
        host_next_start = start;
        host_next_code = code;
        host_next_motion = motion;
        host_full = 1'b1;
    endtask

    // idle cycles carry noise, which valid low must mask
    task automatic host_idle(int count);
        while (host_full)
            @(posedge host_clk);
        repeat (count)
            @(negedge host_clk);
    endtask

    bit        spi_busy = 1'b0;
    bit        spi_request = 1'b0;
    bit        spi_request_read;
    bit        spi_request_check;
    bit [6:0]  spi_request_address;
    bit [15:0] spi_request_data;
    int        spi_request_edges;
    bit [15:0] spi_response;
    bit        spi_response_valid;
    longint    register_read_cycle = -1;

    // STATUS is expected as the bench stood at the 8th rising edge of the read, because the plane and
    // strobe records behind it are retired as the judge passes them, before the frame ends
    bit [15:0] status_value;
    bit [15:0] status_care;

    initial forever begin
        bit [23:0] frame;
        bit [15:0] read_data;
        bit valid;
        longint read_cycle;
        real scale;
        wait (spi_request);
        frame = {spi_request_read, spi_request_address, spi_request_data};
        read_data = '0;
        valid = rst_n;
        read_cycle = cycle;
        scale = spi_scale();
        spi_cs_n = 1'b0;
        spi_mosi = ~frame[23];
        #(15.0 * scale);
        if ($realtime + 10.0 * scale < rst_rise_time + 3.0 * core_period)
            valid = 1'b0;
        for (int i = 0; i < spi_request_edges; i++) begin
            bit value;
            bit following;
            value = i < 24 ? frame[23 - i] : noise_state[3];
            following = i + 1 < 24 ? frame[22 - i] : 1'b0;
            spi_mosi = value;
            #(10.0 * scale);
            if (!rst_n)
                valid = 1'b0;
            if (spi_request_read && i >= 8 && i < 24)
                read_data[23 - i] = spi_miso;
            else if (spi_miso !== 1'b0 && valid && model_on)
                fail($sformatf("spi_miso high at rising edge %0d of a frame to 0x%02x", i + 1, spi_request_address));
            spi_sclk = 1'b1;
            if (i == 7) begin
                read_cycle = cycle;
                register_read_cycle = cycle;
                expected_status(cycle, status_value, status_care);
            end
            if (i == 23 && !spi_request_read && valid)
                register_written(spi_request_address, spi_request_data);
            #(25.0 * scale);
            spi_mosi = ~following;
            #(20.0 * scale);
            spi_sclk = 1'b0;
            if (i + 1 < spi_request_edges)
                #(45.0 * scale);
        end
        spi_cs_n = 1'b1;
        #(50.0 * scale);
        if (spi_miso !== 1'b0 && model_on)
            fail("spi_miso high between frames");
        if (spi_request_check && spi_request_edges >= 24)
            compare_register(spi_request_address, read_data, valid, read_cycle);
        spi_response = read_data;
        spi_response_valid = valid;
        spi_request = 1'b0;
    end

    // SPI timing stretches with a core clock slower than 90 MHz, since its minima assume that rate
    function automatic real spi_scale();
        return core_period > 11.2 ? core_period / 11.111 : 1.0;
    endfunction

    task automatic spi_frame(input bit read, input bit [6:0] address, input bit [15:0] data, input int edges,
                             input bit check, output bit [15:0] read_data, output bit valid);
        while (spi_busy)
            @(posedge core_clk);
        spi_busy = 1'b1;
        spi_request_read = read;
        spi_request_check = check;
        spi_request_address = address;
        spi_request_data = data;
        spi_request_edges = edges;
        spi_request = 1'b1;
        wait (!spi_request);
        read_data = spi_response;
        valid = spi_response_valid;
        spi_busy = 1'b0;
    endtask

    task automatic reg_write(bit [6:0] address, bit [15:0] data);
        bit [15:0] unused;
        bit valid;
        spi_frame(1'b0, address, data, 24, 1'b0, unused, valid);
    endtask

    task automatic reg_read(input bit [6:0] address, output bit [15:0] data);
        bit valid;
        spi_frame(1'b1, address, 16'h0000, 24, 1'b0, data, valid);
    endtask

    task automatic reg_check(bit [6:0] address);
        bit [15:0] data;
        bit valid;
        spi_frame(1'b1, address, 16'h0000, 24, 1'b1, data, valid);
    endtask

    // read data against the reference, bits outside care are free
    function automatic void compare_register(bit [6:0] address, bit [15:0] data, bit valid, longint read_cycle);
        bit [15:0] expected;
        bit [15:0] care;
        if (!model_on)
            return;
        if (!valid) begin
            if (data !== 16'h0000)
                fail($sformatf("read of 0x%02x during reset returned 0x%04x", address, data));
            return;
        end
        if (address == ADDR_STATUS) begin
            expected = status_value;
            care = status_care;
        end else begin
            expected_register(address, read_cycle, expected, care);
        end
        if ((data & care) !== (expected & care))
            fail($sformatf("register 0x%02x read 0x%04x, expected 0x%04x (mask 0x%04x)", address, data, expected, care));
        if (address == ADDR_ERROR)
            settle_errors(data, read_cycle);
        if (address == ADDR_STATUS && care[4] && expected[4])
            status_loads_seen++;
    endfunction

    // an error read at a quiet time fixes the undecided bits
    function automatic void settle_errors(bit [15:0] data, longint at);
        for (int b = 0; b < 7; b++) begin
            if (!may_bits[b] || at - last_event[b] < 60)
                continue;
            may_bits[b] = 1'b0;
            if (data[b] && must_from[b] < 0)
                must_from[b] = at;
        end
    endfunction

    task automatic write_table(int color, slot_entry_t entries [SLOTS]);
        for (int s = 0; s < SLOTS; s++) begin
            reg_write(7'(ADDR_SLOT + 24 * color + 2 * s), {entries[s].bank, entries[s].length});
            reg_write(7'(ADDR_SLOT + 24 * color + 2 * s + 1), entries[s].ontime);
        end
    endtask

    function automatic bit pending_color(int color);
        foreach (pending[i])
            if (pending[i].color == color)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic register_written(bit [6:0] address, bit [15:0] data);
        longint now = cycle;
        if (!model_on)
            return;
        case (address)
            ADDR_CONTROL: begin
                // in test mode the receiver reset never reaches the host domain, so the core side stays held until rst_n
                if (data[0] && test_mode)
                    rx_test_held = 1'b1;
                if (data[0] && !rx_bit) begin
                    rx_bit = 1'b1;
                    rx_set_time = $realtime;
                    rx_change_cycle = now;
                    field_open = 1'b0;
                    field_since_reset = 1'b0;
                    next_color = 0;
                end else if (!data[0] && rx_bit) begin
                    rx_bit = 1'b0;
                    rx_change_cycle = now;
                    rx_edges_early = host_edges;
                    rx_edges_late = -1;
                    capture_release_edges();
                end
            end
            ADDR_NEXT_COLOR: begin
                if (now - last_start_cycle < 60)
                    fail("bench: NEXT_COLOR written next to a field start");
                if (data[1:0] != 2'd3 && !rx_bit && !rx_test_held)
                    next_color = data[1:0];
            end
            ADDR_ERROR: begin
                clear_errors(data[6:0], now);
                irq_grace = now + 16;
            end
            ADDR_IRQ_ENABLE: begin
                irq_enable = data[6:0];
                irq_grace = now + 16;
            end
            ADDR_COMMIT: begin
                for (int c = 0; c < 3; c++)
                    if (data[c] && !commit_bits[c]) begin
                        if (pending_color(c))
                            fail("bench: commit written while a field of that color waits for completion");
                        commit_bits[c] = 1'b1;
                        commit_cycle[c] = now;
                    end
            end
            default: begin
                if (address >= ADDR_ORDER && address < ADDR_ORDER + 2 * ORDERINGS) begin
                    int order = (address - ADDR_ORDER) / 2;
                    if (now - last_start_cycle < 60)
                        fail("bench: ordering written next to a field start");
                    if (address[0])
                        order_ranks[order][20:15] = data[5:0];
                    else
                        order_ranks[order][14:0] = data[14:0];
                end else if (address >= ADDR_SLOT && address < ADDR_SLOT + 72) begin
                    int index = address - ADDR_SLOT;
                    int color = index / 24;
                    int s = (index % 24) / 2;
                    if (commit_bits[color]) begin
                        if (pending_color(color))
                            fail("bench: locked table written while its commit may be taken");
                        raise_error(ERR_LOCKED, 1'b1, now + 8);
                    end else if (index % 2 == 0) begin
                        shadow[color][s].bank = data[15:12];
                        shadow[color][s].length = data[11:0];
                    end else begin
                        shadow[color][s].ontime = data;
                    end
                end
            end
        endcase
    endtask

    // host edges before which the receiver can have come out of reset, early and late bound
    task automatic capture_release_edges();
        fork
            begin
                #(6.0 * core_period);
                rx_edges_late = host_edges;
            end
        join_none
    endtask

    function automatic bit plane_edge_near(longint from, longint to);
        foreach (planes[i]) begin
            longint strobe = planes[i].command + LOAD_LEAD;
            if (planes[i].kill_at >= 0)
                continue;
            if (planes[i].command >= from && planes[i].command <= to)
                return 1'b1;
            if (planes[i].abort_at < 0 && strobe >= from && strobe <= to)
                return 1'b1;
            if (planes[i].abort_at >= from && planes[i].abort_at <= to)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic bit load_active_at(longint at);
        foreach (planes[i]) begin
            longint stop = planes[i].abort_at >= 0 ? planes[i].abort_at : planes[i].command + LOAD_LEAD;
            if (planes[i].kill_at >= 0 && planes[i].kill_at <= at)
                continue;
            if (planes[i].command <= at && at < stop)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void expected_register(input bit [6:0] address, input longint at,
                                              output bit [15:0] value, output bit [15:0] care);
        value = '0;
        care = 16'hFFFF;
        case (address)
            ADDR_ID:
                value = ID_VALUE;
            ADDR_CONTROL:
                value = {15'd0, rx_bit};
            ADDR_NEXT_COLOR: begin
                value = 16'(next_color);
                if (at - last_start_cycle < 80 || (at - rx_change_cycle < 20 && rx_bit))
                    care = 16'hFFFC;
            end
            ADDR_ERROR: begin
                bit [6:0] certain = errors_certain(at - 4);
                bit [6:0] possible = errors_possible();
                value = {9'd0, certain};
                care = {9'h1FF, ~(possible & ~certain)};
            end
            ADDR_IRQ_ENABLE:
                value = {9'd0, irq_enable};
            ADDR_COMMIT: begin
                value = {13'd0, commit_bits};
                for (int c = 0; c < 3; c++)
                    if (pending_color(c) || at - last_completion < 20)
                        care[c] = 1'b0;
            end
            default: begin
                if (address >= ADDR_ORDER && address < ADDR_ORDER + 2 * ORDERINGS) begin
                    int order = (address - ADDR_ORDER) / 2;
                    value = address[0] ? order_high(order_ranks[order]) : order_low(order_ranks[order]);
                end else if (address >= ADDR_SLOT && address < ADDR_SLOT + 72) begin
                    int index = address - ADDR_SLOT;
                    int color = index / 24;
                    int s = (index % 24) / 2;
                    if (index % 2 == 0)
                        value = {shadow[color][s].bank, shadow[color][s].length};
                    else
                        value = shadow[color][s].ontime;
                end
            end
        endcase
    endfunction

    function automatic void expected_status(input longint at, output bit [15:0] value, output bit [15:0] care);
        value = '0;
        care = 16'hFFFF;
        value[1:0] = 2'(displayed_color_at(at));
        value[2] = display_half;
        value[3] = rx_bit | rx_test_held;
        value[4] = load_active_at(at + 3);
        if (color_change_near(at - 4, at + 12))
            care[1:0] = 2'b00;
        if (pending.size() > 0 || at - last_completion < 20)
            care[2] = 1'b0;
        if (at - rx_change_cycle < 24)
            care[3] = 1'b0;
        if (pending.size() > 0 || plane_edge_near(at - 4, at + 12))
            care[4] = 1'b0;
    endfunction

    // reset value until a strobe after the last rst_n
    function automatic int displayed_color_at(longint at);
        int color = 0;
        longint latest = -1;
        if (have_strobe && last_strobe.at <= at) begin
            color = last_strobe.color;
            latest = last_strobe.at;
        end
        foreach (strobes[i])
            if (strobes[i].at <= at) begin
                color = strobes[i].color;
                latest = strobes[i].at;
            end
        if (latest < 0 || (led_kill >= 0 && latest < led_kill && at >= led_kill))
            return 0;
        return color;
    endfunction

    function automatic bit color_change_near(longint from, longint to);
        foreach (strobes[i])
            if (strobes[i].at >= from && strobes[i].at <= to)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit [31:0] plane_word(int buffer, int bank, int index);
        bit [63:0] word;
        if (bank >= BANKS)
            return '0;
        word = field_words[buffer][bank][index / 2];
        return index % 2 == 1 ? word[63:32] : word[31:0];
    endfunction

    function automatic void print_digests(int buffer, int number);
        for (int b = 0; b < BANKS; b++) begin
            bit [31:0] crc = 32'hFFFFFFFF;
            for (int w = 0; w < FIELD_WORDS; w++)
                for (int k = 0; k < 8; k++)
                    crc = crc32_byte(crc, field_words[buffer][b][w][8 * k +: 8]);
            $display("DIGEST field=%0d bank=%0d crc=%08x", number, b, crc ^ 32'hFFFFFFFF);
        end
    endfunction

    // a panel_start that no scheduled plane explains is slot 0 of a completed field,
    // whose load command came two cycles after the completion
    function automatic void field_shown(longint start);
        longint command = start - FIRST_WORD;
        longint completion = command - 2;
        pending_t entry;
        int color;
        bit cut = 1'b0;

        if (pending.size() == 0) begin
            fail($sformatf("panel_start at cycle %0d matches no scheduled plane and no completed field", start));
            return;
        end
        entry = pending.pop_front();
        color = entry.color;
        if (completion - entry.closed > completion_latency_max)
            completion_latency_max = completion - entry.closed;

        // previous field: its schedule ends in the cycle after the completion
        for (int i = planes.size() - 1; i >= 0; i--) begin
            longint strobe = planes[i].command + LOAD_LEAD;
            if (planes[i].kill_at >= 0 || planes[i].abort_at >= 0)
                continue;
            if (planes[i].slot == SLOTS - 1 && strobe > completion)
                cut = 1'b1;
            if (planes[i].command > completion) begin
                remove_strobe(strobe);
                planes.delete(i);
            end else if (strobe > completion + 1) begin
                aborts_seen++;
                planes[i].abort_at = completion + 1;
                remove_strobe(strobe);
            end
        end
        for (int i = stretch_due.size() - 1; i >= 0; i--)
            if (stretch_due[i] > completion)
                stretch_due.delete(i);
        if (cut) begin
            cuts_seen++;
            raise_error(ERR_CUT, 1'b1, start);
        end

        // commit taken at completion
        if (commit_bits[color]) begin
            if (commit_cycle[color] <= completion - 12) begin
                for (int s = 0; s < SLOTS; s++)
                    in_use[color][s] = shadow[color][s];
                commit_bits[color] = 1'b0;
            end else if (commit_cycle[color] < completion + 6) begin
                fail("bench: commit written next to the completion of its color");
            end
        end

        // the whole schedule is known from slot 0
        for (int s = 0; s < SLOTS; s++) begin
            plane_t plane;
            strobe_t strobe;
            plane.buffer = entry.buffer;
            plane.field = fields_shown;
            plane.slot = s;
            plane.bank = in_use[color][s].bank;
            plane.command = command;
            plane.abort_at = -1;
            plane.kill_at = -1;
            plane.gone = 1'b0;
            plane.started = 1'b0;
            plane.start_seen = -1;
            plane.transferred = 1'b0;
            planes.push_back(plane);
            strobe.at = command + LOAD_LEAD;
            strobe.color = color;
            strobe.ontime = in_use[color][s].ontime;
            strobes.push_back(strobe);
            if (s < SLOTS - 1) begin
                command += effective_length(in_use[color][s]);
                if (16 * int'(in_use[color][s].length) < MIN_SLOT)
                    stretch_due.push_back(command);
            end
        end

        display_half = ~display_half;
        last_completion = completion;
        first_strobes.push_back(start - FIRST_WORD + LOAD_LEAD);
        shown_colors.push_back(color);
        if (digests_on)
            print_digests(entry.buffer, fields_shown);
        fields_shown++;
    endfunction

    function automatic void remove_strobe(longint at);
        for (int i = strobes.size() - 1; i >= 0; i--)
            if (strobes[i].at == at)
                strobes.delete(i);
    endfunction

    function automatic bit scheduled_start(longint at);
        foreach (planes[i])
            if (planes[i].kill_at < 0 && planes[i].command + FIRST_WORD == at && planes[i].abort_at < 0)
                return 1'b1;
        return 1'b0;
    endfunction

    // rst_n clears the display at once
    function automatic void display_reset(longint kill_at);
        foreach (planes[i])
            if (planes[i].kill_at < 0)
                planes[i].kill_at = kill_at;
        for (int i = strobes.size() - 1; i >= 0; i--)
            if (strobes[i].at >= kill_at)
                strobes.delete(i);
        led_kill = kill_at;
        pending.delete();
        stretch_due.delete();
        display_half = 1'b0;
    endfunction

    always @(posedge panel_clk) begin
        longint now;
        int slot;
        now = cycle;
        slot = int'(now % 16);
        if (last_sample >= 0 && now != last_sample + 1 && !run_over)
            fail($sformatf("panel_clk rose %0d times in one core cycle", now - last_sample));
        last_sample = now;
        seen_data[slot] = panel_data;
        seen_start[slot] = panel_start;
        seen_xfer[slot] = panel_xfer;
        seen_led[slot] = led_en;
        if (check_on && now >= judge_from) begin
            if (panel_start && !scheduled_start(now) && rst_n)
                field_shown(now);
            measure_live(now);
            while (stretch_due.size() > 0 && stretch_due[0] + 8 <= now)
                raise_error(ERR_STRETCH, 1'b1, stretch_due.pop_front() + 2);
            check_irq(now);
        end
        if (check_on && now - DELAY >= judge_from)
            judge(now - DELAY);
    end

    function automatic void measure_live(longint now);
        foreach (planes[i]) begin
            if (planes[i].kill_at >= 0 || planes[i].abort_at >= 0)
                continue;
            if (!planes[i].started && panel_start && now >= planes[i].command && now <= planes[i].command + 40
                && (now == planes[i].command + FIRST_WORD || !scheduled_start(now))) begin
                planes[i].started = 1'b1;
                planes[i].start_seen = now;
                if (planes[i].slot > 0) begin
                    int first = int'(now - planes[i].command);
                    if (first > first_word_max) first_word_max = first;
                    if (first < first_word_min) first_word_min = first;
                end
            end else if (planes[i].started && !planes[i].transferred && panel_xfer && now > planes[i].start_seen) begin
                planes[i].transferred = 1'b1;
                if (planes[i].slot > 0) begin
                    int load = int'(now - planes[i].command);
                    int length = int'(now - planes[i].start_seen);
                    if (load > load_max) load_max = load;
                    if (load < load_min) load_min = load;
                    if (length > plane_max) plane_max = length;
                    if (length < plane_min) plane_min = length;
                end
            end
        end
    endfunction

    function automatic void check_irq(longint now);
        bit [6:0] required = errors_certain(now) & irq_enable;
        bit [6:0] possible = errors_possible() & irq_enable;
        if (!model_on || !rst_n)
            return;
        if (possible != 0)
            irq_possible_until = now;
        if (required != 0) begin
            if (irq_required_since < 0)
                irq_required_since = now;
        end else begin
            irq_required_since = -1;
        end
        if (now < irq_grace)
            return;
        if (irq && now - irq_possible_until > 16)
            fail($sformatf("irq high with no enabled error bit set (enable 0x%02x, possible 0x%02x)", irq_enable, errors_possible()));
        if (!irq && irq_required_since >= 0 && now - irq_required_since > 64)
            fail($sformatf("irq low while enabled errors 0x%02x are set", required));
    endfunction

    function automatic bit [2:0] expected_led(longint at);
        strobe_t latest;
        bit found = 1'b0;
        if (have_strobe && last_strobe.at <= at) begin
            latest = last_strobe;
            found = 1'b1;
        end
        foreach (strobes[i])
            if (strobes[i].at <= at) begin
                latest = strobes[i];
                found = 1'b1;
            end
        if (!found)
            return '0;
        if (led_kill >= 0 && latest.at < led_kill && at >= led_kill)
            return '0;
        if (at - latest.at < latest.ontime)
            return 3'(1 << latest.color);
        return '0;
    endfunction

    function automatic void judge(longint at);
        int slot = int'(at % 16);
        bit [31:0] want_data = '0;
        bit        want_start = 1'b0;
        bit        want_xfer = 1'b0;
        bit [31:0] maybe_data = '0;
        bit        maybe_start = 1'b0;
        int        maybe_plane = -1;
        bit [2:0]  want_led;

        foreach (planes[i]) begin
            longint index = at - planes[i].command - FIRST_WORD;
            if (planes[i].kill_at >= 0 && at >= planes[i].kill_at)
                continue;
            if (planes[i].abort_at >= 0 && at > planes[i].abort_at) begin
                if (at <= planes[i].abort_at + 4 && !planes[i].gone && index >= 0 && index < PLANE_WORDS) begin
                    maybe_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index));
                    maybe_start |= index == 0;
                    maybe_plane = i;
                end
                continue;
            end
            if (index >= 0 && index < PLANE_WORDS) begin
                want_data |= plane_word(planes[i].buffer, planes[i].bank, int'(index));
                want_start |= index == 0;
            end
            if (at == planes[i].command + LOAD_LEAD && planes[i].abort_at < 0)
                want_xfer = 1'b1;
        end

        if (maybe_plane >= 0 && seen_data[slot] == (want_data | maybe_data) && seen_start[slot] == (want_start | maybe_start)
            && seen_xfer[slot] == want_xfer) begin
            int extra = int'(at - planes[maybe_plane].abort_at);
            if (extra > aborted_words_max)
                aborted_words_max = extra;
        end else begin
            if (maybe_plane >= 0)
                planes[maybe_plane].gone = 1'b1;
            if (seen_data[slot] != want_data || seen_start[slot] != want_start || seen_xfer[slot] != want_xfer) begin
                panel_misses++;
                if (panel_misses <= 12)
                    fail($sformatf("panel at cycle %0d: data 0x%08x start %0d xfer %0d, expected 0x%08x %0d %0d%s",
                                   at, seen_data[slot], seen_start[slot], seen_xfer[slot], want_data, want_start, want_xfer,
                                   plane_context(at)));
                else
                    failures++;
            end
        end

        want_led = expected_led(at);
        if (seen_led[slot] != 0)
            led_cycles++;
        if (seen_led[slot] != want_led) begin
            panel_misses++;
            if (panel_misses <= 12)
                fail($sformatf("led_en at cycle %0d is %03b, expected %03b", at, seen_led[slot], want_led));
            else
                failures++;
        end

        // retire what is behind the judged cycle
        for (int i = planes.size() - 1; i >= 0; i--) begin
            longint stop = planes[i].command + LOAD_LEAD;
            if (planes[i].abort_at >= 0)
                stop = planes[i].abort_at + 4;
            if (planes[i].kill_at >= 0 && planes[i].kill_at < stop)
                stop = planes[i].kill_at;
            if (at > stop) begin
                if (planes[i].abort_at < 0 && planes[i].kill_at < 0)
                    planes_checked++;
                planes.delete(i);
            end
        end
        while (strobes.size() > 0 && strobes[0].at <= at) begin
            if (have_strobe)
                led_runs.push_back(led_cycles - (seen_led[slot] != 0));
            led_cycles = int'(seen_led[slot] != 0);
            last_strobe = strobes[0];
            have_strobe = 1'b1;
            strobes.pop_front();
        end
    endfunction

    function automatic string plane_context(longint at);
        foreach (planes[i]) begin
            longint index = at - planes[i].command - FIRST_WORD;
            if (index >= -FIRST_WORD && index <= PLANE_WORDS)
                if (planes[i].abort_at >= 0)
                    return $sformatf(" (field %0d slot %0d bank %0d word %0d, aborted)", planes[i].field, planes[i].slot,
                                     planes[i].bank, index);
                else
                    return $sformatf(" (field %0d slot %0d bank %0d word %0d)", planes[i].field, planes[i].slot,
                                     planes[i].bank, index);
        end
        return " (no plane due)";
    endfunction

    function automatic void model_reset();
        reset_registers();
        field_open = 1'b0;
        field_since_reset = 1'b0;
        field_corrupt = 1'b0;
        rx_set_time = -1.0e9;
        rx_edges_early = -1;
        rx_edges_late = -1;
        rx_change_cycle = -1000000;
        irq_required_since = -1;
    endfunction

    // rst_n at its minimum length of two core periods unless told otherwise
    task automatic pulse_reset(real width);
        longint kill_at;
        rst_n = 1'b0;
        kill_at = core_clk ? cycle : cycle + 1;
        display_reset(kill_at);
        model_reset();
        #(width);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
    endtask

    task automatic start_up();
        for (int o = 0; o < ORDERINGS; o++)
            ordering_count[o] = 0;
        model_reset();
        rst_n = 1'b0;
        #(100.0);
        @(posedge core_clk);
        #(3.0);
        model_on = 1'b1;
        check_on = 1'b1;
        judge_from = cycle + 1;
        display_reset(cycle);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
        repeat (8)
            @(posedge core_clk);
    endtask

    // sleep through most of the wait, then count the last edges
    task automatic wait_cycles(longint count);
        longint stop_at = cycle + count;
        if (count > 8)
            #(real'(count - 4) * core_period);
        while (cycle < stop_at)
            @(posedge core_clk);
    endtask

    function automatic longint display_end();
        longint last = cycle;
        foreach (strobes[i])
            if (strobes[i].at + strobes[i].ontime > last)
                last = strobes[i].at + strobes[i].ontime;
        foreach (planes[i])
            if (planes[i].command + LOAD_LEAD > last)
                last = planes[i].command + LOAD_LEAD;
        if (have_strobe && last_strobe.at + last_strobe.ontime > last)
            last = last_strobe.at + last_strobe.ontime;
        return last;
    endfunction

    // until every completed field has been shown to its last on-time
    task automatic wait_display_done();
        longint limit = cycle + 2000000;
        while (pending.size() > 0 && cycle < limit)
            wait_cycles(64);
        if (pending.size() > 0)
            fail("a completed field was never shown");
        pause_host(display_end() - cycle + 2 * DELAY + 4);
    endtask

    // long idle stretches stop host_clk, which the host may do between fields
    task automatic pause_host(longint count);
        host_idle(2);
        host_stopped = 1'b1;
        wait_cycles(count);
        host_stopped = 1'b0;
    endtask

    typedef struct {
        int field;
        int first;
        int count;
        bit start;
    } run_t;

    typedef struct {
        int        due;
        bit [6:0]  address;
        bit [15:0] value;
    } action_t;

    localparam int PROBE_CHECK = 0;
    localparam int PROBE_ERROR = 1;
    localparam int PROBE_IRQ = 2;
    localparam int PROBE_WRITE = 3;

    typedef struct {
        int        at;
        int        kind;
        bit [6:0]  address;
        bit [15:0] value;
    } probe_t;

    run_t      stream [$];
    action_t   actions [$];
    probe_t    probes [$];
    longint    stream_index = 0;
    int        groups_done = 0;
    longint    field_cycles = 0;
    longint    stream_origin;
    bit        stream_done = 1'b0;
    longint    write_target = -1;
    longint    probe_target = -1;
    event      write_step;
    event      probe_step;

    function automatic void add_write(int due, bit [6:0] address, bit [15:0] value);
        action_t action;
        action.due = due;
        action.address = address;
        action.value = value;
        actions.push_back(action);
    endfunction

    function automatic void add_table(int due, int color, slot_entry_t entries [SLOTS]);
        for (int s = 0; s < SLOTS; s++) begin
            add_write(due, 7'(ADDR_SLOT + 24 * color + 2 * s), {entries[s].bank, entries[s].length});
            add_write(due, 7'(ADDR_SLOT + 24 * color + 2 * s + 1), entries[s].ontime);
        end
    endfunction

    function automatic void add_ordering(int due, int order, bit [20:0] ranks);
        add_write(due, 7'(ADDR_ORDER + 2 * order), order_low(ranks));
        add_write(due, 7'(ADDR_ORDER + 2 * order + 1), order_high(ranks));
    endfunction

    // probes run beside the stream and never hold it up
    function automatic void add_probe(int at, int kind, bit [6:0] address, bit [15:0] value);
        probe_t probe;
        probe.at = at;
        probe.kind = kind;
        probe.address = address;
        probe.value = value;
        probes.push_back(probe);
    endfunction

    function automatic void add_fields(int count);
        for (int f = 0; f < count; f++)
            add_run(f, 0, FIELD_PIXELS, 1'b1);
    endfunction

    function automatic void add_run(int field, int first, int count, bit start);
        run_t run;
        run.field = field;
        run.first = first;
        run.count = count;
        run.start = start;
        stream.push_back(run);
    endfunction

    // a group of writes due before one stream pixel starts early enough to end in time,
    // except a receiver reset or an error clear, which must fall exactly there
    task automatic play_writes();
        int i = 0;
        int previous = 0;
        while (i < actions.size()) begin
            int due = actions[i].due;
            int size = 0;
            bit exact = 1'b0;
            longint start_at;
            while (i + size < actions.size() && actions[i + size].due == due) begin
                if (actions[i + size].address == ADDR_CONTROL || actions[i + size].address == ADDR_ERROR)
                    exact = 1'b1;
                size++;
            end
            start_at = exact ? due : due - longint'(100.0 * spi_scale() * real'(size));
            if (start_at < previous)
                start_at = previous;
            write_target = start_at;
            while (stream_index < start_at)
                @(write_step);
            for (int k = 0; k < size; k++)
                reg_write(actions[i + k].address, actions[i + k].value);
            groups_done++;
            previous = due;
            i += size;
        end
    endtask

    task automatic play_probes();
        foreach (probes[i]) begin
            probe_target = probes[i].at;
            while (stream_index < probes[i].at && !stream_done)
                @(probe_step);
            case (probes[i].kind)
                PROBE_CHECK:
                    reg_check(probes[i].address);
                PROBE_ERROR:
                    expect_error_register(probes[i].value[6:0], $sformatf("pixel %0d", probes[i].at));
                PROBE_IRQ:
                    expect_irq(probes[i].value[0], $sformatf("pixel %0d", probes[i].at));
                default:
                    reg_write(probes[i].address, probes[i].value);
            endcase
        end
    endtask

    task automatic wait_groups(longint index);
        int needed = 0;
        int i = 0;
        while (i < actions.size()) begin
            int due = actions[i].due;
            if (due > index)
                break;
            needed++;
            while (i < actions.size() && actions[i].due == due)
                i++;
        end
        while (groups_done < needed)
            host_idle(1);
    endtask

    task automatic play_stream();
        int starts = 0;
        foreach (stream[r]) begin
            for (int p = 0; p < stream[r].count; p++) begin
                bit [7:0] code;
                bit motion;
                bit start = stream[r].start && p == 0;
                wait_groups(stream_index);
                if (start) begin
                    if (starts == 0) begin
                        stream_origin = cycle;
                    end else begin
                        longint due = stream_origin + longint'(starts) * field_cycles;
                        if (due - cycle > 2000)
                            pause_host(due - cycle - 200);
                        while (cycle < due)
                            host_idle(1);
                    end
                    starts++;
                end
                image_pixel(stream[r].field, stream[r].first + p, code, motion);
                host_pixel(start, code, motion);
                stream_index++;
                if (stream_index == write_target)
                    -> write_step;
                if (stream_index == probe_target)
                    -> probe_step;
            end
        end
        host_idle(1);
        wait_groups(1 << 30);
        stream_done = 1'b1;
        -> probe_step;
    endtask

    task automatic play();
        stream_index = 0;
        groups_done = 0;
        stream_done = 1'b0;
        fork
            play_writes();
            play_stream();
            play_probes();
        join
    endtask

    function automatic void uniform_table(output slot_entry_t entries [SLOTS], input int length, input int ontime);
        for (int s = 0; s < SLOTS; s++)
            entries[s] = make_slot(s, length, ontime);
    endfunction

    task automatic expect_error_register(bit [6:0] bits, string label);
        bit [15:0] data;
        reg_read(ADDR_ERROR, data);
        if (data[6:0] !== bits)
            fail($sformatf("%s: ERROR reads 0x%02x, expected 0x%02x", label, data, bits));
    endtask

    task automatic expect_irq(bit level, string label);
        wait_cycles(4);
        if (irq !== level)
            fail($sformatf("%s: irq is %0d, expected %0d", label, irq, level));
    endtask

    task automatic expect_field_count(int count, string label);
        if (fields_shown != count)
            fail($sformatf("%s: %0d fields shown, expected %0d", label, fields_shown, count));
    endtask

    task automatic expect_colors(string colors, string label);
        string seen = "";
        foreach (shown_colors[i])
            seen = {seen, shown_colors[i] == 0 ? "R" : shown_colors[i] == 1 ? "G" : "B"};
        if (seen != colors)
            fail($sformatf("%s: fields shown in colors %s, expected %s", label, seen, colors));
    endtask

    `include "quetta_tb_runs.svh"

    initial begin
        real period;
        real limit_ms;
        if ($value$plusargs("test=%s", test_name) == 0)
            test_name = "workload";
        if ($value$plusargs("period_ns=%f", period))
            core_period = period;
        limit_ms = run_limit_ms(test_name);
        fork
            begin
                #(limit_ms * 1.0e6);
                fail($sformatf("watchdog: %s still running after %0.1f ms", test_name, limit_ms));
                finish_run();
            end
        join_none
        run_test(test_name);
        if (pending.size() > 0)
            fail($sformatf("%0d completed fields never shown", pending.size()));
        finish_run();
    end

endmodule

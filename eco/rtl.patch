--- a/rtl/quetta_core.sv
+++ b/rtl/quetta_core.sv
@@ -26,6 +26,7 @@
     logic core_rst_n;
     logic host_rst_n;
     logic rx_reset;
+    logic dc_balance;
 
     // receiver to remapper
     logic       pixel_valid;
@@ -55,6 +56,8 @@
     logic [BANKS-1:0] load_start;
     logic             load_begin;
     logic             load_abort;
+    logic             load_balance;
+    logic             load_inverted;
     logic             display_half;
     logic [1:0]       displayed_color;
     logic [1:0]       next_color;
@@ -141,16 +144,18 @@
     end
 
     quetta_panel_output u_panel (
-        .clk         (core_clk),
-        .rst_n       (core_rst_n),
-        .scan_en     (scan_en),
-        .bank_data   (bank_data),
-        .load_begin  (load_begin),
-        .load_abort  (load_abort),
-        .panel_data  (panel_data),
-        .panel_start (panel_start),
-        .panel_xfer  (panel_xfer),
-        .panel_clk   (panel_clk)
+        .clk           (core_clk),
+        .rst_n         (core_rst_n),
+        .scan_en       (scan_en),
+        .bank_data     (bank_data),
+        .load_begin    (load_begin),
+        .load_abort    (load_abort),
+        .load_balance  (load_balance),
+        .load_inverted (load_inverted),
+        .panel_data    (panel_data),
+        .panel_start   (panel_start),
+        .panel_xfer    (panel_xfer),
+        .panel_clk     (panel_clk)
     );
 
     quetta_sequencer u_sequencer (
@@ -166,9 +171,12 @@
         .next_color_write (next_color_write),
         .next_color_data  (next_color_data),
         .next_color       (next_color),
+        .dc_balance       (dc_balance),
         .load_start       (load_start),
         .load_begin       (load_begin),
         .load_abort       (load_abort),
+        .load_balance     (load_balance),
+        .load_inverted    (load_inverted),
         .display_half     (display_half),
         .displayed_color  (displayed_color),
         .load_active      (load_active),
@@ -200,6 +208,7 @@
         .reg_wdata        (reg_wdata),
         .reg_rdata        (reg_rdata),
         .rx_reset         (rx_reset),
+        .dc_balance       (dc_balance),
         .rx_flush         (rx_flush),
         .order_ranks      (order_ranks),
         .slot_table       (slot_table),
--- a/rtl/quetta_panel_output.sv
+++ b/rtl/quetta_panel_output.sv
@@ -7,6 +7,8 @@
     input  logic [BANKS*WORD_BITS-1:0] bank_data,
     input  logic                       load_begin,
     input  logic                       load_abort,
+    input  logic                       load_balance,
+    input  logic                       load_inverted,
     output logic [31:0]                panel_data,
     output logic                       panel_start,
     output logic                       panel_xfer,
@@ -74,12 +76,30 @@
         end
     end
 
+    // plane polarity and strobe length
+    // the sequencer holds them from the plane's command to the next command,
+    // which comes 1,922 cycles later at the earliest or else aborts the plane
+    // before its first word, so they are still the plane's own here
+    logic plane_balance;
+    logic plane_inverted;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            plane_balance <= 1'b0;
+            plane_inverted <= 1'b0;
+        end else if (begin_delay[2]) begin
+            plane_balance <= load_balance;
+            plane_inverted <= load_inverted;
+        end
+    end
+
     // gearbox and output registers
-    // keep one XOR of margin and room here for the inversion of alternate
-    // frames that DC balancing adds
+    // the second strobe cycle ignores load_abort, since a cut in the first
+    // cycle aborts only the next plane
     logic        plane_window;
     logic [31:0] half_word;
     logic [31:0] data_out;
+    logic        strobe_second;
 
     assign plane_window = word_active & ~load_abort;
     assign half_word = word_count[0] ? merged_word[63:32] : merged_word[31:0];
@@ -89,10 +109,12 @@
             data_out <= '0;
             panel_start <= 1'b0;
             panel_xfer <= 1'b0;
+            strobe_second <= 1'b0;
         end else begin
-            data_out <= half_word & {32{plane_window}};
+            data_out <= (half_word ^ {32{plane_inverted}}) & {32{plane_window}};
             panel_start <= begin_delay[3] & ~load_abort;
-            panel_xfer <= plane_end & ~load_abort;
+            panel_xfer <= (plane_end & ~load_abort) | strobe_second;
+            strobe_second <= plane_end & ~load_abort & plane_balance;
         end
     end
 
--- a/rtl/quetta_registers.sv
+++ b/rtl/quetta_registers.sv
@@ -9,6 +9,7 @@
     input  logic [15:0] reg_wdata,
     output logic [15:0] reg_rdata,
     output logic        rx_reset,
+    output logic        dc_balance,
     input  logic        rx_flush,
     output logic [ORDERINGS*ORDER_BITS-1:0]          order_ranks,
     output logic [COLORS*SLOTS*SLOT_ENTRY_BITS-1:0] slot_table,
@@ -46,8 +47,10 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             rx_reset <= 1'b0;
+            dc_balance <= 1'b0;
         end else if (reg_write && reg_addr == ADDR_CONTROL) begin
             rx_reset <= reg_wdata[0];
+            dc_balance <= reg_wdata[1];
         end
     end
 
@@ -166,7 +169,7 @@
             image[a] = '0;
         end
         image[ADDR_ID] = CHIP_ID;
-        image[ADDR_CONTROL] = {15'd0, rx_reset};
+        image[ADDR_CONTROL] = {14'd0, dc_balance, rx_reset};
         image[ADDR_NEXT_COLOR] = {14'd0, next_color};
         image[ADDR_STATUS] = {11'd0, load_active, rx_flush, display_half, displayed_color};
         image[ADDR_ERROR] = {9'd0, error};
--- a/rtl/quetta_sequencer.sv
+++ b/rtl/quetta_sequencer.sv
@@ -12,10 +12,13 @@
     output logic [COLORS-1:0] commit_clear,
     input  logic        next_color_write,
     input  logic [1:0]  next_color_data,
+    input  logic        dc_balance,
     output logic [1:0]  next_color,
     output logic [BANKS-1:0] load_start,
     output logic        load_begin,
     output logic        load_abort,
+    output logic        load_balance,
+    output logic        load_inverted,
     output logic        display_half,
     output logic [1:0]  displayed_color,
     output logic        load_active,
@@ -205,6 +208,34 @@
         end
     end
 
+    // frame polarity
+    // a frame begins with the slot 0 command of a red field, and each plane
+    // keeps the bit and the polarity of its own command cycle
+    logic frame_begin;
+    logic frame_inverted;
+    logic inverted_next;
+
+    assign frame_begin = complete & (display_color == 2'd0);
+    assign inverted_next = dc_balance & (frame_inverted ^ frame_begin);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_inverted <= 1'b0;
+        end else begin
+            frame_inverted <= inverted_next;
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            load_balance <= 1'b0;
+            load_inverted <= 1'b0;
+        end else if (command) begin
+            load_balance <= dc_balance;
+            load_inverted <= inverted_next;
+        end
+    end
+
     // loads in flight
     // a command may come up to five cycles before the previous load's strobe, so two loads are tracked
     always_ff @(posedge clk or negedge rst_n) begin

diff -ruN a/rtl/ola_apodize.sv b/rtl/ola_apodize.sv
--- a/rtl/ola_apodize.sv
+++ b/rtl/ola_apodize.sv
@@ -8,6 +8,7 @@
   input  logic        capture_valid,
   input  logic        sum_valid,
   input  logic [15:0] sum_data,
+  input  logic        sum_clip,
 
   input  logic        attr_valid,
   input  logic [1:0]  attr_window_set,
@@ -35,7 +36,8 @@
   output logic [6:0]  pixel_x,
   output logic [6:0]  pixel_y,
   output logic        pixel_ignore,
-  output logic        pixel_last
+  output logic        pixel_last,
+  output logic        pixel_clip              // S, G or V saturated for pixel_data
 );
 
   localparam int SUM_STAGE = 3;               // capture_valid to sum_valid, as in ola_reduce
@@ -84,6 +86,9 @@
   logic [17:0] gain_low;
   logic [12:0] gain_rounded;
   logic [11:0] gain;
+  logic        gain_clip;
+  logic        sum_clip_held;
+  logic        product_clip;
   logic [21:0] product_high;
   logic [21:0] product_low;
   logic [16:0] product_rounded;
@@ -258,6 +263,7 @@
 
   always_ff @(posedge clk) begin
     gain <= gain_rounded[12] ? 12'hFFF : gain_rounded[11:0];
+    gain_clip <= gain_rounded[12];
   end
 
   // WINDOW MULTIPLY
@@ -265,17 +271,20 @@
   // cycle after its position, so the overlap unit can read its bank word meanwhile.
   always_ff @(posedge clk) begin
     sum <= sum_data;
+    sum_clip_held <= sum_clip;
   end
 
   always_ff @(posedge clk) begin
     product_high <= 22'(sum) * 22'(gain[11:6]);
     product_low <= 22'(sum) * 22'(gain[5:0]);
+    product_clip <= sum_clip_held || gain_clip;
   end
 
   assign product_rounded = 17'(({product_high, 6'd0} + 28'(product_low) + 28'd1024) >> 11);
 
   always_ff @(posedge clk) begin
     pixel_data <= product_rounded[16] ? 16'hFFFF : product_rounded[15:0];
+    pixel_clip <= product_clip || product_rounded[16];
   end
 
   // CHECKS
diff -ruN a/rtl/ola_axi.sv b/rtl/ola_axi.sv
--- a/rtl/ola_axi.sv
+++ b/rtl/ola_axi.sv
@@ -35,6 +35,7 @@
   input  logic         core_reset_flag,
   input  logic         core_busy,
   input  logic [15:0]  zones_done,
+  input  logic [15:0]  clipped,
 
   output logic         kernel_req,
   output logic [7:0]   kernel_addr,
@@ -49,11 +50,13 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4F4C_0001 | (32'(TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002 | (32'(TAPS) << 8);
 
-  localparam logic [1:0] REG_ID = 2'd0;
-  localparam logic [1:0] REG_STATUS = 2'd1;
-  localparam logic [1:0] REG_DESC = 2'd2;
+  localparam logic [2:0] REG_ID = 3'd0;
+  localparam logic [2:0] REG_STATUS = 3'd1;
+  localparam logic [2:0] REG_DESC = 3'd2;
+  localparam logic [2:0] REG_ZONES = 3'd3;
+  localparam logic [2:0] REG_CLIPPED = 3'd4;
 
   // RESET STATE
   // No reset of its own: it marks exactly the aclk cycles that follow a reset edge
@@ -78,14 +81,14 @@
   logic [3:0] queue_count;
 
   assign write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
-  assign write_regs = s_axi_awaddr[15:4] == '0;
+  assign write_regs = s_axi_awaddr[15:5] == '0 && s_axi_awaddr[4:2] <= REG_CLIPPED;
   assign write_kernel = s_axi_awaddr[15:13] == 3'b001;
   assign write_window = s_axi_awaddr[15:11] == 5'b01000;
   assign kernel_lane_last = s_axi_awaddr[4:2] == 3'd7;
   assign window_lane_last = s_axi_awaddr[2];
 
   assign queue_count = queue_wr_ptr - queue_rd_ptr;
-  assign desc_write = write_regs && s_axi_awaddr[3:2] == REG_DESC;
+  assign desc_write = write_regs && s_axi_awaddr[4:2] == REG_DESC;
   assign desc_accept = s_axi_wdata[6:5] != 2'd3 && !queue_count[3] && !core_reset_flag;
   assign desc_push = write_fire && desc_write && desc_accept;
   assign kernel_commit = write_fire && write_kernel && kernel_lane_last && !core_reset_flag;
@@ -249,25 +252,38 @@
   always_comb begin
     read_resp = DECERR;
     read_data = '0;
-    if (s_axi_araddr[15:4] == '0) begin
-      read_resp = OKAY;
-      case (s_axi_araddr[3:2])
+    if (s_axi_araddr[15:5] == '0) begin
+      case (s_axi_araddr[4:2])
         REG_ID: begin
+          read_resp = OKAY;
           read_data = ID_VALUE;
         end
         REG_STATUS: begin
+          read_resp = OKAY;
           read_data = {22'd0, core_reset_flag, core_busy, 4'd0, queue_count};
         end
         REG_DESC: begin
-          read_data = '0;
+          read_resp = OKAY;
         end
-        default: begin
+        REG_ZONES: begin
           if (core_reset_flag) begin
             read_resp = SLVERR;
           end else begin
+            read_resp = OKAY;
             read_data = {16'd0, zones_done};
           end
         end
+        REG_CLIPPED: begin
+          if (core_reset_flag) begin
+            read_resp = SLVERR;
+          end else begin
+            read_resp = OKAY;
+            read_data = {16'd0, clipped};
+          end
+        end
+        default: begin
+          read_resp = DECERR;
+        end
       endcase
     end else if (s_axi_araddr[15:13] == 3'b001 || s_axi_araddr[15:11] == 5'b01000) begin
       read_resp = SLVERR;
diff -ruN a/rtl/ola_overlap.sv b/rtl/ola_overlap.sv
--- a/rtl/ola_overlap.sv
+++ b/rtl/ola_overlap.sv
@@ -12,6 +12,7 @@
   input  logic [6:0]   pixel_y,
   input  logic         pixel_ignore,
   input  logic         pixel_last,
+  input  logic         pixel_clip,
 
   output logic [3:0]   overlap_ren,
   output logic [6:0]   overlap_raddr,
@@ -26,7 +27,8 @@
 
   output logic         credit_beat,
   output logic         credit_pixel,
-  output logic [15:0]  zones_done
+  output logic [15:0]  zones_done,
+  output logic [15:0]  clipped
 );
 
   // LATENCY
@@ -44,6 +46,7 @@
   logic        in_hold;
   logic        in_access;
   logic        in_final;
+  logic        in_end;                        // last result of a zone, held or sent
   logic [1:0]  in_bank;
 
   logic        read_valid;
@@ -51,6 +54,7 @@
   logic        read_hold;
   logic        read_zero;
   logic        read_final;
+  logic        read_end;
   logic [1:0]  read_bank;
   logic [1:0]  read_lane;
   logic [6:0]  read_row;
@@ -64,6 +68,8 @@
   logic        add_hold;
   logic        add_zero;
   logic        add_final;
+  logic        add_end;
+  logic        add_clip;
   logic [1:0]  add_bank;
   logic [1:0]  add_lane;
   logic [6:0]  add_row;
@@ -103,6 +109,18 @@
   logic [3:0]  count_freed;
   logic        zone_sent;                     // last beat of a zone left on the last edge
 
+  logic        pixel_clipped;
+  logic        result_clipped;                // a result left the add stage clipped
+  logic        result_end;                    // the zone's last result left the add stage
+  logic        zone_counted;
+  logic        beats_waiting;                 // last beat sent, last result not yet added
+  logic        results_waiting;               // last result added, last beat not yet sent
+  logic        results_ready;                 // and clipped_sum holds the zone's total
+  logic [12:0] zone_clips;                    // clipped results of the zone at the add stage
+  logic [12:0] zone_clips_next;
+  logic [12:0] finished_clips;                // total of the zone whose last beat is still queued
+  logic [15:0] clipped_sum;                   // clipped with finished_clips added
+
   // BANK READ
   // Columns 0 to 15 and the held columns 64 to 79 read word y of bank x/4. The position comes a
   // cycle ahead of the pixel value, so the read overlaps the value's last stage.
@@ -110,6 +128,7 @@
   assign in_hold = (pixel_x >= 7'(CORE)) && !pixel_last;
   assign in_access = pixel_valid && (in_low || in_hold);
   assign in_final = (pixel_y == 7'(ZONE - 1)) && (pixel_x == (pixel_last ? 7'(ZONE - 1) : 7'(CORE - 1)));
+  assign in_end = (pixel_y == 7'(ZONE - 1)) && (pixel_x == 7'(ZONE - 1));
   assign in_bank = pixel_x[3:2];
 
   always_comb begin
@@ -135,6 +154,7 @@
     read_hold <= in_hold;
     read_zero <= in_low && pixel_ignore;
     read_final <= in_final;
+    read_end <= in_end;
     read_bank <= in_bank;
     read_lane <= pixel_x[1:0];
     read_row <= pixel_y;
@@ -163,6 +183,8 @@
     add_hold <= read_hold;
     add_zero <= read_zero;
     add_final <= read_final;
+    add_end <= read_end;
+    add_clip <= pixel_clip;
     add_bank <= read_bank;
     add_lane <= read_lane;
     add_row <= read_row;
@@ -309,22 +331,67 @@
   assign iout_valid = out_valid && rst_n;
 
   // CREDIT AND ZONE COUNT
+  // A zone that is not the last of its strip can send its last beat before the held results of its
+  // last row reach the add stage, so it is counted once its last beat has left and its clip total
+  // is complete. ZONES and CLIPPED then take the zone on the same edge.
+  assign zone_counted = (zone_sent || beats_waiting) && results_ready;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit_beat <= 1'b0;
       credit_pixel <= 1'b0;
       zone_sent <= 1'b0;
+      beats_waiting <= 1'b0;
+      results_waiting <= 1'b0;
+      results_ready <= 1'b0;
       zones_done <= '0;
     end else begin
       credit_beat <= pop;
       credit_pixel <= add_write && add_hold;
       zone_sent <= pop && out_final;
-      if (zone_sent) begin
+      beats_waiting <= (zone_sent || beats_waiting) && !zone_counted;
+      results_waiting <= result_end || (results_waiting && !zone_counted);
+      results_ready <= results_waiting && !zone_counted;
+      if (zone_counted) begin
         zones_done <= zones_done + 16'd1;
       end
     end
   end
 
+  // CLIPPED RESULTS
+  // Every result of a zone counts once if the reduction, the window product, the window multiply or
+  // the overlap add saturated for it. The flag is registered after the add, whose carry is already
+  // the stage's longest path. The sum of CLIPPED and the zone's total is registered in the cycle
+  // before it can join, so the join is a plain load.
+  assign pixel_clipped = add_valid && (add_clip || total[16]);
+  assign zone_clips_next = zone_clips + 13'(result_clipped);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      result_clipped <= 1'b0;
+      result_end <= 1'b0;
+      zone_clips <= '0;
+      finished_clips <= '0;
+      clipped <= '0;
+    end else begin
+      result_clipped <= pixel_clipped;
+      result_end <= add_valid && add_end;
+      if (result_end) begin
+        zone_clips <= '0;
+        finished_clips <= zone_clips_next;
+      end else begin
+        zone_clips <= zone_clips_next;
+      end
+      if (zone_counted) begin
+        clipped <= clipped_sum;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    clipped_sum <= clipped + 16'(finished_clips);
+  end
+
   // CHECKS
 `ifndef SYNTHESIS
   // Gate-level runs start every register at random. The unit's reset comes from a register stage,
diff -ruN a/rtl/ola_reduce.sv b/rtl/ola_reduce.sv
--- a/rtl/ola_reduce.sv
+++ b/rtl/ola_reduce.sv
@@ -10,7 +10,8 @@
 
   output logic                capture_valid,
   output logic                sum_valid,
-  output logic [15:0]         sum_data
+  output logic [15:0]         sum_data,
+  output logic                sum_clip            // sum_data saturated
 );
 
   localparam int REDUCE_LATENCY = 3;          // capture_valid to sum_valid
@@ -53,6 +54,7 @@
 
   always_ff @(posedge clk) begin
     sum_data <= rounded[16] ? 16'hFFFF : rounded[15:0];
+    sum_clip <= rounded[16];
   end
 
   // VALID
diff -ruN a/rtl/ola_top.sv b/rtl/ola_top.sv
--- a/rtl/ola_top.sv
+++ b/rtl/ola_top.sv
@@ -86,6 +86,7 @@
   logic                  core_reset_flag;
   logic                  core_busy;
   logic [15:0]           zones_done;
+  logic [15:0]           clipped;
 
   // MEMORY WRITE REQUESTS
   logic                  kernel_req;
@@ -139,6 +140,8 @@
   logic                  capture_valid;
   logic                  sum_valid;
   logic [15:0]           sum_data;
+  logic                  sum_clip;
+  logic                  pixel_clip;
   logic                  pixel_valid;
   logic [15:0]           pixel_data;
   logic [6:0]            pixel_x;
@@ -193,6 +196,7 @@
     .core_reset_flag(core_reset_flag),
     .core_busy      (core_busy),
     .zones_done     (zones_done),
+    .clipped        (clipped),
     .kernel_req     (kernel_req),
     .kernel_addr    (kernel_addr),
     .kernel_data    (kernel_data),
@@ -380,7 +384,8 @@
     .term_data    (term_data),
     .capture_valid(capture_valid),
     .sum_valid    (sum_valid),
-    .sum_data     (sum_data)
+    .sum_data     (sum_data),
+    .sum_clip     (sum_clip)
   );
 
   // WINDOW MULTIPLY
@@ -390,6 +395,7 @@
     .capture_valid  (capture_valid),
     .sum_valid      (sum_valid),
     .sum_data       (sum_data),
+    .sum_clip       (sum_clip),
     .attr_valid     (attr_valid),
     .attr_window_set(attr_window_set),
     .attr_ignore    (attr_ignore),
@@ -411,7 +417,8 @@
     .pixel_x        (pixel_x),
     .pixel_y        (pixel_y),
     .pixel_ignore   (pixel_ignore),
-    .pixel_last     (pixel_last)
+    .pixel_last     (pixel_last),
+    .pixel_clip     (pixel_clip)
   );
 
   ola_sram_window u_window (
@@ -434,6 +441,7 @@
     .pixel_y      (pixel_y),
     .pixel_ignore (pixel_ignore),
     .pixel_last   (pixel_last),
+    .pixel_clip   (pixel_clip),
     .overlap_ren  (overlap_ren),
     .overlap_raddr(overlap_raddr),
     .overlap_rdata(overlap_rdata),
@@ -445,7 +453,8 @@
     .iout_data    (iout_data),
     .credit_beat  (credit_beat),
     .credit_pixel (credit_pixel),
-    .zones_done   (zones_done)
+    .zones_done   (zones_done),
+    .clipped      (clipped)
   );
 
   ola_sram_overlap u_overlap_bank0 (

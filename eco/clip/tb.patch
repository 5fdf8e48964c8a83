diff -ruN a/tb/ola_tb.sv b/tb/ola_tb.sv
--- a/tb/ola_tb.sv
+++ b/tb/ola_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0004;
   localparam logic [15:0] ADDR_DESC = 16'h0008;
   localparam logic [15:0] ADDR_ZONES = 16'h000C;
+  localparam logic [15:0] ADDR_CLIPPED = 16'h0010;
   localparam logic [15:0] ADDR_KERNEL = 16'h2000;
   localparam logic [15:0] ADDR_WINDOW = 16'h4000;
 
@@ -162,6 +163,7 @@
   logic [63:0]  window_image [0:SLOTS*256-1];
   logic [47:0]  raster_image [0:SLOTS*RASTER_SLOT-1];
   logic [63:0]  expect_image [0:SLOTS*EXPECT_SLOT-1];
+  logic [16:0]  clipped_image [0:SLOTS*MAX_ZONES-1];  // CLIPPED once ZONES counts each zone
 
   function automatic logic [11:0] zone_desc(input int slot, input int zone);
     return zone_image[slot * MAX_ZONES + zone];
@@ -185,6 +187,10 @@
     $readmemh({folder, "window.hex"}, window_image, slot * 256);
     $readmemh({folder, "raster.hex"}, raster_image, slot * RASTER_SLOT);
     $readmemh({folder, "expect.hex"}, expect_image, slot * EXPECT_SLOT);
+    // Bit 16 marks a value that the file did not give, since a missing file is only a warning.
+    for (int zone = 0; zone < MAX_ZONES; zone++)
+      clipped_image[slot * MAX_ZONES + zone] = 17'h1_0000;
+    $readmemh({folder, "clipped.hex"}, clipped_image, slot * MAX_ZONES);
     case_zones[slot] = int'(counts_image[3 * slot]);
     if (case_zones[slot] < 1 || case_zones[slot] > MAX_ZONES)
       fail($sformatf("case %s: %0d zones", name, case_zones[slot]));
@@ -196,6 +202,8 @@
       beats += zone_desc(slot, zone)[9] ? 1600 : 1280;
       if (zone_window_set(slot, zone) == 3)
         fail($sformatf("case %s: zone %0d uses window set 3", name, zone));
+      if (clipped_image[slot * MAX_ZONES + zone][16])
+        fail($sformatf("case %s: no CLIPPED value for zone %0d in clipped.hex", name, zone));
     end
     zone_first[slot][case_zones[slot]] = beats;
     if (counts_image[3 * slot + 2] != 32'(beats))
@@ -676,6 +684,7 @@
   int ready_high_max = 0;
   int ready_run = 0;
   bit ready_state = 1'b1;
+  int ready_stop_beat = -1;     // iout_ready stays low while this beat is the next
 
   function automatic int stream_beats();
     return zone_first[score_slot][case_zones[score_slot]];
@@ -776,7 +785,7 @@
       zones_pushed = 0;
     end
 
-    iout_ready <= ready_pick();
+    iout_ready <= score_next == ready_stop_beat ? 1'b0 : ready_pick();
   end
 
   // WATCHDOG
@@ -803,25 +812,113 @@
       fail($sformatf("STATUS shows no zone in progress in the middle of zone %0d", score_zone));
   endtask
 
-  // ZONES crosses into aclk a few cycles after the last beat of a zone.
-  task automatic check_zones_register();
-    logic [31:0] zones;
+  // ZONES counts a zone once its last beat is taken and the held results of its row 79 are
+  // added, which is up to about 16 cycles later without backpressure and can be more with it.
+  // The count then crosses into aclk. So a read may miss a zone whose last beat was taken less
+  // than ZONES_LAG cycles before.
+  localparam int ZONES_LAG = 64;
+  longint zones_lag_seen = 0;   // latest read that missed a sent zone, from its last beat
+
+  task automatic read_zones(output int zones);
+    logic [31:0] data;
     int low;
     low = score_zone;
-    if (low > 0 && zone_done_cycle[low - 1] + 16 > cycle)
+    if (low > 0 && zone_done_cycle[low - 1] + ZONES_LAG > cycle)
       low--;
-    read_expect(ADDR_ZONES, OKAY, zones);
-    if (zones[31:16] != 0)
-      fail($sformatf("ZONES 0x%08h has unlisted bits set", zones));
-    if (zones < 32'(low) || zones > 32'(score_zone))
-      fail($sformatf("ZONES reads %0d, %0d zones have been sent", zones, score_zone));
+    read_expect(ADDR_ZONES, OKAY, data);
+    if (data[31:16] != 0)
+      fail($sformatf("ZONES 0x%08h has unlisted bits set", data));
+    if (data < 32'(low) || data > 32'(score_zone))
+      fail($sformatf("ZONES reads %0d, %0d zones have been sent", data, score_zone));
+    zones = int'(data);
+    if (zones < score_zone && read_handshake_cycle - zone_done_cycle[zones] > zones_lag_seen)
+      zones_lag_seen = read_handshake_cycle - zone_done_cycle[zones];
+  endtask
+
+  function automatic logic [15:0] expected_clipped(input int zones);
+    return zones == 0 ? 16'h0 : clipped_image[score_slot * MAX_ZONES + zones - 1][15:0];
+  endfunction
+
+  // When both reads of ZONES agree, CLIPPED holds the totals of exactly those zones.
+  int pairs_checked = 0;
+  bit pair_seen [MAX_ZONES + 1];
+
+  task automatic check_clipped(output int zones, output bit agreed);
+    int first_zones;
+    int second_zones;
+    logic [31:0] clipped;
+    read_zones(first_zones);
+    read_expect(ADDR_CLIPPED | 16'(random_below(4)), OKAY, clipped);
+    read_zones(second_zones);
+    if (clipped[31:16] != 0)
+      fail($sformatf("CLIPPED 0x%08h has unlisted bits set", clipped));
+    if (second_zones < first_zones)
+      fail($sformatf("ZONES read %0d, then %0d", first_zones, second_zones));
+    zones = second_zones;
+    agreed = second_zones == first_zones;
+    if (agreed) begin
+      if (clipped[15:0] != expected_clipped(first_zones))
+        fail($sformatf("CLIPPED reads %0d after %0d zones, expected %0d", clipped, first_zones,
+                       expected_clipped(first_zones)));
+      pairs_checked++;
+      pair_seen[first_zones] = 1'b1;
+    end
+  endtask
+
+  task automatic check_clipped_once();
+    int zones;
+    bit agreed;
+    check_clipped(zones, agreed);
+  endtask
+
+  // Triples read through a stream, a random gap apart, until watch_on falls.
+  // The gap is at least two aclk cycles, so that a read waiting in another
+  // task gets the channel.
+  bit watch_on = 1'b0;
+  bit watch_running = 1'b0;
+  int watch_gap_max = 40;
+
+  task automatic watch_registers();
+    while (watch_on) begin
+      check_clipped_once();
+      repeat (4 + random_below(watch_gap_max + 1)) @(posedge clk);
+    end
+    watch_running = 1'b0;
+  endtask
+
+  task automatic start_watch();
+    for (int zones = 0; zones <= MAX_ZONES; zones++)
+      pair_seen[zones] = 1'b0;
+    watch_on = 1'b1;
+    watch_running = 1'b1;
+    fork
+      watch_registers();
+    join_none
+  endtask
+
+  task automatic stop_watch();
+    watch_on = 1'b0;
+    while (watch_running)
+      @(posedge clk);
+  endtask
+
+  // Every count from 0 to the given number of zones was read in an agreeing pair.
+  task automatic expect_pairs(input int zones);
+    for (int count = 0; count <= zones; count++)
+      if (!pair_seen[count])
+        fail($sformatf("no agreeing ZONES and CLIPPED read while ZONES was %0d", count));
+  endtask
+
+  task automatic report_pairs();
+    $display("%0d agreeing ZONES, CLIPPED, ZONES reads; ZONES seen behind a last beat by up to %0d clk cycles",
+             pairs_checked, zones_lag_seen);
   endtask
 
   task automatic check_id();
     logic [31:0] id;
     logic [31:0] again;
     read_expect(ADDR_ID, OKAY, id);
-    if (id[31:12] != 20'h4F4C0 || id[7:0] != 8'h01 || id[11:8] < 4 || id[11:8] > 6)
+    if (id[31:12] != 20'h4F4C0 || id[7:0] != 8'h02 || id[11:8] < 4 || id[11:8] > 6)
       fail($sformatf("ID reads 0x%08h", id));
     taps = int'(id[11:8]);
     read_expect(ADDR_ID | 16'h0003, OKAY, again);
@@ -942,6 +1039,9 @@
     read_expect(ADDR_ZONES, OKAY, count);
     if (count != 32'(zones))
       fail($sformatf("ZONES reads %0d after %0d zones", count, zones));
+    read_expect(ADDR_CLIPPED, OKAY, count);
+    if (count != 32'(expected_clipped(zones)))
+      fail($sformatf("CLIPPED reads %0d after %0d zones, expected %0d", count, zones, expected_clipped(zones)));
   endtask
 
   task automatic report_responses();
@@ -1116,6 +1216,16 @@
                      read_handshake_cycle, response_name(response), data));
   endtask
 
+  // CLIPPED read at once after the core reset, either refused or reading 0
+  task automatic read_clipped_after_reset();
+    int response;
+    logic [31:0] data;
+    axi_read(ADDR_CLIPPED, START_NOW, response, data);
+    if (!(response == OKAY || response == SLVERR && refusal_allowed(read_handshake_cycle)) || data != 0)
+      fail($sformatf("CLIPPED read in the first cycle after the core reset, handshake on clk edge %0d: %s, 0x%08h",
+                     read_handshake_cycle, response_name(response), data));
+  endtask
+
   // RUN: STREAM CASES
   // workload: DR-1 (a new kernel set and weight every zone, back to back),
   // DR-2 (strips of one zone within the bound), DR-6 (strips of several
@@ -1137,7 +1247,9 @@
     while (zones_pushed < (zones < 8 ? zones : 8))
       @(posedge clk);
     start_raster(0);
+    start_watch();
     wait_stream_done();
+    stop_watch();
     if (figure) begin
       worst = 0;
       for (int zone = 0; zone < zones; zone++) begin
@@ -1151,6 +1263,7 @@
         fail($sformatf("a zone took %0d cycles, over 7000", worst));
     end
     finish_stream(zones);
+    report_pairs();
   endtask
 
   // RUN: AXI
@@ -1163,9 +1276,12 @@
     write_expect(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_expect(ADDR_STATUS, 32'h0000_0000, 4'hF, SLVERR);
     write_expect(ADDR_ZONES, 32'h0000_0001, 4'hF, SLVERR);
+    write_expect(ADDR_CLIPPED, 32'h0000_FFFF, 4'hF, SLVERR);
     write_expect(ADDR_DESC, 32'h0000_0060, 4'hF, SLVERR);
     write_expect(ADDR_DESC | 16'h0002, 32'h0000_037F, 4'hF, SLVERR);
-    write_expect(16'h0010, 32'h1234_5678, 4'hF, DECERR);
+    write_expect(16'h0014, 32'h1234_5678, 4'hF, DECERR);
+    write_expect(16'h0018, 32'h1234_5678, 4'hF, DECERR);
+    write_expect(16'h001C, 32'h1234_5678, 4'hF, DECERR);
     write_expect(16'h1FFC, 32'h1234_5678, 4'hF, DECERR);
     write_expect(16'h4800, 32'h1234_5678, 4'hF, DECERR);
     write_expect(16'hFFFC, 32'h1234_5678, 4'hF, DECERR);
@@ -1177,7 +1293,7 @@
     case (random_below(9))
       0: begin
         read_expect(ADDR_ID | 16'(random_below(4)), OKAY, data);
-        if (data[31:12] != 20'h4F4C0 || data[11:8] != 4'(taps) || data[7:0] != 8'h01)
+        if (data[31:12] != 20'h4F4C0 || data[11:8] != 4'(taps) || data[7:0] != 8'h02)
           fail($sformatf("ID reads 0x%08h", data));
       end
       1: read_status(status);
@@ -1186,10 +1302,10 @@
         if (data != 0)
           fail($sformatf("DESC reads 0x%08h", data));
       end
-      3: check_zones_register();
+      3: check_clipped_once();
       4: read_expect(ADDR_KERNEL + 16'(4 * random_below(2048)), SLVERR, data);
       5: read_expect(ADDR_WINDOW + 16'(4 * random_below(512)), SLVERR, data);
-      6: read_expect(16'h0010 + 16'(4 * random_below(2044)), DECERR, data);
+      6: read_expect(16'h0014 + 16'(4 * random_below(2043)), DECERR, data);
       7: read_expect(16'h4800 + 16'(4 * random_below(11776)), DECERR, data);
       default: read_status(status);
     endcase
@@ -1246,6 +1362,7 @@
     end
     finish_stream(4);
     report_responses();
+    report_pairs();
 
     // a full queue refuses a push; no raster follows, so at most one more
     // descriptor leaves the queue
@@ -1707,6 +1824,156 @@
     report_responses();
   endtask
 
+  // RUN: CLIPPED COUNT
+  // ECO-1: the clip case clips at S in the held columns alone (zone 0), at
+  // O where a held half of 65,535 meets about 40,000, and at V alone in the
+  // held columns (zone 1), at G in a block (zone 2), nowhere (zone 3), and
+  // at S and V together (zone 4). Agreeing ZONES and CLIPPED reads are
+  // compared with the model through every zone. A core reset in zone 4
+  // clears CLIPPED and drops the zone, and the same zones run again from
+  // the reset must give the same counts. Register rules: SLVERR for a write
+  // to CLIPPED and for a read while the core reset flag is seen, DECERR at
+  // 0x0014 to 0x001C, and CLIPPED kept through aresetn.
+  task automatic unlisted_registers();
+    logic [31:0] data;
+    for (int address = 'h14; address <= 'h1C; address += 4) begin
+      read_expect(16'(address), DECERR, data);
+      write_expect(16'(address), 32'hFFFF_FFFF, 4'hF, DECERR);
+    end
+  endtask
+
+  task automatic run_clip();
+    int zones;
+    logic [31:0] data;
+    load_case(0, "clip");
+    zones = case_zones[0];
+    load_sets(0, 0, zones - 1, 1'b0);
+    unlisted_registers();
+    select_stream(0);
+    push_zones(0, 0, zones - 1);
+    start_raster(0);
+    start_watch();
+
+    // core reset after 16 clipped rows of zone 4
+    while (score_next < zone_first[0][zones - 1] + 16 * 20)
+      @(posedge clk);
+    stop_watch();
+    expect_pairs(zones - 1);
+    fork
+      pulse_core_reset(START_ANY, random_range(60, 80), 0);
+      begin
+        repeat (12) @(posedge clk);
+        read_expect(ADDR_STATUS, OKAY, data);
+        if (!data[9])
+          fail($sformatf("STATUS 0x%08h while rst_n is low", data));
+        read_expect(ADDR_CLIPPED, SLVERR, data);
+        if (rst_n)
+          fail("refused read outlasted the reset");
+      end
+    join
+    fork
+      read_clipped_after_reset();
+    join_none
+    push_zone_after_reset(0, 0, START_NOW);
+    for (int zone = 1; zone < zones; zone++)
+      push_zone(0, zone, 32'h0);
+    start_watch();
+    wait_stream_done();
+    repeat (2 * ZONES_LAG) @(posedge clk);
+    stop_watch();
+    expect_pairs(zones);
+    finish_stream(zones);
+
+    // writes refused, unlisted addresses, aresetn alone
+    write_expect(ADDR_CLIPPED, 32'h0000_0000, 4'hF, SLVERR);
+    write_expect(ADDR_CLIPPED | 16'h0003, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    unlisted_registers();
+    aresetn = 1'b0;
+    repeat (2)
+      start_at(START_ACLK);
+    aresetn = 1'b1;
+    read_expect(ADDR_ZONES, OKAY, data);
+    if (data != 32'(zones))
+      fail($sformatf("ZONES reads %0d after aresetn, expected %0d", data, zones));
+    read_expect(ADDR_CLIPPED, OKAY, data);
+    if (data != 32'(expected_clipped(zones)))
+      fail($sformatf("CLIPPED reads %0d after a refused write and aresetn, expected %0d", data,
+                     expected_clipped(zones)));
+    report_pairs();
+  endtask
+
+  // RUN: CLIPPED WRAP
+  // ECO-2: every window product of the wrap case clips, so each zone adds
+  // 6,400 and CLIPPED passes 65,535 in zone 10, reading 4,864 at the end.
+  // ECO-3: iout_ready held low at the last beat of zone 1 (not last of its
+  // strip), 3 (last) and 9 while the next zone's first rows clip. ZONES,
+  // CLIPPED, ZONES read while it is held must give the zones before, and
+  // after the release the zone joins. Triples are read back to back
+  // throughout, so some fall just after the last beat of a zone.
+  task automatic hold_last_beat(input int zone);
+    int last;
+    int zones;
+    int waited;
+    bit agreed;
+    longint presented;
+    longint released;
+    last = zone_first[score_slot][zone + 1] - 1;
+    ready_stop_beat = last;
+    do
+      @(negedge clk);
+    while (!(score_next == last && iout_valid));
+    presented = cycle;
+    repeat (300) @(posedge clk);
+    for (int check = 0; check < 2; check++) begin
+      check_clipped(zones, agreed);
+      if (!agreed || zones != zone)
+        fail($sformatf("ZONES and CLIPPED read %s with ZONES at %0d, while the last beat of zone %0d waits",
+                       agreed ? "agreeing" : "not agreeing", zones, zone));
+    end
+
+    // the next zone's beats must have waited in the output queue
+    @(negedge clk);
+    ready_stop_beat = -1;
+    released = cycle;
+    repeat (24) @(posedge clk);
+    waited = score_next - last - 1;
+    $display("last beat of zone %0d held %0d clk cycles, %0d beats of zone %0d behind it", zone,
+             released - presented, waited, zone + 1);
+    if (waited < 8)
+      fail($sformatf("only %0d beats of zone %0d waited behind the held last beat of zone %0d", waited, zone + 1,
+                     zone));
+    do begin
+      check_clipped(zones, agreed);
+      if (cycle > released + 1000)
+        fail($sformatf("ZONES and CLIPPED not read agreeing with ZONES at %0d after the release", zone + 1));
+    end while (!(agreed && zones == zone + 1));
+  endtask
+
+  task automatic run_wrap();
+    int zones;
+    load_case(0, "wrap");
+    zones = case_zones[0];
+    load_sets(0, 0, zones - 1, 1'b0);
+    select_stream(0);
+    fork
+      push_zones(0, 0, zones - 1);
+    join_none
+    while (zones_pushed < 8)
+      @(posedge clk);
+    watch_gap_max = 0;
+    start_raster(0);
+    start_watch();
+    hold_last_beat(1);
+    hold_last_beat(3);
+    hold_last_beat(9);
+    wait_stream_done();
+    repeat (2 * ZONES_LAG) @(posedge clk);
+    stop_watch();
+    expect_pairs(zones);
+    finish_stream(zones);
+    report_pairs();
+  endtask
+
   // MAIN
   initial begin
     string test;
@@ -1777,6 +2044,14 @@
         watchdog_cycles = 70000;
         run_reset_commit();
       end
+      "clip": begin
+        watchdog_cycles = 110000;
+        run_clip();
+      end
+      "wrap": begin
+        watchdog_cycles = 120000;
+        run_wrap();
+      end
       default:
         fail($sformatf("unknown test %s", test));
     endcase

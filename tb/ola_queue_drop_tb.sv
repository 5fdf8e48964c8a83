`timescale 1ns/1ps

module ola_queue_drop_tb;

  import ola_pkg::*;

  // AXI CODES AND ADDRESSES
  localparam int OKAY = 0;
  localparam int NO_RESPONSE = -1;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DESC = 16'h0008;
  localparam logic [15:0] ADDR_ZONES = 16'h000C;
  localparam logic [15:0] ADDR_KERNEL = 16'h2000;
  localparam logic [15:0] ADDR_WINDOW = 16'h4000;

  // KERNEL SETS AND DESCRIPTORS
  localparam int SET_ZONE_0 = 3;
  localparam int SET_DROPPED = 17;
  localparam int SET_ZONE_1 = 29;
  localparam logic [31:0] FIRST = 32'h0000_0100;
  localparam int ZONE_BEATS = 800;
  localparam int WINDOW_WORDS = 80;

  // DROP KINDS
  // State of the descriptor's load in the first cycle of a case with the feeder's queue_drop high
  localparam int OTHER = 0;
  localparam int WAITING = 1;      // load requested, loader not accepting
  localparam int ACCEPTING = 2;    // loader accepts in the drop cycle
  localparam int READY = 3;        // load_ready in the drop cycle
  localparam int IN_FLIGHT = 4;    // load taken, load_done still to come
  localparam int DONE = 5;         // load_done in the drop cycle
  localparam int NOT_TAKEN = 6;    // no descriptor taken
  localparam int LOADED = 7;       // descriptor taken and loaded
  localparam int KINDS = 8;

  // SWEEP
  // aresetn is first sampled low STEP aclk cycles after the handshake that pushes the descriptor to
  // drop. Step 1 drops it before the feeder takes it, and the last step comes well after its load.
  // The feeder's drop follows one or two clk edges after that aclk edge, not always at an aclk edge,
  // because aresetn holds the aclk toggle and the phase then marks every clk cycle.
  localparam int LAST_STEP = 56;
  localparam int SPARSE_STEP = 12;           // steps run away from the accept and the load_done
  localparam longint NEAR = 4;               // clk edges around them in which every step runs
  localparam longint LOAD_TIMEOUT = 400;     // clk cycles
  localparam longint ZONE_TIMEOUT = 4000;    // clk cycles
  localparam int AXI_TIMEOUT = 4000;         // aclk cycles
  localparam int COUNT_READS = 100;
  localparam longint SETTLE = 40;            // clk cycles from a zone start to its weights in the tiles
  localparam longint WATCHDOG = 800000;      // clk cycles

  // CLOCKS AND RESETS
  localparam real LOW_NS = 0.444;
  localparam real HIGH_NS = 0.445;
  localparam real DRIVE_NS = 0.111;

  logic   clk = 1'b0;
  logic   aclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   aresetn = 1'b0;
  longint cycle = 0;  // index of the latest clk rising edge

  // aclk toggles on every clk rising edge, so it rises on the odd edges
  initial begin
    forever begin
      #(LOW_NS);
      cycle = cycle + 1;
      aclk = ~aclk;
      clk = 1'b1;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // DUT
  logic        rin_valid = 1'b0;
  logic        rin_ready;
  logic [47:0] rin_data = '0;
  logic        iout_valid;
  logic [63:0] iout_data;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;

  ola_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .rin_valid     (rin_valid),
    .rin_ready     (rin_ready),
    .rin_data      (rin_data),
    .iout_valid    (iout_valid),
    .iout_ready    (1'b1),
    .iout_data     (iout_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  int    cases = 0;
  int    failed_cases = 0;
  int    kind_count [KINDS];
  string problems;

  task automatic stop(input string message);
    $display("%s (clk cycle %0d)", message, cycle);
    $display("QUEUE DROP FAIL");
    $finish;
  endtask

  task automatic note(input string text);
    if (problems == "")
      problems = text;
    else
      problems = {problems, "; ", text};
  endtask

  always @(posedge clk)
    if (cycle > WATCHDOG)
      stop($sformatf("watchdog: run longer than %0d clk cycles", WATCHDOG));

  function automatic string kind_name(input int kind);
    case (kind)
      WAITING: return "load waiting";
      ACCEPTING: return "load accepted";
      READY: return "load_ready";
      IN_FLIGHT: return "load in flight";
      DONE: return "load_done";
      NOT_TAKEN: return "nothing taken";
      LOADED: return "loaded";
      default: return "other";
    endcase
  endfunction

  // EDGE TIMING
  // Inputs change shortly after a clk edge and outputs are sampled at the falling edge, so the
  // bench never drives or reads at an edge.
  task automatic after_edge(input longint target);
    if (cycle >= target)
      stop($sformatf("bench late for clk edge %0d", target));
    while (cycle < target)
      @(posedge clk);
    #(DRIVE_NS);
  endtask

  // Moves to the falling clk edge before the next aclk edge, and gives that edge
  task automatic before_aclk_edge(output longint next_edge);
    do
      @(negedge clk);
    while (aclk == 1'b1);
    next_edge = cycle + 1;
  endtask

  // AXI DRIVERS
  // bready and rready are held high, so each response is taken at the edge that first shows it.
  // A write response that aresetn meets is lost, and the write then ends without one.
  longint write_handshake = 0;  // latest write handshake, for a thread that waits on it

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output longint handshake,
                           output int response);
    longint next_edge;
    bit     seen;
    bit     lost;
    int     waited;
    handshake = 0;
    response = NO_RESPONSE;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;

    // address and data
    waited = 0;
    do begin
      before_aclk_edge(next_edge);
      seen = s_axi_awready && s_axi_wready;
      after_edge(next_edge);
      waited++;
    end while (!seen && waited < AXI_TIMEOUT);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!seen)
      return;
    handshake = next_edge;
    write_handshake = next_edge;

    // response
    waited = 0;
    do begin
      before_aclk_edge(next_edge);
      seen = s_axi_bvalid;
      lost = !aresetn;
      response = int'(s_axi_bresp);
      after_edge(next_edge);
      waited++;
    end while (!seen && !lost && waited < AXI_TIMEOUT);
    if (!seen)
      response = NO_RESPONSE;
  endtask

  task automatic axi_read(input logic [15:0] address, output int response, output logic [31:0] data);
    longint next_edge;
    bit     seen;
    int     waited;
    response = NO_RESPONSE;
    data = '0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;

    // address
    waited = 0;
    do begin
      before_aclk_edge(next_edge);
      seen = s_axi_arready;
      after_edge(next_edge);
      waited++;
    end while (!seen && waited < AXI_TIMEOUT);
    s_axi_arvalid = 1'b0;
    if (!seen)
      return;

    // data
    waited = 0;
    do begin
      before_aclk_edge(next_edge);
      seen = s_axi_rvalid;
      response = int'(s_axi_rresp);
      data = s_axi_rdata;
      after_edge(next_edge);
      waited++;
    end while (!seen && waited < AXI_TIMEOUT);
    if (!seen)
      response = NO_RESPONSE;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int response;
    axi_read(address, response, data);
    if (response != OKAY)
      stop($sformatf("read of 0x%04h answered %0d", address, response));
  endtask

  task automatic write_memory(input logic [15:0] address, input logic [31:0] data);
    longint handshake;
    int     response;
    axi_write(address, data, handshake, response);
    if (response != OKAY)
      stop($sformatf("write of 0x%04h answered %0d", address, response));
  endtask

  // Reads STATUS until the core reset flag has cleared
  task automatic wait_reset_over();
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_register(ADDR_STATUS, status);
      reads++;
      if (reads > 100)
        stop("STATUS[9] still set after 100 reads");
    end while (status[9]);
  endtask

  task automatic core_reset(input int pulse);
    longint first;
    first = cycle + 1;
    after_edge(first);
    rst_n = 1'b0;
    after_edge(first + longint'(pulse));
    rst_n = 1'b1;
  endtask

  // KERNEL AND WINDOW SETS
  // Every lane carries its set, term and lane, so each word of a set differs from the word of the
  // same term in every other set, the weight byte included.
  function automatic logic [31:0] kernel_lane(input int set, input int term, input int lane);
    return {8'(set), 8'(term), 8'(lane), 8'(7 * set + 3 * term + lane)};
  endfunction

  function automatic logic [255:0] kernel_word(input int set, input int term);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32*lane +: 32] = kernel_lane(set, term, lane);
    return word;
  endfunction

  task automatic load_memories();
    int          sets [3];
    logic [15:0] address;
    logic [63:0] window_word;
    sets = '{SET_ZONE_0, SET_DROPPED, SET_ZONE_1};

    // kernel sets, lane 7 last
    foreach (sets[s])
      for (int term = 0; term < 8; term++)
        for (int lane = 0; lane < 8; lane++) begin
          address = ADDR_KERNEL + 16'(32 * (8 * sets[s] + term) + 4 * lane);
          write_memory(address, kernel_lane(sets[s], term, lane));
        end

    // window set 0, unity in both directions
    for (int word = 0; word < WINDOW_WORDS; word++)
      for (int lane = 0; lane < 2; lane++)
        write_memory(ADDR_WINDOW + 16'(8 * word + 4 * lane), 32'd2048);

    // RAM contents
    foreach (sets[s])
      for (int term = 0; term < 8; term++)
        if (dut.u_kernel.u_macro.memory[8 * sets[s] + term] !== kernel_word(sets[s], term))
          stop($sformatf("kernel RAM word of set %0d term %0d not written", sets[s], term));
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      window_word = dut.u_window.u_macro.memory[word];
      if (window_word !== {32'd2048, 32'd2048})
        stop($sformatf("window RAM word %0d not written", word));
    end
  endtask

  // RASTER
  bit raster_stop = 1'b0;

  task automatic send_raster(input int beats);
    int sent;
    bit taken;
    sent = 0;
    rin_data = {16'($urandom()), 32'($urandom())};
    while (sent < beats && !raster_stop) begin
      rin_valid = 1'b1;
      @(negedge clk);
      taken = rin_ready;
      @(posedge clk);
      #(DRIVE_NS);
      if (taken) begin
        sent++;
        rin_data = {16'($urandom()), 32'($urandom())};
      end
    end
    rin_valid = 1'b0;
  endtask

  // FEEDER AND LOADER PEEKS
  // Sampled at the falling clk edge, so each value is that of the cycle that ends at edge cycle + 1.
  bit     watch = 1'b0;
  int     drop_kind;
  longint drop_edge;
  int     zone_starts;
  longint zone_start_edge [2];
  int     accepted_set;                      // load in flight
  longint accepted_edge;
  int     done_set;                          // latest load_done
  longint done_accept_edge;
  longint done_edge;
  int     zone_1_set;                        // latest load_done before zone 1 starts
  longint zone_1_accept_edge;
  longint zone_1_done_edge;
  longint dropped_push_edge;                 // descriptor to drop
  longint dropped_accept_edge;
  longint dropped_done_edge;

  function automatic int drop_kind_now();
    if (dut.u_feeder.load_done)
      return DONE;
    if (dut.u_feeder.load_ready)
      return READY;
    if (dut.u_loader.accept)
      return ACCEPTING;
    if (dut.u_feeder.load_valid)
      return WAITING;
    if (dut.u_feeder.load_busy)
      return IN_FLIGHT;
    if (dut.u_feeder.next_valid && dut.u_feeder.next_loaded)
      return LOADED;
    if (!dut.u_feeder.next_valid)
      return NOT_TAKEN;
    return OTHER;
  endfunction

  task automatic clear_peeks();
    drop_kind = -1;
    drop_edge = 0;
    zone_starts = 0;
    zone_start_edge = '{0, 0};
    accepted_set = -1;
    accepted_edge = 0;
    done_set = -1;
    done_accept_edge = 0;
    done_edge = 0;
    zone_1_set = -1;
    zone_1_accept_edge = 0;
    zone_1_done_edge = 0;
    dropped_push_edge = 0;
    dropped_accept_edge = 0;
    dropped_done_edge = 0;
  endtask

  always @(negedge clk) begin
    if (watch) begin
      if (dut.u_loader.accept) begin
        accepted_set = int'(dut.u_loader.load_set);
        accepted_edge = cycle + 1;
      end
      if (dut.u_loader.load_done) begin
        done_set = accepted_set;
        done_accept_edge = accepted_edge;
        done_edge = cycle + 1;
        if (accepted_set == SET_DROPPED) begin
          dropped_accept_edge = accepted_edge;
          dropped_done_edge = cycle + 1;
        end
      end
      if (dut.u_feeder.queue_drop && drop_kind < 0) begin
        drop_kind = drop_kind_now();
        drop_edge = cycle + 1;
      end
      if (dut.u_feeder.zone_issue && zone_starts < 2) begin
        zone_start_edge[zone_starts] = cycle + 1;
        if (zone_starts == 1) begin
          zone_1_set = done_set;
          zone_1_accept_edge = done_accept_edge;
          zone_1_done_edge = done_edge;
        end
        zone_starts++;
      end
    end
  end

  // Active coefficients of each tile: the column taps and the weight
  logic [16*TAPS-1:0] tile_column_taps [8];
  logic [7:0]         tile_weight [8];

  for (genvar t = 0; t < 8; t++) begin : g_tile_peek
    assign tile_column_taps[t] = dut.u_tile[t].u_coef.column_tap_q;
    assign tile_weight[t] = dut.u_tile[t].u_coef.weight_q;
  end

  // ONE CASE
  task automatic wait_zone_start(input int zones, input longint limit, output bit started);
    while (zone_starts < zones && cycle < limit)
      @(posedge clk);
    started = zone_starts >= zones;
  endtask

  task automatic drop_queue(input int step, input int pulse);
    longint low_edge;
    wait (write_handshake != 0);
    low_edge = write_handshake + 2 * longint'(step) - 2;
    if (cycle < low_edge)
      after_edge(low_edge);
    aresetn = 1'b0;
    after_edge(low_edge + 2 * longint'(pulse));
    aresetn = 1'b1;
  endtask

  task automatic run_zones(input int step, input int pulse);
    logic [31:0]  status;
    logic [31:0]  zones;
    logic [255:0] word;
    longint       handshake;
    longint       pushed;
    int           response;
    int           reads;
    bit           started;
    string        mismatched;

    // zone 0 starts
    wait_zone_start(1, cycle + ZONE_TIMEOUT, started);
    if (!started) begin
      note("zone 0 never started");
      return;
    end

    // descriptor to drop, then aresetn
    write_handshake = 0;
    fork
      axi_write(ADDR_DESC, 32'(SET_DROPPED), handshake, response);
      drop_queue(step, pulse);
    join
    after_edge(cycle + 8);
    dropped_push_edge = handshake;
    if (handshake == 0)
      note("descriptor to drop not pushed");
    if (drop_kind < 0)
      note("no drop seen");
    else
      kind_count[drop_kind]++;
    if (drop_edge - handshake - 2 * longint'(step) != 1 && drop_edge - handshake - 2 * longint'(step) != 2)
      note($sformatf("drop at edge %0d, planned %0d or %0d", drop_edge, handshake + 2 * longint'(step) + 1,
                     handshake + 2 * longint'(step) + 2));
    if (drop_kind == OTHER)
      note("descriptor taken with no load and not loaded at the drop");

    // queue empty on the AXI side
    read_register(ADDR_STATUS, status);
    if (status[3:0] != 4'd0)
      note($sformatf("STATUS[3:0] %0d after aresetn, expected 0", status[3:0]));

    // zone 0 completes
    reads = 0;
    while (status[8] && reads < COUNT_READS) begin
      after_edge(cycle + 200);
      read_register(ADDR_STATUS, status);
      reads++;
    end
    if (status[8]) begin
      note("STATUS[8] still set, zone 0 not counted");
      return;
    end
    read_register(ADDR_ZONES, zones);
    if (zones != 32'd1)
      note($sformatf("ZONES %0d, expected 1", zones));
    if (zone_starts != 1)
      note($sformatf("%0d zones started before the next push, expected 1", zone_starts));

    // zone 1 on its own descriptor
    axi_write(ADDR_DESC, 32'(SET_ZONE_1), pushed, response);
    if (response != OKAY) begin
      note($sformatf("push for zone 1 answered %0d", response));
      return;
    end
    wait_zone_start(2, cycle + ZONE_TIMEOUT, started);
    if (!started) begin
      note($sformatf("zone 1 never started (%0d clk cycles after its push)", ZONE_TIMEOUT));
      return;
    end

    // its load
    if (zone_1_set != SET_ZONE_1)
      note($sformatf("last load before zone 1 (done at edge %0d) of set %0d, expected %0d", zone_1_done_edge,
                     zone_1_set, SET_ZONE_1));
    else if (zone_1_accept_edge <= pushed)
      note($sformatf("load of set %0d accepted at edge %0d, before its push at %0d", zone_1_set,
                     zone_1_accept_edge, pushed));

    // its coefficients in the tiles, whose column taps carry their set in bits [31:24]
    after_edge(zone_start_edge[1] + SETTLE);
    for (int t = 0; t < 8; t++) begin
      word = kernel_word(SET_ZONE_1, t);
      if (tile_column_taps[t] !== word[16*TAPS-1:0] || tile_weight[t] !== word[32*TAPS +: 8])
        mismatched = {mismatched, $sformatf(" %0d (set %0d)", t, tile_column_taps[t][31:24])};
    end
    if (mismatched != "")
      note($sformatf("coefficients of set %0d missing in tiles%s", SET_ZONE_1, mismatched));
  endtask

  // Each case starts from a core reset at an aclk edge, so its timing repeats from case to case. The
  // raster of zone 1 follows that of zone 0 without a gap, so zone 1 can start as soon as the feeder
  // lets it.
  task automatic run_case(input int step, input int phase, input int pulse);
    longint next_edge;
    longint limit;
    longint handshake;
    int     response;

    problems = "";

    // clean start
    watch = 1'b0;
    before_aclk_edge(next_edge);
    after_edge(next_edge);
    core_reset(3);
    wait_reset_over();

    // aclk toggle phase
    // aresetn is held low here for one or two aclk cycles in a window of fixed length, which sets the
    // phase of the feeder's aclk toggle at the later drop. That phase decides whether the drop comes
    // one or two clk edges after aresetn is first sampled low, so the two phases reach every edge.
    before_aclk_edge(next_edge);
    after_edge(next_edge);
    aresetn = 1'b0;
    after_edge(next_edge + 2 + 2 * longint'(phase));
    aresetn = 1'b1;
    after_edge(next_edge + 8);
    clear_peeks();
    watch = 1'b1;

    // zone 0 descriptor and its load
    axi_write(ADDR_DESC, FIRST | 32'(SET_ZONE_0), handshake, response);
    if (response != OKAY)
      stop($sformatf("push for zone 0 answered %0d", response));
    limit = cycle + LOAD_TIMEOUT;
    while (!dut.u_feeder.next_loaded && cycle < limit)
      @(posedge clk);
    if (!dut.u_feeder.next_loaded)
      stop("zone 0 load never done");

    before_aclk_edge(next_edge);
    after_edge(next_edge);
    raster_stop = 1'b0;
    fork
      send_raster(2 * ZONE_BEATS);
      begin
        run_zones(step, pulse);
        raster_stop = 1'b1;
      end
    join

    cases++;
    if (problems != "") begin
      failed_cases++;
      $display("QUEUE DROP CASE FAIL: step %0d, phase %0d, pulse %0d, %s at edge %0d (zone 0 start %0d): %s",
               step, phase, pulse, kind_name(drop_kind), drop_edge, zone_start_edge[0], problems);
    end
  endtask

  // SEQUENCE
  // A case takes a whole zone, so only step 1 and the steps near the accept and the load_done of the
  // dropped descriptor are all run, and every SPARSE_STEP-th besides. The last step runs first and
  // gives the offsets of both from the push.
  initial begin
    longint accept_offset;
    longint done_offset;
    longint drop_offset;
    bit     missing;

    // both resets at power-up
    after_edge(16);
    rst_n = 1'b1;
    aresetn = 1'b1;
    after_edge(cycle + 40);
    wait_reset_over();
    load_memories();

    for (int phase = 0; phase < 2; phase++) begin
      run_case(LAST_STEP, phase, 1 + (LAST_STEP + phase) % 3);
      if (dropped_done_edge == 0)
        stop($sformatf("no load of set %0d done before the drop at step %0d", SET_DROPPED, LAST_STEP));
      accept_offset = dropped_accept_edge - dropped_push_edge;
      done_offset = dropped_done_edge - dropped_push_edge;
      $display("phase %0d: load of the descriptor to drop accepted %0d and done %0d clk cycles after its push",
               phase, accept_offset, done_offset);

      for (int step = 1; step < LAST_STEP; step++) begin
        drop_offset = 2 * longint'(step) + 2;
        if (step == 1 || (drop_offset >= accept_offset - NEAR && drop_offset <= accept_offset + NEAR)
            || (drop_offset >= done_offset - NEAR && drop_offset <= done_offset + NEAR) || step % SPARSE_STEP == 0)
          run_case(step, phase, 1 + (step + phase) % 3);
      end
    end

    $display("%0d cases, %0d failed, %0d clk cycles", cases, failed_cases, cycle);
    missing = 1'b0;
    for (int kind = 1; kind < KINDS; kind++) begin
      $display("drop with %s: %0d cases", kind_name(kind), kind_count[kind]);
      if (kind != LOADED && kind_count[kind] == 0) begin
        $display("drop with %s never reached", kind_name(kind));
        missing = 1'b1;
      end
    end
    if (failed_cases == 0 && !missing)
      $display("QUEUE DROP PASS");
    else
      $display("QUEUE DROP FAIL");
    $finish;
  end

endmodule

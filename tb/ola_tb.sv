`timescale 1ns/1ps

module ola_tb;

  // CASE STORAGE
  localparam int SLOTS = 2;
  localparam int MAX_ZONES = 16;
  localparam int RASTER_SLOT = MAX_ZONES * 800;
  localparam int EXPECT_SLOT = MAX_ZONES * 1600;

  // AXI CODES AND ADDRESSES
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DECERR = 3;
  localparam int DROPPED = -1;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DESC = 16'h0008;
  localparam logic [15:0] ADDR_ZONES = 16'h000C;
  localparam logic [15:0] ADDR_CLIPPED = 16'h0010;
  localparam logic [15:0] ADDR_KERNEL = 16'h2000;
  localparam logic [15:0] ADDR_WINDOW = 16'h4000;

  // TRANSFER START
  localparam int START_NOW = 0;   // at once, just after the clk edge that has passed
  localparam int START_ACLK = 1;  // at the next clk edge that is an aclk edge
  localparam int START_MID = 2;   // at the next clk edge between two aclk edges
  localparam int START_ANY = 3;

  // STREAM PATTERNS
  localparam int RASTER_FULL = 0;
  localparam int RASTER_RANDOM = 1;
  localparam int RASTER_BURSTS = 2;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_LOW = 2;
  localparam int READY_LOW = 3;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real period_ns;
  real drive_delay_ns;
  longint cycle = 0;  // index of the latest clk rising edge

  // aclk toggles on every clk rising edge, so it rises on odd cycles and
  // a process woken by posedge clk sees aclk high exactly at an aclk edge.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    drive_delay_ns = $floor(period_ns * 125.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      cycle = cycle + 1;
      aclk = ~aclk;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // DUT
  logic        rin_valid = 1'b0;
  logic        rin_ready;
  logic [47:0] rin_data = '0;
  logic        iout_valid;
  logic        iout_ready = 1'b0;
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
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .iout_ready    (iout_ready),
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
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  bit failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (clk cycle %0d)", message, cycle);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // A generator of our own keeps every run repeatable whatever the simulator
  // does with $urandom.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    if (limit <= 1)
      return 0;
    return int'(random_state[62:31] % 32'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // TEST CASES
  string cases_dir;
  int case_zones [SLOTS];
  int zone_first [SLOTS][MAX_ZONES + 1];  // first expected beat of each zone, then the total
  logic [31:0]  counts_image [0:3*SLOTS-1];
  logic [11:0]  zone_image [0:SLOTS*MAX_ZONES-1];
  logic [255:0] kernel_image [0:SLOTS*256-1];
  logic [63:0]  window_image [0:SLOTS*256-1];
  logic [47:0]  raster_image [0:SLOTS*RASTER_SLOT-1];
  logic [63:0]  expect_image [0:SLOTS*EXPECT_SLOT-1];
  logic [16:0]  clipped_image [0:SLOTS*MAX_ZONES-1];  // CLIPPED once ZONES counts each zone

  function automatic logic [11:0] zone_desc(input int slot, input int zone);
    return zone_image[slot * MAX_ZONES + zone];
  endfunction

  function automatic int zone_kernel_set(input int slot, input int zone);
    return int'(zone_desc(slot, zone)[4:0]);
  endfunction

  function automatic int zone_window_set(input int slot, input int zone);
    return int'(zone_desc(slot, zone)[6:5]);
  endfunction

  task automatic load_case(input int slot, input string name);
    string folder;
    int beats;
    folder = {cases_dir, "/", name, "/"};
    $readmemh({folder, "counts.hex"}, counts_image, 3 * slot);
    $readmemh({folder, "zones.hex"}, zone_image, slot * MAX_ZONES);
    $readmemh({folder, "kernel.hex"}, kernel_image, slot * 256);
    $readmemh({folder, "window.hex"}, window_image, slot * 256);
    $readmemh({folder, "raster.hex"}, raster_image, slot * RASTER_SLOT);
    $readmemh({folder, "expect.hex"}, expect_image, slot * EXPECT_SLOT);
    // Bit 16 marks a value that the file did not give, since a missing file is only a warning.
    for (int zone = 0; zone < MAX_ZONES; zone++)
      clipped_image[slot * MAX_ZONES + zone] = 17'h1_0000;
    $readmemh({folder, "clipped.hex"}, clipped_image, slot * MAX_ZONES);
    case_zones[slot] = int'(counts_image[3 * slot]);
    if (case_zones[slot] < 1 || case_zones[slot] > MAX_ZONES)
      fail($sformatf("case %s: %0d zones", name, case_zones[slot]));
    if (counts_image[3 * slot + 1] != 32'(800 * case_zones[slot]))
      fail($sformatf("case %s: %0d raster beats for %0d zones", name, counts_image[3 * slot + 1], case_zones[slot]));
    beats = 0;
    for (int zone = 0; zone < case_zones[slot]; zone++) begin
      zone_first[slot][zone] = beats;
      beats += zone_desc(slot, zone)[9] ? 1600 : 1280;
      if (zone_window_set(slot, zone) == 3)
        fail($sformatf("case %s: zone %0d uses window set 3", name, zone));
      if (clipped_image[slot * MAX_ZONES + zone][16])
        fail($sformatf("case %s: no CLIPPED value for zone %0d in clipped.hex", name, zone));
    end
    zone_first[slot][case_zones[slot]] = beats;
    if (counts_image[3 * slot + 2] != 32'(beats))
      fail($sformatf("case %s: %0d expected beats, the zones give %0d", name, counts_image[3 * slot + 2], beats));
    $display("case %s: %0d zones, %0d intensity beats", name, case_zones[slot], beats);
  endtask

  // AXI MASTER
  bit write_busy = 1'b0;
  bit read_busy = 1'b0;
  int bready_delay_max = 0;
  int rready_delay_max = 0;
  longint write_handshake_cycle = 0;
  longint read_handshake_cycle = 0;

  function automatic int pick_phase(input int start);
    if (start == START_ANY)
      return random_below(2) == 1 ? START_MID : START_ACLK;
    return start;
  endfunction

  // A task woken by a clock edge can resume after the design has already
  // sampled that edge, so tasks drive shortly after an edge and sample
  // between edges, never at an edge.
  task automatic after_edge();
    @(posedge clk);
    #(drive_delay_ns);
  endtask

  // Moves to just after the next clk edge of the given phase.
  task automatic start_at(input int start);
    int wanted;
    wanted = pick_phase(start);
    if (wanted == START_NOW)
      return;
    do
      after_edge();
    while (aclk != (wanted == START_ACLK));
  endtask

  // Moves to between clk edges, just before an edge of the given phase.
  task automatic before_edge(input int start);
    int wanted;
    wanted = pick_phase(start);
    do
      @(negedge clk);
    while ((aclk == 1'b0) != (wanted == START_ACLK));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int start, output int response);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    bit in_reset;
    logic [1:0] code;
    int waited;
    response = DROPPED;
    while (write_busy)
      @(posedge aclk);
    write_busy = 1'b1;
    start_at(start);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;

    // address and data
    while (!(address_done && data_done)) begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      address_seen = s_axi_awvalid && s_axi_awready;
      data_seen = s_axi_wvalid && s_axi_wready;
      after_edge();
      if (in_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      if (address_seen) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (data_seen) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("write to 0x%04h not accepted", address));
    end
    write_handshake_cycle = cycle;

    // response
    repeat (random_below(bready_delay_max + 1)) begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      after_edge();
      if (in_reset) begin
        write_busy = 1'b0;
        return;
      end
    end
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      data_seen = s_axi_bvalid;
      code = s_axi_bresp;
      after_edge();
      if (in_reset) begin
        s_axi_bready = 1'b0;
        write_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("no response to the write to 0x%04h", address));
    end while (!data_seen);
    response = int'(code);
    s_axi_bready = 1'b0;
    write_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, input int start, output int response,
                          output logic [31:0] data, input bit hold = 1'b0);
    bit seen;
    bit in_reset;
    logic [1:0] code;
    logic [31:0] value;
    int waited;
    response = DROPPED;
    data = '0;
    while (read_busy)
      @(posedge aclk);
    read_busy = 1'b1;
    start_at(start);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      seen = s_axi_arready;
      after_edge();
      if (in_reset) begin
        s_axi_arvalid = 1'b0;
        read_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("read of 0x%04h not accepted", address));
    end while (!seen);
    read_handshake_cycle = cycle;
    s_axi_arvalid = 1'b0;

    // The address is free to change after the handshake, and the read data
    // must not follow it, so it moves to a register that reads otherwise.
    s_axi_araddr = address[15:2] == ADDR_ID[15:2] ? ADDR_STATUS : ADDR_ID;

    // a held read keeps rready low until aresetn drops it
    if (hold) begin
      do begin
        before_edge(START_ACLK);
        in_reset = !aresetn;
        after_edge();
      end while (!in_reset);
      read_busy = 1'b0;
      return;
    end

    repeat (random_below(rready_delay_max + 1)) begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      after_edge();
      if (in_reset) begin
        read_busy = 1'b0;
        return;
      end
    end
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      before_edge(START_ACLK);
      in_reset = !aresetn;
      seen = s_axi_rvalid;
      code = s_axi_rresp;
      value = s_axi_rdata;
      after_edge();
      if (in_reset) begin
        s_axi_rready = 1'b0;
        read_busy = 1'b0;
        return;
      end
      waited++;
      if (waited > 4000)
        fail($sformatf("no data for the read of 0x%04h", address));
    end while (!seen);
    response = int'(code);
    data = value;
    s_axi_rready = 1'b0;
    read_busy = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input int wanted);
    int response;
    axi_write(address, data, strobe, START_ANY, response);
    if (response != wanted)
      fail($sformatf("write of 0x%08h to 0x%04h: %s, expected %s", data, address,
                     response_name(response), response_name(wanted)));
  endtask

  task automatic read_expect(input logic [15:0] address, input int wanted, output logic [31:0] data);
    int response;
    axi_read(address, START_ANY, response, data);
    if (response != wanted)
      fail($sformatf("read of 0x%04h: %s, expected %s", address, response_name(response), response_name(wanted)));
    if (response != OKAY && data != 0)
      fail($sformatf("read of 0x%04h: %s with data 0x%08h, expected 0", address, response_name(response), data));
  endtask

  // AXI PROTOCOL CHECKS
  int taps = 5;
  bit aresetn_last = 1'b0;
  bit write_open = 1'b0;
  bit write_committing = 1'b0;
  longint write_open_cycle = 0;
  logic [15:0] write_open_address = '0;
  bit read_open = 1'b0;
  longint read_open_cycle = 0;
  bit bvalid_waiting = 1'b0;
  logic [1:0] bresp_waiting = '0;
  bit rvalid_waiting = 1'b0;
  logic [1:0] rresp_waiting = '0;
  logic [31:0] rdata_waiting = '0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  int worst_kernel_response = 0;
  int worst_window_response = 0;
  longint response_cycle = 0;     // aclk edge that registered the latest BVALID

  function automatic bit is_kernel(input logic [15:0] address);
    return address >= ADDR_KERNEL && address < 16'h4000;
  endfunction

  function automatic bit is_window(input logic [15:0] address);
    return address >= ADDR_WINDOW && address < 16'h4800;
  endfunction

  function automatic bit is_committing(input logic [15:0] address);
    return (is_kernel(address) && address[4:2] == 3'd7) || (is_window(address) && address[2]);
  endfunction

  // Bound from the handshake to the aclk edge that registers BVALID: the slot
  // wait and four clk cycles of crossing each way. The monitor fails at the
  // first aclk edge past the bound that still samples BVALID low.
  function automatic int response_bound(input logic [15:0] address);
    return (is_kernel(address) ? 8 : 79 + taps) + 8;
  endfunction

  // Nothing is judged before the first reset edge has acted, because a
  // netlist starts from random values.
  always @(posedge aclk) begin : axi_monitor
    int latency;
    if (cycle < 4)
      write_open = 1'b0;
    else if (!aresetn) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high while aresetn is low");
      write_open = 1'b0;
      read_open = 1'b0;
      bvalid_waiting = 1'b0;
      rvalid_waiting = 1'b0;
    end else if (!aresetn_last) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or valid high in the first aclk cycle after aresetn rises");
    end else begin

      // write channel
      if (s_axi_awready != s_axi_wready)
        fail("awready and wready differ");
      if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid))
        fail("awready high without awvalid and wvalid");
      if (s_axi_awready && write_open)
        fail("awready high while a write is open");
      if (bvalid_waiting && !(s_axi_bvalid && s_axi_bresp == bresp_waiting))
        fail("bvalid or bresp changed before bready");
      if (s_axi_bvalid && !write_open)
        fail("bvalid without an open write");
      if (write_open && !s_axi_bvalid) begin
        latency = int'(cycle - write_open_cycle);
        if (!write_committing && latency >= 2)
          fail($sformatf("bvalid not raised in the aclk cycle after the write to 0x%04h", write_open_address));
        if (write_committing && latency > response_bound(write_open_address))
          fail($sformatf("no response %0d clk cycles after the committing write to 0x%04h (bound %0d)",
                         latency, write_open_address, response_bound(write_open_address)));
      end
      if (write_open && s_axi_bvalid && !bvalid_waiting)
        response_cycle = cycle - 2;
      if (write_open && s_axi_bvalid && !bvalid_waiting && write_committing) begin
        latency = int'(cycle - write_open_cycle);
        if (is_kernel(write_open_address) && latency > worst_kernel_response)
          worst_kernel_response = latency;
        if (is_window(write_open_address) && latency > worst_window_response)
          worst_window_response = latency;
      end
      if (s_axi_bvalid && s_axi_bready)
        write_open = 1'b0;
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
        write_open = 1'b1;
        write_open_cycle = cycle;
        write_open_address = s_axi_awaddr;
        write_committing = is_committing(s_axi_awaddr);
        writes_accepted++;
      end
      bvalid_waiting = s_axi_bvalid && !s_axi_bready;
      bresp_waiting = s_axi_bresp;

      // read channel
      if (s_axi_arready && !s_axi_arvalid)
        fail("arready high without arvalid");
      if (s_axi_arready && read_open)
        fail("arready high while a read is open");
      if (rvalid_waiting && !(s_axi_rvalid && s_axi_rresp == rresp_waiting && s_axi_rdata == rdata_waiting))
        fail("rvalid, rresp or rdata changed before rready");
      if (s_axi_rvalid && !read_open)
        fail("rvalid without an open read");
      if (read_open && !s_axi_rvalid && cycle - read_open_cycle >= 2)
        fail("rvalid not raised in the aclk cycle after the read handshake");
      if (s_axi_rvalid && s_axi_rready)
        read_open = 1'b0;
      if (s_axi_arvalid && s_axi_arready) begin
        read_open = 1'b1;
        read_open_cycle = cycle;
        reads_accepted++;
      end
      rvalid_waiting = s_axi_rvalid && !s_axi_rready;
      rresp_waiting = s_axi_rresp;
      rdata_waiting = s_axi_rdata;
    end
    aresetn_last = aresetn;
  end

  bit axi_trace = 1'b0;

  always @(posedge aclk)
    if (axi_trace)
      $display("%0d aresetn %b aw %b/%b w %b/%b b %b/%b %0d ar %b/%b r %b/%b %0d 0x%08h", cycle, aresetn,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);

  // CORE RESET TIMING
  // The core sees rst_n two cycles after the pin. At a clk edge, bit k is
  // the pin k cycles before the cycle that the edge ends, so bit 2 marks a
  // cycle of the core reset and bit 3 the cycle before.
  logic [3:1] rst_n_low_before = '0;

  always @(posedge clk)
    rst_n_low_before <= {rst_n_low_before[2:1], !rst_n};

  // A beat taken while the pin is low, or in the cycle after, meets the core
  // reset before it can be used.
  function automatic bit beat_dropped();
    return !rst_n || rst_n_low_before[1];
  endfunction

  // RASTER DRIVER
  int raster_slot = 0;
  int raster_next = 0;          // beat on the port or next to go
  bit raster_on = 1'b0;
  bit raster_restart = 1'b0;
  int raster_restart_slot = 0;
  int raster_gap = 0;           // idle cycles before the next beat
  int raster_mode = RASTER_FULL;
  int raster_stall_percent = 0;
  int raster_stall_max = 0;
  int raster_burst_max = 1;
  int raster_burst_gap_max = 0;
  int raster_burst_left = 0;
  int raster_zone_gap = 0;      // idle cycles before every zone but the first
  int raster_row_hold = 0;      // idle cycles before the beat of columns 72 to 79
  longint raster_first_cycle = 0;
  int raster_dropped = 0;       // beats taken just ahead of a core reset

  function automatic int raster_pick_gap();
    int gap;
    gap = 0;
    case (raster_mode)
      RASTER_RANDOM:
        if (random_below(100) < raster_stall_percent)
          gap = random_range(1, raster_stall_max);
      RASTER_BURSTS: begin
        raster_burst_left--;
        if (raster_burst_left <= 0) begin
          gap = random_range(1, raster_burst_gap_max);
          raster_burst_left = random_range(1, raster_burst_max);
        end
      end
      default: gap = 0;
    endcase
    if (raster_zone_gap > 0 && raster_next % 800 == 0)
      gap = gap + raster_zone_gap;
    if (raster_row_hold > 0 && raster_next % 10 == 9)
      gap = gap + random_range(raster_row_hold, 2 * raster_row_hold);
    return gap;
  endfunction

  always @(posedge clk) begin : raster_driver
    bit handshake;
    bit taken;
    handshake = rin_valid && rin_ready;
    taken = handshake && !beat_dropped();
    if (handshake && !taken)
      raster_dropped++;
    if (taken) begin
      if (raster_first_cycle == 0)
        raster_first_cycle = cycle;
      raster_next++;
      raster_gap = raster_pick_gap();
    end
    if (raster_restart) begin
      raster_restart = 1'b0;
      raster_slot = raster_restart_slot;
      raster_next = 0;
      raster_gap = 0;
      raster_burst_left = 0;
      raster_first_cycle = 0;
      raster_on = 1'b1;
      rin_valid <= 1'b1;
      rin_data <= raster_image[raster_slot * RASTER_SLOT];
    end else if (!(rin_valid && !taken)) begin
      if (raster_on && raster_gap == 0 && raster_next < 800 * case_zones[raster_slot]) begin
        rin_valid <= 1'b1;
        rin_data <= raster_image[raster_slot * RASTER_SLOT + raster_next];
      end else begin
        rin_valid <= 1'b0;
        if (raster_gap > 0)
          raster_gap--;
      end
    end
  end

  // INTENSITY SCOREBOARD AND CORE PORT RULES
  int score_slot = 0;
  int score_next = 0;           // next expected beat of the case
  int score_zone = 0;           // zone of that beat
  bit score_restart = 1'b0;
  int score_restart_slot = 0;
  int zones_pushed = 0;         // descriptors of the current stream accepted by the port
  longint zone_done_cycle [MAX_ZONES];
  longint core_release_cycle = 0;  // edge that ends the first cycle after the core reset
  bit core_reset_seen = 1'b0;      // the first core reset cycle has been sampled
  bit rin_ready_after_reset = 1'b0;
  bit hold_pending = 1'b0;
  logic [63:0] hold_data = '0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_low_max = 0;
  int ready_high_max = 0;
  int ready_run = 0;
  bit ready_state = 1'b1;
  int ready_stop_beat = -1;     // iout_ready stays low while this beat is the next

  function automatic int stream_beats();
    return zone_first[score_slot][case_zones[score_slot]];
  endfunction

  function automatic int beat_in_zone();
    return score_next - zone_first[score_slot][score_zone];
  endfunction

  function automatic int zone_beats(input int zone);
    return zone_first[score_slot][zone + 1] - zone_first[score_slot][zone];
  endfunction

  task automatic take_beat();
    logic [63:0] wanted;
    int index;
    int row_beats;
    if (score_next >= stream_beats())
      fail($sformatf("intensity beat 0x%016h after the last expected beat", iout_data));
    if (score_zone >= zones_pushed)
      fail($sformatf("intensity beat of zone %0d before its descriptor was pushed", score_zone));
    wanted = expect_image[score_slot * EXPECT_SLOT + score_next];
    if (iout_data != wanted) begin
      index = beat_in_zone();
      row_beats = zone_beats(score_zone) / 80;
      fail($sformatf("zone %0d row %0d pixels %0d to %0d: got 0x%016h, expected 0x%016h",
                     score_zone, index / row_beats, 4 * (index % row_beats), 4 * (index % row_beats) + 3,
                     iout_data, wanted));
    end
    score_next++;
    if (score_next == zone_first[score_slot][score_zone + 1]) begin
      zone_done_cycle[score_zone] = cycle;
      score_zone++;
    end
  endtask

  function automatic bit ready_pick();
    case (ready_mode)
      READY_RANDOM:
        return random_below(100) < ready_percent;
      READY_LONG_LOW: begin
        if (ready_run <= 0) begin
          ready_state = !ready_state;
          ready_run = ready_state ? random_range(1, ready_high_max) : random_range(1, ready_low_max);
        end
        ready_run--;
        return ready_state;
      end
      READY_LOW:
        return 1'b0;
      default:
        return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : intensity_monitor

    // reset rules
    // Nothing is judged before the first core reset cycle, because a netlist
    // starts from random values and there is no stream yet. After that, both
    // ports may stay open in the two cycles after the pin falls, and a beat
    // sent on the intensity port then still belongs to the old stream.
    core_reset_seen = core_reset_seen || rst_n_low_before[2];
    if (!core_reset_seen)
      hold_pending = 1'b0;
    else if (rst_n_low_before[2]) begin
      if (rin_ready)
        fail("rin_ready high while the core is in reset");
      if (iout_valid)
        fail("iout_valid high while the core is in reset");
    end else if (rst_n_low_before[3]) begin
      core_release_cycle = cycle;
      rin_ready_after_reset = 1'b0;
      if (rin_ready)
        fail("rin_ready high in the first cycle after the core reset");
      if (iout_valid)
        fail("iout_valid high in the first cycle after the core reset");
    end else if (cycle <= core_release_cycle + 2) begin
      rin_ready_after_reset = rin_ready_after_reset || rin_ready;
      if (cycle == core_release_cycle + 2 && !rin_ready_after_reset)
        fail("rin_ready not raised within two cycles after the first cycle out of the core reset");
    end

    // held beat
    if (hold_pending && !rst_n_low_before[2] && !(iout_valid && iout_data == hold_data))
      fail("iout_valid or iout_data changed while iout_ready was low");
    hold_pending = iout_valid && !iout_ready;
    hold_data = iout_data;

    // transfer
    if (core_reset_seen && iout_valid && iout_ready)
      take_beat();
    if (score_restart && rst_n_low_before[2]) begin
      score_restart = 1'b0;
      score_slot = score_restart_slot;
      score_next = 0;
      score_zone = 0;
      zones_pushed = 0;
    end

    iout_ready <= score_next == ready_stop_beat ? 1'b0 : ready_pick();
  end

  // WATCHDOG
  longint watchdog_cycles = 200000;

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run longer than %0d clk cycles (raster beat %0d, intensity beat %0d)",
                     watchdog_cycles, raster_next, score_next));

  // REGISTER ACCESS
  task automatic read_status(output logic [31:0] status);
    int zone_at_request;
    int beat_at_request;
    zone_at_request = score_zone;
    beat_at_request = beat_in_zone();
    read_expect(ADDR_STATUS, OKAY, status);
    if (status[31:10] != 0 || status[7:4] != 0)
      fail($sformatf("STATUS 0x%08h has unlisted bits set", status));
    if (status[3:0] > 8)
      fail($sformatf("STATUS shows %0d descriptors", status[3:0]));
    if (score_zone == zone_at_request && score_next < stream_beats() && beat_at_request >= 64
        && beat_in_zone() <= zone_beats(score_zone) - 64 && !status[8])
      fail($sformatf("STATUS shows no zone in progress in the middle of zone %0d", score_zone));
  endtask

  // ZONES counts a zone once its last beat is taken and the held results of its row 79 are
  // added, which is up to about 16 cycles later without backpressure and can be more with it.
  // The count then crosses into aclk. So a read may miss a zone whose last beat was taken less
  // than ZONES_LAG cycles before.
  localparam int ZONES_LAG = 64;
  longint zones_lag_seen = 0;   // latest read that missed a sent zone, from its last beat

  task automatic read_zones(output int zones);
    logic [31:0] data;
    int low;
    low = score_zone;
    if (low > 0 && zone_done_cycle[low - 1] + ZONES_LAG > cycle)
      low--;
    read_expect(ADDR_ZONES, OKAY, data);
    if (data[31:16] != 0)
      fail($sformatf("ZONES 0x%08h has unlisted bits set", data));
    if (data < 32'(low) || data > 32'(score_zone))
      fail($sformatf("ZONES reads %0d, %0d zones have been sent", data, score_zone));
    zones = int'(data);
    if (zones < score_zone && read_handshake_cycle - zone_done_cycle[zones] > zones_lag_seen)
      zones_lag_seen = read_handshake_cycle - zone_done_cycle[zones];
  endtask

  function automatic logic [15:0] expected_clipped(input int zones);
    return zones == 0 ? 16'h0 : clipped_image[score_slot * MAX_ZONES + zones - 1][15:0];
  endfunction

  // When both reads of ZONES agree, CLIPPED holds the totals of exactly those zones.
  int pairs_checked = 0;
  bit pair_seen [MAX_ZONES + 1];

  task automatic check_clipped(output int zones, output bit agreed);
    int first_zones;
    int second_zones;
    logic [31:0] clipped;
    read_zones(first_zones);
    read_expect(ADDR_CLIPPED | 16'(random_below(4)), OKAY, clipped);
    read_zones(second_zones);
    if (clipped[31:16] != 0)
      fail($sformatf("CLIPPED 0x%08h has unlisted bits set", clipped));
    if (second_zones < first_zones)
      fail($sformatf("ZONES read %0d, then %0d", first_zones, second_zones));
    zones = second_zones;
    agreed = second_zones == first_zones;
    if (agreed) begin
      if (clipped[15:0] != expected_clipped(first_zones))
        fail($sformatf("CLIPPED reads %0d after %0d zones, expected %0d", clipped, first_zones,
                       expected_clipped(first_zones)));
      pairs_checked++;
      pair_seen[first_zones] = 1'b1;
    end
  endtask

  task automatic check_clipped_once();
    int zones;
    bit agreed;
    check_clipped(zones, agreed);
  endtask

  // Triples read through a stream, a random gap apart, until watch_on falls.
  // The gap is at least two aclk cycles, so that a read waiting in another
  // task gets the channel.
  bit watch_on = 1'b0;
  bit watch_running = 1'b0;
  int watch_gap_max = 40;

  task automatic watch_registers();
    while (watch_on) begin
      check_clipped_once();
      repeat (4 + random_below(watch_gap_max + 1)) @(posedge clk);
    end
    watch_running = 1'b0;
  endtask

  task automatic start_watch();
    for (int zones = 0; zones <= MAX_ZONES; zones++)
      pair_seen[zones] = 1'b0;
    watch_on = 1'b1;
    watch_running = 1'b1;
    fork
      watch_registers();
    join_none
  endtask

  task automatic stop_watch();
    watch_on = 1'b0;
    while (watch_running)
      @(posedge clk);
  endtask

  // Every count from 0 to the given number of zones was read in an agreeing pair.
  task automatic expect_pairs(input int zones);
    for (int count = 0; count <= zones; count++)
      if (!pair_seen[count])
        fail($sformatf("no agreeing ZONES and CLIPPED read while ZONES was %0d", count));
  endtask

  task automatic report_pairs();
    $display("%0d agreeing ZONES, CLIPPED, ZONES reads; ZONES seen behind a last beat by up to %0d clk cycles",
             pairs_checked, zones_lag_seen);
  endtask

  task automatic check_id();
    logic [31:0] id;
    logic [31:0] again;
    read_expect(ADDR_ID, OKAY, id);
    if (id[31:12] != 20'h4F4C0 || id[7:0] != 8'h02 || id[11:8] < 4 || id[11:8] > 6)
      fail($sformatf("ID reads 0x%08h", id));
    taps = int'(id[11:8]);
    read_expect(ADDR_ID | 16'h0003, OKAY, again);
    if (again != id)
      fail($sformatf("ID at 0x0003 reads 0x%08h, at 0x0000 0x%08h", again, id));
    $display("ID 0x%08h, TAPS %0d", id, taps);
  endtask

  // MEMORY LOADS
  bit kernel_loaded [SLOTS][32];
  bit window_loaded [SLOTS][3];

  // With strobes on, lanes go in two halves with junk in the masked bytes,
  // and lane 7, which holds no field, commits with no byte strobed.
  task automatic load_kernel_word(input int slot, input int word, input bit strobes);
    logic [255:0] data;
    logic [15:0] address;
    logic [31:0] lane_data;
    logic [31:0] junk;
    data = kernel_image[slot * 256 + word];
    for (int lane = 0; lane < 8; lane++) begin
      address = ADDR_KERNEL + 16'(word * 32 + lane * 4);
      lane_data = data[32 * lane +: 32];
      junk = 32'(random_below(32'h7FFF_FFFF)) ^ 32'hA5C3_0F96;
      if (strobes && lane == 4 && random_below(4) == 0)
        write_expect(16'h4800 + 16'(4 * random_below(1024)), junk, 4'hF, DECERR);
      if (strobes && lane == 7)
        write_expect(address, junk, 4'b0000, OKAY);
      else if (strobes && random_below(3) == 0) begin
        write_expect(address, {junk[31:16], lane_data[15:0]}, 4'b0011, OKAY);
        write_expect(address, {lane_data[31:16], junk[15:0]}, 4'b1100, OKAY);
      end else
        write_expect(address, lane_data, 4'b1111, OKAY);
    end
  endtask

  task automatic load_window_word(input int slot, input int word, input logic [63:0] data);
    write_expect(ADDR_WINDOW + 16'(word * 8), data[31:0], 4'b1111, OKAY);
    write_expect(ADDR_WINDOW + 16'(word * 8 + 4), data[63:32], 4'b1111, OKAY);
  endtask

  task automatic load_sets(input int slot, input int first, input int last, input bit strobes);
    int set;
    for (int zone = first; zone <= last; zone++) begin
      set = zone_kernel_set(slot, zone);
      if (!kernel_loaded[slot][set]) begin
        for (int term = 0; term < 8; term++)
          load_kernel_word(slot, 8 * set + term, strobes);
        kernel_loaded[slot][set] = 1'b1;
      end
      set = zone_window_set(slot, zone);
      if (!window_loaded[slot][set]) begin
        for (int a = 0; a < 80; a++)
          load_window_word(slot, 80 * set + a, window_image[slot * 256 + 80 * set + a]);
        window_loaded[slot][set] = 1'b1;
      end
    end
  endtask

  // DESCRIPTORS
  task automatic push_zone(input int slot, input int zone, input logic [31:0] outside_bits);
    logic [31:0] status;
    int response;
    forever begin
      read_status(status);
      if (status[3:0] < 8)
        break;
      repeat (100) @(posedge clk);
    end
    axi_write(ADDR_DESC, 32'(zone_desc(slot, zone)) | outside_bits, 4'hF, START_ANY, response);
    if (response != OKAY)
      fail($sformatf("descriptor of zone %0d: %s", zone, response_name(response)));
    zones_pushed++;
  endtask

  task automatic push_zones(input int slot, input int first, input int last);
    for (int zone = first; zone <= last; zone++)
      push_zone(slot, zone, 32'h0);
  endtask

  task automatic push_zone_after_reset(input int slot, input int zone, input int start = START_ANY);
    write_after_reset(ADDR_DESC, 32'(zone_desc(slot, zone)), start);
    zones_pushed++;
  endtask

  // STREAM CONTROL
  // Requests are placed between clk edges, so the driver and the scoreboard
  // take them at the next edge after that edge's transfer.
  task automatic select_stream(input int slot);
    @(negedge clk);
    score_slot = slot;
    score_next = 0;
    score_zone = 0;
    zones_pushed = 0;
  endtask

  task automatic start_raster(input int slot);
    @(negedge clk);
    raster_restart_slot = slot;
    raster_restart = 1'b1;
  endtask

  task automatic wait_stream_done();
    while (score_next < stream_beats())
      @(posedge clk);
  endtask

  // Checks at the end of a stream: nothing more comes out, the queue is
  // empty and no zone runs.
  task automatic finish_stream(input int zones);
    logic [31:0] status;
    logic [31:0] count;
    wait_stream_done();
    repeat (600) @(posedge clk);
    read_status(status);
    if (status[3:0] != 0 || status[8] || status[9])
      fail($sformatf("STATUS 0x%08h after the last zone, expected an empty queue and no zone running", status));
    read_expect(ADDR_ZONES, OKAY, count);
    if (count != 32'(zones))
      fail($sformatf("ZONES reads %0d after %0d zones", count, zones));
    read_expect(ADDR_CLIPPED, OKAY, count);
    if (count != 32'(expected_clipped(zones)))
      fail($sformatf("CLIPPED reads %0d after %0d zones, expected %0d", count, zones, expected_clipped(zones)));
  endtask

  task automatic report_responses();
    $display("worst committing write response: kernel %0d, window %0d clk cycles (bounds %0d, %0d)",
             worst_kernel_response, worst_window_response, response_bound(ADDR_KERNEL), response_bound(ADDR_WINDOW));
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (16) @(posedge clk);
    start_at(START_ACLK);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // Releases rst_n and returns just after the clk edge that ends the core
  // reset, so that whatever is driven then is seen in the first cycle after it.
  task automatic release_core_reset();
    rst_n = 1'b1;
    repeat (2) after_edge();
  endtask

  // Hold rst_n low from the next clk edge of the given phase for a number
  // of clk cycles. The new raster stream starts at the edge before the pin
  // falls, so its first beats can be taken and dropped while the port is
  // still open, and are offered through the reset and in the first cycle
  // after it. The scoreboard moves to the new stream once the core is in
  // reset.
  task automatic pulse_core_reset(input int start, input int cycles, input int slot);
    before_edge(start);
    score_restart_slot = slot;
    score_restart = 1'b1;
    raster_restart_slot = slot;
    raster_restart = 1'b1;
    after_edge();
    rst_n = 1'b0;
    repeat (cycles) after_edge();
    release_core_reset();
  endtask

  // One cycle of rst_n in a cycle in which rin_ready is already high, as
  // seen before the pin falls. The restarted stream offers its first beat
  // from the cycle after the restart, and rin_ready is low until the pin
  // falls, so no beat of it is taken ahead of the pin. The port must stay
  // open in that cycle.
  task automatic pulse_core_reset_open(input int slot);
    before_edge(START_ANY);
    score_restart_slot = slot;
    score_restart = 1'b1;
    raster_restart_slot = slot;
    raster_restart = 1'b1;
    after_edge();
    while (!rin_ready)
      after_edge();
    rst_n = 1'b0;
    @(negedge clk);
    if (!rin_ready)
      fail("rin_ready fell with rst_n, ahead of the core reset");
    after_edge();
    release_core_reset();
  endtask

  // Moves to just after the clk edge with the given index.
  task automatic after_cycle(input longint wanted);
    if (cycle >= wanted)
      fail($sformatf("clk edge %0d had passed when it was wanted", wanted));
    while (cycle < wanted)
      after_edge();
  endtask

  // Holds rst_n low on the given clk edges alone, with the streams restarted
  // as in pulse_core_reset.
  task automatic pulse_core_reset_at(input longint first_low, input int cycles, input int slot);
    after_cycle(first_low - 2);
    score_restart_slot = slot;
    score_restart = 1'b1;
    raster_restart_slot = slot;
    raster_restart = 1'b1;
    after_edge();
    rst_n = 1'b0;
    repeat (cycles) after_edge();
    release_core_reset();
  endtask

  // TIMED MEMORY WRITES
  // With the raster at full rate and iout_ready high, rows follow each other
  // every 79 + TAPS cycles and the engine reads the window RAM in 81 slots of
  // each, leaving the free slots of a row together. The response to a commit
  // in a running zone marks them to within the crossing, so a commit can be
  // placed to reach the core just after them and wait there about a row.
  longint free_slots = 0;       // response edge of a commit written in the free slots
  int cut_response = DROPPED;   // response of the write that a placed commit starts

  task automatic mark_free_slots(input int word, input logic [63:0] data);
    write_expect(ADDR_WINDOW + 16'(word * 8), data[31:0], 4'hF, OKAY);
    write_expect(ADDR_WINDOW + 16'(word * 8 + 4), data[63:32], 4'hF, OKAY);
    free_slots = response_cycle;
  endtask

  // Starts the committing half of a window word for a handshake about 8
  // cycles after the marked free slots of some row, and returns the
  // handshake and the earliest clk edge at which the next row's free slots
  // can begin. Those lie at most 12 cycles before the edge that marks them.
  task automatic place_commit(input int word, input logic [31:0] data, output longint handshake,
                              output longint next_free);
    longint target;
    target = free_slots + 8;
    while (target < cycle + 6)
      target += 79 + taps;
    after_cycle(target - 3);
    cut_response = DROPPED;
    fork
      axi_write(ADDR_WINDOW + 16'(word * 8 + 4), data, 4'hF, START_NOW, cut_response);
    join_none
    wait_write_handshake(handshake);
    if (handshake > target + 8)
      fail($sformatf("commit placed for clk edge %0d was taken on edge %0d", target, handshake));
    next_free = target - 8 + 79 + taps - 12;
  endtask

  // Returns just after the aclk edge of the next write handshake.
  task automatic wait_write_handshake(output longint handshake);
    bit seen;
    do begin
      before_edge(START_ACLK);
      seen = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready && aresetn;
      after_edge();
    end while (!seen);
    handshake = cycle;
  endtask

  task automatic write_kernel_word(input int word, input logic [255:0] data);
    for (int lane = 0; lane < 8; lane++)
      write_expect(ADDR_KERNEL + 16'(word * 32 + lane * 4), data[32 * lane +: 32], 4'hF, OKAY);
  endtask

  // A core-side access taken in the first aclk cycle that starts after the
  // core reset may still be refused, and from the next one on it is served.
  // aclk rises on odd clk edges.
  function automatic bit refusal_allowed(input longint handshake);
    longint first_aclk_edge;
    first_aclk_edge = core_release_cycle % 2 == 1 ? core_release_cycle + 2 : core_release_cycle + 1;
    return handshake <= first_aclk_edge;
  endfunction

  // The release edge is read after the write, since the task can start
  // before the monitor has seen the core reset end.
  task automatic write_after_reset(input logic [15:0] address, input logic [31:0] data,
                                   input int start = START_ANY);
    int response;
    forever begin
      axi_write(address, data, 4'hF, start, response);
      if (response == OKAY)
        break;
      if (response != SLVERR || !refusal_allowed(write_handshake_cycle))
        fail($sformatf("write of 0x%08h to 0x%04h after the core reset, handshake on clk edge %0d: %s", data,
                       address, write_handshake_cycle, response_name(response)));
      start = START_ANY;
    end
  endtask

  // ZONES read at once after the core reset, either refused or reading 0
  task automatic read_zones_after_reset();
    int response;
    logic [31:0] data;
    axi_read(ADDR_ZONES, START_NOW, response, data);
    if (!(response == OKAY || response == SLVERR && refusal_allowed(read_handshake_cycle)) || data != 0)
      fail($sformatf("ZONES read in the first cycle after the core reset, handshake on clk edge %0d: %s, 0x%08h",
                     read_handshake_cycle, response_name(response), data));
  endtask

  // CLIPPED read at once after the core reset, either refused or reading 0
  task automatic read_clipped_after_reset();
    int response;
    logic [31:0] data;
    axi_read(ADDR_CLIPPED, START_NOW, response, data);
    if (!(response == OKAY || response == SLVERR && refusal_allowed(read_handshake_cycle)) || data != 0)
      fail($sformatf("CLIPPED read in the first cycle after the core reset, handshake on clk edge %0d: %s, 0x%08h",
                     read_handshake_cycle, response_name(response), data));
  endtask

  // RUN: STREAM CASES
  // workload: DR-1 (a new kernel set and weight every zone, back to back),
  // DR-2 (strips of one zone within the bound), DR-6 (strips of several
  // zones), DR-8 (raster at full rate).
  // stalls: DR-8 (raster bursts and stalls). backpressure: DR-2 (long
  // iout_ready low, no beat lost or repeated). saturate: every bound of the
  // arithmetic.
  task automatic run_stream_case(input string name, input bit figure);
    int zones;
    int worst;
    int took;
    load_case(0, name);
    zones = case_zones[0];
    load_sets(0, 0, zones - 1, 1'b0);
    select_stream(0);
    fork
      push_zones(0, 0, zones - 1);
    join_none
    while (zones_pushed < (zones < 8 ? zones : 8))
      @(posedge clk);
    start_raster(0);
    start_watch();
    wait_stream_done();
    stop_watch();
    if (figure) begin
      worst = 0;
      for (int zone = 0; zone < zones; zone++) begin
        took = int'(zone_done_cycle[zone] - (zone == 0 ? raster_first_cycle : zone_done_cycle[zone - 1]));
        $display("zone %0d (descriptor 0x%03h): %0d cycles", zone, zone_desc(0, zone), took);
        if (took > worst)
          worst = took;
      end
      $display("FIGURE zone_cycles %0d", worst);
      if (worst > 7000)
        fail($sformatf("a zone took %0d cycles, over 7000", worst));
    end
    finish_stream(zones);
    report_pairs();
  endtask

  // RUN: AXI
  // DR-3 (transfers and descriptor pops on both clk phases, one BVALID per
  // write), DR-5 (window writes while zones run, response bound), DR-14
  // (raster waiting before the first descriptor).
  bit writer_done = 1'b0;

  task automatic axi_error_writes();
    write_expect(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(ADDR_STATUS, 32'h0000_0000, 4'hF, SLVERR);
    write_expect(ADDR_ZONES, 32'h0000_0001, 4'hF, SLVERR);
    write_expect(ADDR_CLIPPED, 32'h0000_FFFF, 4'hF, SLVERR);
    write_expect(ADDR_DESC, 32'h0000_0060, 4'hF, SLVERR);
    write_expect(ADDR_DESC | 16'h0002, 32'h0000_037F, 4'hF, SLVERR);
    write_expect(16'h0014, 32'h1234_5678, 4'hF, DECERR);
    write_expect(16'h0018, 32'h1234_5678, 4'hF, DECERR);
    write_expect(16'h001C, 32'h1234_5678, 4'hF, DECERR);
    write_expect(16'h1FFC, 32'h1234_5678, 4'hF, DECERR);
    write_expect(16'h4800, 32'h1234_5678, 4'hF, DECERR);
    write_expect(16'hFFFC, 32'h1234_5678, 4'hF, DECERR);
  endtask

  task automatic axi_random_read();
    logic [31:0] data;
    logic [31:0] status;
    case (random_below(9))
      0: begin
        read_expect(ADDR_ID | 16'(random_below(4)), OKAY, data);
        if (data[31:12] != 20'h4F4C0 || data[11:8] != 4'(taps) || data[7:0] != 8'h02)
          fail($sformatf("ID reads 0x%08h", data));
      end
      1: read_status(status);
      2: begin
        read_expect(ADDR_DESC | 16'(random_below(4)), OKAY, data);
        if (data != 0)
          fail($sformatf("DESC reads 0x%08h", data));
      end
      3: check_clipped_once();
      4: read_expect(ADDR_KERNEL + 16'(4 * random_below(2048)), SLVERR, data);
      5: read_expect(ADDR_WINDOW + 16'(4 * random_below(512)), SLVERR, data);
      6: read_expect(16'h0014 + 16'(4 * random_below(2043)), DECERR, data);
      7: read_expect(16'h4800 + 16'(4 * random_below(11776)), DECERR, data);
      default: read_status(status);
    endcase
  endtask

  task automatic run_axi(input int seed);
    logic [31:0] status;
    int response;
    int pushed;
    load_case(0, "late");
    if (zone_window_set(0, 0) == zone_window_set(0, 2) || zone_window_set(0, 1) == zone_window_set(0, 2))
      fail("case late: zones 0 and 1 use the window set of zone 2");
    bready_delay_max = 2;
    rready_delay_max = 2;
    raster_mode = RASTER_RANDOM;
    raster_stall_percent = 5;
    raster_stall_max = 3;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    load_sets(0, 0, 1, 1'b1);

    // raster first, descriptors later, with an odd or even offset
    select_stream(0);
    repeat (seed % 2) @(posedge clk);
    start_raster(0);
    repeat (400) @(posedge clk);
    push_zone(0, 0, 32'h0);
    push_zone(0, 1, 32'hFFFF_FC80);

    writer_done = 1'b0;
    fork
      begin
        while (score_next < 16)
          @(posedge clk);
        axi_error_writes();
        load_sets(0, 2, 3, 1'b1);
        $display("sets of zones 2 and 3 loaded during zone %0d", score_zone);
        if (score_zone >= 2)
          fail("the loads for zones 2 and 3 did not end while zones 0 and 1 ran");
        axi_error_writes();
        push_zones(0, 2, 3);
        writer_done = 1'b1;
      end
      begin
        while (!writer_done) begin
          axi_random_read();
          repeat (random_below(20)) @(posedge clk);
        end
      end
    join
    while (score_next < stream_beats()) begin
      axi_random_read();
      repeat (random_below(200)) @(posedge clk);
    end
    finish_stream(4);
    report_responses();
    report_pairs();

    // a full queue refuses a push; no raster follows, so at most one more
    // descriptor leaves the queue
    pushed = 0;
    forever begin
      axi_write(ADDR_DESC, 32'h0000_0300, 4'hF, START_ANY, response);
      if (response == SLVERR)
        break;
      if (response != OKAY || pushed >= 10)
        fail($sformatf("descriptor push %0d into a filling queue: %s", pushed, response_name(response)));
      pushed++;
    end
    read_status(status);
    if (pushed < 8 || status[3:0] != 8)
      fail($sformatf("queue refused push %0d with STATUS 0x%08h", pushed + 1, status));
    write_expect(ADDR_DESC, 32'h0000_0300, 4'hF, SLVERR);
    read_status(status);
    if (status[3:0] != 8)
      fail($sformatf("STATUS 0x%08h after a refused push", status));
  endtask

  // RUN: CORE RESET
  // DR-13: one clk cycle of rst_n while a window write waits in the core for
  // its slot, with the core reset on each of the four clk edges of two aclk
  // cycles (both clk phases and both values of the aclk toggle), then once
  // during a kernel write; each ends with a response, and the commit that
  // follows each is written (reset_b uses those words). DR-11: raster held
  // before columns 72 to 79 in the first zone after a one-cycle rst_n, with
  // a ZONES read and a descriptor push in the first cycle after the core
  // reset. Then a long rst_n that meets a waiting intensity beat, output
  // stalls in the first zone after it, and a one-cycle rst_n while the line
  // buffers fill, whose first beat is taken ahead of the core reset and
  // dropped. DR-12: many descriptors used, then no zone without a new
  // descriptor after rst_n. DR-7: first zone after each reset bit-exact.
  task automatic run_reset_core();
    int word;
    int write_response;
    int following [5];
    int dropped;
    longint handshake;
    longint next_free;
    longint reset_edge;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [63:0] junk;
    load_case(0, "reset_a");
    load_case(1, "reset_b");
    load_sets(0, 0, case_zones[0] - 1, 1'b0);
    load_sets(1, 0, case_zones[1] - 1, 1'b1);

    // words that the commits after the cuts must write, wrong until then
    for (int cut = 0; cut < 4; cut++) begin
      following[cut] = 80 * zone_window_set(1, 0) + 10 + 7 * cut;
      load_window_word(1, following[cut], ~window_image[256 + following[cut]]);
    end
    following[4] = 8 * zone_kernel_set(1, 0) + 3;
    write_kernel_word(following[4], ~kernel_image[256 + following[4]]);

    select_stream(0);
    push_zones(0, 0, case_zones[0] - 1);
    start_raster(0);

    for (int cut = 0; cut < 5; cut++) begin
      while (score_next < 200)
        @(posedge clk);
      if (cut < 4) begin
        word = 80 * zone_window_set(0, 0) + 60;
        mark_free_slots(word, window_image[word]);
        word = 80 * zone_window_set(0, 0) + 40 + cut;
        write_expect(ADDR_WINDOW + 16'(word * 8), window_image[word][31:0], 4'hF, OKAY);
        place_commit(word, window_image[word][63:32], handshake, next_free);
        reset_edge = handshake + 20;
        while (reset_edge % 4 != cut)
          reset_edge++;
        if (reset_edge + 2 > next_free - 10)
          fail("no room for the core reset before the next free slots");
        pulse_core_reset_at(reset_edge, 1, 0);
        while (write_busy)
          @(posedge clk);
        if (cut_response != SLVERR || response_cycle < reset_edge + 2)
          fail($sformatf("window write waiting in the core, core reset on clk edge %0d: %s on edge %0d",
                         reset_edge + 2, response_name(cut_response), response_cycle));
        $display("window write waiting in the core: core reset on clk edge %0d (%0d mod 4), SLVERR on edge %0d",
                 reset_edge + 2, (reset_edge + 2) % 4, response_cycle);
        word = following[cut];
        write_expect(ADDR_WINDOW + 16'(word * 8), window_image[256 + word][31:0], 4'hF, OKAY);
        write_after_reset(ADDR_WINDOW + 16'(word * 8 + 4), window_image[256 + word][63:32]);
      end else begin
        word = 8 * zone_kernel_set(0, 0) + 5;
        for (int lane = 0; lane < 7; lane++)
          write_expect(ADDR_KERNEL + 16'(word * 32 + lane * 4), kernel_image[word][32 * lane +: 32], 4'hF, OKAY);
        cut_response = DROPPED;
        fork
          axi_write(ADDR_KERNEL + 16'(word * 32 + 28), kernel_image[word][255:224], 4'hF, START_ANY, cut_response);
        join_none
        wait_write_handshake(handshake);
        pulse_core_reset_at(handshake + 3, 1, 0);
        while (write_busy)
          @(posedge clk);
        if (cut_response != OKAY && cut_response != SLVERR)
          fail($sformatf("kernel write cut by rst_n: %s", response_name(cut_response)));
        $display("kernel write met rst_n on clk edge %0d and ended with %s", handshake + 3,
                 response_name(cut_response));
        word = following[cut];
        for (int lane = 0; lane < 7; lane++)
          write_expect(ADDR_KERNEL + 16'(word * 32 + lane * 4), kernel_image[256 + word][32 * lane +: 32], 4'hF,
                       OKAY);
        write_after_reset(ADDR_KERNEL + 16'(word * 32 + 28), kernel_image[256 + word][255:224]);
      end
      push_zone_after_reset(0, 0);
      for (int zone = 1; zone < case_zones[0]; zone++)
        push_zone(0, zone, 32'h0);
    end

    // raster held before columns 72 to 79 in the first zone after rst_n
    while (score_next < 300)
      @(posedge clk);
    raster_mode = RASTER_RANDOM;
    raster_stall_percent = 3;
    raster_stall_max = 5;
    raster_row_hold = 8;
    // The core reset then ends at an aclk edge, so an access made at once
    // is served unless it is taken in the aclk cycle that follows that edge.
    pulse_core_reset(START_MID, 1, 0);
    fork
      read_zones_after_reset();
    join_none
    push_zone_after_reset(0, 0, START_NOW);
    for (int zone = 1; zone < case_zones[0]; zone++)
      push_zone(0, zone, 32'h0);

    // rst_n for many cycles in zone 1, with an intensity beat waiting
    while (score_next < zone_first[0][1] + 500)
      @(posedge clk);
    raster_row_hold = 0;
    ready_mode = READY_LOW;
    do
      @(negedge clk);
    while (!(iout_valid && !iout_ready));
    fork
      pulse_core_reset(START_ANY, random_range(40, 80), 1);
      begin
        repeat (12) @(posedge clk);
        read_expect(ADDR_STATUS, OKAY, read_data);
        if (!read_data[9])
          fail($sformatf("STATUS 0x%08h while rst_n is low", read_data));
        read_expect(ADDR_ZONES, SLVERR, read_data);
        if (rst_n)
          fail("refused reads outlasted the reset");
      end
      begin
        repeat (12) @(posedge clk);
        write_expect(ADDR_DESC, 32'(zone_desc(1, 0)), 4'hF, SLVERR);
        if (rst_n)
          fail("refused write outlasted the reset");
      end
    join
    ready_mode = READY_HIGH;
    repeat (20) @(posedge clk);
    read_expect(ADDR_STATUS, OKAY, data);
    if (data[3:0] != 0)
      fail($sformatf("STATUS 0x%08h after rst_n, expected an empty queue", data));

    // reset_b raster waits with no descriptor
    repeat (1500) @(posedge clk);
    read_status(data);
    if (data[3:0] != 0 || data[8])
      fail($sformatf("STATUS 0x%08h with raster and no descriptor after rst_n", data));

    // reset with no traffic: core-side writes are refused and write nothing
    word = 256 + 80 * zone_window_set(1, 0) + 21;
    junk = ~window_image[word];
    fork
      pulse_core_reset(START_ANY, random_range(70, 90), 1);
      begin
        repeat (10) @(posedge clk);
        write_expect(ADDR_WINDOW + 16'((word - 256) * 8), junk[31:0], 4'hF, OKAY);
        write_expect(ADDR_WINDOW + 16'((word - 256) * 8 + 4), junk[63:32], 4'hF, SLVERR);
        write_expect(ADDR_KERNEL + 16'(8 * zone_kernel_set(1, 0) * 32 + 28), 32'h0, 4'h0, SLVERR);
        write_expect(ADDR_DESC, 32'(zone_desc(1, 0)), 4'hF, SLVERR);
        if (rst_n)
          fail("refused writes outlasted the reset");
      end
    join

    // accesses in the first cycle after the reset
    fork
      read_zones_after_reset();
      begin
        axi_write(ADDR_WINDOW + 16'((word - 256) * 8), window_image[word][31:0], 4'hF, START_NOW, write_response);
        if (write_response != OKAY)
          fail($sformatf("staging write in the first cycle after the core reset: %s",
                         response_name(write_response)));
      end
    join

    // One cycle of rst_n while the line buffers fill, in a cycle in which
    // rin_ready is high. The port stays open until the core reset, so the
    // first beat is taken and dropped.
    while (raster_next < 10)
      @(posedge clk);
    dropped = raster_dropped;
    pulse_core_reset_open(1);
    if (raster_dropped == dropped)
      fail("no raster beat taken in the two cycles after rst_n fell with rin_ready high");

    // output stalls that leave gaps anywhere in the rows of the first zone
    ready_mode = READY_LONG_LOW;
    ready_low_max = 60;
    ready_high_max = 40;
    push_zone_after_reset(1, 0, START_NOW);
    for (int zone = 1; zone < case_zones[1]; zone++)
      push_zone(1, zone, 32'h0);
    finish_stream(case_zones[1]);
    $display("%0d raster beats taken ahead of a core reset and dropped", raster_dropped);
    report_responses();
  endtask

  // RUN: AXI RESET
  // aresetn alone while zones run, four times, each while a window write
  // waits in the core: the write completes with no response, the commit
  // that follows at once is written before its OKAY, the queue empties on
  // both sides, and zone 0, which is running, finishes bit-exact while zone
  // 1, whose descriptor the feeder had taken, waits for a new one. DR-12:
  // read pointer moved on by rst_n first, and no zone without a new
  // descriptor after aresetn.
  task automatic run_reset_axi();
    int read_response;
    int held_response;
    int write_response;
    int queued;
    int taken;
    int cut_word [4];
    int following [4];
    longint handshake;
    longint next_free;
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] held_data;
    load_case(0, "late");
    if (zone_window_set(0, 0) == zone_window_set(0, 2) || zone_window_set(0, 1) == zone_window_set(0, 2))
      fail("case late: zones 0 and 1 use the window set of zone 2");
    load_sets(0, 0, case_zones[0] - 1, 1'b0);

    // Words of zones 2 and 3, wrong until written. An aresetn two or four
    // clk cycles after the handshake can meet the request before the core
    // takes it, so those cut words already hold their own value.
    for (int cut = 0; cut < 4; cut++) begin
      cut_word[cut] = 80 * zone_window_set(0, 2) + 30 + cut;
      following[cut] = 80 * zone_window_set(0, 2) + 50 + cut;
      if (cut >= 2)
        load_window_word(0, cut_word[cut], ~window_image[cut_word[cut]]);
      load_window_word(0, following[cut], ~window_image[following[cut]]);
    end

    // five descriptors dropped by rst_n move both queue pointers to 5
    for (int zone = 0; zone < 5; zone++)
      write_expect(ADDR_DESC, 32'(zone_desc(0, zone % 4)), 4'hF, OKAY);
    after_edge();
    rst_n = 1'b0;
    repeat (20) after_edge();
    release_core_reset();
    repeat (8) @(posedge clk);
    read_status(status);
    if (status[3:0] != 0)
      fail($sformatf("STATUS 0x%08h after rst_n dropped five descriptors", status));

    select_stream(0);
    push_zones(0, 0, case_zones[0] - 1);
    start_raster(0);

    // queue count, taken as steady when two reads agree
    while (score_next < 160)
      @(posedge clk);
    read_status(status);
    forever begin
      repeat (50) @(posedge clk);
      read_status(again);
      if (again[3:0] == status[3:0])
        break;
      status = again;
    end
    queued = int'(status[3:0]);
    taken = case_zones[0] - queued;
    $display("aresetn with %0d descriptors queued and %0d taken", queued, taken);
    if (taken < 1 || taken > 2)
      fail($sformatf("STATUS 0x%08h in zone 0", status));

    // Zone 0 is running at the first aresetn and zone 1 has not started, so
    // only zone 0 keeps its descriptor.
    taken = 1;

    for (int cut = 0; cut < 4; cut++) begin
      mark_free_slots(80 * zone_window_set(0, 0) + 70, window_image[80 * zone_window_set(0, 0) + 70]);
      write_expect(ADDR_WINDOW + 16'(cut_word[cut] * 8), window_image[cut_word[cut]][31:0], 4'hF, OKAY);
      if (cut == 0)
        fork
          axi_read(ADDR_ID, START_ANY, held_response, held_data, 1'b1);
        join_none
      place_commit(cut_word[cut], window_image[cut_word[cut]][63:32], handshake, next_free);

      // aresetn on the aclk edge 2, 4, 6 or 8 clk cycles after the handshake
      if (cut > 0)
        after_cycle(handshake + 2 * cut);
      aresetn = 1'b0;
      repeat (1 + cut % 3)
        start_at(START_ACLK);
      aresetn = 1'b1;
      zones_pushed = taken;
      @(negedge clk);
      if (write_busy || read_busy)
        fail("an AXI access outlasted aresetn");
      if (cut_response != DROPPED)
        fail($sformatf("window write cut by aresetn: %s", response_name(cut_response)));

      // accesses in the first cycle after the reset, then the commit
      fork
        begin
          axi_read(ADDR_STATUS, START_NOW, read_response, status);
          if (read_response != OKAY || status[3:0] != 0)
            fail($sformatf("STATUS read in the first cycle after aresetn: %s, 0x%08h",
                           response_name(read_response), status));
        end
        begin
          axi_write(ADDR_WINDOW + 16'(following[cut] * 8), window_image[following[cut]][31:0], 4'hF, START_NOW,
                    write_response);
          if (write_response != OKAY)
            fail($sformatf("write in the first cycle after aresetn: %s", response_name(write_response)));
        end
      join
      write_expect(ADDR_WINDOW + 16'(following[cut] * 8 + 4), window_image[following[cut]][63:32], 4'hF, OKAY);
      $display("aresetn %0d clk cycles after a window commit; the next commit answered on edge %0d",
               2 * cut + 2, response_cycle);
    end

    // raster with no descriptor once the taken zones are done
    while (score_zone < taken)
      @(posedge clk);
    repeat (1500) @(posedge clk);
    read_status(status);
    if (status[3:0] != 0 || status[8])
      fail($sformatf("STATUS 0x%08h with raster and no descriptor after aresetn", status));
    for (int zone = taken; zone < case_zones[0]; zone++)
      push_zone(0, zone, 32'h0);
    finish_stream(case_zones[0]);
    report_responses();
  endtask

  // RUN: AXI RESET AFTER A COMMIT
  // aresetn on the aclk edge 2 or 4 clk cycles after the handshake of a
  // committing write: with the engine idle, then during zone 0 while the
  // write waits for its slot. The core may or may not have taken the write by
  // then, so it carries the data that the RAM already holds. It gets no
  // response, and the next commit, made at once or after the cut write has
  // reached the RAM, is answered within the bound and written. Zone 1 reads
  // the words that those commits write.
  task automatic aresetn_after(input longint handshake, input int offset, input int edges);
    if (offset > 2)
      after_cycle(handshake + offset - 2);
    aresetn = 1'b0;
    repeat (edges)
      start_at(START_ACLK);
    aresetn = 1'b1;
    @(negedge clk);
    if (write_busy || read_busy)
      fail("an AXI access outlasted aresetn");
    if (cut_response != DROPPED)
      fail($sformatf("commit cut by aresetn %0d clk cycles after its handshake: %s", offset,
                     response_name(cut_response)));
  endtask

  task automatic run_reset_commit();
    int word;
    int following;
    int write_response;
    int window_set;
    int kernel_set;
    longint handshake;
    longint next_free;
    logic [31:0] status;
    logic [63:0] data;
    int offsets [4] = '{2, 2, 4, 2};
    int edges [4] = '{1, 3, 2, 1};
    bit at_once [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    load_case(0, "reset_b");
    window_set = zone_window_set(0, 1);
    kernel_set = zone_kernel_set(0, 1);
    if (zone_window_set(0, 0) == window_set || zone_kernel_set(0, 0) == kernel_set)
      fail("case reset_b: zones 0 and 1 share a set");
    load_sets(0, 0, 1, 1'b0);

    // words that the commits after the cuts write, wrong until then
    for (int cut = 0; cut < 5; cut++) begin
      word = 80 * window_set + 40 + cut;
      load_window_word(0, word, ~window_image[word]);
    end
    word = 8 * kernel_set + 6;
    write_kernel_word(word, ~kernel_image[word]);

    // window commits cut with the engine idle
    for (int cut = 0; cut < 4; cut++) begin
      word = 80 * window_set + 20 + cut;
      following = 80 * window_set + 40 + cut;
      data = window_image[word];
      write_expect(ADDR_WINDOW + 16'(word * 8), data[31:0], 4'hF, OKAY);
      cut_response = DROPPED;
      fork
        axi_write(ADDR_WINDOW + 16'(word * 8 + 4), data[63:32], 4'hF, START_ANY, cut_response);
      join_none
      wait_write_handshake(handshake);
      aresetn_after(handshake, offsets[cut], edges[cut]);
      data = window_image[following];
      if (at_once[cut]) begin
        axi_write(ADDR_WINDOW + 16'(following * 8), data[31:0], 4'hF, START_NOW, write_response);
        if (write_response != OKAY)
          fail($sformatf("write in the first cycle after aresetn: %s", response_name(write_response)));
      end else begin
        repeat (200) @(posedge clk);
        write_expect(ADDR_WINDOW + 16'(following * 8), data[31:0], 4'hF, OKAY);
      end
      write_expect(ADDR_WINDOW + 16'(following * 8 + 4), data[63:32], 4'hF, OKAY);
      $display("idle engine, aresetn %0d clk cycles after a window commit; the next commit answered on edge %0d",
               offsets[cut], response_cycle);
    end

    // kernel commit cut with the engine idle
    word = 8 * kernel_set + 2;
    following = 8 * kernel_set + 6;
    for (int lane = 0; lane < 7; lane++)
      write_expect(ADDR_KERNEL + 16'(word * 32 + lane * 4), kernel_image[word][32 * lane +: 32], 4'hF, OKAY);
    cut_response = DROPPED;
    fork
      axi_write(ADDR_KERNEL + 16'(word * 32 + 28), kernel_image[word][255:224], 4'hF, START_ANY, cut_response);
    join_none
    wait_write_handshake(handshake);
    aresetn_after(handshake, 2, 1);
    write_kernel_word(following, kernel_image[following]);
    $display("idle engine, aresetn 2 clk cycles after a kernel commit; the next commit answered on edge %0d",
             response_cycle);

    // window commit cut while it waits for its slot in zone 0
    select_stream(0);
    push_zone(0, 0, 32'h0);
    start_raster(0);
    while (score_next < 160)
      @(posedge clk);
    word = 80 * zone_window_set(0, 0) + 70;
    mark_free_slots(word, window_image[word]);
    word = 80 * window_set + 24;
    following = 80 * window_set + 44;
    data = window_image[word];
    write_expect(ADDR_WINDOW + 16'(word * 8), data[31:0], 4'hF, OKAY);
    place_commit(word, data[63:32], handshake, next_free);
    aresetn_after(handshake, 2, 1);
    read_status(status);
    if (status[3:0] != 0)
      fail($sformatf("STATUS 0x%08h after aresetn", status));
    after_cycle(next_free + 2 * (79 + taps));
    load_window_word(0, following, window_image[following]);
    $display("aresetn 2 clk cycles after a waiting window commit; the next commit answered on edge %0d",
             response_cycle);

    push_zone(0, 1, 32'h0);
    finish_stream(case_zones[0]);
    report_responses();
  endtask

  // RUN: CLIPPED COUNT
  // ECO-1: the clip case clips at S in the held columns alone (zone 0), at
  // O where a held half of 65,535 meets about 40,000, and at V alone in the
  // held columns (zone 1), at G in a block (zone 2), nowhere (zone 3), and
  // at S and V together (zone 4). Agreeing ZONES and CLIPPED reads are
  // compared with the model through every zone. A core reset in zone 4
  // clears CLIPPED and drops the zone, and the same zones run again from
  // the reset must give the same counts. Register rules: SLVERR for a write
  // to CLIPPED and for a read while the core reset flag is seen, DECERR at
  // 0x0014 to 0x001C, and CLIPPED kept through aresetn.
  task automatic unlisted_registers();
    logic [31:0] data;
    for (int address = 'h14; address <= 'h1C; address += 4) begin
      read_expect(16'(address), DECERR, data);
      write_expect(16'(address), 32'hFFFF_FFFF, 4'hF, DECERR);
    end
  endtask

  task automatic run_clip();
    int zones;
    logic [31:0] data;
    load_case(0, "clip");
    zones = case_zones[0];
    load_sets(0, 0, zones - 1, 1'b0);
    unlisted_registers();
    select_stream(0);
    push_zones(0, 0, zones - 1);
    start_raster(0);
    start_watch();

    // core reset after 16 clipped rows of zone 4
    while (score_next < zone_first[0][zones - 1] + 16 * 20)
      @(posedge clk);
    stop_watch();
    expect_pairs(zones - 1);
    fork
      pulse_core_reset(START_ANY, random_range(60, 80), 0);
      begin
        repeat (12) @(posedge clk);
        read_expect(ADDR_STATUS, OKAY, data);
        if (!data[9])
          fail($sformatf("STATUS 0x%08h while rst_n is low", data));
        read_expect(ADDR_CLIPPED, SLVERR, data);
        if (rst_n)
          fail("refused read outlasted the reset");
      end
    join
    fork
      read_clipped_after_reset();
    join_none
    push_zone_after_reset(0, 0, START_NOW);
    for (int zone = 1; zone < zones; zone++)
      push_zone(0, zone, 32'h0);
    start_watch();
    wait_stream_done();
    repeat (2 * ZONES_LAG) @(posedge clk);
    stop_watch();
    expect_pairs(zones);
    finish_stream(zones);

    // writes refused, unlisted addresses, aresetn alone
    write_expect(ADDR_CLIPPED, 32'h0000_0000, 4'hF, SLVERR);
    write_expect(ADDR_CLIPPED | 16'h0003, 32'hFFFF_FFFF, 4'hF, SLVERR);
    unlisted_registers();
    aresetn = 1'b0;
    repeat (2)
      start_at(START_ACLK);
    aresetn = 1'b1;
    read_expect(ADDR_ZONES, OKAY, data);
    if (data != 32'(zones))
      fail($sformatf("ZONES reads %0d after aresetn, expected %0d", data, zones));
    read_expect(ADDR_CLIPPED, OKAY, data);
    if (data != 32'(expected_clipped(zones)))
      fail($sformatf("CLIPPED reads %0d after a refused write and aresetn, expected %0d", data,
                     expected_clipped(zones)));
    report_pairs();
  endtask

  // RUN: CLIPPED WRAP
  // ECO-2: every window product of the wrap case clips, so each zone adds
  // 6,400 and CLIPPED passes 65,535 in zone 10, reading 4,864 at the end.
  // ECO-3: iout_ready held low at the last beat of zone 1 (not last of its
  // strip), 3 (last) and 9 while the next zone's first rows clip. ZONES,
  // CLIPPED, ZONES read while it is held must give the zones before, and
  // after the release the zone joins. Triples are read back to back
  // throughout, so some fall just after the last beat of a zone.
  task automatic hold_last_beat(input int zone);
    int last;
    int zones;
    int waited;
    bit agreed;
    longint presented;
    longint released;
    last = zone_first[score_slot][zone + 1] - 1;
    ready_stop_beat = last;
    do
      @(negedge clk);
    while (!(score_next == last && iout_valid));
    presented = cycle;
    repeat (300) @(posedge clk);
    for (int check = 0; check < 2; check++) begin
      check_clipped(zones, agreed);
      if (!agreed || zones != zone)
        fail($sformatf("ZONES and CLIPPED read %s with ZONES at %0d, while the last beat of zone %0d waits",
                       agreed ? "agreeing" : "not agreeing", zones, zone));
    end

    // the next zone's beats must have waited in the output queue
    @(negedge clk);
    ready_stop_beat = -1;
    released = cycle;
    repeat (24) @(posedge clk);
    waited = score_next - last - 1;
    $display("last beat of zone %0d held %0d clk cycles, %0d beats of zone %0d behind it", zone,
             released - presented, waited, zone + 1);
    if (waited < 8)
      fail($sformatf("only %0d beats of zone %0d waited behind the held last beat of zone %0d", waited, zone + 1,
                     zone));
    do begin
      check_clipped(zones, agreed);
      if (cycle > released + 1000)
        fail($sformatf("ZONES and CLIPPED not read agreeing with ZONES at %0d after the release", zone + 1));
    end while (!(agreed && zones == zone + 1));
  endtask

  task automatic run_wrap();
    int zones;
    load_case(0, "wrap");
    zones = case_zones[0];
    load_sets(0, 0, zones - 1, 1'b0);
    select_stream(0);
    fork
      push_zones(0, 0, zones - 1);
    join_none
    while (zones_pushed < 8)
      @(posedge clk);
    watch_gap_max = 0;
    start_raster(0);
    start_watch();
    hold_last_beat(1);
    hold_last_beat(3);
    hold_last_beat(9);
    wait_stream_done();
    repeat (2 * ZONES_LAG) @(posedge clk);
    stop_watch();
    expect_pairs(zones);
    finish_stream(zones);
    report_pairs();
  endtask

  // MAIN
  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    axi_trace = $test$plusargs("axi_trace");
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int set = 0; set < 32; set++)
        kernel_loaded[slot][set] = 1'b0;
      for (int set = 0; set < 3; set++)
        window_loaded[slot][set] = 1'b0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    reset_both();
    check_id();
    case (test)
      "workload": begin
        watchdog_cycles = 130000;
        run_stream_case("workload", 1'b1);
      end
      "stalls": begin
        watchdog_cycles = 90000;
        if (seed % 2 == 1) begin
          raster_mode = RASTER_RANDOM;
          raster_stall_percent = 40;
          raster_stall_max = 30;
        end else begin
          raster_mode = RASTER_BURSTS;
          raster_burst_max = 30;
          raster_burst_gap_max = 300;
          raster_zone_gap = 2500;
        end
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        run_stream_case("short", 1'b0);
      end
      "backpressure": begin
        watchdog_cycles = 90000;
        ready_mode = READY_LONG_LOW;
        ready_low_max = 1000;
        ready_high_max = 1000;
        run_stream_case("short", 1'b0);
      end
      "saturate": begin
        watchdog_cycles = 100000;
        run_stream_case("saturate", 1'b0);
      end
      "axi": begin
        watchdog_cycles = 80000;
        run_axi(seed);
      end
      "reset_core": begin
        watchdog_cycles = 90000;
        run_reset_core();
      end
      "reset_axi": begin
        watchdog_cycles = 70000;
        run_reset_axi();
      end
      "reset_commit": begin
        watchdog_cycles = 70000;
        run_reset_commit();
      end
      "clip": begin
        watchdog_cycles = 110000;
        run_clip();
      end
      "wrap": begin
        watchdog_cycles = 120000;
        run_wrap();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase
    repeat (10) @(posedge clk);
    if (!failed) begin
      $display("%0d clk cycles, %0d AXI writes and %0d reads accepted", cycle, writes_accepted, reads_accepted);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns/1ps

module ola_axi_reset_tb;

  // AXI CODES AND ADDRESSES
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int NO_RESPONSE = -1;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_DESC = 16'h0008;
  localparam logic [15:0] ADDR_ZONES = 16'h000C;
  localparam logic [15:0] ADDR_CLIPPED = 16'h0010;
  localparam logic [15:0] ADDR_KERNEL = 16'h2000;
  localparam logic [15:0] ADDR_WINDOW = 16'h4000;
  localparam logic [31:0] DESCRIPTOR = 32'h6da9_a703;  // kernel set 3, window set 0, FIRST, LAST

  // ACCESS KINDS
  localparam int DESC_WRITE = 0;
  localparam int KERNEL_COMMIT = 1;
  localparam int WINDOW_COMMIT = 2;
  localparam int ZONES_READ = 3;
  localparam int CLIPPED_READ = 4;
  localparam int STATUS_READ = 5;
  localparam int KINDS = 6;

  // OUTCOMES
  localparam int SERVED = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;

  localparam int AXI_TIMEOUT = 4000;      // aclk cycles
  localparam longint WATCHDOG = 200000;   // clk cycles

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
  logic        rin_ready;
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
    .rin_valid     (1'b0),
    .rin_ready     (rin_ready),
    .rin_data      (48'd0),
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
  string problems;

  task automatic stop(input string message);
    $display("%s (clk cycle %0d)", message, cycle);
    $display("AXI RESET FAIL");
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

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      1: return "EXOKAY";
      SLVERR: return "SLVERR";
      3: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      DESC_WRITE: return "DESC write";
      KERNEL_COMMIT: return "kernel commit";
      WINDOW_COMMIT: return "window commit";
      ZONES_READ: return "ZONES read";
      CLIPPED_READ: return "CLIPPED read";
      default: return "STATUS read";
    endcase
  endfunction

  // EDGE TIMING
  // Inputs change shortly after a clk edge and outputs are sampled at the falling edge, so the
  // bench never drives or reads at an edge.
  function automatic bit aclk_edge(input longint target);
    return target % 2 == 1;
  endfunction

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
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output longint handshake,
                           output int response);
    longint next_edge;
    bit     seen;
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

    // response
    waited = 0;
    do begin
      before_aclk_edge(next_edge);
      seen = s_axi_bvalid;
      response = int'(s_axi_bresp);
      after_edge(next_edge);
      waited++;
    end while (!seen && waited < AXI_TIMEOUT);
    if (!seen)
      response = NO_RESPONSE;
  endtask

  task automatic axi_read(input logic [15:0] address, output longint handshake, output int response,
                          output logic [31:0] data);
    longint next_edge;
    bit     seen;
    int     waited;
    handshake = 0;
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
    handshake = next_edge;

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

  task automatic read_status(output logic [31:0] status);
    longint handshake;
    int     response;
    axi_read(ADDR_STATUS, handshake, response, status);
    if (response != OKAY)
      stop($sformatf("STATUS read answered %s", response_name(response)));
  endtask

  // Reads STATUS until the core reset flag has cleared
  task automatic wait_reset_over();
    logic [31:0] status;
    int          reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
      if (reads > 100)
        stop("STATUS[9] still set after 100 reads");
    end while (status[9]);
    after_edge(cycle + 8);
  endtask

  task automatic core_reset(input int pulse);
    longint first;
    first = cycle + 1;
    after_edge(first);
    rst_n = 1'b0;
    after_edge(first + longint'(pulse));
    rst_n = 1'b1;
  endtask

  // RAM AND STAGING PEEKS
  function automatic logic [31:0] staging_lane(input int kind);
    if (kind == KERNEL_COMMIT)
      return dut.u_axi.kernel_data[255:224];
    return dut.u_axi.window_data[63:32];
  endfunction

  function automatic logic [31:0] ram_lane(input int kind, input logic [7:0] word);
    logic [255:0] kernel_word;
    logic [63:0]  window_word;
    kernel_word = dut.u_kernel.u_macro.memory[word];
    window_word = dut.u_window.u_macro.memory[word];
    if (kind == KERNEL_COMMIT)
      return kernel_word[255:224];
    return window_word[63:32];
  endfunction

  // ONE CASE
  // The handshake is planned for an aclk edge, and rst_n is low at the pin in cycles t to p - 1
  // around it. Edges are printed relative to t.
  task automatic run_case(input int kind, input int pulse, input int offset);
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  word;
    logic [31:0] old_lane;
    logic [31:0] new_lane;
    logic [31:0] lane;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [3:0]  pointer_before;
    longint      planned;
    longint      first;
    longint      last;
    longint      handshake;
    int          response;
    int          outcome;
    bit          refused;
    bit          pushed;
    string       phase;

    problems = "";
    word = 8'(cases + 1);
    old_lane = {16'hA5C3, 16'(cases)};
    new_lane = {16'h3C5A, 16'(cases)};
    read_data = '0;

    case (kind)
      DESC_WRITE: begin
        address = ADDR_DESC;
        data = DESCRIPTOR;
      end
      KERNEL_COMMIT: begin
        address = ADDR_KERNEL + 16'(word) * 16'd32 + 16'd28;
        data = new_lane;
      end
      WINDOW_COMMIT: begin
        address = ADDR_WINDOW + 16'(word) * 16'd8 + 16'd4;
        data = new_lane;
      end
      ZONES_READ: begin
        address = ADDR_ZONES;
        data = '0;
      end
      CLIPPED_READ: begin
        address = ADDR_CLIPPED;
        data = '0;
      end
      default: begin
        address = ADDR_STATUS;
        data = '0;
      end
    endcase

    // previous reset over
    wait_reset_over();

    // known lane before the reset
    if (kind == KERNEL_COMMIT || kind == WINDOW_COMMIT) begin
      axi_write(address, old_lane, handshake, response);
      if (response != OKAY)
        note($sformatf("first commit answered %s", response_name(response)));
      if (staging_lane(kind) !== old_lane || ram_lane(kind, word) !== old_lane)
        note("first commit not written");
    end

    // plan
    planned = cycle + 8;
    if (!aclk_edge(planned))
      planned++;
    first = planned - longint'(offset);
    last = first + longint'(pulse);
    phase = aclk_edge(first) ? "aclk edges t t+2 t+4" : "aclk edges t+1 t+3 t+5";
    if (planned >= first + 3 && planned <= last + 2)
      outcome = REFUSED;
    else if (planned == last + 3 || planned == last + 4)
      outcome = EITHER;
    else
      outcome = SERVED;
    pointer_before = dut.u_axi.queue_wr_ptr;

    // Valids raised just after aclk edge e - 4 are first sampled at e - 2, and the readies then
    // rise for the handshake at e.
    fork
      begin
        after_edge(first);
        rst_n = 1'b0;
        after_edge(last);
        rst_n = 1'b1;
      end
      begin
        after_edge(planned - 4);
        if (kind <= WINDOW_COMMIT)
          axi_write(address, data, handshake, response);
        else
          axi_read(address, handshake, response, read_data);
      end
    join
    pushed = dut.u_axi.queue_wr_ptr != pointer_before;

    if (handshake == 0)
      note("no handshake");
    else if (handshake != planned)
      note($sformatf("handshake at edge %0d, planned %0d", handshake, planned));

    wait_reset_over();
    refused = outcome == REFUSED || (outcome == EITHER && response != OKAY);

    // descriptor
    if (kind == DESC_WRITE) begin
      read_status(status);
      if (refused) begin
        if (response != SLVERR)
          note($sformatf("%s, expected SLVERR", response_name(response)));
        if (pushed)
          note("descriptor pushed");
      end else begin
        if (response != OKAY)
          note($sformatf("%s, expected OKAY", response_name(response)));
        if (!pushed)
          note("descriptor not pushed");
        if (planned <= first + 2 && status[3:0] != 4'd0)
          note($sformatf("STATUS[3:0] %0d after the reset, expected 0", status[3:0]));
      end

      // drop what is left in the queue
      if (status[3:0] != 4'd0 || status[8]) begin
        core_reset(3);
        wait_reset_over();
      end
    end

    // memory commit
    if (kind == KERNEL_COMMIT || kind == WINDOW_COMMIT) begin
      lane = ram_lane(kind, word);
      if (refused) begin
        if (response != SLVERR)
          note($sformatf("%s, expected SLVERR", response_name(response)));
        if (staging_lane(kind) !== old_lane)
          note($sformatf("staging lane 0x%08h, expected 0x%08h", staging_lane(kind), old_lane));
        if (lane !== old_lane)
          note($sformatf("RAM lane 0x%08h, expected 0x%08h", lane, old_lane));
      end else begin
        if (planned <= first + 2) begin
          if (response != OKAY && response != SLVERR)
            note($sformatf("%s, expected OKAY or SLVERR", response_name(response)));
        end else if (response != OKAY) begin
          note($sformatf("%s, expected OKAY", response_name(response)));
        end
        if (staging_lane(kind) !== new_lane)
          note($sformatf("staging lane 0x%08h, expected 0x%08h", staging_lane(kind), new_lane));
        if (response == OKAY && lane !== new_lane)
          note($sformatf("RAM lane 0x%08h after OKAY, expected 0x%08h", lane, new_lane));
        if (response == SLVERR && lane !== old_lane && lane !== new_lane)
          note($sformatf("RAM lane 0x%08h, neither old nor new", lane));
      end
    end

    // No raster is sent, so both counts stay 0.
    if (kind == ZONES_READ || kind == CLIPPED_READ) begin
      if (refused && response != SLVERR)
        note($sformatf("%s, expected SLVERR", response_name(response)));
      if (!refused && response != OKAY)
        note($sformatf("%s, expected OKAY", response_name(response)));
      if (read_data != 32'd0)
        note($sformatf("data 0x%08h, expected 0", read_data));
    end

    // status
    if (kind == STATUS_READ) begin
      if (response != OKAY)
        note($sformatf("%s, expected OKAY", response_name(response)));
      else if (outcome == REFUSED && !read_data[9])
        note("STATUS[9] 0, expected 1");
      else if (outcome == SERVED && read_data[9])
        note("STATUS[9] 1, expected 0");
    end

    cases++;
    if (problems != "") begin
      failed_cases++;
      $display("AXI RESET CASE FAIL: %s, pulse %0d, %s, handshake t+%0d: %s", kind_name(kind), pulse, phase,
               offset, problems);
    end
  endtask

  // SEQUENCE
  initial begin
    // both resets at power-up
    after_edge(16);
    rst_n = 1'b1;
    aresetn = 1'b1;
    after_edge(cycle + 40);

    for (int pulse = 1; pulse <= 3; pulse++)
      for (int offset = 1; offset <= 5; offset++)
        for (int kind = 0; kind < KINDS; kind++)
          run_case(kind, pulse, offset);

    $display("%0d cases, %0d failed, %0d clk cycles", cases, failed_cases, cycle);
    if (failed_cases == 0)
      $display("AXI RESET PASS");
    else
      $display("AXI RESET FAIL");
    $finish;
  end

endmodule

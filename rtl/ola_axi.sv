// AXI4-Lite slave with registers, descriptor queue and memory write staging.
module ola_axi
  import ola_pkg::*;
(
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  output logic         axi_in_reset,
  output logic [3:0]   queue_wr_ptr,
  output logic [8:0]   queue_head,
  input  logic [3:0]   queue_rd_ptr,
  input  logic         core_reset_flag,
  input  logic         core_busy,
  input  logic [15:0]  zones_done,
  input  logic [15:0]  clipped,

  output logic         kernel_req,
  output logic [7:0]   kernel_addr,
  output logic [255:0] kernel_data,
  input  logic         kernel_ack,
  output logic         window_req,
  output logic [7:0]   window_addr,
  output logic [63:0]  window_data,
  input  logic         window_ack
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] ID_VALUE = 32'h4F4C_0002 | (32'(TAPS) << 8);

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_DESC = 3'd2;
  localparam logic [2:0] REG_ZONES = 3'd3;
  localparam logic [2:0] REG_CLIPPED = 3'd4;

  // RESET STATE
  // No reset of its own: it marks exactly the aclk cycles that follow a reset edge
  always_ff @(posedge aclk) begin
    axi_in_reset <= !aresetn;
  end

  // WRITE DECODE
  logic       write_ready;
  logic       write_fire;
  logic       write_regs;
  logic       write_kernel;
  logic       write_window;
  logic       kernel_lane_last;
  logic       window_lane_last;
  logic       desc_write;
  logic       desc_accept;
  logic       desc_push;
  logic       kernel_commit;
  logic       window_commit;
  logic [1:0] write_resp;
  logic [3:0] queue_count;

  assign write_fire = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_regs = s_axi_awaddr[15:5] == '0 && s_axi_awaddr[4:2] <= REG_CLIPPED;
  assign write_kernel = s_axi_awaddr[15:13] == 3'b001;
  assign write_window = s_axi_awaddr[15:11] == 5'b01000;
  assign kernel_lane_last = s_axi_awaddr[4:2] == 3'd7;
  assign window_lane_last = s_axi_awaddr[2];

  assign queue_count = queue_wr_ptr - queue_rd_ptr;
  assign desc_write = write_regs && s_axi_awaddr[4:2] == REG_DESC;
  assign desc_accept = s_axi_wdata[6:5] != 2'd3 && !queue_count[3] && !core_reset_flag;
  assign desc_push = write_fire && desc_write && desc_accept;
  assign kernel_commit = write_fire && write_kernel && kernel_lane_last && !core_reset_flag;
  assign window_commit = write_fire && write_window && window_lane_last && !core_reset_flag;

  always_comb begin
    if (write_regs) begin
      write_resp = (desc_write && desc_accept) ? OKAY : SLVERR;
    end else if (write_kernel) begin
      write_resp = (kernel_lane_last && core_reset_flag) ? SLVERR : OKAY;
    end else if (write_window) begin
      write_resp = (window_lane_last && core_reset_flag) ? SLVERR : OKAY;
    end else begin
      write_resp = DECERR;
    end
  end

  // WRITE CHANNEL AND MEMORY COMMITS
  logic       bvalid;
  logic [1:0] bresp;
  logic       kernel_active;
  logic       window_active;
  logic       kernel_end;
  logic       window_end;

  // A commit ends with its acknowledge, or with SLVERR once the core reset flag is seen
  assign kernel_end = kernel_active && (core_reset_flag || (kernel_req && kernel_ack));
  assign window_end = window_active && (core_reset_flag || (window_req && window_ack));

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= OKAY;
      kernel_active <= 1'b0;
      kernel_req <= 1'b0;
      window_active <= 1'b0;
      window_req <= 1'b0;
    end else begin
      write_ready <= !axi_in_reset && s_axi_awvalid && s_axi_wvalid && !write_ready && !bvalid
                     && !kernel_active && !window_active;

      if (write_fire && !kernel_commit && !window_commit) begin
        bvalid <= 1'b1;
        bresp <= write_resp;
      end else if (kernel_end || window_end) begin
        bvalid <= 1'b1;
        bresp <= core_reset_flag ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        bvalid <= 1'b0;
      end

      // Four-phase request: raised only while the acknowledge of the previous one is low
      if (kernel_commit) begin
        kernel_active <= 1'b1;
        kernel_req <= !kernel_ack;
      end else if (kernel_end) begin
        kernel_active <= 1'b0;
        kernel_req <= 1'b0;
      end else if (kernel_active && !kernel_ack) begin
        kernel_req <= 1'b1;
      end

      if (window_commit) begin
        window_active <= 1'b1;
        window_req <= !window_ack;
      end else if (window_end) begin
        window_active <= 1'b0;
        window_req <= 1'b0;
      end else if (window_active && !window_ack) begin
        window_req <= 1'b1;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (kernel_commit) begin
      kernel_addr <= s_axi_awaddr[12:5];
    end
    if (window_commit) begin
      window_addr <= s_axi_awaddr[10:3];
    end
  end

  // MEMORY STAGING
  // One gate a byte lane, so that the strobes need no data multiplexer
  for (genvar b = 0; b < 32; b++) begin : g_kernel_byte
    logic       byte_write;
    logic       byte_clk;
    logic [7:0] byte_data;

    assign byte_write = write_fire && write_kernel && s_axi_awaddr[4:2] == 3'(b / 4) && s_axi_wstrb[b % 4]
                        && !(b / 4 == 7 && core_reset_flag);

    ola_clock_gate u_gate (
      .clk      (aclk),
      .enable   (byte_write),
      .scan_en  (scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_data <= s_axi_wdata[8*(b % 4) +: 8];
    end

    assign kernel_data[8*b +: 8] = byte_data;
  end

  for (genvar b = 0; b < 8; b++) begin : g_window_byte
    logic       byte_write;
    logic       byte_clk;
    logic [7:0] byte_data;

    assign byte_write = write_fire && write_window && s_axi_awaddr[2] == 1'(b / 4) && s_axi_wstrb[b % 4]
                        && !(b / 4 == 1 && core_reset_flag);

    ola_clock_gate u_gate (
      .clk      (aclk),
      .enable   (byte_write),
      .scan_en  (scan_en),
      .gated_clk(byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      byte_data <= s_axi_wdata[8*(b % 4) +: 8];
    end

    assign window_data[8*b +: 8] = byte_data;
  end

  // DESCRIPTOR QUEUE WRITE SIDE
  logic [8:0] queue_entry [8];

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      queue_wr_ptr <= '0;
    end else if (desc_push) begin
      queue_wr_ptr <= queue_wr_ptr + 4'd1;
    end
  end

  always_ff @(posedge aclk) begin
    if (desc_push) begin
      queue_entry[queue_wr_ptr[2:0]] <= {s_axi_wdata[9:8], s_axi_wdata[6:0]};
    end
  end

  assign queue_head = queue_entry[queue_rd_ptr[2:0]];

  // READ CHANNEL
  logic        read_ready;
  logic        read_fire;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic [1:0]  read_resp;
  logic [31:0] read_data;

  assign read_fire = s_axi_arready && s_axi_arvalid;

  always_comb begin
    read_resp = DECERR;
    read_data = '0;
    if (s_axi_araddr[15:5] == '0) begin
      case (s_axi_araddr[4:2])
        REG_ID: begin
          read_resp = OKAY;
          read_data = ID_VALUE;
        end
        REG_STATUS: begin
          read_resp = OKAY;
          read_data = {22'd0, core_reset_flag, core_busy, 4'd0, queue_count};
        end
        REG_DESC: begin
          read_resp = OKAY;
        end
        REG_ZONES: begin
          if (core_reset_flag) begin
            read_resp = SLVERR;
          end else begin
            read_resp = OKAY;
            read_data = {16'd0, zones_done};
          end
        end
        REG_CLIPPED: begin
          if (core_reset_flag) begin
            read_resp = SLVERR;
          end else begin
            read_resp = OKAY;
            read_data = {16'd0, clipped};
          end
        end
        default: begin
          read_resp = DECERR;
        end
      endcase
    end else if (s_axi_araddr[15:13] == 3'b001 || s_axi_araddr[15:11] == 5'b01000) begin
      read_resp = SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= OKAY;
      rdata <= '0;
    end else begin
      read_ready <= !axi_in_reset && s_axi_arvalid && !read_ready && !rvalid;
      if (read_fire) begin
        rvalid <= 1'b1;
        rresp <= read_resp;
        rdata <= read_data;
      end else if (s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // PORT OUTPUTS
  // Handshake outputs are gated with aresetn so that no transfer completes in the cycle in which the
  // reset arrives.
  assign s_axi_awready = write_ready && aresetn;
  assign s_axi_wready = write_ready && aresetn;
  assign s_axi_bvalid = bvalid && aresetn;
  assign s_axi_bresp = bresp;
  assign s_axi_arready = read_ready && aresetn;
  assign s_axi_rvalid = rvalid && aresetn;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;

endmodule

// Coefficient loader: kernel RAM port and coefficient bus to the tiles.
module ola_coef_loader
  import ola_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         kernel_ce,
  output logic         kernel_we,
  output logic [7:0]   kernel_ram_addr,
  output logic [255:0] kernel_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] kernel_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         load_valid,
  input  logic [4:0]   load_set,
  input  logic         zone_issued,
  output logic         load_ready,
  output logic         load_done,

  input  logic         kernel_req,
  input  logic [7:0]   kernel_addr,
  input  logic [255:0] kernel_data,
  input  logic         aclk,
  input  logic         aresetn,
  output logic         aclk_phase,           // this unit's copy, for the top level's check
  output logic         kernel_ack,

  output logic [7:0]   coef_valid,
  output logic [2:0]   coef_index,
  output logic [31:0]  coef_data
);

  // The previous zone-start marker reaches a tile's inputs behind at most BROADCAST_REGS registers of
  // the top and leaves the weight stage TILE_LATENCY cycles later. Shadows are written only after that,
  // with two cycles of margin.
  localparam int BROADCAST_REGS = 4;
  localparam int SHADOW_WAIT = TILE_LATENCY + BROADCAST_REGS + 2;

  // A bus word sits in the output register here, in at most SPINE_REGS registers of the top and in the
  // tile's input register before the tile writes it into its shadow.
  localparam int SPINE_REGS = 2;
  localparam int BUS_DEPTH = SPINE_REGS + 3;

  localparam int CAPTURE_BITS = 32 * TAPS + 8;        // taps and weight of a kernel word
  localparam int SEND_BITS = 32 * COEF_WORDS;
  localparam logic [2:0] LAST_INDEX = 3'(TAPS);

  // LOAD SEQUENCE
  logic [4:0] wait_count;
  logic       busy;
  logic       accept;
  logic       reading;
  logic [2:0] read_term;
  logic [4:0] read_set;
  logic       read_next;

  assign accept = load_valid && !busy && wait_count == '0 && !zone_issued;
  assign read_next = accept || (reading && read_term != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      busy <= 1'b0;
      load_ready <= 1'b0;
      reading <= 1'b0;
      read_term <= '0;
      read_set <= '0;
    end else begin
      if (zone_issued) begin
        wait_count <= 5'(SHADOW_WAIT);
      end else if (wait_count != '0) begin
        wait_count <= wait_count - 5'd1;
      end

      load_ready <= accept;

      if (accept) begin
        busy <= 1'b1;
      end else if (load_done) begin
        busy <= 1'b0;
      end

      if (accept) begin
        reading <= 1'b1;
        read_term <= '0;
        read_set <= load_set;
      end else if (reading) begin
        read_term <= read_term + 3'd1;
        if (read_term == 3'd7) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // AXI KERNEL WRITES
  logic         write_take;
  logic         write_now;
  logic         write_clk;
  logic [7:0]   write_addr;
  logic [255:0] write_data;

  ola_aclk_phase u_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    /* verilator lint_off PINCONNECTEMPTY */
    .aclk_edge_next (),
    .core_reset_flag(),
    /* verilator lint_on PINCONNECTEMPTY */
    .aclk_phase     (aclk_phase)
  );

  // A request is taken only when the next cycle is free of reads, so that the write follows at once
  // and never waits on a staging word that a later AXI access could change.
  assign write_take = aclk_phase && kernel_req && !kernel_ack && !write_now && !read_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_now <= 1'b0;
      kernel_ack <= 1'b0;
    end else begin
      write_now <= write_take;
      if (write_now) begin
        kernel_ack <= 1'b1;
      end else if (aclk_phase && !kernel_req) begin
        kernel_ack <= 1'b0;
      end
    end
  end

  // The staging word and its address are copied into clk registers when the request is taken, so
  // that the RAM's write pins are driven from clk registers beside them and the aclk crossing ends
  // at those registers. The staging word holds until the acknowledge, since the AXI side takes no
  // write while a commit is active.
  ola_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_take),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= kernel_addr;
    write_data <= kernel_data;
  end

  // No write is made in a cycle of core reset.
  assign kernel_ce = reading || (write_now && rst_n);
  assign kernel_we = write_now && rst_n;
  assign kernel_ram_addr = write_now ? write_addr : {read_set, read_term};
  assign kernel_wdata = write_data;

  // CAPTURE
  logic                    capture_valid;
  logic [2:0]              capture_term;
  logic [CAPTURE_BITS-1:0] capture_word [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_term <= '0;
    end else begin
      capture_valid <= reading;
      capture_term <= read_term;
    end
  end

  // The RAM output is valid only in the cycle after the read
  for (genvar t = 0; t < 8; t++) begin : g_capture
    logic                    capture_enable;
    logic                    capture_clk;
    logic [CAPTURE_BITS-1:0] word;

    assign capture_enable = capture_valid && capture_term == 3'(t);

    ola_clock_gate u_gate (
      .clk      (clk),
      .enable   (capture_enable),
      .scan_en  (scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= kernel_rdata[CAPTURE_BITS-1:0];
    end

    assign capture_word[t] = word;
  end

  // COEFFICIENT BUS
  logic                 send_active;
  logic [2:0]           send_tile;
  logic [2:0]           send_index;
  logic                 send_last;
  logic [SEND_BITS-1:0] send_word;
  logic [2:0]           done_count;

  assign send_word = {{(SEND_BITS-CAPTURE_BITS){1'b0}}, capture_word[send_tile]};
  assign send_last = send_active && send_tile == 3'd7 && send_index == LAST_INDEX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_tile <= '0;
      send_index <= '0;
      coef_valid <= '0;
      coef_index <= '0;
      done_count <= '0;
      load_done <= 1'b0;
    end else begin
      if (capture_valid && capture_term == 3'd0) begin
        send_active <= 1'b1;
        send_tile <= '0;
        send_index <= '0;
      end else if (send_active) begin
        if (send_index == LAST_INDEX) begin
          send_index <= '0;
          send_tile <= send_tile + 3'd1;
          if (send_tile == 3'd7) begin
            send_active <= 1'b0;
          end
        end else begin
          send_index <= send_index + 3'd1;
        end
      end

      for (int t = 0; t < 8; t++) begin
        coef_valid[t] <= send_active && send_tile == 3'(t);
      end
      coef_index <= send_index;

      if (send_last) begin
        done_count <= 3'(BUS_DEPTH - 1);
      end else if (done_count != '0) begin
        done_count <= done_count - 3'd1;
      end
      load_done <= done_count == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (send_active) begin
      coef_data <= send_word[32*send_index +: 32];
    end
  end

endmodule

// Window table reads and the window multiply of every reduced pixel.
module ola_apodize
  import ola_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        capture_valid,
  input  logic        sum_valid,
  input  logic [15:0] sum_data,
  input  logic        sum_clip,

  input  logic        attr_valid,
  input  logic [1:0]  attr_window_set,
  input  logic        attr_ignore,
  input  logic        attr_last,

  output logic        window_ce,
  output logic        window_we,
  output logic [7:0]  window_ram_addr,
  output logic [63:0] window_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] window_rdata,           // wx in [11:0], wy in [43:32]
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        window_req,
  input  logic [7:0]  window_addr,
  input  logic [63:0] window_data,
  input  logic        aclk,
  input  logic        aresetn,
  output logic        aclk_phase,            // this unit's copy, for the top level's check
  output logic        window_ack,

  output logic        pixel_valid,
  output logic [15:0] pixel_data,
  output logic [6:0]  pixel_x,
  output logic [6:0]  pixel_y,
  output logic        pixel_ignore,
  output logic        pixel_last,
  output logic        pixel_clip              // S, G or V saturated for pixel_data
);

  localparam int SUM_STAGE = 3;               // capture_valid to sum_valid, as in ola_reduce

  logic        head_valid;                    // zone being captured
  logic [1:0]  head_set;
  logic        head_ignore;
  logic        head_last;
  logic        queued_valid;                  // zone issued behind it
  logic [1:0]  queued_set;
  logic        queued_ignore;
  logic        queued_last;
  logic        head_free;
  logic        attr_to_head;
  logic        attr_to_queue;

  logic [6:0]  column;                        // x of the next capture
  logic [6:0]  row;                           // y of the next capture
  logic        row_end;
  logic        zone_end;

  logic        wy_needed;
  logic        wy_read;
  logic        wy_arrives;
  logic [11:0] wy;
  logic [7:0]  window_base;
  logic [7:0]  engine_addr;

  logic        write_pending;
  logic        ack_wanted;
  logic        request_dropped;
  logic        write_slot;
  logic        write_take;
  logic [7:0]  write_addr;
  logic [63:0] write_data;

  logic [4:1]  stage_valid;
  logic [6:0]  stage_column [1:4];
  logic [6:0]  stage_row [1:4];
  logic [4:1]  stage_ignore;
  logic [4:1]  stage_last;

  logic [11:0] wx;
  logic [15:0] sum;
  logic [17:0] gain_high;
  logic [17:0] gain_low;
  logic [12:0] gain_rounded;
  logic [11:0] gain;
  logic        gain_clip;
  logic        sum_clip_held;
  logic        product_clip;
  logic [21:0] product_high;
  logic [21:0] product_low;
  logic [16:0] product_rounded;

  // ZONE ATTRIBUTE QUEUE
  // A zone's attributes arrive at its issue, which can come before the previous zone's last capture.
  assign head_free = !head_valid || zone_end;
  assign attr_to_head = attr_valid && head_free && !queued_valid;
  assign attr_to_queue = attr_valid && !attr_to_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_set <= '0;
      head_ignore <= 1'b0;
      head_last <= 1'b0;
      queued_valid <= 1'b0;
      queued_set <= '0;
      queued_ignore <= 1'b0;
      queued_last <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= queued_valid || attr_valid;
      end
      if (head_free && queued_valid) begin
        head_set <= queued_set;
        head_ignore <= queued_ignore;
        head_last <= queued_last;
      end else if (attr_to_head) begin
        head_set <= attr_window_set;
        head_ignore <= attr_ignore;
        head_last <= attr_last;
      end
      queued_valid <= attr_to_queue || (queued_valid && !head_free);
      if (attr_to_queue) begin
        queued_set <= attr_window_set;
        queued_ignore <= attr_ignore;
        queued_last <= attr_last;
      end
    end
  end

  // POSITION COUNTERS
  assign row_end = capture_valid && (column == 7'(ZONE - 1));
  assign zone_end = row_end && (row == 7'(ZONE - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
    end else if (capture_valid) begin
      if (row_end) begin
        column <= '0;
        row <= zone_end ? 7'd0 : row + 7'd1;
      end else begin
        column <= column + 7'd1;
      end
    end
  end

  // WINDOW RAM PORT
  // wx is read with every capture. wy of the next row is read once, in the first cycle without a
  // capture after the row ends, and held. The zero columns leave at least TAPS - 1 such cycles
  // before the next row's first capture.
  assign window_base = 8'(ZONE) * 8'(head_set);
  assign engine_addr = window_base + 8'(capture_valid ? column : row);
  assign wy_read = wy_needed && head_valid && !capture_valid;
  assign write_slot = write_pending && !capture_valid && !wy_read;

  // No write is made in a cycle of core reset.
  assign window_ce = capture_valid || wy_read || (write_slot && rst_n);
  assign window_we = write_slot && rst_n;
  assign window_ram_addr = write_slot ? write_addr : engine_addr;
  assign window_wdata = write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wy_needed <= 1'b1;
      wy_arrives <= 1'b0;
    end else begin
      wy_needed <= row_end || (wy_needed && !wy_read);
      wy_arrives <= wy_read;
    end
  end

  always_ff @(posedge clk) begin
    if (wy_arrives) begin
      wy <= window_rdata[43:32];
    end
  end

  // AXI WINDOW WRITE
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

  // window_req is sampled only in aclk_phase cycles. The address and data are copied so that the
  // write completes even if aresetn clears the staging side meanwhile.
  // A request that aresetn drops while the write waits for its slot still writes, but gets no
  // acknowledge, because a late one would answer the next request.
  assign write_take = aclk_phase && window_req && !write_pending && !window_ack;
  assign request_dropped = aclk_phase && !window_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      ack_wanted <= 1'b0;
      window_ack <= 1'b0;
    end else begin
      write_pending <= write_take || (write_pending && !write_slot);
      ack_wanted <= write_take || (ack_wanted && write_pending && !write_slot && !request_dropped);
      window_ack <= (write_slot && ack_wanted && !request_dropped) || (window_ack && !request_dropped);
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_addr <= window_addr;
      write_data <= window_data;
    end
  end

  // POSITION PIPELINE
  // pixel_valid and the position lead pixel_data by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      pixel_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], capture_valid};
      pixel_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_column[1] <= column;
    stage_row[1] <= row;
    stage_ignore[1] <= head_ignore;
    stage_last[1] <= head_last;
    for (int s = 2; s <= 4; s++) begin
      stage_column[s] <= stage_column[s-1];
      stage_row[s] <= stage_row[s-1];
    end
    stage_ignore[4:2] <= stage_ignore[3:1];
    stage_last[4:2] <= stage_last[3:1];
    pixel_x <= stage_column[4];
    pixel_y <= stage_row[4];
    pixel_ignore <= stage_ignore[4];
    pixel_last <= stage_last[4];
  end

  // WINDOW PRODUCT
  // wx is registered as it leaves the RAM, and G = sat(rnd(wx * wy, 11)) takes two more stages.
  always_ff @(posedge clk) begin
    wx <= window_rdata[11:0];
  end

  always_ff @(posedge clk) begin
    gain_high <= 18'(wx) * 18'(wy[11:6]);
    gain_low <= 18'(wx) * 18'(wy[5:0]);
  end

  assign gain_rounded = 13'(({gain_high, 6'd0} + 24'(gain_low) + 24'd1024) >> 11);

  always_ff @(posedge clk) begin
    gain <= gain_rounded[12] ? 12'hFFF : gain_rounded[11:0];
    gain_clip <= gain_rounded[12];
  end

  // WINDOW MULTIPLY
  // The sum waits one cycle for G. V = sat(rnd(S * G, 11)) then takes two stages and leaves a
  // cycle after its position, so the overlap unit can read its bank word meanwhile.
  always_ff @(posedge clk) begin
    sum <= sum_data;
    sum_clip_held <= sum_clip;
  end

  always_ff @(posedge clk) begin
    product_high <= 22'(sum) * 22'(gain[11:6]);
    product_low <= 22'(sum) * 22'(gain[5:0]);
    product_clip <= sum_clip_held || gain_clip;
  end

  assign product_rounded = 17'(({product_high, 6'd0} + 28'(product_low) + 28'd1024) >> 11);

  always_ff @(posedge clk) begin
    pixel_data <= product_rounded[16] ? 16'hFFFF : product_rounded[15:0];
    pixel_clip <= product_clip || product_rounded[16];
  end

  // CHECKS
`ifndef SYNTHESIS
  // Gate-level runs start every register at random. The unit's reset comes from a register stage,
  // which can start low for one cycle, so the checks start once the reset has been low at two edges
  // in a row, which only the reset pin gives.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (rst_n === 1'b0 && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  p_sum_aligned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    sum_valid == stage_valid[SUM_STAGE]);

  p_zone_known: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !capture_valid || (head_valid && !wy_needed));

  p_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !attr_valid || !queued_valid || zone_end);
`endif

endmodule

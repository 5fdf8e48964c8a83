// Raster feeder with line buffers, column broadcast and zone sequencing.
module ola_feeder
  import ola_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,              // the reset pin's stage, a cycle ahead of rst_n

  input  logic                rin_valid,
  output logic                rin_ready,
  input  logic [47:0]         rin_data,

  output logic                line_ce,
  output logic                line_we,
  output logic [4:0]          line_addr,
  output logic [8*46-1:0]     line_wdata,
  input  logic [8*46-1:0]     line_rdata,

  input  logic                aclk,
  input  logic                aresetn,
  output logic                aclk_phase,

  input  logic [3:0]          queue_wr_ptr,
  input  logic [8:0]          queue_head,
  input  logic                axi_in_reset,
  output logic [3:0]          queue_rd_ptr,

  output logic                core_reset_flag,
  output logic                axi_reset_flag,
  output logic                core_busy,
  input  logic [15:0]         zones_done,

  output logic                load_valid,
  output logic [4:0]          load_set,
  input  logic                load_ready,
  input  logic                load_done,
  output logic                zone_issued,

  output logic                col_valid,
  output logic                col_row_start,
  output logic                col_zone_start,
  output logic [COL_BITS-1:0] col_data,

  output logic                attr_valid,
  output logic [1:0]          attr_window_set,
  output logic                attr_ignore,
  output logic                attr_last,

  input  logic                credit_beat,
  input  logic                credit_pixel
);

  localparam int WORD_BITS = 46;                       // line-buffer word
  localparam int BANKS = 8;
  localparam logic [3:0] LAST_BEAT = 4'(ZONE / 8 - 1);
  localparam logic [6:0] LAST_ROW = 7'(ZONE - 1);
  localparam logic [6:0] LAST_SLOT = 7'(ROW_SLOTS - 1);
  localparam logic [6:0] LEAD_ROWS = 7'(LEAD);
  localparam logic [6:0] DATA_SLOTS = 7'(ZONE);
  localparam logic [6:0] TERM_END = 7'(ZONE + LEAD);   // first slot past the last term
  localparam logic [1:0] LAST_ZERO_ROW = 2'(LEAD - 1);
  localparam logic [6:0] CREDITS = 7'd64;              // pixels the output queue can take

  // ACLK PHASE AND CORE RESET FLAG
  logic aclk_edge_next;                                // this cycle ends at an aclk edge

  ola_aclk_phase u_phase (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .aclk_edge_next (aclk_edge_next),
    .core_reset_flag(core_reset_flag),
    .aclk_phase     (aclk_phase)
  );

  // The AXI port's flag is set a cycle ahead of the unit's own, from the pin's stage, so that a
  // handshake at the aclk edge that ends the first core-reset cycle is refused. It clears with it.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_pin_n) begin
      axi_reset_flag <= 1'b1;
    end else if (aclk_edge_next) begin
      axi_reset_flag <= 1'b0;
    end
  end

  // DESCRIPTOR QUEUE READ SIDE
  logic       queue_follow;
  logic [3:0] write_seen;                              // write pointer taken at an aclk edge
  logic       queue_pop;
  logic       next_valid;
  logic       next_loaded;
  logic [1:0] next_window_set;
  logic       next_first;
  logic       next_last;
  logic       zone_issue;
  logic       queue_drop;                              // aresetn seen at an aclk edge
  logic       load_busy;                               // a load taken and not done
  logic       load_stale;                              // the load in flight was for a dropped descriptor

  assign queue_follow = !rst_n || core_reset_flag;
  assign queue_pop = !queue_follow && !axi_in_reset && !next_valid && write_seen != queue_rd_ptr;
  assign queue_drop = aclk_edge_next && axi_in_reset;

  // The read pointer follows the write pointer until an aclk edge has seen the reset flag, so that a
  // descriptor pushed up to that edge is dropped as well.
  always_ff @(posedge clk) begin
    if (queue_follow) begin
      queue_rd_ptr <= queue_wr_ptr;
      write_seen <= queue_wr_ptr;
    end else if (queue_drop) begin
      queue_rd_ptr <= '0;
      write_seen <= '0;
    end else begin
      if (aclk_edge_next) begin
        write_seen <= queue_wr_ptr;
      end
      if (queue_pop) begin
        queue_rd_ptr <= queue_rd_ptr + 4'd1;
      end
    end
  end

  // NEXT ZONE AND ITS COEFFICIENT LOAD
  // aresetn drops the descriptor taken for the next zone with the queue, unless that zone starts in
  // the same cycle. A load already taken for it still ends with load_done, which is then ignored, so
  // the next zone waits for the load of its own descriptor. A load_ready without load_valid is one
  // taken in the cycle of the drop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_loaded <= 1'b0;
      load_valid <= 1'b0;
      load_busy <= 1'b0;
      load_stale <= 1'b0;
    end else begin
      if (queue_pop) begin
        next_valid <= 1'b1;
      end else if (zone_issue || queue_drop) begin
        next_valid <= 1'b0;
      end

      if (queue_pop) begin
        load_valid <= 1'b1;
      end else if (load_ready || queue_drop) begin
        load_valid <= 1'b0;
      end

      if (load_ready) begin
        load_busy <= 1'b1;
      end else if (load_done) begin
        load_busy <= 1'b0;
      end

      if (queue_drop && (load_ready || (load_busy && !load_done))) begin
        load_stale <= 1'b1;
      end else if (load_ready && !load_valid) begin
        load_stale <= 1'b1;
      end else if (load_done) begin
        load_stale <= 1'b0;
      end

      if (zone_issue || queue_drop) begin
        next_loaded <= 1'b0;
      end else if (load_done && !load_stale) begin
        next_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      load_set <= queue_head[4:0];
      next_window_set <= queue_head[6:5];
      next_first <= queue_head[7];
      next_last <= queue_head[8];
    end
  end

  // RASTER INPUT
  logic        rin_ready_reg;
  logic        raster_take;
  logic        raster_issue;
  logic        hold_valid;
  logic        hold_next;
  logic [47:0] hold_data;

  // Gated with rst_n so that no beat is taken in the cycle in which the reset arrives
  assign rin_ready = rin_ready_reg && rst_n;
  assign raster_take = rin_valid && rin_ready;
  assign hold_next = raster_take || (hold_valid && !raster_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      rin_ready_reg <= 1'b0;
    end else begin
      hold_valid <= hold_next;
      rin_ready_reg <= !hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (raster_take) begin
      hold_data <= rin_data;
    end
  end

  // LINE BUFFER PORT
  logic [6:0] in_row;
  logic [3:0] in_beat;
  logic       in_set;
  logic       zero_active;                              // zero rows of the previous zone still to read
  logic [1:0] zero_row;
  logic [3:0] zero_beat;
  logic       zero_set;
  logic       zero_issue;
  logic       port_write;
  logic       stage_room;
  logic [1:0] stage_count;

  logic                shift_valid;
  logic                shift_write;                     // raster beat, written back
  logic                shift_push;
  logic                shift_clear;                     // row 0 ignores the read word
  logic [1:0]          shift_zeros;                     // zero pixels shifted in on a zero row
  logic [4:0]          shift_addr;
  logic [47:0]         shift_pixels;
  logic [COL_BITS-1:0] shifted [BANKS];

  assign port_write = shift_valid && shift_write;
  assign stage_room = (shift_valid && shift_push) ? stage_count == 2'd0 : stage_count != 2'd2;
  assign zero_issue = !port_write && zero_active && stage_room;

  // Zero rows take the port first, so the next zone's rows from LEAD on are staged after them
  assign raster_issue = !port_write && !zero_issue && hold_valid && (in_row < LEAD_ROWS || stage_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_row <= '0;
      in_beat <= '0;
      in_set <= 1'b0;
      zero_active <= 1'b0;
      zero_row <= '0;
      zero_beat <= '0;
      zero_set <= 1'b0;
    end else begin
      if (raster_issue) begin
        if (in_beat == LAST_BEAT) begin
          in_beat <= '0;
          if (in_row == LAST_ROW) begin
            in_row <= '0;
            in_set <= !in_set;
          end else begin
            in_row <= in_row + 7'd1;
          end
        end else begin
          in_beat <= in_beat + 4'd1;
        end
      end

      if (raster_issue && in_row == LAST_ROW && in_beat == LAST_BEAT) begin
        zero_active <= 1'b1;
        zero_row <= '0;
        zero_beat <= '0;
        zero_set <= in_set;
      end else if (zero_issue) begin
        if (zero_beat == LAST_BEAT) begin
          zero_beat <= '0;
          zero_row <= zero_row + 2'd1;
          if (zero_row == LAST_ZERO_ROW) begin
            zero_active <= 1'b0;
          end
        end else begin
          zero_beat <= zero_beat + 4'd1;
        end
      end
    end
  end

  always_comb begin
    if (port_write) begin
      line_addr = shift_addr;
    end else if (zero_issue) begin
      line_addr = (zero_set ? 5'd10 : 5'd0) + {1'b0, zero_beat};
    end else begin
      line_addr = (in_set ? 5'd10 : 5'd0) + {1'b0, in_beat};
    end
  end

  assign line_ce = port_write || zero_issue || raster_issue;
  assign line_we = port_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_write <= 1'b0;
      shift_push <= 1'b0;
      shift_clear <= 1'b0;
      shift_zeros <= '0;
      shift_addr <= '0;
    end else begin
      shift_valid <= zero_issue || raster_issue;
      shift_write <= raster_issue;
      shift_push <= zero_issue || (raster_issue && in_row >= LEAD_ROWS);
      shift_clear <= in_row == '0;
      shift_zeros <= zero_row + 2'd1;
      shift_addr <= line_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (raster_issue) begin
      shift_pixels <= hold_data;
    end
  end

  // Shift by one pixel with the new pixel at the bottom, or by one or two zeros on a zero row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (shift_write) begin
        shifted[b] = {shift_pixels[6*b +: 6],
                      line_rdata[WORD_BITS*b+6 +: COL_BITS-6] & {(COL_BITS-6){!shift_clear}}};
      end else begin
        shifted[b] = line_rdata[WORD_BITS*b +: COL_BITS] >> (6 * shift_zeros);
      end
      line_wdata[WORD_BITS*b +: WORD_BITS] = {{(WORD_BITS-COL_BITS){1'b0}}, shifted[b]};
    end
  end

  // COLUMN STAGING
  logic [COL_BITS-1:0] stage_word [2][BANKS];
  logic                stage_push;
  logic                stage_pop;
  logic                stage_write_index;
  logic                stage_read_index;

  assign stage_push = shift_valid && shift_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_write_index <= 1'b0;
      stage_read_index <= 1'b0;
    end else begin
      if (stage_push && !stage_pop) begin
        stage_count <= stage_count + 2'd1;
      end else if (stage_pop && !stage_push) begin
        stage_count <= stage_count - 2'd1;
      end
      if (stage_push) begin
        stage_write_index <= !stage_write_index;
      end
      if (stage_pop) begin
        stage_read_index <= !stage_read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      for (int b = 0; b < BANKS; b++) begin
        stage_word[stage_write_index][b] <= shifted[b];
      end
    end
  end

  // COLUMN BROADCAST
  logic [6:0]  slot_col;
  logic [6:0]  slot_row;
  logic        slot_data;
  logic        slot_term;
  logic        slot_row_start;
  logic        slot_zone_start;
  logic        col_issue;
  logic [6:0]  credit_count;
  logic        first_zone;                              // first zone after rst_n
  logic [15:0] zones_issued;

  assign slot_data = slot_col < DATA_SLOTS;
  assign slot_term = slot_col >= LEAD_ROWS && slot_col < TERM_END;
  assign slot_row_start = slot_col == '0;
  assign slot_zone_start = slot_row_start && slot_row == '0;
  assign col_issue = (!slot_data || stage_count != '0)
                     && (!slot_zone_start || (next_valid && next_loaded))
                     && (!slot_term || credit_count != '0);
  assign zone_issue = col_issue && slot_zone_start;
  assign stage_pop = col_issue && slot_data && slot_col[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_row_start <= 1'b0;
      col_zone_start <= 1'b0;
      zone_issued <= 1'b0;
      attr_valid <= 1'b0;
      attr_window_set <= '0;
      attr_ignore <= 1'b0;
      attr_last <= 1'b0;
      slot_col <= '0;
      slot_row <= '0;
      first_zone <= 1'b1;
      zones_issued <= '0;
    end else begin
      col_valid <= col_issue;
      col_row_start <= col_issue && slot_row_start;
      col_zone_start <= zone_issue;
      zone_issued <= zone_issue;
      attr_valid <= zone_issue;

      if (zone_issue) begin
        attr_window_set <= next_window_set;
        attr_ignore <= next_first || first_zone;
        attr_last <= next_last;
        first_zone <= 1'b0;
        zones_issued <= zones_issued + 16'd1;
      end

      if (col_issue) begin
        if (slot_col == LAST_SLOT) begin
          slot_col <= '0;
          if (slot_row == LAST_ROW) begin
            slot_row <= '0;
          end else begin
            slot_row <= slot_row + 7'd1;
          end
        end else begin
          slot_col <= slot_col + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_issue) begin
      col_data <= slot_data ? stage_word[stage_read_index][slot_col[2:0]] : '0;
    end
  end

  // PIXEL CREDIT AND BUSY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= CREDITS;
      core_busy <= 1'b0;
    end else begin
      credit_count <= credit_count - {6'd0, col_issue && slot_term} + {4'd0, credit_beat, 2'd0}
                      + {6'd0, credit_pixel};
      core_busy <= zones_issued != zones_done;
    end
  end

endmodule

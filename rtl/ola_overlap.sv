// Overlap accumulation with write-back forwarding, beat assembly and the intensity output queue.
module ola_overlap
  import ola_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic [15:0]  pixel_data,
  input  logic [6:0]   pixel_x,
  input  logic [6:0]   pixel_y,
  input  logic         pixel_ignore,
  input  logic         pixel_last,
  input  logic         pixel_clip,

  output logic [3:0]   overlap_ren,
  output logic [6:0]   overlap_raddr,
  input  logic [255:0] overlap_rdata,
  output logic [3:0]   overlap_wen,
  output logic [6:0]   overlap_waddr,
  output logic [63:0]  overlap_wdata,

  output logic         iout_valid,
  input  logic         iout_ready,
  output logic [63:0]  iout_data,

  output logic         credit_beat,
  output logic         credit_pixel,
  output logic [15:0]  zones_done,
  output logic [15:0]  clipped
);

  // LATENCY
  // Counted in clock edges from the terms at the reduction inputs to the overlap bank write.
  localparam int CAPTURE_LATENCY = 1;         // terms to capture_valid
  localparam int REDUCE_LATENCY = 3;          // capture_valid to sum_valid, in ola_reduce
  localparam int WINDOW_LATENCY = 2;          // sum_valid to pixel_valid, in ola_apodize
  localparam int WRITE_LATENCY = 3;           // pixel_valid to the write edge: read, lane choice, add
  localparam int REDUCE_TO_WRITE = CAPTURE_LATENCY + REDUCE_LATENCY + WINDOW_LATENCY + WRITE_LATENCY;
  localparam int REDUCE_TO_WRITE_LIMIT = 10;

  localparam int QUEUE_WORDS = 15;            // with the output register, 16 beats

  logic        in_low;
  logic        in_hold;
  logic        in_access;
  logic        in_final;
  logic        in_end;                        // last result of a zone, held or sent
  logic [1:0]  in_bank;

  logic        read_valid;
  logic        read_access;
  logic        read_hold;
  logic        read_zero;
  logic        read_final;
  logic        read_end;
  logic [1:0]  read_bank;
  logic [1:0]  read_lane;
  logic [6:0]  read_row;
  logic [63:0] read_word;
  logic [15:0] read_held;
  logic        forward_newest;
  logic        forward_older;

  logic        add_valid;
  logic        add_access;
  logic        add_hold;
  logic        add_zero;
  logic        add_final;
  logic        add_end;
  logic        add_clip;
  logic [1:0]  add_bank;
  logic [1:0]  add_lane;
  logic [6:0]  add_row;
  logic [15:0] add_value;
  logic [63:0] add_word;
  logic [15:0] add_held;
  logic        add_forward_newest;
  logic        add_forward_older;
  logic [63:0] base;
  logic [16:0] total;
  logic [15:0] result;
  logic [63:0] word_new;
  logic        add_write;
  logic        add_send;

  logic        writeback_valid;               // written on the last edge
  logic [1:0]  writeback_bank;
  logic [6:0]  writeback_row;
  logic [63:0] writeback_word [1:2];          // 1: written on the last edge, 2: the edge before

  logic [15:0] beat_lane [4];
  logic        beat_push;
  logic        beat_final;                    // last beat of a zone

  logic [64:0] queue_word [QUEUE_WORDS];      // {last beat of a zone, beat}
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [3:0]  queue_count;
  logic        out_valid;
  logic        out_final;
  logic        out_free;
  logic        queue_empty;
  logic        store;
  logic        refill;
  logic        pop;
  logic [3:0]  count_kept;
  logic [3:0]  count_freed;
  logic        zone_sent;                     // last beat of a zone left on the last edge

  logic        pixel_clipped;
  logic        result_clipped;                // a result left the add stage clipped
  logic        result_end;                    // the zone's last result left the add stage
  logic        zone_counted;
  logic        beats_waiting;                 // last beat sent, last result not yet added
  logic        results_waiting;               // last result added, last beat not yet sent
  logic        results_ready;                 // and clipped_sum holds the zone's total
  logic [12:0] zone_clips;                    // clipped results of the zone at the add stage
  logic [12:0] zone_clips_next;
  logic [12:0] finished_clips;                // total of the zone whose last beat is still queued
  logic [15:0] clipped_sum;                   // clipped with finished_clips added

  // BANK READ
  // Columns 0 to 15 and the held columns 64 to 79 read word y of bank x/4. The position comes a
  // cycle ahead of the pixel value, so the read overlaps the value's last stage.
  assign in_low = pixel_x < 7'(MARGIN);
  assign in_hold = (pixel_x >= 7'(CORE)) && !pixel_last;
  assign in_access = pixel_valid && (in_low || in_hold);
  assign in_final = (pixel_y == 7'(ZONE - 1)) && (pixel_x == (pixel_last ? 7'(ZONE - 1) : 7'(CORE - 1)));
  assign in_end = (pixel_y == 7'(ZONE - 1)) && (pixel_x == 7'(ZONE - 1));
  assign in_bank = pixel_x[3:2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      overlap_ren[g] = in_access && (in_bank == 2'(g));
    end
  end

  assign overlap_raddr = pixel_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pixel_valid;
    end
  end

  // A zone that ignores its held margin takes the word as 0 in columns 0 to 15 only, so the held
  // columns keep what earlier pixels of the row wrote.
  always_ff @(posedge clk) begin
    read_access <= in_low || in_hold;
    read_hold <= in_hold;
    read_zero <= in_low && pixel_ignore;
    read_final <= in_final;
    read_end <= in_end;
    read_bank <= in_bank;
    read_lane <= pixel_x[1:0];
    read_row <= pixel_y;
  end

  // FORWARDING
  // The bank returns the old word when a write lands on the same edge as the read, so the writes on
  // the read edge and on the edge after it are taken from the write-back stages for the word that
  // is written back. The pixel's own lane never has a write in flight, because only its own column
  // and the column 64 away write it, so the add takes that lane straight from the bank.
  assign forward_newest = add_write && (add_bank == read_bank) && (add_row == read_row);
  assign forward_older = writeback_valid && (writeback_bank == read_bank) && (writeback_row == read_row);
  assign read_word = overlap_rdata[64*read_bank +: 64];
  assign read_held = (read_zero || !read_access) ? 16'd0 : read_word[16*read_lane +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_access <= read_access;
    add_hold <= read_hold;
    add_zero <= read_zero;
    add_final <= read_final;
    add_end <= read_end;
    add_clip <= pixel_clip;
    add_bank <= read_bank;
    add_lane <= read_lane;
    add_row <= read_row;
    add_value <= pixel_data;
    add_word <= read_word;
    add_held <= read_held;
    add_forward_newest <= forward_newest;
    add_forward_older <= forward_older;
  end

  // ADD AND WRITE
  assign total = 17'(add_value) + 17'(add_held);
  assign result = total[16] ? 16'hFFFF : total[15:0];

  always_comb begin
    if (add_zero) begin
      base = '0;
    end else if (add_forward_newest) begin
      base = writeback_word[1];
    end else if (add_forward_older) begin
      base = writeback_word[2];
    end else begin
      base = add_word;
    end
  end

  // Columns 0 to 15 clear their lane, held columns store the sum
  // Each lane is chosen with a constant part-select. A variable one became a $bwmux cell that the
  // mutation netlist writer dropped, losing lanes 1 to 3 of every held word.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (add_lane == 2'(lane)) begin
        word_new[16*lane +: 16] = add_hold ? result : 16'd0;
      end else begin
        word_new[16*lane +: 16] = base[16*lane +: 16];
      end
    end
  end

  assign add_write = add_valid && add_access;
  assign add_send = add_valid && !add_hold;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      overlap_wen[g] = add_write && (add_bank == 2'(g));
    end
  end

  assign overlap_waddr = add_row;
  assign overlap_wdata = word_new;

  // WRITE-BACK STAGES
  // The match with the older write is made a cycle earlier, against stage 1, so stage 2 keeps only
  // the word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= add_write;
    end
  end

  always_ff @(posedge clk) begin
    writeback_bank <= add_bank;
    writeback_row <= add_row;
    writeback_word[1] <= word_new;
    writeback_word[2] <= writeback_word[1];
  end

  // BEAT ASSEMBLY
  always_ff @(posedge clk) begin
    if (add_send) begin
      beat_lane[add_lane] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_push <= 1'b0;
      beat_final <= 1'b0;
    end else begin
      beat_push <= add_send && (add_lane == 2'd3);
      beat_final <= add_send && (add_lane == 2'd3) && add_final;
    end
  end

  // OUTPUT QUEUE
  // Fifteen words and the output register hold the 16 beats that the feeder's credit allows. Every
  // beat enters the queue, so the queue's clock gates never wait for iout_ready, which arrives late
  // in the cycle. Only the output register's load follows the handshake.
  assign pop = iout_valid && iout_ready;
  assign queue_empty = (queue_count == '0);
  assign out_free = !out_valid || pop;
  assign store = beat_push;
  assign refill = out_free && !queue_empty;
  assign count_kept = queue_count + 4'(beat_push);
  assign count_freed = count_kept - 4'd1;

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic        word_clk;
    logic [64:0] word;

    ola_clock_gate u_gate (
      .clk      (clk),
      .enable   (store && (write_index == 4'(i))),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {beat_final, beat_lane[3], beat_lane[2], beat_lane[1], beat_lane[0]};
    end

    assign queue_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      {out_final, iout_data} <= queue_word[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      queue_count <= '0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (out_free) begin
        out_valid <= !queue_empty;
      end
      queue_count <= refill ? count_freed : count_kept;
      if (store) begin
        write_index <= (write_index == 4'(QUEUE_WORDS - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (refill) begin
        read_index <= (read_index == 4'(QUEUE_WORDS - 1)) ? 4'd0 : read_index + 4'd1;
      end
    end
  end

  // Nothing leaves while the core is in reset, including the first cycle of rst_n low.
  assign iout_valid = out_valid && rst_n;

  // CREDIT AND ZONE COUNT
  // A zone that is not the last of its strip can send its last beat before the held results of its
  // last row reach the add stage, so it is counted once its last beat has left and its clip total
  // is complete. ZONES and CLIPPED then take the zone on the same edge.
  assign zone_counted = (zone_sent || beats_waiting) && results_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_beat <= 1'b0;
      credit_pixel <= 1'b0;
      zone_sent <= 1'b0;
      beats_waiting <= 1'b0;
      results_waiting <= 1'b0;
      results_ready <= 1'b0;
      zones_done <= '0;
    end else begin
      credit_beat <= pop;
      credit_pixel <= add_write && add_hold;
      zone_sent <= pop && out_final;
      beats_waiting <= (zone_sent || beats_waiting) && !zone_counted;
      results_waiting <= result_end || (results_waiting && !zone_counted);
      results_ready <= results_waiting && !zone_counted;
      if (zone_counted) begin
        zones_done <= zones_done + 16'd1;
      end
    end
  end

  // CLIPPED RESULTS
  // Every result of a zone counts once if the reduction, the window product, the window multiply or
  // the overlap add saturated for it. The flag is registered after the add, whose carry is already
  // the stage's longest path. The sum of CLIPPED and the zone's total is registered in the cycle
  // before it can join, so the join is a plain load.
  assign pixel_clipped = add_valid && (add_clip || total[16]);
  assign zone_clips_next = zone_clips + 13'(result_clipped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_clipped <= 1'b0;
      result_end <= 1'b0;
      zone_clips <= '0;
      finished_clips <= '0;
      clipped <= '0;
    end else begin
      result_clipped <= pixel_clipped;
      result_end <= add_valid && add_end;
      if (result_end) begin
        zone_clips <= '0;
        finished_clips <= zone_clips_next;
      end else begin
        zone_clips <= zone_clips_next;
      end
      if (zone_counted) begin
        clipped <= clipped_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    clipped_sum <= clipped + 16'(finished_clips);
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

  p_reduce_to_write: assert property (@(posedge clk)
    REDUCE_TO_WRITE <= REDUCE_TO_WRITE_LIMIT);

  p_write_latency: assert property (@(posedge clk) disable iff (!reset_seen)
    !($past(rst_n, 1) && $past(rst_n, 2)) || (add_write == $past(in_access, WRITE_LATENCY - 1)));

  p_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !store || (queue_count != 4'(QUEUE_WORDS)) || refill);

  p_held_consistent: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !add_write || (add_held == base[16*add_lane +: 16]));

  c_forward_newest: cover property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    add_write && !add_zero && add_forward_newest);

  c_forward_older: cover property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    add_write && !add_zero && add_forward_older && !add_forward_newest);
`endif

endmodule

// Sum of the eight weighted terms, rounded and saturated to 16 bits.
module ola_reduce
  import ola_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [TERMS-1:0]    term_valid,
  input  logic [TERMS*16-1:0] term_data,

  output logic                capture_valid,
  output logic                sum_valid,
  output logic [15:0]         sum_data,
  output logic                sum_clip            // sum_data saturated
);

  localparam int REDUCE_LATENCY = 3;          // capture_valid to sum_valid

  logic [15:0] term [TERMS];
  logic [16:0] pair_sum [TERMS/2];            // tiles 2c and 2c+1
  logic [17:0] quad_sum [2];
  logic [16:0] rounded;
  logic [REDUCE_LATENCY:1] level_valid;

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= &term_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS; t++) begin
      term[t] <= term_data[16*t +: 16];
    end
  end

  // ADDER LEVELS
  always_ff @(posedge clk) begin
    for (int p = 0; p < TERMS/2; p++) begin
      pair_sum[p] <= 17'(term[2*p]) + 17'(term[2*p+1]);
    end
  end

  always_ff @(posedge clk) begin
    quad_sum[0] <= 18'(pair_sum[0]) + 18'(pair_sum[1]);
    quad_sum[1] <= 18'(pair_sum[2]) + 18'(pair_sum[3]);
  end

  // Eight 16-bit terms plus the rounding constant stay below 2**19.
  assign rounded = 17'((19'(quad_sum[0]) + 19'(quad_sum[1]) + 19'd2) >> 2);

  always_ff @(posedge clk) begin
    sum_data <= rounded[16] ? 16'hFFFF : rounded[15:0];
    sum_clip <= rounded[16];
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_valid <= '0;
    end else begin
      level_valid <= {level_valid[REDUCE_LATENCY-1:1], capture_valid};
    end
  end

  assign sum_valid = level_valid[REDUCE_LATENCY];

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

  p_terms_aligned: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (term_valid == '0) || (&term_valid));
`endif

endmodule

// Coefficient shadow registers of a tile and the active copies used by its datapath.
module ola_tile_coef
  import ola_pkg::*;
#(
  parameter int CORRECTION_BITS = 10
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       coef_valid,
  input  logic [2:0]                 coef_index,
  input  logic [31:0]                coef_data,
  input  logic                       column_load,          // zone start at T0
  input  logic                       row_load,             // zone start at T1
  input  logic                       weight_load,          // zone start at T6
  output logic [TAPS-1:0][15:0]      column_tap,
  output logic [TAPS-1:0][3:0]       booth_one_re,
  output logic [TAPS-1:0][3:0]       booth_two_re,
  output logic [TAPS-1:0][3:0]       booth_sign_re,
  output logic [TAPS-1:0][3:0]       booth_one_im,
  output logic [TAPS-1:0][3:0]       booth_two_im,
  output logic [TAPS-1:0][3:0]       booth_sign_im,
  output logic [CORRECTION_BITS-1:0] booth_correction_re,
  output logic [CORRECTION_BITS-1:0] booth_correction_im,
  output logic [7:0]                 weight
);

  logic [TAPS-1:0][31:0]      shadow_word;        // kernel bits [32 TAPS-1:0]
  logic [2*TAPS-1:0][15:0]    shadow_tap;         // column taps, then row taps
  logic [7:0]                 shadow_weight_q;
  logic [TAPS-1:0][15:0]      column_tap_q;
  logic [TAPS-1:0][3:0]       booth_one_re_q;
  logic [TAPS-1:0][3:0]       booth_two_re_q;
  logic [TAPS-1:0][3:0]       booth_sign_re_q;
  logic [TAPS-1:0][3:0]       booth_one_im_q;
  logic [TAPS-1:0][3:0]       booth_two_im_q;
  logic [TAPS-1:0][3:0]       booth_sign_im_q;
  logic [CORRECTION_BITS-1:0] booth_correction_re_q;
  logic [CORRECTION_BITS-1:0] booth_correction_im_q;
  logic [7:0]                 weight_q;

  // Radix-4 Booth digit of tap bits {high, middle, low}, returned as {sign, two, one}
  function automatic logic [2:0] booth_digit(logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // Sign flags of a tap's four digits, each at its digit weight
  function automatic logic [CORRECTION_BITS-1:0] correction(logic [3:0] sign);
    return CORRECTION_BITS'({sign[3], 1'b0, sign[2], 1'b0, sign[1], 1'b0, sign[0]});
  endfunction

  // SHADOW REGISTERS
  for (genvar i = 0; i < TAPS; i++) begin : gen_shadow
    logic        word_clk;
    logic [31:0] word_q;

    ola_clock_gate u_gate (
      .clk      (clk),
      .enable   (coef_valid && coef_index == 3'(i)),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= coef_data;
    end

    assign shadow_word[i] = word_q;
  end

  assign shadow_tap = shadow_word;

  logic shadow_weight_clk;

  ola_clock_gate u_shadow_weight_gate (
    .clk      (clk),
    .enable   (coef_valid && coef_index == 3'(COEF_WORDS - 1)),
    .scan_en  (scan_en),
    .gated_clk(shadow_weight_clk)
  );

  always_ff @(posedge shadow_weight_clk) begin
    shadow_weight_q <= coef_data[7:0];
  end

  // COLUMN TAPS
  // The zone-start column is already in T0 when its taps are copied, so it takes them straight
  // from the shadows.
  logic column_clk;

  ola_clock_gate u_column_gate (
    .clk      (clk),
    .enable   (column_load),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_tap_q <= shadow_tap[TAPS-1:0];
  end

  assign column_tap = column_load ? shadow_tap[TAPS-1:0] : column_tap_q;

  // ROW TAPS
  // Every negative digit needs +1 at its weight, and their sum enters the row pass as one more
  // row. The Im x Im products of the real sum use the negated tap, whose sign flags are inverted.
  logic                       row_clk;
  logic [TAPS-1:0][3:0]       one_re;
  logic [TAPS-1:0][3:0]       two_re;
  logic [TAPS-1:0][3:0]       sign_re;
  logic [TAPS-1:0][3:0]       one_im;
  logic [TAPS-1:0][3:0]       two_im;
  logic [TAPS-1:0][3:0]       sign_im;
  logic [CORRECTION_BITS-1:0] correction_re;
  logic [CORRECTION_BITS-1:0] correction_im;

  always_comb begin
    correction_re = '0;
    correction_im = '0;
    for (int j = 0; j < TAPS; j++) begin
      logic [15:0] tap;
      logic [8:0]  tap_re;
      logic [8:0]  tap_im;
      logic [3:0]  one_re_j;
      logic [3:0]  two_re_j;
      logic [3:0]  sign_re_j;
      logic [3:0]  one_im_j;
      logic [3:0]  two_im_j;
      logic [3:0]  sign_im_j;
      tap = shadow_tap[TAPS+j];
      tap_re = {tap[7:0], 1'b0};
      tap_im = {tap[15:8], 1'b0};
      for (int d = 0; d < 4; d++) begin
        logic [2:0] digit_re;
        logic [2:0] digit_im;
        digit_re = booth_digit(tap_re[2*d+:3]);
        digit_im = booth_digit(tap_im[2*d+:3]);
        sign_re_j[d] = digit_re[2];
        two_re_j[d] = digit_re[1];
        one_re_j[d] = digit_re[0];
        sign_im_j[d] = digit_im[2];
        two_im_j[d] = digit_im[1];
        one_im_j[d] = digit_im[0];
      end
      one_re[j] = one_re_j;
      two_re[j] = two_re_j;
      sign_re[j] = sign_re_j;
      one_im[j] = one_im_j;
      two_im[j] = two_im_j;
      sign_im[j] = sign_im_j;
      correction_re = correction_re + correction(sign_re_j) + correction(~sign_im_j);
      correction_im = correction_im + correction(sign_re_j) + correction(sign_im_j);
    end
  end

  ola_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (row_load),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    booth_one_re_q <= one_re;
    booth_two_re_q <= two_re;
    booth_sign_re_q <= sign_re;
    booth_one_im_q <= one_im;
    booth_two_im_q <= two_im;
    booth_sign_im_q <= sign_im;
    booth_correction_re_q <= correction_re;
    booth_correction_im_q <= correction_im;
  end

  assign booth_one_re = booth_one_re_q;
  assign booth_two_re = booth_two_re_q;
  assign booth_sign_re = booth_sign_re_q;
  assign booth_one_im = booth_one_im_q;
  assign booth_two_im = booth_two_im_q;
  assign booth_sign_im = booth_sign_im_q;
  assign booth_correction_re = booth_correction_re_q;
  assign booth_correction_im = booth_correction_im_q;

  // WEIGHT
  logic weight_clk;

  ola_clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (weight_load),
    .scan_en  (scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_q <= shadow_weight_q;
  end

  assign weight = weight_q;

endmodule

// Convolution tile computing one weighted kernel term per output pixel.
module ola_tile
  import ola_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                col_valid,
  input  logic                col_row_start,
  input  logic                col_zone_start,
  input  logic [COL_BITS-1:0] col_data,
  input  logic                coef_valid,
  input  logic [2:0]          coef_index,
  input  logic [31:0]         coef_data,
  output logic                term_valid,
  output logic [15:0]         term_data,
  input  logic                scan_en,
  // Scan chains are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out
);

  // SIZES
  localparam int STAGES = 10;                                      // T0 to T9
  localparam int SLOT_STOP = ZONE + LEAD;                          // first slot after the last term
  localparam int COLUMN_WIDTH = $clog2(TAPS * 63 * 128 + 16) + 1;  // column sum before rounding
  localparam int ROW_WIDTH = $clog2(TAPS * 2048 * 255 + 64) + 1;   // row sum before rounding
  localparam int ROW_HIGH = ROW_WIDTH - 6;                         // row sum bits kept by rnd(., 6)
  localparam int ROW_SPLIT = 12;                                   // row sum bits added in T4
  localparam int HEAD_BITS = COLUMN_WIDTH - 4;                     // column sum kept by rnd(., 4)
  localparam int COLUMN_ROWS = 6 * TAPS + 1;                       // partial products and offset
  localparam int COLUMN_SUM_ROWS = 4;                              // carry-save rows at T1
  localparam int ROW_ROWS = 8 * TAPS + 2;                          // Booth rows, corrections, offset
  localparam int CORRECTION_BITS = $clog2(2 * TAPS * 85 + 1);      // sum of negative digit flags
  localparam int ROW_PARTIAL_ROWS = 9;                             // carry-save rows at T3
  localparam int SQUARE_ROWS = 19;                                 // two squares and offset
  localparam int WEIGHT_ROWS = 9;                                  // partial products and rounding

  // Baugh-Wooley sign terms of every column product cost -63 * 128 per tap, and rnd(., 4) adds 8.
  localparam logic [COLUMN_WIDTH-1:0] COLUMN_OFFSET = COLUMN_WIDTH'(8 - TAPS * 63 * 128);
  // Sign extension of every Booth row costs -85 * 2**12 per tap part, and rnd(., 6) adds 32.
  localparam logic [ROW_WIDTH-1:0] ROW_OFFSET = ROW_WIDTH'(32 - 2 * TAPS * 85 * 4096);
  // Sign terms of both squares cancel to 2**17 modulo 2**32, and rnd(., 14) adds 2**13.
  localparam logic [31:0] SQUARE_OFFSET = 32'h0002_2000;

  if (TILE_LATENCY > 12) begin : gen_latency_limit
    $fatal(1, "TILE_LATENCY must not exceed 12 cycles");
  end

  if (TILE_LATENCY != STAGES) begin : gen_latency_match
    $fatal(1, "TILE_LATENCY does not match the tile pipeline");
  end

  assign scan_out = '0;

  // T0 INPUT REGISTERS
  // The markers are taken only with col_valid, so they are qualified as they are registered.
  logic                col_valid_q;
  logic                col_row_start_q;
  logic                col_zone_start_q;
  logic [COL_BITS-1:0] col_data_q;
  logic                coef_valid_q;
  logic [2:0]          coef_index_q;
  logic [31:0]         coef_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid_q <= 1'b0;
      col_row_start_q <= 1'b0;
      col_zone_start_q <= 1'b0;
      coef_valid_q <= 1'b0;
    end else begin
      col_valid_q <= col_valid;
      col_row_start_q <= col_valid && col_row_start;
      col_zone_start_q <= col_valid && col_zone_start;
      coef_valid_q <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    col_data_q <= col_data;
    coef_index_q <= coef_index;
    coef_data_q <= coef_data;
  end

  // ROW SLOTS AND MARKERS
  logic [6:0] slot;
  logic [6:0] slot_q;                       // slot of the next column in the row
  logic       shift_window_q;               // valid column at T1
  logic [6:1] zone_mark_q;                  // zone start at T1 to T6
  logic [9:1] term_mark_q;                  // column completes a term, at T1 to T9

  assign slot = col_row_start_q ? 7'd0 : slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 7'(SLOT_STOP);
      shift_window_q <= 1'b0;
      zone_mark_q <= '0;
      term_mark_q <= '0;
    end else begin
      if (col_valid_q && slot != 7'(SLOT_STOP)) begin
        slot_q <= slot + 7'd1;
      end
      shift_window_q <= col_valid_q;
      zone_mark_q <= {zone_mark_q[5:1], col_zone_start_q};
      term_mark_q <= {term_mark_q[8:1], col_valid_q && slot >= 7'(LEAD) && slot < 7'(SLOT_STOP)};
    end
  end

  // COEFFICIENTS
  logic [TAPS-1:0][15:0]      column_tap;
  logic [TAPS-1:0][3:0]       booth_one_re;
  logic [TAPS-1:0][3:0]       booth_two_re;
  logic [TAPS-1:0][3:0]       booth_sign_re;
  logic [TAPS-1:0][3:0]       booth_one_im;
  logic [TAPS-1:0][3:0]       booth_two_im;
  logic [TAPS-1:0][3:0]       booth_sign_im;
  logic [CORRECTION_BITS-1:0] booth_correction_re;
  logic [CORRECTION_BITS-1:0] booth_correction_im;
  logic [7:0]                 weight;

  ola_tile_coef #(
    .CORRECTION_BITS(CORRECTION_BITS)
  ) u_coef (
    .clk                (clk),
    .scan_en            (scan_en),
    .coef_valid         (coef_valid_q),
    .coef_index         (coef_index_q),
    .coef_data          (coef_data_q),
    .column_load        (col_zone_start_q),
    .row_load           (zone_mark_q[1]),
    .weight_load        (zone_mark_q[6]),
    .column_tap         (column_tap),
    .booth_one_re       (booth_one_re),
    .booth_two_re       (booth_two_re),
    .booth_sign_re      (booth_sign_re),
    .booth_one_im       (booth_one_im),
    .booth_two_im       (booth_two_im),
    .booth_sign_im      (booth_sign_im),
    .booth_correction_re(booth_correction_re),
    .booth_correction_im(booth_correction_im),
    .weight             (weight)
  );

  // T1 COLUMN PASS PRODUCTS
  // A pixel bit times a signed tap is {~(p & t[7]), p & t[6:0]} - 128, and the -128 terms are
  // gathered in COLUMN_OFFSET.
  logic [COLUMN_ROWS-1:0][COLUMN_WIDTH-1:0]     column_rows_re;
  logic [COLUMN_ROWS-1:0][COLUMN_WIDTH-1:0]     column_rows_im;
  logic [COLUMN_SUM_ROWS-1:0][COLUMN_WIDTH-1:0] column_reduced_re;
  logic [COLUMN_SUM_ROWS-1:0][COLUMN_WIDTH-1:0] column_reduced_im;
  logic [COLUMN_SUM_ROWS-1:0][COLUMN_WIDTH-1:0] column_sum_re_q;
  logic [COLUMN_SUM_ROWS-1:0][COLUMN_WIDTH-1:0] column_sum_im_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < TAPS; k++) begin
        logic [15:0] product;
        logic [7:0]  product_re;
        logic [7:0]  product_im;
        product = {16{col_data_q[6*k+b]}} & column_tap[k];
        product_re = product[7:0];
        product_im = product[15:8];
        column_rows_re[b*TAPS+k] = COLUMN_WIDTH'({~product_re[7], product_re[6:0]}) << b;
        column_rows_im[b*TAPS+k] = COLUMN_WIDTH'({~product_im[7], product_im[6:0]}) << b;
      end
    end
    column_rows_re[COLUMN_ROWS-1] = COLUMN_OFFSET;
    column_rows_im[COLUMN_ROWS-1] = COLUMN_OFFSET;
  end

  ola_tile_compressor #(
    .ROWS    (COLUMN_ROWS),
    .WIDTH   (COLUMN_WIDTH),
    .OUT_ROWS(COLUMN_SUM_ROWS)
  ) u_column_re (
    .rows_in (column_rows_re),
    .rows_out(column_reduced_re)
  );

  ola_tile_compressor #(
    .ROWS    (COLUMN_ROWS),
    .WIDTH   (COLUMN_WIDTH),
    .OUT_ROWS(COLUMN_SUM_ROWS)
  ) u_column_im (
    .rows_in (column_rows_im),
    .rows_out(column_reduced_im)
  );

  always_ff @(posedge clk) begin
    column_sum_re_q <= column_reduced_re;
    column_sum_im_q <= column_reduced_im;
  end

  // T2 COLUMN RESULT AND WINDOW
  logic [1:0][COLUMN_WIDTH-1:0] column_pair_re;
  logic [1:0][COLUMN_WIDTH-1:0] column_pair_im;
  logic [HEAD_BITS-1:0]         column_re;
  logic [HEAD_BITS-1:0]         column_im;
  logic [3:0]                   column_low_unused_re;
  logic [3:0]                   column_low_unused_im;

  function automatic logic [11:0] column_saturate(logic [HEAD_BITS-1:0] value);
    logic [HEAD_BITS-12:0] top;
    top = value[HEAD_BITS-1:11];
    if (&top || ~|top) begin
      return value[11:0];
    end
    return value[HEAD_BITS-1] ? 12'h800 : 12'h7ff;
  endfunction

  ola_tile_compressor #(
    .ROWS    (COLUMN_SUM_ROWS),
    .WIDTH   (COLUMN_WIDTH),
    .OUT_ROWS(2)
  ) u_column_final_re (
    .rows_in (column_sum_re_q),
    .rows_out(column_pair_re)
  );

  ola_tile_compressor #(
    .ROWS    (COLUMN_SUM_ROWS),
    .WIDTH   (COLUMN_WIDTH),
    .OUT_ROWS(2)
  ) u_column_final_im (
    .rows_in (column_sum_im_q),
    .rows_out(column_pair_im)
  );

  assign {column_re, column_low_unused_re} = column_pair_re[0] + column_pair_re[1];
  assign {column_im, column_low_unused_im} = column_pair_im[0] + column_pair_im[1];

  // Entry j of the window meets row tap j. The newest column sits in the head register still
  // unsaturated, because saturating it as well would not fit in T2. It is saturated in T3 and
  // again as it moves down to entry TAPS-2.
  logic                  window_clk;
  logic [HEAD_BITS-1:0]  window_head_re_q;
  logic [HEAD_BITS-1:0]  window_head_im_q;
  logic [TAPS-2:0][11:0] window_re_q;
  logic [TAPS-2:0][11:0] window_im_q;

  ola_clock_gate u_window_gate (
    .clk      (clk),
    .enable   (shift_window_q),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int j = 0; j < TAPS - 2; j++) begin
      window_re_q[j] <= zone_mark_q[1] ? 12'd0 : window_re_q[j+1];
      window_im_q[j] <= zone_mark_q[1] ? 12'd0 : window_im_q[j+1];
    end
    window_re_q[TAPS-2] <= zone_mark_q[1] ? 12'd0 : column_saturate(window_head_re_q);
    window_im_q[TAPS-2] <= zone_mark_q[1] ? 12'd0 : column_saturate(window_head_im_q);
    window_head_re_q <= column_re;
    window_head_im_q <= column_im;
  end

  // T3 ROW PASS PRODUCTS
  // Booth rows d * X with X a 12-bit window entry. A row is kept as {~sign, low 12 bits}, so
  // -2**12 per row goes to ROW_OFFSET, and the +1 of each negative digit comes in one more row.
  // The Im x Im products of the real sum use the negated tap, which only flips the sign flag.
  logic [TAPS-1:0][11:0]                      entry_re;
  logic [TAPS-1:0][11:0]                      entry_im;
  logic [ROW_ROWS-1:0][ROW_WIDTH-1:0]         row_rows_re;
  logic [ROW_ROWS-1:0][ROW_WIDTH-1:0]         row_rows_im;
  logic [ROW_PARTIAL_ROWS-1:0][ROW_WIDTH-1:0] row_reduced_re;
  logic [ROW_PARTIAL_ROWS-1:0][ROW_WIDTH-1:0] row_reduced_im;
  logic [ROW_PARTIAL_ROWS-1:0][ROW_WIDTH-1:0] row_partial_re_q;
  logic [ROW_PARTIAL_ROWS-1:0][ROW_WIDTH-1:0] row_partial_im_q;

  function automatic logic [ROW_WIDTH-1:0] booth_row(logic [11:0] value, logic one, logic two,
                                                      logic negative, int shift);
    logic [12:0] magnitude;
    logic [12:0] product;
    magnitude = ({13{one}} & {value[11], value}) | ({13{two}} & {value, 1'b0});
    product = magnitude ^ {13{negative}};
    return ROW_WIDTH'({~product[12], product[11:0]}) << shift;
  endfunction

  assign entry_re = {column_saturate(window_head_re_q), window_re_q};
  assign entry_im = {column_saturate(window_head_im_q), window_im_q};

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int j = 0; j < TAPS; j++) begin
        logic [3:0] one_re;
        logic [3:0] two_re;
        logic [3:0] sign_re;
        logic [3:0] one_im;
        logic [3:0] two_im;
        logic [3:0] sign_im;
        one_re = booth_one_re[j];
        two_re = booth_two_re[j];
        sign_re = booth_sign_re[j];
        one_im = booth_one_im[j];
        two_im = booth_two_im[j];
        sign_im = booth_sign_im[j];
        row_rows_re[(2*d)*TAPS+j] = booth_row(entry_re[j], one_re[d], two_re[d], sign_re[d], 2 * d);
        row_rows_re[(2*d+1)*TAPS+j] = booth_row(entry_im[j], one_im[d], two_im[d], ~sign_im[d], 2 * d);
        row_rows_im[(2*d)*TAPS+j] = booth_row(entry_re[j], one_im[d], two_im[d], sign_im[d], 2 * d);
        row_rows_im[(2*d+1)*TAPS+j] = booth_row(entry_im[j], one_re[d], two_re[d], sign_re[d], 2 * d);
      end
    end
    row_rows_re[ROW_ROWS-2] = ROW_WIDTH'(booth_correction_re);
    row_rows_im[ROW_ROWS-2] = ROW_WIDTH'(booth_correction_im);
    row_rows_re[ROW_ROWS-1] = ROW_OFFSET;
    row_rows_im[ROW_ROWS-1] = ROW_OFFSET;
  end

  ola_tile_compressor #(
    .ROWS    (ROW_ROWS),
    .WIDTH   (ROW_WIDTH),
    .OUT_ROWS(ROW_PARTIAL_ROWS)
  ) u_row_re (
    .rows_in (row_rows_re),
    .rows_out(row_reduced_re)
  );

  ola_tile_compressor #(
    .ROWS    (ROW_ROWS),
    .WIDTH   (ROW_WIDTH),
    .OUT_ROWS(ROW_PARTIAL_ROWS)
  ) u_row_im (
    .rows_in (row_rows_im),
    .rows_out(row_reduced_im)
  );

  always_ff @(posedge clk) begin
    row_partial_re_q <= row_reduced_re;
    row_partial_im_q <= row_reduced_im;
  end

  // T4 ROW PASS COMPRESSION AND LOW ADD
  // The carry-save pair is added below bit ROW_SPLIT here, to shorten the add in T5.
  logic [1:0][ROW_WIDTH-1:0]      row_pair_re;
  logic [1:0][ROW_WIDTH-1:0]      row_pair_im;
  logic [ROW_SPLIT-7:0]           row_low_re;
  logic [ROW_SPLIT-7:0]           row_low_im;
  logic                           row_low_carry_re;
  logic                           row_low_carry_im;
  logic [5:0]                     row_low_unused_re;
  logic [5:0]                     row_low_unused_im;
  logic [ROW_WIDTH-ROW_SPLIT-1:0] row_sum_re_q;       // sum bits from ROW_SPLIT up
  logic [ROW_WIDTH-ROW_SPLIT-1:0] row_sum_im_q;
  logic [ROW_WIDTH-ROW_SPLIT-1:0] row_carry_re_q;     // carry bits from ROW_SPLIT up
  logic [ROW_WIDTH-ROW_SPLIT-1:0] row_carry_im_q;
  logic [ROW_SPLIT-7:0]           row_low_re_q;       // finished bits 6 to ROW_SPLIT-1
  logic [ROW_SPLIT-7:0]           row_low_im_q;
  logic                           row_low_carry_re_q; // carry into bit ROW_SPLIT
  logic                           row_low_carry_im_q;

  ola_tile_compressor #(
    .ROWS    (ROW_PARTIAL_ROWS),
    .WIDTH   (ROW_WIDTH),
    .OUT_ROWS(2)
  ) u_row_final_re (
    .rows_in (row_partial_re_q),
    .rows_out(row_pair_re)
  );

  ola_tile_compressor #(
    .ROWS    (ROW_PARTIAL_ROWS),
    .WIDTH   (ROW_WIDTH),
    .OUT_ROWS(2)
  ) u_row_final_im (
    .rows_in (row_partial_im_q),
    .rows_out(row_pair_im)
  );

  assign {row_low_carry_re, row_low_re, row_low_unused_re} =
      {1'b0, row_pair_re[0][ROW_SPLIT-1:0]} + {1'b0, row_pair_re[1][ROW_SPLIT-1:0]};
  assign {row_low_carry_im, row_low_im, row_low_unused_im} =
      {1'b0, row_pair_im[0][ROW_SPLIT-1:0]} + {1'b0, row_pair_im[1][ROW_SPLIT-1:0]};

  always_ff @(posedge clk) begin
    row_sum_re_q <= row_pair_re[0][ROW_WIDTH-1:ROW_SPLIT];
    row_sum_im_q <= row_pair_im[0][ROW_WIDTH-1:ROW_SPLIT];
    row_carry_re_q <= row_pair_re[1][ROW_WIDTH-1:ROW_SPLIT];
    row_carry_im_q <= row_pair_im[1][ROW_WIDTH-1:ROW_SPLIT];
    row_low_re_q <= row_low_re;
    row_low_im_q <= row_low_im;
    row_low_carry_re_q <= row_low_carry_re;
    row_low_carry_im_q <= row_low_carry_im;
  end

  // T5 ROW PASS RESULT
  logic [ROW_HIGH-1:0] row_total_re;
  logic [ROW_HIGH-1:0] row_total_im;
  logic [15:0]         row_re_q;
  logic [15:0]         row_im_q;

  function automatic logic [15:0] row_saturate(logic [ROW_HIGH-1:0] total);
    logic [ROW_HIGH-16:0] top;
    top = total[ROW_HIGH-1:15];
    if (&top || ~|top) begin
      return total[15:0];
    end
    return total[ROW_HIGH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  assign row_total_re[ROW_SPLIT-7:0] = row_low_re_q;
  assign row_total_im[ROW_SPLIT-7:0] = row_low_im_q;
  assign row_total_re[ROW_HIGH-1:ROW_SPLIT-6] = row_sum_re_q + row_carry_re_q
                                              + (ROW_WIDTH - ROW_SPLIT)'(row_low_carry_re_q);
  assign row_total_im[ROW_HIGH-1:ROW_SPLIT-6] = row_sum_im_q + row_carry_im_q
                                              + (ROW_WIDTH - ROW_SPLIT)'(row_low_carry_im_q);

  always_ff @(posedge clk) begin
    row_re_q <= row_saturate(row_total_re);
    row_im_q <= row_saturate(row_total_im);
  end

  // T6 SQUARE PRODUCTS
  // Triangular square matrix of a signed value. The negative terms -(s & x[i]) * 2**(i+16) are
  // entered inverted, and row i shares a row with row i + 9 where they do not overlap.
  logic [SQUARE_ROWS-1:0][31:0] square_rows;
  logic [1:0][31:0]             square_reduced;
  logic [31:0]                  square_sum_q;
  logic [31:0]                  square_carry_q;

  function automatic logic [8:0][31:0] square_matrix(logic [15:0] value);
    logic [14:0][31:0] partial;
    logic [8:0][31:0]  packed_rows;
    for (int i = 0; i < 15; i++) begin
      logic [31:0] row;
      row = '0;
      row[2*i] = value[i];
      for (int j = i + 1; j < 15; j++) begin
        row[i+j+1] = value[i] & value[j];
      end
      row[i+16] = ~(value[15] & value[i]);
      if (i == 0) begin
        row[30] = value[15];
      end
      partial[i] = row;
    end
    for (int i = 0; i < 6; i++) begin
      packed_rows[i] = partial[i] | partial[i+9];
    end
    for (int i = 6; i < 9; i++) begin
      packed_rows[i] = partial[i];
    end
    return packed_rows;
  endfunction

  assign square_rows = {SQUARE_OFFSET, square_matrix(row_im_q), square_matrix(row_re_q)};

  ola_tile_compressor #(
    .ROWS    (SQUARE_ROWS),
    .WIDTH   (32),
    .OUT_ROWS(2)
  ) u_square (
    .rows_in (square_rows),
    .rows_out(square_reduced)
  );

  always_ff @(posedge clk) begin
    square_sum_q <= square_reduced[0];
    square_carry_q <= square_reduced[1];
  end

  // T7 SQUARE RESULT
  logic [17:0] square_total;
  logic [13:0] square_low_unused;
  logic [15:0] square_q;

  assign {square_total, square_low_unused} = square_sum_q + square_carry_q;

  always_ff @(posedge clk) begin
    square_q <= (|square_total[17:16]) ? 16'hffff : square_total[15:0];
  end

  // T8 WEIGHT PRODUCTS
  logic [WEIGHT_ROWS-1:0][23:0] weight_rows;
  logic [1:0][23:0]             weight_pair;
  logic                         weight_low_carry;
  logic [6:0]                   weight_low_unused;
  logic [16:0]                  weight_sum_q;
  logic [16:0]                  weight_carry_q;
  logic                         weight_low_carry_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      weight_rows[k] = 24'({16{weight[k]}} & square_q) << k;
    end
    weight_rows[WEIGHT_ROWS-1] = 24'd64;
  end

  ola_tile_compressor #(
    .ROWS    (WEIGHT_ROWS),
    .WIDTH   (24),
    .OUT_ROWS(2)
  ) u_weight (
    .rows_in (weight_rows),
    .rows_out(weight_pair)
  );

  assign {weight_low_carry, weight_low_unused} =
      {1'b0, weight_pair[0][6:0]} + {1'b0, weight_pair[1][6:0]};

  always_ff @(posedge clk) begin
    weight_sum_q <= weight_pair[0][23:7];
    weight_carry_q <= weight_pair[1][23:7];
    weight_low_carry_q <= weight_low_carry;
  end

  // T9 WEIGHT RESULT AND OUTPUT REGISTER
  // The weight stage is split over T8 and T9 for timing, so the final add and saturation sit in
  // front of the output register.
  logic [16:0] weight_total;
  logic [15:0] term_data_q;

  assign weight_total = weight_sum_q + weight_carry_q + 17'(weight_low_carry_q);

  always_ff @(posedge clk) begin
    term_data_q <= weight_total[16] ? 16'hffff : weight_total[15:0];
  end

  assign term_valid = term_mark_q[9];
  assign term_data = term_data_q;

  // LATENCY CHECK
  // A second slot count on the raw inputs predicts which cycles carry a term.
  logic [6:0]              check_slot;
  logic [6:0]              check_slot_q;
  logic [TILE_LATENCY-1:0] check_term_q;

  assign check_slot = col_row_start ? 7'd0 : check_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_slot_q <= 7'(SLOT_STOP);
      check_term_q <= '0;
    end else begin
      if (col_valid && check_slot != 7'(SLOT_STOP)) begin
        check_slot_q <= check_slot + 7'd1;
      end
      check_term_q <= {check_term_q[TILE_LATENCY-2:0],
                       col_valid && check_slot >= 7'(LEAD) && check_slot < 7'(SLOT_STOP)};
    end
  end

`ifndef SYNTHESIS
  // Gate-level runs of the top start every register at random. The tile's reset comes from a
  // register stage there, which can start low for one cycle, so the check starts once the reset has
  // been low at two edges in a row.
  /* verilator lint_off PROCASSINIT */
  bit reset_low = 1'b0;
  bit reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    reset_low <= rst_n === 1'b0;
    if (rst_n === 1'b0 && reset_low) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      term_latency: assert (term_valid == check_term_q[TILE_LATENCY-1]);
    end
  end
`endif

endmodule

// Carry-save reduction of partial-product rows by levels of full adders.
module ola_tile_compressor #(
  parameter int ROWS     = 3,
  parameter int WIDTH    = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  if (OUT_ROWS < 2) begin : gen_rows_check
    $fatal(1, "ola_tile_compressor cannot reduce below two rows");
  end

  if (ROWS <= OUT_ROWS) begin : gen_done
    assign rows_out = (OUT_ROWS * WIDTH)'(rows_in);
  end else begin : gen_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = ROWS - GROUPS;

    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // FULL ADDERS
    // Each group of three rows becomes a sum row and a carry row one bit up. Carries out of the top
    // bit are dropped, because every sum is taken modulo 2**WIDTH.
    for (genvar g = 0; g < GROUPS; g++) begin : gen_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows_in[3*g];
      assign b = rows_in[3*g+1];
      assign c = rows_in[3*g+2];
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                 | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // ROWS LEFT OVER
    for (genvar k = 3 * GROUPS; k < ROWS; k++) begin : gen_pass
      assign next_rows[k-GROUPS] = rows_in[k];
    end

    ola_tile_compressor #(
      .ROWS    (NEXT_ROWS),
      .WIDTH   (WIDTH),
      .OUT_ROWS(OUT_ROWS)
    ) u_next (
      .rows_in (next_rows),
      .rows_out(rows_out)
    );
  end

endmodule

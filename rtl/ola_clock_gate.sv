// Clock gate wrapper around the ASAP7 integrated clock gating cells.
module ola_clock_gate #(
  parameter int DRIVE = 1
) (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // An SRAM clock pin is 25 fF, which ICGx1 would drive with 291 ps of slew at SS, so the SRAM gates
  // take DRIVE = 4 (ICGx4, about 77 ps). Any other value gives ICGx1.
  if (DRIVE == 4) begin : g_cell
    ICGx4_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (scan_en),
      .GCLK(gated_clk)
    );
  end else begin : g_cell
    ICGx1_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (enable),
      .SE  (scan_en),
      .GCLK(gated_clk)
    );
  end

endmodule

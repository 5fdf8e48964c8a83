// Line-buffer bank wrapper around the fakeram_32x46 macro, with its clock gate.
module ola_sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [4:0]  addr,
  input  logic [45:0] wdata,
  output logic [45:0] rdata
);

  logic gated_clk;

  // Each access strobe gates the macro's clock pin for its own edge, so that an idle macro's clock
  // pin draws no power. In shift scan_en opens the gate, as for the registers' gates.
  ola_clock_gate #(.DRIVE(4)) u_clock_gate (
    .clk      (clk),
    .enable   (ce),
    .scan_en  (scan_en),
    .gated_clk(gated_clk)
  );

  fakeram_32x46 u_macro (
    .clk    (gated_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule

// Overlap bank wrapper around the fakeregfile_128x64 register file, with a clock gate for each port.
module ola_sram_overlap (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Each port's access strobe gates that port's clock pin for its own edge, so that an idle port's clock
  // pin draws no power. In shift scan_en opens the gate, as for the registers' gates.
  ola_clock_gate #(.DRIVE(4)) u_read_gate (
    .clk      (clk),
    .enable   (ren),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  ola_clock_gate #(.DRIVE(4)) u_write_gate (
    .clk      (clk),
    .enable   (wen),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  // Both ports on the gated core clock, whole-word writes
  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule

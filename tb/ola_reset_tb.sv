// Four-state reset check of ola_top: no control output may be unknown once both resets have acted.
`timescale 1ns/1ps
module ola_reset_tb;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        rin_ready;
  logic        iout_valid;
  logic [63:0] iout_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_out;
  logic [15:0] checked;
  logic [15:0] unknown;
  logic        skip_reset;

  ola_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .rin_valid    (1'b0),
    .rin_ready    (rin_ready),
    .rin_data     (48'd0),
    .iout_valid   (iout_valid),
    .iout_ready   (1'b1),
    .iout_data    (iout_data),
    .s_axi_awaddr (16'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (32'd0),
    .s_axi_wstrb  (4'd0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr (16'd0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // aclk is clk divided by two, rising on every second rising edge of clk
  always #0.4445 clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  // CONTROL OUTPUTS
  assign unknown = {
    $isunknown(rin_ready),
    $isunknown(iout_valid),
    $isunknown(s_axi_awready),
    $isunknown(s_axi_wready),
    $isunknown(s_axi_bvalid),
    $isunknown(s_axi_arready),
    $isunknown(s_axi_rvalid),
    $isunknown(scan_out),
    8'd0
  };

  task automatic check(input string phase);
    if (unknown != 16'd0) begin
      $display("RESET FAIL: unknown control output 0x%04h %s at %0t", unknown, phase, $time);
      $finish;
    end
    checked = checked + 16'd1;
  endtask

  initial begin
    checked = 16'd0;
    skip_reset = $test$plusargs("skip_reset");

    // BOTH RESETS FROM AN UNKNOWN START
    if (skip_reset) begin
      rst_n = 1'b1;
      aresetn = 1'b1;
    end
    repeat (8) @(posedge clk);
    #0.1 check("during both resets");
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #0.1 check("after both resets");
    end

    // EACH RESET ALONE
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1 check("during rst_n alone");
    rst_n = 1'b1;
    repeat (50) begin
      @(posedge clk);
      #0.1 check("after rst_n alone");
    end
    @(posedge aclk);
    aresetn = 1'b0;
    repeat (4) @(posedge clk);
    #0.1 check("during aresetn alone");
    aresetn = 1'b1;
    repeat (50) begin
      @(posedge clk);
      #0.1 check("after aresetn alone");
    end

    $display("RESET PASS: %0d cycles checked", checked);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module sram_clock_bench;

  ola_tb bench ();

  // KERNEL AND WINDOW RAMS
  sram_clock_probe #(.PIN("u_kernel.u_macro.clk"), .STROBE("kernel_ce")) u_kernel_clk (
    .clk         (bench.dut.u_kernel.clk),
    .strobe      (bench.dut.u_kernel.ce),
    .top_strobe  (bench.dut.kernel_ce),
    .macro_enable(bench.dut.u_kernel.u_macro.ce_in),
    .pin         (bench.dut.u_kernel.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_window.u_macro.clk"), .STROBE("window_ce")) u_window_clk (
    .clk         (bench.dut.u_window.clk),
    .strobe      (bench.dut.u_window.ce),
    .top_strobe  (bench.dut.window_ce),
    .macro_enable(bench.dut.u_window.u_macro.ce_in),
    .pin         (bench.dut.u_window.u_macro.clk)
  );

  // LINE BUFFER BANKS
  sram_clock_probe #(.PIN("u_line0.u_macro.clk"), .STROBE("line_ce")) u_line0_clk (
    .clk         (bench.dut.u_line0.clk),
    .strobe      (bench.dut.u_line0.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line0.u_macro.ce_in),
    .pin         (bench.dut.u_line0.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line1.u_macro.clk"), .STROBE("line_ce")) u_line1_clk (
    .clk         (bench.dut.u_line1.clk),
    .strobe      (bench.dut.u_line1.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line1.u_macro.ce_in),
    .pin         (bench.dut.u_line1.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line2.u_macro.clk"), .STROBE("line_ce")) u_line2_clk (
    .clk         (bench.dut.u_line2.clk),
    .strobe      (bench.dut.u_line2.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line2.u_macro.ce_in),
    .pin         (bench.dut.u_line2.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line3.u_macro.clk"), .STROBE("line_ce")) u_line3_clk (
    .clk         (bench.dut.u_line3.clk),
    .strobe      (bench.dut.u_line3.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line3.u_macro.ce_in),
    .pin         (bench.dut.u_line3.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line4.u_macro.clk"), .STROBE("line_ce")) u_line4_clk (
    .clk         (bench.dut.u_line4.clk),
    .strobe      (bench.dut.u_line4.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line4.u_macro.ce_in),
    .pin         (bench.dut.u_line4.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line5.u_macro.clk"), .STROBE("line_ce")) u_line5_clk (
    .clk         (bench.dut.u_line5.clk),
    .strobe      (bench.dut.u_line5.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line5.u_macro.ce_in),
    .pin         (bench.dut.u_line5.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line6.u_macro.clk"), .STROBE("line_ce")) u_line6_clk (
    .clk         (bench.dut.u_line6.clk),
    .strobe      (bench.dut.u_line6.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line6.u_macro.ce_in),
    .pin         (bench.dut.u_line6.u_macro.clk)
  );

  sram_clock_probe #(.PIN("u_line7.u_macro.clk"), .STROBE("line_ce")) u_line7_clk (
    .clk         (bench.dut.u_line7.clk),
    .strobe      (bench.dut.u_line7.ce),
    .top_strobe  (bench.dut.line_ce),
    .macro_enable(bench.dut.u_line7.u_macro.ce_in),
    .pin         (bench.dut.u_line7.u_macro.clk)
  );

  // OVERLAP BANKS
  sram_clock_probe #(.PIN("u_overlap_bank0.u_macro.rclk"), .STROBE("overlap_ren[0]")) u_overlap_bank0_rclk (
    .clk         (bench.dut.u_overlap_bank0.clk),
    .strobe      (bench.dut.u_overlap_bank0.ren),
    .top_strobe  (bench.dut.overlap_ren[0]),
    .macro_enable(bench.dut.u_overlap_bank0.u_macro.ren_in),
    .pin         (bench.dut.u_overlap_bank0.u_macro.rclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank0.u_macro.wclk"), .STROBE("overlap_wen[0]")) u_overlap_bank0_wclk (
    .clk         (bench.dut.u_overlap_bank0.clk),
    .strobe      (bench.dut.u_overlap_bank0.wen),
    .top_strobe  (bench.dut.overlap_wen[0]),
    .macro_enable(bench.dut.u_overlap_bank0.u_macro.wen_in),
    .pin         (bench.dut.u_overlap_bank0.u_macro.wclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank1.u_macro.rclk"), .STROBE("overlap_ren[1]")) u_overlap_bank1_rclk (
    .clk         (bench.dut.u_overlap_bank1.clk),
    .strobe      (bench.dut.u_overlap_bank1.ren),
    .top_strobe  (bench.dut.overlap_ren[1]),
    .macro_enable(bench.dut.u_overlap_bank1.u_macro.ren_in),
    .pin         (bench.dut.u_overlap_bank1.u_macro.rclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank1.u_macro.wclk"), .STROBE("overlap_wen[1]")) u_overlap_bank1_wclk (
    .clk         (bench.dut.u_overlap_bank1.clk),
    .strobe      (bench.dut.u_overlap_bank1.wen),
    .top_strobe  (bench.dut.overlap_wen[1]),
    .macro_enable(bench.dut.u_overlap_bank1.u_macro.wen_in),
    .pin         (bench.dut.u_overlap_bank1.u_macro.wclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank2.u_macro.rclk"), .STROBE("overlap_ren[2]")) u_overlap_bank2_rclk (
    .clk         (bench.dut.u_overlap_bank2.clk),
    .strobe      (bench.dut.u_overlap_bank2.ren),
    .top_strobe  (bench.dut.overlap_ren[2]),
    .macro_enable(bench.dut.u_overlap_bank2.u_macro.ren_in),
    .pin         (bench.dut.u_overlap_bank2.u_macro.rclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank2.u_macro.wclk"), .STROBE("overlap_wen[2]")) u_overlap_bank2_wclk (
    .clk         (bench.dut.u_overlap_bank2.clk),
    .strobe      (bench.dut.u_overlap_bank2.wen),
    .top_strobe  (bench.dut.overlap_wen[2]),
    .macro_enable(bench.dut.u_overlap_bank2.u_macro.wen_in),
    .pin         (bench.dut.u_overlap_bank2.u_macro.wclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank3.u_macro.rclk"), .STROBE("overlap_ren[3]")) u_overlap_bank3_rclk (
    .clk         (bench.dut.u_overlap_bank3.clk),
    .strobe      (bench.dut.u_overlap_bank3.ren),
    .top_strobe  (bench.dut.overlap_ren[3]),
    .macro_enable(bench.dut.u_overlap_bank3.u_macro.ren_in),
    .pin         (bench.dut.u_overlap_bank3.u_macro.rclk)
  );

  sram_clock_probe #(.PIN("u_overlap_bank3.u_macro.wclk"), .STROBE("overlap_wen[3]")) u_overlap_bank3_wclk (
    .clk         (bench.dut.u_overlap_bank3.clk),
    .strobe      (bench.dut.u_overlap_bank3.wen),
    .top_strobe  (bench.dut.overlap_wen[3]),
    .macro_enable(bench.dut.u_overlap_bank3.u_macro.wen_in),
    .pin         (bench.dut.u_overlap_bank3.u_macro.wclk)
  );

endmodule

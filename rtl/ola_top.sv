// Top level of the overlap-add zone renderer.
module ola_top
  import ola_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic        rin_valid,
  output logic        rin_ready,
  input  logic [47:0] rin_data,

  output logic        iout_valid,
  input  logic        iout_ready,
  output logic [63:0] iout_data,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESET DISTRIBUTION
  // rst_n is registered beside its pin and again beside each clk unit and each tile, so that no
  // reset path crosses the die within a cycle. Every clk register enters and leaves reset two
  // cycles after the pin, all in the same cycle, and each port closes with its own unit's stage.
  // The stage registers are kept apart in synthesis (keep), since each is to stand by its loads.
  (* keep *) logic              rst_pin_n;
  (* keep *) logic              rst_feeder_n;
  (* keep *) logic              rst_loader_n;
  (* keep *) logic              rst_reduce_n;
  (* keep *) logic              rst_apodize_n;
  (* keep *) logic              rst_overlap_n;
  logic [TERMS-1:0]             rst_tile_n;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_feeder_n <= rst_pin_n;
    rst_loader_n <= rst_pin_n;
    rst_reduce_n <= rst_pin_n;
    rst_apodize_n <= rst_pin_n;
    rst_overlap_n <= rst_pin_n;
  end

  for (genvar t = 0; t < TERMS; t++) begin : g_tile_reset
    (* keep *) logic stage_n;

    always_ff @(posedge clk) begin
      stage_n <= rst_pin_n;
    end

    assign rst_tile_n[t] = stage_n;
  end

  // AXI AND QUEUE CROSSING
  logic                  aclk_phase;
  logic                  loader_phase;
  logic                  apodize_phase;
  logic                  axi_in_reset;
  logic [3:0]            queue_wr_ptr;
  logic [3:0]            queue_rd_ptr;
  logic [8:0]            queue_head;
  logic                  core_reset_flag;
  logic                  axi_reset_flag;
  logic                  core_busy;
  logic [15:0]           zones_done;
  logic [15:0]           clipped;

  // MEMORY WRITE REQUESTS
  logic                  kernel_req;
  logic [7:0]            kernel_addr;
  logic [255:0]          kernel_data;
  logic                  kernel_ack;
  logic                  window_req;
  logic [7:0]            window_addr;
  logic [63:0]           window_data;
  logic                  window_ack;

  // LINE BUFFERS
  logic                  line_ce;
  logic                  line_we;
  logic [4:0]            line_addr;
  logic [8*46-1:0]       line_wdata;
  logic [8*46-1:0]       line_rdata;

  // ZONE SEQUENCING AND CREDIT
  logic                  load_valid;
  logic [4:0]            load_set;
  logic                  load_ready;
  logic                  load_done;
  logic                  zone_issued;
  logic                  attr_valid;
  logic [1:0]            attr_window_set;
  logic                  attr_ignore;
  logic                  attr_last;
  logic                  credit_beat;
  logic                  credit_pixel;

  // COLUMN BROADCAST AND COEFFICIENT BUS
  logic                  col_valid;
  logic                  col_row_start;
  logic                  col_zone_start;
  logic [COL_BITS-1:0]   col_data;
  logic [TERMS-1:0]      coef_valid;
  logic [2:0]            coef_index;
  logic [31:0]           coef_data;

  // KERNEL RAM
  logic                  kernel_ce;
  logic                  kernel_we;
  logic [7:0]            kernel_ram_addr;
  logic [255:0]          kernel_wdata;
  logic [255:0]          kernel_rdata;

  // TERMS AND PIXELS
  logic [TERMS-1:0]      term_valid;
  logic [TERMS*16-1:0]   term_data;
  logic                  capture_valid;
  logic                  sum_valid;
  logic [15:0]           sum_data;
  logic                  sum_clip;
  logic                  pixel_clip;
  logic                  pixel_valid;
  logic [15:0]           pixel_data;
  logic [6:0]            pixel_x;
  logic [6:0]            pixel_y;
  logic                  pixel_ignore;
  logic                  pixel_last;

  // WINDOW RAM
  logic                  window_ce;
  logic                  window_we;
  logic [7:0]            window_ram_addr;
  logic [63:0]           window_wdata;
  logic [63:0]           window_rdata;

  // OVERLAP BANKS
  logic [3:0]            overlap_ren;
  logic [6:0]            overlap_raddr;
  logic [4*64-1:0]       overlap_rdata;
  logic [3:0]            overlap_wen;
  logic [6:0]            overlap_waddr;
  logic [63:0]           overlap_wdata;

  // Chains are stitched by scan insertion
  assign scan_out = '0;

  // AXI4-LITE SLAVE
  ola_axi u_axi (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .axi_in_reset   (axi_in_reset),
    .queue_wr_ptr   (queue_wr_ptr),
    .queue_head     (queue_head),
    .queue_rd_ptr   (queue_rd_ptr),
    .core_reset_flag(axi_reset_flag),
    .core_busy      (core_busy),
    .zones_done     (zones_done),
    .clipped        (clipped),
    .kernel_req     (kernel_req),
    .kernel_addr    (kernel_addr),
    .kernel_data    (kernel_data),
    .kernel_ack     (kernel_ack),
    .window_req     (window_req),
    .window_addr    (window_addr),
    .window_data    (window_data),
    .window_ack     (window_ack)
  );

  // RASTER FEEDER
  ola_feeder u_feeder (
    .clk            (clk),
    .rst_n          (rst_feeder_n),
    .rst_pin_n      (rst_pin_n),
    .rin_valid      (rin_valid),
    .rin_ready      (rin_ready),
    .rin_data       (rin_data),
    .line_ce        (line_ce),
    .line_we        (line_we),
    .line_addr      (line_addr),
    .line_wdata     (line_wdata),
    .line_rdata     (line_rdata),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .aclk_phase     (aclk_phase),
    .queue_wr_ptr   (queue_wr_ptr),
    .queue_head     (queue_head),
    .axi_in_reset   (axi_in_reset),
    .queue_rd_ptr   (queue_rd_ptr),
    .core_reset_flag(core_reset_flag),
    .axi_reset_flag (axi_reset_flag),
    .core_busy      (core_busy),
    .zones_done     (zones_done),
    .load_valid     (load_valid),
    .load_set       (load_set),
    .load_ready     (load_ready),
    .load_done      (load_done),
    .zone_issued    (zone_issued),
    .col_valid      (col_valid),
    .col_row_start  (col_row_start),
    .col_zone_start (col_zone_start),
    .col_data       (col_data),
    .attr_valid     (attr_valid),
    .attr_window_set(attr_window_set),
    .attr_ignore    (attr_ignore),
    .attr_last      (attr_last),
    .credit_beat    (credit_beat),
    .credit_pixel   (credit_pixel)
  );

  // LINE BUFFER BANKS
  ola_sram_line u_line0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[0*46 +: 46]),
    .rdata(line_rdata[0*46 +: 46])
  );

  ola_sram_line u_line1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[1*46 +: 46]),
    .rdata(line_rdata[1*46 +: 46])
  );

  ola_sram_line u_line2 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[2*46 +: 46]),
    .rdata(line_rdata[2*46 +: 46])
  );

  ola_sram_line u_line3 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[3*46 +: 46]),
    .rdata(line_rdata[3*46 +: 46])
  );

  ola_sram_line u_line4 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[4*46 +: 46]),
    .rdata(line_rdata[4*46 +: 46])
  );

  ola_sram_line u_line5 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[5*46 +: 46]),
    .rdata(line_rdata[5*46 +: 46])
  );

  ola_sram_line u_line6 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[6*46 +: 46]),
    .rdata(line_rdata[6*46 +: 46])
  );

  ola_sram_line u_line7 (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (line_ce),
    .we   (line_we),
    .addr (line_addr),
    .wdata(line_wdata[7*46 +: 46]),
    .rdata(line_rdata[7*46 +: 46])
  );

  // COEFFICIENT LOADER
  ola_coef_loader u_loader (
    .clk            (clk),
    .rst_n          (rst_loader_n),
    .scan_en        (scan_en),
    .kernel_ce      (kernel_ce),
    .kernel_we      (kernel_we),
    .kernel_ram_addr(kernel_ram_addr),
    .kernel_wdata   (kernel_wdata),
    .kernel_rdata   (kernel_rdata),
    .load_valid     (load_valid),
    .load_set       (load_set),
    .zone_issued    (zone_issued),
    .load_ready     (load_ready),
    .load_done      (load_done),
    .kernel_req     (kernel_req),
    .kernel_addr    (kernel_addr),
    .kernel_data    (kernel_data),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .aclk_phase     (loader_phase),
    .kernel_ack     (kernel_ack),
    .coef_valid     (coef_valid),
    .coef_index     (coef_index),
    .coef_data      (coef_data)
  );

  ola_sram_kernel u_kernel (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (kernel_ce),
    .we   (kernel_we),
    .addr (kernel_ram_addr),
    .wdata(kernel_wdata),
    .rdata(kernel_rdata)
  );

  // TILES
  // One instance a kernel term, each with its own coefficient strobe and term slice
  ola_tile u_tile [TERMS-1:0] (
    .clk           (clk),
    .rst_n         (rst_tile_n),
    .col_valid     (col_valid),
    .col_row_start (col_row_start),
    .col_zone_start(col_zone_start),
    .col_data      (col_data),
    .coef_valid    (coef_valid),
    .coef_index    (coef_index),
    .coef_data     (coef_data),
    .term_valid    (term_valid),
    .term_data     (term_data),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // REDUCTION
  ola_reduce u_reduce (
    .clk          (clk),
    .rst_n        (rst_reduce_n),
    .term_valid   (term_valid),
    .term_data    (term_data),
    .capture_valid(capture_valid),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_clip     (sum_clip)
  );

  // WINDOW MULTIPLY
  ola_apodize u_apodize (
    .clk            (clk),
    .rst_n          (rst_apodize_n),
    .capture_valid  (capture_valid),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .sum_clip       (sum_clip),
    .attr_valid     (attr_valid),
    .attr_window_set(attr_window_set),
    .attr_ignore    (attr_ignore),
    .attr_last      (attr_last),
    .window_ce      (window_ce),
    .window_we      (window_we),
    .window_ram_addr(window_ram_addr),
    .window_wdata   (window_wdata),
    .window_rdata   (window_rdata),
    .window_req     (window_req),
    .window_addr    (window_addr),
    .window_data    (window_data),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .aclk_phase     (apodize_phase),
    .window_ack     (window_ack),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .pixel_ignore   (pixel_ignore),
    .pixel_last     (pixel_last),
    .pixel_clip     (pixel_clip)
  );

  ola_sram_window u_window (
    .clk  (clk),
    .scan_en(scan_en),
    .ce   (window_ce),
    .we   (window_we),
    .addr (window_ram_addr),
    .wdata(window_wdata),
    .rdata(window_rdata)
  );

  // OVERLAP AND OUTPUT
  ola_overlap u_overlap (
    .clk          (clk),
    .rst_n        (rst_overlap_n),
    .scan_en      (scan_en),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_x      (pixel_x),
    .pixel_y      (pixel_y),
    .pixel_ignore (pixel_ignore),
    .pixel_last   (pixel_last),
    .pixel_clip   (pixel_clip),
    .overlap_ren  (overlap_ren),
    .overlap_raddr(overlap_raddr),
    .overlap_rdata(overlap_rdata),
    .overlap_wen  (overlap_wen),
    .overlap_waddr(overlap_waddr),
    .overlap_wdata(overlap_wdata),
    .iout_valid   (iout_valid),
    .iout_ready   (iout_ready),
    .iout_data    (iout_data),
    .credit_beat  (credit_beat),
    .credit_pixel (credit_pixel),
    .zones_done   (zones_done),
    .clipped      (clipped)
  );

  ola_sram_overlap u_overlap_bank0 (
    .clk  (clk),
    .scan_en(scan_en),
    .ren  (overlap_ren[0]),
    .raddr(overlap_raddr),
    .rdata(overlap_rdata[0*64 +: 64]),
    .wen  (overlap_wen[0]),
    .waddr(overlap_waddr),
    .wdata(overlap_wdata)
  );

  ola_sram_overlap u_overlap_bank1 (
    .clk  (clk),
    .scan_en(scan_en),
    .ren  (overlap_ren[1]),
    .raddr(overlap_raddr),
    .rdata(overlap_rdata[1*64 +: 64]),
    .wen  (overlap_wen[1]),
    .waddr(overlap_waddr),
    .wdata(overlap_wdata)
  );

  ola_sram_overlap u_overlap_bank2 (
    .clk  (clk),
    .scan_en(scan_en),
    .ren  (overlap_ren[2]),
    .raddr(overlap_raddr),
    .rdata(overlap_rdata[2*64 +: 64]),
    .wen  (overlap_wen[2]),
    .waddr(overlap_waddr),
    .wdata(overlap_wdata)
  );

  ola_sram_overlap u_overlap_bank3 (
    .clk  (clk),
    .scan_en(scan_en),
    .ren  (overlap_ren[3]),
    .raddr(overlap_raddr),
    .rdata(overlap_rdata[3*64 +: 64]),
    .wen  (overlap_wen[3]),
    .waddr(overlap_waddr),
    .wdata(overlap_wdata)
  );

  // CHECKS
`ifndef SYNTHESIS
  // The feeder, the loader and the window multiply each derive the aclk phase. The copies agree
  // in every cycle from the first core reset on, and once aresetn has let the toggle run at the last aclk edge and the
  // core reset flag is clear, the phase is high exactly in the clk cycles that end at a rising aclk
  // edge, those in which aclk is low at the falling clk edge (aclk is clk divided by two).
  // The copies start to agree at the first core reset, since their flags have no value before it.
  // A reset stage can start low for one cycle in a gate-level run, so the check starts once the
  // feeder's reset has been low at two edges in a row.
  /* verilator lint_off PROCASSINIT */
  bit feeder_reset_low = 1'b0;
  bit phase_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk) begin
    feeder_reset_low <= rst_feeder_n === 1'b0;
    if (rst_feeder_n === 1'b0 && feeder_reset_low) begin
      phase_checked <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (phase_checked && ^{aclk_phase, loader_phase, apodize_phase} !== 1'bx) begin
      phase_copies: assert (loader_phase == aclk_phase && apodize_phase == aclk_phase)
        else $error("aclk phase copies disagree: feeder %b loader %b apodize %b",
                    aclk_phase, loader_phase, apodize_phase);
    end
    if (phase_checked && axi_in_reset === 1'b0 && core_reset_flag === 1'b0) begin
      phase_clock: assert (aclk_phase === !aclk)
        else $error("aclk phase %b in a cycle in which aclk is %b", aclk_phase, aclk);
    end
  end
`endif

endmodule

`timescale 1ns/1ps

module sram_clock_probe #(
  parameter string PIN = "",
  parameter string STROBE = ""
) (
  input logic clk,
  input logic strobe,
  input logic top_strobe,
  input logic macro_enable,
  input logic pin
);

  // COUNTS
  longint clk_edges = 0;
  longint pin_edges = 0;
  longint missing = 0;
  longint extra = 0;
  longint unknown = 0;
  longint doubled = 0;
  longint off_edge = 0;
  longint disagree = 0;
  longint first_missing = 0;
  longint first_extra = 0;
  longint first_unknown = 0;

  // EDGE UNDER JUDGEMENT
  logic strobe_at_edge;
  logic top_strobe_at_edge;
  logic macro_enable_at_edge;
  bit pending = 1'b0;
  int pulses = 0;

  // The strobe is read in the active region of the clk edge, ahead of the flip-flops' updates, so it
  // is the value that the gate's latch held through the low phase before that edge.
  always @(posedge clk) begin
    clk_edges++;
    strobe_at_edge = strobe;
    top_strobe_at_edge = top_strobe;
    macro_enable_at_edge = macro_enable;
    pending = 1'b1;
  end

  always @(posedge pin) begin
    pin_edges++;
    pulses++;
    if (clk !== 1'b1)
      off_edge++;
    if (pin !== 1'b1) begin
      unknown++;
      if (first_unknown == 0)
        first_unknown = clk_edges;
    end
  end

  // Pulses are judged half a cycle on, since the pin rises in the same time step as clk and the order
  // of the two processes in that step is free.
  always @(negedge clk) begin
    if (pending) begin
      if (strobe_at_edge === 1'b1 && pulses == 0) begin
        missing++;
        if (first_missing == 0)
          first_missing = clk_edges;
      end
      if (strobe_at_edge !== 1'b1 && pulses != 0) begin
        extra++;
        if (first_extra == 0)
          first_extra = clk_edges;
      end
      if (strobe_at_edge !== 1'b0 && strobe_at_edge !== 1'b1) begin
        unknown++;
        if (first_unknown == 0)
          first_unknown = clk_edges;
      end
      if (top_strobe_at_edge !== strobe_at_edge || macro_enable_at_edge !== strobe_at_edge)
        disagree++;
      if (pulses > 1)
        doubled++;
      pulses = 0;
      pending = 1'b0;
    end
  end

  final
    $display("SRAM CLOCK PIN %s strobe=%s clk_edges=%0d pin_edges=%0d missing=%0d extra=%0d unknown=%0d doubled=%0d off_edge=%0d disagree=%0d first_missing=%0d first_extra=%0d first_unknown=%0d",
             PIN, STROBE, clk_edges, pin_edges, missing, extra, unknown, doubled, off_edge, disagree,
             first_missing, first_extra, first_unknown);

endmodule

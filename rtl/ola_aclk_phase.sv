// aclk toggle, phase and core reset flag, beside each clk unit that crosses to aclk.
//
// Every unit that takes aclk signals has its own copy, with its own aclk toggle and its own reset
// stage, so that no phase path crosses the die. The copies have the same inputs and the same reset
// timing, so they agree in every cycle; the top level checks that in simulation.
module ola_aclk_phase (
  input  logic aclk,
  input  logic aresetn,
  input  logic clk,
  input  logic rst_n,
  output logic aclk_edge_next,                 // this cycle ends at an aclk edge
  output logic core_reset_flag,
  output logic aclk_phase
);

  // The toggle runs beside its unit, so that the crossing into the compare below is short.
  (* keep *) logic aclk_toggle;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aclk_toggle <= 1'b0;
    end else begin
      aclk_toggle <= !aclk_toggle;
    end
  end

  // The sample has no reset, so that the phase stays true while rst_n is low and the reset flag
  // below is always cleared at an aclk edge. Synthesis keeps each copy.
  (* keep *) logic toggle_sample;

  always_ff @(posedge clk) begin
    toggle_sample <= aclk_toggle;
  end

  assign aclk_edge_next = toggle_sample == aclk_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (aclk_edge_next) begin
      core_reset_flag <= 1'b0;
    end
  end

  // The phase given to the memory write ports is held low while the flag is set. Otherwise a port
  // leaving a short reset could take a request that the aclk side is ending with SLVERR at the same
  // edge, and its late acknowledge would then answer the next request.
  assign aclk_phase = aclk_edge_next && !core_reset_flag;

endmodule

// the core clock toggles at every step of the proof, so that k-induction cannot stall it
module clock_steps (
  input clk
);

  (* gclk *) wire step;
  reg clk_q = 1'b0;

  always @(posedge step) begin
    clk_q <= clk;
  end

  always @* begin
    assume (clk != clk_q);
  end

endmodule

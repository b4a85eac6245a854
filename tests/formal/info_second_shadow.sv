// the mutant's info_second, a flop with no reset, beside the design's own
module info_second_shadow (
  input logic       clk_core,
  input logic       rst_n,
  input logic [6:0] info_first,
  input logic [6:0] info_second
);

  logic [6:0] shadow;

  always_ff @(posedge clk_core) begin
    shadow <= info_first;
`ifdef APPLY_STUCK
    shadow[0] <= 1'b0;
`endif
  end

  always_comb begin
    if (rst_n) begin
      assert (shadow == info_second);
    end
  end

endmodule

bind delay_line info_second_shadow u_info_second_shadow (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .info_first(info_first),
  .info_second(info_second)
);

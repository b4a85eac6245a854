// the mutant's write_flag, a flop with no reset, beside the design's own, compared wherever the flag is read
module write_flag_shadow (
  input logic       capture_clk,
  input logic       rst_n,
  input logic       port_write,
  input logic       write_flag,
  input logic [2:0] state
);

  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] LANE_WAIT = 3'd4;

  logic shadow;

  always_ff @(posedge capture_clk) begin
`ifdef FLAG_STUCK
    shadow <= 1'b1;
`else
    shadow <= port_write;
`endif
  end

  always_comb begin
    if (rst_n && (state == START || state == LANE_WAIT)) begin
      assert (shadow == write_flag);
    end
  end

endmodule

bind config_regs write_flag_shadow u_write_flag_shadow (
  .capture_clk(capture_clk),
  .rst_n(rst_n),
  .port_write(port_write),
  .write_flag(write_flag),
  .state(state)
);

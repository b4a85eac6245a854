module lane_counter (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [1:0]  events,
  output logic [15:0] count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {15'd0, events};

  // the events of the clearing cycle start the new count
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {14'd0, events};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [15:0] count
);

  logic        load;
  logic        gated_clk;
  logic [16:0] sum;

  assign load = clear | (increment != 3'd0);

  clock_gate u_gate (
    .clk(clk),
    .enable(load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  assign sum = {1'b0, count} + {14'd0, increment};

  // the increment of the clearing cycle starts the new count
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {13'd0, increment};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule

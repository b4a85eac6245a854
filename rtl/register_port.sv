module register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic request;
  logic withdrawn;
  logic ack_sync;
  logic accept;
  logic answer;
  logic hold_clk;
  logic answer_clk;

  // handshake on clk_reg
  // the request to the core falls as soon as its acknowledge is seen, so a request that the master still holds
  // is never served a second time after a core reset
  assign accept = reg_req && !request && !reg_ack && !ack_sync;
  assign answer = request && ack_sync;

  // when reg_req falls before the answer, the request stays with the core until the core answers it. That answer
  // raises no reg_ack, so it cannot acknowledge the next request, which is taken only after it.
  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request <= 1'b0;
      withdrawn <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (answer) begin
        request <= 1'b0;
      end
      if (answer) begin
        withdrawn <= 1'b0;
      end else if (request && !reg_req) begin
        withdrawn <= 1'b1;
      end
      if (answer && reg_req && !withdrawn) begin
        reg_ack <= 1'b1;
      end else if (!reg_req && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // held request fields, read in clk_core only after the request is synchronized
  // they have no reset and do not load while rst_reg_n is asserted, so a clk_reg reset during a transfer cannot
  // change what the core is reading
  clock_gate u_hold_gate (
    .clk(clk_reg),
    .enable(accept && rst_reg_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    core_write <= reg_write;
    core_addr <= reg_addr;
    core_wdata <= reg_wdata;
  end

  // read data, taken while the synchronized acknowledge holds it stable
  clock_gate u_answer_gate (
    .clk(clk_reg),
    .enable(answer || !rst_reg_n),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // crossings
  synchronizer u_request_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .data_in(request),
    .data_out(core_req)
  );

  synchronizer u_ack_sync (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .data_in(core_ack),
    .data_out(ack_sync)
  );

endmodule

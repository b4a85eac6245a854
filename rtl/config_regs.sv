module config_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // register port, core side
  input  logic             port_req,
  input  logic             port_write,
  input  logic [11:0]      port_addr,
  input  logic [31:0]      port_wdata,
  output logic             port_ack,
  output logic [31:0]      port_rdata,

  // lane configuration buses
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_write,
  output logic [3:0][8:0]  cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  // settings
  output logic [19:0]      eq_target,
  output logic [3:0]       eq_enable,
  output logic [7:0][7:0]  start_depth,
  output logic [7:0]       arm,

  // status
  input  logic [23:0]      timestamp,
  input  logic [3:0][19:0] round_trip,
  input  logic [3:0]       measured,
  input  logic [3:0][9:0]  eq_result,
  input  logic [7:0][1:0]  carrier_state,
  input  logic [7:0][7:0]  carrier_fill,

  // events
  input  logic [2:0]       drop_conflicts,
  input  logic [2:0]       insert_conflicts,
  input  logic [3:0]       eq_timeout,
  input  logic [3:0]       eq_reject,
  input  logic [7:0]       underrun,
  input  logic [7:0]       overrun,
  input  logic [7:0]       rearm,
  input  logic [7:0]       rate_violation
);

  localparam logic [31:0] BLOCK_ID = 32'h41444E01;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] START = 3'd1;
  localparam logic [2:0] READ_BANK = 3'd2;
  localparam logic [2:0] READ_FINAL = 3'd3;
  localparam logic [2:0] LANE_WAIT = 3'd4;
  localparam logic [2:0] LANE_RELEASE = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;
  localparam logic [2:0] ACK = 3'd7;

  logic [2:0]       state;
  logic             dropped;
  logic             write_flag;
  logic [11:0]      address;
  logic [31:0]      wdata;
  logic             capture;
  logic             capture_clk;

  logic             lane_access;
  logic [1:0]       lane;
  logic             top_write;
  logic             counter_access;
  logic [7:0]       depth_value;

  logic [3:0]       cfg_ack_q;
  logic [3:0][31:0] cfg_rdata_q;

  logic [15:0]      drop_conflict_count;
  logic [15:0]      insert_conflict_count;
  logic [3:0][15:0] timeout_count;
  logic [3:0][15:0] reject_count;
  logic [7:0][15:0] underrun_count;
  logic [7:0][15:0] overrun_count;
  logic [7:0][15:0] rearm_count;
  logic [7:0][15:0] violation_count;

  logic [2:0][31:0] bank_value;
  logic [2:0][31:0] bank_q;
  logic             bank_clk;
  logic             result_load;
  logic [31:0]      result_value;
  logic             result_clk;

  // request capture
  assign capture = (state == IDLE) && port_req;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture || !rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_flag <= 1'b0;
      address <= 12'd0;
      wdata <= 32'd0;
    end else begin
      write_flag <= port_write;
      address <= port_addr;
      wdata <= port_wdata;
    end
  end

  assign lane_access = address[11];
  assign lane = address[10:9];
  assign top_write = (state == START) && !lane_access && write_flag;

  // a read clears a counter in the cycle in which bank_q takes its value, and only at the counter's own address
  assign counter_access = top_write || (state == READ_BANK);

  // access sequence
  // a request that falls before its access is done gets no acknowledge, which keeps the two sides in step when
  // clk_reg is reset during a transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      dropped <= 1'b0;
      port_ack <= 1'b0;
      cfg_req <= '0;
    end else begin
      if (capture) begin
        dropped <= 1'b0;
      end else if (!port_req) begin
        dropped <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (port_req) begin
            state <= START;
          end
        end
        START: begin
          if (lane_access) begin
            cfg_req[lane] <= 1'b1;
            state <= LANE_WAIT;
          end else if (write_flag) begin
            state <= FINISH;
          end else begin
            state <= READ_BANK;
          end
        end
        READ_BANK: begin
          state <= READ_FINAL;
        end
        READ_FINAL: begin
          state <= FINISH;
        end
        LANE_WAIT: begin
          if (cfg_ack_q[lane]) begin
            cfg_req[lane] <= 1'b0;
            state <= LANE_RELEASE;
          end
        end
        LANE_RELEASE: begin
          if (!cfg_ack_q[lane]) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (dropped || !port_req) begin
            state <= IDLE;
          end else begin
            port_ack <= 1'b1;
            state <= ACK;
          end
        end
        default: begin
          if (!port_req) begin
            port_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // lane buses
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    logic        hold_clk;
    logic        lane_write;
    logic [8:0]  lane_addr;
    logic [31:0] lane_wdata;

    clock_gate u_hold_gate (
      .clk(clk),
      .enable(((state == START) && lane_access && (lane == 2'(l))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_write <= 1'b0;
        lane_addr <= 9'd0;
        lane_wdata <= 32'd0;
      end else begin
        lane_write <= write_flag;
        lane_addr <= address[8:0];
        lane_wdata <= wdata;
      end
    end

    assign cfg_write[l] = lane_write;
    assign cfg_addr[l] = lane_addr;
    assign cfg_wdata[l] = lane_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_q <= '0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= cfg_ack;
      cfg_rdata_q <= cfg_rdata;
    end
  end

  // settings
  always_comb begin
    if (wdata[7:0] == 8'd0) begin
      depth_value = 8'd1;
    end else if (wdata[7:0] > 8'd128) begin
      depth_value = 8'd128;
    end else begin
      depth_value = wdata[7:0];
    end
  end

  logic target_clk;
  logic enable_clk;

  clock_gate u_target_gate (
    .clk(clk),
    .enable((top_write && (address == 12'h002)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(target_clk)
  );

  always_ff @(posedge target_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_target <= 20'd0;
    end else begin
      eq_target <= wdata[19:0];
    end
  end

  clock_gate u_enable_gate (
    .clk(clk),
    .enable((top_write && (address == 12'h003)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_enable <= 4'd0;
    end else begin
      eq_enable <= wdata[3:0];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : gen_carrier
    logic       depth_clk;
    logic [7:0] depth;

    clock_gate u_depth_gate (
      .clk(clk),
      .enable((top_write && (address == 12'h020 + 12'(c))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(depth_clk)
    );

    always_ff @(posedge depth_clk or negedge rst_n) begin
      if (!rst_n) begin
        depth <= 8'd1;
      end else begin
        depth <= depth_value;
      end
    end

    assign start_depth[c] = depth;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        arm[c] <= top_write && (address == 12'h020 + 12'(c)) && wdata[31];
      end
    end
  end

  // counters
  event_counter u_drop_conflicts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_access && (address == 12'h004)),
    .increment(drop_conflicts),
    .count(drop_conflict_count)
  );

  event_counter u_insert_conflicts (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(counter_access && (address == 12'h005)),
    .increment(insert_conflicts),
    .count(insert_conflict_count)
  );

  for (genvar l = 0; l < 4; l++) begin : gen_eq_count
    event_counter u_timeouts (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h018 + 12'(l))),
      .increment({2'd0, eq_timeout[l]}),
      .count(timeout_count[l])
    );

    event_counter u_rejects (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h01C + 12'(l))),
      .increment({2'd0, eq_reject[l]}),
      .count(reject_count[l])
    );
  end

  for (genvar c = 0; c < 8; c++) begin : gen_carrier_count
    event_counter u_underruns (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h030 + 12'(c))),
      .increment({2'd0, underrun[c]}),
      .count(underrun_count[c])
    );

    event_counter u_overruns (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h038 + 12'(c))),
      .increment({2'd0, overrun[c]}),
      .count(overrun_count[c])
    );

    event_counter u_rearms (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h040 + 12'(c))),
      .increment({2'd0, rearm[c]}),
      .count(rearm_count[c])
    );

    event_counter u_rate_violations (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(counter_access && (address == 12'h048 + 12'(c))),
      .increment({2'd0, rate_violation[c]}),
      .count(violation_count[c])
    );
  end

  // read banks of 32 addresses, registered ahead of the final select
  always_comb begin
    bank_value = '0;
    case (address[4:0])
      5'h00: bank_value[0] = BLOCK_ID;
      5'h01: bank_value[0] = {8'd0, timestamp};
      5'h02: bank_value[0] = {12'd0, eq_target};
      5'h03: bank_value[0] = {28'd0, eq_enable};
      5'h04: bank_value[0] = {16'd0, drop_conflict_count};
      5'h05: bank_value[0] = {16'd0, insert_conflict_count};
      5'h10, 5'h11, 5'h12, 5'h13: bank_value[0] = {measured[address[1:0]], 11'd0, round_trip[address[1:0]]};
      5'h14, 5'h15, 5'h16, 5'h17: bank_value[0] = {22'd0, eq_result[address[1:0]]};
      5'h18, 5'h19, 5'h1A, 5'h1B: bank_value[0] = {16'd0, timeout_count[address[1:0]]};
      5'h1C, 5'h1D, 5'h1E, 5'h1F: bank_value[0] = {16'd0, reject_count[address[1:0]]};
      default: bank_value[0] = 32'd0;
    endcase
    case (address[4:3])
      2'd0: bank_value[1] = {24'd0, start_depth[address[2:0]]};
      2'd1: bank_value[1] = {16'd0, carrier_fill[address[2:0]], 6'd0, carrier_state[address[2:0]]};
      2'd2: bank_value[1] = {16'd0, underrun_count[address[2:0]]};
      default: bank_value[1] = {16'd0, overrun_count[address[2:0]]};
    endcase
    case (address[4:3])
      2'd0: bank_value[2] = {16'd0, rearm_count[address[2:0]]};
      2'd1: bank_value[2] = {16'd0, violation_count[address[2:0]]};
      default: bank_value[2] = 32'd0;
    endcase
  end

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(state == READ_BANK || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_q <= '0;
    end else begin
      bank_q <= bank_value;
    end
  end

  // access result, 0 after a write and for an unused address
  always_comb begin
    result_load = 1'b0;
    result_value = 32'd0;
    if (top_write) begin
      result_load = 1'b1;
    end else if (state == READ_FINAL) begin
      result_load = 1'b1;
      if ((address[11:7] == 5'd0) && (address[6:5] != 2'd3)) begin
        result_value = bank_q[address[6:5]];
      end
    end else if ((state == LANE_WAIT) && cfg_ack_q[lane]) begin
      result_load = 1'b1;
      if (!write_flag) begin
        result_value = cfg_rdata_q[lane];
      end
    end
  end

  clock_gate u_result_gate (
    .clk(clk),
    .enable(result_load),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  // no reset, so a clk_core reset just after the acknowledge cannot change the data that clk_reg is taking
  always_ff @(posedge result_clk) begin
    port_rdata <= result_value;
  end

endmodule

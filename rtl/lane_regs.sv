module lane_regs
  import node_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        slot_request,
  output logic        slot_write,
  output logic [7:0]  slot_address,
  output logic [15:0] slot_write_data,
  input  logic        slot_done,
  input  logic [15:0] slot_read_data,

  output logic [CARRIERS-1:0][GAIN_WIDTH-1:0] gain_coefficients,
  output logic        enable,
  output logic        enable_next,

  input  logic        eq_delay_valid,
  input  logic [9:0]  eq_delay,
  output logic        delay_request_valid,
  output logic [9:0]  delay_request,
  input  logic [9:0]  delay_in_force,
  input  logic        delay_pending,

  input  logic        locked,
  input  logic        crc_error,
  input  logic        slip,
  input  logic        lock_loss,
  input  logic [1:0]  lost_inserts,
  input  logic        queue_overflow
);

  localparam logic [8:0] GAIN_BASE = 9'h100;
  localparam logic [8:0] ENABLE_ADDRESS = 9'h110;
  localparam logic [8:0] DELAY_ADDRESS = 9'h111;
  localparam logic [8:0] STATUS_ADDRESS = 9'h112;
  localparam logic [8:0] COUNTER_BASE = 9'h120;
  localparam int COUNTERS = 5;
  localparam logic [GAIN_WIDTH-1:0] GAIN_UNITY = GAIN_WIDTH'(1) << (GAIN_WIDTH - 2);

  logic        req_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [15:0] wdata_q;
  logic        eq_valid_q;
  logic [9:0]  eq_delay_q;

  logic        access;
  logic        slot_access;
  logic        register_access;
  logic        register_write;
  logic        enable_write;
  logic        delay_write;
  logic [31:0] register_read_data;
  logic [CARRIERS-1:0] gain_write;
  logic [CARRIERS-1:0] gain_clock;
  logic [COUNTERS-1:0] counter_clear;
  logic [1:0]  counter_events [COUNTERS];
  logic [15:0] counter_value [COUNTERS];

  // lane edge registers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
      eq_valid_q <= 1'b0;
      eq_delay_q <= '0;
    end else begin
      req_q <= cfg_req;
      write_q <= cfg_write;
      address_q <= cfg_addr;
      wdata_q <= cfg_wdata[15:0];
      eq_valid_q <= eq_delay_valid;
      eq_delay_q <= eq_delay;
    end
  end

  // four-phase access, the slot map answers later
  assign access = req_q & ~cfg_ack & ~slot_request;
  assign slot_access = access & ~address_q[8];
  assign register_access = access & address_q[8];
  assign register_write = register_access & write_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
      slot_write <= 1'b0;
      slot_address <= '0;
      slot_write_data <= '0;
    end else begin
      if (slot_access) begin
        slot_request <= 1'b1;
        slot_write <= write_q;
        slot_address <= address_q[7:0];
        slot_write_data <= wdata_q[15:0];
      end else if (slot_done) begin
        slot_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (register_access) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= write_q ? 32'd0 : register_read_data;
      end else if (slot_done) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= slot_write ? 32'd0 : {16'd0, slot_read_data};
      end else if (!req_q) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // coefficient bank, clocked only when written
  for (genvar carrier = 0; carrier < CARRIERS; carrier++) begin : g_gain
    logic [GAIN_WIDTH-1:0] coefficient;

    assign gain_write[carrier] = register_write & (address_q == GAIN_BASE + 9'(carrier));

    // the bank is also clocked in reset, so it is cleared even when the reset has no falling edge in simulation
    clock_gate u_gain_gate (
      .clk(clk_core),
      .enable(gain_write[carrier] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gain_clock[carrier])
    );

    always_ff @(posedge gain_clock[carrier] or negedge rst_n) begin
      if (!rst_n) begin
        coefficient <= GAIN_UNITY;
      end else begin
        coefficient <= wdata_q[GAIN_WIDTH-1:0];
      end
    end

    assign gain_coefficients[carrier] = coefficient;
  end

  // enable
  assign enable_write = register_write & (address_q == ENABLE_ADDRESS);
  assign enable_next = enable_write ? wdata_q[0] : enable;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable_next;
    end
  end

  // delay request, a register write beats the equalizer
  assign delay_write = register_write & (address_q == DELAY_ADDRESS);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      delay_request_valid <= 1'b0;
      delay_request <= '0;
    end else begin
      delay_request_valid <= delay_write | eq_valid_q;
      delay_request <= delay_write ? wdata_q[9:0] : eq_delay_q;
    end
  end

  // counters
  assign counter_events[0] = {1'b0, crc_error};
  assign counter_events[1] = {1'b0, slip};
  assign counter_events[2] = {1'b0, lock_loss};
  assign counter_events[3] = lost_inserts;
  assign counter_events[4] = {1'b0, queue_overflow};

  // a read clears a counter too, in the cycle in which cfg_rdata takes its value
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign counter_clear[index] = register_access & (address_q == COUNTER_BASE + 9'(index));

    lane_counter u_counter (
      .clk_core(clk_core),
      .rst_n(rst_n),
      .clear(counter_clear[index]),
      .events(counter_events[index]),
      .count(counter_value[index])
    );
  end

  // read data
  always_comb begin
    register_read_data = '0;
    if (address_q[8:3] == GAIN_BASE[8:3]) begin
      register_read_data = 32'(signed'(gain_coefficients[address_q[2:0]]));
    end
    if (address_q == ENABLE_ADDRESS) begin
      register_read_data = {31'd0, enable};
    end
    if (address_q == DELAY_ADDRESS) begin
      register_read_data = {22'd0, delay_in_force};
    end
    if (address_q == STATUS_ADDRESS) begin
      register_read_data = {30'd0, delay_pending, locked};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (address_q == COUNTER_BASE + 9'(index)) begin
        register_read_data = {16'd0, counter_value[index]};
      end
    end
  end

endmodule

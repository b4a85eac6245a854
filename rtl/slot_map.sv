module slot_map
  import node_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [10:0] word_position,
  input  logic        lookahead_allowed,
  input  logic        flush,

  input  logic        slot_request,
  input  logic        slot_write,
  input  logic [7:0]  slot_address,
  input  logic [15:0] slot_write_data,
  output logic        slot_done,
  output logic [15:0] slot_read_data,

  output logic [15:0] request_entry,
  output logic        request_valid,
  output logic        request_frame_start,

  output logic [15:0] action_entry,
  output logic        action_valid,
  output logic        action_issued
);

  // stage 0 drives the macro, stage 2 captures its output, stage LOOKAHEAD is the action stage
  localparam int CAPTURE_STAGE = 2;

  logic [7:0]  lookahead_address;
  logic        lookahead_active;
  logic        slot_busy;
  logic        slot_hit;

  logic        sram_enable_q;
  logic        sram_write_q;
  logic [7:0]  sram_address_q;
  logic [15:0] sram_write_data_q;
  logic [15:0] sram_read_data;
  logic [15:0] capture_q;

  logic [CAPTURE_STAGE:0] slot_issue_q;
  logic [CAPTURE_STAGE:0] forward_q;
  logic [CAPTURE_STAGE:0] frame_start_q;
  logic [LOOKAHEAD:0]     valid_q;
  logic [LOOKAHEAD:CAPTURE_STAGE+1] issued_q;
  logic [15:0] entry_q [LOOKAHEAD:CAPTURE_STAGE+1];

  // look-ahead for the word at the action stage LOOKAHEAD cycles after the address register
  assign lookahead_address = word_position[7:0] + 8'(LOOKAHEAD + 1);
  assign lookahead_active = lookahead_allowed & (word_position < 11'(FRAME_WORDS));

  // configuration access on the look-ahead slot or an idle cycle
  assign slot_busy = |slot_issue_q;
  assign slot_hit = slot_request & ~slot_busy & (~lookahead_active | (lookahead_address == slot_address));

  // no asynchronous clear at the macro inputs, so that a reset inside the macro's setup or hold window cannot
  // change them under a write, and the enables clear on the clock edge instead
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sram_enable_q <= 1'b0;
      sram_write_q <= 1'b0;
    end else begin
      sram_enable_q <= lookahead_active | slot_hit;
      sram_write_q <= slot_hit & slot_write;
    end
  end

  always_ff @(posedge clk_core) begin
    sram_address_q <= lookahead_active ? lookahead_address : slot_address;
    if (slot_hit) begin
      sram_write_data_q <= slot_write_data;
    end
  end

  sram_256x16 u_sram (
    .clk(clk_core),
    .enable(sram_enable_q),
    .write(sram_write_q),
    .address(sram_address_q),
    .write_data(sram_write_data_q),
    .read_data(sram_read_data)
  );

  // output capture, nothing ahead of these flops
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= sram_read_data;
    end
  end

  // access and look-ahead tracking up to the capture
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      slot_issue_q <= '0;
      forward_q <= '0;
      frame_start_q <= '0;
    end else begin
      slot_issue_q <= {slot_issue_q[CAPTURE_STAGE-1:0], slot_hit};
      forward_q <= {forward_q[CAPTURE_STAGE-1:0], slot_hit & slot_write};
      frame_start_q <= {frame_start_q[CAPTURE_STAGE-1:0], lookahead_address == 8'd0};
    end
  end

  // a write is not read back by the macro, so its data stands in for the capture
  assign request_entry = forward_q[CAPTURE_STAGE] ? sram_write_data_q : capture_q;
  assign request_valid = valid_q[CAPTURE_STAGE] & ~flush;
  assign request_frame_start = frame_start_q[CAPTURE_STAGE];

  assign slot_done = slot_issue_q[CAPTURE_STAGE];
  assign slot_read_data = capture_q;

  // entries move with their words, a flush drops every look-ahead in flight
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q[0] <= lookahead_active;
      for (int stage = 1; stage <= LOOKAHEAD; stage++) begin
        valid_q[stage] <= valid_q[stage-1] & ~flush;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= '0;
      for (int stage = CAPTURE_STAGE + 1; stage <= LOOKAHEAD; stage++) begin
        entry_q[stage] <= '0;
      end
    end else begin
      issued_q[CAPTURE_STAGE+1] <= request_valid & ~request_frame_start;
      entry_q[CAPTURE_STAGE+1] <= request_entry;
      for (int stage = CAPTURE_STAGE + 2; stage <= LOOKAHEAD; stage++) begin
        issued_q[stage] <= issued_q[stage-1];
        entry_q[stage] <= entry_q[stage-1];
      end
    end
  end

  assign action_entry = entry_q[LOOKAHEAD];
  assign action_valid = valid_q[LOOKAHEAD];
  assign action_issued = issued_q[LOOKAHEAD];

endmodule

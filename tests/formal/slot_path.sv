// lane_regs and slot_map joined as in the lane
module slot_path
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

  input  logic [10:0] word_position,
  input  logic        locked_next,
  input  logic        slip,
  input  logic        lock_loss,

  output logic [15:0] request_entry,
  output logic        request_valid,
  output logic        request_frame_start,
  output logic [15:0] action_entry,
  output logic        action_valid,
  output logic        action_issued,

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
  input  logic        realigned,
  input  logic        lock_lost,
  input  logic [1:0]  lost_inserts,
  input  logic        queue_overflow
);

  logic        flush;
  logic        slot_request;
  logic        slot_write;
  logic [7:0]  slot_address;
  logic [15:0] slot_write_data;
  logic        slot_done;
  logic [15:0] slot_read_data;

  assign flush = slip | lock_loss | (enable & ~enable_next);

  slot_map u_slot_map (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .word_position(word_position),
    .lookahead_allowed(locked_next & enable_next),
    .flush(flush),
    .slot_request(slot_request),
    .slot_write(slot_write),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data),
    .slot_done(slot_done),
    .slot_read_data(slot_read_data),
    .request_entry(request_entry),
    .request_valid(request_valid),
    .request_frame_start(request_frame_start),
    .action_entry(action_entry),
    .action_valid(action_valid),
    .action_issued(action_issued)
  );

  lane_regs u_lane_regs (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .slot_request(slot_request),
    .slot_write(slot_write),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data),
    .slot_done(slot_done),
    .slot_read_data(slot_read_data),
    .gain_coefficients(gain_coefficients),
    .enable(enable),
    .enable_next(enable_next),
    .eq_delay_valid(eq_delay_valid),
    .eq_delay(eq_delay),
    .delay_request_valid(delay_request_valid),
    .delay_request(delay_request),
    .delay_in_force(delay_in_force),
    .delay_pending(delay_pending),
    .locked(locked),
    .crc_error(crc_error),
    .slip(realigned),
    .lock_loss(lock_lost),
    .lost_inserts(lost_inserts),
    .queue_overflow(queue_overflow)
  );

endmodule

module node (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  // ring lanes
  input  logic [63:0] ring0_in_data,
  input  logic        ring0_in_valid,
  input  logic        ring0_in_marker,
  output logic [63:0] ring0_out_data,
  output logic        ring0_out_valid,
  output logic        ring0_out_marker,
  input  logic [63:0] ring1_in_data,
  input  logic        ring1_in_valid,
  input  logic        ring1_in_marker,
  output logic [63:0] ring1_out_data,
  output logic        ring1_out_valid,
  output logic        ring1_out_marker,
  input  logic [63:0] ring2_in_data,
  input  logic        ring2_in_valid,
  input  logic        ring2_in_marker,
  output logic [63:0] ring2_out_data,
  output logic        ring2_out_valid,
  output logic        ring2_out_marker,
  input  logic [63:0] ring3_in_data,
  input  logic        ring3_in_valid,
  input  logic        ring3_in_marker,
  output logic [63:0] ring3_out_data,
  output logic        ring3_out_valid,
  output logic        ring3_out_marker,

  // carrier ports
  output logic [31:0] carrier0_dl_sample,
  output logic        carrier0_dl_valid,
  input  logic [31:0] carrier0_ul_sample,
  input  logic        carrier0_ul_valid,
  output logic [31:0] carrier1_dl_sample,
  output logic        carrier1_dl_valid,
  input  logic [31:0] carrier1_ul_sample,
  input  logic        carrier1_ul_valid,
  output logic [31:0] carrier2_dl_sample,
  output logic        carrier2_dl_valid,
  input  logic [31:0] carrier2_ul_sample,
  input  logic        carrier2_ul_valid,
  output logic [31:0] carrier3_dl_sample,
  output logic        carrier3_dl_valid,
  input  logic [31:0] carrier3_ul_sample,
  input  logic        carrier3_ul_valid,
  output logic [31:0] carrier4_dl_sample,
  output logic        carrier4_dl_valid,
  input  logic [31:0] carrier4_ul_sample,
  input  logic        carrier4_ul_valid,
  output logic [31:0] carrier5_dl_sample,
  output logic        carrier5_dl_valid,
  input  logic [31:0] carrier5_ul_sample,
  input  logic        carrier5_ul_valid,
  output logic [31:0] carrier6_dl_sample,
  output logic        carrier6_dl_valid,
  input  logic [31:0] carrier6_ul_sample,
  input  logic        carrier6_ul_valid,
  output logic [31:0] carrier7_dl_sample,
  output logic        carrier7_dl_valid,
  input  logic [31:0] carrier7_ul_sample,
  input  logic        carrier7_ul_valid,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        frame_sync,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [node_pkg::NODE_SCAN_PORTS-1:0] scan_in,
  output logic [node_pkg::NODE_SCAN_PORTS-1:0] scan_out
);

  import node_pkg::*;

  logic                      core_rst_n;
  logic                      reg_rst_n;

  logic [LANES-1:0][1:0]     lane_drop_valid;
  logic [LANES-1:0][5:0]     lane_drop_carrier;
  logic [LANES-1:0][63:0]    lane_drop_sample;
  logic [LANES-1:0][1:0]     lane_insert_request;
  logic [LANES-1:0][5:0]     lane_insert_carrier;
  logic [LANES-1:0]          lane_insert_frame_start;
  logic [LANES-1:0][63:0]    lane_insert_sample;
  logic [LANES-1:0]          lane_header_out;
  logic [LANES-1:0][15:0]    lane_header_out_frame;
  logic [LANES-1:0]          lane_header_in;
  logic [LANES-1:0][15:0]    lane_header_in_frame;
  logic [LANES-1:0]          lane_locked;
  logic [LANES-1:0]          lane_realigned;
  logic [LANES-1:0]          lane_delay_applied;
  logic [LANES-1:0][9:0]     lane_delay_in_force;
  logic [LANES-1:0]          lane_eq_delay_valid;
  logic [LANES-1:0][9:0]     lane_eq_delay;
  logic [LANES-1:0]          lane_cfg_req;
  logic [LANES-1:0]          lane_cfg_write;
  logic [LANES-1:0][8:0]     lane_cfg_addr;
  logic [LANES-1:0][31:0]    lane_cfg_wdata;
  logic [LANES-1:0]          lane_cfg_ack;
  logic [LANES-1:0][31:0]    lane_cfg_rdata;

  logic [CARRIERS-1:0]       dl_valid;
  logic [CARRIERS-1:0][31:0] dl_sample;
  logic [CARRIERS-1:0]       ul_valid;
  logic [CARRIERS-1:0][31:0] ul_sample;

  logic [CARRIERS-1:0][31:0] head_sample;
  logic [CARRIERS-1:0]       head_ready;
  logic [CARRIERS-1:0]       carrier_request;
  logic                      frame_start;
  logic [CARRIERS-1:0]       lane_rearm;
  logic [CARRIERS-1:0]       arm;
  logic [CARRIERS-1:0][7:0]  start_depth;
  logic [CARRIERS-1:0][1:0]  carrier_state;
  logic [CARRIERS-1:0][7:0]  carrier_fill;
  logic [CARRIERS-1:0]       underrun;
  logic [CARRIERS-1:0]       overrun;
  logic [CARRIERS-1:0]       rearm;
  logic [CARRIERS-1:0]       rate_violation;
  logic [2:0]                drop_conflicts;
  logic [2:0]                insert_conflicts;

  logic [19:0]               eq_target;
  logic [LANES-1:0]          eq_enable;
  logic [23:0]               timestamp;
  logic [LANES-1:0][19:0]    round_trip;
  logic [LANES-1:0]          measured;
  logic [LANES-1:0]          eq_timeout;
  logic [LANES-1:0]          eq_reject;

  logic                      core_req;
  logic                      core_write;
  logic [11:0]               core_addr;
  logic [31:0]               core_wdata;
  logic                      core_ack;
  logic [31:0]               core_rdata;

  // resets, each synchronized in its own domain
  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_in_n(rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_n)
  );

  // lane partitions
  lane u_lane0 (
    .clk_core(clk_core),
    .lane_rst_n(core_rst_n),
    .ring_in_data(ring0_in_data),
    .ring_in_valid(ring0_in_valid),
    .ring_in_marker(ring0_in_marker),
    .ring_out_data(ring0_out_data),
    .ring_out_valid(ring0_out_valid),
    .ring_out_marker(ring0_out_marker),
    .drop_valid(lane_drop_valid[0]),
    .drop_carrier(lane_drop_carrier[0]),
    .drop_sample(lane_drop_sample[0]),
    .insert_request(lane_insert_request[0]),
    .insert_carrier(lane_insert_carrier[0]),
    .insert_frame_start(lane_insert_frame_start[0]),
    .insert_sample(lane_insert_sample[0]),
    .header_out(lane_header_out[0]),
    .header_out_frame(lane_header_out_frame[0]),
    .header_in(lane_header_in[0]),
    .header_in_frame(lane_header_in_frame[0]),
    .locked(lane_locked[0]),
    .realigned(lane_realigned[0]),
    .delay_applied(lane_delay_applied[0]),
    .delay_in_force(lane_delay_in_force[0]),
    .eq_delay_valid(lane_eq_delay_valid[0]),
    .eq_delay(lane_eq_delay[0]),
    .cfg_req(lane_cfg_req[0]),
    .cfg_write(lane_cfg_write[0]),
    .cfg_addr(lane_cfg_addr[0]),
    .cfg_wdata(lane_cfg_wdata[0]),
    .cfg_ack(lane_cfg_ack[0]),
    .cfg_rdata(lane_cfg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane1 (
    .clk_core(clk_core),
    .lane_rst_n(core_rst_n),
    .ring_in_data(ring1_in_data),
    .ring_in_valid(ring1_in_valid),
    .ring_in_marker(ring1_in_marker),
    .ring_out_data(ring1_out_data),
    .ring_out_valid(ring1_out_valid),
    .ring_out_marker(ring1_out_marker),
    .drop_valid(lane_drop_valid[1]),
    .drop_carrier(lane_drop_carrier[1]),
    .drop_sample(lane_drop_sample[1]),
    .insert_request(lane_insert_request[1]),
    .insert_carrier(lane_insert_carrier[1]),
    .insert_frame_start(lane_insert_frame_start[1]),
    .insert_sample(lane_insert_sample[1]),
    .header_out(lane_header_out[1]),
    .header_out_frame(lane_header_out_frame[1]),
    .header_in(lane_header_in[1]),
    .header_in_frame(lane_header_in_frame[1]),
    .locked(lane_locked[1]),
    .realigned(lane_realigned[1]),
    .delay_applied(lane_delay_applied[1]),
    .delay_in_force(lane_delay_in_force[1]),
    .eq_delay_valid(lane_eq_delay_valid[1]),
    .eq_delay(lane_eq_delay[1]),
    .cfg_req(lane_cfg_req[1]),
    .cfg_write(lane_cfg_write[1]),
    .cfg_addr(lane_cfg_addr[1]),
    .cfg_wdata(lane_cfg_wdata[1]),
    .cfg_ack(lane_cfg_ack[1]),
    .cfg_rdata(lane_cfg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane2 (
    .clk_core(clk_core),
    .lane_rst_n(core_rst_n),
    .ring_in_data(ring2_in_data),
    .ring_in_valid(ring2_in_valid),
    .ring_in_marker(ring2_in_marker),
    .ring_out_data(ring2_out_data),
    .ring_out_valid(ring2_out_valid),
    .ring_out_marker(ring2_out_marker),
    .drop_valid(lane_drop_valid[2]),
    .drop_carrier(lane_drop_carrier[2]),
    .drop_sample(lane_drop_sample[2]),
    .insert_request(lane_insert_request[2]),
    .insert_carrier(lane_insert_carrier[2]),
    .insert_frame_start(lane_insert_frame_start[2]),
    .insert_sample(lane_insert_sample[2]),
    .header_out(lane_header_out[2]),
    .header_out_frame(lane_header_out_frame[2]),
    .header_in(lane_header_in[2]),
    .header_in_frame(lane_header_in_frame[2]),
    .locked(lane_locked[2]),
    .realigned(lane_realigned[2]),
    .delay_applied(lane_delay_applied[2]),
    .delay_in_force(lane_delay_in_force[2]),
    .eq_delay_valid(lane_eq_delay_valid[2]),
    .eq_delay(lane_eq_delay[2]),
    .cfg_req(lane_cfg_req[2]),
    .cfg_write(lane_cfg_write[2]),
    .cfg_addr(lane_cfg_addr[2]),
    .cfg_wdata(lane_cfg_wdata[2]),
    .cfg_ack(lane_cfg_ack[2]),
    .cfg_rdata(lane_cfg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  lane u_lane3 (
    .clk_core(clk_core),
    .lane_rst_n(core_rst_n),
    .ring_in_data(ring3_in_data),
    .ring_in_valid(ring3_in_valid),
    .ring_in_marker(ring3_in_marker),
    .ring_out_data(ring3_out_data),
    .ring_out_valid(ring3_out_valid),
    .ring_out_marker(ring3_out_marker),
    .drop_valid(lane_drop_valid[3]),
    .drop_carrier(lane_drop_carrier[3]),
    .drop_sample(lane_drop_sample[3]),
    .insert_request(lane_insert_request[3]),
    .insert_carrier(lane_insert_carrier[3]),
    .insert_frame_start(lane_insert_frame_start[3]),
    .insert_sample(lane_insert_sample[3]),
    .header_out(lane_header_out[3]),
    .header_out_frame(lane_header_out_frame[3]),
    .header_in(lane_header_in[3]),
    .header_in_frame(lane_header_in_frame[3]),
    .locked(lane_locked[3]),
    .realigned(lane_realigned[3]),
    .delay_applied(lane_delay_applied[3]),
    .delay_in_force(lane_delay_in_force[3]),
    .eq_delay_valid(lane_eq_delay_valid[3]),
    .eq_delay(lane_eq_delay[3]),
    .cfg_req(lane_cfg_req[3]),
    .cfg_write(lane_cfg_write[3]),
    .cfg_addr(lane_cfg_addr[3]),
    .cfg_wdata(lane_cfg_wdata[3]),
    .cfg_ack(lane_cfg_ack[3]),
    .cfg_rdata(lane_cfg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // the top's own chains are stitched in the layout flow
  assign scan_out[NODE_SCAN_PORTS-1 -: NODE_SCAN_CHAINS] = '0;

  // carrier pins
  assign carrier0_dl_sample = dl_sample[0];
  assign carrier0_dl_valid = dl_valid[0];
  assign ul_sample[0] = carrier0_ul_sample;
  assign ul_valid[0] = carrier0_ul_valid;
  assign carrier1_dl_sample = dl_sample[1];
  assign carrier1_dl_valid = dl_valid[1];
  assign ul_sample[1] = carrier1_ul_sample;
  assign ul_valid[1] = carrier1_ul_valid;
  assign carrier2_dl_sample = dl_sample[2];
  assign carrier2_dl_valid = dl_valid[2];
  assign ul_sample[2] = carrier2_ul_sample;
  assign ul_valid[2] = carrier2_ul_valid;
  assign carrier3_dl_sample = dl_sample[3];
  assign carrier3_dl_valid = dl_valid[3];
  assign ul_sample[3] = carrier3_ul_sample;
  assign ul_valid[3] = carrier3_ul_valid;
  assign carrier4_dl_sample = dl_sample[4];
  assign carrier4_dl_valid = dl_valid[4];
  assign ul_sample[4] = carrier4_ul_sample;
  assign ul_valid[4] = carrier4_ul_valid;
  assign carrier5_dl_sample = dl_sample[5];
  assign carrier5_dl_valid = dl_valid[5];
  assign ul_sample[5] = carrier5_ul_sample;
  assign ul_valid[5] = carrier5_ul_valid;
  assign carrier6_dl_sample = dl_sample[6];
  assign carrier6_dl_valid = dl_valid[6];
  assign ul_sample[6] = carrier6_ul_sample;
  assign ul_valid[6] = carrier6_ul_valid;
  assign carrier7_dl_sample = dl_sample[7];
  assign carrier7_dl_valid = dl_valid[7];
  assign ul_sample[7] = carrier7_ul_sample;
  assign ul_valid[7] = carrier7_ul_valid;

  drop_crossbar u_drop_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_valid(lane_drop_valid),
    .lane_carrier(lane_drop_carrier),
    .lane_sample(lane_drop_sample),
    .dl_valid(dl_valid),
    .dl_sample(dl_sample),
    .conflicts(drop_conflicts),
    .rate_violation(rate_violation)
  );

  insert_crossbar u_insert_crossbar (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .lane_request(lane_insert_request),
    .lane_carrier(lane_insert_carrier),
    .lane_frame_start(lane_insert_frame_start),
    .lane_locked(lane_locked),
    .lane_realigned(lane_realigned),
    .lane_header_in(lane_header_in),
    .head_sample(head_sample),
    .head_ready(head_ready),
    .lane_sample(lane_insert_sample),
    .carrier_request(carrier_request),
    .frame_start(frame_start),
    .lane_rearm(lane_rearm),
    .conflicts(insert_conflicts)
  );

  align_buffer u_align_buffer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ul_valid(ul_valid),
    .ul_sample(ul_sample),
    .frame_sync(frame_sync),
    .arm(arm),
    .start_depth(start_depth),
    .request(carrier_request),
    .frame_start(frame_start),
    .lane_rearm(lane_rearm),
    .head_sample(head_sample),
    .head_ready(head_ready),
    .carrier_state(carrier_state),
    .carrier_fill(carrier_fill),
    .underrun(underrun),
    .overrun(overrun),
    .rearm(rearm)
  );

  equalizer u_equalizer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_header_out(lane_header_out),
    .lane_header_out_frame(lane_header_out_frame),
    .lane_header_in(lane_header_in),
    .lane_header_in_frame(lane_header_in_frame),
    .lane_delay_applied(lane_delay_applied),
    .lane_delay_in_force(lane_delay_in_force),
    .target(eq_target),
    .enable(eq_enable),
    .eq_delay_valid(lane_eq_delay_valid),
    .eq_delay(lane_eq_delay),
    .timestamp(timestamp),
    .round_trip(round_trip),
    .measured(measured),
    .timeout(eq_timeout),
    .reject(eq_reject)
  );

  register_port u_register_port (
    .clk_reg(clk_reg),
    .rst_reg_n(reg_rst_n),
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  config_regs u_config_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .port_req(core_req),
    .port_write(core_write),
    .port_addr(core_addr),
    .port_wdata(core_wdata),
    .port_ack(core_ack),
    .port_rdata(core_rdata),
    .cfg_req(lane_cfg_req),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack),
    .cfg_rdata(lane_cfg_rdata),
    .eq_target(eq_target),
    .eq_enable(eq_enable),
    .start_depth(start_depth),
    .arm(arm),
    .timestamp(timestamp),
    .round_trip(round_trip),
    .measured(measured),
    .eq_result(lane_eq_delay),
    .carrier_state(carrier_state),
    .carrier_fill(carrier_fill),
    .drop_conflicts(drop_conflicts),
    .insert_conflicts(insert_conflicts),
    .eq_timeout(eq_timeout),
    .eq_reject(eq_reject),
    .underrun(underrun),
    .overrun(overrun),
    .rearm(rearm),
    .rate_violation(rate_violation)
  );

endmodule

// two slot paths behind the top's configuration registers, the second one mutated by the proof script
module slot_path_pair
  import node_pkg::*;
(
  input logic        clk_core,
  input logic        rst_n,

  input logic        port_req,
  input logic        port_write,
  input logic [11:0] port_addr,
  input logic [31:0] port_wdata,
  input logic [3:1]  other_ack,
  input logic [3:1][31:0] other_rdata,

  input logic [10:0] word_position,
  input logic        locked_next,
  input logic        slip,
  input logic        lock_loss,

  input logic        eq_delay_valid,
  input logic [9:0]  eq_delay,
  input logic [9:0]  delay_in_force,
  input logic        delay_pending,
  input logic        locked,
  input logic        crc_error,
  input logic        realigned,
  input logic        lock_lost,
  input logic [1:0]  lost_inserts,
  input logic        queue_overflow,

  input logic [7:0]  tracked_address,
  input logic [15:0] first_content,
  input logic [1:0][15:0] other_content
);

  localparam int COPIES = 2;
  localparam logic [2:0] LANE_WAIT = 3'd4;

  // functional mode
  localparam logic TEST_MODE = 1'b0;
  localparam logic SCAN_EN = 1'b0;

  logic        lane_rst_n;
  logic        port_ack;
  logic [31:0] port_rdata;
  logic [3:0]  cfg_req;
  logic [3:0]  cfg_write;
  logic [3:0][8:0]  cfg_addr;
  logic [3:0][31:0] cfg_wdata;

  logic        cfg_ack [COPIES];
  logic [31:0] cfg_rdata [COPIES];
  logic [15:0] request_entry [COPIES];
  logic        request_valid [COPIES];
  logic        request_frame_start [COPIES];
  logic [15:0] action_entry [COPIES];
  logic        action_valid [COPIES];
  logic        action_issued [COPIES];
  logic [CARRIERS-1:0][GAIN_WIDTH-1:0] gain_coefficients [COPIES];
  logic        enable [COPIES];
  logic        enable_next [COPIES];
  logic        delay_request_valid [COPIES];
  logic [9:0]  delay_request [COPIES];

  clock_steps u_clock_steps (
    .clk(clk_core)
  );

  // lane 0 of the top, answered by the design copy
  config_regs u_config_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(SCAN_EN),
    .port_req(port_req),
    .port_write(port_write),
    .port_addr(port_addr),
    .port_wdata(port_wdata),
    .port_ack(port_ack),
    .port_rdata(port_rdata),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack({other_ack, cfg_ack[0]}),
    .cfg_rdata({other_rdata, cfg_rdata[0]}),
    .eq_target(),
    .eq_enable(),
    .start_depth(),
    .arm(),
    .timestamp('0),
    .round_trip('0),
    .measured('0),
    .eq_result('0),
    .carrier_state('0),
    .carrier_fill('0),
    .drop_conflicts('0),
    .insert_conflicts('0),
    .eq_timeout('0),
    .eq_reject('0),
    .underrun('0),
    .overrun('0),
    .rearm('0),
    .rate_violation('0)
  );

  reset_sync u_lane_reset (
    .clk(clk_core),
    .rst_in_n(rst_n),
    .test_mode(TEST_MODE),
    .rst_out_n(lane_rst_n)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    slot_path u_path (
      .clk_core(clk_core),
      .rst_n(lane_rst_n),
      .scan_en(SCAN_EN),
      .cfg_req(cfg_req[0]),
      .cfg_write(cfg_write[0]),
      .cfg_addr(cfg_addr[0]),
      .cfg_wdata(cfg_wdata[0]),
      .cfg_ack(cfg_ack[copy]),
      .cfg_rdata(cfg_rdata[copy]),
      .word_position(word_position),
      .locked_next(locked_next),
      .slip(slip),
      .lock_loss(lock_loss),
      .request_entry(request_entry[copy]),
      .request_valid(request_valid[copy]),
      .request_frame_start(request_frame_start[copy]),
      .action_entry(action_entry[copy]),
      .action_valid(action_valid[copy]),
      .action_issued(action_issued[copy]),
      .gain_coefficients(gain_coefficients[copy]),
      .enable(enable[copy]),
      .enable_next(enable_next[copy]),
      .eq_delay_valid(eq_delay_valid),
      .eq_delay(eq_delay),
      .delay_request_valid(delay_request_valid[copy]),
      .delay_request(delay_request[copy]),
      .delay_in_force(delay_in_force),
      .delay_pending(delay_pending),
      .locked(locked),
      .crc_error(crc_error),
      .realigned(realigned),
      .lock_lost(lock_lost),
      .lost_inserts(lost_inserts),
      .queue_overflow(queue_overflow)
    );

    // both macros keep the same cell, each reads its own free value elsewhere
    assign u_path.u_slot_map.u_sram.u_macro.tracked_address = tracked_address;
    assign u_path.u_slot_map.u_sram.u_macro.first_content = first_content;
    assign u_path.u_slot_map.u_sram.u_macro.other_content = other_content[copy];

    // state of the copy that the checks below compare
    logic        req_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [15:0] wdata_q;
    logic        slot_request;
    logic        slot_write;
    logic [7:0]  slot_address;
    logic [15:0] slot_write_data;
    logic [15:0] counter_value [5];
    logic [7:0]  sram_address_q;
    logic [15:0] sram_write_data_q;
    logic [2:0]  issue;
    logic [2:0]  forward;
    logic [2:0]  frame_start;
    logic [LOOKAHEAD:0] valid;
    logic [LOOKAHEAD:3] issued;
    logic [15:0] entry [LOOKAHEAD:3];
    logic [15:0] capture;
    logic [15:0] data_out;
    logic [15:0] tracked_now;

    assign req_q = u_path.u_lane_regs.req_q;
    assign write_q = u_path.u_lane_regs.write_q;
    assign address_q = u_path.u_lane_regs.address_q;
    assign wdata_q = u_path.u_lane_regs.wdata_q;
    assign slot_request = u_path.u_lane_regs.slot_request;
    assign slot_write = u_path.u_lane_regs.slot_write;
    assign slot_address = u_path.u_lane_regs.slot_address;
    assign slot_write_data = u_path.u_lane_regs.slot_write_data;
    assign counter_value = u_path.u_lane_regs.counter_value;
    assign sram_address_q = u_path.u_slot_map.sram_address_q;
    assign sram_write_data_q = u_path.u_slot_map.sram_write_data_q;
    assign issue = u_path.u_slot_map.slot_issue_q;
    assign forward = u_path.u_slot_map.forward_q;
    assign frame_start = u_path.u_slot_map.frame_start_q;
    assign valid = u_path.u_slot_map.valid_q;
    assign issued = u_path.u_slot_map.issued_q;
    assign entry = u_path.u_slot_map.entry_q;
    assign capture = u_path.u_slot_map.capture_q;
    assign data_out = u_path.u_slot_map.u_sram.u_macro.data_out;
    assign tracked_now = u_path.u_slot_map.u_sram.u_macro.tracked_now;

    // memory data followed to the compared outputs: read at its own slot, and read from the tracked cell
    logic               data_read;
    logic               data_tracked;
    logic               capture_read;
    logic               capture_tracked;
    logic               request_tracked;
    logic [LOOKAHEAD:3] entry_tracked;
    logic               rdata_tracked;

    assign data_read = u_path.u_slot_map.u_sram.u_macro.data_read;
    assign data_tracked = u_path.u_slot_map.u_sram.u_macro.data_tracked;
    assign request_tracked = forward[2] | capture_tracked;

    always_ff @(posedge clk_core or negedge lane_rst_n) begin
      if (!lane_rst_n) begin
        capture_read <= 1'b0;
        capture_tracked <= 1'b0;
        entry_tracked <= '0;
        rdata_tracked <= 1'b1;
      end else begin
        capture_read <= data_read;
        capture_tracked <= data_tracked;
        entry_tracked <= {entry_tracked[LOOKAHEAD-1:3], request_tracked};
        if (u_path.u_lane_regs.register_access) begin
          rdata_tracked <= 1'b1;
        end else if (u_path.u_lane_regs.slot_done) begin
          rdata_tracked <= capture_tracked | slot_write;
        end
      end
    end

    // the design uses memory data only in the slot that read it, which the abstraction needs
    always_comb begin
      fresh_entry: assert (!valid[2] || forward[2] || capture_read);
      fresh_rdata: assert (!u_path.u_lane_regs.slot_done || slot_write || capture_read);
    end
  end

  // tracked address
  logic       started;
  logic [7:0] tracked_address_q;

  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    tracked_address_q <= tracked_address;
  end

  always_comb begin
    if (started) begin
      assume (tracked_address == tracked_address_q);
    end
  end

  // checks
  logic handshake_held;
  logic copies_in_step;
  logic ports_equal;
  logic data_equal;
  logic [2:0] older_issue;

  assign older_issue = ~(g_copy[0].issue | (g_copy[0].issue - 3'd1));

  always_comb begin
    // the design copy and the top, one access at a time
    handshake_held = (cfg_req[0] == ((u_config_regs.state == LANE_WAIT) && (u_config_regs.lane == 2'd0)))
                  && (!g_copy[0].slot_request || (!cfg_ack[0] && g_copy[0].req_q && cfg_req[0]))
                  && ((g_copy[0].issue & (g_copy[0].issue - 3'd1)) == '0)
                  && ((g_copy[0].issue == '0) || g_copy[0].slot_request);

    // repeats in the mutant follow the design's own access and end while the top holds the request
    handshake_held &= (g_copy[0].issue == '0) ? ((g_copy[1].issue == '0) || (cfg_ack[0] && !g_copy[0].slot_request))
                                               : ((g_copy[1].issue & older_issue) == '0);
    handshake_held &= (!g_copy[1].issue[2] || g_copy[1].req_q)
                   && (!g_copy[1].issue[1] || (g_copy[1].req_q && cfg_req[0]))
                   && (!g_copy[1].issue[0] || (g_copy[1].req_q && cfg_req[0]
                                               && !((u_config_regs.state == LANE_WAIT) && u_config_regs.cfg_ack_q[0])));

    copies_in_step = (g_copy[0].req_q == g_copy[1].req_q)
                  && (g_copy[0].write_q == g_copy[1].write_q)
                  && (g_copy[0].address_q == g_copy[1].address_q)
                  && (g_copy[0].wdata_q == g_copy[1].wdata_q)
                  && (g_copy[0].slot_request == g_copy[1].slot_request)
                  && (g_copy[0].slot_write == g_copy[1].slot_write)
                  && (g_copy[0].slot_address == g_copy[1].slot_address)
                  && (g_copy[0].slot_write_data == g_copy[1].slot_write_data)
                  && (g_copy[0].counter_value == g_copy[1].counter_value)
                  && (g_copy[0].sram_address_q == g_copy[1].sram_address_q)
                  && (g_copy[0].sram_write_data_q == g_copy[1].sram_write_data_q)
                  && (g_copy[0].valid == g_copy[1].valid)
                  && (g_copy[0].issued == g_copy[1].issued)
                  && (g_copy[0].frame_start == g_copy[1].frame_start)
                  && ((g_copy[0].forward & ~g_copy[1].forward) == '0)
                  && (g_copy[0].tracked_now == g_copy[1].tracked_now)
                  && (!(g_copy[0].data_tracked && g_copy[1].data_tracked) || (g_copy[0].data_out == g_copy[1].data_out))
                  && (!(g_copy[0].capture_tracked && g_copy[1].capture_tracked) || (g_copy[0].capture == g_copy[1].capture));

    // lane ports, including the two that the top reads back
    ports_equal = (cfg_ack[0] == cfg_ack[1])
               && (gain_coefficients[0] == gain_coefficients[1])
               && (enable[0] == enable[1])
               && (enable_next[0] == enable_next[1])
               && (delay_request_valid[0] == delay_request_valid[1])
               && (delay_request[0] == delay_request[1])
               && (request_valid[0] == request_valid[1])
               && (request_frame_start[0] == request_frame_start[1])
               && (action_valid[0] == action_valid[1])
               && (action_issued[0] == action_issued[1]);

    // data, wherever both copies hold a value of the tracked cell or one that no read gave
    data_equal = !(g_copy[0].rdata_tracked && g_copy[1].rdata_tracked) || (cfg_rdata[0] == cfg_rdata[1]);
    data_equal &= !(g_copy[0].valid[2] && g_copy[0].request_tracked && g_copy[1].request_tracked)
               || (request_entry[0] == request_entry[1]);
    for (int stage = 3; stage <= LOOKAHEAD; stage++) begin
      data_equal &= !((g_copy[0].valid[stage] || g_copy[0].issued[stage])
                      && g_copy[0].entry_tracked[stage] && g_copy[1].entry_tracked[stage])
                 || (g_copy[0].entry[stage] == g_copy[1].entry[stage]);
    end
  end

  always_comb begin
    lemmas: assert (handshake_held && copies_in_step);
    ports: assert (ports_equal && data_equal);
  end

  // the mutant's repeats, reached with the data compared
  always_comb begin
    repeated_read: cover (g_copy[1].u_path.u_lane_regs.slot_done && !g_copy[0].u_path.u_lane_regs.slot_done
                          && !g_copy[1].slot_write && g_copy[1].capture_tracked && g_copy[0].rdata_tracked
                          && (g_copy[1].capture != '0));
    repeated_write: cover (g_copy[0].valid[2] && g_copy[1].forward[2] && !g_copy[0].forward[2]
                           && g_copy[0].capture_tracked && (g_copy[0].capture != '0));
  end

endmodule

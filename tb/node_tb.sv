`timescale 1ns/1ps

module node_tb;

  import node_pkg::*;

  localparam int HISTORY = 4096;
  localparam int SLOTS = 16;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int PRINT_LIMIT = 40;
  localparam int SLOT_MARGIN = 40;
  localparam int START_MARGIN = 16;

  // a lookup in the cycle of word p is for word p + 9, so the header that gains lock or re-aligns and the 8 words after
  // it pass unchanged
  localparam int REQUEST_LEAD = LOOKAHEAD + 1;

  // a node may make its insert requests later than the bench does, so a discard is checked only where the requests it
  // drops belong to the discarding word or the 4 words after it
  localparam int REQUEST_SETTLED = 4;

  // the read head holds 4 samples and reads a word in each 8-cycle round once it holds 3 or fewer, keeping the upper
  // half back for the next read when only one sample has room. Up to 4 requests within 32 cycles, counted over all
  // lanes, are served. Past that limit the head may run dry at any request, and 11 requests within 12 cycles, which
  // meet at most 2 landed words, must find it empty.
  localparam int HEAD_WINDOW = 32;
  localparam int HEAD_SAFE = 4;
  localparam int BURST_WINDOW = 12;
  localparam int HEAD_CERTAIN = 11;
  localparam logic [65:0] FILLER = {1'b1, 1'b0, 64'd0};
  localparam logic [65:0] IDLE_WORD = 66'd0;
  localparam logic [31:0] IDENTIFIER = 32'h4144_4E01;
  localparam int GAIN_ONE = 1 << (GAIN_WIDTH - 2);

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_GENERATOR = 1;
  localparam int SOURCE_LOOP = 2;
  localparam int SOURCE_CHAIN = 3;
  localparam int SOURCE_CASE = 4;

  localparam int CARRIER_IDLE = 0;
  localparam int CARRIER_WAITING = 1;
  localparam int CARRIER_FILLING = 2;
  localparam int CARRIER_RUNNING = 3;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_TIME = 12'h001;
  localparam logic [11:0] ADDRESS_EQ_TARGET = 12'h002;
  localparam logic [11:0] ADDRESS_EQ_ENABLE = 12'h003;
  localparam logic [11:0] ADDRESS_DROP_CONFLICTS = 12'h004;
  localparam logic [11:0] ADDRESS_INSERT_CONFLICTS = 12'h005;
  localparam logic [11:0] ADDRESS_EQ_ROUND_TRIP = 12'h010;
  localparam logic [11:0] ADDRESS_EQ_RESULT = 12'h014;
  localparam logic [11:0] ADDRESS_EQ_TIMEOUTS = 12'h018;
  localparam logic [11:0] ADDRESS_EQ_REJECTS = 12'h01C;
  localparam logic [11:0] ADDRESS_CARRIER_CONFIG = 12'h020;
  localparam logic [11:0] ADDRESS_CARRIER_STATUS = 12'h028;
  localparam logic [11:0] ADDRESS_UNDERRUNS = 12'h030;
  localparam logic [11:0] ADDRESS_OVERRUNS = 12'h038;
  localparam logic [11:0] ADDRESS_REARMS = 12'h040;
  localparam logic [11:0] ADDRESS_RATE_VIOLATIONS = 12'h048;

  localparam logic [11:0] OFFSET_GAIN = 12'h100;
  localparam logic [11:0] OFFSET_ENABLE = 12'h110;
  localparam logic [11:0] OFFSET_DELAY = 12'h111;
  localparam logic [11:0] OFFSET_STATUS = 12'h112;
  localparam logic [11:0] OFFSET_CRC_ERRORS = 12'h120;
  localparam logic [11:0] OFFSET_SLIPS = 12'h121;
  localparam logic [11:0] OFFSET_LOCK_LOSSES = 12'h122;
  localparam logic [11:0] OFFSET_LOST_INSERTS = 12'h123;
  localparam logic [11:0] OFFSET_QUEUE_OVERFLOWS = 12'h124;

  typedef struct packed {
    logic valid;
    logic discarded;
    int target;
    int word;
    logic [15:0] entry;
    logic [1:0] has_request;
    logic [1:0] has_sample;
    logic [1:0] answer_open;
    logic [31:0] answer1;
    logic [31:0] answer0;
    int gain1;
    int gain0;
    int arrival1;
    int arrival0;
  } lookup_t;

  typedef struct packed {
    logic [31:0] sample;
    int arrival;
  } uplink_entry_t;

  typedef struct packed {
    logic [31:0] sample;
    int cycle;
  } downlink_entry_t;

  // clocks, resets and ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  real period_ns = 8.51;

  logic [63:0] ring_in_data [LANES] = '{default: '0};
  logic ring_in_valid [LANES] = '{default: 1'b0};
  logic ring_in_marker [LANES] = '{default: 1'b0};
  logic [63:0] ring_out_data [LANES];
  logic ring_out_valid [LANES];
  logic ring_out_marker [LANES];
  logic [31:0] downlink_sample [CARRIERS];
  logic downlink_valid [CARRIERS];
  logic [31:0] uplink_sample [CARRIERS] = '{default: '0};
  logic uplink_valid [CARRIERS] = '{default: 1'b0};
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic frame_sync = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [NODE_SCAN_PORTS-1:0] scan_in = '0;
  logic [NODE_SCAN_PORTS-1:0] scan_out;

  node dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .ring0_in_data(ring_in_data[0]),
    .ring0_in_valid(ring_in_valid[0]),
    .ring0_in_marker(ring_in_marker[0]),
    .ring0_out_data(ring_out_data[0]),
    .ring0_out_valid(ring_out_valid[0]),
    .ring0_out_marker(ring_out_marker[0]),
    .ring1_in_data(ring_in_data[1]),
    .ring1_in_valid(ring_in_valid[1]),
    .ring1_in_marker(ring_in_marker[1]),
    .ring1_out_data(ring_out_data[1]),
    .ring1_out_valid(ring_out_valid[1]),
    .ring1_out_marker(ring_out_marker[1]),
    .ring2_in_data(ring_in_data[2]),
    .ring2_in_valid(ring_in_valid[2]),
    .ring2_in_marker(ring_in_marker[2]),
    .ring2_out_data(ring_out_data[2]),
    .ring2_out_valid(ring_out_valid[2]),
    .ring2_out_marker(ring_out_marker[2]),
    .ring3_in_data(ring_in_data[3]),
    .ring3_in_valid(ring_in_valid[3]),
    .ring3_in_marker(ring_in_marker[3]),
    .ring3_out_data(ring_out_data[3]),
    .ring3_out_valid(ring_out_valid[3]),
    .ring3_out_marker(ring_out_marker[3]),
    .carrier0_dl_sample(downlink_sample[0]),
    .carrier0_dl_valid(downlink_valid[0]),
    .carrier0_ul_sample(uplink_sample[0]),
    .carrier0_ul_valid(uplink_valid[0]),
    .carrier1_dl_sample(downlink_sample[1]),
    .carrier1_dl_valid(downlink_valid[1]),
    .carrier1_ul_sample(uplink_sample[1]),
    .carrier1_ul_valid(uplink_valid[1]),
    .carrier2_dl_sample(downlink_sample[2]),
    .carrier2_dl_valid(downlink_valid[2]),
    .carrier2_ul_sample(uplink_sample[2]),
    .carrier2_ul_valid(uplink_valid[2]),
    .carrier3_dl_sample(downlink_sample[3]),
    .carrier3_dl_valid(downlink_valid[3]),
    .carrier3_ul_sample(uplink_sample[3]),
    .carrier3_ul_valid(uplink_valid[3]),
    .carrier4_dl_sample(downlink_sample[4]),
    .carrier4_dl_valid(downlink_valid[4]),
    .carrier4_ul_sample(uplink_sample[4]),
    .carrier4_ul_valid(uplink_valid[4]),
    .carrier5_dl_sample(downlink_sample[5]),
    .carrier5_dl_valid(downlink_valid[5]),
    .carrier5_ul_sample(uplink_sample[5]),
    .carrier5_ul_valid(uplink_valid[5]),
    .carrier6_dl_sample(downlink_sample[6]),
    .carrier6_dl_valid(downlink_valid[6]),
    .carrier6_ul_sample(uplink_sample[6]),
    .carrier6_ul_valid(uplink_valid[6]),
    .carrier7_dl_sample(downlink_sample[7]),
    .carrier7_dl_valid(downlink_valid[7]),
    .carrier7_ul_sample(uplink_sample[7]),
    .carrier7_ul_valid(uplink_valid[7]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .frame_sync(frame_sync),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // loop bounds held in variables, so that the simulator keeps the loops rolled
  int lane_count = LANES;
  int carrier_count = CARRIERS;
  int one = 1;

  // run bookkeeping
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int failures = 0;
  int print_limit = PRINT_LIMIT;
  bit trace = 1'b0;
  int explain_lane = -1;
  int explain_from = 0;
  int explain_to = 0;
  bit finished = 1'b0;

  function automatic void bench_fail(string message);
    failures++;
    if (failures <= print_limit) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  // a plan of the bench itself that would leave the outcome open
  function automatic void schedule_fail(string message);
    bench_fail({"schedule leaves the outcome open: ", message});
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      bench_fail(message);
    end
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    logic [63:0] value;
    value = random64();
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic logic [15:0] random_half();
    logic [63:0] value;
    value = random64();
    case (value[2:0])
      3'd0: return 16'h7FFF;
      3'd1: return 16'h8000;
      3'd2: return {value[63], {3{value[62]}}, value[59:48]};
      default: return value[31:16];
    endcase
  endfunction

  function automatic logic [31:0] random_sample();
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = random_half();
    quadrature = random_half();
    return {in_phase, quadrature};
  endfunction

  function automatic logic [63:0] random_data();
    logic [31:0] high;
    logic [31:0] low;
    high = random_sample();
    low = random_sample();
    return {high, low};
  endfunction

  // crc-32 of ieee 802.3, bits 7:0 of a word first
  logic [31:0] crc_table [256];

  function automatic void build_crc_table();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[index] = value;
    end
  endfunction

  function automatic logic [31:0] crc_add(logic [31:0] state, logic [63:0] word);
    for (int byte_index = 0; byte_index < 8 * one; byte_index++) begin
      state = crc_table[state[7:0] ^ word[8*byte_index +: 8]] ^ (state >> 8);
    end
    return state;
  endfunction

  // sample arithmetic
  function automatic logic [15:0] saturate(int value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic int gain_value(logic [31:0] raw);
    logic [GAIN_WIDTH-1:0] field;
    field = raw[GAIN_WIDTH-1:0];
    return int'($signed(field));
  endfunction

  function automatic logic [15:0] scale_half(logic [15:0] half, int gain);
    int value;
    int product;
    value = int'($signed(half));
    product = value * gain;
    product = (product + (1 << (GAIN_WIDTH - 3))) >>> (GAIN_WIDTH - 2);
    return saturate(product);
  endfunction

  function automatic logic [31:0] scale_sample(logic [31:0] sample, int gain);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = scale_half(sample[31:16], gain);
    quadrature = scale_half(sample[15:0], gain);
    return {in_phase, quadrature};
  endfunction

  function automatic logic [15:0] add_half(logic [15:0] first, logic [15:0] second);
    int left;
    int right;
    left = int'($signed(first));
    right = int'($signed(second));
    return saturate(left + right);
  endfunction

  function automatic logic [31:0] sum_sample(logic [31:0] received, logic [31:0] scaled);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase = add_half(received[31:16], scaled[31:16]);
    quadrature = add_half(received[15:0], scaled[15:0]);
    return {in_phase, quadrature};
  endfunction

  function automatic logic [7:0] position_entry(int action, int carrier);
    logic [63:0] value;
    value = random64();
    return {value[1:0], 3'(carrier), 3'(action)};
  endfunction

  function automatic logic [7:0] pass_entry();
    logic [63:0] value;
    int codes [4] = '{0, 5, 6, 7};
    value = random64();
    return {value[9:8], value[6:4], 3'(codes[value[1:0]])};
  endfunction

  function automatic bit is_insert(logic [7:0] entry);
    return entry[2:0] == ACTION_REPLACE || entry[2:0] == ACTION_SUM;
  endfunction

  function automatic bit is_drop(logic [7:0] entry);
    return entry[2:0] == ACTION_DROP || entry[2:0] == ACTION_DROP_PASS;
  endfunction

  function automatic bit is_active(logic [15:0] entry);
    return is_insert(entry[7:0]) || is_insert(entry[15:8]) || is_drop(entry[7:0]) || is_drop(entry[15:8]);
  endfunction

  function automatic int modulo(int value, int divisor);
    int result;
    result = value % divisor;
    if (result < 0) begin
      result += divisor;
    end
    return result;
  endfunction

  function automatic int circular_distance(int first, int second);
    int difference;
    difference = modulo(first - second, FRAME_WORDS);
    return (difference > FRAME_WORDS / 2) ? FRAME_WORDS - difference : difference;
  endfunction

  function automatic logic [11:0] lane_address(int lane, logic [11:0] offset);
    return 12'h800 + 12'(lane * 12'h200) + offset;
  endfunction

  // lane sources
  int source_kind [LANES] = '{default: SOURCE_IDLE};
  logic [65:0] lane_input [LANES] = '{default: IDLE_WORD};
  logic [65:0] lane_output [LANES] = '{default: IDLE_WORD};
  logic [65:0] output_history [LANES][HISTORY];

  int generator_word [LANES] = '{default: 0};
  int generator_length [LANES] = '{default: FRAME_WORDS};
  int generator_frames [LANES] = '{default: 0};
  logic [15:0] generator_number [LANES] = '{default: '0};
  logic [31:0] generator_crc [LANES] = '{default: '1};
  int generator_plan [LANES][$];
  int invalid_start [LANES][$];
  int invalid_stop [LANES][$];
  int flip_cycle [LANES][$];
  logic [63:0] flip_mask [LANES][$];

  int loop_delay [LANES] = '{default: 1};
  int loop_close [LANES] = '{default: NEVER};
  int loop_inject_after [LANES] = '{default: NEVER};
  logic [15:0] loop_inject_number [LANES] = '{default: '0};
  logic [65:0] loop_repair_from [LANES][$];
  logic [65:0] loop_repair_to [LANES][$];
  int chain_source [LANES] = '{default: 0};

  // headers seen at the ports
  int last_in_header_cycle [LANES] = '{default: -NEVER};
  logic [15:0] last_in_header_number [LANES] = '{default: '0};
  int last_out_header_cycle [LANES] = '{default: -NEVER};
  logic [15:0] last_out_header_number [LANES] = '{default: '0};

  // carrier and frame sync sources
  int uplink_period [CARRIERS] = '{default: 0};
  int uplink_phase [CARRIERS] = '{default: 0};
  int uplink_start [CARRIERS] = '{default: 0};
  int uplink_stop [CARRIERS] = '{default: NEVER};
  bit uplink_tagged [CARRIERS] = '{default: 1'b0};
  int uplink_sequence [CARRIERS] = '{default: 0};
  logic [31:0] uplink_now [CARRIERS] = '{default: '0};
  bit uplink_now_valid [CARRIERS] = '{default: 1'b0};
  int sync_pulses [$];
  int sync_period = 0;
  int sync_phase = 0;
  bit sync_now = 1'b0;

  function automatic void start_generator(int lane, int first_word);
    logic [63:0] value;
    value = random64();
    source_kind[lane] = SOURCE_GENERATOR;
    generator_word[lane] = first_word;
    generator_length[lane] = FRAME_WORDS;
    generator_frames[lane] = 0;
    generator_number[lane] = value[15:0];
    generator_crc[lane] = '1;
    generator_plan[lane].delete();
  endfunction

  function automatic logic [65:0] generator_step(int lane, int n);
    logic [63:0] data;
    logic [63:0] value;
    bit marker;
    bit valid;
    marker = generator_word[lane] == 0;
    if (marker) begin
      value = random64();
      data = {~generator_crc[lane], generator_number[lane], value[15:0]};
      generator_crc[lane] = '1;
      generator_number[lane] = generator_number[lane] + 16'd1;
    end else begin
      data = random_data();
      generator_crc[lane] = crc_add(generator_crc[lane], data);
    end
    generator_word[lane]++;
    if (generator_word[lane] >= generator_length[lane]) begin
      generator_word[lane] = 0;
      generator_frames[lane]++;
      generator_length[lane] = FRAME_WORDS;
      if (generator_plan[lane].size() > 0) begin
        generator_length[lane] = generator_plan[lane].pop_front();
      end
    end

    // bit errors land after the crc is taken
    while (flip_cycle[lane].size() > 0 && flip_cycle[lane][0] <= n) begin
      if (flip_cycle[lane][0] == n) begin
        data = data ^ flip_mask[lane][0];
      end
      void'(flip_cycle[lane].pop_front());
      void'(flip_mask[lane].pop_front());
    end

    while (invalid_stop[lane].size() > 0 && invalid_stop[lane][0] <= n) begin
      void'(invalid_start[lane].pop_front());
      void'(invalid_stop[lane].pop_front());
    end
    valid = !(invalid_start[lane].size() > 0 && invalid_start[lane][0] <= n);
    return {valid, marker && valid, data};
  endfunction

  function automatic logic [65:0] loop_step(int lane, int n);
    logic [65:0] word;
    logic [65:0] corrupted;
    if (n < loop_close[lane]) begin
      return generator_step(lane, n);
    end
    word = output_history[lane][(n - loop_delay[lane]) & (HISTORY - 1)];
    for (int index = 0; index < loop_repair_from[lane].size(); index++) begin
      if (word == loop_repair_from[lane][index]) begin
        word = loop_repair_to[lane][index];
      end
    end
    if (n >= loop_inject_after[lane] && word[65] && word[64]) begin
      corrupted = word;
      corrupted[31:16] = loop_inject_number[lane];
      loop_repair_from[lane].push_back(corrupted);
      loop_repair_to[lane].push_back(word);
      loop_inject_after[lane] = NEVER;
      note($sformatf("lane %0d loop: header %04h returns as %04h", lane, word[31:16], corrupted[31:16]));
      word = corrupted;
    end
    return word;
  endfunction

  function automatic bit uplink_due(int carrier, int n);
    if (uplink_period[carrier] == 0 || n < uplink_start[carrier] || n >= uplink_stop[carrier]) begin
      return 1'b0;
    end
    return modulo(n - uplink_phase[carrier], uplink_period[carrier]) == 0;
  endfunction

  function automatic int uplink_arrivals(int carrier, int from, int to);
    int count;
    count = 0;
    for (int n = from; n <= to; n++) begin
      if (uplink_due(carrier, n)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void set_uplink(int carrier, int period, int phase, int start, int stop);
    uplink_period[carrier] = period;
    uplink_phase[carrier] = phase;
    uplink_start[carrier] = start;
    uplink_stop[carrier] = stop;
  endfunction

  function automatic void add_sync_pulse(int n);
    sync_pulses.push_back(n);
    sync_pulses.sort();
  endfunction

  function automatic bit sync_due(int n);
    bit due;
    due = 1'b0;
    while (sync_pulses.size() > 0 && sync_pulses[0] <= n) begin
      if (sync_pulses[0] == n) begin
        due = 1'b1;
      end
      void'(sync_pulses.pop_front());
    end
    if (sync_period > 0 && modulo(n - sync_phase, sync_period) == 0) begin
      due = 1'b1;
    end
    return due;
  endfunction

  // lane model
  bit lane_modelled [LANES] = '{default: 1'b1};
  int stream_start [LANES] = '{default: NEVER};
  logic [65:0] stream [LANES][HISTORY];
  logic [15:0] stream_entry [LANES][HISTORY];
  logic [63:0] stream_answer [LANES][HISTORY];
  logic [63:0] stream_open [LANES][HISTORY];
  bit crc_open [LANES] = '{default: 1'b0};
  bit locked [LANES] = '{default: 1'b0};
  bit have_previous [LANES] = '{default: 1'b0};
  int good_frames [LANES] = '{default: 0};
  int position [LANES] = '{default: 0};
  int misplaced [LANES] = '{default: 0};
  logic [31:0] received_crc [LANES] = '{default: '1};
  logic [31:0] sent_crc [LANES] = '{default: '1};
  bit lane_enable [LANES] = '{default: 1'b0};
  int lane_gain [LANES][CARRIERS];
  logic [15:0] slot_map [LANES][FRAME_WORDS];
  logic [15:0] slot_written [LANES][FRAME_WORDS];
  lookup_t lookups [LANES][SLOTS];
  logic [7:0] requested_current [LANES] = '{default: '0};
  logic [7:0] requested_last [LANES] = '{default: '0};
  int slot_pending_word [LANES][$];
  logic [15:0] slot_pending_data [LANES][$];
  int slot_pending_from [LANES][$];
  int enable_window_start [LANES] = '{default: NEVER};
  int enable_window_end [LANES] = '{default: NEVER};
  int gain_window_start [LANES][CARRIERS];
  int gain_window_end [LANES][CARRIERS];

  int model_crc_errors [LANES] = '{default: 0};
  int model_slips [LANES] = '{default: 0};
  int model_lock_losses [LANES] = '{default: 0};
  int model_lost_inserts [LANES] = '{default: 0};
  int model_queue_overflows [LANES] = '{default: 0};
  int lock_count [LANES] = '{default: 0};
  int realign_count [LANES] = '{default: 0};

  // delay line model
  int delay_force [LANES] = '{default: 0};
  bit pending_active [LANES] = '{default: 1'b0};
  int pending_value [LANES] = '{default: 0};
  int pending_from [LANES] = '{default: NEVER};
  int pending_forced [LANES] = '{default: NEVER};
  int filler_left [LANES] = '{default: 0};
  bit filler_valid [LANES] = '{default: 1'b1};
  int last_header_entry [LANES] = '{default: -NEVER};
  int check_from [LANES] = '{default: NEVER};
  bit overflow_allowed [LANES] = '{default: 1'b0};
  int line_events [LANES][$];
  int drain_until [LANES] = '{default: -NEVER};
  int drain_start [LANES] = '{default: -NEVER};
  bit after_filler [LANES] = '{default: 1'b0};
  bit valid_out_last [LANES] = '{default: 1'b0};
  int delay_changes [LANES] = '{default: 0};
  int last_change_cycle [LANES] = '{default: -NEVER};
  int output_mismatches [LANES] = '{default: 0};
  int checked_words [LANES] = '{default: 0};

  // output crc monitor
  logic [31:0] output_crc [LANES] = '{default: '1};
  bit output_crc_armed [LANES] = '{default: 1'b0};
  int output_crc_errors [LANES] = '{default: 0};
  int output_crc_frames [LANES] = '{default: 0};
  int output_crc_error_cycle [LANES] = '{default: -1};

  // carriers
  bit carrier_modelled [CARRIERS] = '{default: 1'b1};
  int carrier_state [CARRIERS] = '{default: CARRIER_IDLE};
  int carrier_depth [CARRIERS] = '{default: 1};
  uplink_entry_t carrier_buffer [CARRIERS][$];
  int carrier_depth_reached [CARRIERS] = '{default: -NEVER};
  int carrier_armed_cycle [CARRIERS] = '{default: -NEVER};
  int carrier_starts [CARRIERS] = '{default: 0};
  int arm_window_start [CARRIERS] = '{default: NEVER};
  int arm_window_end [CARRIERS] = '{default: NEVER};
  int latency_now [CARRIERS] = '{default: -1};
  bit latency_varies [CARRIERS] = '{default: 1'b0};
  int latency_history [CARRIERS][$];
  bit carrier_served [CARRIERS];
  int starts_beside_request = 0;
  int model_underruns [CARRIERS] = '{default: 0};
  int underrun_fill [CARRIERS] = '{default: 0};
  int model_overruns [CARRIERS] = '{default: 0};
  int model_rearms [CARRIERS] = '{default: 0};
  int model_rate_violations [CARRIERS] = '{default: 0};
  int head_requests [CARRIERS][$];
  bit head_open [CARRIERS] = '{default: 1'b0};
  int model_drop_conflicts = 0;
  int model_insert_conflicts = 0;
  int last_drop_cycle [CARRIERS] = '{default: -NEVER};
  downlink_entry_t expected_downlink [CARRIERS][$];
  int downlink_latency = -1;
  int downlink_count [CARRIERS] = '{default: 0};
  int inserted_count [CARRIERS] = '{default: 0};

  // requests of the current cycle
  int request_lane [$];
  int request_position [$];
  int request_carrier [$];
  int drop_lane [$];
  int drop_position [$];
  int drop_carrier [$];
  logic [31:0] drop_value [$];
  bit frame_start_now = 1'b0;

  function automatic logic [65:0] stream_word(int lane, int index);
    if (index < stream_start[lane]) begin
      return IDLE_WORD;
    end
    return stream[lane][index & (HISTORY - 1)];
  endfunction

  function automatic void clear_lookups(int lane);
    for (int slot = 0; slot < SLOTS * one; slot++) begin
      lookups[lane][slot].valid = 1'b0;
    end
  endfunction

  function automatic void reset_lane_model(int lane);
    locked[lane] = 1'b0;
    have_previous[lane] = 1'b0;
    good_frames[lane] = 0;
    position[lane] = 0;
    misplaced[lane] = 0;
    received_crc[lane] = '1;
    sent_crc[lane] = '1;
    crc_open[lane] = 1'b0;
    lane_enable[lane] = 1'b0;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      lane_gain[lane][carrier] = GAIN_ONE;
      gain_window_start[lane][carrier] = NEVER;
      gain_window_end[lane][carrier] = NEVER;
    end
    clear_lookups(lane);
    requested_current[lane] = '0;
    requested_last[lane] = '0;
    slot_pending_word[lane].delete();
    slot_pending_data[lane].delete();
    slot_pending_from[lane].delete();
    enable_window_start[lane] = NEVER;
    enable_window_end[lane] = NEVER;
    model_crc_errors[lane] = 0;
    model_slips[lane] = 0;
    model_lock_losses[lane] = 0;
    model_lost_inserts[lane] = 0;
    model_queue_overflows[lane] = 0;
    delay_force[lane] = 0;
    pending_active[lane] = 1'b0;
    pending_from[lane] = NEVER;
    pending_forced[lane] = NEVER;
    filler_left[lane] = 0;
    filler_valid[lane] = 1'b1;
    last_header_entry[lane] = -NEVER;
    after_filler[lane] = 1'b0;
    valid_out_last[lane] = 1'b0;
    drain_until[lane] = -NEVER;
    line_events[lane].delete();
    output_crc_armed[lane] = 1'b0;
  endfunction

  function automatic void reset_carrier_model(int carrier);
    carrier_state[carrier] = CARRIER_IDLE;
    carrier_depth[carrier] = 1;
    carrier_buffer[carrier].delete();
    carrier_depth_reached[carrier] = -NEVER;
    head_requests[carrier].delete();
    head_open[carrier] = 1'b0;
    arm_window_start[carrier] = NEVER;
    arm_window_end[carrier] = NEVER;
    model_underruns[carrier] = 0;
    model_overruns[carrier] = 0;
    model_rearms[carrier] = 0;
    model_rate_violations[carrier] = 0;
    last_drop_cycle[carrier] = -NEVER;
    expected_downlink[carrier].delete();
    if (latency_now[carrier] >= 0) begin
      latency_history[carrier].push_back(latency_now[carrier]);
    end
    latency_now[carrier] = -1;
  endfunction

  // the core domain in reset: everything but the slot map contents
  function automatic void model_core_reset();
    for (int lane = 0; lane < lane_count; lane++) begin
      reset_lane_model(lane);
      stream_start[lane] = NEVER;
      check_from[lane] = NEVER;
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      reset_carrier_model(carrier);
    end
    model_drop_conflicts = 0;
    model_insert_conflicts = 0;
  endfunction

  // the synchronizers leave the exact first cycle open, so the model starts a little later
  function automatic void model_core_release(int n);
    for (int lane = 0; lane < lane_count; lane++) begin
      stream_start[lane] = n + 24;
      check_from[lane] = n + 24 + LANE_LATENCY + 2;
    end
  endfunction

  function automatic void arm(int carrier, int n);
    carrier_state[carrier] = CARRIER_WAITING;
    carrier_buffer[carrier].delete();
    head_requests[carrier].delete();
    head_open[carrier] = 1'b0;
    carrier_armed_cycle[carrier] = n;
    carrier_depth_reached[carrier] = -NEVER;
  endfunction

  function automatic void rearm(int carrier, string reason);
    arm(carrier, cycle);
    model_rearms[carrier]++;
    note($sformatf("carrier %0d re-armed by %s", carrier, reason));
  endfunction

  function automatic void rearm_requested(int lane, string reason);
    logic [7:0] carriers;
    carriers = requested_current[lane] | requested_last[lane];
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (!carriers[carrier]) begin
        continue;
      end
      if (head_open[carrier] && carrier_modelled[carrier]) begin
        schedule_fail($sformatf("carrier %0d re-armed by lane %0d while its read head is open", carrier, lane));
      end
      if (carrier_state[carrier] == CARRIER_FILLING || carrier_state[carrier] == CARRIER_RUNNING) begin
        rearm(carrier, $sformatf("%s on lane %0d", reason, lane));
      end
    end
    requested_current[lane] = '0;
    requested_last[lane] = '0;
  endfunction

  function automatic void discard_lookups(int lane, int n);
    for (int slot = 0; slot < SLOTS * one; slot++) begin
      if (lookups[lane][slot].valid && lookups[lane][slot].target >= n && !lookups[lane][slot].discarded) begin
        lookups[lane][slot].discarded = 1'b1;
        if (lookups[lane][slot].has_request != '0 && lookups[lane][slot].target > n + REQUEST_SETTLED) begin
          schedule_fail($sformatf("lane %0d discards a request for the word %0d after the discarding one", lane,
                                  lookups[lane][slot].target - n));
        end
        model_lost_inserts[lane] += int'(lookups[lane][slot].has_request[0]) + int'(lookups[lane][slot].has_request[1]);
      end
    end
  endfunction

  function automatic void lose_lock(int lane, int n, string reason);
    locked[lane] = 1'b0;
    model_lock_losses[lane]++;
    discard_lookups(lane, n);
    rearm_requested(lane, "loss of lock");
    note($sformatf("lane %0d loses lock (%s)", lane, reason));
  endfunction

  // tracker, action stage and crc insert of one lane for the word of cycle n
  function automatic void lane_step(int lane, int n);
    logic [65:0] word;
    logic [65:0] result;
    logic [65:0] previous;
    logic [63:0] data;
    logic [63:0] open_bits;
    logic [31:0] received_value;
    logic [31:0] sample;
    logic [7:0] entry;
    lookup_t lookup;
    bit was_locked;
    bit use_lookup;
    int slot;

    word = lane_input[lane];
    data = word[63:0];
    result = word;
    open_bits = '0;
    was_locked = locked[lane];
    slot = n & (SLOTS - 1);
    lookup = lookups[lane][slot];
    use_lookup = lookup.valid && lookup.target == n && !lookup.discarded;

    if (!word[65]) begin
      // a word with valid low has no position, and the lock count starts again
      if (locked[lane]) begin
        lose_lock(lane, n, "input valid low");
      end
      have_previous[lane] = 1'b0;
      good_frames[lane] = 0;
    end else if (word[64]) begin
      received_value = ~received_crc[lane];
      if (was_locked && received_value != data[63:32]) begin
        model_crc_errors[lane]++;
      end
      result[63:32] = ~sent_crc[lane] ^ received_value ^ data[63:32];
      if (crc_open[lane]) begin
        open_bits[63:32] = '1;
      end
      received_crc[lane] = '1;
      sent_crc[lane] = '1;
      crc_open[lane] = 1'b0;
      if (locked[lane]) begin
        if (position[lane] == FRAME_WORDS - 1) begin
          misplaced[lane] = 0;
        end else begin
          model_slips[lane]++;
          misplaced[lane]++;
          note($sformatf("lane %0d re-aligns at position %0d", lane, position[lane] + 1));
          if (misplaced[lane] == 4) begin
            lose_lock(lane, n, "four misplaced markers");
          end else begin
            realign_count[lane]++;
            discard_lookups(lane, n);
            rearm_requested(lane, "re-alignment");
          end
        end
      end else begin
        if (have_previous[lane] && position[lane] == FRAME_WORDS - 1) begin
          good_frames[lane]++;
        end else begin
          good_frames[lane] = 0;
        end
        if (good_frames[lane] >= 2) begin
          locked[lane] = 1'b1;
          misplaced[lane] = 0;
          good_frames[lane] = 0;
          lock_count[lane]++;
          note($sformatf("lane %0d locks", lane));
        end
      end
      position[lane] = 0;
      have_previous[lane] = 1'b1;

      // each header moves the requested sets on, whether or not ENABLE is set, and the look-ahead made with it
      // belongs to the new frame
      requested_last[lane] = requested_current[lane];
      requested_current[lane] = '0;
    end else begin
      if (have_previous[lane]) begin
        position[lane]++;
      end
      if (locked[lane] && position[lane] >= LOCK_TIMEOUT_WORDS) begin
        lose_lock(lane, n, "no marker by position 1280");
        use_lookup = 1'b0;
      end
      if (use_lookup && locked[lane] && lane_enable[lane] && position[lane] == lookup.word) begin
        for (int part = 0; part < 2 * one; part++) begin
          entry = lookup.entry[8*part +: 8];
          sample = data[32*part +: 32];
          case (entry[2:0])
            ACTION_DROP: begin
              result[32*part +: 32] = '0;
              drop_lane.push_back(lane);
              drop_position.push_back(part);
              drop_carrier.push_back(int'(entry[5:3]));
              drop_value.push_back(sample);
            end
            ACTION_DROP_PASS: begin
              drop_lane.push_back(lane);
              drop_position.push_back(part);
              drop_carrier.push_back(int'(entry[5:3]));
              drop_value.push_back(sample);
            end
            ACTION_REPLACE: begin
              result[32*part +: 32] = scale_sample(part == 0 ? lookup.answer0 : lookup.answer1, part == 0 ? lookup.gain0 : lookup.gain1);
            end
            ACTION_SUM: begin
              result[32*part +: 32] = sum_sample(sample, scale_sample(part == 0 ? lookup.answer0 : lookup.answer1, part == 0 ? lookup.gain0 : lookup.gain1));
            end
            default: begin
            end
          endcase
          if (is_insert(entry) && lookup.has_sample[part]) begin
            record_latency(int'(entry[5:3]), lane, n, part == 0 ? lookup.arrival0 : lookup.arrival1);
          end
          if (is_insert(entry) && lookup.answer_open[part]) begin
            open_bits[32*part +: 32] = '1;
          end
        end
      end else if (use_lookup) begin
        // a lookup for a marker that never came, or one made before ENABLE was cleared
        model_lost_inserts[lane] += int'(lookup.has_request[0]) + int'(lookup.has_request[1]);
      end
      received_crc[lane] = crc_add(received_crc[lane], data);
      sent_crc[lane] = crc_add(sent_crc[lane], result[63:0]);
      crc_open[lane] = crc_open[lane] || open_bits != '0;
    end
    lookups[lane][slot].valid = 1'b0;
    stream_entry[lane][n & (HISTORY - 1)] = use_lookup ? lookup.entry : 16'hFFFF;
    stream_answer[lane][n & (HISTORY - 1)] = {lookup.answer1, lookup.answer0};
    stream_open[lane][n & (HISTORY - 1)] = open_bits;

    previous = stream_word(lane, n - 1);
    stream[lane][n & (HISTORY - 1)] = result;
    if (result[65] && result[64]) begin
      last_header_entry[lane] = n;
    end
    if ((result[65] && result[64]) || result[65] != previous[65]) begin
      if (line_events[lane].size() >= 8) begin
        // the event is lost, so output valid stays low until the words now in the line have left
        model_queue_overflows[lane]++;
        // a hold whose last lost word has left is over, so this loss starts a new one
        if (drain_until[lane] < n - LANE_LATENCY - delay_force[lane]) begin
          drain_start[lane] = n;
        end
        drain_until[lane] = n;
        if (!overflow_allowed[lane]) begin
          schedule_fail($sformatf("lane %0d event queue overflows", lane));
        end
      end else begin
        line_events[lane].push_back(n);
      end
    end
  endfunction

  function automatic void record_latency(int carrier, int lane, int n, int arrival);
    int latency;
    latency = n + LANE_LATENCY + delay_force[lane] - arrival;
    inserted_count[carrier]++;
    if (latency_now[carrier] < 0) begin
      latency_now[carrier] = latency;
    end else if (latency_now[carrier] != latency) begin
      latency_varies[carrier] = 1'b1;
    end
  endfunction

  function automatic void apply_slot_writes(int lane, int word, int n);
    int words [$];
    logic [15:0] values [$];
    int starts [$];
    for (int index = 0; index < slot_pending_word[lane].size(); index++) begin
      if (slot_pending_word[lane][index] == word) begin
        if (n <= slot_pending_from[lane][index] + SLOT_MARGIN && locked[lane] && lane_enable[lane]) begin
          schedule_fail($sformatf("lane %0d slot %0d looked up while its write crosses", lane, word));
        end
        slot_map[lane][word] = slot_pending_data[lane][index];
      end else begin
        words.push_back(slot_pending_word[lane][index]);
        values.push_back(slot_pending_data[lane][index]);
        starts.push_back(slot_pending_from[lane][index]);
      end
    end
    slot_pending_word[lane] = words;
    slot_pending_data[lane] = values;
    slot_pending_from[lane] = starts;
  endfunction

  // look-ahead of one lane in cycle n, for the word 9 cycles later
  function automatic void lane_lookup(int lane, int n);
    int target;
    int word;
    int slot;
    logic [15:0] entry;
    if (!(locked[lane] && lane_enable[lane] && lane_input[lane][65] && position[lane] < FRAME_WORDS)) begin
      return;
    end
    target = position[lane] + REQUEST_LEAD;
    if (target == FRAME_WORDS) begin
      frame_start_now = 1'b1;
      return;
    end
    word = target % FRAME_WORDS;

    // slot map writes land at the first look-ahead of their entry
    apply_slot_writes(lane, word, n);
    entry = slot_map[lane][word];
    if (n + REQUEST_LEAD >= enable_window_start[lane] && n <= enable_window_end[lane] && is_active(entry)) begin
      schedule_fail($sformatf("lane %0d active slot %0d looked up while ENABLE changes", lane, word));
    end

    slot = (n + REQUEST_LEAD) & (SLOTS - 1);
    lookups[lane][slot] = '0;
    lookups[lane][slot].valid = 1'b1;
    lookups[lane][slot].target = n + REQUEST_LEAD;
    lookups[lane][slot].entry = entry;
    lookups[lane][slot].word = word;
    for (int part = 0; part < 2 * one; part++) begin
      if (is_insert(entry[8*part +: 8])) begin
        request_lane.push_back(lane);
        request_position.push_back(part);
        request_carrier.push_back(int'(entry[8*part + 3 +: 3]));
      end
    end
  endfunction

  function automatic void start_carriers(int n);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (carrier_state[carrier] != CARRIER_FILLING || !carrier_modelled[carrier]) begin
        continue;
      end
      if (carrier_buffer[carrier].size() >= carrier_depth[carrier]) begin
        if (n - carrier_depth_reached[carrier] <= START_MARGIN) begin
          schedule_fail($sformatf("carrier %0d reaches its start depth next to a frame start", carrier));
        end
        carrier_state[carrier] = CARRIER_RUNNING;
        carrier_starts[carrier]++;
        if (latency_now[carrier] >= 0) begin
          latency_history[carrier].push_back(latency_now[carrier]);
        end
        latency_now[carrier] = -1;
        note($sformatf("carrier %0d runs with %0d samples", carrier, carrier_buffer[carrier].size()));
        if (carrier_served[carrier]) begin
          starts_beside_request++;
          note($sformatf("carrier %0d answered a request with zero in the cycle that starts it", carrier));
        end
      end else if (carrier_buffer[carrier].size() + uplink_arrivals(carrier, n + 1, n + START_MARGIN) >= carrier_depth[carrier]) begin
        schedule_fail($sformatf("carrier %0d reaches its start depth next to a frame start", carrier));
      end
    end
  endfunction

  // requests for one carrier in the last 32 cycles, which tell how far its read head may have run down
  function automatic int head_load(int carrier, int n);
    head_requests[carrier].push_back(n);
    while (head_requests[carrier][0] <= n - HEAD_WINDOW) begin
      void'(head_requests[carrier].pop_front());
    end
    return head_requests[carrier].size();
  endfunction

  function automatic int burst_load(int carrier, int n);
    int count;
    count = 0;
    foreach (head_requests[carrier][index]) begin
      if (head_requests[carrier][index] > n - BURST_WINDOW) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void answer_requests(int n);
    int lane;
    int part;
    int carrier;
    int slot;
    int load;
    int burst;
    logic [31:0] answer;
    bit has_sample;
    bit open;
    int arrival;
    for (int carrier_index = 0; carrier_index < carrier_count; carrier_index++) begin
      carrier_served[carrier_index] = 1'b0;
    end
    for (int index = 0; index < request_lane.size(); index++) begin
      lane = request_lane[index];
      part = request_position[index];
      carrier = request_carrier[index];
      slot = (n + REQUEST_LEAD) & (SLOTS - 1);
      answer = '0;
      has_sample = 1'b0;
      open = 1'b0;
      arrival = 0;
      requested_current[lane][carrier] = 1'b1;
      if (n + REQUEST_LEAD >= gain_window_start[lane][carrier] && n <= gain_window_end[lane][carrier]) begin
        schedule_fail($sformatf("lane %0d carrier %0d requested while its GAIN changes", lane, carrier));
      end
      if (carrier_served[carrier]) begin
        model_insert_conflicts++;
      end else begin
        carrier_served[carrier] = 1'b1;
        if (carrier_state[carrier] == CARRIER_RUNNING) begin
          load = head_load(carrier, n);
          burst = burst_load(carrier, n);
          if (load > HEAD_SAFE && !head_open[carrier]) begin
            head_open[carrier] = 1'b1;
            note($sformatf("carrier %0d requested %0d times in %0d cycles and %0d times in %0d", carrier, load,
                           HEAD_WINDOW, burst, BURST_WINDOW));
          end
          if (carrier_buffer[carrier].size() == 0 || (head_open[carrier] && burst >= HEAD_CERTAIN)) begin
            model_underruns[carrier]++;
            underrun_fill[carrier] = carrier_buffer[carrier].size();
            rearm(carrier, "underrun");
          end else begin
            answer = carrier_buffer[carrier][0].sample;
            arrival = carrier_buffer[carrier][0].arrival;
            void'(carrier_buffer[carrier].pop_front());
            has_sample = !head_open[carrier];
            open = head_open[carrier];
          end
        end
      end
      lookups[lane][slot].has_request[part] = 1'b1;
      lookups[lane][slot].answer_open[part] = open;
      if (part == 0) begin
        lookups[lane][slot].answer0 = answer;
        lookups[lane][slot].gain0 = lane_gain[lane][carrier];
        lookups[lane][slot].arrival0 = arrival;
      end else begin
        lookups[lane][slot].answer1 = answer;
        lookups[lane][slot].gain1 = lane_gain[lane][carrier];
        lookups[lane][slot].arrival1 = arrival;
      end
      lookups[lane][slot].has_sample[part] = has_sample;
    end
  endfunction

  function automatic void resolve_drops(int n);
    bit taken [CARRIERS];
    int carrier;
    downlink_entry_t entry;
    for (int index = 0; index < carrier_count; index++) begin
      taken[index] = 1'b0;
    end
    for (int index = 0; index < drop_lane.size(); index++) begin
      carrier = drop_carrier[index];
      if (taken[carrier]) begin
        model_drop_conflicts++;
        continue;
      end
      taken[carrier] = 1'b1;
      if (n - last_drop_cycle[carrier] < 8) begin
        model_rate_violations[carrier]++;
      end
      last_drop_cycle[carrier] = n;
      entry.sample = drop_value[index];
      entry.cycle = n;
      expected_downlink[carrier].push_back(entry);
    end
  endfunction

  function automatic void uplink_model(int n);
    uplink_entry_t entry;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (!uplink_now_valid[carrier]) begin
        continue;
      end
      if (carrier_state[carrier] != CARRIER_FILLING && carrier_state[carrier] != CARRIER_RUNNING) begin
        continue;
      end
      if (carrier_buffer[carrier].size() >= CARRIER_DEPTH) begin
        if (head_open[carrier]) begin
          schedule_fail($sformatf("carrier %0d overflows while its read head is open", carrier));
        end
        model_overruns[carrier]++;
        rearm(carrier, "overrun");
        continue;
      end
      entry.sample = uplink_now[carrier];
      entry.arrival = n;
      carrier_buffer[carrier].push_back(entry);
      if (carrier_buffer[carrier].size() == carrier_depth[carrier]) begin
        carrier_depth_reached[carrier] = n;
      end
    end
  endfunction

  function automatic void sync_model(int n);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (n >= arm_window_start[carrier] && n <= arm_window_end[carrier] && carrier_modelled[carrier]) begin
        schedule_fail($sformatf("frame_sync while carrier %0d is being armed", carrier));
      end
      if (head_open[carrier] && carrier_modelled[carrier]) begin
        schedule_fail($sformatf("frame_sync while the read head of carrier %0d is open", carrier));
      end
      if (carrier_state[carrier] != CARRIER_WAITING) begin
        continue;
      end
      if (carrier_armed_cycle[carrier] >= n) begin
        continue;
      end
      carrier_state[carrier] = CARRIER_FILLING;
      carrier_depth_reached[carrier] = -NEVER;
    end
  endfunction

  // which stored word a lane sent, for tracing a delay change
  function automatic void explain_output(int lane, int n, logic [65:0] observed, logic [65:0] expected);
    logic [65:0] word;
    int offset;
    offset = -1;
    for (int back = 0; back < 1100 && offset < 0; back++) begin
      word = stream_word(lane, n - back);
      if (word[63:0] == observed[63:0] && observed[63:0] != '0) begin
        offset = back;
      end
    end
    $display("[%0d] lane %0d sends %0d_%0d_%016h = stored word of cycle n-%0d (word %0d), model %0d_%0d", n, lane,
             observed[65], observed[64], observed[63:0], offset, offset < 0 ? -1 : stream_position(lane, n - offset),
             expected[65], expected[64]);
  endfunction

  // position of a word from the marker before it, for messages
  function automatic int stream_position(int lane, int index);
    logic [65:0] word;
    for (int back = 0; back < 1400; back++) begin
      word = stream_word(lane, index - back);
      if (word[65] && word[64]) begin
        return back;
      end
    end
    return -1;
  endfunction

  // data bits set in open_bits are left unchecked
  function automatic bit words_match(logic [65:0] observed, logic [65:0] expected, logic [63:0] open_bits);
    if (!expected[65]) begin
      return !observed[65] && !observed[64];
    end
    return (observed | {2'b00, open_bits}) == (expected | {2'b00, open_bits});
  endfunction

  function automatic bit line_unframed(int lane, int n);
    return n - last_header_entry[lane] >= LOCK_TIMEOUT_WORDS;
  endfunction

  // delay line and output of one lane in cycle n
  function automatic void output_step(int lane, int n);
    logic [65:0] observed;
    logic [65:0] expected;
    logic [65:0] alternative;
    logic [65:0] boundary;
    logic [63:0] open_bits;
    int read;
    int step;
    int skip;
    bit candidate;
    bit unframed;
    bit take;

    observed = lane_output[lane];
    open_bits = '0;
    read = n - LANE_LATENCY - delay_force[lane];
    if (filler_left[lane] > 0) begin
      expected = {filler_valid[lane], 1'b0, 64'd0};
      filler_left[lane]--;
      after_filler[lane] = filler_left[lane] == 0;
    end else begin
      read = n - LANE_LATENCY - delay_force[lane];
      expected = stream_word(lane, read);
      candidate = 1'b0;
      unframed = line_unframed(lane, n);
      step = pending_value[lane] - delay_force[lane];
      skip = -step;
      alternative = IDLE_WORD;
      if (pending_active[lane] && n >= pending_from[lane] && step != 0 && n - last_header_entry[lane] == LOCK_TIMEOUT_WORDS) begin
        schedule_fail($sformatf("lane %0d becomes unframed with a delay change pending", lane));
      end
      if (after_filler[lane]) begin
        // the header behind the filler ends that change, and a newer request waits for the next header
        after_filler[lane] = 1'b0;
      end else if (pending_active[lane] && n >= pending_from[lane]) begin
        if (step == 0) begin
          pending_active[lane] = 1'b0;
        end else if (unframed) begin
          // an unframed line starts the filler with its current valid state, or jumps from the next word
          alternative = step > 0 ? {valid_out_last[lane], 1'b0, 64'd0} : stream_word(lane, read + skip);
          candidate = 1'b1;
        end else if (step > 0 && expected[65] && expected[64]) begin
          alternative = FILLER;
          candidate = 1'b1;
        end else if (step < 0) begin
          // a decrease lands on the first header that enters the line after the request reaches the lane
          boundary = stream_word(lane, read + skip);
          if (boundary[65] && boundary[64] && read + skip >= pending_from[lane] - 2) begin
            alternative = boundary;
            candidate = 1'b1;
          end
        end
      end
      if (candidate) begin
        take = (step > 0 || unframed) ? n >= pending_forced[lane] : read + skip >= pending_forced[lane];
        if (!take && n >= check_from[lane]) begin
          take = words_match(observed, alternative, '0) && !words_match(observed, expected, '0);
        end
        if (take) begin
          note($sformatf("lane %0d delay %0d -> %0d", lane, delay_force[lane], pending_value[lane]));
          expected = alternative;
          delay_force[lane] = pending_value[lane];
          pending_active[lane] = 1'b0;
          delay_changes[lane]++;
          last_change_cycle[lane] = n;
          if (step > 0) begin
            filler_left[lane] = step - 1;
            filler_valid[lane] = alternative[65];
            after_filler[lane] = step == 1;
          end else begin
            read = read + skip;
          end
        end
      end
      if (step <= 0 || !candidate || !take) begin
        open_bits = stream_open[lane][read & (HISTORY - 1)];
        while (line_events[lane].size() > 0 && line_events[lane][0] <= read) begin
          void'(line_events[lane].pop_front());
        end
        if (read <= drain_until[lane] && expected != FILLER) begin
          // the hold may start up to a lane latency late and end a few words early, which no rule fixes
          if (!(observed[65] && observed == expected && (n <= drain_start[lane] + LANE_LATENCY + 2 || read >= drain_until[lane] - 2))) begin
            expected[65:64] = 2'b00;
          end
        end
      end
    end

    if (lane == explain_lane && n >= explain_from && n <= explain_to) begin
      explain_output(lane, n, observed, expected);
    end
    valid_out_last[lane] = expected[65];
    if (n >= check_from[lane]) begin
      checked_words[lane]++;
      if (!words_match(observed, expected, open_bits)) begin
        output_mismatches[lane]++;
        bench_fail($sformatf("lane %0d output %0d_%0d_%016h, expected %0d_%0d_%016h (word %0d, entry %04h, answers %016h, delay %0d)",
                             lane, observed[65], observed[64], observed[63:0],
                             expected[65], expected[64], expected[63:0], stream_position(lane, read),
                             stream_entry[lane][read & (HISTORY - 1)], stream_answer[lane][read & (HISTORY - 1)], delay_force[lane]));
      end
    end
  endfunction

  function automatic void downlink_check(int n);
    downlink_entry_t entry;
    int latency;
    int found;
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (!downlink_valid[carrier]) begin
        continue;
      end
      downlink_count[carrier]++;
      if (expected_downlink[carrier].size() == 0) begin
        bench_fail($sformatf("carrier %0d downlink sample %08h not expected", carrier, downlink_sample[carrier]));
        continue;
      end

      // after a missing or extra sample the queue is matched again, so that one fault is reported once
      found = -1;
      for (int index = 0; index < expected_downlink[carrier].size() && index < 4; index++) begin
        if (expected_downlink[carrier][index].sample == downlink_sample[carrier] && found < 0) begin
          found = index;
        end
      end
      if (found < 0) begin
        entry = expected_downlink[carrier].pop_front();
        bench_fail($sformatf("carrier %0d downlink sample %08h, expected %08h", carrier, downlink_sample[carrier], entry.sample));
        continue;
      end
      for (int index = 0; index < found; index++) begin
        entry = expected_downlink[carrier].pop_front();
        bench_fail($sformatf("carrier %0d downlink sample %08h of cycle %0d never came", carrier, entry.sample, entry.cycle));
      end
      entry = expected_downlink[carrier].pop_front();
      latency = n - entry.cycle;
      if (downlink_latency < 0) begin
        downlink_latency = latency;
        note($sformatf("downlink latency %0d cycles", latency));
      end else if (latency != downlink_latency) begin
        bench_fail($sformatf("carrier %0d downlink latency %0d, earlier %0d", carrier, latency, downlink_latency));
      end
    end
  endfunction

  function automatic void model_cycle(int n);
    request_lane.delete();
    request_position.delete();
    request_carrier.delete();
    drop_lane.delete();
    drop_position.delete();
    drop_carrier.delete();
    drop_value.delete();
    frame_start_now = 1'b0;

    for (int lane = 0; lane < lane_count; lane++) begin
      if (n >= stream_start[lane] && lane_modelled[lane]) begin
        lane_step(lane, n);
        lane_lookup(lane, n);
      end else begin
        stream[lane][n & (HISTORY - 1)] = IDLE_WORD;
      end
    end
    resolve_drops(n);

    // requests beside the word-0 request that starts a carrier still find it filling
    answer_requests(n);
    if (frame_start_now) begin
      start_carriers(n);
    end
    uplink_model(n);
    if (sync_now) begin
      sync_model(n);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane_modelled[lane]) begin
        output_step(lane, n);
      end
    end
    downlink_check(n);
  endfunction

  // register port master
  bit access_ok = 1'b1;
  int access_request_cycle = 0;
  int access_ack_cycle = 0;

  function automatic int access_limit(logic [11:0] address);
    if (address < 12'h800) begin
      return 12;
    end
    // a slot map access may wait one frame for its look-ahead
    if (!address[8]) begin
      return 30 + int'(real'(FRAME_WORDS) * period_ns / 20.0) + 2;
    end
    return 30;
  endfunction

  // a request equal to the delay in force cancels a change
  function automatic void request_delay(int lane, int value, int n);
    bit header_soon;
    if (value == delay_force[lane]) begin
      pending_active[lane] = 1'b0;
      return;
    end

    // the line must stay framed, or unframed, until the change is made
    header_soon = 1'b0;
    for (int index = n; index <= n + 120; index++) begin
      header_soon = header_soon || input_marker_at(lane, index);
    end
    if (line_unframed(lane, n) ? header_soon : !header_soon && last_header_entry[lane] + LOCK_TIMEOUT_WORDS <= n + 120) begin
      schedule_fail($sformatf("lane %0d changes between framed and unframed while a delay change is on its way", lane));
    end
    pending_active[lane] = 1'b1;
    pending_value[lane] = value;
    pending_from[lane] = n;
    pending_forced[lane] = NEVER;
  endfunction

  function automatic void model_request(bit write, logic [11:0] address, logic [31:0] data, int n);
    int lane;
    int carrier;
    logic [8:0] offset;
    if (!write) begin
      return;
    end
    if (address >= 12'h800) begin
      lane = int'((address - 12'h800) >> 9);
      offset = address[8:0];
      if (offset < 9'h100) begin
        slot_pending_word[lane].push_back(int'(offset[7:0]));
        slot_pending_data[lane].push_back(data[15:0]);
        slot_pending_from[lane].push_back(n);
      end else if (offset == OFFSET_DELAY[8:0]) begin
        request_delay(lane, int'(data[9:0]), n);
      end else if (offset == OFFSET_ENABLE[8:0]) begin
        enable_window_start[lane] = n;
        enable_window_end[lane] = NEVER;
      end else if (offset >= OFFSET_GAIN[8:0] && offset < OFFSET_GAIN[8:0] + CARRIERS) begin
        carrier = int'(offset - OFFSET_GAIN[8:0]);
        gain_window_start[lane][carrier] = n;
        gain_window_end[lane][carrier] = NEVER;
      end
    end else if (address >= ADDRESS_CARRIER_CONFIG && address < ADDRESS_CARRIER_CONFIG + CARRIERS && data[31]) begin
      carrier = int'(address - ADDRESS_CARRIER_CONFIG);
      arm_window_start[carrier] = n;
      arm_window_end[carrier] = NEVER;
    end
  endfunction

  function automatic void model_acknowledge(logic [11:0] address, logic [31:0] data, int n);
    int lane;
    int carrier;
    int depth;
    logic [8:0] offset;
    if (address >= 12'h800) begin
      lane = int'((address - 12'h800) >> 9);
      offset = address[8:0];
      if (offset < 9'h100) begin
        slot_written[lane][offset[7:0]] = data[15:0];
        // a write still waiting for a look-ahead is in the SRAM once acknowledged
        apply_slot_writes(lane, int'(offset[7:0]), NEVER);
      end else if (offset >= OFFSET_GAIN[8:0] && offset < OFFSET_GAIN[8:0] + CARRIERS) begin
        carrier = int'(offset - OFFSET_GAIN[8:0]);
        lane_gain[lane][carrier] = gain_value(data);
        gain_window_end[lane][carrier] = n + 4;
      end else if (offset == OFFSET_ENABLE[8:0]) begin
        lane_enable[lane] = data[0];
        enable_window_end[lane] = n + 4;
      end else if (offset == OFFSET_DELAY[8:0]) begin
        if (pending_active[lane]) begin
          pending_forced[lane] = n + 16;
        end
      end else if (offset == OFFSET_CRC_ERRORS[8:0]) begin
        model_crc_errors[lane] = 0;
      end else if (offset == OFFSET_SLIPS[8:0]) begin
        model_slips[lane] = 0;
      end else if (offset == OFFSET_LOCK_LOSSES[8:0]) begin
        model_lock_losses[lane] = 0;
      end else if (offset == OFFSET_LOST_INSERTS[8:0]) begin
        model_lost_inserts[lane] = 0;
      end else if (offset == OFFSET_QUEUE_OVERFLOWS[8:0]) begin
        model_queue_overflows[lane] = 0;
      end
      return;
    end
    if (address == ADDRESS_DROP_CONFLICTS) begin
      model_drop_conflicts = 0;
    end else if (address == ADDRESS_INSERT_CONFLICTS) begin
      model_insert_conflicts = 0;
    end else if (address >= ADDRESS_CARRIER_CONFIG && address < ADDRESS_CARRIER_CONFIG + CARRIERS) begin
      carrier = int'(address - ADDRESS_CARRIER_CONFIG);
      depth = int'(data[7:0]);
      carrier_depth[carrier] = depth < 1 ? 1 : (depth > CARRIER_DEPTH ? CARRIER_DEPTH : depth);
      if (data[31]) begin
        carrier_state[carrier] = CARRIER_WAITING;
        carrier_buffer[carrier].delete();
        arm_window_end[carrier] = n + 4;
      end
    end else if (address >= ADDRESS_UNDERRUNS && address < ADDRESS_UNDERRUNS + CARRIERS) begin
      model_underruns[address - ADDRESS_UNDERRUNS] = 0;
    end else if (address >= ADDRESS_OVERRUNS && address < ADDRESS_OVERRUNS + CARRIERS) begin
      model_overruns[address - ADDRESS_OVERRUNS] = 0;
    end else if (address >= ADDRESS_REARMS && address < ADDRESS_REARMS + CARRIERS) begin
      model_rearms[address - ADDRESS_REARMS] = 0;
    end else if (address >= ADDRESS_RATE_VIOLATIONS && address < ADDRESS_RATE_VIOLATIONS + CARRIERS) begin
      model_rate_violations[address - ADDRESS_RATE_VIOLATIONS] = 0;
    end
  endfunction

  // a read returns a counter and clears it, so the model keeps the events that the read did not take
  function automatic int after_read(int count, logic [31:0] value);
    // past 65,535 the events after the read are unknown, and the model starts again from zero
    if (value == 32'hFFFF) begin
      return 0;
    end
    return count - int'(value);
  endfunction

  function automatic void model_read(logic [11:0] address, logic [31:0] value);
    int lane;
    logic [8:0] offset;
    if (address >= 12'h800) begin
      lane = int'((address - 12'h800) >> 9);
      offset = address[8:0];
      case (offset)
        OFFSET_CRC_ERRORS[8:0]: model_crc_errors[lane] = after_read(model_crc_errors[lane], value);
        OFFSET_SLIPS[8:0]: model_slips[lane] = after_read(model_slips[lane], value);
        OFFSET_LOCK_LOSSES[8:0]: model_lock_losses[lane] = after_read(model_lock_losses[lane], value);
        OFFSET_LOST_INSERTS[8:0]: model_lost_inserts[lane] = after_read(model_lost_inserts[lane], value);
        OFFSET_QUEUE_OVERFLOWS[8:0]: model_queue_overflows[lane] = after_read(model_queue_overflows[lane], value);
        default: begin
        end
      endcase
    end else if (address == ADDRESS_DROP_CONFLICTS) begin
      model_drop_conflicts = after_read(model_drop_conflicts, value);
    end else if (address == ADDRESS_INSERT_CONFLICTS) begin
      model_insert_conflicts = after_read(model_insert_conflicts, value);
    end else if (address >= ADDRESS_UNDERRUNS && address < ADDRESS_UNDERRUNS + CARRIERS) begin
      model_underruns[address - ADDRESS_UNDERRUNS] = after_read(model_underruns[address - ADDRESS_UNDERRUNS], value);
    end else if (address >= ADDRESS_OVERRUNS && address < ADDRESS_OVERRUNS + CARRIERS) begin
      model_overruns[address - ADDRESS_OVERRUNS] = after_read(model_overruns[address - ADDRESS_OVERRUNS], value);
    end else if (address >= ADDRESS_REARMS && address < ADDRESS_REARMS + CARRIERS) begin
      model_rearms[address - ADDRESS_REARMS] = after_read(model_rearms[address - ADDRESS_REARMS], value);
    end else if (address >= ADDRESS_RATE_VIOLATIONS && address < ADDRESS_RATE_VIOLATIONS + CARRIERS) begin
      model_rate_violations[address - ADDRESS_RATE_VIOLATIONS] = after_read(model_rate_violations[address - ADDRESS_RATE_VIOLATIONS],
                                                                            value);
    end
  endfunction

  // the register port is shared by the test threads, which hold it across timed accesses
  bit port_busy = 1'b0;

  task automatic acquire_port();
    while (port_busy) begin
      @(negedge clk_reg);
    end
    port_busy = 1'b1;
  endtask

  task automatic release_port();
    port_busy = 1'b0;
  endtask

  // one process owns the handshake, and the access tasks hand their requests to it
  int longest_top_access = 0;
  int longest_lane_access = 0;
  bit port_request = 1'b0;
  bit port_done = 1'b0;
  bit port_write = 1'b0;
  logic [11:0] port_address = '0;
  logic [31:0] port_data = '0;
  logic [31:0] port_result = '0;
  bit port_check = 1'b0;
  logic [31:0] port_expected = '0;
  string port_what = "";

  initial begin
    int waited;
    int limit;
    forever begin
      @(negedge clk_reg);
      if (!port_request) begin
        continue;
      end
      limit = access_limit(port_address);
      reg_write = port_write;
      reg_addr = port_address;
      reg_wdata = port_data;
      reg_req = 1'b1;
      access_request_cycle = cycle;
      model_request(port_write, port_address, port_data, cycle);
      waited = 0;
      do begin
        @(negedge clk_reg);
        waited++;
      end while (!reg_ack && waited < limit);
      port_result = reg_rdata;
      access_ack_cycle = cycle;
      if (port_address >= 12'h800 && port_address[8]) begin
        longest_lane_access = waited > longest_lane_access ? waited : longest_lane_access;
      end else if (port_address < 12'h800) begin
        longest_top_access = waited > longest_top_access ? waited : longest_top_access;
      end
      if (!reg_ack) begin
        access_ok = 1'b0;
        bench_fail($sformatf("no reg_ack within %0d cycles of clk_reg for %s of %03h", limit, port_write ? "a write" : "a read", port_address));
      end else begin
        if (port_write && reg_rdata != '0) begin
          bench_fail($sformatf("reg_rdata %08h after a write to %03h", reg_rdata, port_address));
        end
        if (port_write) begin
          model_acknowledge(port_address, port_data, cycle);
        end else begin
          model_read(port_address, reg_rdata);
        end
        if (port_check && reg_rdata !== port_expected) begin
          bench_fail($sformatf("%s (%03h) reads %08h, expected %08h", port_what, port_address, reg_rdata, port_expected));
        end
      end
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack && waited < 30) begin
        @(negedge clk_reg);
        waited++;
      end
      if (reg_ack) begin
        access_ok = 1'b0;
        bench_fail($sformatf("reg_ack still high 30 cycles after reg_req fell (%03h)", port_address));
      end
      if (trace) begin
        note($sformatf("%s %03h %08h from cycle %0d", port_write ? "write" : "read", port_address,
                       port_write ? port_data : port_result, access_request_cycle));
      end
      port_request = 1'b0;
      port_done = 1'b1;
    end
  end

  task automatic raw_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    port_write = write;
    port_address = address;
    port_data = data;
    port_done = 1'b0;
    port_check = 1'b0;
    port_request = 1'b1;
    wait (port_done);
    read_data = port_result;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    acquire_port();
    port_write = 1'b0;
    port_address = address;
    port_done = 1'b0;
    port_check = 1'b1;
    port_expected = expected;
    port_what = what;
    port_request = 1'b1;
    wait (port_done);
    release_port();
  endtask

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    acquire_port();
    raw_access(write, address, data, read_data);
    release_port();
  endtask

  task automatic raw_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    raw_access(1'b1, address, data, ignored);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic expect_lane_register(input int lane, input logic [11:0] offset, input logic [31:0] expected, input string what);
    expect_register(lane_address(lane, offset), expected, $sformatf("lane %0d %s", lane, what));
  endtask

  task automatic load_slot_map(input int lane, input logic [15:0] entries [FRAME_WORDS]);
    for (int word = 0; word < FRAME_WORDS; word++) begin
      write_register(lane_address(lane, 12'(word)), {16'(random64()), entries[word]});
    end
  endtask

  function automatic logic [31:0] saturated(int value);
    return value > 65535 ? 32'd65535 : 32'(value);
  endfunction

  // every counter and status of the model against the registers
  task automatic expect_counters(input string when);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (head_open[carrier] && carrier_modelled[carrier]) begin
        schedule_fail($sformatf("the read head of carrier %0d is left open %s", carrier, when));
      end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_CRC_ERRORS, saturated(model_crc_errors[lane]), {"CRC_ERRORS ", when});
      expect_lane_register(lane, OFFSET_SLIPS, saturated(model_slips[lane]), {"SLIPS ", when});
      expect_lane_register(lane, OFFSET_LOCK_LOSSES, saturated(model_lock_losses[lane]), {"LOCK_LOSSES ", when});
      expect_lane_register(lane, OFFSET_QUEUE_OVERFLOWS, saturated(model_queue_overflows[lane]), {"QUEUE_OVERFLOWS ", when});
    end
    expect_register(ADDRESS_DROP_CONFLICTS, saturated(model_drop_conflicts), {"DROP_CONFLICTS ", when});
    expect_register(ADDRESS_INSERT_CONFLICTS, saturated(model_insert_conflicts), {"INSERT_CONFLICTS ", when});
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      expect_register(ADDRESS_UNDERRUNS + 12'(carrier), saturated(model_underruns[carrier]), $sformatf("UNDERRUNS %0d %s", carrier, when));
      expect_register(ADDRESS_OVERRUNS + 12'(carrier), saturated(model_overruns[carrier]), $sformatf("OVERRUNS %0d %s", carrier, when));
      expect_register(ADDRESS_REARMS + 12'(carrier), saturated(model_rearms[carrier]), $sformatf("REARMS %0d %s", carrier, when));
      expect_register(ADDRESS_RATE_VIOLATIONS + 12'(carrier), saturated(model_rate_violations[carrier]), $sformatf("RATE_VIOLATIONS %0d %s", carrier, when));
    end
  endtask

  task automatic expect_carrier_state(input int carrier, input int state, input string when);
    logic [31:0] data;
    read_register(ADDRESS_CARRIER_STATUS + 12'(carrier), data);
    if (int'(data[1:0]) != state) begin
      bench_fail($sformatf("carrier %0d state %0d %s, expected %0d", carrier, data[1:0], when, state));
    end
    if (carrier_modelled[carrier] && carrier_state[carrier] != state) begin
      bench_fail($sformatf("carrier %0d model state %0d %s, test expects %0d", carrier, carrier_state[carrier], when, state));
    end
  endtask

  // reference model case
  localparam int CASE_LIMIT = 65536;
  localparam logic [65:0] UNCHECKED = '1;
  logic [65:0] case_ring_in_0 [CASE_LIMIT];
  logic [65:0] case_ring_in_1 [CASE_LIMIT];
  logic [65:0] case_ring_in_2 [CASE_LIMIT];
  logic [65:0] case_ring_in_3 [CASE_LIMIT];
  logic [65:0] case_ring_out_0 [CASE_LIMIT];
  logic [65:0] case_ring_out_1 [CASE_LIMIT];
  logic [65:0] case_ring_out_2 [CASE_LIMIT];
  logic [65:0] case_ring_out_3 [CASE_LIMIT];
  logic [263:0] case_uplink [CASE_LIMIT];
  logic case_sync [CASE_LIMIT];
  logic [43:0] case_config [4096];
  logic [31:0] case_downlink_0 [CASE_LIMIT];
  logic [31:0] case_downlink_1 [CASE_LIMIT];
  logic [31:0] case_downlink_2 [CASE_LIMIT];
  logic [31:0] case_downlink_3 [CASE_LIMIT];
  logic [31:0] case_downlink_4 [CASE_LIMIT];
  logic [31:0] case_downlink_5 [CASE_LIMIT];
  logic [31:0] case_downlink_6 [CASE_LIMIT];
  logic [31:0] case_downlink_7 [CASE_LIMIT];
  logic [31:0] case_length [1];
  bit case_mode = 1'b0;
  int case_start = NEVER;
  int case_cycles = 0;
  int case_compared = 0;
  int case_mismatches = 0;
  logic [31:0] case_observed [CARRIERS][$];

  function automatic logic [65:0] case_input(int lane, int index);
    case (lane)
      0: return case_ring_in_0[index];
      1: return case_ring_in_1[index];
      2: return case_ring_in_2[index];
      default: return case_ring_in_3[index];
    endcase
  endfunction

  function automatic logic [65:0] case_output(int lane, int index);
    case (lane)
      0: return case_ring_out_0[index];
      1: return case_ring_out_1[index];
      2: return case_ring_out_2[index];
      default: return case_ring_out_3[index];
    endcase
  endfunction

  function automatic logic [31:0] case_downlink(int carrier, int index);
    case (carrier)
      0: return case_downlink_0[index];
      1: return case_downlink_1[index];
      2: return case_downlink_2[index];
      3: return case_downlink_3[index];
      4: return case_downlink_4[index];
      5: return case_downlink_5[index];
      6: return case_downlink_6[index];
      default: return case_downlink_7[index];
    endcase
  endfunction

  function automatic void case_compare(int n);
    int index;
    logic [65:0] expected;
    logic [65:0] observed;
    index = n - case_start;
    if (index < 0 || index >= case_cycles + 100) begin
      return;
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (downlink_valid[carrier]) begin
        case_observed[carrier].push_back(downlink_sample[carrier]);
      end
    end
    if (index >= case_cycles) begin
      return;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      expected = case_output(lane, index);
      observed = lane_output[lane];
      if (expected == UNCHECKED) begin
        continue;
      end
      case_compared++;
      if (observed[65:64] != expected[65:64] || (expected[65] && observed[63:0] != expected[63:0])) begin
        case_mismatches++;
        bench_fail($sformatf("case cycle %0d lane %0d output %0d_%0d_%016h, expected %0d_%0d_%016h", index, lane,
                             observed[65], observed[64], observed[63:0], expected[65], expected[64], expected[63:0]));
      end
    end
  endfunction

  // per-cycle work on the falling edge of clk_core
  int measure_start = NEVER;
  int measure_stop = NEVER;
  int measured_words [LANES] = '{default: 0};
  int measured_downlink [CARRIERS] = '{default: 0};
  bit output_crc_watch [LANES] = '{default: 1'b0};
  bit capture_on [LANES] = '{default: 1'b0};
  logic [65:0] captured [LANES][$];
  bit core_in_reset = 1'b1;
  int reset_assert_cycle = 0;
  int reset_output_faults = 0;

  function automatic void sample_outputs(int n);
    logic [65:0] word;
    for (int lane = 0; lane < lane_count; lane++) begin
      word = {ring_out_valid[lane], ring_out_marker[lane], ring_out_data[lane]};
      lane_output[lane] = word;
      output_history[lane][n & (HISTORY - 1)] = word;
      if (word[65] && word[64]) begin
        last_out_header_cycle[lane] = n;
        last_out_header_number[lane] = word[31:16];
      end
      if (n >= measure_start && n < measure_stop && word[65]) begin
        measured_words[lane]++;
      end
      if (capture_on[lane]) begin
        captured[lane].push_back(word);
      end

      // crc of each frame as it leaves
      if (!word[65] || !output_crc_watch[lane]) begin
        output_crc_armed[lane] = 1'b0;
      end else if (word[64]) begin
        if (output_crc_armed[lane]) begin
          output_crc_frames[lane]++;
          if (word[63:32] != ~output_crc[lane]) begin
            output_crc_errors[lane]++;
            output_crc_error_cycle[lane] = n;
          end
        end
        output_crc_armed[lane] = 1'b1;
        output_crc[lane] = '1;
      end else begin
        output_crc[lane] = crc_add(output_crc[lane], word[63:0]);
      end
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (n >= measure_start && n < measure_stop && downlink_valid[carrier]) begin
        measured_downlink[carrier]++;
      end
    end
  endfunction

  function automatic void build_inputs(int n);
    logic [65:0] word;
    int index;
    logic [63:0] value;
    index = n - case_start;
    for (int lane = 0; lane < lane_count; lane++) begin
      case (source_kind[lane])
        SOURCE_GENERATOR: word = generator_step(lane, n);
        SOURCE_LOOP: word = loop_step(lane, n);
        SOURCE_CHAIN: word = lane_output[chain_source[lane]];
        SOURCE_CASE: word = (index >= 0 && index < case_cycles) ? case_input(lane, index) : IDLE_WORD;
        default: word = IDLE_WORD;
      endcase
      lane_input[lane] = word;
      if (word[65] && word[64]) begin
        last_in_header_cycle[lane] = n;
        last_in_header_number[lane] = word[31:16];
      end
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      if (case_mode) begin
        uplink_now_valid[carrier] = (index >= 0 && index < case_cycles) ? case_uplink[index][33*carrier + 32] : 1'b0;
        uplink_now[carrier] = (index >= 0 && index < case_cycles) ? case_uplink[index][33*carrier +: 32] : '0;
      end else begin
        uplink_now_valid[carrier] = uplink_due(carrier, n);
        if (uplink_now_valid[carrier]) begin
          value = random64();
          uplink_now[carrier] = uplink_tagged[carrier] ? {16'(uplink_sequence[carrier]), 4'(carrier), value[11:0]} : random_sample();
          uplink_sequence[carrier]++;
        end
      end
    end
    if (case_mode) begin
      sync_now = (index >= 0 && index < case_cycles) ? case_sync[index] : 1'b0;
    end else begin
      sync_now = sync_due(n);
    end
  endfunction

  function automatic void drive_inputs();
    for (int lane = 0; lane < lane_count; lane++) begin
      ring_in_valid[lane] = lane_input[lane][65];
      ring_in_marker[lane] = lane_input[lane][64];
      ring_in_data[lane] = lane_input[lane][63:0];
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      uplink_valid[carrier] = uplink_now_valid[carrier];
      uplink_sample[carrier] = uplink_now[carrier];
    end
    frame_sync = sync_now;
  endfunction

  // the word at the fifth rising edge of clk_core after rst_core_n rises is the first that a lane takes, and a
  // release within 1 ns of an edge may be seen one edge later
  localparam int RELEASE_EDGES = 5;

  bit release_watch = 1'b0;
  realtime release_time = 0.0;
  int release_edge_word = NEVER;
  bit release_near_edge = 1'b0;
  int release_output [LANES];
  bit input_valid_history [LANES][HISTORY];
  int release_checks = 0;

  function automatic bit input_was_valid(int lane, int index);
    return input_valid_history[lane][index & (HISTORY - 1)];
  endfunction

  function automatic void release_check(int n);
    int first;
    int latest;
    for (int lane = 0; lane < lane_count; lane++) begin
      input_valid_history[lane][n & (HISTORY - 1)] = lane_input[lane][65];
    end
    if (!release_watch || release_edge_word == NEVER) begin
      return;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (release_output[lane] == NEVER && lane_output[lane][65]) begin
        release_output[lane] = n;
      end
    end
    first = release_edge_word + RELEASE_EDGES - 1;
    latest = first + int'(release_near_edge);
    if (n < latest + LANE_LATENCY + 4) begin
      return;
    end
    release_watch = 1'b0;

    // judged only where the input was valid from the word before the first one taken
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!input_was_valid(lane, first - 1) || !input_was_valid(lane, first) || !input_was_valid(lane, latest)) begin
        continue;
      end
      release_checks++;
      if (release_output[lane] < first + LANE_LATENCY || release_output[lane] > latest + LANE_LATENCY) begin
        bench_fail($sformatf("lane %0d first output valid %0d cycles after the word of the first edge past the release, expected %0d",
                             lane, release_output[lane] - release_edge_word, RELEASE_EDGES - 1 + LANE_LATENCY));
      end
    end
  endfunction

  function automatic void reset_output_check(int n);
    bit quiet;
    if (!core_in_reset || n <= reset_assert_cycle + 1) begin
      return;
    end
    quiet = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) begin
      quiet = quiet && !lane_output[lane][65] && !lane_output[lane][64];
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      quiet = quiet && !downlink_valid[carrier];
    end
    if (!quiet) begin
      reset_output_faults++;
      bench_fail("ring or downlink output valid while rst_core_n is low");
    end
  endfunction

  function automatic void bench_cycle();
    int n;
    n = cycle;
    sample_outputs(n);
    build_inputs(n);
    drive_inputs();
    if (model_reset_pending) begin
      model_core_reset();
      model_reset_pending = 1'b0;
    end
    if (model_release_pending) begin
      model_core_release(model_release_cycle);
      model_release_pending = 1'b0;
    end
    if (case_mode) begin
      case_compare(n);
    end else begin
      model_cycle(n);
    end
    reset_output_check(n);
    release_check(n);
    cycle = n + 1;
  endfunction

  always @(negedge clk_core) begin
    if (!finished) begin
      bench_cycle();
    end
  end

  // clocks: clk_reg is started at an odd phase so that the two never keep one alignment
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.7;
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
    end
  end

  // tasks on the core clock
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  // the per-cycle process applies a reset to the model before its next step
  bit model_reset_pending = 1'b0;
  bit model_release_pending = 1'b0;
  int model_release_cycle = 0;

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    reset_assert_cycle = cycle;
    model_reset_pending = 1'b1;
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    model_release_pending = 1'b1;
    model_release_cycle = cycle;
    release_time = $realtime;
    release_edge_word = NEVER;
    release_watch = !test_mode;
    for (int lane = 0; lane < lane_count; lane++) begin
      release_output[lane] = NEVER;
    end
  endtask

  // the first rising edge of clk_core after rst_core_n rises samples this word
  always @(posedge clk_core) begin
    if (release_watch && release_edge_word == NEVER) begin
      release_edge_word = cycle - 1;
      release_near_edge = $realtime - release_time < 1.0;
    end
  end

  task automatic power_on();
    rst_reg_n = 1'b0;
    assert_core_reset();
    #200.0;
    rst_reg_n = 1'b1;
    #31.3;
    release_core_reset();
    wait_cycles(30);
  endtask

  task automatic core_reset(input real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  // timing of the lanes as the bench can predict it
  int lane_phase [LANES] = '{default: 0};
  logic [15:0] plan_map [LANES][FRAME_WORDS];
  bit plan_used [LANES][FRAME_WORDS][2];

  function automatic bit input_marker_at(int lane, int index);
    logic [65:0] word;
    int ahead;
    int first;
    if (index < cycle) begin
      word = stream_word(lane, index);
      return word[65] && word[64];
    end
    if (source_kind[lane] == SOURCE_GENERATOR || (source_kind[lane] == SOURCE_LOOP && index < loop_close[lane])) begin
      ahead = index - cycle;
      first = generator_word[lane] == 0 ? 0 : generator_length[lane] - generator_word[lane];
      return ahead >= first && modulo(ahead - first, FRAME_WORDS) == 0;
    end
    case (source_kind[lane])
      SOURCE_LOOP: begin
        if (index - loop_delay[lane] >= cycle) begin
          return 1'b0;
        end
        word = output_history[lane][(index - loop_delay[lane]) & (HISTORY - 1)];
        return word[65] && word[64];
      end
      default: return 1'b0;
    endcase
  endfunction

  // an increase waits for the next header that leaves, and a decrease for the next header that enters
  function automatic bit boundary_within(int lane, int value, int horizon);
    int step;
    step = value - delay_force[lane];
    for (int n = cycle - 4; n <= cycle + horizon; n++) begin
      if (step > 0 && input_marker_at(lane, n - LANE_LATENCY - delay_force[lane])) begin
        return 1'b1;
      end
      if (step < 0 && input_marker_at(lane, n)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit output_header_within(int lane, int horizon);
    for (int n = cycle; n <= cycle + horizon; n++) begin
      if (input_marker_at(lane, n - LANE_LATENCY - delay_force[lane])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int word_of_input(int lane, int index);
    return modulo(index - last_in_header_cycle[lane], FRAME_WORDS);
  endfunction

  function automatic bit lookups_active_within(int lane, int horizon);
    int word;
    for (int n = cycle - REQUEST_LEAD; n <= cycle + horizon; n++) begin
      word = word_of_input(lane, n + REQUEST_LEAD);
      if (word != 0 && is_active(slot_written[lane][word])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit slot_lookup_within(int lane, int word, int horizon);
    for (int n = cycle; n <= cycle + horizon; n++) begin
      if (word_of_input(lane, n + REQUEST_LEAD) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_while_boundary(input int lane, input int value, input int horizon);
    int waited;
    waited = 0;
    while (boundary_within(lane, value, horizon) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 3000) begin
      schedule_fail($sformatf("lane %0d has no quiet time for a delay change", lane));
    end
  endtask

  task automatic write_delay(input int lane, input int value, input int horizon);
    acquire_port();
    wait_while_boundary(lane, value, horizon);
    raw_write(lane_address(lane, OFFSET_DELAY), 32'(value));
    release_port();
  endtask

  task automatic write_enable(input int lane, input bit value);
    int waited;
    acquire_port();
    waited = 0;
    while (lookups_active_within(lane, 120) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 3000) begin
      schedule_fail($sformatf("lane %0d has no quiet time for an ENABLE write", lane));
    end
    raw_write(lane_address(lane, OFFSET_ENABLE), {31'd0, value});
    release_port();
  endtask

  task automatic write_after_output_header(input int lane, input logic [11:0] address, input logic [31:0] data);
    int waited;
    acquire_port();
    waited = 0;
    while ((output_header_within(lane, 120) || cycle - last_out_header_cycle[lane] < 8) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    raw_write(address, data);
    release_port();
  endtask

  task automatic write_slot_timed(input int lane, input int word, input logic [15:0] entry, input int earliest, input int latest);
    int waited;
    acquire_port();
    waited = 0;
    // the look-ahead of the entry must come between the two bounds after the request
    while ((slot_lookup_within(lane, word, earliest) || !slot_lookup_within(lane, word, latest)) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    raw_write(lane_address(lane, 12'(word)), {16'd0, entry});
    release_port();
  endtask

  task automatic wait_delay_change(input int lane, input int changes, input int limit);
    int waited;
    waited = 0;
    while (delay_changes[lane] < changes && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (delay_changes[lane] < changes) begin
      bench_fail($sformatf("lane %0d delay still %0d after %0d cycles", lane, delay_force[lane], limit));
    end
  endtask

  function automatic void allow_delay(int lane, int value, int from);
    pending_active[lane] = 1'b1;
    pending_value[lane] = value;
    pending_from[lane] = from;
    pending_forced[lane] = NEVER;
  endfunction

  function automatic int random_gain();
    logic [63:0] value;
    value = random64();
    case (value[2:0])
      3'd0: return GAIN_ONE;
      3'd1: return -GAIN_ONE;
      3'd2: return (1 << (GAIN_WIDTH - 1)) - 1;
      3'd3: return -(1 << (GAIN_WIDTH - 1));
      3'd4: return 0;
      default: return random_range(-(1 << (GAIN_WIDTH - 1)), (1 << (GAIN_WIDTH - 1)) - 1);
    endcase
  endfunction

  task automatic write_gains(input int lane, input bit random_gains);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      write_register(lane_address(lane, OFFSET_GAIN + 12'(carrier)), 32'(random_gains ? random_gain() : GAIN_ONE));
    end
  endtask

  function automatic void clear_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 0; word < FRAME_WORDS; word++) begin
        plan_map[lane][word] = {pass_entry(), pass_entry()};
        plan_used[lane][word][0] = 1'b0;
        plan_used[lane][word][1] = 1'b0;
      end
    end
  endfunction

  function automatic void plan_entry(int lane, int word, int part, int action, int carrier);
    plan_map[lane][word][8*part +: 8] = position_entry(action, carrier);
    plan_used[lane][word][part] = 1'b1;
  endfunction

  // random actions in a range of words, the rest pass, with each carrier requested at most once in 8 words
  function automatic void plan_random(int lane, int first, int last, int carrier_low, int carrier_high, int percent);
    int action;
    int carrier;
    int last_request [CARRIERS];
    for (int index = 0; index < carrier_count; index++) begin
      last_request[index] = -FRAME_WORDS;
    end
    for (int word = first; word <= last; word++) begin
      for (int part = 0; part < 2 * one; part++) begin
        if (random_range(0, 99) < percent) begin
          action = random_range(1, 4);
          carrier = random_range(carrier_low, carrier_high);
          if (action >= ACTION_REPLACE && word - last_request[carrier] < 8) begin
            action = action - 2;
          end
          if (action >= ACTION_REPLACE) begin
            last_request[carrier] = word;
          end
          plan_entry(lane, word, part, action, carrier);
        end
      end
    end
  endfunction

  task automatic load_plan(input int lane);
    load_slot_map(lane, plan_map[lane]);
  endtask

  function automatic bit all_locked(int lanes_mask);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lanes_mask[lane] && !locked[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // start depth that keeps the fill away from every frame start of the enabled lanes
  function automatic int safe_depth(int sync_cycle, int sample_phase, int first_depth, int lanes_mask);
    int depth;
    int arrival;
    bit clear;
    int first_sample;
    first_sample = sync_cycle + 1;
    while (modulo(first_sample - sample_phase, 8) != 0) begin
      first_sample++;
    end
    for (depth = first_depth; depth < CARRIER_DEPTH - 8; depth++) begin
      arrival = first_sample + 8 * (depth - 1);
      clear = 1'b1;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lanes_mask[lane] && circular_distance(arrival, last_in_header_cycle[lane] - REQUEST_LEAD) <= START_MARGIN + 6) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return depth;
      end
    end
    return first_depth;
  endfunction

  function automatic int sync_slot(int from, int sample_phase);
    int slot;
    slot = from;
    while (modulo(slot - sample_phase, 8) != 4) begin
      slot++;
    end
    return slot;
  endfunction

  task automatic arm_carrier(input int carrier, input int depth);
    write_register(ADDRESS_CARRIER_CONFIG + 12'(carrier), 32'h8000_0000 | 32'(depth));
  endtask

  // sustained workload
  localparam int WORKLOAD_CYCLES = 40000;

  function automatic bit place_action(int residue, int action, int carrier, int first_lane, int first_part);
    int lane;
    int word;
    int part;
    for (int step = 0; step < lane_count; step++) begin
      lane = (first_lane + step) % LANES;
      word = modulo(residue - lane_phase[lane], FRAME_WORDS);
      if (word == 0) begin
        continue;
      end
      for (int choice = 0; choice < 2 * one; choice++) begin
        part = (first_part + choice) % 2;
        if (!plan_used[lane][word][part]) begin
          plan_entry(lane, word, part, action, carrier);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // each carrier drops once and inserts once every 8 cycles, spread over the lanes
  function automatic void plan_workload();
    int residue;
    bit placed;
    clear_plan();
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      for (int slot = 0; slot < FRAME_WORDS / 8 * one; slot++) begin
        residue = 8 * slot + carrier;
        placed = place_action(residue, (slot % 2) ? ACTION_DROP_PASS : ACTION_DROP, carrier, (slot + carrier) % LANES, slot % 2);
        residue = 8 * slot + (carrier + 4) % 8;
        placed &= place_action(residue, (slot % 2) ? ACTION_SUM : ACTION_REPLACE, carrier, (slot + carrier + 2) % LANES, (slot + 1) % 2);
        if (!placed) begin
          bench_fail($sformatf("workload slot map has no room for carrier %0d", carrier));
        end
      end
    end
  endfunction

  task automatic workload_test();
    int start;
    int sync_cycle;
    int sample_phase;
    int depth;
    int window;
    int delays [LANES] = '{0, 1, 512, 1023};
    logic [31:0] data;
    real lane_rate;
    real ring_rate;
    int lane_minimum;

    power_on();
    lane_phase = '{0, 5, 10, 15};
    plan_workload();
    for (int lane = 0; lane < lane_count; lane++) begin
      load_plan(lane);
      write_gains(lane, 1'b1);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
    end
    write_register(ADDRESS_EQ_TARGET, 32'h000F_FFFF);
    write_register(ADDRESS_EQ_ENABLE, 32'hF);

    // traffic on every lane, one uplink sample per carrier every 8 cycles
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
    end
    sample_phase = modulo(start + 3, 8);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      set_uplink(carrier, 8, sample_phase, start, NEVER);
    end
    wait_until_cycle(start + 15 + 2 * FRAME_WORDS + 40);
    check(all_locked(4'hF), "a workload lane did not lock");
    for (int lane = 1; lane < lane_count; lane++) begin
      write_delay(lane, delays[lane], 150);
    end

    sync_cycle = sync_slot(cycle + 400, sample_phase);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      depth = safe_depth(sync_cycle, sample_phase, 16 + 2 * carrier, 4'hF);
      arm_carrier(carrier, depth);
    end
    check(cycle < sync_cycle - 20, "arming took too long for the planned frame_sync");
    add_sync_pulse(sync_cycle);

    measure_start = start + 1023 + LANE_LATENCY + 6 * FRAME_WORDS;
    measure_stop = start + WORKLOAD_CYCLES;
    wait_until_cycle(measure_start);
    for (int lane = 0; lane < lane_count; lane++) begin
      output_crc_watch[lane] = 1'b1;
    end
    wait_until_cycle(measure_stop);

    // every counter is still zero and every carrier runs
    expect_counters("after the workload");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_STATUS, 32'h1, "STATUS after the workload");
      expect_lane_register(lane, OFFSET_DELAY, 32'(delays[lane]), "DELAY after the workload");
      expect_lane_register(lane, OFFSET_LOST_INSERTS, 32'h0, "LOST_INSERTS after the workload");
      expect_register(ADDRESS_EQ_REJECTS + 12'(lane), 32'h0, $sformatf("EQ_REJECTS %0d after the workload", lane));
      check(output_crc_errors[lane] == 0 && output_crc_frames[lane] > 0,
            $sformatf("lane %0d: %0d of %0d output frames with a bad CRC", lane, output_crc_errors[lane], output_crc_frames[lane]));
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      expect_carrier_state(carrier, CARRIER_RUNNING, "after the workload");
    end
    check(starts_beside_request > 0, "no carrier was requested in the cycle of the word-0 request that starts it");

    // throughput at the run's clock period
    window = measure_stop - measure_start;
    ring_rate = 0.0;
    lane_minimum = NEVER;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_rate = real'(measured_words[lane]) * 64.0 * 1000.0 / (real'(window) * period_ns);
      ring_rate += real'(measured_words[lane]) * 64.0 * 1000.0 / (real'(window) * period_ns);
      if ($rtoi(lane_rate) < lane_minimum) begin
        lane_minimum = $rtoi(lane_rate);
      end
      check(measured_words[lane] == window, $sformatf("lane %0d output valid in %0d of %0d cycles", lane, measured_words[lane], window));
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      check(measured_downlink[carrier] >= window / 8 - 1 && measured_downlink[carrier] <= window / 8 + 1,
            $sformatf("carrier %0d sent %0d downlink samples in %0d cycles", carrier, measured_downlink[carrier], window));
      note($sformatf("carrier %0d: %0d downlink, %0d inserted", carrier, downlink_count[carrier], inserted_count[carrier]));
    end
    $display("FIGURE ring_mbps %0d", $rtoi(ring_rate));
    $display("FIGURE lane_min_mbps %0d", lane_minimum);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // replay of the reference model's case
  task automatic model_test();
    string directory;
    string names [$];
    int file;
    bit missing;
    logic [31:0] count;
    int observed_index;
    int expected_index;

    directory = "tests/cases/model/";
    names = '{"config.hex", "length.hex", "uplink.hex", "frame_sync.hex"};
    for (int lane = 0; lane < lane_count; lane++) begin
      names.push_back($sformatf("ring_in_%0d.hex", lane));
      names.push_back($sformatf("ring_out_%0d.hex", lane));
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      names.push_back($sformatf("downlink_%0d.hex", carrier));
    end
    missing = 1'b0;
    foreach (names[index]) begin
      file = $fopen({directory, names[index]}, "r");
      if (file == 0) begin
        bench_fail({"the model case has no ", directory, names[index]});
        missing = 1'b1;
      end else begin
        $fclose(file);
      end
    end
    if (missing) begin
      return;
    end

    case_length[0] = '0;
    for (int index = 0; index < 4096; index++) begin
      case_config[index] = '0;
    end
    $readmemh({directory, "length.hex"}, case_length);
    case_cycles = int'(case_length[0]);
    if (case_cycles <= 0 || case_cycles > CASE_LIMIT) begin
      bench_fail($sformatf("the model case length %0d is out of range", case_cycles));
      return;
    end
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "uplink.hex"}, case_uplink);
    $readmemh({directory, "frame_sync.hex"}, case_sync);
    $readmemh({directory, "ring_in_0.hex"}, case_ring_in_0);
    $readmemh({directory, "ring_in_1.hex"}, case_ring_in_1);
    $readmemh({directory, "ring_in_2.hex"}, case_ring_in_2);
    $readmemh({directory, "ring_in_3.hex"}, case_ring_in_3);
    $readmemh({directory, "ring_out_0.hex"}, case_ring_out_0);
    $readmemh({directory, "ring_out_1.hex"}, case_ring_out_1);
    $readmemh({directory, "ring_out_2.hex"}, case_ring_out_2);
    $readmemh({directory, "ring_out_3.hex"}, case_ring_out_3);
    $readmemh({directory, "downlink_0.hex"}, case_downlink_0);
    $readmemh({directory, "downlink_1.hex"}, case_downlink_1);
    $readmemh({directory, "downlink_2.hex"}, case_downlink_2);
    $readmemh({directory, "downlink_3.hex"}, case_downlink_3);
    $readmemh({directory, "downlink_4.hex"}, case_downlink_4);
    $readmemh({directory, "downlink_5.hex"}, case_downlink_5);
    $readmemh({directory, "downlink_6.hex"}, case_downlink_6);
    $readmemh({directory, "downlink_7.hex"}, case_downlink_7);

    case_mode = 1'b1;
    for (int lane = 0; lane < lane_count; lane++) begin
      source_kind[lane] = SOURCE_CASE;
    end
    power_on();
    for (int index = 0; index < 4096 && case_config[index] != '0; index++) begin
      write_register(case_config[index][43:32], case_config[index][31:0]);
    end
    wait_cycles(20);
    case_start = cycle + 2;
    wait_until_cycle(case_start + case_cycles + 100);

    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      count = case_downlink(carrier, 0);
      if (int'(count) >= CASE_LIMIT) begin
        bench_fail($sformatf("the model case count of carrier %0d is out of range", carrier));
        continue;
      end
      if (case_observed[carrier].size() != int'(count)) begin
        bench_fail($sformatf("carrier %0d sent %0d downlink samples, the model %0d", carrier, case_observed[carrier].size(), count));
      end

      // a missing or extra sample is reported once, and the lists are matched again after it
      observed_index = 0;
      expected_index = 0;
      while (observed_index < case_observed[carrier].size() || expected_index < int'(count)) begin
        if (observed_index >= case_observed[carrier].size()) begin
          bench_fail($sformatf("carrier %0d downlink sample %0d (%08h) of the model never came", carrier, expected_index, case_downlink(carrier, expected_index + 1)));
          expected_index++;
        end else if (expected_index >= int'(count)) begin
          bench_fail($sformatf("carrier %0d sent an extra downlink sample %08h", carrier, case_observed[carrier][observed_index]));
          observed_index++;
        end else if (case_observed[carrier][observed_index] == case_downlink(carrier, expected_index + 1)) begin
          observed_index++;
          expected_index++;
        end else if (expected_index + 1 < int'(count) && case_observed[carrier][observed_index] == case_downlink(carrier, expected_index + 2)) begin
          bench_fail($sformatf("carrier %0d downlink sample %0d (%08h) of the model never came", carrier, expected_index, case_downlink(carrier, expected_index + 1)));
          expected_index++;
        end else if (observed_index + 1 < case_observed[carrier].size() && case_observed[carrier][observed_index + 1] == case_downlink(carrier, expected_index + 1)) begin
          bench_fail($sformatf("carrier %0d sent an extra downlink sample %08h", carrier, case_observed[carrier][observed_index]));
          observed_index++;
        end else begin
          bench_fail($sformatf("carrier %0d downlink sample %0d is %08h, the model %08h", carrier, expected_index,
                               case_observed[carrier][observed_index], case_downlink(carrier, expected_index + 1)));
          observed_index++;
          expected_index++;
        end
      end
    end
    check(case_compared > 0, "the model case checks no ring output");
    note($sformatf("model case: %0d cycles, %0d ring words compared, %0d mismatches", case_cycles, case_compared, case_mismatches));
  endtask

  // the first header to leave after the last access is timed, and an earlier one comes back under its number
  task automatic return_false_header(input int lane);
    while (last_out_header_cycle[lane] <= access_ack_cycle) begin
      @(posedge clk_core);
    end
    loop_inject_after[lane] = last_out_header_cycle[lane] + 40;
    loop_inject_number[lane] = last_out_header_number[lane];
    note($sformatf("lane %0d measures header %04h sent in cycle %0d", lane, last_out_header_number[lane],
                   last_out_header_cycle[lane]));
  endtask

  // equalizer on looped lanes
  task automatic equalizer_test();
    int loop_length [LANES] = '{1600, 1235, 900, 2040};
    int first_delay [LANES] = '{184, 549, 116, 264};
    int result [LANES];
    int target;
    int start;
    int base [LANES];
    int sent_cycle;
    int step_cycle;
    logic [31:0] data;

    target = 2000;
    for (int lane = 0; lane < lane_count; lane++) begin
      result[lane] = target - loop_length[lane] - LANE_LATENCY;
      result[lane] = result[lane] < 0 ? 0 : (result[lane] > MAX_DELAY ? MAX_DELAY : result[lane]);
    end
    power_on();
    lane_phase = '{0, 64, 128, 192};
    write_register(ADDRESS_EQ_TARGET, 32'(target));

    // each loop closes once its lane sends the frames that follow its first delay
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
      source_kind[lane] = SOURCE_LOOP;
      loop_delay[lane] = loop_length[lane];
      loop_close[lane] = start + 2 * FRAME_WORDS + LANE_LATENCY + first_delay[lane] + loop_length[lane] + 300;
    end
    wait_cycles(FRAME_WORDS + 40);
    for (int lane = 0; lane < lane_count; lane++) begin
      write_delay(lane, first_delay[lane], 150);
    end
    sync_period = 333;
    sync_phase = start + 7;
    wait_until_cycle(start + 2 * FRAME_WORDS + 2 * 2400);
    check(all_locked(4'hF), "a looped lane did not lock");
    for (int lane = 0; lane < lane_count; lane++) begin
      check(delay_force[lane] == first_delay[lane], $sformatf("lane %0d starts at delay %0d", lane, delay_force[lane]));
      base[lane] = delay_changes[lane];
    end

    // lane 0 first, then lanes 1 and 2, each with an earlier header returned under the number that is awaited
    write_after_output_header(0, ADDRESS_EQ_ENABLE, 32'h1);
    allow_delay(0, result[0], access_request_cycle);
    return_false_header(0);
    write_after_output_header(1, ADDRESS_EQ_ENABLE, 32'h3);
    allow_delay(1, result[1], access_request_cycle);
    return_false_header(1);
    write_after_output_header(2, ADDRESS_EQ_ENABLE, 32'h7);
    allow_delay(2, result[2], access_request_cycle);
    return_false_header(2);
    for (int lane = 0; lane < 3; lane++) begin
      wait_delay_change(lane, base[lane] + 1, 4 * 2400);
    end

    // every delay stays where the first update put it, and lane 3 holds its own
    wait_cycles(2 * 2400);
    for (int lane = 0; lane < lane_count; lane++) begin
      check(delay_changes[lane] == base[lane] + (lane < 3 ? 1 : 0),
            $sformatf("lane %0d changed its delay %0d times", lane, delay_changes[lane] - base[lane]));
    end
    for (int lane = 0; lane < 3; lane++) begin
      read_register(ADDRESS_EQ_REJECTS + 12'(lane), data);
      check(data >= 1, $sformatf("the false return on lane %0d was not rejected", lane));
    end

    write_after_output_header(3, ADDRESS_EQ_ENABLE, 32'hF);
    allow_delay(3, result[3], access_request_cycle);
    return_false_header(3);
    wait_delay_change(3, base[3] + 1, 3 * 2400);

    // a DELAY write, then the equalizer puts its own result back
    write_delay(1, 600, 150);
    expect_lane_register(1, OFFSET_STATUS, 32'h3, "STATUS right after a DELAY write with the equalizer on");
    wait_delay_change(1, base[1] + 2, 3000);
    expect_lane_register(1, OFFSET_DELAY, 32'd600, "DELAY after the write");
    allow_delay(1, result[1], cycle);
    wait_delay_change(1, base[1] + 3, 3 * 2400);

    for (int lane = 0; lane < lane_count; lane++) begin
      expect_register(ADDRESS_EQ_ROUND_TRIP + 12'(lane), 32'h8000_0000 | 32'(loop_length[lane]), $sformatf("EQ_ROUND_TRIP %0d", lane));
      expect_register(ADDRESS_EQ_RESULT + 12'(lane), 32'(result[lane]), $sformatf("EQ_RESULT %0d", lane));
      expect_register(ADDRESS_EQ_TIMEOUTS + 12'(lane), 32'h0, $sformatf("EQ_TIMEOUTS %0d", lane));
      expect_lane_register(lane, OFFSET_DELAY, 32'(result[lane]), "DELAY after equalization");
      expect_lane_register(lane, OFFSET_STATUS, 32'h1, "STATUS after equalization");
    end
    write_register(ADDRESS_EQ_REJECTS, 32'h0);
    read_register(ADDRESS_EQ_REJECTS, data);
    check(data <= 1, $sformatf("EQ_REJECTS 0 reads %0d after clearing", data));

    // lane 3 alone, with T - R - 8 just past 65,536, so the law clamps at the top of the line's range
    write_register(ADDRESS_EQ_ENABLE, 32'h8);
    target = loop_length[3] + LANE_LATENCY + 65536 + 300;
    base[3] = delay_changes[3];
    write_register(ADDRESS_EQ_TARGET, 32'(target));
    allow_delay(3, MAX_DELAY, access_request_cycle);
    wait_delay_change(3, base[3] + 1, 3 * 2400);
    expect_register(ADDRESS_EQ_RESULT + 3, 32'(MAX_DELAY), "EQ_RESULT 3 past the upper clamp");
    expect_lane_register(3, OFFSET_DELAY, 32'(MAX_DELAY), "DELAY past the upper clamp");
    for (int lane = 0; lane < 3; lane++) begin
      expect_lane_register(lane, OFFSET_DELAY, 32'(result[lane]), "DELAY with equalization off");
    end

    // lane 0 alone with two target steps. The second update times the first header that leaves once the first
    // update has taken effect, so it follows one round trip and at most two frames later.
    write_register(ADDRESS_EQ_ENABLE, 32'h0);
    target = 2000 + 100;
    write_register(ADDRESS_EQ_TARGET, 32'(target));
    base[0] = delay_changes[0];
    write_after_output_header(0, ADDRESS_EQ_ENABLE, 32'h1);
    allow_delay(0, target - loop_length[0] - LANE_LATENCY, access_request_cycle);
    wait_delay_change(0, base[0] + 1, 3 * 2400);
    step_cycle = last_change_cycle[0] + 100;
    target = target + 100;
    write_register(ADDRESS_EQ_TARGET, 32'(target));
    allow_delay(0, target - loop_length[0] - LANE_LATENCY, cycle);
    wait_delay_change(0, base[0] + 2, 3 * 2400);
    check(last_change_cycle[0] >= step_cycle + loop_length[0] + FRAME_WORDS,
          $sformatf("lane 0 took its second target step %0d cycles after the first", last_change_cycle[0] - step_cycle));
    check(last_change_cycle[0] <= step_cycle + FRAME_WORDS * (2 + (loop_length[0] + FRAME_WORDS + 32) / FRAME_WORDS),
          $sformatf("lane 0 took its second target step %0d cycles after the first", last_change_cycle[0] - step_cycle));

    // markers stop on lane 0 while its measurement is out. A DELAY write to the unframed line takes effect at once
    // and restarts the measurement, so the result is put back from the first header that leaves after markers return.
    result[0] = target - loop_length[0] - LANE_LATENCY;
    base[0] = delay_changes[0];
    start_generator(0, 1);
    source_kind[0] = SOURCE_LOOP;
    loop_close[0] = NEVER;
    generator_length[0] = LOCK_TIMEOUT_WORDS + 1200;
    while (cycle - last_header_entry[0] < LOCK_TIMEOUT_WORDS + 40) begin
      @(posedge clk_core);
    end
    write_delay(0, result[0] - 90, 150);
    wait_delay_change(0, base[0] + 1, 400);
    step_cycle = last_change_cycle[0];
    while (last_out_header_cycle[0] <= step_cycle) begin
      @(posedge clk_core);
    end
    sent_cycle = last_out_header_cycle[0];
    loop_close[0] = sent_cycle + loop_length[0] - 40;
    allow_delay(0, result[0], cycle);
    wait_delay_change(0, base[0] + 2, loop_length[0] + 4 * FRAME_WORDS);
    check(last_change_cycle[0] <= sent_cycle + loop_length[0] + 3 * FRAME_WORDS,
          $sformatf("lane 0 put its result back %0d cycles after markers returned", last_change_cycle[0] - sent_cycle));
    expect_register(ADDRESS_EQ_TIMEOUTS, 32'h0, "EQ_TIMEOUTS 0 after the unframed change");

    // with equalization off a rejection counter holds its count until a read takes it, and a write clears it
    write_register(ADDRESS_EQ_ENABLE, 32'h0);
    read_register(ADDRESS_EQ_REJECTS + 3, data);
    check(data >= 1, $sformatf("EQ_REJECTS 3 reads %0d after its false return", data));
    for (int lane = 0; lane < lane_count; lane++) begin
      read_register(ADDRESS_EQ_REJECTS + 12'(lane), data);
      expect_register(ADDRESS_EQ_REJECTS + 12'(lane), 32'h0, $sformatf("EQ_REJECTS %0d after a read", lane));
      write_register(ADDRESS_EQ_REJECTS + 12'(lane), 32'h0);
      expect_register(ADDRESS_EQ_REJECTS + 12'(lane), 32'h0, $sformatf("EQ_REJECTS %0d after clearing", lane));
    end

    // reset clears EQ_ENABLE, and no lane leaves delay 0 on an off-target loop
    core_reset(120.0);
    wait_cycles(4);
    expect_register(ADDRESS_EQ_ENABLE, 32'h0, "EQ_ENABLE after reset");
    expect_register(ADDRESS_EQ_TARGET, 32'h0, "EQ_TARGET after reset");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_register(ADDRESS_EQ_ROUND_TRIP + 12'(lane), 32'h0, $sformatf("EQ_ROUND_TRIP %0d after reset", lane));
      expect_register(ADDRESS_EQ_RESULT + 12'(lane), 32'h0, $sformatf("EQ_RESULT %0d after reset", lane));
      expect_lane_register(lane, OFFSET_DELAY, 32'h0, "DELAY after reset");
      base[lane] = delay_changes[lane];
    end
    wait_cycles(2 * 2400);
    for (int lane = 0; lane < lane_count; lane++) begin
      check(delay_changes[lane] == base[lane], $sformatf("lane %0d changed its delay after reset", lane));
    end
  endtask

  // return timeout of the equalizer, twice on an open loop, then a measurement once the loop is closed again
  localparam int RETURN_TIMEOUT = 1 << 20;

  task automatic timeout_test();
    int loop_length;
    int target;
    int start;
    int base;
    int from;
    int sent_cycle;
    int expiry;

    loop_length = 1600;
    target = 2000;
    power_on();
    write_register(ADDRESS_EQ_TARGET, 32'(target));
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    start_generator(0, 0);
    source_kind[0] = SOURCE_LOOP;
    loop_delay[0] = loop_length;
    loop_close[0] = NEVER;
    wait_cycles(4 * FRAME_WORDS);
    check(locked[0], "lane 0 did not lock");
    base = delay_changes[0];

    // headers never come back while the loop is open, so each measurement ends 2^20 cycles after its header left
    write_after_output_header(0, ADDRESS_EQ_ENABLE, 32'h1);
    from = access_ack_cycle;
    for (int round = 0; round < 2; round++) begin
      while (last_out_header_cycle[0] <= from) begin
        @(posedge clk_core);
      end
      sent_cycle = last_out_header_cycle[0];
      expiry = sent_cycle + RETURN_TIMEOUT;
      note($sformatf("lane 0 times header %04h sent in cycle %0d, due back by cycle %0d", last_out_header_number[0],
                     sent_cycle, expiry));
      if (round == 1) begin
        loop_close[0] = expiry - 3000;
      end
      // each read takes the count, so the timeout of this round is the only one left to read
      wait_until_cycle(expiry - 60);
      expect_register(ADDRESS_EQ_TIMEOUTS, 32'h0, "EQ_TIMEOUTS 0 just before the timeout");
      wait_until_cycle(expiry + 40);
      expect_register(ADDRESS_EQ_TIMEOUTS, 32'h1, "EQ_TIMEOUTS 0 just after the timeout");
      expect_register(ADDRESS_EQ_ROUND_TRIP, 32'h0, "EQ_ROUND_TRIP 0 after a timeout");
      check(delay_changes[0] == base, "lane 0 changed its delay on an open loop");
      from = expiry + 8;
    end

    // measuring goes on after the second timeout, and the closed loop returns its headers. The first of them may
    // still be rejected where the loop joins its last frame to its first.
    allow_delay(0, target - loop_length - LANE_LATENCY, from);
    wait_delay_change(0, base + 1, 2 * loop_length + 8 * FRAME_WORDS);
    expect_register(ADDRESS_EQ_ROUND_TRIP, 32'h8000_0000 | 32'(loop_length), "EQ_ROUND_TRIP 0 after the timeouts");
    expect_register(ADDRESS_EQ_RESULT, 32'(target - loop_length - LANE_LATENCY), "EQ_RESULT 0 after the timeouts");
    expect_register(ADDRESS_EQ_TIMEOUTS, 32'h0, "EQ_TIMEOUTS 0 at the end, both timeouts read");
  endtask

  // cycles from the request of a DELAY write to an unframed line until its output shows the change
  localparam int SKIP_LEAD = 15;

  // delay line steps at frame boundaries
  task automatic delay_test();
    int steps [LANES][5] = '{'{1, 2, 3, 0, 3}, '{512, 1023, 1022, 1, 511}, '{100, 1023, 0, 0, 0}, '{262, 5, 768, 0, 200}};
    int step_count [LANES] = '{5, 5, 3, 5};
    int first_delay [LANES] = '{0, 511, 900, 5};
    int unframed_steps [5] = '{700, 413, 201, 100, 40};
    int start;
    int header;
    int request;
    int changes;
    int base [LANES];
    int events;
    int glitches;
    int origin;
    int landing;
    int last_read;
    int odd_steps [4] = '{301, 201, 57, 11};
    logic [31:0] data;

    power_on();
    lane_phase = '{0, 64, 128, 192};
    clear_plan();
    plan_random(0, 9, 120, 0, 3, 30);
    plan_random(1, 9, 120, 4, 7, 30);
    for (int lane = 0; lane < 2; lane++) begin
      load_plan(lane);
      write_gains(lane, 1'b1);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      write_register(lane_address(lane, OFFSET_DELAY), 32'(first_delay[lane]));
    end
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
      output_crc_watch[lane] = 1'b1;
    end
    wait_until_cycle(start + 1200);
    for (int lane = 0; lane < lane_count; lane++) begin
      check(delay_force[lane] == first_delay[lane], $sformatf("lane %0d starts at delay %0d", lane, delay_force[lane]));
    end

    for (int round = 0; round < 5 * one; round++) begin
      for (int lane = 0; lane < lane_count; lane++) begin
        base[lane] = delay_changes[lane];
        if (round >= step_count[lane]) begin
          continue;
        end

        // lane 2 drops a stretch of input valid in the words that the decrease skips
        if (lane == 2 && round == 0) begin
          while (generator_word[2] < 60 || generator_word[2] > 120) begin
            @(posedge clk_core);
          end
          invalid_start[2].push_back(cycle + 2);
          invalid_stop[2].push_back(cycle + 6);
          wait_cycles(305);
        end
        write_delay(lane, steps[lane][round], 200);

        // the input valid falls just before the word that the jump lands on, and rises after it
        if (lane == 2 && round == 2) begin
          header = access_request_cycle + 200 - 776 + 1;
          while (!input_marker_at(2, header)) begin
            header++;
          end
          invalid_start[2].push_back(header + 762);
          invalid_stop[2].push_back(header + 772);
        end
        expect_lane_register(lane, OFFSET_STATUS, {30'd0, delay_force[lane] != steps[lane][round], locked[lane]}, "STATUS while a change is pending");
      end
      for (int lane = 0; lane < lane_count; lane++) begin
        if (round < step_count[lane]) begin
          wait_delay_change(lane, base[lane] + 1, 2000);
        end
      end
      wait_cycles(600);
      for (int lane = 0; lane < lane_count; lane++) begin
        expect_lane_register(lane, OFFSET_DELAY, 32'(delay_force[lane]), "DELAY after a change");
      end
    end

    // a glitch after the last change leaves at the new delay
    invalid_start[2].push_back(cycle + 40);
    invalid_stop[2].push_back(cycle + 41);

    // more changes of input valid than the event queue holds, early in a frame so that the next header finds room
    wait_until_cycle(last_change_cycle[3] + 2 * FRAME_WORDS);
    overflow_allowed[3] = 1'b1;
    while (generator_word[3] < 10 || generator_word[3] > 12) begin
      @(posedge clk_core);
    end
    for (int glitch = 0; glitch < 12 && model_queue_overflows[3] == 0; glitch++) begin
      invalid_start[3].push_back(cycle + 2);
      invalid_stop[3].push_back(cycle + 4);
      wait_cycles(6);
    end
    wait_cycles(4 * FRAME_WORDS);
    check(model_queue_overflows[3] > 0, "the test did not overflow the event queue of lane 3");
    read_register(lane_address(3, OFFSET_QUEUE_OVERFLOWS), data);
    // the read takes its value from the model's count, which is an upper bound, and clears the counter
    check(data >= 1 && model_queue_overflows[3] >= 0,
          $sformatf("QUEUE_OVERFLOWS reads %0d for %0d lost events", data, model_queue_overflows[3] + int'(data)));
    model_queue_overflows[3] = 0;
    write_register(lane_address(3, OFFSET_QUEUE_OVERFLOWS), 32'h0);
    write_enable(0, 1'b0);
    write_enable(1, 1'b0);
    wait_cycles(2 * FRAME_WORDS);
    expect_counters("after the delay steps");

    // a request equal to the delay in force leaves no change pending, so STATUS shows none before the next header
    for (int lane = 0; lane < lane_count; lane++) begin
      while (generator_word[lane] < 10 || generator_word[lane] > 40) begin
        @(posedge clk_core);
      end
      write_register(lane_address(lane, OFFSET_DELAY), 32'(delay_force[lane]));
      expect_lane_register(lane, OFFSET_STATUS, {30'd0, 1'b0, locked[lane]}, "STATUS after a DELAY write of the delay in force");
    end

    // lane 0 stops sending markers, and its unframed line takes an increase and then decreases with every parity
    // of skip and delay
    generator_plan[0].push_back(100000);
    while (cycle - last_header_entry[0] < LOCK_TIMEOUT_WORDS + 20 && cycle < start + 60000) begin
      @(posedge clk_core);
    end
    check(cycle - last_header_entry[0] >= LOCK_TIMEOUT_WORDS + 20, "the line of lane 0 did not become unframed");
    changes = delay_changes[0];
    write_delay(0, unframed_steps[0], 150);
    wait_delay_change(0, changes + 1, 200);
    wait_cycles(unframed_steps[0] + 100);
    for (int index = 1; index < 5 * one; index++) begin
      // a stretch of valid low inside the words that the skip drops, and valid changes in the last words before
      // the word it lands on
      request = cycle + (delay_force[0] + unframed_steps[index]) / 2 + 40;
      invalid_start[0].push_back(request + 7 - (delay_force[0] + unframed_steps[index]) / 2);
      invalid_stop[0].push_back(request + 10 - (delay_force[0] + unframed_steps[index]) / 2);
      for (int glitch = 0; glitch < 2 * one; glitch++) begin
        invalid_start[0].push_back(request + 7 - unframed_steps[index] - 8 + 4 * glitch);
        invalid_stop[0].push_back(request + 7 - unframed_steps[index] - 6 + 4 * glitch);
      end
      wait_until_cycle(request);
      changes = delay_changes[0];
      write_delay(0, unframed_steps[index], 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(delay_force[0] + 100);
    end
    expect_lane_register(0, OFFSET_DELAY, 32'(unframed_steps[4]), "DELAY after unframed decreases");
    expect_counters("after the unframed decreases");

    // unframed decreases from 300 to 250 over a valid stretch in the skipped words, with a valid change that enters
    // the line near the skip. The request crosses from clk_reg, so the change is swept over the cycles around the
    // skip, and glitches ahead of each trial move the stretch through every entry of the event queue.
    events = 0;
    for (int offset = 0; offset < 7 * one; offset++) begin
      for (int phase = 0; phase < 4 * one; phase++) begin
        changes = delay_changes[0];
        write_delay(0, 300, 150);
        wait_delay_change(0, changes + 1, 200);
        glitches = modulo(2 * phase - events, 8) / 2;
        for (int glitch = 0; glitch < glitches; glitch++) begin
          invalid_start[0].push_back(cycle + 10 + 4 * glitch);
          invalid_stop[0].push_back(cycle + 12 + 4 * glitch);
        end
        events += 2 * glitches + 4;
        wait_cycles(400);
        request = cycle + 315;
        invalid_start[0].push_back(request + 7 - (300 + 250) / 2);
        invalid_stop[0].push_back(request + 10 - (300 + 250) / 2);
        invalid_start[0].push_back(request + 1 + offset);
        invalid_stop[0].push_back(request + 3 + offset);
        wait_until_cycle(request);
        changes = delay_changes[0];
        write_delay(0, 250, 150);
        wait_delay_change(0, changes + 1, 200);
        wait_cycles(delay_force[0] + 100);
      end
    end
    expect_lane_register(0, OFFSET_DELAY, 32'd250, "DELAY after the skip sweep");
    expect_counters("after the skip sweep");

    // more valid changes than the event queue holds, with the input low from the last lost change until the read
    // has passed the first kept one. A decrease then skips every lost change but not the change that entered after
    // the loss, and the output continues with the state of the last lost change. Each trial keeps nine changes, so
    // the last kept change ahead of the loss moves through every entry of the queue.
    overflow_allowed[0] = 1'b1;
    for (int trial = 0; trial < 8 * one; trial++) begin
      origin = cycle + 20;
      invalid_start[0].push_back(origin);
      invalid_stop[0].push_back(origin + 40);
      for (int glitch = 0; glitch < 4 * one; glitch++) begin
        invalid_start[0].push_back(origin + 60 + 6 * glitch);
        invalid_stop[0].push_back(origin + 62 + 6 * glitch);
      end
      invalid_start[0].push_back(origin + 84);
      invalid_stop[0].push_back(origin + 250 + 14);
      request = origin + 250 + 30 - SKIP_LEAD;
      wait_until_cycle(request);
      changes = delay_changes[0];
      write_delay(0, 100, 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(300);
      changes = delay_changes[0];
      write_delay(0, 250, 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(400);
    end
    read_register(lane_address(0, OFFSET_QUEUE_OVERFLOWS), data);
    // the read takes its value from the model's count, which is an upper bound, and clears the counter
    check(data >= 1 && model_queue_overflows[0] >= 0,
          $sformatf("QUEUE_OVERFLOWS reads %0d for %0d lost events", data, model_queue_overflows[0] + int'(data)));
    model_queue_overflows[0] = 0;

    // eight valid changes in the last eight words that a decrease skips, swept across the words around the
    // landing word. Each trial adds ten changes, so the eight move through the entries of the queue.
    for (int trial = 0; trial < 16 * one; trial++) begin
      request = cycle + 400;
      landing = request + SKIP_LEAD - LANE_LATENCY - 100 + trial % 8 - 4;
      invalid_start[0].push_back(landing - 300);
      invalid_stop[0].push_back(landing - 298);
      for (int glitch = 0; glitch < 4 * one; glitch++) begin
        invalid_start[0].push_back(landing - 8 + 2 * glitch);
        invalid_stop[0].push_back(landing - 7 + 2 * glitch);
      end
      wait_until_cycle(request);
      changes = delay_changes[0];
      write_delay(0, 100, 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(200);
      changes = delay_changes[0];
      write_delay(0, 250, 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(350);
    end

    // even decreases from odd delays, the first reached by an increase. The input is low around the last word read
    // before each skip and high well ahead of the word it lands on, so that a landing word read from the wrong pair
    // leaves as a valid word with skipped data.
    changes = delay_changes[0];
    write_delay(0, odd_steps[0], 150);
    wait_delay_change(0, changes + 1, 200);
    wait_cycles(odd_steps[0] + 100);
    for (int index = 1; index < 4 * one; index++) begin
      request = cycle + 400;
      last_read = request + SKIP_LEAD - LANE_LATENCY - delay_force[0];
      invalid_start[0].push_back(last_read - 12);
      invalid_stop[0].push_back(last_read + 12);
      wait_until_cycle(request);
      changes = delay_changes[0];
      write_delay(0, odd_steps[index], 150);
      wait_delay_change(0, changes + 1, 200);
      wait_cycles(odd_steps[index] + 100);
    end
    write_register(lane_address(0, OFFSET_QUEUE_OVERFLOWS), 32'h0);
    model_queue_overflows[0] = 0;
    expect_lane_register(0, OFFSET_DELAY, 32'(odd_steps[3]), "DELAY after the odd steps");
    expect_counters("after the lost valid changes");
  endtask

  // tracking, slips, missing markers and crc errors
  task automatic tracking_test();
    int start;
    int header;
    int changes;
    logic [31:0] data;

    power_on();
    lane_phase = '{0, 0, 100, 180};
    clear_plan();
    for (int word = 40; word <= 160; word++) begin
      for (int part = 0; part < 2 * one; part++) begin
        if (random_range(0, 99) < 40) begin
          plan_entry(0, word, part, random_range(1, 2), random_range(0, 3));
        end
      end
    end
    for (int word = 8; word <= 100; word++) begin
      plan_entry(2, word, word % 2, random_range(1, 2), random_range(4, 7));
    end

    // the late markers of lane 2 drop a request for the idle carrier 0, which counts as lost and re-arms nothing
    plan_entry(2, 7, 1, ACTION_REPLACE, 0);
    for (int word = 30; word <= 150; word += 3) begin
      plan_entry(3, word, 0, ACTION_DROP, 4 + word % 4);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (lane != 1) begin
        load_plan(lane);
        write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
      end
    end
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    start_generator(0, 0);
    source_kind[1] = SOURCE_CHAIN;
    chain_source[1] = 0;
    start_generator(2, modulo(-lane_phase[2], FRAME_WORDS));
    start_generator(3, modulo(-lane_phase[3], FRAME_WORDS));
    generator_plan[3].push_back(256);
    generator_plan[3].push_back(255);
    wait_cycles(20);
    write_delay(0, 600, 150);

    // lane 3 locks only after two frames of 256 words in a row
    wait_until_cycle(start + 180 + 3 * FRAME_WORDS + 20);
    check(!locked[3], "lane 3 locked across a frame of 255 words");
    wait_until_cycle(start + 180 + 4 * FRAME_WORDS + 20);
    check(locked[3], "lane 3 did not lock after two frames of 256 words");
    expect_lane_register(3, OFFSET_STATUS, 32'h1, "STATUS once locked");

    // lane 2: a late marker, a marker at 1,279, then no markers at all
    wait_until_cycle(start + 4 * FRAME_WORDS);
    generator_plan[2].push_back(400);
    wait_until_cycle(start + 7 * FRAME_WORDS);
    generator_plan[0].push_back(261);
    wait_until_cycle(start + 8 * FRAME_WORDS);
    generator_plan[2].push_back(1279);
    generator_plan[3].push_back(250);
    generator_plan[3].push_back(260);
    generator_plan[3].push_back(240);
    wait_until_cycle(start + 9 * FRAME_WORDS);
    for (int lane = 0; lane < lane_count; lane++) begin
      output_crc_watch[lane] = 1'b1;
    end
    wait_until_cycle(start + 11 * FRAME_WORDS);
    generator_plan[0].push_back(251);
    wait_until_cycle(start + 13 * FRAME_WORDS);
    write_enable(3, 1'b0);

    // a bit error in word 37 of a frame of lane 0
    wait_until_cycle(start + 14 * FRAME_WORDS + 100);
    header = cycle + generator_length[0] - generator_word[0];
    flip_cycle[0].push_back(header + 37);
    flip_mask[0].push_back(64'h20);
    generator_plan[2].push_back(100000);
    generator_plan[3].push_back(256);
    generator_plan[3].push_back(250);
    generator_plan[3].push_back(251);
    generator_plan[3].push_back(252);
    generator_plan[3].push_back(253);
    wait_until_cycle(start + 20 * FRAME_WORDS + 100);
    check(!locked[3], "lane 3 kept lock after four misplaced markers");
    check(model_slips[3] == 7, $sformatf("lane 3 counted %0d slips in the model", model_slips[3]));
    expect_lane_register(3, OFFSET_STATUS, 32'h0, "STATUS after four misplaced markers");
    write_enable(0, 1'b0);

    // lane 0 sees one cycle of valid low, which its output carries to lane 1
    wait_until_cycle(start + 21 * FRAME_WORDS + 100);
    invalid_start[0].push_back(cycle + 2);
    invalid_stop[0].push_back(cycle + 3);
    check(!locked[2], "lane 2 kept lock with no marker for 1,280 words");
    expect_lane_register(2, OFFSET_STATUS, 32'h0, "STATUS with no marker");

    // no header has entered the line of lane 2 for 1,280 cycles, so its delay steps at once, up and then down
    check(cycle - last_header_entry[2] >= LOCK_TIMEOUT_WORDS + 20, "lane 2 is not unframed yet");
    changes = delay_changes[2];
    write_delay(2, 300, 150);
    wait_delay_change(2, changes + 1, 200);
    wait_cycles(320);
    write_delay(2, 120, 150);
    wait_delay_change(2, changes + 2, 200);
    wait_cycles(300);
    expect_lane_register(2, OFFSET_DELAY, 32'd120, "DELAY after unframed changes");
    generator_length[2] = generator_word[2] + 5;
    wait_until_cycle(start + 28 * FRAME_WORDS);
    check(locked[0] && locked[1] && locked[2] && locked[3], "a lane did not lock again");

    // the next lane's tracker saw two moved markers and one loss of lock
    check(model_slips[1] == 2 && model_lock_losses[1] == 1,
          $sformatf("lane 1 saw %0d slips and %0d losses of lock", model_slips[1], model_lock_losses[1]));
    check(model_slips[0] == 2 && model_crc_errors[0] == 1 && model_crc_errors[1] == 1, "lanes 0 and 1 missed a slip or the CRC error");
    check(model_slips[2] == 2 && model_lock_losses[2] == 1, "lane 2 missed a slip or the loss of lock");
    for (int lane = 0; lane < 2; lane++) begin
      check(output_crc_errors[lane] == 1, $sformatf("lane %0d sent %0d frames with a bad CRC, expected 1", lane, output_crc_errors[lane]));
    end
    check(output_crc_errors[2] == 1, $sformatf("lane 2 sent %0d frames with a bad CRC, expected the one with its delay changes", output_crc_errors[2]));
    check(output_crc_errors[3] == 0, "lane 3 sent a frame with a bad CRC");

    // counters are read with no lane dropping
    write_enable(2, 1'b0);
    wait_cycles(FRAME_WORDS);
    expect_counters("after the tracking events");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_LOST_INSERTS, saturated(model_lost_inserts[lane]), "LOST_INSERTS");
      write_register(lane_address(lane, OFFSET_SLIPS), 32'h0);
      write_register(lane_address(lane, OFFSET_CRC_ERRORS), 32'h0);
      write_register(lane_address(lane, OFFSET_LOCK_LOSSES), 32'h0);
      expect_lane_register(lane, OFFSET_SLIPS, 32'h0, "SLIPS after clearing");
      expect_lane_register(lane, OFFSET_CRC_ERRORS, 32'h0, "CRC_ERRORS after clearing");
      expect_lane_register(lane, OFFSET_LOCK_LOSSES, 32'h0, "LOCK_LOSSES after clearing");
    end
  endtask

  // look-ups in flight when a lane re-aligns or loses lock
  task automatic realign_test();
    int start;
    int header;

    power_on();
    lane_phase = '{0, 70, 140, 210};
    clear_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 1; word <= 40; word++) begin
        plan_entry(lane, word, word % 2, word % 4 < 2 ? ACTION_DROP : ACTION_DROP_PASS, 2 * lane + word % 2);
      end
    end

    // the one request that a re-alignment may discard, for an idle carrier
    plan_entry(0, 22, 0, ACTION_REPLACE, 4);
    for (int lane = 0; lane < lane_count; lane++) begin
      load_plan(lane);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
    end
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
    end
    wait_until_cycle(start + 4 * FRAME_WORDS);
    check(all_locked(4'hF), "a lane did not lock");

    // lane 0 an early marker, lane 1 a late one inside the next frame's look-ahead, lane 2 a valid gap, lane 3 four
    // early markers in a row
    generator_plan[0].push_back(20);
    generator_plan[1].push_back(259);
    header = cycle + generator_length[2] - generator_word[2];
    invalid_start[2].push_back(header + 20);
    invalid_stop[2].push_back(header + 21);
    for (int count = 0; count < 4; count++) begin
      generator_plan[3].push_back(30);
    end
    wait_until_cycle(start + 6 * FRAME_WORDS);
    check(!locked[3], "lane 3 kept lock after four early markers");
    wait_until_cycle(start + 10 * FRAME_WORDS);
    check(all_locked(4'hF), "a lane did not lock again");
    check(model_slips[0] == 1 && model_slips[1] == 1 && model_slips[3] == 4,
          $sformatf("the model counted slips %0d, %0d and %0d", model_slips[0], model_slips[1], model_slips[3]));
    check(model_lock_losses[2] == 1 && model_lock_losses[3] == 1, "the model missed a loss of lock");
    check(model_lost_inserts[0] == 1, $sformatf("the model counted %0d lost inserts on lane 0", model_lost_inserts[0]));

    for (int lane = 0; lane < lane_count; lane++) begin
      write_enable(lane, 1'b0);
    end
    wait_cycles(FRAME_WORDS);
    expect_counters("after the re-alignments");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_LOST_INSERTS, saturated(model_lost_inserts[lane]), "LOST_INSERTS");
    end
  endtask

  // first frame_sync from a given cycle after which a carrier reaches its start depth well clear of the word-0
  // requests of the lanes in lanes_mask
  function automatic int clear_sync(int carrier, int from, int depth, int lanes_mask);
    int reach;
    int count;
    bit clear;
    for (int sync_cycle = from; sync_cycle < from + FRAME_WORDS; sync_cycle++) begin
      reach = sync_cycle;
      count = 0;
      while (count < depth) begin
        reach++;
        count += int'(uplink_due(carrier, reach));
      end
      clear = 1'b1;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (lanes_mask[lane] && circular_distance(reach, last_in_header_cycle[lane] - REQUEST_LEAD) <= START_MARGIN + 8) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return sync_cycle;
      end
    end
    return from;
  endfunction

  // a disabled lane's requests age with the headers that it receives
  task automatic disabled_lane_rearm_test();
    int sync_cycle;
    int slips;
    logic [15:0] entry;

    // lane 0 alone requests carrier 0, at words 90, 150 and 210
    for (int word = 1; word <= 40; word++) begin
      write_register(lane_address(0, 12'(word)), {16'd0, pass_entry(), pass_entry()});
    end
    entry = {pass_entry(), position_entry(ACTION_REPLACE, 0)};
    write_register(lane_address(0, 12'd90), {16'd0, entry});
    write_register(lane_address(0, 12'd150), {16'd0, entry});
    write_register(lane_address(0, 12'd210), {16'd0, entry});
    write_enable(0, 1'b1);

    // carrier 0 runs from a start depth of 2 with a sample every 32 cycles
    set_uplink(0, 32, modulo(cycle, 32), cycle, NEVER);
    arm_carrier(0, 2);
    sync_cycle = clear_sync(0, cycle + 8, 2, 4'h1);
    add_sync_pulse(sync_cycle);
    wait_until_cycle(sync_cycle + 2 * FRAME_WORDS);
    check(carrier_state[0] == CARRIER_RUNNING, "carrier 0 does not run from lane 0");

    // ENABLE cleared, and a re-alignment three frames later finds no request in the lane's last two frames
    write_enable(0, 1'b0);
    wait_cycles(3 * FRAME_WORDS);
    slips = model_slips[0];
    generator_plan[0].push_back(200);
    wait_cycles(2 * FRAME_WORDS);
    check(model_slips[0] == slips + 1, "lane 0 did not re-align on a frame of 200 words");
    expect_register(ADDRESS_REARMS, 32'h0, "REARMS 0 after a re-alignment of lane 0 three frames after its ENABLE was cleared");
    expect_carrier_state(0, CARRIER_RUNNING, "after a re-alignment of lane 0 three frames after its ENABLE was cleared");

    // ENABLE cleared after the request for word 210, and a re-alignment in the next frame still re-arms carrier 0
    write_enable(0, 1'b1);
    wait_cycles(FRAME_WORDS);
    acquire_port();
    while (word_of_input(0, cycle) != 212) begin
      @(posedge clk_core);
    end
    raw_write(lane_address(0, OFFSET_ENABLE), 32'd0);
    release_port();
    check(generator_word[0] > 212, "the ENABLE write of lane 0 ended after its next header");
    generator_plan[0].push_back(200);
    wait_cycles(2 * FRAME_WORDS);
    expect_register(ADDRESS_REARMS, 32'h1, "REARMS 0 after a re-alignment of lane 0 in the frame after its last request");
    expect_carrier_state(0, CARRIER_WAITING, "after a re-alignment of lane 0 in the frame after its last request");

    // the request for word 8 is made in the frame before that word's, and the one for word 9 with its header, so with
    // ENABLE cleared after the word and a re-alignment in the next frame only word 9 re-arms carrier 0
    for (int word = 90; word <= 210; word += 60) begin
      write_register(lane_address(0, 12'(word)), {16'd0, pass_entry(), pass_entry()});
    end
    for (int word = 8; word <= 9; word++) begin
      write_register(lane_address(0, 12'(word)), {16'd0, entry});
      write_register(lane_address(0, 12'(17 - word)), {16'd0, pass_entry(), pass_entry()});
      write_enable(0, 1'b1);
      arm_carrier(0, 2);
      sync_cycle = clear_sync(0, cycle + 8, 2, 4'h1);
      add_sync_pulse(sync_cycle);
      wait_until_cycle(sync_cycle + 2 * FRAME_WORDS);
      check(carrier_state[0] == CARRIER_RUNNING, "carrier 0 does not run from lane 0");
      write_enable(0, 1'b0);
      check(word_of_input(0, cycle) > word && word_of_input(0, cycle) < 200,
            $sformatf("the ENABLE write of lane 0 ended at word %0d", word_of_input(0, cycle)));
      generator_plan[0].push_back(200);
      wait_cycles(2 * FRAME_WORDS);
      expect_register(ADDRESS_REARMS, word - 8, $sformatf("REARMS 0 after a re-alignment in the frame after a request for word %0d", word));
      expect_carrier_state(0, word == 9 ? CARRIER_WAITING : CARRIER_RUNNING,
                           $sformatf("after a re-alignment in the frame after a request for word %0d", word));
    end
  endtask

  // requests at 4 in 32 cycles, counted over all lanes, never find the read head empty. Lane 0 asks carrier 0 for
  // words 1, 30 to 33, 66, 95 to 98, 131, 160 to 163, 196 and 225 to 228, and in every phase of the read round one of
  // these bursts of four takes the last sample of the head with its last request. Carrier 1 gets the same pattern 6
  // words later in lane 0's frame, with each burst shared between lanes 0 and 1, and carriers 2 to 7 get the
  // patterns of carriers 0 and 1 a further 8, 16 and 24 words later.
  task automatic head_rule_test();
    int single_words [4] = '{1, 66, 131, 196};
    int single_offsets [3] = '{0, 6, 6};
    int burst_offsets [2][4] = '{'{29, 30, 31, 32}, '{35, 36, 37, 38}};
    int offset;
    int released;
    int shift;
    int lane;
    int word;
    int part;
    int sync_cycle;
    logic [15:0] lane_map [2][FRAME_WORDS];
    bit map_used [2][FRAME_WORDS][2];
    logic [31:0] data;

    // lanes 0 and 1 are held unlocked while their maps and ENABLE change, and lane 1 moves its frames to 64 cycles
    // after lane 0's, where none of its requests falls on its header
    offset = 64;
    released = cycle + 3 * FRAME_WORDS;
    for (lane = 0; lane < 2; lane++) begin
      invalid_start[lane].push_back(cycle + 2);
      invalid_stop[lane].push_back(NEVER);
    end
    if (modulo(last_in_header_cycle[1] - last_in_header_cycle[0], FRAME_WORDS) != offset) begin
      generator_plan[1].push_back(FRAME_WORDS + modulo(offset - last_in_header_cycle[1] + last_in_header_cycle[0], FRAME_WORDS));
    end
    wait_cycles(4);

    // requests placed by their cycle in lane 0's frame, with lane 1 taking every other request of an odd carrier's
    // burst
    for (int index = 0; index < FRAME_WORDS; index++) begin
      for (lane = 0; lane < 2; lane++) begin
        lane_map[lane][index] = {pass_entry(), pass_entry()};
        map_used[lane][index] = '{1'b0, 1'b0};
      end
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      shift = 8 * (carrier / 2) + single_offsets[carrier % 2];
      foreach (single_words[index]) begin
        for (int step = 0; step < 5; step++) begin
          word = single_words[index] + shift + (step == 0 ? 0 : burst_offsets[carrier % 2][step - 1] - single_offsets[carrier % 2]);
          lane = (carrier % 2 == 1 && step % 2 == 0 && step > 0) ? 1 : 0;
          word = modulo(word - (lane == 1 ? offset : 0), FRAME_WORDS);
          part = map_used[lane][word][0] ? 1 : 0;
          check(word != 0 && !map_used[lane][word][part], $sformatf("carrier %0d has no room on lane %0d word %0d", carrier, lane, word));
          lane_map[lane][word][8*part +: 8] = position_entry((index + step) % 2 ? ACTION_SUM : ACTION_REPLACE, carrier);
          map_used[lane][word][part] = 1'b1;
        end
      end
    end
    for (int index = 1; index < FRAME_WORDS; index++) begin
      if (map_used[0][index][0] || map_used[0][index][1] || index <= 40 || index == 90 || index == 150 || index == 210) begin
        write_register(lane_address(0, 12'(index)), {16'd0, lane_map[0][index]});
      end
      if (map_used[1][index][0] || map_used[1][index][1]) begin
        write_register(lane_address(1, 12'(index)), {16'd0, lane_map[1][index]});
      end
    end
    write_register(lane_address(0, OFFSET_ENABLE), 32'd1);
    write_register(lane_address(1, OFFSET_ENABLE), 32'd1);
    wait_until_cycle(released);
    for (lane = 0; lane < 2; lane++) begin
      invalid_stop[lane][0] = cycle + 2;
    end
    wait_cycles(4 * FRAME_WORDS);
    check(all_locked(4'h3), "lanes 0 and 1 did not lock again");
    check(modulo(last_in_header_cycle[1] - last_in_header_cycle[0], FRAME_WORDS) == offset,
          "the frames of lane 1 do not follow lane 0's by 64 cycles");

    // every carrier starts at a depth of 32 with a sample every 13 cycles, a little under its 20 requests a frame
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      set_uplink(carrier, 13, modulo(cycle, 13), cycle, NEVER);
      arm_carrier(carrier, 32);
    end
    sync_cycle = clear_sync(0, cycle + 8, 32, 4'h3);
    add_sync_pulse(sync_cycle);
    wait_until_cycle(sync_cycle + 3 * FRAME_WORDS);
    wait_cycles(10 * FRAME_WORDS);
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      check(!head_open[carrier], $sformatf("the model counts more than 4 requests of carrier %0d within 32 cycles", carrier));
      read_register(ADDRESS_CARRIER_STATUS + 12'(carrier), data);
      check(data[1:0] == 2'(CARRIER_RUNNING) && data[15:8] >= 8'd16 && data[15:8] <= 8'd64,
            $sformatf("carrier %0d reads state %0d with %0d samples after 10 frames of requests at the limit", carrier,
                      data[1:0], data[15:8]));
      expect_register(ADDRESS_UNDERRUNS + 12'(carrier), 32'h0, $sformatf("UNDERRUNS %0d after requests at the limit", carrier));
      expect_register(ADDRESS_REARMS + 12'(carrier), 32'h0, $sformatf("REARMS %0d after requests at the limit", carrier));
    end
    expect_register(ADDRESS_INSERT_CONFLICTS, saturated(model_insert_conflicts), "INSERT_CONFLICTS after requests at the limit");
  endtask

  // uplink alignment, re-arming and the fixed uplink latency
  task automatic uplink_test();
    int start;
    int sample_phase;
    int first_sync;
    int depth;
    int header;
    int matched;
    int sequence0;
    int sequence1;
    int offsets [$];
    int states [$];
    int switches;
    int served;
    int burst_words [4] = '{37, 38, 39, 49};
    logic [31:0] data;
    logic [65:0] word;

    power_on();
    lane_phase = '{0, 8, 16, 24};
    clear_plan();
    for (int slot = 0; slot < FRAME_WORDS / 8 * one; slot++) begin
      plan_entry(0, 1 + 8 * slot, 0, ACTION_REPLACE, 0);
      plan_entry(0, 6 + 8 * slot, 1, ACTION_REPLACE, 1);
      plan_entry(1, 3 + 8 * slot, 0, ACTION_REPLACE, 2);
      plan_entry(2, 5 + 8 * slot, 1, ACTION_SUM, 4);
      plan_entry(3, 2 + 8 * slot, 0, ACTION_REPLACE, 5);
      plan_entry(3, 2 + 8 * slot, 1, ACTION_REPLACE, 6);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      load_plan(lane);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
    end

    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
    end
    sample_phase = modulo(start + 5, 8);
    for (int carrier = 0; carrier < 7; carrier++) begin
      set_uplink(carrier, 8, sample_phase, start, NEVER);
    end
    uplink_tagged[0] = 1'b1;
    uplink_tagged[1] = 1'b1;
    wait_until_cycle(start + 2 * FRAME_WORDS + 40);

    // carriers 5 and 6 are armed 300 and 40 cycles ahead of the same pulse
    first_sync = sync_slot(cycle + 500, sample_phase);
    depth = safe_depth(first_sync, sample_phase, 16, 4'hF);
    arm_carrier(0, depth);
    arm_carrier(1, depth);
    arm_carrier(2, safe_depth(first_sync, sample_phase, 20, 4'hF));
    arm_carrier(3, safe_depth(first_sync, sample_phase, 8, 4'hF));
    arm_carrier(4, safe_depth(first_sync, sample_phase, 24, 4'hF));
    depth = safe_depth(first_sync, sample_phase, 12, 4'hF);
    wait_until_cycle(first_sync - 300);
    arm_carrier(6, depth);
    wait_until_cycle(first_sync - 60);
    arm_carrier(5, depth);
    check(cycle < first_sync - 8, "arming ran into the planned frame_sync");
    add_sync_pulse(first_sync);
    add_sync_pulse(first_sync + 8 * FRAME_WORDS);
    add_sync_pulse(first_sync + 16 * FRAME_WORDS);
    wait_until_cycle(first_sync + 2 * FRAME_WORDS);
    for (int carrier = 0; carrier < 7; carrier++) begin
      if (carrier != 3) begin
        check(carrier_state[carrier] == CARRIER_RUNNING, $sformatf("carrier %0d does not run", carrier));
      end
    end

    // carrier 2 runs dry, carrier 3 overflows, and lane 0 re-aligns on a marker in place of word 253
    uplink_stop[2] = first_sync + 1000;
    wait_until_cycle(first_sync + 1200);
    generator_plan[0].push_back(253);
    wait_until_cycle(first_sync + 1950);
    uplink_stop[3] = cycle;
    check(model_underruns[2] > 0 && model_overruns[3] > 0, "carrier 2 did not run dry or carrier 3 did not overflow");
    check(carrier_state[0] == CARRIER_WAITING && carrier_state[1] == CARRIER_WAITING, "the re-alignment did not re-arm carriers 0 and 1");
    expect_carrier_state(0, CARRIER_WAITING, "after the re-alignment");

    // lane 0 takes back its frame phase with a frame of 259 words, and lane 2 loses its input for 600 cycles from a
    // word 1 to 4 words ahead of one of its inserts
    wait_until_cycle(first_sync + 2400);
    generator_plan[0].push_back(259);
    wait_until_cycle(first_sync + 2600);
    while (modulo(generator_word[2] + 2, 8) < 1 || modulo(generator_word[2] + 2, 8) > 4) begin
      @(posedge clk_core);
    end
    invalid_start[2].push_back(cycle + 2);
    invalid_stop[2].push_back(cycle + 602);
    wait_until_cycle(first_sync + 3300);
    check(carrier_state[4] == CARRIER_WAITING, "the loss of lock did not re-arm carrier 4");
    check(carrier_state[0] == CARRIER_WAITING, "the second re-alignment did not re-arm carrier 0");
    wait_until_cycle(first_sync + 18 * FRAME_WORDS);

    // carriers 0 and 1 carry samples of one index in every frame again
    capture_on[0] = 1'b1;
    wait_cycles(3 * FRAME_WORDS);
    capture_on[0] = 1'b0;
    header = -1;
    for (int index = 0; index < captured[0].size(); index++) begin
      word = captured[0][index];
      if (word[65] && word[64]) begin
        header = index;
        break;
      end
    end
    matched = 0;
    if (header >= 0 && header + FRAME_WORDS < captured[0].size()) begin
      for (int slot = 0; slot < FRAME_WORDS / 8 * one; slot++) begin
        word = captured[0][header + 1 + 8 * slot];
        sequence0 = int'(word[31:16]);
        word = captured[0][header + 6 + 8 * slot];
        sequence1 = int'(word[63:48]);
        if (sequence0 == sequence1) begin
          matched++;
        end
      end
    end
    check(matched == FRAME_WORDS / 8, $sformatf("carriers 0 and 1 carry one sample index in %0d of 32 slots", matched));
    wait_until_cycle(first_sync + 22 * FRAME_WORDS);

    // one latency for every start from a pulse of the same phase against the same lane frames
    for (int carrier = 0; carrier < 7; carrier++) begin
      if (latency_now[carrier] >= 0) begin
        latency_history[carrier].push_back(latency_now[carrier]);
        latency_now[carrier] = -1;
      end
      check(!latency_varies[carrier], $sformatf("carrier %0d latency varies within a start", carrier));
      if (latency_history[carrier].size() >= 3) begin
        check(latency_history[carrier][2] == latency_history[carrier][0],
              $sformatf("carrier %0d latency %0d after its frames came back, %0d before", carrier, latency_history[carrier][2], latency_history[carrier][0]));
      end
      if (latency_history[carrier].size() > 0) begin
        note($sformatf("carrier %0d uplink latency %0d cycles in %0d starts", carrier, latency_history[carrier][0], latency_history[carrier].size()));
      end
    end
    check(latency_history[0].size() == 3 && latency_history[1].size() == 3, "carriers 0 and 1 did not start three times");
    check(latency_history[4].size() == 2 && latency_history[4][1] == latency_history[4][0], "carrier 4 did not restart with its first latency");
    check(latency_history[5].size() > 0 && latency_history[6].size() > 0 && latency_history[5][0] == latency_history[6][0],
          "carriers 5 and 6 armed at different times do not share one latency");
    expect_counters("after the uplink events");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_LOST_INSERTS, saturated(model_lost_inserts[lane]), "LOST_INSERTS");
    end
    for (int carrier = 0; carrier < 7; carrier++) begin
      expect_carrier_state(carrier, carrier_state[carrier], "at the end of the uplink events");
    end

    // an arming write against frame_sync pulses at every offset
    carrier_modelled[7] = 1'b0;
    for (int offset = 0; offset < 40; offset++) begin
      acquire_port();
      @(negedge clk_reg);
      add_sync_pulse(cycle + 3 + offset);
      raw_write(ADDRESS_CARRIER_CONFIG + 7, 32'h8000_0008);
      offsets.push_back(cycle + 3 + offset - access_request_cycle);
      release_port();
      wait_until_cycle(access_request_cycle + 50);
      read_register(ADDRESS_CARRIER_STATUS + 7, data);
      states.push_back(int'(data[1:0]));
    end
    switches = 0;
    for (int index = 0; index < states.size(); index++) begin
      check(states[index] == CARRIER_WAITING || states[index] == CARRIER_FILLING,
            $sformatf("carrier 7 in state %0d after arming", states[index]));
      if (index > 0 && states[index] != states[index - 1]) begin
        switches++;
      end
    end
    check(switches == 1 && states[0] == CARRIER_WAITING && states[states.size() - 1] == CARRIER_FILLING,
          $sformatf("arming against frame_sync changed state %0d times", switches));

    // bursts against the read head
    // carrier 6 keeps word 2 and takes words 37 to 39 and 49, 3 requests in 3 words and a fourth 12 words after the
    // first, with no fifth within 32 words, and every request must be served. The request for word 37 reaches the
    // buffer one cycle ahead of a read slot of carrier 6, so the refill that the burst needs lands as late as the rule
    // allows. Word 250 loses carrier 6, so that a frame holds an odd number of its requests. Requests are removed
    // before the burst grows, so the map keeps the rule while it changes. Carrier 6 slows to one sample in 9 cycles
    // and carrier 5 loses 6 requests a frame, to keep both buffers away from full and empty.
    set_uplink(6, 9, uplink_phase[6], cycle + 1, NEVER);
    for (int word = 10; word <= 66; word += 8) begin
      write_slot_timed(3, word,
                       {pass_entry(), (word == 10 || word == 34) ? position_entry(ACTION_REPLACE, 5) : pass_entry()},
                       SLOT_MARGIN + 20, FRAME_WORDS + 8);
    end
    write_slot_timed(3, 250, {pass_entry(), position_entry(ACTION_REPLACE, 5)}, SLOT_MARGIN + 20, FRAME_WORDS + 8);
    foreach (burst_words[index]) begin
      write_slot_timed(3, burst_words[index], {position_entry(ACTION_REPLACE, 6), pass_entry()}, SLOT_MARGIN + 20,
                       FRAME_WORDS + 8);
    end
    served = inserted_count[6];
    wait_cycles(3 * FRAME_WORDS);
    check(!head_open[6] && model_underruns[6] == 0 && carrier_state[6] == CARRIER_RUNNING,
          "the model did not serve the bursts of carrier 6");
    check(inserted_count[6] - served >= 2 * FRAME_WORDS / 8, $sformatf("carrier 6 served %0d requests in three frames", inserted_count[6] - served));

    // carrier 5 breaks the rule with 12 requests in words 2 to 13, which must empty its head while the buffer still
    // holds samples. Which request finds it empty is left open, and only the single underrun and re-arm are checked.
    for (int word = 13; word >= 3; word--) begin
      if (word != 10) begin
        write_slot_timed(3, word, {pass_entry(), position_entry(ACTION_REPLACE, 5)}, SLOT_MARGIN + 20, FRAME_WORDS + 8);
      end
    end
    wait_cycles(2 * FRAME_WORDS);
    check(underrun_fill[5] > HEAD_CERTAIN, $sformatf("carrier 5 held %0d samples at its underrun", underrun_fill[5]));
    check(model_underruns[5] == 1 && model_rearms[5] == 1 && carrier_state[5] == CARRIER_WAITING,
          "the model did not empty the read head of carrier 5");
    check(model_underruns[6] == 0 && model_rearms[6] == 0 && carrier_state[6] == CARRIER_RUNNING,
          "the model emptied the read head of carrier 6");
    for (int carrier = 5; carrier <= 6; carrier++) begin
      expect_register(ADDRESS_REARMS + 12'(carrier), saturated(model_rearms[carrier]), $sformatf("REARMS %0d after a burst of requests", carrier));
      expect_register(ADDRESS_UNDERRUNS + 12'(carrier), saturated(model_underruns[carrier]), $sformatf("UNDERRUNS %0d after a burst of requests", carrier));
      expect_carrier_state(carrier, carrier_state[carrier], "after a burst of requests");
    end
  endtask

  // crossbar collisions, slot map access against the look-ahead, ENABLE and counter clearing
  task automatic collisions_test();
    int start;
    int sample_phase;
    int first_sync;
    int depth;
    int lookup_cycle;
    int fill_before;
    logic [15:0] entry;
    logic [31:0] data;

    power_on();
    lane_phase = '{0, 0, 0, 0};
    clear_plan();
    plan_entry(0, 20, 1, ACTION_DROP, 1);
    plan_entry(1, 20, 0, ACTION_DROP_PASS, 1);
    plan_entry(3, 20, 1, ACTION_DROP, 1);
    plan_entry(2, 21, 0, ACTION_DROP, 2);
    plan_entry(2, 21, 1, ACTION_DROP_PASS, 2);
    plan_entry(0, 30, 0, ACTION_DROP, 3);
    plan_entry(1, 33, 1, ACTION_DROP, 3);
    plan_entry(0, 40, 0, ACTION_DROP_PASS, 4);
    plan_entry(2, 48, 1, ACTION_DROP, 4);
    plan_entry(1, 60, 1, ACTION_REPLACE, 5);
    plan_entry(2, 60, 0, ACTION_SUM, 5);
    plan_entry(3, 70, 0, ACTION_REPLACE, 6);
    plan_entry(3, 70, 1, ACTION_SUM, 6);
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 100; word < 141; word++) begin
        for (int part = 0; part < 2 * one; part++) begin
          if (!plan_used[lane][word][part] && random_range(0, 99) < 20) begin
            plan_entry(lane, word, part, random_range(1, 4), 7);
          end
        end
      end
      load_plan(lane);
      write_gains(lane, 1'b1);
    end

    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, 0);
    end
    sample_phase = modulo(start + 100, FRAME_WORDS);
    set_uplink(5, FRAME_WORDS, sample_phase, start, NEVER);
    set_uplink(6, FRAME_WORDS, sample_phase, start, NEVER);

    // ENABLE is 0 after reset: the loaded map stays unused while the lanes lock
    wait_until_cycle(start + 5 * FRAME_WORDS);
    check(all_locked(4'hF), "a lane did not lock");
    check(downlink_count[1] + downlink_count[2] + downlink_count[7] == 0, "a lane dropped with ENABLE at 0");
    for (int lane = 0; lane < lane_count; lane++) begin
      write_enable(lane, 1'b1);
    end

    first_sync = cycle + 300;
    while (modulo(first_sync - start, FRAME_WORDS) != 200) begin
      first_sync++;
    end
    arm_carrier(5, 2);
    arm_carrier(6, 1);
    add_sync_pulse(first_sync);
    wait_until_cycle(first_sync + 6 * FRAME_WORDS);
    check(carrier_state[5] == CARRIER_RUNNING && carrier_state[6] == CARRIER_RUNNING, "carriers 5 and 6 do not run");

    // a slot map write waits for the look-ahead of its entry and is used from that look-ahead on
    entry = {pass_entry(), position_entry(ACTION_DROP, 0)};
    write_slot_timed(3, 100, entry, SLOT_MARGIN + 20, FRAME_WORDS + 8);
    lookup_cycle = -1;
    for (int n = access_request_cycle; n <= access_ack_cycle; n++) begin
      if (word_of_input(3, n + REQUEST_LEAD) == 100) begin
        lookup_cycle = n;
      end
    end
    check(lookup_cycle >= 0, "the slot map write completed before the look-ahead of its entry");
    check(access_ack_cycle - lookup_cycle <= int'(30.0 * 20.0 / period_ns) + 8,
          $sformatf("the slot map write completed %0d cycles after its look-ahead", access_ack_cycle - lookup_cycle));
    expect_lane_register(3, 12'd100, {16'd0, entry}, "SLOT 100 after the write");
    entry = {pass_entry(), pass_entry()};
    write_slot_timed(3, 100, entry, SLOT_MARGIN + 20, SLOT_MARGIN + 80);
    write_register(lane_address(3, 12'd0), 32'h0000_FFFF);
    expect_lane_register(3, 12'd0, 32'h0000_FFFF, "SLOT 0");
    wait_cycles(2 * FRAME_WORDS);

    // counters cleared between their events count from zero
    acquire_port();
    while (word_of_input(0, cycle) < 148 || word_of_input(0, cycle) > 152) begin
      @(posedge clk_core);
    end
    raw_write(ADDRESS_DROP_CONFLICTS, 32'hFFFF_FFFF);
    raw_write(ADDRESS_INSERT_CONFLICTS, 32'h0);
    raw_write(ADDRESS_RATE_VIOLATIONS + 3, 32'h1);
    release_port();
    expect_register(ADDRESS_DROP_CONFLICTS, 32'h0, "DROP_CONFLICTS after clearing");
    wait_cycles(3 * FRAME_WORDS);

    // counters are read with the lanes quiet
    for (int lane = 0; lane < lane_count; lane++) begin
      write_enable(lane, 1'b0);
    end
    wait_cycles(2 * FRAME_WORDS);
    check(model_drop_conflicts > 0 && model_insert_conflicts > 0 && model_rate_violations[3] > 0, "the collisions did not happen");
    check(model_rate_violations[4] == 0, "samples exactly 8 cycles apart counted a rate violation");
    expect_counters("after the collisions");

    // reset clears ENABLE, and the map kept in the SRAM stays unused
    core_reset(100.0);
    wait_cycles(2);
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_ENABLE, 32'h0, "ENABLE after reset");
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      downlink_count[carrier] = 0;
    end

    // no lane asks for carriers 0, 1 and 3, so each fills until its 129th sample overruns. Carrier 3 sends a
    // sample every 5 cycles, above the port rate but within one pair written a round and a collector of three,
    // so it still loses nothing before its buffer is full.
    sample_phase = modulo(cycle + 3, 8);
    set_uplink(0, 8, sample_phase, cycle, NEVER);
    set_uplink(1, 8, sample_phase + 4, cycle, NEVER);
    set_uplink(3, 5, sample_phase, cycle, NEVER);
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (carrier != 2) begin
        arm_carrier(carrier, CARRIER_DEPTH);
      end
    end
    first_sync = cycle + 8;
    add_sync_pulse(first_sync);
    wait_until_cycle(first_sync + 400);
    fill_before = carrier_buffer[3].size();
    read_register(ADDRESS_CARRIER_STATUS + 3, data);
    check(data[1:0] == 2'(CARRIER_FILLING) && int'(data[15:8]) >= fill_before - 2 && int'(data[15:8]) <= carrier_buffer[3].size(),
          $sformatf("carrier 3 reads state %0d with %0d samples after a sample every 5 cycles, expected filling with %0d",
                    data[1:0], data[15:8], fill_before));

    wait_until_cycle(first_sync + 8 * (CARRIER_DEPTH + 1) + 40);
    check(all_locked(4'hF), "a lane did not lock after reset");
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      check(downlink_count[carrier] == 0, $sformatf("carrier %0d got downlink samples after reset", carrier));
    end

    // overrun counts, then a clearing write of each
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (carrier == 2) begin
        continue;
      end
      check(model_overruns[carrier] == 1, $sformatf("carrier %0d did not overrun once in the model", carrier));
      expect_register(ADDRESS_OVERRUNS + 12'(carrier), saturated(model_overruns[carrier]), $sformatf("OVERRUNS %0d after a full buffer", carrier));
      expect_register(ADDRESS_REARMS + 12'(carrier), saturated(model_rearms[carrier]), $sformatf("REARMS %0d after a full buffer", carrier));
      expect_carrier_state(carrier, CARRIER_WAITING, "after a full buffer");
      write_register(ADDRESS_OVERRUNS + 12'(carrier), 32'hFFFF_FFFF);
      expect_register(ADDRESS_OVERRUNS + 12'(carrier), 32'h0, $sformatf("OVERRUNS %0d after clearing", carrier));
    end
  endtask

  // reset values, read-back and counters that stop at 65,535
  task automatic registers_test();
    logic [31:0] data;
    logic [31:0] first;
    int first_request;
    int first_ack;
    int start;
    logic [11:0] unused [$];

    power_on();
    read_register(ADDRESS_TIME, data);
    check(data < 32'd400, $sformatf("TIME reads %0d soon after reset", data));
    expect_register(ADDRESS_ID, IDENTIFIER, "ID");
    expect_register(ADDRESS_EQ_TARGET, 32'h0, "EQ_TARGET");
    expect_register(ADDRESS_EQ_ENABLE, 32'h0, "EQ_ENABLE");
    expect_register(ADDRESS_DROP_CONFLICTS, 32'h0, "DROP_CONFLICTS");
    expect_register(ADDRESS_INSERT_CONFLICTS, 32'h0, "INSERT_CONFLICTS");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_register(ADDRESS_EQ_ROUND_TRIP + 12'(lane), 32'h0, "EQ_ROUND_TRIP");
      expect_register(ADDRESS_EQ_RESULT + 12'(lane), 32'h0, "EQ_RESULT");
      expect_register(ADDRESS_EQ_TIMEOUTS + 12'(lane), 32'h0, "EQ_TIMEOUTS");
      expect_register(ADDRESS_EQ_REJECTS + 12'(lane), 32'h0, "EQ_REJECTS");
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      expect_register(ADDRESS_CARRIER_CONFIG + 12'(carrier), 32'h1, "CARRIER_CONFIG, whose 0 reads as 1");
      expect_register(ADDRESS_CARRIER_STATUS + 12'(carrier), 32'h0, "CARRIER_STATUS");
      expect_register(ADDRESS_UNDERRUNS + 12'(carrier), 32'h0, "UNDERRUNS");
      expect_register(ADDRESS_OVERRUNS + 12'(carrier), 32'h0, "OVERRUNS");
      expect_register(ADDRESS_REARMS + 12'(carrier), 32'h0, "REARMS");
      expect_register(ADDRESS_RATE_VIOLATIONS + 12'(carrier), 32'h0, "RATE_VIOLATIONS");
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int carrier = 0; carrier < carrier_count; carrier++) begin
        expect_lane_register(lane, OFFSET_GAIN + 12'(carrier), 32'(GAIN_ONE), "GAIN");
      end
      expect_lane_register(lane, OFFSET_ENABLE, 32'h0, "ENABLE");
      expect_lane_register(lane, OFFSET_DELAY, 32'h0, "DELAY");
      expect_lane_register(lane, OFFSET_STATUS, 32'h0, "STATUS");
      expect_lane_register(lane, OFFSET_CRC_ERRORS, 32'h0, "CRC_ERRORS");
      expect_lane_register(lane, OFFSET_SLIPS, 32'h0, "SLIPS");
      expect_lane_register(lane, OFFSET_LOCK_LOSSES, 32'h0, "LOCK_LOSSES");
      expect_lane_register(lane, OFFSET_LOST_INSERTS, 32'h0, "LOST_INSERTS");
      expect_lane_register(lane, OFFSET_QUEUE_OVERFLOWS, 32'h0, "QUEUE_OVERFLOWS");
    end

    // unused addresses read 0 and ignore writes, and read-only registers ignore writes
    unused = '{12'h006, 12'h00F, 12'h050, 12'h0FF, 12'h100, 12'h3A5, 12'h7FF,
               12'h908, 12'h90F, 12'h913, 12'h91F, 12'h925, 12'h9FF, 12'hF13};
    foreach (unused[index]) begin
      write_register(unused[index], 32'hFFFF_FFFF);
    end
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_EQ_ROUND_TRIP + 2, 32'hFFFF_FFFF);
    write_register(ADDRESS_EQ_RESULT + 1, 32'hFFFF_FFFF);
    write_register(ADDRESS_CARRIER_STATUS + 4, 32'hFFFF_FFFF);
    write_register(lane_address(2, OFFSET_STATUS), 32'hFFFF_FFFF);
    foreach (unused[index]) begin
      expect_register(unused[index], 32'h0, "an unused address");
    end
    expect_register(ADDRESS_ID, IDENTIFIER, "ID after a write");
    expect_register(ADDRESS_EQ_ROUND_TRIP + 2, 32'h0, "EQ_ROUND_TRIP after a write");
    expect_register(ADDRESS_EQ_RESULT + 1, 32'h0, "EQ_RESULT after a write");
    expect_register(ADDRESS_CARRIER_STATUS + 4, 32'h0, "CARRIER_STATUS after a write");
    expect_lane_register(2, OFFSET_STATUS, 32'h0, "STATUS after a write");

    // read-back of the writable fields
    write_register(ADDRESS_EQ_TARGET, 32'hFFFF_FFFF);
    expect_register(ADDRESS_EQ_TARGET, 32'h000F_FFFF, "EQ_TARGET");
    write_register(ADDRESS_EQ_TARGET, 32'h0001_2345);
    expect_register(ADDRESS_EQ_TARGET, 32'h0001_2345, "EQ_TARGET");
    write_register(ADDRESS_EQ_ENABLE, 32'hFFFF_FFFA);
    expect_register(ADDRESS_EQ_ENABLE, 32'hA, "EQ_ENABLE");
    write_register(ADDRESS_EQ_ENABLE, 32'h0);
    write_register(ADDRESS_CARRIER_CONFIG + 1, 32'h0000_00C8);
    expect_register(ADDRESS_CARRIER_CONFIG + 1, 32'h80, "CARRIER_CONFIG above 128");
    write_register(ADDRESS_CARRIER_CONFIG + 2, 32'h0000_0080);
    expect_register(ADDRESS_CARRIER_CONFIG + 2, 32'h80, "CARRIER_CONFIG of 128");
    write_register(ADDRESS_CARRIER_CONFIG + 3, 32'h0000_007F);
    expect_register(ADDRESS_CARRIER_CONFIG + 3, 32'h7F, "CARRIER_CONFIG");
    write_register(ADDRESS_CARRIER_CONFIG + 4, 32'h7FFF_FF00);
    expect_register(ADDRESS_CARRIER_CONFIG + 4, 32'h1, "CARRIER_CONFIG of 0");
    write_register(ADDRESS_CARRIER_CONFIG + 5, 32'h8000_0055);
    expect_register(ADDRESS_CARRIER_CONFIG + 5, 32'h55, "CARRIER_CONFIG after arming");
    expect_register(ADDRESS_CARRIER_STATUS + 5, 32'h1, "CARRIER_STATUS after arming");
    expect_register(ADDRESS_CARRIER_STATUS + 3, 32'h0, "CARRIER_STATUS without arming");
    for (int lane = 0; lane < lane_count; lane++) begin
      write_register(lane_address(lane, OFFSET_GAIN + 12'(lane)), 32'h0000_0001 << (GAIN_WIDTH - 1));
      expect_lane_register(lane, OFFSET_GAIN + 12'(lane), 32'hFFFF_FFFF << (GAIN_WIDTH - 1), "GAIN, read sign-extended");
      write_register(lane_address(lane, OFFSET_GAIN + 12'(lane + 4)), 32'hABCD_E123 ^ (32'h1 << (GAIN_WIDTH - 1)));
      expect_lane_register(lane, OFFSET_GAIN + 12'(lane + 4), 32'(gain_value(32'hABCD_E123 ^ (32'h1 << (GAIN_WIDTH - 1)))), "GAIN");
      write_register(lane_address(lane, OFFSET_GAIN + 12'(7 - lane)), (32'h1 << (GAIN_WIDTH - 1)) - 1);
      expect_lane_register(lane, OFFSET_GAIN + 12'(7 - lane), (32'h1 << (GAIN_WIDTH - 1)) - 1, "GAIN");
      write_register(lane_address(lane, OFFSET_ENABLE), 32'hFFFF_FFFE);
      expect_lane_register(lane, OFFSET_ENABLE, 32'h0, "ENABLE");
      write_register(lane_address(lane, OFFSET_ENABLE), 32'h1);
      expect_lane_register(lane, OFFSET_ENABLE, 32'h1, "ENABLE");
      write_register(lane_address(lane, OFFSET_ENABLE), 32'h0);
      // with no header in the line a change takes effect at once
      write_register(lane_address(lane, OFFSET_DELAY), 32'hFFFF_FFFF);
      expect_lane_register(lane, OFFSET_DELAY, 32'h3FF, "DELAY with no traffic");
      expect_lane_register(lane, OFFSET_STATUS, 32'h0, "STATUS after a change with no traffic");
      write_register(lane_address(lane, OFFSET_DELAY), 32'h0);
      expect_lane_register(lane, OFFSET_DELAY, 32'h0, "DELAY with no traffic");
      write_register(lane_address(lane, 12'd0), 32'hFFFF_1234);
      write_register(lane_address(lane, 12'd255), 32'h0000_ABCD ^ 32'(lane));
      expect_lane_register(lane, 12'd0, 32'h0000_1234, "SLOT 0");
      expect_lane_register(lane, 12'd255, 32'h0000_ABCD ^ 32'(lane), "SLOT 255");
    end
    expect_register(ADDRESS_EQ_TARGET, 32'h0001_2345, "EQ_TARGET after the lane writes");

    // the timestamp counts core cycles
    read_register(ADDRESS_TIME, first);
    first_request = access_request_cycle;
    first_ack = access_ack_cycle;
    wait_cycles(1000);
    read_register(ADDRESS_TIME, data);
    check(int'(data - first) >= access_request_cycle - first_ack - 2 && int'(data - first) <= access_ack_cycle - first_request + 2,
          $sformatf("TIME advanced %0d in about %0d cycles", data - first, access_ack_cycle - first_ack));

    // every position of every lane collides, so both conflict counters stop at 65,535
    write_register(ADDRESS_CARRIER_CONFIG + 5, 32'h0000_0001);
    clear_plan();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 1; word < FRAME_WORDS; word++) begin
        plan_entry(lane, word, 0, ACTION_DROP, 0);
        plan_entry(lane, word, 1, ACTION_REPLACE, 1);
      end
      for (int carrier = 0; carrier < carrier_count; carrier++) begin
        write_register(lane_address(lane, OFFSET_GAIN + 12'(carrier)), 32'(GAIN_ONE));
      end
      load_plan(lane);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'h1);
    end
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, 0);
    end
    while (model_drop_conflicts < 65535 + 600 || model_insert_conflicts < 65535 + 600) begin
      wait_cycles(256);
    end
    expect_register(ADDRESS_DROP_CONFLICTS, 32'hFFFF, "DROP_CONFLICTS at its limit");
    expect_register(ADDRESS_INSERT_CONFLICTS, 32'hFFFF, "INSERT_CONFLICTS at its limit");
    read_register(ADDRESS_RATE_VIOLATIONS, data);
    // the read takes its value from the model's count, which keeps the violations that came after it
    check(model_rate_violations[0] >= 0 && model_rate_violations[0] <= 100,
          $sformatf("RATE_VIOLATIONS 0 reads %0d, the model %0d", data, model_rate_violations[0] + int'(data)));
    write_register(ADDRESS_DROP_CONFLICTS, 32'h0);
    read_register(ADDRESS_DROP_CONFLICTS, data);
    check(data > 0 && data < 32'd600, $sformatf("DROP_CONFLICTS reads %0d after clearing", data));
    write_register(ADDRESS_INSERT_CONFLICTS, 32'h0);
    read_register(ADDRESS_INSERT_CONFLICTS, data);
    check(data > 0 && data < 32'd600, $sformatf("INSERT_CONFLICTS reads %0d after clearing", data));
  endtask

  // a request lowered before its reg_ack, then the next request one cycle of clk_reg later
  task automatic withdrawn_request(input bit first_write, input logic [11:0] first_address, input logic [31:0] first_data,
                                   input int held, input bit second_write, input logic [11:0] second_address,
                                   input logic [31:0] second_data, input logic [31:0] expected, input string what);
    bit completed;
    int waited;
    int limit;

    acquire_port();
    @(negedge clk_reg);
    reg_write = first_write;
    reg_addr = first_address;
    reg_wdata = first_data;
    reg_req = 1'b1;
    repeat (held) @(negedge clk_reg);
    completed = reg_ack;
    reg_req = 1'b0;

    // an acknowledged access ends its handshake, and a withdrawn one gets no reg_ack
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
      check(completed || !reg_ack, $sformatf("%s: reg_ack for a request withdrawn after %0d cycles", what, held));
    end while (completed && reg_ack && waited < 30);

    reg_write = second_write;
    reg_addr = second_address;
    reg_wdata = second_data;
    reg_req = 1'b1;
    limit = access_limit(first_address) + access_limit(second_address);
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < limit);
    check(reg_ack, $sformatf("%s: no reg_ack within %0d cycles of clk_reg", what, limit));
    check(reg_rdata == expected, $sformatf("%s: the request after one withdrawn after %0d cycles reads %08h, expected %08h",
                                           what, held, reg_rdata, expected));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 30) begin
      @(negedge clk_reg);
      waited++;
    end
    check(!reg_ack, $sformatf("%s: reg_ack still high 30 cycles after reg_req fell", what));
    release_port();
  endtask

  // the withdrawn access is done by the core, and only the next request is acknowledged
  task automatic withdrawn_requests_test();
    logic [31:0] value;

    write_register(ADDRESS_EQ_TARGET, 32'h0001_2345);
    for (int held = 1; held <= 8; held++) begin
      value = 32'h0000_0ABC + 32'((held - 1) << 12);
      withdrawn_request(1'b0, ADDRESS_ID, '0, held, 1'b1, ADDRESS_EQ_TARGET, value, 32'h0, "a read of ID, then a write");
      expect_register(ADDRESS_EQ_TARGET, value, "EQ_TARGET written after a withdrawn read");
      withdrawn_request(1'b1, ADDRESS_EQ_TARGET, value ^ 32'h000F_0000, held, 1'b0, ADDRESS_EQ_TARGET, '0,
                        value ^ 32'h000F_0000, "a write of EQ_TARGET, then a read of it");
      withdrawn_request(1'b0, lane_address(held % 4, OFFSET_GAIN), '0, held, 1'b0, ADDRESS_ID, '0, IDENTIFIER,
                        "a read of GAIN, then of ID");
      withdrawn_request(1'b0, lane_address(held % 4, 12'(29 * held)), '0, held, 1'b0, ADDRESS_EQ_TARGET, '0,
                        value ^ 32'h000F_0000, "a read of a slot map entry, then of EQ_TARGET");
    end
    withdrawn_request_reset();
  endtask

  // one read of ID, timed in cycles of clk_reg from the raise of reg_req to reg_ack
  task automatic timed_read(output int waited);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 30);
    check(reg_ack && reg_rdata == IDENTIFIER, $sformatf("a read of ID reads %08h after %0d cycles", reg_rdata, waited));
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge clk_reg);
    end
  endtask

  // a withdrawn request that rst_reg_n cuts leaves nothing behind, so a later read takes the time of a plain one
  task automatic withdrawn_request_reset();
    int plain;
    int waited;

    acquire_port();
    timed_read(plain);
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    @(negedge clk_reg);
    reg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #80.0;
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    timed_read(waited);
    check(waited <= plain + 2, $sformatf("a read after a withdrawn request cut by rst_reg_n took %0d cycles, a plain one %0d",
                                         waited, plain));
    release_port();
  endtask

  real core_edge_time = 0.0;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  // a write taken at a clk_reg edge in the given eighth of the clk_core period, with rst_reg_n falling a given delay
  // later for 120 ns, and a second write raised and lowered while the reset holds
  task automatic write_across_register_reset(input int phase_step, input real delay, output logic [31:0] data);
    real phase;
    real reset_time;

    acquire_port();
    do begin
      @(negedge clk_reg);
      phase = $realtime + 10.0 - core_edge_time;
      while (phase >= period_ns) begin
        phase -= period_ns;
      end
    end while (int'($floor(phase * 8.0 / period_ns)) != phase_step);
    reg_write = 1'b1;
    reg_addr = ADDRESS_EQ_TARGET;
    reg_wdata = 32'h0001_1111;
    reg_req = 1'b1;
    @(posedge clk_reg);
    #(delay);

    // the master shares the reset
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reset_time = $realtime;
    @(posedge clk_core);
    reg_wdata = 32'h0002_2222;
    reg_req = 1'b1;
    #(reset_time + 90.0 - $realtime);
    reg_req = 1'b0;
    #30.0;
    check(!reg_ack, "reg_ack high while rst_reg_n is low");
    rst_reg_n = 1'b1;
    repeat (4) begin
      @(negedge clk_reg);
      check(!reg_ack, "reg_ack with no request after a register port reset");
    end
    release_port();

    read_register(ADDRESS_EQ_TARGET, data);
    check(data == 32'h0 || data == 32'h0001_1111,
          $sformatf("EQ_TARGET reads %08h after a write cut by rst_reg_n %.2f ns after its edge at clk_core phase %.2f ns",
                    data, delay, phase));
    if (data != 32'h0) begin
      write_register(ADDRESS_EQ_TARGET, 32'h0);
    end
  endtask

  // writes during rst_reg_n over every eighth of the clk_core period and reset delays of 2 to 10 ns
  task automatic register_reset_writes_test();
    logic [31:0] data;
    int outcomes [3];

    outcomes = '{0, 0, 0};
    write_register(ADDRESS_EQ_TARGET, 32'h0);
    for (int phase_step = 0; phase_step < 8; phase_step++) begin
      for (int delay_step = 0; delay_step < 8; delay_step++) begin
        write_across_register_reset(phase_step, 2.0 + real'(delay_step) * 8.0 / 7.0, data);
        outcomes[data == 32'h0 ? 0 : (data == 32'h0001_1111 ? 1 : 2)]++;
      end
    end
    note($sformatf("writes cut by rst_reg_n: %0d not done, %0d done, %0d wrong", outcomes[0], outcomes[1], outcomes[2]));
  endtask

  // counters polled by reads alone, with traffic running

  localparam int POLLED = 62;
  localparam int POLL_TOP = 5 * LANES;
  localparam int POLL_SHORT_0 = 100;
  localparam int POLL_SHORT_1 = 60;
  localparam int POLL_SHORT_2 = 200;
  localparam int POLL_TRIALS = 12;

  // cycles from a request to the cycle in which a lane register or a top register takes its value, and from the
  // cycle in which the model counts a lane 0 event to the one in which its counter takes it. Timed reads are swept
  // over a few cycles around these, so that some land exactly on an event.
  localparam int TAKE_LEAD_LANE = 8;
  localparam int TAKE_LEAD_TOP = 6;
  localparam int EVENT_LAG_SLIP = 3;
  localparam int EVENT_LAG_CRC = 3;
  localparam int EVENT_LAG_LOST = 4;
  localparam int EVENT_LAG_LOCK = 3;
  localparam int EVENT_LAG_OVERFLOW = 5;

  int polled_sum [POLLED];
  int polled_reads [POLLED];
  int polled_counts [POLLED];
  bit poller_on = 1'b0;
  bit poller_done = 1'b1;
  bit timed_waiting = 1'b0;

  function automatic logic [11:0] polled_address(int index);
    if (index < POLL_TOP) begin
      return lane_address(index / 5, OFFSET_CRC_ERRORS + 12'(index % 5));
    end
    case (index - POLL_TOP) inside
      0: return ADDRESS_DROP_CONFLICTS;
      1: return ADDRESS_INSERT_CONFLICTS;
      [2:5]: return ADDRESS_EQ_TIMEOUTS + 12'(index - POLL_TOP - 2);
      [6:9]: return ADDRESS_EQ_REJECTS + 12'(index - POLL_TOP - 6);
      [10:17]: return ADDRESS_UNDERRUNS + 12'(index - POLL_TOP - 10);
      [18:25]: return ADDRESS_OVERRUNS + 12'(index - POLL_TOP - 18);
      [26:33]: return ADDRESS_REARMS + 12'(index - POLL_TOP - 26);
      default: return ADDRESS_RATE_VIOLATIONS + 12'(index - POLL_TOP - 34);
    endcase
  endfunction

  function automatic string polled_name(int index);
    string names [5] = '{"CRC_ERRORS", "SLIPS", "LOCK_LOSSES", "LOST_INSERTS", "QUEUE_OVERFLOWS"};
    if (index < POLL_TOP) begin
      return $sformatf("lane %0d %s", index / 5, names[index % 5]);
    end
    case (index - POLL_TOP) inside
      0: return "DROP_CONFLICTS";
      1: return "INSERT_CONFLICTS";
      [2:5]: return $sformatf("EQ_TIMEOUTS %0d", index - POLL_TOP - 2);
      [6:9]: return $sformatf("EQ_REJECTS %0d", index - POLL_TOP - 6);
      [10:17]: return $sformatf("UNDERRUNS %0d", index - POLL_TOP - 10);
      [18:25]: return $sformatf("OVERRUNS %0d", index - POLL_TOP - 18);
      [26:33]: return $sformatf("REARMS %0d", index - POLL_TOP - 26);
      default: return $sformatf("RATE_VIOLATIONS %0d", index - POLL_TOP - 34);
    endcase
  endfunction

  // the events that the model counted, which are those that the polls took and those that no read has taken yet.
  // The equalizer is off, so it counts none.
  function automatic int polled_events(int index);
    int lane;
    lane = index / 5;
    if (index < POLL_TOP) begin
      case (index % 5)
        0: return polled_sum[index] + model_crc_errors[lane];
        1: return polled_sum[index] + model_slips[lane];
        2: return polled_sum[index] + model_lock_losses[lane];
        3: return polled_sum[index] + model_lost_inserts[lane];
        default: return polled_sum[index] + model_queue_overflows[lane];
      endcase
    end
    case (index - POLL_TOP) inside
      0: return polled_sum[index] + model_drop_conflicts;
      1: return polled_sum[index] + model_insert_conflicts;
      [2:9]: return 0;
      [10:17]: return polled_sum[index] + model_underruns[index - POLL_TOP - 10];
      [18:25]: return polled_sum[index] + model_overruns[index - POLL_TOP - 18];
      [26:33]: return polled_sum[index] + model_rearms[index - POLL_TOP - 26];
      default: return polled_sum[index] + model_rate_violations[index - POLL_TOP - 34];
    endcase
  endfunction

  // the caller holds the port
  task automatic poll(input int index);
    logic [31:0] data;
    raw_access(1'b0, polled_address(index), '0, data);
    polled_sum[index] += int'(data);
    polled_reads[index]++;
    if (data != '0) begin
      polled_counts[index]++;
    end
  endtask

  // a read of a top counter's alias loads the same bank but returns 0, and must leave the counter as it is
  task automatic poll_alias(input int index, input int kind);
    logic [11:0] alias_address;
    logic [31:0] data;
    case (kind % 3)
      0: alias_address = polled_address(index) ^ 12'h080;
      1: alias_address = polled_address(index) | 12'h060;
      default: alias_address = polled_address(index) ^ 12'h400;
    endcase
    raw_access(1'b0, alias_address, '0, data);
    check(data == '0, $sformatf("%03h, an alias of %s, reads %08h", alias_address, polled_name(index), data));
  endtask

  // every counter in turn with the two conflict counters, whose increments are widest, between them, and an
  // alias after every fourth top counter, while no timed read waits
  task automatic background_polls();
    int index;
    int turn;
    index = 0;
    turn = 0;
    poller_done = 1'b0;
    while (poller_on) begin
      while (timed_waiting) begin
        @(negedge clk_reg);
      end
      acquire_port();
      if (turn % 3 == 2) begin
        poll(POLL_TOP + (turn / 3) % 2);
      end else begin
        poll(index);
        if (index >= POLL_TOP && index % 4 == 0) begin
          poll_alias(index, turn);
        end
        index = (index + 1) % POLLED;
      end
      release_port();
      @(negedge clk_reg);
      turn++;
    end
    poller_done = 1'b1;
  endtask

  // a read whose value is taken near the given cycle
  task automatic poll_at(input int index, input int take);
    timed_waiting = 1'b1;
    acquire_port();
    timed_waiting = 1'b0;
    wait_until_cycle(take - (index < POLL_TOP ? TAKE_LEAD_LANE : TAKE_LEAD_TOP));
    poll(index);
    release_port();
  endtask

  function automatic int frame_end(int lane);
    return cycle + generator_length[lane] - generator_word[lane];
  endfunction

  task automatic polling_test();
    int start;
    int sync_cycle;
    int phase;
    int first_sample;
    int reach;
    int slip_cycle;
    int glitch;
    int burst;
    int sweep;
    int short_read;
    int events;
    int searched;
    bit clear;
    int lengths_1 [9] = '{POLL_SHORT_1, FRAME_WORDS, POLL_SHORT_1, POLL_SHORT_1, POLL_SHORT_1, POLL_SHORT_1, FRAME_WORDS,
                          FRAME_WORDS, FRAME_WORDS};
    int lengths_2 [9] = '{POLL_SHORT_2, FRAME_WORDS, POLL_SHORT_2, POLL_SHORT_2, POLL_SHORT_2, POLL_SHORT_2, FRAME_WORDS,
                          FRAME_WORDS, FRAME_WORDS};

    power_on();
    for (int index = 0; index < POLLED; index++) begin
      polled_sum[index] = 0;
      polled_reads[index] = 0;
      polled_counts[index] = 0;
    end

    // lane 0 holds 100 words, so that a burst of valid changes overflows its event queue well inside the line
    write_delay(0, 100, 150);
    wait_cycles(200);
    check(delay_force[0] == 100, "the delay of lane 0 did not change with no traffic");

    // Words 1 to 120 act. Lanes 0 and 1 drop and pass both positions to carrier 0, and sum carrier 1 into both in
    // the 4 words after their short frames end, so that each re-alignment loses 8 requested inserts, 2 in each of 4
    // cycles. The words that lane 0 holds back after a lost event then keep their data, which tells them from
    // filler. Lanes 2 and 3 drop to carrier 0 and to a carrier that changes every 16 words in even words, and
    // request carrier 1 in odd words, lane 3 one of carriers 4 to 7 every 8 words. The lanes start in step, so
    // that up to 8 positions meet on carrier 0 and carrier 1.
    clear_plan();
    for (int word = 1; word <= 121; word++) begin
      for (int part = 0; part < 2 * one; part++) begin
        if (word <= 120) begin
          plan_entry(0, word, part, word > POLL_SHORT_0 && word <= POLL_SHORT_0 + 4 ? ACTION_SUM : ACTION_DROP_PASS,
                     word > POLL_SHORT_0 && word <= POLL_SHORT_0 + 4 ? 1 : 0);
          plan_entry(1, word, part, word > POLL_SHORT_1 && word <= POLL_SHORT_1 + 4 ? ACTION_SUM : ACTION_DROP_PASS,
                     word > POLL_SHORT_1 && word <= POLL_SHORT_1 + 4 ? 1 : 0);
        end
        for (int lane = 2; lane < lane_count; lane++) begin
          if (word % 2 == 0) begin
            plan_entry(lane, word, part, ACTION_DROP, part == 0 ? 0 : (word / 16) % 8);
          end else if (lane == 3 && part == 1 && word % 8 == 1) begin
            plan_entry(lane, word, part, ACTION_REPLACE, 4 + (word / 8) % 4);
          end else begin
            plan_entry(lane, word, part, ACTION_REPLACE, 1);
          end
        end
      end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      load_plan(lane);
      write_register(lane_address(lane, OFFSET_ENABLE), 32'd1);
    end

    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      start_generator(lane, 0);
    end

    // carriers 2 and 3 fill unrequested until they overrun, carriers 4 to 7 run on one sample a frame for each
    // request, and the fill of each reaches its start depth away from the frame starts
    phase = modulo(start - REQUEST_LEAD, FRAME_WORDS);
    set_uplink(2, 8, modulo(phase + 100, 8), start, NEVER);
    set_uplink(3, 5, modulo(phase + 2, 5), start, NEVER);
    for (int carrier = 4; carrier < carrier_count; carrier++) begin
      set_uplink(carrier, 64, modulo(phase + 24 + 4 * (carrier - 4), 64), start, NEVER);
    end
    wait_until_cycle(start + 3 * FRAME_WORDS + 40);
    check(all_locked(4'hF), "a lane did not lock");
    arm_carrier(2, CARRIER_DEPTH);
    arm_carrier(3, CARRIER_DEPTH);
    for (int carrier = 4; carrier < carrier_count; carrier++) begin
      arm_carrier(carrier, 2);
    end
    sync_cycle = cycle + 20;
    searched = 0;
    do begin
      sync_cycle++;
      clear = 1'b1;
      for (int carrier = 2; carrier < carrier_count; carrier++) begin
        first_sample = sync_cycle + 1;
        while (!uplink_due(carrier, first_sample)) begin
          first_sample++;
        end
        reach = first_sample + uplink_period[carrier] * ((carrier < 4 ? CARRIER_DEPTH : 2) - 1);
        clear &= circular_distance(reach, phase) > START_MARGIN + 6;
        clear &= !uplink_due(carrier, sync_cycle);
      end
      searched++;
    end while (!clear && searched < 4000);
    if (!clear) begin
      schedule_fail("no frame_sync cycle lets every carrier reach its start depth away from the frame starts");
    end
    add_sync_pulse(sync_cycle);
    note($sformatf("frame_sync at cycle %0d", sync_cycle));

    poller_on = 1'b1;
    fork
      background_polls();
    join_none
    wait_until_cycle(sync_cycle + 8 * (CARRIER_DEPTH + 2) + 40);
    for (int carrier = 4; carrier < carrier_count; carrier++) begin
      check(carrier_state[carrier] == CARRIER_RUNNING, $sformatf("carrier %0d does not run", carrier));
    end
    check(carrier_state[2] == CARRIER_WAITING && carrier_state[3] == CARRIER_WAITING,
          "carriers 2 and 3 did not overrun");

    // lanes 1 and 2 re-align and lose lock on their own, carriers 4 to 7 lose their samples one after another, and
    // single bit errors land in every lane
    for (int round = 0; round < 13 * one; round++) begin
      foreach (lengths_1[index]) begin
        generator_plan[1].push_back(lengths_1[index]);
        if (round < 9) begin
          generator_plan[2].push_back(lengths_2[index]);
        end
      end
    end
    for (int carrier = 4; carrier < carrier_count; carrier++) begin
      uplink_stop[carrier] = cycle + 1200 * (carrier - 3);
    end
    for (int lane = 1; lane < lane_count; lane++) begin
      for (int error = 0; error < 50 * one; error++) begin
        flip_cycle[lane].push_back(cycle + 100 + 331 * error + 17 * lane);
        flip_mask[lane].push_back(64'h1 << ((13 * lane + error) % 64));
      end
    end

    // Lane 0: twice a short frame and two frames of one word, each header with a bit error in its CRC, so that a
    // slip and a CRC error come in each of 3 cycles in a row; then a cycle of valid low in the next frame, and a
    // burst of valid changes while the lane is unlocked. The burst loses 6 of its 12 changes, and the next header
    // finds room again. A timed read of the counter that each event steps is moved by a cycle from trial to trial.
    overflow_allowed[0] = 1'b1;
    sweep = 0;
    short_read = 0;
    for (int trial = 0; trial < POLL_TRIALS * one; trial++) begin
      check(locked[0], $sformatf("lane 0 is not locked at trial %0d", trial));
      slip_cycle = frame_end(0);
      for (int frame = 0; frame < 2 * one; frame++) begin
        generator_plan[0].push_back(POLL_SHORT_0);
        generator_plan[0].push_back(1);
        generator_plan[0].push_back(1);
        slip_cycle += POLL_SHORT_0;
        for (int header = 0; header < 3 * one; header++) begin
          flip_cycle[0].push_back(slip_cycle + header);
          flip_mask[0].push_back(64'h1 << (32 + (trial + 3 * frame + header) % 32));
        end
        // SLIPS, LOST_INSERTS and CRC_ERRORS in turn
        wait_until_cycle(slip_cycle - 80);
        case (short_read % 3)
          0: poll_at(1, slip_cycle + EVENT_LAG_SLIP + sweep % 4);
          1: poll_at(3, slip_cycle + EVENT_LAG_LOST + sweep % 4);
          default: poll_at(0, slip_cycle + EVENT_LAG_CRC + sweep % 4);
        endcase
        short_read++;
        sweep++;
        slip_cycle += 2 + FRAME_WORDS;
      end
      glitch = slip_cycle - FRAME_WORDS + 130;
      invalid_start[0].push_back(glitch);
      invalid_stop[0].push_back(glitch + 1);
      burst = glitch + 40;
      for (int change = 0; change < 6 * one; change++) begin
        invalid_start[0].push_back(burst + 2 * change);
        invalid_stop[0].push_back(burst + 2 * change + 1);
      end
      wait_until_cycle(glitch - 80);
      poll_at(2, glitch + EVENT_LAG_LOCK + trial % 5 - 2);
      poll_at(4, burst + 6 + EVENT_LAG_OVERFLOW + trial % 6 - 1);

      // lane 0 locks again at the third marker after the burst
      wait_until_cycle(glitch + 126 + 2 * FRAME_WORDS + 8);
    end

    // the lanes settle, every event source stops, and a last poll takes what is left
    wait_until_cycle(cycle + 2 * FRAME_WORDS);
    while (generator_plan[1].size() > 0 || generator_plan[2].size() > 0 || !all_locked(4'hF)) begin
      wait_cycles(FRAME_WORDS);
    end
    for (int carrier = 2; carrier < carrier_count; carrier++) begin
      uplink_stop[carrier] = cycle;
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      flip_cycle[lane].delete();
      flip_mask[lane].delete();
    end
    poller_on = 1'b0;
    wait (poller_done);
    for (int lane = 0; lane < lane_count; lane++) begin
      write_enable(lane, 1'b0);
    end
    wait_cycles(2 * FRAME_WORDS);
    acquire_port();
    for (int index = 0; index < POLLED; index++) begin
      poll(index);
    end
    release_port();

    // the polls of each counter add up to the events that the model counted
    events = 0;
    for (int index = 0; index < POLLED; index++) begin
      check(polled_sum[index] == polled_events(index), $sformatf("%s: %0d polls sum to %0d, the model counted %0d events",
                                                             polled_name(index), polled_reads[index], polled_sum[index],
                                                             polled_events(index)));
      if (polled_sum[index] > 0) begin
        note($sformatf("%s: %0d events over %0d polls, %0d of them with a count", polled_name(index), polled_sum[index],
                       polled_reads[index], polled_counts[index]));
      end
      events += polled_sum[index];
    end
    for (int carrier = 2; carrier < carrier_count; carrier++) begin
      check(polled_sum[POLL_TOP + 26 + carrier] > 0, $sformatf("carrier %0d was not re-armed", carrier));
    end
    for (int index = 0; index < 5; index++) begin
      check(polled_counts[index] >= 2, $sformatf("%s: fewer than two polls found a count", polled_name(index)));
    end
    note($sformatf("polling: %0d events in %0d cycles", events, cycle - start));
  endtask

  // resets alone and together, and in every cycle of a register transfer

  // a random state: traffic on every lane, one lane acting on a random map, carriers running
  task automatic enter_random_state(input bit load_map);
    int start;
    int sample_phase;
    int first_sync;
    for (int lane = 0; lane < lane_count; lane++) begin
      lane_phase[lane] = random_range(0, FRAME_WORDS - 1);
    end
    if (load_map) begin
      clear_plan();
      // each carrier asks for one sample every 16 cycles, as fast as its port delivers them
      clear_plan();
      for (int slot = 0; slot < 16; slot++) begin
        for (int carrier = 0; carrier < 4; carrier++) begin
          plan_entry(0, 9 + 8 * slot + carrier, 0, random_range(ACTION_REPLACE, ACTION_SUM), carrier);
          if (random_range(0, 1) == 1) begin
            plan_entry(0, 9 + 8 * slot + carrier, 1, random_range(ACTION_DROP, ACTION_DROP_PASS), random_range(0, 3));
          end
        end
      end
      load_plan(0);
    end
    write_gains(0, 1'b1);
    write_enable(0, 1'b1);
    write_register(ADDRESS_EQ_TARGET, 32'(random_range(0, 20'hFFFFF)));
    write_register(ADDRESS_EQ_ENABLE, 32'(random_range(0, 15)));
    @(posedge clk_core);
    start = cycle + 4;
    wait_until_cycle(start);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (source_kind[lane] != SOURCE_GENERATOR) begin
        start_generator(lane, modulo(-lane_phase[lane], FRAME_WORDS));
      end else begin
        lane_phase[lane] = modulo(last_in_header_cycle[lane], FRAME_WORDS);
      end
    end
    sample_phase = random_range(0, 7);
    for (int carrier = 0; carrier < 4; carrier++) begin
      set_uplink(carrier, 16, sample_phase, start, NEVER);
    end
    wait_until_cycle(start + 2 * FRAME_WORDS + 60);
    for (int lane = 0; lane < lane_count; lane++) begin
      write_delay(lane, random_range(0, MAX_DELAY), 150);
    end
    first_sync = sync_slot(cycle + 300, sample_phase);
    for (int carrier = 0; carrier < 4; carrier++) begin
      arm_carrier(carrier, safe_depth16(first_sync, sample_phase, random_range(4, 30)));
    end
    check(cycle < first_sync - 8, "arming ran into the planned frame_sync");
    add_sync_pulse(first_sync);
    wait_until_cycle(first_sync + random_range(600, 1400));
  endtask

  // start depth for samples every 16 cycles, kept away from the frame starts of lane 0
  function automatic int safe_depth16(int sync_cycle, int sample_phase, int first_depth);
    int first_sample;
    int arrival;
    first_sample = sync_cycle + 1;
    while (modulo(first_sample - sample_phase, 16) != 0) begin
      first_sample++;
    end
    for (int depth = first_depth; depth < 60; depth++) begin
      arrival = first_sample + 16 * (depth - 1);
      if (circular_distance(arrival, last_in_header_cycle[0] - REQUEST_LEAD) > START_MARGIN + 6) begin
        return depth;
      end
    end
    return first_depth;
  endfunction

  // every register that a core reset clears, at its reset value
  task automatic expect_reset_values(input string when);
    expect_register(ADDRESS_EQ_TARGET, 32'h0, {"EQ_TARGET ", when});
    expect_register(ADDRESS_EQ_ENABLE, 32'h0, {"EQ_ENABLE ", when});
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      expect_register(ADDRESS_CARRIER_STATUS + 12'(carrier), 32'h0, {"CARRIER_STATUS ", when});
      expect_register(ADDRESS_CARRIER_CONFIG + 12'(carrier), 32'h1, {"CARRIER_CONFIG ", when});
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_ENABLE, 32'h0, {"ENABLE ", when});
      expect_lane_register(lane, OFFSET_DELAY, 32'h0, {"DELAY ", when});
      expect_lane_register(lane, OFFSET_GAIN + 3, 32'(GAIN_ONE), {"GAIN ", when});
      expect_register(ADDRESS_EQ_ROUND_TRIP + 12'(lane), 32'h0, {"EQ_ROUND_TRIP ", when});
    end
    expect_counters(when);
  endtask

  // one register write with a reset of 80 ns that starts a given number of clk_reg cycles after the request
  task automatic transfer_with_reset(input bit core, input int offset, input bit lane_target);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] reset_value;
    logic [31:0] previous;
    logic [31:0] expected;
    logic [31:0] read_value;
    logic [31:0] data;
    bit acknowledged;
    bit acknowledged_after_release;
    bit read_done;
    bit released;
    bit waiting_low;
    bit finished_loop;
    real assert_delay;

    address = lane_target ? lane_address(1, OFFSET_GAIN + 3) : ADDRESS_EQ_TARGET;
    value = lane_target ? 32'(gain_value(32'(random_range(0, (1 << GAIN_WIDTH) - 1)))) : 32'(random_range(1, 20'hFFFFF));
    reset_value = lane_target ? 32'(GAIN_ONE) : 32'h0;
    previous = sweep_values[lane_target];
    if (value == previous || value == reset_value) begin
      value = value ^ 32'h0000_0011;
    end
    assert_delay = 1.0 + real'(random_range(0, 170)) / 10.0;
    acknowledged = 1'b0;
    acknowledged_after_release = 1'b0;
    read_done = 1'b0;
    read_value = '0;
    released = 1'b0;
    waiting_low = 1'b0;
    finished_loop = 1'b0;

    acquire_port();
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    fork
      begin
        repeat (offset) @(negedge clk_reg);
        #(assert_delay);
        if (core) begin
          assert_core_reset();
        end else begin
          rst_reg_n = 1'b0;
        end
        #80.0;
        if (core) begin
          release_core_reset();
        end else begin
          rst_reg_n = 1'b1;
        end
        released = 1'b1;
        // an idle master reads in the first cycle after the release
        if (!reg_req && !waiting_low) begin
          reg_write = 1'b0;
          reg_req = 1'b1;
        end
      end
      begin
        for (int step = 0; step < 80 && !finished_loop; step++) begin
          @(negedge clk_reg);
          if (!rst_reg_n) begin
            // the master shares this reset and drops its request
            reg_req = 1'b0;
            waiting_low = 1'b0;
            check(!reg_ack, "reg_ack high while rst_reg_n is low");
            continue;
          end
          if (core && !rst_core_n && cycle > reset_assert_cycle + 8 && reg_req && reg_ack) begin
            bench_fail("reg_ack rose while rst_core_n is low");
          end
          if (reg_req && reg_ack) begin
            if (reg_write) begin
              acknowledged = 1'b1;
              acknowledged_after_release = released;
            end else begin
              read_done = 1'b1;
              read_value = reg_rdata;
            end
            reg_req = 1'b0;
            waiting_low = 1'b1;
          end else if (waiting_low && !reg_ack) begin
            waiting_low = 1'b0;
          end
          finished_loop = released && !reg_req && !waiting_low && !reg_ack;
        end
        check(finished_loop, $sformatf("the register port did not recover from a %s reset at offset %0d", core ? "core" : "register", offset));
      end
    join
    reg_req = 1'b0;
    release_port();
    wait_cycles(30);

    // the write is done or not, never anything else
    read_register(address, data);
    if (core) begin
      expected = acknowledged_after_release ? value : reset_value;
      check(data == expected, $sformatf("core reset at offset %0d leaves %08h, expected %08h", offset, data, expected));
    end else begin
      check(data == value || data == previous, $sformatf("register port reset at offset %0d leaves %08h", offset, data));
    end
    if (read_done) begin
      check(read_value == data, $sformatf("the first read after the release returns %08h, later %08h", read_value, data));
    end
    sweep_values[lane_target] = data;
  endtask

  logic [31:0] sweep_values [2] = '{32'h0, 32'(GAIN_ONE)};

  task automatic resets_test();
    logic [31:0] data;
    logic [31:0] gain;
    real offset_ns;
    int release_cycle;
    int first_valid;
    int waited;
    int header_lane;

    power_on();
    for (int lane = 0; lane < lane_count; lane++) begin
      output_crc_watch[lane] = 1'b0;
    end
    enter_random_state(1'b1);

    // the register port reset alone, at its minimum length: the core keeps every lane running
    read_register(lane_address(0, OFFSET_GAIN + 1), gain);
    offset_ns = real'(random_range(0, 199)) / 10.0;
    @(negedge clk_reg);
    #(offset_ns);
    rst_reg_n = 1'b0;
    #80.0;
    rst_reg_n = 1'b1;
    reg_write = 1'b0;
    reg_addr = lane_address(0, OFFSET_GAIN + 1);
    reg_req = 1'b1;
    expect_register(lane_address(0, OFFSET_GAIN + 1), gain, "GAIN after a register port reset");
    for (int carrier = 0; carrier < 4; carrier++) begin
      expect_carrier_state(carrier, carrier_state[carrier], "after a register port reset");
      expect_register(ADDRESS_REARMS + 12'(carrier), saturated(model_rearms[carrier]), "REARMS after a register port reset");
    end
    wait_cycles(random_range(300, 900));
    expect_lane_register(0, OFFSET_ENABLE, 32'h1, "ENABLE after a register port reset");

    // the core reset alone, at its minimum length, in mid-traffic
    offset_ns = real'(random_range(0, 85)) / 10.0;
    @(posedge clk_core);
    #(offset_ns);
    core_reset(80.0);
    reg_write = 1'b0;
    reg_addr = lane_address(0, OFFSET_ENABLE);
    reg_req = 1'b1;
    expect_register(lane_address(0, OFFSET_ENABLE), 32'h0, "ENABLE read first after a core reset");
    for (int lane = 0; lane < lane_count; lane++) begin
      expect_lane_register(lane, OFFSET_STATUS, 32'h0, "STATUS after a core reset");
    end
    expect_reset_values("after a core reset");

    // both resets together from another random state
    enter_random_state(1'b0);
    offset_ns = real'(random_range(0, 199)) / 10.0;
    @(negedge clk_reg);
    #(offset_ns);
    rst_reg_n = 1'b0;
    assert_core_reset();
    #80.0;
    rst_reg_n = 1'b1;
    release_core_reset();
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_req = 1'b1;
    expect_register(ADDRESS_ID, IDENTIFIER, "ID read first after both resets");
    expect_reset_values("after both resets");

    // a request held through a core reset is served once after it
    acquire_port();
    assert_core_reset();
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = ADDRESS_EQ_TARGET;
    reg_wdata = 32'h0000_0ABC;
    reg_req = 1'b1;
    repeat (6) begin
      @(negedge clk_reg);
      check(!reg_ack, "reg_ack during rst_core_n");
    end
    release_core_reset();
    finish_held_request();
    release_port();
    expect_register(ADDRESS_EQ_TARGET, 32'h0000_0ABC, "EQ_TARGET written across a core reset");

    // a request during rst_reg_n is ignored
    acquire_port();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    reg_write = 1'b1;
    reg_addr = ADDRESS_EQ_TARGET;
    reg_wdata = 32'h0000_0DEF;
    reg_req = 1'b1;
    repeat (4) begin
      @(negedge clk_reg);
      check(!reg_ack, "reg_ack during rst_reg_n");
    end
    reg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    release_port();
    expect_register(ADDRESS_EQ_TARGET, 32'h0000_0ABC, "EQ_TARGET after a write during rst_reg_n");
    write_register(ADDRESS_EQ_TARGET, 32'h0);
    sweep_values[0] = 32'h0;
    sweep_values[1] = 32'(GAIN_ONE);

    // each reset in each cycle of a transfer, to the top and to a lane
    for (int target = 0; target < 2 * one; target++) begin
      for (int offset = 0; offset < 18 * one; offset++) begin
        transfer_with_reset(1'b0, offset, target[0]);
        transfer_with_reset(1'b1, offset, target[0]);
      end
    end

    // test_mode hands rst_core_n to every flop, so the lanes are quiet during the pulse and pass words again with
    // no synchronizer delay once it rises
    test_mode = 1'b1;
    wait_cycles(4);
    assert_core_reset();
    #80.0;
    release_core_reset();
    release_cycle = cycle;
    wait_cycles(LANE_LATENCY + 8);
    for (int lane = 0; lane < lane_count; lane++) begin
      first_valid = NEVER;
      for (int n = cycle - 1; n >= release_cycle; n--) begin
        if (output_history[lane][n & (HISTORY - 1)][65]) begin
          first_valid = n;
        end
      end
      check(first_valid <= release_cycle + LANE_LATENCY + 1,
            $sformatf("lane %0d output valid %0d cycles after rst_core_n rose in test mode", lane, first_valid - release_cycle));
    end
    wait_cycles(2 * FRAME_WORDS);
    test_mode = 1'b0;
    wait_cycles(4);
    core_reset(80.0);
    wait_cycles(30);
    expect_reset_values("after a reset in test mode");

    // a core reset in the cycle a header leaves takes every output valid and marker down before the next edge,
    // because the reset is asynchronous all the way to the output registers
    waited = 0;
    header_lane = -1;
    while (header_lane < 0 && waited < 2 * FRAME_WORDS) begin
      @(negedge clk_core);
      waited++;
      for (int lane = 0; lane < lane_count; lane++) begin
        if (ring_out_valid[lane] && ring_out_marker[lane] && header_lane < 0) begin
          header_lane = lane;
        end
      end
    end
    check(header_lane >= 0, "no header left a lane ahead of the reset");
    #(period_ns / 8.0);
    assert_core_reset();
    #(period_ns / 8.0);
    for (int lane = 0; lane < lane_count; lane++) begin
      check(!ring_out_valid[lane] && !ring_out_marker[lane],
            $sformatf("lane %0d output valid or marker still high in the cycle rst_core_n fell", lane));
    end
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      check(!downlink_valid[carrier], $sformatf("carrier %0d downlink valid in the cycle rst_core_n fell", carrier));
    end
    #80.0;
    release_core_reset();
    wait_cycles(30);
    expect_reset_values("after a reset as a header leaves");
    check(release_checks >= 8, $sformatf("only %0d lanes were seen leaving a core reset with valid input", release_checks));
  endtask

  // the rest of a handshake whose request is already raised
  task automatic finish_held_request();
    int waited;
    waited = 0;
    do begin
      @(negedge clk_reg);
      waited++;
    end while (!reg_ack && waited < 30);
    check(reg_ack, "a request held through a core reset was not served");
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 30) begin
      @(negedge clk_reg);
      waited++;
    end
    repeat (20) begin
      @(negedge clk_reg);
      check(!reg_ack, "a request held through a core reset was served twice");
    end
  endtask

  // run control
  int watchdog_cycles = 400000;

  initial begin
    forever begin
      @(posedge clk_core);
      if (cycle > watchdog_cycles && !finished) begin
        bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    for (int carrier = 0; carrier < carrier_count; carrier++) begin
      // drops of the last few cycles are still in the crossbar
      if (!case_mode && carrier_modelled[carrier] && expected_downlink[carrier].size() > 0
          && expected_downlink[carrier][0].cycle < cycle - 32) begin
        bench_fail($sformatf("carrier %0d: %0d expected downlink samples never came", carrier, expected_downlink[carrier].size()));
      end
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!case_mode) begin
        note($sformatf("lane %0d: %0d output words checked, %0d locks, %0d re-alignments, delay %0d",
                       lane, checked_words[lane], lock_count[lane], realign_count[lane], delay_force[lane]));
      end
    end
    note($sformatf("longest acknowledge: %0d cycles of clk_reg for the top, %0d for lane registers", longest_top_access, longest_lane_access));
    if (!access_ok) begin
      bench_fail("the register port missed a handshake");
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", failures, test_name);
    end
    $finish;
  endfunction

  initial begin
    logic [63:0] mix;
    build_crc_table();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("print_limit=%d", print_limit));
    trace = $test$plusargs("trace");
    void'($value$plusargs("explain_lane=%d", explain_lane));
    void'($value$plusargs("explain_from=%d", explain_from));
    void'($value$plusargs("explain_to=%d", explain_to));
    mix = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
    for (int index = 0; index < test_name.len(); index++) begin
      mix = (mix ^ 64'(test_name[index])) * 64'h0000_0100_0000_01B3;
    end
    random_state = mix == '0 ? 64'h1 : mix;
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int word = 0; word < FRAME_WORDS; word++) begin
        slot_map[lane][word] = '0;
        slot_written[lane][word] = '0;
      end
      for (int index = 0; index < HISTORY; index++) begin
        stream[lane][index] = IDLE_WORD;
        output_history[lane][index] = IDLE_WORD;
      end
    end
    model_core_reset();
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": begin
        watchdog_cycles = WORKLOAD_CYCLES + 80000;
        workload_test();
      end
      "model": begin
        watchdog_cycles = CASE_LIMIT + 20000;
        model_test();
      end
      "equalizer": begin
        watchdog_cycles = 80000;
        equalizer_test();
      end
      "delay": begin
        watchdog_cycles = 140000;
        delay_test();
      end
      "tracking": begin
        watchdog_cycles = 60000;
        tracking_test();
      end
      "realign": begin
        watchdog_cycles = 80000;
        realign_test();
        disabled_lane_rearm_test();
        head_rule_test();
      end
      "uplink": begin
        watchdog_cycles = 80000;
        uplink_test();
      end
      "collisions": begin
        watchdog_cycles = 80000;
        collisions_test();
        register_reset_writes_test();
      end
      "registers": begin
        watchdog_cycles = 120000;
        registers_test();
        withdrawn_requests_test();
      end
      "resets": begin
        watchdog_cycles = 120000;
        resets_test();
      end
      "polling": begin
        watchdog_cycles = 120000;
        polling_test();
      end
      "timeout": begin
        watchdog_cycles = 2 * RETURN_TIMEOUT + 40000;
        timeout_test();
      end
      default: begin
        bench_fail({"unknown test ", test_name});
      end
    endcase
    wait_cycles(64);
    finish_run();
  end

endmodule

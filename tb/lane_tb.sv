`timescale 1ns/1ps

module lane_tb;

  import node_pkg::*;

  localparam logic [8:0] GAIN_BASE = 9'h100;
  localparam logic [8:0] ENABLE_ADDRESS = 9'h110;
  localparam logic [8:0] DELAY_ADDRESS = 9'h111;
  localparam logic [8:0] UNUSED_BASE = 9'h125;
  localparam int UNUSED_COUNT = 9'h1FF - UNUSED_BASE + 1;
  localparam int ACCESS_LIMIT = 2 * FRAME_WORDS + 32;
  localparam int LOCK_LIMIT = 5 * FRAME_WORDS;
  localparam int WATCHDOG_CYCLES = 60000;

  logic        clk_core = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_marker = 1'b0;
  logic [63:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_marker;
  logic [1:0]  drop_valid;
  logic [5:0]  drop_carrier;
  logic [63:0] drop_sample;
  logic [1:0]  insert_request;
  logic [5:0]  insert_carrier;
  logic        insert_frame_start;
  logic [63:0] insert_sample = '0;
  logic        header_out;
  logic [15:0] header_out_frame;
  logic        header_in;
  logic [15:0] header_in_frame;
  logic        locked;
  logic        realigned;
  logic        delay_applied;
  logic [9:0]  delay_in_force;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  lane dut (
    .clk_core(clk_core),
    .lane_rst_n(lane_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_marker(ring_in_marker),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_marker(ring_out_marker),
    .drop_valid(drop_valid),
    .drop_carrier(drop_carrier),
    .drop_sample(drop_sample),
    .insert_request(insert_request),
    .insert_carrier(insert_carrier),
    .insert_frame_start(insert_frame_start),
    .insert_sample(insert_sample),
    .header_out(header_out),
    .header_out_frame(header_out_frame),
    .header_in(header_in),
    .header_in_frame(header_in_frame),
    .locked(locked),
    .realigned(realigned),
    .delay_applied(delay_applied),
    .delay_in_force(delay_in_force),
    .eq_delay_valid(1'b0),
    .eq_delay(10'd0),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  real period_ns;
  int cycle = 0;
  int failures = 0;
  int seed = 0;
  bit finished = 1'b0;

  function automatic void bench_fail(string message);
    failures++;
    if (failures <= 40) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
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
    return low + int'(random64() % 64'(high - low + 1));
  endfunction

  // clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.51;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // ring traffic, 256-word frames with the marker on the header
  bit stream_on = 1'b0;
  int stream_word = 0;
  logic [15:0] frame_number = '0;

  always @(negedge clk_core) begin
    logic [63:0] word;
    word = random64();
    if (stream_on) begin
      ring_in_valid <= 1'b1;
      ring_in_marker <= stream_word == 0;
      ring_in_data <= stream_word == 0 ? {word[63:32], frame_number, 16'd0} : word;
      if (stream_word == FRAME_WORDS - 1) begin
        stream_word <= 0;
        frame_number <= frame_number + 16'd1;
      end else begin
        stream_word <= stream_word + 1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_marker <= 1'b0;
      ring_in_data <= '0;
      stream_word <= 0;
    end
  end

  // register model
  logic [15:0] slot_model [FRAME_WORDS];
  bit slot_known [FRAME_WORDS];
  logic [GAIN_WIDTH-1:0] gain_model [CARRIERS];
  bit enable_model = 1'b0;

  // handshake statistics
  string phase = "reset";
  int accesses = 0;
  int early_releases = 0;
  int slot_accesses = 0;
  int longest_wait = 0;

  // the master acts on the falling edge. With hold 0 it lowers cfg_req in the cycle after the one in which it sees
  // cfg_ack, one cycle sooner than the top's config_regs, which releases on a registered copy of cfg_ack.
  task automatic access(input bit write, input logic [8:0] address, input logic [31:0] data, input int hold,
                        output logic [31:0] read_data);
    string what;
    int waited;

    what = $sformatf("of 0x%03h in phase %s", address, phase);
    what = write ? {"write ", what} : {"read ", what};
    check(!cfg_ack, {"cfg_ack high before the request, at the ", what});

    // request
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    // acknowledge
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
    end while (!cfg_ack && waited < ACCESS_LIMIT);
    if (waited > longest_wait) begin
      longest_wait = waited;
    end
    read_data = cfg_rdata;
    if (!cfg_ack) begin
      bench_fail($sformatf("no cfg_ack within %0d cycles for the %s", ACCESS_LIMIT, what));
      cfg_req = 1'b0;
      return;
    end

    // hold, then release
    repeat (hold) begin
      @(negedge clk_core);
      check(cfg_ack, {"cfg_ack fell while cfg_req was still high, at the ", what});
      check(write || cfg_rdata == read_data, {"cfg_rdata changed while cfg_ack was high, at the ", what});
    end
    @(negedge clk_core);
    cfg_req = 1'b0;
    {cfg_write, cfg_addr, cfg_wdata} = 42'(random64());

    // cfg_req is low from cycle t, so cfg_ack must be high in cycle t + 1 and low in cycle t + 2
    @(negedge clk_core);
    check(cfg_ack, {"cfg_ack fell one cycle after cfg_req, at the ", what});
    check(write || cfg_rdata == read_data, {"cfg_rdata changed while cfg_ack was high, at the ", what});
    @(negedge clk_core);
    check(!cfg_ack, $sformatf("cfg_ack still high 2 cycles after cfg_req fell (held %0d cycles after the acknowledge), at the %s",
                              hold, what));

    accesses++;
    if (hold == 0) begin
      early_releases++;
    end
    if (!address[8]) begin
      slot_accesses++;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk_core);
      check(!cfg_ack, "cfg_ack high with no request");
    end
  endtask

  task automatic write_checked(input logic [8:0] address, input logic [31:0] data, input int hold);
    logic [31:0] ignored;
    access(1'b1, address, data, hold, ignored);
  endtask

  task automatic read_checked(input logic [8:0] address, input logic [31:0] expected, input int hold);
    logic [31:0] value;
    access(1'b0, address, 32'd0, hold, value);
    check(value == expected, $sformatf("read of 0x%03h in phase %s gave 0x%08h, expected 0x%08h", address, phase, value, expected));
  endtask

  // mostly the earliest release, sometimes a few cycles later
  function automatic int random_hold();
    return random_range(0, 9) < 7 ? 0 : random_range(1, 3);
  endfunction

  task automatic random_access();
    int kind;
    int word;
    int carrier;
    logic [63:0] bits;
    int hold;

    bits = random64();
    hold = random_hold();
    kind = random_range(0, 19);
    if (kind < 7) begin
      word = random_range(0, FRAME_WORDS - 1);
      write_checked(9'(word), bits[31:0], hold);
      slot_model[word] = bits[15:0];
      slot_known[word] = 1'b1;
    end else if (kind < 14) begin
      do begin
        word = random_range(0, FRAME_WORDS - 1);
      end while (!slot_known[word]);
      read_checked(9'(word), {16'd0, slot_model[word]}, hold);
    end else if (kind < 16) begin
      carrier = random_range(0, CARRIERS - 1);
      write_checked(GAIN_BASE + 9'(carrier), bits[31:0], hold);
      gain_model[carrier] = bits[GAIN_WIDTH-1:0];
    end else if (kind < 18) begin
      carrier = random_range(0, CARRIERS - 1);
      read_checked(GAIN_BASE + 9'(carrier), 32'(signed'(gain_model[carrier])), hold);
    end else if (kind < 19) begin
      read_checked(ENABLE_ADDRESS, {31'd0, enable_model}, hold);
      read_checked(DELAY_ADDRESS, 32'd0, random_hold());
    end else begin
      word = random_range(0, UNUSED_COUNT - 1);
      write_checked(UNUSED_BASE + 9'(word), bits[31:0], hold);
      read_checked(UNUSED_BASE + 9'(word), 32'd0, random_hold());
    end
    idle(random_range(0, 3));
  endtask

  task automatic run_phase(input string name, input int count);
    phase = name;
    repeat (count) begin
      random_access();
    end
  endtask

  task automatic write_enable(input bit value);
    write_checked(ENABLE_ADDRESS, {31'd0, value}, 0);
    enable_model = value;
    read_checked(ENABLE_ADDRESS, {31'd0, value}, 0);
  endtask

  // watchdog
  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    if (!finished) begin
      bench_fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("%0d accesses, %0d to the slot map, %0d released in the cycle after cfg_ack, longest wait %0d cycles",
             accesses, slot_accesses, early_releases, longest_wait);
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1));
    for (int carrier = 0; carrier < CARRIERS; carrier++) begin
      gain_model[carrier] = GAIN_WIDTH'(1) << (GAIN_WIDTH - 2);
    end

    // reset
    repeat (12) @(negedge clk_core);
    lane_rst_n = 1'b1;
    idle(8);

    // slot map entries are not reset, so only written words are read back
    phase = "fill";
    for (int word = 0; word < FRAME_WORDS; word += 17) begin
      slot_model[word] = 16'(random64());
      slot_known[word] = 1'b1;
      write_checked(9'(word), {16'd0, slot_model[word]}, 0);
    end

    // look-ahead idle: link down, then frames until lock
    run_phase("link down", 40);
    stream_on = 1'b1;
    phase = "locking";
    while (!locked && cycle < LOCK_LIMIT + 1000) begin
      random_access();
    end
    check(locked, "the lane did not lock on regular frames");

    run_phase("locked, disabled", 40);

    // look-ahead running, slot accesses wait for their word
    phase = "enabling";
    write_enable(1'b1);
    run_phase("enabled", 40);
    check(locked, "the lane lost lock while enabled");

    phase = "disabling";
    write_enable(1'b0);
    run_phase("disabled", 20);

    idle(16);
    finish_run();
  end

endmodule

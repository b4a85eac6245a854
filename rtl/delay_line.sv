module delay_line
  import node_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_marker,
  input  logic        delay_request_valid,
  input  logic [9:0]  delay_request,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_marker,
  output logic [9:0]  delay_in_force,
  output logic        delay_pending,
  output logic        delay_applied,
  output logic        queue_overflow
);

  localparam logic [1:0] SOURCE_LINE = 2'd0;
  localparam logic [1:0] SOURCE_FILLER = 2'd1;
  localparam logic [1:0] SOURCE_LANDING = 2'd2;
  localparam logic [1:0] SOURCE_LANDING_NEXT = 2'd3;

  typedef struct packed {
    logic [1:0] source;
    logic       odd;
    logic       late;
    logic       valid;
    logic       marker;
    logic       apply;
  } word_info_t;

  // pointers
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  next_read_pointer;
  logic [9:0]  jump_pointer;

  // memory
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [8:0]  high_address;
  logic        late_high;
  logic [63:0] low_word;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;
  logic [63:0] captured_low;
  logic [63:0] captured_high;
  logic [63:0] held_high;

  // requests
  logic        pending;
  logic        pending_settled;
  logic        pending_increase;
  logic [9:0]  pending_delay;
  logic [9:0]  pending_offset;
  logic [9:0]  landing_offset;
  logic [9:0]  skip_words;
  logic [9:0]  delay_current;
  logic [9:0]  delay_stage;

  // landing word of a decrease
  logic        armed;
  logic [9:0]  jump_address;
  logic [3:0]  landing_head;
  logic        landing_valid;
  logic        landing_marker;
  logic        landing_next_capture;
  logic [63:0] landing_word;
  logic [63:0] landing_next_word;
  logic        landing_next_read;

  // skip of an unframed decrease
  logic        skip;
  logic        skip_cycle;
  logic        skip_applied;
  logic [9:0]  skip_start;
  logic        skip_present;
  logic        skip_valid;
  logic        skip_after_loss;
  logic        drain_skipped;
  logic        drain_in_window;
  logic        resume_in_window;
  logic [9:0]  drain_next;

  // filler of an increase
  logic        filling;
  logic [9:0]  resume_address;
  logic        filler_valid;

  // valid state and overflow blanking
  logic        line_valid;
  logic        input_valid_last;
  logic        blank;
  logic [9:0]  drain_address;
  logic        drain_valid;
  logic        drain_marker;
  logic        loss_after_landing;

  // event queue
  logic        input_event;
  logic        header_written;
  logic        event_lost;
  logic        head_present;
  logic [9:0]  head_address;
  logic        head_valid;
  logic        head_marker;
  logic [10:0] header_age;
  logic        unframed;
  logic [3:0]  next_tail;
  logic        head_pop;

  // read stage decisions
  logic        head_hit;
  logic        drain_hit;
  logic        resume_hit;
  logic        decrease_trigger;
  logic        increase_ready;
  logic        at_boundary;
  logic        increase_trigger;
  logic        jump;
  logic        filler_word;
  logic        normal_word;
  logic        capture;
  logic [9:0]  request_difference;
  logic        request_increase;
  logic        request_same;

  word_info_t  info_read;
  word_info_t  info_first;
  word_info_t  info_second;
  word_info_t  info_out;

  // write side
  assign header_written = in_valid & in_marker;
  assign input_event = (in_valid != input_valid_last) | header_written;

  delay_events u_events (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .push(input_event),
    .push_address(write_pointer),
    .push_valid(in_valid),
    .push_marker(header_written),
    .pop(head_pop),
    .discard(decrease_trigger),
    .discard_head(landing_head),
    .skip_start(skip_start),
    .skip_words(skip_words),
    .skip(skip),
    .head_present(head_present),
    .head_address(head_address),
    .head_valid(head_valid),
    .head_marker(head_marker),
    .next_tail(next_tail),
    .push_lost(event_lost),
    .skip_present(skip_present),
    .skip_valid(skip_valid),
    .skip_after_loss(skip_after_loss)
  );

  // with no header for a lock timeout the stream counts as unframed, and a change is made at once
  assign unframed = header_age == 11'(LOCK_TIMEOUT_WORDS);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      header_age <= 11'(LOCK_TIMEOUT_WORDS);
    end else if (header_written) begin
      header_age <= 11'd0;
    end else if (!unframed) begin
      header_age <= header_age + 11'd1;
    end
  end

  // a decrease lands on the first header that enters after the request settles
  assign capture = pending & pending_settled & ~pending_increase & ~armed & ~delay_request_valid & header_written;

  // an unframed decrease skips the words behind the current read. The cycle is picked so that the last old word
  // and the first new one never need the same bank in one read slot. After an odd skip from an even delay both
  // are odd words, so bank 1 then fetches each odd word one slot late.
  assign skip_cycle = ~skip_words[0] & delay_current[0];
  assign skip = pending & pending_settled & ~pending_increase & ~armed & ~delay_request_valid & unframed & ~header_written
              & (write_pointer[0] == skip_cycle);

  // read stage
  assign head_hit = head_present & (head_address == read_pointer);
  assign drain_hit = blank & (drain_address == read_pointer);
  assign resume_hit = filling & (resume_address == read_pointer);
  assign decrease_trigger = armed & (jump_address == read_pointer) & ~delay_request_valid;
  assign increase_ready = pending & pending_settled & pending_increase & ~delay_request_valid;
  assign at_boundary = (head_hit & head_marker) | unframed;
  assign increase_trigger = increase_ready & (~filling | resume_hit) & at_boundary;
  assign jump = decrease_trigger | increase_trigger;
  assign filler_word = filling & ~resume_hit & ~decrease_trigger;
  assign normal_word = ~jump & ~filler_word;
  assign head_pop = head_hit & normal_word;
  assign next_read_pointer = (jump | skip) ? jump_pointer : read_pointer + 10'd1;

  always_comb begin
    info_read.odd = read_pointer[0];
    info_read.late = late_high;
    info_read.apply = jump | skip_applied;
    info_read.source = landing_next_read ? SOURCE_LANDING_NEXT : SOURCE_LINE;
    info_read.valid = line_valid & ~blank;
    info_read.marker = 1'b0;
    if (decrease_trigger) begin
      info_read.source = SOURCE_LANDING;
      info_read.valid = landing_valid & ~(blank & loss_after_landing);
      info_read.marker = landing_marker & ~(blank & loss_after_landing);
    end else if (increase_trigger) begin
      info_read.source = SOURCE_FILLER;
      info_read.valid = ((head_hit & head_marker) | line_valid) & ~blank;
    end else if (filler_word) begin
      info_read.source = SOURCE_FILLER;
      info_read.valid = filler_valid & ~blank;
    end else if (head_hit) begin
      info_read.valid = head_valid & ~blank;
      info_read.marker = head_marker & ~blank;
    end else if (drain_hit) begin
      info_read.valid = drain_valid;
      info_read.marker = drain_marker;
    end
  end

  // requests and the delay the read pointer follows
  assign request_difference = delay_request - delay_current;
  assign request_increase = delay_request > delay_current;
  assign request_same = delay_request == delay_current;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_settled <= 1'b0;
      pending_increase <= 1'b0;
      pending_delay <= 10'd0;
      pending_offset <= 10'd1;
      landing_offset <= 10'd0;
      skip_words <= 10'd0;
      delay_current <= 10'd0;
      delay_stage <= 10'd0;
      delay_in_force <= 10'd0;
      jump_pointer <= 10'd0;
    end else begin
      if (delay_request_valid) begin
        pending <= ~request_same;
        pending_delay <= delay_request;
        pending_offset <= 10'd1 - delay_request;
        landing_offset <= request_difference;
        skip_words <= delay_current - delay_request;
        pending_increase <= request_increase;
      end else if (jump | skip) begin
        pending <= 1'b0;
      end
      pending_settled <= pending & ~delay_request_valid;
      if (jump | skip) begin
        delay_current <= pending_delay;
      end

      // the first word after a skip is read a cycle after the decision, so the delay shown waits a cycle more
      if (!skip_applied) begin
        delay_stage <= delay_current;
      end
      delay_in_force <= delay_stage;

      // read pointer after a jump, from a register so the address path holds no subtract
      jump_pointer <= write_pointer + pending_offset;
    end
  end

  // skip window, from the read after the next to the word ahead of the jump target
  assign skip_start = read_pointer + 10'd2;
  assign drain_next = event_lost ? write_pointer : drain_address;
  assign drain_skipped = blank & drain_in_window;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      skip_applied <= 1'b0;
      drain_in_window <= 1'b0;
      resume_in_window <= 1'b0;
    end else begin
      skip_applied <= skip;
      drain_in_window <= (drain_next - skip_start) < skip_words;
      resume_in_window <= (resume_address - skip_start) < skip_words;
    end
  end

  // bank 1 runs late from an odd skip onto odd words until the delay is even again or a filler gives it a
  // free slot. A late fetch at a delay of 1,023 would read a pair already overwritten, and only an increase
  // reaches that delay.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      late_high <= 1'b0;
    end else if (skip & skip_words[0] & ~delay_current[0]) begin
      late_high <= 1'b1;
    end else if (increase_trigger | ((jump | skip) & ~pending_delay[0])) begin
      late_high <= 1'b0;
    end
  end

  // landing capture
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      jump_address <= 10'd0;
      landing_head <= 4'd0;
      landing_valid <= 1'b0;
      landing_marker <= 1'b0;
      landing_next_capture <= 1'b0;
      landing_next_read <= 1'b0;
    end else begin
      if (delay_request_valid | decrease_trigger) begin
        armed <= 1'b0;
      end else if (capture) begin
        armed <= 1'b1;
      end
      if (capture) begin
        jump_address <= write_pointer + landing_offset;
        landing_head <= next_tail;
        landing_valid <= in_valid;
        landing_marker <= header_written;
      end
      landing_next_capture <= capture;
      landing_next_read <= decrease_trigger;
    end
  end

  // the landing word and the next are kept as they enter, because the jump leaves no read slot to fetch their pairs
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      landing_word <= 64'd0;
      landing_next_word <= 64'd0;
    end else begin
      if (capture) begin
        landing_word <= in_data;
      end
      if (landing_next_capture) begin
        landing_next_word <= in_data;
      end
    end
  end

  // filler
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      filling <= 1'b0;
      resume_address <= 10'd0;
      filler_valid <= 1'b0;
    end else begin
      if (increase_trigger) begin
        filling <= 1'b1;
        resume_address <= read_pointer;
        filler_valid <= (head_hit & head_marker) | line_valid;
      end else if (decrease_trigger | resume_hit) begin
        filling <= 1'b0;
      end else if (skip & resume_in_window) begin
        filling <= 1'b0;
      end
    end
  end

  // valid state and overflow
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      input_valid_last <= 1'b0;
      blank <= 1'b0;
      drain_address <= 10'd0;
      drain_valid <= 1'b0;
      drain_marker <= 1'b0;
      loss_after_landing <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      input_valid_last <= in_valid;
      queue_overflow <= event_lost;

      if (decrease_trigger) begin
        line_valid <= landing_valid;
      end else if (skip & skip_present & (skip_after_loss | ~drain_skipped)) begin
        line_valid <= skip_valid;
      end else if (skip & drain_skipped) begin
        line_valid <= drain_valid;
      end else if (normal_word & head_hit) begin
        line_valid <= head_valid;
      end else if (normal_word & drain_hit) begin
        line_valid <= drain_valid;
      end

      // a lost event holds output valid low until the last lost word leaves
      if (event_lost) begin
        blank <= 1'b1;
        drain_address <= write_pointer;
        drain_valid <= in_valid;
        drain_marker <= header_written;
      end else if (decrease_trigger & ~loss_after_landing) begin
        blank <= 1'b0;
      end else if (skip & drain_skipped) begin
        blank <= 1'b0;
      end else if (normal_word & drain_hit) begin
        blank <= 1'b0;
      end

      if (event_lost) begin
        loss_after_landing <= armed;
      end else if (capture) begin
        loss_after_landing <= 1'b0;
      end
    end
  end

  // pointers
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'h3FF;
    end else begin
      write_pointer <= write_pointer + 10'd1;
      read_pointer <= next_read_pointer;
    end
  end

  // memory enables and address, one access per bank in every cycle
  // no asynchronous clear at the macro inputs, so that a reset inside the macro's setup or hold window cannot
  // change them under a write, and the enables clear on the clock edge instead
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= 1'b1;
      sram_write <= ~write_pointer[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!write_pointer[0]) begin
      sram_address <= write_pointer[9:1];
      high_address <= write_pointer[9:1];
    end else begin
      sram_address <= next_read_pointer[9:1];
      high_address <= next_read_pointer[9:1];
      if (late_high & read_pointer[0]) begin
        high_address <= read_pointer[9:1];
      end
    end
  end

  // even word waits a cycle for its pair
  always_ff @(posedge clk_core) begin
    if (!write_pointer[0]) begin
      low_word <= in_data;
    end
  end

  sram_512x64 u_bank0 (
    .clk(clk_core),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(low_word),
    .read_data(bank0_read_data)
  );

  sram_512x64 u_bank1 (
    .clk(clk_core),
    .enable(sram_enable),
    .write(sram_write),
    .address(high_address),
    .write_data(in_data),
    .read_data(bank1_read_data)
  );

  // capture flops sit at DOUT with nothing between, because the read takes most of the cycle
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      captured_low <= 64'd0;
      captured_high <= 64'd0;
      held_high <= 64'd0;
    end else if (write_pointer[0]) begin
      captured_low <= bank0_read_data;
      captured_high <= bank1_read_data;
      held_high <= captured_high;
    end
  end

  // word information on its way to the output
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      info_first <= '0;
      info_second <= '0;
      info_out <= '0;
    end else begin
      info_first <= info_read;
      info_second <= info_first;
      info_out <= info_second;
    end
  end

  // output select
  always_comb begin
    case (info_out.source)
      SOURCE_FILLER: out_data = 64'd0;
      SOURCE_LANDING: out_data = landing_word;
      SOURCE_LANDING_NEXT: out_data = landing_next_word;
      default: begin
        // an odd word leaving in an even cycle belongs to the pair read before, now in the hold register,
        // unless bank 1 runs late
        if (!info_out.odd) begin
          out_data = captured_low;
        end else if (write_pointer[0] | info_out.late) begin
          out_data = captured_high;
        end else begin
          out_data = held_high;
        end
      end
    endcase
  end

  assign out_valid = info_out.valid;
  assign out_marker = info_out.marker;
  assign delay_applied = info_out.apply;
  assign delay_pending = pending | skip_applied | info_first.apply | info_second.apply;

endmodule

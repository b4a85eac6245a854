module carrier_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        frame_sync,
  input  logic        arm,
  input  logic [7:0]  start_depth,
  input  logic        request,
  input  logic        frame_start,
  input  logic        lane_rearm,
  input  logic        write_slot,
  input  logic        read_slot,
  output logic        write_now,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        read_now,
  output logic [5:0]  read_address,
  input  logic        read_return,
  input  logic [63:0] read_data,
  output logic [31:0] head_sample,
  output logic        head_ready,
  output logic [1:0]  state,
  output logic [7:0]  fill,
  output logic        underrun,
  output logic        overrun,
  output logic        rearm
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAITING = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;

  logic [1:0]       collect_count;
  logic [1:0]       collect_write;
  logic [1:0]       collect_read;
  logic [2:0][31:0] collect;
  logic [6:0]       word_count;
  logic [5:0]       write_pointer;
  logic [5:0]       read_pointer;
  logic             in_flight;
  logic             half_taken;
  logic [2:0]       head_count;
  logic [1:0]       head_write;
  logic [1:0]       head_read;
  logic [3:0][31:0] head;

  logic             active;
  logic             running;
  logic             line_empty;
  logic             bypass;
  logic [1:0]       remove_count;
  logic [1:0]       collect_kept;
  logic             full;
  logic             store;
  logic             lost_sample;
  logic             pop;
  logic             starved;
  logic             restart;
  logic             clear;
  logic             push_pair;
  logic             room_for_pair;
  logic             push_both;
  logic             word_done;
  logic [2:0]       push_count;
  logic [1:0]       collect_second;
  logic [31:0]      oldest;
  logic [31:0]      second;

  // status
  assign active = state[1];
  assign running = (state == RUNNING);
  assign line_empty = (word_count == 7'd0) && !in_flight;

  // slot decisions
  // while the memory holds nothing for this carrier, samples move from the collector straight into the head, so that
  // a start depth below a few samples is served without waiting for a write and a read slot
  assign bypass = active && line_empty && (head_count != 3'd4) && (collect_count != 2'd0);
  assign write_now = active && write_slot && collect_count[1] && !bypass;

  // a read starts while the head holds 3 or fewer, so that one request cannot leave it a round short. Where the pair
  // then finds room for one sample only, that sample lands and the word stays in the memory for its upper half.
  assign read_now = active && read_slot && (word_count != 7'd0) && !in_flight && (head_count != 3'd4);
  assign write_address = write_pointer;
  assign read_address = read_pointer;
  assign write_data = {second, oldest};

  // arrivals and requests
  assign remove_count = write_now ? 2'd2 : {1'b0, bypass};
  assign collect_kept = collect_count - remove_count;
  assign full = (fill == 8'd128) || (collect_kept == 2'd3);
  assign store = active && sample_valid && !full;
  assign lost_sample = active && sample_valid && full;
  assign pop = running && request && (head_count != 3'd0);
  assign starved = running && request && (head_count == 3'd0);
  assign restart = active && (starved || lost_sample || lane_rearm);
  assign clear = arm || restart;

  // write collector, three entries used in turn
  assign collect_second = (collect_read == 2'd2) ? 2'd0 : collect_read + 2'd1;
  assign oldest = collect[collect_read];
  assign second = collect[collect_second];

  for (genvar k = 0; k < 3; k++) begin : gen_collect
    logic        entry_clk;
    logic [31:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable((store && (collect_write == 2'(k))) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 32'd0;
      end else begin
        entry <= sample;
      end
    end

    assign collect[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_count <= 2'd0;
      collect_write <= 2'd0;
      collect_read <= 2'd0;
    end else if (clear) begin
      collect_count <= 2'd0;
      collect_write <= 2'd0;
      collect_read <= 2'd0;
    end else begin
      collect_count <= collect_kept + {1'b0, store};
      if (store) begin
        collect_write <= (collect_write == 2'd2) ? 2'd0 : collect_write + 2'd1;
      end
      if (write_now) begin
        collect_read <= (collect_second == 2'd2) ? 2'd0 : collect_second + 2'd1;
      end else if (bypass) begin
        collect_read <= collect_second;
      end
    end
  end

  // read head, four entries used in turn
  assign push_pair = read_return && in_flight;
  assign room_for_pair = (head_count - {2'd0, pop}) <= 3'd2;
  assign push_both = push_pair && !half_taken && room_for_pair;
  assign word_done = push_pair && (half_taken || room_for_pair);
  assign push_count = push_both ? 3'd2 : {2'd0, push_pair || bypass};
  assign head_sample = head[head_read];
  assign head_ready = running && (head_count != 3'd0);

  for (genvar k = 0; k < 4; k++) begin : gen_head
    logic        first;
    logic        next;
    logic        entry_clk;
    logic [31:0] entry_value;
    logic [31:0] entry;

    assign first = (head_write == 2'(k));
    assign next = (head_write + 2'd1 == 2'(k));
    assign entry_value = bypass ? oldest : ((first && !half_taken) ? read_data[31:0] : read_data[63:32]);

    clock_gate u_gate (
      .clk(clk),
      .enable(((push_pair || bypass) && first) || (push_both && next) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 32'd0;
      end else begin
        entry <= entry_value;
      end
    end

    assign head[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_count <= 3'd0;
      head_write <= 2'd0;
      head_read <= 2'd0;
    end else if (clear) begin
      head_count <= 3'd0;
      head_write <= 2'd0;
      head_read <= 2'd0;
    end else begin
      head_count <= head_count - {2'd0, pop} + push_count;
      head_write <= head_write + push_count[1:0];
      head_read <= head_read + {1'b0, pop};
    end
  end

  // counts and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      in_flight <= 1'b0;
      half_taken <= 1'b0;
      fill <= 8'd0;
    end else if (clear) begin
      word_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      in_flight <= 1'b0;
      half_taken <= 1'b0;
      fill <= 8'd0;
    end else begin
      word_count <= word_count + {6'd0, write_now} - {6'd0, word_done};
      write_pointer <= write_pointer + {5'd0, write_now};
      read_pointer <= read_pointer + {5'd0, word_done};
      in_flight <= read_now || (in_flight && !read_return);
      if (push_pair) begin
        half_taken <= !word_done;
      end
      fill <= fill + {7'd0, store} - {7'd0, pop};
    end
  end

  // carrier state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (clear) begin
      state <= WAITING;
    end else if ((state == WAITING) && frame_sync) begin
      state <= FILLING;
    end else if ((state == FILLING) && frame_start && (fill >= start_depth)) begin
      state <= RUNNING;
    end
  end

  // events for the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
      overrun <= 1'b0;
      rearm <= 1'b0;
    end else begin
      underrun <= starved;
      overrun <= lost_sample;
      rearm <= restart && !arm;
    end
  end

endmodule

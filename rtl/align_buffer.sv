module align_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       ul_valid,
  input  logic [7:0][31:0] ul_sample,
  input  logic             frame_sync,
  input  logic [7:0]       arm,
  input  logic [7:0][7:0]  start_depth,
  input  logic [7:0]       request,
  input  logic             frame_start,
  input  logic [7:0]       lane_rearm,
  output logic [7:0][31:0] head_sample,
  output logic [7:0]       head_ready,
  output logic [7:0][1:0]  carrier_state,
  output logic [7:0][7:0]  carrier_fill,
  output logic [7:0]       underrun,
  output logic [7:0]       overrun,
  output logic [7:0]       rearm
);

  logic [7:0]       ul_valid_q;
  logic [7:0][31:0] ul_sample_q;
  logic             frame_sync_q;
  logic [2:0]       phase;

  logic [7:0]       write_slot;
  logic [7:0]       read_slot;
  logic [7:0]       write_now;
  logic [7:0][5:0]  write_address;
  logic [7:0][63:0] write_data;
  logic [7:0]       read_now;
  logic [7:0][5:0]  read_address;
  logic [7:0]       read_return;
  logic [1:0][63:0] read_data;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ul_valid_q <= '0;
      ul_sample_q <= '0;
      frame_sync_q <= 1'b0;
    end else begin
      ul_valid_q <= ul_valid;
      ul_sample_q <= ul_sample;
      frame_sync_q <= frame_sync;
    end
  end

  // slot schedule
  // in every round of eight cycles, phase 2k is the write slot and phase 2k+1 the read slot of carrier k in each bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      write_slot[c] = (phase == {c[1:0], 1'b0});
      read_slot[c] = (phase == {c[1:0], 1'b1});
    end
  end

  // carriers
  for (genvar c = 0; c < 8; c++) begin : gen_carrier
    carrier_buffer u_carrier (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .sample_valid(ul_valid_q[c]),
      .sample(ul_sample_q[c]),
      .frame_sync(frame_sync_q),
      .arm(arm[c]),
      .start_depth(start_depth[c]),
      .request(request[c]),
      .frame_start(frame_start),
      .lane_rearm(lane_rearm[c]),
      .write_slot(write_slot[c]),
      .read_slot(read_slot[c]),
      .write_now(write_now[c]),
      .write_address(write_address[c]),
      .write_data(write_data[c]),
      .read_now(read_now[c]),
      .read_address(read_address[c]),
      .read_return(read_return[c]),
      .read_data(read_data[c / 4]),
      .head_sample(head_sample[c]),
      .head_ready(head_ready[c]),
      .state(carrier_state[c]),
      .fill(carrier_fill[c]),
      .underrun(underrun[c]),
      .overrun(overrun[c]),
      .rearm(rearm[c])
    );
  end

  // banks, carriers 0 to 3 in bank 0 and 4 to 7 in bank 1
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic [1:0]       slot;
    logic             take_write;
    logic             take_read;
    logic             memory_enable;
    logic             memory_write;
    logic [7:0]       memory_address;
    logic [63:0]      memory_data;
    logic [63:0]      memory_dout;
    logic [63:0]      dout_q;
    logic [2:0]       tag_valid;
    logic [2:0][1:0]  tag_carrier;

    assign slot = phase[2:1];
    assign take_write = write_now[4 * b + slot];
    assign take_read = read_now[4 * b + slot];

    // memory inputs come straight from registers with no asynchronous clear, so that a reset inside the macro's
    // setup or hold window cannot change them under a write, and the enables clear on the clock edge instead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
      end else begin
        memory_enable <= take_write || take_read;
        memory_write <= take_write;
      end
    end

    always_ff @(posedge clk) begin
      memory_address <= {slot, take_write ? write_address[4 * b + slot] : read_address[4 * b + slot]};
      if (take_write) begin
        memory_data <= write_data[4 * b + slot];
      end
    end

    sram_256x64 u_sram (
      .clk(clk),
      .enable(memory_enable),
      .write(memory_write),
      .address(memory_address),
      .write_data(memory_data),
      .read_data(memory_dout)
    );

    // the read takes most of a cycle, so dout is captured with no logic in front
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dout_q <= 64'd0;
      end else begin
        dout_q <= memory_dout;
      end
    end

    // read tags, aligned with the memory inputs, the access and the capture
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid <= 3'd0;
        tag_carrier <= '0;
      end else begin
        tag_valid <= {tag_valid[1:0], take_read};
        tag_carrier <= {tag_carrier[1:0], slot};
      end
    end

    assign read_data[b] = dout_q;

    for (genvar k = 0; k < 4; k++) begin : gen_return
      assign read_return[4 * b + k] = tag_valid[2] && (tag_carrier[2] == k);
    end
  end

endmodule

module insert_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][1:0]  lane_request,
  input  logic [3:0][5:0]  lane_carrier,
  input  logic [3:0]       lane_frame_start,
  input  logic [3:0]       lane_locked,
  input  logic [3:0]       lane_realigned,
  input  logic [3:0]       lane_header_in,
  input  logic [7:0][31:0] head_sample,
  input  logic [7:0]       head_ready,
  output logic [3:0][63:0] lane_sample,
  output logic [7:0]       carrier_request,
  output logic             frame_start,
  output logic [7:0]       lane_rearm,
  output logic [2:0]       conflicts
);

  logic [7:0]       request_q;
  logic [7:0][2:0]  carrier_q;
  logic [3:0]       frame_start_q;
  logic [3:0]       locked_q;
  logic [3:0]       locked_last;
  logic [3:0]       realigned_q;
  logic [3:0]       header_q;
  logic [2:0][3:0]  header_delay;

  logic [7:0][7:0]  hit;
  logic [7:0]       win;
  logic [7:0][31:0] answer;
  logic [7:0]       lost;
  logic [7:0]       lost_q;
  logic [2:0]       lost_total;
  logic [3:0][7:0]  lane_hits;
  logic [3:0]       lane_restart;
  logic [3:0][7:0]  requested_frame;
  logic [3:0][7:0]  requested_last;
  logic [7:0]       rearm_next;

  // lane pin registers, position 2L+P
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      carrier_q <= '0;
      frame_start_q <= '0;
      locked_q <= '0;
      locked_last <= '0;
      realigned_q <= '0;
      header_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        request_q[2 * l] <= lane_request[l][0];
        request_q[2 * l + 1] <= lane_request[l][1];
        carrier_q[2 * l] <= lane_carrier[l][2:0];
        carrier_q[2 * l + 1] <= lane_carrier[l][5:3];
      end
      frame_start_q <= lane_frame_start;
      locked_q <= lane_locked;
      locked_last <= locked_q;
      realigned_q <= lane_realigned;
      header_q <= lane_header_in;
    end
  end

  // lowest position wins each carrier
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 8; c++) begin
        hit[i][c] = request_q[i] && (carrier_q[i] == 3'(c));
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      win[i] = request_q[i];
      for (int j = 0; j < i; j++) begin
        if (request_q[j] && (carrier_q[j] == carrier_q[i])) begin
          win[i] = 1'b0;
        end
      end
      lost[i] = request_q[i] && !win[i];
      answer[i] = (win[i] && head_ready[carrier_q[i]]) ? head_sample[carrier_q[i]] : 32'd0;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      carrier_request[c] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        carrier_request[c] = carrier_request[c] || hit[i][c];
      end
    end
  end

  assign frame_start = |frame_start_q;

  // answers, on the lane pins two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sample <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane_sample[l] <= {answer[2 * l + 1], answer[2 * l]};
      end
    end
  end

  // conflict count, one stage to register the losers and one to add them up
  always_comb begin
    lost_total = 3'd0;
    for (int i = 0; i < 8; i++) begin
      lost_total = lost_total + {2'd0, lost_q[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= '0;
      conflicts <= 3'd0;
    end else begin
      lost_q <= lost;
      conflicts <= lost_total;
    end
  end

  // carriers requested by each lane in its current and last frame
  // a frame runs from one header that the lane receives to the next, whether or not ENABLE is set, so a disabled
  // lane's sets empty within two frames. The header is delayed until the request of its own look-ahead arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_delay <= '0;
    end else begin
      header_delay <= {header_delay[1:0], header_q};
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_hits[l] = hit[2 * l] | hit[2 * l + 1];
      lane_restart[l] = (locked_last[l] && !locked_q[l]) || realigned_q[l];
    end
  end

  always_comb begin
    rearm_next = '0;
    for (int l = 0; l < 4; l++) begin
      if (lane_restart[l]) begin
        rearm_next = rearm_next | requested_frame[l] | requested_last[l] | lane_hits[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_frame <= '0;
      requested_last <= '0;
      lane_rearm <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (lane_restart[l]) begin
          requested_frame[l] <= '0;
          requested_last[l] <= '0;
        end else if (header_delay[2][l]) begin
          requested_frame[l] <= lane_hits[l];
          requested_last[l] <= requested_frame[l];
        end else begin
          requested_frame[l] <= requested_frame[l] | lane_hits[l];
        end
      end
      lane_rearm <= rearm_next;
    end
  end

endmodule

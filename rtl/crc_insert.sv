module crc_insert
  import crc32_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [63:0] stage_data,
  input  logic        stage_valid,
  input  logic        stage_marker,
  input  logic [31:0] received_crc,

  output logic [63:0] line_data,
  output logic        line_valid,
  output logic        line_marker
);

  logic        stage_header;
  logic [31:0] contribution_q;
  logic        contribution_valid_q;
  logic        contribution_header_q;
  logic [31:0] crc_q;
  logic [31:0] crc_next;
  logic [31:0] header_crc;

  assign stage_header = stage_valid & stage_marker;

  // outgoing crc, word term first, then the state update
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      contribution_q <= '0;
      contribution_valid_q <= 1'b0;
      contribution_header_q <= 1'b0;
      crc_q <= CRC_INIT;
    end else begin
      contribution_q <= crc_contribution(stage_data);
      contribution_valid_q <= stage_valid & ~stage_header;
      contribution_header_q <= stage_header;
      crc_q <= crc_next;
    end
  end

  always_comb begin
    if (contribution_header_q) begin
      crc_next = CRC_INIT;
    end else if (contribution_valid_q) begin
      crc_next = crc_advance(crc_q) ^ contribution_q;
    end else begin
      crc_next = crc_q;
    end
  end

  // both crc states are raw, so the final inversions cancel and an unchanged frame keeps its crc
  assign header_crc = stage_data[63:32] ^ received_crc ^ crc_next;

  // crc insert register
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_marker <= 1'b0;
    end else begin
      line_valid <= stage_valid;
      line_marker <= stage_marker;
    end
  end

  // data goes straight to the pins of delay-line bank 1, so it has no reset
  always_ff @(posedge clk_core) begin
    line_data <= stage_header ? {header_crc, stage_data[31:0]} : stage_data;
  end

endmodule

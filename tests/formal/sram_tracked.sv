// the slot map macro with one cell kept, at an address that the proof leaves free, and the bist port left out
module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  // driven by the proof top
  logic [7:0]  tracked_address;
  logic [15:0] first_content;
  logic [15:0] other_content;

  logic        started;
  logic [15:0] tracked_value;
  logic [15:0] tracked_now;
  logic [15:0] stored;
  logic [15:0] data_out;
  logic        data_read;
  logic        data_tracked;

  // the tracked value holds first_content until the first edge, so its power-up value is free
  assign tracked_now = started ? tracked_value : first_content;
  assign stored = (A_ADDR == tracked_address) ? tracked_now : other_content;

  // data_read marks an output that the last edge read, data_tracked one read from the tracked cell
  always_ff @(posedge A_CLK) begin
    started <= 1'b1;
    tracked_value <= tracked_now;
    data_read <= 1'b0;
    data_tracked <= 1'b0;
    if (A_MEN && A_WEN) begin
      if (A_ADDR == tracked_address) begin
        tracked_value <= (tracked_now & ~A_BM) | (A_DIN & A_BM);
      end
      if (A_REN) begin
        data_out <= (stored & ~A_BM) | (A_DIN & A_BM);
        data_read <= 1'b1;
        data_tracked <= (A_ADDR == tracked_address) || (A_BM == '1);
      end
    end else if (A_MEN && A_REN) begin
      data_out <= stored;
      data_read <= 1'b1;
      data_tracked <= (A_ADDR == tracked_address);
    end
  end

  assign A_DOUT = data_out;

endmodule

// ----------------------------------------------------------------------------
// frame_buffer.v: fill and hold copies of two sectors
// ----------------------------------------------------------------------------

module frame_buffer #(
  parameter integer FIRST_WORD = 0
) (
  input  wire         clk,
  input  wire         scan_en,
  // SECTOR_MASK bits of sector A (bit 0) and sector B (bit 1)
  input  wire [1:0]   sector_mask,
  // Quality bit 0 is not stored, and each copy uses only its own words.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   word_valid,
  input  wire [219:0] lane_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]   fill_row,
  output reg  [419:0] hold_data
);

  // --------------------------------------------------------------------------
  // Segment packing
  // --------------------------------------------------------------------------

  // Stored segment: {valid, quality high, phi[10:0], slope[7:0]}
  function [209:0] pack_lane;
    input [219:0] lane;
    integer n;
    begin
      for (n = 0; n < 10; n = n + 1) begin
        pack_lane[21*n +: 21] = {lane[22*n+21], lane[22*n+20], lane[22*n +: 19]};
      end
    end
  endfunction

  wire [209:0] lane_packed;

  assign lane_packed = pack_lane(lane_data);

  // A masked sector's segments are stored as not valid, so the frame sees the
  // mask as it was when the frame entered the hold copy.
  function [209:0] mask_sector;
    input [209:0] sector;
    input         masked;
    integer n;
    begin
      mask_sector = sector;
      for (n = 0; n < 10; n = n + 1) begin
        mask_sector[21*n+20] = sector[21*n+20] & ~masked;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fill copy
  // --------------------------------------------------------------------------

  wire         clk_fill_a;
  reg  [209:0] fill_a;
  wire [209:0] word_b;

  clock_gate u_gate_fill_a (
    .clk         (clk),
    .enable      (word_valid[FIRST_WORD]),
    .test_enable (scan_en),
    .gated_clk   (clk_fill_a)
  );

  always @(posedge clk_fill_a) begin
    fill_a <= lane_packed;
  end

  generate
    if (FIRST_WORD == 0) begin : gen_fill_b
      wire         clk_fill_b;
      reg  [209:0] fill_b;

      clock_gate u_gate_fill_b (
        .clk         (clk),
        .enable      (word_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_fill_b)
      );

      always @(posedge clk_fill_b) begin
        fill_b <= lane_packed;
      end

      assign word_b = fill_b;
    end else begin : gen_direct_b
      // Sector B is word 3 and comes straight from the input registers.
      assign word_b = lane_packed;
    end
  endgenerate

  // Seed 0 row of sector A, read before the hold copy loads
  assign fill_row = fill_a[18:10];

  // --------------------------------------------------------------------------
  // Hold copy
  // --------------------------------------------------------------------------

  wire clk_hold;

  clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (word_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  always @(posedge clk_hold) begin
    hold_data <= {mask_sector(word_b, sector_mask[1]), mask_sector(fill_a, sector_mask[0])};
  end

endmodule

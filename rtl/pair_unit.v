// ----------------------------------------------------------------------------
// pair_unit.v: one seed against one outer candidate
// ----------------------------------------------------------------------------

module pair_unit #(
  parameter integer SIDE = 1
) (
  input  wire        clk_is,
  input  wire        clk_pm,
  input  wire        clk_ws,
  input  wire        clk_wn,
  input  wire        sel_b,
  input  wire [20:0] cand_a,
  input  wire [20:0] cand_b,
  input  wire [10:0] seed_phi,
  input  wire        seed_valid,
  input  wire        seed_high,
  input  wire [8:0]  seed_lo,
  input  wire [8:0]  seed_hi,
  input  wire        ratio_18,
  input  wire        ratio_20,
  input  wire [7:0]  band_lo_bias,
  input  wire [8:0]  band_hi_bias,
  input  wire [63:0] window,
  output reg  [19:0] result
);

  // Left candidates lie one sector below the seed, right ones one above.
  localparam [12:0] PHI_OFFSET = (SIDE == 0) ? 13'h0800 :
                                 (SIDE == 2) ? 13'h1800 :
                                               13'h0000;

  // --------------------------------------------------------------------------
  // IS: phi difference and candidate fields
  // --------------------------------------------------------------------------

  wire [20:0] cand;
  wire [12:0] dphi_next;

  assign cand      = sel_b ? cand_b : cand_a;
  assign dphi_next = {2'b00, seed_phi} - {2'b00, cand[18:8]} + PHI_OFFSET;

  reg [12:0] dphi_is;
  reg [7:0]  slope_is;
  reg        valid_is;
  reg        high_is;

  always @(posedge clk_is) begin
    dphi_is  <= dphi_next;
    slope_is <= cand[7:0];
    valid_is <= cand[20];
    high_is  <= cand[19];
  end

  // --------------------------------------------------------------------------
  // PM: slope match
  // --------------------------------------------------------------------------

  // Outer band limits, as for the seed: slope + floor((4 r slope + bias) / 32)
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] lo_sum;
  wire [11:0] hi_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [11:0] slope_term;
  wire [8:0]  out_lo;
  wire [8:0]  out_hi;

  assign slope_term = ratio_20 ? {slope_is[7], slope_is, 3'b000} :
                      ratio_18 ? {{2{slope_is[7]}}, slope_is, 2'b00} :
                                 12'd0;
  assign lo_sum     = slope_term + {{4{band_lo_bias[7]}}, band_lo_bias};
  assign hi_sum     = slope_term + {{3{band_hi_bias[8]}}, band_hi_bias};
  assign out_lo     = {slope_is[7], slope_is} + {{2{lo_sum[11]}}, lo_sum[11:5]};
  assign out_hi     = {slope_is[7], slope_is} + {{2{hi_sum[11]}}, hi_sum[11:5]};

  wire [12:0] out_lo_wide;
  wire [12:0] out_hi_wide;
  wire [12:0] seed_lo_wide;
  wire [12:0] seed_hi_wide;
  wire        in_band;
  wire        match;

  assign out_lo_wide  = {{4{out_lo[8]}}, out_lo};
  assign out_hi_wide  = {{4{out_hi[8]}}, out_hi};
  assign seed_lo_wide = {{4{seed_lo[8]}}, seed_lo};
  assign seed_hi_wide = {{4{seed_hi[8]}}, seed_hi};
  assign in_band      = ($signed(dphi_is) >= $signed(out_lo_wide)) &
                        ($signed(dphi_is) <= $signed(out_hi_wide)) &
                        ($signed(dphi_is) >= $signed(seed_lo_wide)) &
                        ($signed(dphi_is) <= $signed(seed_hi_wide));
  assign match        = seed_valid & valid_is & in_band;

  reg        match_pm;
  reg [1:0]  class_pm;
  reg [12:0] dphi_pm;

  always @(posedge clk_pm) begin
    match_pm <= match;
    class_pm <= {~seed_high & ~high_is, seed_high ^ high_is};
    dphi_pm  <= dphi_is;
  end

  // --------------------------------------------------------------------------
  // WS: wait for the window row
  // --------------------------------------------------------------------------

  reg        match_ws;
  reg [1:0]  class_ws;
  reg [12:0] dphi_ws;

  always @(posedge clk_ws) begin
    match_ws <= match_pm;
    class_ws <= class_pm;
    dphi_ws  <= dphi_pm;
  end

  // --------------------------------------------------------------------------
  // WN: window compares and rank key
  // --------------------------------------------------------------------------

  wire [3:0]  pass;
  wire [11:0] magnitude;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_window
      wire [12:0] lower;
      wire [12:0] upper;

      assign lower   = {{5{window[16*t+7]}}, window[16*t +: 8]};
      assign upper   = {{5{window[16*t+15]}}, window[16*t+8 +: 8]};
      assign pass[t] = ($signed(dphi_ws) >= $signed(lower)) &
                       ($signed(dphi_ws) <= $signed(upper));
    end
  endgenerate

  // dphi never reaches -4096, so twelve bits hold the magnitude.
  assign magnitude = dphi_ws[12] ? 12'd0 - dphi_ws[11:0] : dphi_ws[11:0];

  // {valid, class[1:0], |dphi|[11:0], sign, pass[3:0]}
  always @(posedge clk_wn) begin
    result <= {match_ws, class_ws, magnitude, dphi_ws[12], pass};
  end

endmodule

// ----------------------------------------------------------------------------
// pair_engine.v: seed pairing for two neighbouring sectors
// ----------------------------------------------------------------------------

module pair_engine #(
  parameter integer CANDIDATES = 24
) (
  input  wire                                          clk,
  input  wire                                          rst_n,
  input  wire                                          scan_en,
  input  wire                                          frame_done,
  input  wire [1:0]                                    ratio,
  input  wire [1:0]                                    tol,
  input  wire [8:0]                                    fill_row,
  input  wire [419:0]                                  hold_data,
  input  wire [21*((CANDIDATES-8)/2)-1:0]              ring_from_prev,
  input  wire [21*(CANDIDATES-8-(CANDIDATES-8)/2)-1:0] ring_from_next,
  output wire [21*(CANDIDATES-8-(CANDIDATES-8)/2)-1:0] ring_to_prev,
  output wire [21*((CANDIDATES-8)/2)-1:0]              ring_to_next,
  output wire [1:0]                                    eng_rd,
  output wire [17:0]                                   eng_row,
  input  wire [127:0]                                  cap_data,
  output wire [63:0]                                   sectors
);

  localparam integer LEFT_COUNT  = (CANDIDATES - 8) / 2;
  localparam integer RIGHT_COUNT = CANDIDATES - 8 - LEFT_COUNT;

  // --------------------------------------------------------------------------
  // Hold copy fields
  // --------------------------------------------------------------------------

  // Segment: {valid, quality high, phi[10:0], slope[7:0]}
  wire [20:0]  seed_a0;
  wire [20:0]  seed_a1;
  wire [20:0]  seed_b0;
  wire [20:0]  seed_b1;
  wire [167:0] outer_a;
  wire [167:0] outer_b;

  assign seed_a0 = hold_data[20:0];
  assign seed_a1 = hold_data[41:21];
  assign outer_a = hold_data[209:42];
  assign seed_b0 = hold_data[230:210];
  assign seed_b1 = hold_data[251:231];
  assign outer_b = hold_data[419:252];

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  // slot is one-hot on the slot whose IS inputs are presented. stage_valid
  // and stage_slot follow it through IS, PM, WS, WN, R1, R2 and R3.
  reg  [3:0]  slot;
  reg  [6:0]  stage_valid;
  reg  [13:0] stage_slot;
  wire        slot_active;
  wire [1:0]  slot_index;

  assign slot_active = |slot;
  assign slot_index  = {slot[2] | slot[3], slot[1] | slot[3]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= 4'd0;
      stage_valid <= 7'd0;
      stage_slot  <= 14'd0;
    end else begin
      slot        <= {slot[2:0], frame_done};
      stage_valid <= {stage_valid[5:0], slot_active};
      stage_slot  <= {stage_slot[11:0], slot_index};
    end
  end

  wire       summary_valid;
  wire [1:0] summary_slot;

  assign summary_valid = stage_valid[6];
  assign summary_slot  = stage_slot[13:12];

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------

  wire clk_is;
  wire clk_pm;
  wire clk_ws;
  wire clk_wn;
  wire clk_r1;
  wire clk_r2;
  wire clk_r3;
  wire clk_first;
  wire clk_sector_a;
  wire clk_sector_b;

  clock_gate u_gate_is (
    .clk         (clk),
    .enable      (slot_active),
    .test_enable (scan_en),
    .gated_clk   (clk_is)
  );

  clock_gate u_gate_pm (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_pm)
  );

  clock_gate u_gate_ws (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_ws)
  );

  clock_gate u_gate_wn (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_wn)
  );

  clock_gate u_gate_r1 (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_r1)
  );

  clock_gate u_gate_r2 (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_r2)
  );

  clock_gate u_gate_r3 (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_r3)
  );

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (summary_valid & ~summary_slot[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_first)
  );

  clock_gate u_gate_sector_a (
    .clk         (clk),
    .enable      (summary_valid & (summary_slot == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (clk_sector_a)
  );

  clock_gate u_gate_sector_b (
    .clk         (clk),
    .enable      (summary_valid & (summary_slot == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (clk_sector_b)
  );

  // --------------------------------------------------------------------------
  // Frame configuration
  // --------------------------------------------------------------------------

  reg [1:0] frame_ratio;
  reg [1:0] frame_tol;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ratio <= 2'd0;
      frame_tol   <= 2'd0;
    end else if (frame_done) begin
      frame_ratio <= ratio;
      frame_tol   <= tol;
    end
  end

  // D (2 tol + 1), with D = 16, 18 or 20
  wire       ratio_18;
  wire       ratio_20;
  wire [2:0] band_width;
  wire [7:0] band_product;
  wire [7:0] band_lo_bias;
  wire [8:0] band_hi_bias;

  assign ratio_18     = ~frame_ratio[1] & frame_ratio[0];
  assign ratio_20     = frame_ratio[1];
  assign band_width   = {frame_tol, 1'b1};
  assign band_product = {1'b0, band_width, 4'b0000} +
                        (ratio_18 ? {4'b0000, band_width, 1'b0} : 8'd0) +
                        (ratio_20 ? {3'b000, band_width, 2'b00} : 8'd0);
  assign band_lo_bias = 8'd31 - band_product;
  assign band_hi_bias = {1'b0, band_product} - 9'd1;

  // --------------------------------------------------------------------------
  // Seed select and seed band
  // --------------------------------------------------------------------------

  wire [20:0] seed;

  assign seed = ({21{slot[0]}} & seed_a0) |
                ({21{slot[1]}} & seed_a1) |
                ({21{slot[2]}} & seed_b0) |
                ({21{slot[3]}} & seed_b1);

  // With D = 16 + 2r, the band D (2s - 2tol - 1) <= 32 dphi < D (2s + 2tol + 1)
  // is lo <= dphi <= hi, where lo = s + floor((4rs + 31 - D (2tol + 1)) / 32)
  // and hi = s + floor((4rs + D (2tol + 1) - 1) / 32).
  // Bits 4:0 of the sums only carry into the limits.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] seed_lo_sum;
  wire [11:0] seed_hi_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  seed_slope;
  wire [11:0] seed_term;
  wire [8:0]  seed_lo;
  wire [8:0]  seed_hi;

  assign seed_slope  = seed[7:0];
  assign seed_term   = ratio_20 ? {seed_slope[7], seed_slope, 3'b000} :
                       ratio_18 ? {{2{seed_slope[7]}}, seed_slope, 2'b00} :
                                  12'd0;
  assign seed_lo_sum = seed_term + {{4{band_lo_bias[7]}}, band_lo_bias};
  assign seed_hi_sum = seed_term + {{3{band_hi_bias[8]}}, band_hi_bias};
  assign seed_lo     = {seed_slope[7], seed_slope} + {{2{seed_lo_sum[11]}}, seed_lo_sum[11:5]};
  assign seed_hi     = {seed_slope[7], seed_slope} + {{2{seed_hi_sum[11]}}, seed_hi_sum[11:5]};

  // The configuration is registered with the slot, because the frame
  // registers take the next frame while slot 3 is still in PM.
  reg [8:0]  seed_lo_is;
  reg [8:0]  seed_hi_is;
  reg        seed_valid_is;
  reg        seed_high_is;
  reg [10:0] seed_phi_is;
  reg        ratio_18_is;
  reg        ratio_20_is;
  reg [7:0]  band_lo_bias_is;
  reg [8:0]  band_hi_bias_is;

  always @(posedge clk_is) begin
    seed_lo_is      <= seed_lo;
    seed_hi_is      <= seed_hi;
    seed_valid_is   <= seed[20];
    seed_high_is    <= seed[19];
    seed_phi_is     <= seed[18:8];
    ratio_18_is     <= ratio_18;
    ratio_20_is     <= ratio_20;
    band_lo_bias_is <= band_lo_bias;
    band_hi_bias_is <= band_hi_bias;
  end

  // --------------------------------------------------------------------------
  // Bank requests
  // --------------------------------------------------------------------------

  // The slot 0 row is requested while the hold copy is still loading, so its
  // address comes from the fill copy.
  assign eng_rd[0]     = frame_done | slot[0];
  assign eng_rd[1]     = slot[1] | slot[2];
  assign eng_row[8:0]  = frame_done ? fill_row : seed_a1[18:10];
  assign eng_row[17:9] = slot[1] ? seed_b0[18:10] : seed_b1[18:10];

  // --------------------------------------------------------------------------
  // Candidate lists
  // --------------------------------------------------------------------------

  // Entry of a left list: the valid outer segment with exactly rank valid
  // segments above it.
  function [20:0] upper_entry;
    input [167:0] outer;
    input integer rank;
    integer n;
    integer m;
    integer above;
    begin
      upper_entry = 21'd0;
      for (n = 0; n < 8; n = n + 1) begin
        above = 0;
        for (m = n + 1; m < 8; m = m + 1) begin
          above = above + outer[21*m+20];
        end
        if (outer[21*n+20] && above == rank) begin
          upper_entry = upper_entry | outer[21*n +: 21];
        end
      end
    end
  endfunction

  // Entry of a right list: the valid outer segment with exactly rank valid
  // segments below it.
  function [20:0] lower_entry;
    input [167:0] outer;
    input integer rank;
    integer n;
    integer m;
    integer below;
    begin
      lower_entry = 21'd0;
      for (n = 0; n < 8; n = n + 1) begin
        below = 0;
        for (m = 0; m < n; m = m + 1) begin
          below = below + outer[21*m+20];
        end
        if (outer[21*n+20] && below == rank) begin
          lower_entry = lower_entry | outer[21*n +: 21];
        end
      end
    end
  endfunction

  // A left list fills from its last entry down, so its invalid fillers come
  // first instead of last. Valid entries keep their slot order and invalid
  // candidates never match, so the ranking is unchanged. For the same reason
  // a list of all eight takes the raw slots.
  wire [21*LEFT_COUNT-1:0]  left_a;
  wire [21*RIGHT_COUNT-1:0] right_b;

  genvar k;
  generate
    if (LEFT_COUNT == 8) begin : gen_left_raw
      assign left_a       = outer_a;
      assign ring_to_next = outer_b;
    end else begin : gen_left_lists
      for (k = 0; k < LEFT_COUNT; k = k + 1) begin : gen_entry
        assign left_a[21*k +: 21]       = upper_entry(outer_a, LEFT_COUNT - 1 - k);
        assign ring_to_next[21*k +: 21] = upper_entry(outer_b, LEFT_COUNT - 1 - k);
      end
    end

    if (RIGHT_COUNT == 8) begin : gen_right_raw
      assign right_b      = outer_b;
      assign ring_to_prev = outer_a;
    end else begin : gen_right_lists
      for (k = 0; k < RIGHT_COUNT; k = k + 1) begin : gen_entry
        assign right_b[21*k +: 21]      = lower_entry(outer_b, k);
        assign ring_to_prev[21*k +: 21] = lower_entry(outer_a, k);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // WS: bank select
  // --------------------------------------------------------------------------

  reg [63:0] window_ws;

  always @(posedge clk_ws) begin
    window_ws <= stage_slot[3] ? cap_data[127:64] : cap_data[63:0];
  end

  // --------------------------------------------------------------------------
  // Pair units
  // --------------------------------------------------------------------------

  // Slots 0 and 1 pair sector A seeds with sector 2e-1, A and B; slots 2
  // and 3 pair sector B seeds with A, B and sector 2e+2.
  wire                     sel_b;
  wire [20*CANDIDATES-1:0] pair_results;

  assign sel_b = slot[2] | slot[3];

  generate
    for (k = 0; k < CANDIDATES; k = k + 1) begin : gen_pair
      wire [20:0] cand_a;
      wire [20:0] cand_b;

      if (k < LEFT_COUNT) begin : gen_left
        assign cand_a = ring_from_prev[21*k +: 21];
        assign cand_b = left_a[21*k +: 21];
      end else if (k < LEFT_COUNT + 8) begin : gen_own
        assign cand_a = outer_a[21*(k-LEFT_COUNT) +: 21];
        assign cand_b = outer_b[21*(k-LEFT_COUNT) +: 21];
      end else begin : gen_right
        assign cand_a = right_b[21*(k-LEFT_COUNT-8) +: 21];
        assign cand_b = ring_from_next[21*(k-LEFT_COUNT-8) +: 21];
      end

      pair_unit #(
        .SIDE ((k < LEFT_COUNT) ? 0 : (k < LEFT_COUNT + 8) ? 1 : 2)
      ) u_pair_unit (
        .clk_is       (clk_is),
        .clk_pm       (clk_pm),
        .clk_ws       (clk_ws),
        .clk_wn       (clk_wn),
        .sel_b        (sel_b),
        .cand_a       (cand_a),
        .cand_b       (cand_b),
        .seed_phi     (seed[18:8]),
        .seed_valid   (seed_valid_is),
        .seed_high    (seed_high_is),
        .seed_lo      (seed_lo_is),
        .seed_hi      (seed_hi_is),
        .ratio_18     (ratio_18_is),
        .ratio_20     (ratio_20_is),
        .band_lo_bias (band_lo_bias_is),
        .band_hi_bias (band_hi_bias_is),
        .window       (window_ws),
        .result       (pair_results[20*k +: 20])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Seed phi pipeline
  // --------------------------------------------------------------------------

  reg [10:0] seed_phi_pm;
  reg [10:0] seed_phi_ws;
  reg [10:0] seed_phi_wn;
  reg [10:0] seed_phi_r1;
  reg [10:0] seed_phi_r2;
  reg [10:0] seed_phi_r3;

  always @(posedge clk_pm) seed_phi_pm <= seed_phi_is;
  always @(posedge clk_ws) seed_phi_ws <= seed_phi_pm;
  always @(posedge clk_wn) seed_phi_wn <= seed_phi_ws;
  always @(posedge clk_r1) seed_phi_r1 <= seed_phi_wn;
  always @(posedge clk_r2) seed_phi_r2 <= seed_phi_r1;
  always @(posedge clk_r3) seed_phi_r3 <= seed_phi_r2;

  // --------------------------------------------------------------------------
  // R1 to R3: ranking
  // --------------------------------------------------------------------------

  wire [19:0] seed_best;

  seed_ranker #(
    .CANDIDATES (CANDIDATES)
  ) u_seed_ranker (
    .clk_r1  (clk_r1),
    .clk_r2  (clk_r2),
    .clk_r3  (clk_r3),
    .results (pair_results),
    .best    (seed_best)
  );

  // --------------------------------------------------------------------------
  // SC: seed track
  // --------------------------------------------------------------------------

  wire        best_valid;
  wire [1:0]  best_class;
  wire [11:0] best_magnitude;
  wire        best_sign;
  wire [3:0]  best_pass;

  assign best_valid     = seed_best[19];
  assign best_class     = seed_best[18:17];
  assign best_magnitude = seed_best[16:5];
  assign best_sign      = seed_best[4];
  assign best_pass      = seed_best[3:0];

  // phi = 2 phi_seed - dphi, saturated to 0..4095
  wire [13:0] phi_sum;
  wire [11:0] best_phi;
  wire [8:0]  best_bend;

  assign phi_sum   = best_sign ? {2'b00, seed_phi_r3, 1'b0} + {2'b00, best_magnitude} :
                                 {2'b00, seed_phi_r3, 1'b0} - {2'b00, best_magnitude};
  assign best_phi  = phi_sum[13] ? 12'd0 :
                     phi_sum[12] ? 12'hfff :
                                   phi_sum[11:0];

  // bend = dphi, saturated to -256..255
  assign best_bend = best_sign ? ((best_magnitude > 12'd256) ? 9'h100 : 9'd0 - best_magnitude[8:0]) :
                                 ((best_magnitude > 12'd255) ? 9'h0ff : best_magnitude[8:0]);

  // --------------------------------------------------------------------------
  // SC: sector summary
  // --------------------------------------------------------------------------

  // Seed 0 of the sector waits here for seed 1.
  reg        first_valid;
  reg [1:0]  first_class;
  reg [11:0] first_magnitude;
  reg [3:0]  first_pass;
  reg [11:0] first_phi;
  reg [8:0]  first_bend;

  always @(posedge clk_first) begin
    first_valid     <= best_valid;
    first_class     <= best_class;
    first_magnitude <= best_magnitude;
    first_pass      <= best_pass;
    first_phi       <= best_phi;
    first_bend      <= best_bend;
  end

  // Seed 1 must be strictly better to win.
  wire        second_wins;
  wire        any_valid;
  wire [3:0]  first_counted;
  wire [3:0]  second_counted;
  wire [7:0]  counts;
  wire [2:0]  code;
  wire [11:0] track_phi;
  wire [8:0]  track_bend;

  assign second_wins    = {~best_valid, best_class, best_magnitude} <
                          {~first_valid, first_class, first_magnitude};
  assign any_valid      = first_valid | best_valid;
  assign first_counted  = {4{first_valid}} & first_pass;
  assign second_counted = {4{best_valid}} & best_pass;

  genvar t;
  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_count
      assign counts[2*t +: 2] = {first_counted[t] & second_counted[t],
                                 first_counted[t] ^ second_counted[t]};
    end
  endgenerate

  assign code       = ~any_valid  ? 3'd7 :
                      second_wins ? {1'b0, best_class} :
                                    {1'b0, first_class};
  assign track_phi  = ~any_valid  ? 12'd0 :
                      second_wins ? best_phi :
                                    first_phi;
  assign track_bend = ~any_valid  ? 9'd0 :
                      second_wins ? best_bend :
                                    first_bend;

  // {count3, count2, count1, count0, code, phi, bend}
  reg [31:0] sector_a;
  reg [31:0] sector_b;

  always @(posedge clk_sector_a) begin
    sector_a <= {counts, code, track_phi, track_bend};
  end

  always @(posedge clk_sector_b) begin
    sector_b <= {counts, code, track_phi, track_bend};
  end

  assign sectors = {sector_b, sector_a};

endmodule

// ----------------------------------------------------------------------------
// track_output.v: sector result capture and output serializer
// ----------------------------------------------------------------------------

module track_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         frame_done,
  input  wire [383:0] sectors,
  output reg          trk_valid,
  output reg          trk_first,
  output reg  [95:0]  trk_data
);

  // frame_done is sampled at edge 2 into frame_delay[0], so frame_delay[11]
  // is high in the cycle before edge 14 and frame_delay[12..14] mark the
  // cycles before edges 15 to 17.
  reg  [14:0]  frame_delay;
  reg  [287:0] result_hold;
  wire         capture;
  wire         word_next;
  wire         data_enable;
  wire         hold_clk;
  wire         data_clk;

  // Frame delay line
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= 15'd0;
    end else begin
      frame_delay <= {frame_delay[13:0], frame_done};
    end
  end

  assign capture = frame_delay[11];
  assign word_next = |frame_delay[14:11];

  // Result hold for words 1 to 3
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    result_hold <= sectors[383:96];
  end

  // Output registers
  // The data clock also runs for one cycle after the last word, so that
  // trk_data returns to zero together with trk_valid.
  assign data_enable = word_next | trk_valid;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= 96'd0;
    end else if (capture) begin
      trk_data <= sectors[95:0];
    end else if (frame_delay[12]) begin
      trk_data <= result_hold[95:0];
    end else if (frame_delay[13]) begin
      trk_data <= result_hold[191:96];
    end else if (frame_delay[14]) begin
      trk_data <= result_hold[287:192];
    end else begin
      trk_data <= 96'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      trk_first <= 1'b0;
    end else begin
      trk_valid <= word_next;
      trk_first <= capture;
    end
  end

endmodule

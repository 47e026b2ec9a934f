// ----------------------------------------------------------------------------
// sync_2ff.v: two-flop synchronizer for single-bit levels
// ----------------------------------------------------------------------------

module sync_2ff (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  // The flow finds the first stage by the name stage_1, so keep both names.
  (* keep = "true" *) reg stage_1;
  (* keep = "true" *) reg stage_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= d;
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule

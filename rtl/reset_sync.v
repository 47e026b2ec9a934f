// ----------------------------------------------------------------------------
// reset_sync.v: core reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // The pin reset enters as data, with no reset pin on either flop, so that
  // assertion and release both follow clk. Registers fed from these flops
  // then never change between clock edges when the pin falls, which keeps
  // the table macro inputs out of their hold window.
  (* keep = "true" *) reg stage_1;
  (* keep = "true" *) reg stage_2;

  always @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
  end

  // Scan bypass
  assign rst_out_n = test_mode ? rst_in_n : stage_2;

endmodule

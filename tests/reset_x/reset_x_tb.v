// ----------------------------------------------------------------------------
// reset_x_tb.v: control outputs known after each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD   = 7.861;
  localparam real FABRIC_PERIOD = 20.0;

  reg          clk_core;
  reg          hclk;
  reg          rst_core_n;
  reg          hresetn;

  wire         trk_valid;
  wire         trk_first;
  wire [95:0]  trk_data;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire [15:0]  scan_out;

  drizzly_ptd dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .seg_frame  (1'b0),
    .seg_data   (660'b0),
    .trk_valid  (trk_valid),
    .trk_first  (trk_first),
    .trk_data   (trk_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (17'b0),
    .htrans     (2'b0),
    .hwrite     (1'b0),
    .hsize      (3'b0),
    .hwdata     (32'b0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'b0),
    .scan_out   (scan_out)
  );

  initial clk_core = 1'b0;
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial hclk = 1'b0;
  always #(FABRIC_PERIOD / 2) hclk = ~hclk;

  // Checks
  // Outputs are read at every falling clock edge once their reset has
  // acted. The core check starts at the falling edge right after the second
  // rising edge that sees rst_core_n low.
  reg     core_armed;
  reg     fabric_armed;
  integer core_checks;
  integer fabric_checks;
  integer errors;

  task report_x(input [8*12-1:0] name, input integer bits);
    begin
      if (errors < 10)
        $display("X on %0s at %0t (%0d bits)", name, $realtime, bits);
      errors = errors + 1;
    end
  endtask

  function integer x_bits(input [95:0] value);
    integer bit_index;
    begin
      x_bits = 0;
      for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          x_bits = x_bits + 1;
    end
  endfunction

  always @(negedge clk_core or negedge hclk) begin
    if (core_armed) begin
      core_checks = core_checks + 1;
      if (x_bits(trk_valid) != 0)
        report_x("trk_valid", 1);
      if (x_bits(trk_first) != 0)
        report_x("trk_first", 1);
      if (trk_valid === 1'b0 && x_bits(trk_data) != 0)
        report_x("trk_data", x_bits(trk_data));
    end
    if (fabric_armed) begin
      fabric_checks = fabric_checks + 1;
      if (x_bits(hreadyout) != 0)
        report_x("hreadyout", 1);
      if (x_bits(hresp) != 0)
        report_x("hresp", 1);
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    core_armed    = 1'b0;
    fabric_armed  = 1'b0;
    core_checks   = 0;
    fabric_checks = 0;
    errors        = 0;
    rst_core_n    = 1'b1;
    hresetn       = 1'b1;
    repeat (3) @(negedge clk_core);

    // Core reset alone
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    core_armed = 1'b1;
    $display("RESET core acted at %0t", $realtime);
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (24) @(negedge clk_core);

    // AHB reset alone
    @(negedge hclk);
    hresetn = 1'b0;
    #1;
    fabric_armed = 1'b1;
    $display("RESET ahb acted at %0t", $realtime);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (24) @(negedge hclk);

    $display("RESET checks: %0d core, %0d ahb, %0d with X", core_checks, fabric_checks, errors);
    if (errors == 0)
      $display("RESET PASS");
    else
      $error("RESET FAIL %0d checks found X", errors);
    $finish;
  end

endmodule

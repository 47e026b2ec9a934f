// ----------------------------------------------------------------------------
// scan_shift_tb.v: shift test of the stitched scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS       = 16;
  localparam integer PATTERN_BITS = 64;
  localparam real    SHIFT_PERIOD = 40.0;

  // Chain lengths from the stitch report
  integer chain_length [0:CHAINS-1];
  `include "scan_lengths.vh"

  reg          clk;
  reg          rst_core_n;
  reg          hresetn;
  reg          scan_en;
  reg          test_mode;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;

  wire         trk_valid;
  wire         trk_first;
  wire [95:0]  trk_data;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;

  drizzly_ptd dut (
    .clk_core   (clk),
    .rst_core_n (rst_core_n),
    .seg_frame  (1'b0),
    .seg_data   (660'b0),
    .trk_valid  (trk_valid),
    .trk_first  (trk_first),
    .trk_data   (trk_data),
    .hclk       (clk),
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
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift from one source at the shift period
  initial clk = 1'b0;
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // Pattern: marker 1110, chain index (4 bits, MSB first), 0, then 0011
  function pattern_bit(input integer chain, input integer position);
    begin
      if (position < 0 || position >= PATTERN_BITS)
        pattern_bit = 1'b0;
      else if (position < 4)
        pattern_bit = (position != 3);
      else if (position < 8)
        pattern_bit = (chain >> (7 - position)) & 1;
      else if (position == 8)
        pattern_bit = 1'b0;
      else
        pattern_bit = ((position - 9) % 4) >= 2;
    end
  endfunction

  integer longest;
  integer cycle;
  integer chain;
  integer position;
  integer checked [0:CHAINS-1];
  integer errors  [0:CHAINS-1];
  integer failed_chains;
  reg     expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_length[chain] = length_of(chain);
      checked[chain] = 0;
      errors[chain]  = 0;
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end

    // Shift mode, resets pulsed and left inactive
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = 16'b0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    repeat (2) @(negedge clk);
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    repeat (2) @(negedge clk);

    // Bit p of the pattern enters at cycle p and leaves chain i after the
    // posedge of cycle p + length - 1. Outputs are read at the negedge.
    for (cycle = 0; cycle < longest + PATTERN_BITS; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = cycle - chain_length[chain] + 1;
        if (position >= 0 && position < PATTERN_BITS) begin
          expected = pattern_bit(chain, position);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d read %b, expected %b", chain, position, scan_out[chain], expected);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
    end

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] == 0 && checked[chain] == PATTERN_BITS)
        $display("SCAN chain %0d length %0d ok", chain, chain_length[chain]);
      else begin
        $display("SCAN chain %0d length %0d broken: %0d of %0d bits wrong", chain, chain_length[chain],
                 errors[chain], checked[chain]);
        failed_chains = failed_chains + 1;
      end
    end
    if (failed_chains == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, longest + PATTERN_BITS);
    else
      $error("SCAN FAIL %0d chains broken", failed_chains);
    $finish;
  end

endmodule

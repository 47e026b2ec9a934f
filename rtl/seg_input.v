// ----------------------------------------------------------------------------
// seg_input.v: segment link input registers and framing
// ----------------------------------------------------------------------------

module seg_input (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enable,
  input  wire         seg_frame,
  input  wire [659:0] seg_data,
  output reg  [659:0] word_data,
  output reg  [3:0]   word_valid,
  output reg  [15:0]  frame_errors
);

  wire frame_open;
  wire frame_start;
  reg  frame_error;

  // Input registers
  always @(posedge clk) begin
    word_data <= seg_data;
  end

  // Word tracking
  assign frame_open = |word_valid[2:0];
  assign frame_start = seg_frame & enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 4'b0000;
    end else if (seg_frame) begin
      word_valid <= {3'b000, frame_start};
    end else begin
      word_valid <= {word_valid[2:0], 1'b0};
    end
  end

  // Framing errors
  // A strobe inside words 1 to 3 abandons the frame. The count is taken one
  // cycle later to keep the saturating adder away from the pin.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= seg_frame & frame_open;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= 16'h0000;
    end else if (frame_error && frame_errors != 16'hffff) begin
      frame_errors <= frame_errors + 16'h0001;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// table_bank.v: one sector window bank with capture register
// ----------------------------------------------------------------------------

module table_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        eng_rd,
  input  wire [8:0]  eng_row,
  input  wire        tbl_req,
  input  wire        tbl_write,
  input  wire [8:0]  tbl_row,
  input  wire        tbl_half,
  input  wire [31:0] tbl_wdata,
  output reg         tbl_grant,
  output reg  [63:0] cap_data,
  output wire [31:0] tbl_rdata
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  wire table_take;
  wire access_take;

  assign table_take  = tbl_req & ~eng_rd & ~tbl_grant;
  assign access_take = eng_rd | table_take;

  // --------------------------------------------------------------------------
  // Macro input registers
  // --------------------------------------------------------------------------

  // These registers have no reset pin. A reset edge close to the clock would
  // otherwise move a macro input inside its hold window, so the enables are
  // cleared synchronously instead.
  reg        mem_enable;
  reg        write_enable;
  reg        read_enable;
  reg [8:0]  address;
  reg [31:0] write_data;
  reg [1:0]  half_mask;

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_enable   <= 1'b0;
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
      tbl_grant    <= 1'b0;
    end else begin
      mem_enable   <= access_take;
      write_enable <= table_take & tbl_write;
      read_enable  <= eng_rd | (table_take & ~tbl_write);
      tbl_grant    <= table_take;
    end
  end

  always @(posedge clk) begin
    if (access_take) begin
      address <= eng_rd ? eng_row : tbl_row;
    end
  end

  always @(posedge clk) begin
    if (table_take & tbl_write) begin
      write_data <= tbl_wdata;
      half_mask  <= {tbl_half, ~tbl_half};
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  wire [63:0] read_data;

  // Scan shift toggles the enable register, so the macro is held off here.
  table_sram u_table_sram (
    .clk  (clk),
    .men  (mem_enable & ~scan_en),
    .wen  (write_enable),
    .ren  (read_enable),
    .addr (address),
    .din  ({write_data, write_data}),
    .bm   ({{32{half_mask[1]}}, {32{half_mask[0]}}}),
    .dout (read_data)
  );

  // --------------------------------------------------------------------------
  // Read data capture
  // --------------------------------------------------------------------------

  reg  read_sampled;
  wire clk_capture;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= mem_enable & read_enable;
    end
  end

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (read_sampled),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always @(posedge clk_capture) begin
    cap_data <= read_data;
  end

  // --------------------------------------------------------------------------
  // Table read return
  // --------------------------------------------------------------------------

  // Only the bank that served a table read drives its half of the row, for
  // the one cycle after capture, so the twelve returns are ORed into a single
  // 32-bit bus instead of 768 wires running to the register block.
  reg table_read_sampled;
  reg table_read_captured;
  reg read_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_read_sampled  <= 1'b0;
      table_read_captured <= 1'b0;
    end else begin
      table_read_sampled  <= tbl_grant & read_enable;
      table_read_captured <= table_read_sampled;
    end
  end

  always @(posedge clk) begin
    if (table_take) begin
      read_half <= tbl_half;
    end
  end

  assign tbl_rdata = {32{table_read_captured}} & (read_half ? cap_data[63:32] : cap_data[31:0]);

endmodule

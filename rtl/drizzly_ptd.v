// ----------------------------------------------------------------------------
// drizzly_ptd.v: transverse-momentum discriminator top level
// ----------------------------------------------------------------------------

module drizzly_ptd #(
  parameter integer CANDIDATES = 24
) (
  input  wire         clk_core,
  input  wire         rst_core_n,

  // Segment link
  input  wire         seg_frame,
  input  wire [659:0] seg_data,

  // Sector outputs
  output wire         trk_valid,
  output wire         trk_first,
  output wire [95:0]  trk_data,

  // AHB-Lite
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         hsel,
  input  wire [16:0]  haddr,
  input  wire [1:0]   htrans,
  input  wire         hwrite,
  input  wire [2:0]   hsize,
  input  wire [31:0]  hwdata,
  input  wire         hready,
  output wire [31:0]  hrdata,
  output wire         hreadyout,
  output wire         hresp,

  // Test
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  localparam integer LEFT_COUNT  = (CANDIDATES - 8) / 2;
  localparam integer RIGHT_COUNT = CANDIDATES - 8 - LEFT_COUNT;

  // Chains are stitched in the layout flow.
  assign scan_out = 16'h0000;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  wire core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Segment input
  // --------------------------------------------------------------------------

  wire         enable;
  wire [659:0] word_data;
  wire [3:0]   word_valid;
  wire [15:0]  frame_errors;
  wire         frame_done;

  seg_input u_seg_input (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .enable       (enable),
    .seg_frame    (seg_frame),
    .seg_data     (seg_data),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .frame_errors (frame_errors)
  );

  assign frame_done = word_valid[3];

  // --------------------------------------------------------------------------
  // Configuration and table access
  // --------------------------------------------------------------------------

  wire [1:0]   ratio;
  wire [1:0]   tol;
  wire [11:0]  sector_mask;
  wire [11:0]  tbl_req;
  wire         tbl_write;
  wire [8:0]   tbl_row;
  wire         tbl_half;
  wire [31:0]  tbl_wdata;
  wire [11:0]  tbl_grant;
  wire [767:0] cap_data;
  wire [383:0] bank_rdata;
  reg  [31:0]  tbl_rdata;
  integer      read_bank;

  wire         req;
  wire         req_write;
  wire [16:0]  req_addr;
  wire [31:0]  req_wdata;
  wire         ack;
  wire [31:0]  rdata;
  wire         core_ready;

  core_regs u_core_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .frame_done   (frame_done),
    .frame_errors (frame_errors),
    .req_async    (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .tbl_grant    (tbl_grant),
    .tbl_rdata    (tbl_rdata),
    .ack          (ack),
    .rdata        (rdata),
    .core_ready   (core_ready),
    .enable       (enable),
    .ratio        (ratio),
    .tol          (tol),
    .sector_mask  (sector_mask),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_row      (tbl_row),
    .tbl_half     (tbl_half),
    .tbl_wdata    (tbl_wdata)
  );

  ahb_slave u_ahb_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .ack_async        (ack),
    .rdata            (rdata),
    .core_ready_async (core_ready),
    .req              (req),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp)
  );

  // --------------------------------------------------------------------------
  // Engines and their ring
  // --------------------------------------------------------------------------

  // Ring links: to_next of engine e is from_prev of engine e+1, and to_prev
  // of engine e is from_next of engine e-1, with engine 5 next to engine 0.
  wire [21*LEFT_COUNT-1:0]  ring_to_next [0:5];
  wire [21*RIGHT_COUNT-1:0] ring_to_prev [0:5];
  wire [11:0]               eng_rd;
  wire [107:0]              eng_row;
  wire [383:0]              sectors;

  genvar engine;
  generate
    for (engine = 0; engine < 6; engine = engine + 1) begin : gen_engine
      wire [8:0]   fill_row;
      wire [419:0] hold_data;

      frame_buffer #(
        .FIRST_WORD (2 * (engine % 2))
      ) u_frame_buffer (
        .clk        (clk_core),
        .scan_en     (scan_en),
        .sector_mask (sector_mask[2*engine +: 2]),
        .word_valid  (word_valid),
        .lane_data   (word_data[220*(engine/2) +: 220]),
        .fill_row    (fill_row),
        .hold_data   (hold_data)
      );

      pair_engine #(
        .CANDIDATES (CANDIDATES)
      ) u_pair_engine (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .frame_done     (frame_done),
        .ratio          (ratio),
        .tol            (tol),
        .fill_row       (fill_row),
        .hold_data      (hold_data),
        .ring_from_prev (ring_to_next[(engine + 5) % 6]),
        .ring_from_next (ring_to_prev[(engine + 1) % 6]),
        .ring_to_prev   (ring_to_prev[engine]),
        .ring_to_next   (ring_to_next[engine]),
        .eng_rd         (eng_rd[2*engine +: 2]),
        .eng_row        (eng_row[18*engine +: 18]),
        .cap_data       (cap_data[128*engine +: 128]),
        .sectors        (sectors[64*engine +: 64])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Window table banks
  // --------------------------------------------------------------------------

  genvar bank;
  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : gen_bank
      table_bank u_table_bank (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .eng_rd    (eng_rd[bank]),
        .eng_row   (eng_row[9*bank +: 9]),
        .tbl_req   (tbl_req[bank]),
        .tbl_write (tbl_write),
        .tbl_row   (tbl_row),
        .tbl_half  (tbl_half),
        .tbl_wdata (tbl_wdata),
        .tbl_grant (tbl_grant[bank]),
        .cap_data  (cap_data[64*bank +: 64]),
        .tbl_rdata (bank_rdata[32*bank +: 32])
      );
    end
  endgenerate

  // Table read return bus
  always @(*) begin
    tbl_rdata = 32'd0;
    for (read_bank = 0; read_bank < 12; read_bank = read_bank + 1) begin
      tbl_rdata = tbl_rdata | bank_rdata[32*read_bank +: 32];
    end
  end

  // --------------------------------------------------------------------------
  // Sector outputs
  // --------------------------------------------------------------------------

  track_output u_track_output (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .frame_done (frame_done),
    .sectors    (sectors),
    .trk_valid  (trk_valid),
    .trk_first  (trk_first),
    .trk_data   (trk_data)
  );

endmodule

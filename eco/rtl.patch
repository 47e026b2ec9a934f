--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -88,7 +88,7 @@
 
   // htrans[0] only separates SEQ from NONSEQ, which this slave treats alike.
   assign transfer = hsel & htrans[1] & hready;
-  assign register_hit = ~haddr[16] & (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd4);
+  assign register_hit = ~haddr[16] & (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd5);
   assign table_hit = haddr[16] & ~(haddr[15] & haddr[14]);
   assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (register_hit | table_hit);
 
--- a/rtl/core_regs.v
+++ b/rtl/core_regs.v
@@ -23,6 +23,7 @@
   output reg          enable,
   output reg  [1:0]   ratio,
   output reg  [1:0]   tol,
+  output reg  [11:0]  sector_mask,
   output reg  [11:0]  tbl_req,
   output reg          tbl_write,
   output reg  [8:0]   tbl_row,
@@ -30,13 +31,14 @@
   output reg  [31:0]  tbl_wdata
 );
 
-  localparam [31:0] BLOCK_ID = 32'h5054_4401;
+  localparam [31:0] BLOCK_ID = 32'h5054_4402;
 
   localparam [2:0] REG_CTRL         = 3'd0;
   localparam [2:0] REG_CONFIG       = 3'd1;
   localparam [2:0] REG_FRAMES       = 3'd2;
   localparam [2:0] REG_FRAME_ERRORS = 3'd3;
   localparam [2:0] REG_ID           = 3'd4;
+  localparam [2:0] REG_SECTOR_MASK  = 3'd5;
 
   wire        req_sync;
   wire        busy;
@@ -98,6 +100,7 @@
       enable <= 1'b0;
       ratio <= 2'd0;
       tol <= 2'd0;
+      sector_mask <= 12'd0;
     end else if (start && !table_access && req_write) begin
       if (req_addr[4:2] == REG_CTRL) begin
         enable <= req_wdata[0];
@@ -106,6 +109,9 @@
         ratio <= req_wdata[1:0];
         tol <= req_wdata[5:4];
       end
+      if (req_addr[4:2] == REG_SECTOR_MASK) begin
+        sector_mask <= req_wdata[11:0];
+      end
     end
   end
 
@@ -125,6 +131,7 @@
       REG_FRAMES:       register_data = frame_count;
       REG_FRAME_ERRORS: register_data = {16'd0, frame_errors};
       REG_ID:           register_data = BLOCK_ID;
+      REG_SECTOR_MASK:  register_data = {20'd0, sector_mask};
       default:          register_data = 32'd0;
     endcase
   end
--- a/rtl/drizzly_ptd.v
+++ b/rtl/drizzly_ptd.v
@@ -86,6 +86,7 @@
 
   wire [1:0]   ratio;
   wire [1:0]   tol;
+  wire [11:0]  sector_mask;
   wire [11:0]  tbl_req;
   wire         tbl_write;
   wire [8:0]   tbl_row;
@@ -122,6 +123,7 @@
     .enable       (enable),
     .ratio        (ratio),
     .tol          (tol),
+    .sector_mask  (sector_mask),
     .tbl_req      (tbl_req),
     .tbl_write    (tbl_write),
     .tbl_row      (tbl_row),
@@ -173,11 +175,12 @@
         .FIRST_WORD (2 * (engine % 2))
       ) u_frame_buffer (
         .clk        (clk_core),
-        .scan_en    (scan_en),
-        .word_valid (word_valid),
-        .lane_data  (word_data[220*(engine/2) +: 220]),
-        .fill_row   (fill_row),
-        .hold_data  (hold_data)
+        .scan_en     (scan_en),
+        .sector_mask (sector_mask[2*engine +: 2]),
+        .word_valid  (word_valid),
+        .lane_data   (word_data[220*(engine/2) +: 220]),
+        .fill_row    (fill_row),
+        .hold_data   (hold_data)
       );
 
       pair_engine #(
--- a/rtl/frame_buffer.v
+++ b/rtl/frame_buffer.v
@@ -7,6 +7,8 @@
 ) (
   input  wire         clk,
   input  wire         scan_en,
+  // SECTOR_MASK bits of sector A (bit 0) and sector B (bit 1)
+  input  wire [1:0]   sector_mask,
   // Quality bit 0 is not stored, and each copy uses only its own words.
   /* verilator lint_off UNUSEDSIGNAL */
   input  wire [3:0]   word_valid,
@@ -35,6 +37,20 @@
 
   assign lane_packed = pack_lane(lane_data);
 
+  // A masked sector's segments are stored as not valid, so the frame sees the
+  // mask as it was when the frame entered the hold copy.
+  function [209:0] mask_sector;
+    input [209:0] sector;
+    input         masked;
+    integer n;
+    begin
+      mask_sector = sector;
+      for (n = 0; n < 10; n = n + 1) begin
+        mask_sector[21*n+20] = sector[21*n+20] & ~masked;
+      end
+    end
+  endfunction
+
   // --------------------------------------------------------------------------
   // Fill copy
   // --------------------------------------------------------------------------
@@ -94,7 +110,7 @@
   );
 
   always @(posedge clk_hold) begin
-    hold_data <= {word_b, fill_a};
+    hold_data <= {mask_sector(word_b, sector_mask[1]), mask_sector(fill_a, sector_mask[0])};
   end
 
 endmodule

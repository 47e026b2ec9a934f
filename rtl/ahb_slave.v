// ----------------------------------------------------------------------------
// ahb_slave.v: AHB-Lite front end and request handshake
// ----------------------------------------------------------------------------

module ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [16:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  input  wire        ack_async,
  input  wire [31:0] rdata,
  input  wire        core_ready_async,
  output reg         req,
  output reg         req_write,
  output reg  [16:0] req_addr,
  output reg  [31:0] req_wdata,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp
);

  localparam [2:0] STATE_IDLE      = 3'd0;
  localparam [2:0] STATE_WAIT      = 3'd1;
  localparam [2:0] STATE_ACCESS    = 3'd2;
  localparam [2:0] STATE_ERROR     = 3'd3;
  localparam [2:0] STATE_ERROR_END = 3'd4;

  reg  [2:0] state;
  reg  [2:0] state_next;
  reg  [3:0] quiet_count;
  wire       ack_sync;
  wire       core_ready_sync;
  wire       quiet_done;
  wire       transfer;
  wire       register_hit;
  wire       table_hit;
  wire       legal;
  wire       launch;
  wire       take;
  wire       complete;

  // ----------------------------------------------------------------------------
  // Core handshake inputs
  // ----------------------------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_async),
    .q     (ack_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_ready_async),
    .q     (core_ready_sync)
  );

  // Quiet time after hresetn
  // An access that the core took before hresetn can still raise a late ack.
  // No request is raised until ack has read low for eight cycles in a row,
  // which is longer than the slowest core access plus both synchronizers.
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      quiet_count <= 4'd0;
    end else if (!quiet_done) begin
      if (ack_sync) begin
        quiet_count <= 4'd0;
      end else begin
        quiet_count <= quiet_count + 4'd1;
      end
    end
  end

  assign quiet_done = quiet_count[3];

  // ----------------------------------------------------------------------------
  // Address phase decode
  // ----------------------------------------------------------------------------

  // htrans[0] only separates SEQ from NONSEQ, which this slave treats alike.
  assign transfer = hsel & htrans[1] & hready;
  assign register_hit = ~haddr[16] & (haddr[15:5] == 11'd0) & (haddr[4:2] <= 3'd5);
  assign table_hit = haddr[16] & ~(haddr[15] & haddr[14]);
  assign legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (register_hit | table_hit);

  // ----------------------------------------------------------------------------
  // Transfer state
  // ----------------------------------------------------------------------------

  // A request is raised only after the write data phase has been captured
  // and the previous ack has gone low.
  assign launch = quiet_done & ~ack_sync;

  always @(*) begin
    state_next = state;
    case (state)
      STATE_IDLE,
      STATE_ERROR_END: begin
        if (transfer) begin
          if (legal) begin
            state_next = STATE_WAIT;
          end else begin
            state_next = STATE_ERROR;
          end
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_WAIT: begin
        if (launch) begin
          if (core_ready_sync) begin
            state_next = STATE_ACCESS;
          end else begin
            state_next = STATE_ERROR;
          end
        end
      end
      STATE_ACCESS: begin
        if (!core_ready_sync) begin
          state_next = STATE_ERROR;
        end else if (ack_sync) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_ERROR: begin
        state_next = STATE_ERROR_END;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      req <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      req <= (state_next == STATE_ACCESS);
      hreadyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_END);
      hresp <= (state_next == STATE_ERROR) | (state_next == STATE_ERROR_END);
    end
  end

  // ----------------------------------------------------------------------------
  // Holding registers
  // ----------------------------------------------------------------------------

  assign take = transfer & ((state == STATE_IDLE) | (state == STATE_ERROR_END));
  assign complete = (state == STATE_ACCESS) & core_ready_sync & ack_sync;

  always @(posedge hclk) begin
    if (take) begin
      req_addr <= haddr;
      req_write <= hwrite;
    end
  end

  always @(posedge hclk) begin
    if (state == STATE_WAIT && req_write) begin
      req_wdata <= hwdata;
    end
  end

  always @(posedge hclk) begin
    if (complete && !req_write) begin
      hrdata <= rdata;
    end
  end

endmodule

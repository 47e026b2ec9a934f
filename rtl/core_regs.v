// ----------------------------------------------------------------------------
// core_regs.v: core registers, counters and table access
// ----------------------------------------------------------------------------

module core_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         frame_done,
  input  wire [15:0]  frame_errors,
  input  wire         req_async,
  input  wire         req_write,
  // Bits 1:0 are always zero, because the slave answers unaligned
  // transfers with ERROR.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  req_wdata,
  input  wire [11:0]  tbl_grant,
  input  wire [31:0]  tbl_rdata,
  output reg          ack,
  output reg  [31:0]  rdata,
  output reg          core_ready,
  output reg          enable,
  output reg  [1:0]   ratio,
  output reg  [1:0]   tol,
  output reg  [11:0]  sector_mask,
  output reg  [11:0]  tbl_req,
  output reg          tbl_write,
  output reg  [8:0]   tbl_row,
  output reg          tbl_half,
  output reg  [31:0]  tbl_wdata
);

  // ID bits 31 to 8; the revision byte comes from u_revision
  localparam [23:0] BLOCK_NAME = 24'h50_5444;

  localparam [2:0] REG_CTRL         = 3'd0;
  localparam [2:0] REG_CONFIG       = 3'd1;
  localparam [2:0] REG_FRAMES       = 3'd2;
  localparam [2:0] REG_FRAME_ERRORS = 3'd3;
  localparam [2:0] REG_ID           = 3'd4;
  localparam [2:0] REG_SECTOR_MASK  = 3'd5;

  wire        req_sync;
  wire        busy;
  wire        start;
  wire        table_access;
  wire [3:0]  start_bank;
  wire        granted;
  reg  [31:0] register_data;
  wire [7:0]  revision;
  reg  [31:0] frame_count;
  reg  [4:0]  holdoff_count;
  reg         read_wait_1;
  reg         read_wait_2;

  // ----------------------------------------------------------------------------
  // Request handshake
  // ----------------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req_sync)
  );

  // Ready after reset
  // core_ready also waits for the request to read low, so that a request
  // left over from before a core reset is never performed.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_count <= 5'd0;
    end else if (!holdoff_count[4]) begin
      holdoff_count <= holdoff_count + 5'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (holdoff_count[4] && !req_sync) begin
      core_ready <= 1'b1;
    end
  end

  // Access start
  assign busy = ack | (|tbl_req) | read_wait_1 | read_wait_2;
  assign start = req_sync & core_ready & ~busy;
  assign table_access = req_addr[16];

  // Entry i of table t is in bank 2t + i[9]
  assign start_bank = req_addr[15:12];
  assign granted = |(tbl_grant & tbl_req);

  // ----------------------------------------------------------------------------
  // Configuration and status registers
  // ----------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      ratio <= 2'd0;
      tol <= 2'd0;
      sector_mask <= 12'd0;
    end else if (start && !table_access && req_write) begin
      if (req_addr[4:2] == REG_CTRL) begin
        enable <= req_wdata[0];
      end
      if (req_addr[4:2] == REG_CONFIG) begin
        ratio <= req_wdata[1:0];
        tol <= req_wdata[5:4];
      end
      if (req_addr[4:2] == REG_SECTOR_MASK) begin
        sector_mask <= req_wdata[11:0];
      end
    end
  end

  // Frames completed
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Revision in tie cells
  revision_code #(
    .REVISION (8'h04)
  ) u_revision (
    .revision (revision)
  );

  always @(*) begin
    case (req_addr[4:2])
      REG_CTRL:         register_data = {31'd0, enable};
      REG_CONFIG:       register_data = {26'd0, tol, 2'd0, ratio};
      REG_FRAMES:       register_data = frame_count;
      REG_FRAME_ERRORS: register_data = {16'd0, frame_errors};
      REG_ID:           register_data = {BLOCK_NAME, revision};
      REG_SECTOR_MASK:  register_data = {20'd0, sector_mask};
      default:          register_data = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Table requests
  // ----------------------------------------------------------------------------

  // The request level is held per bank until its grant. The grant edge loads
  // the macro registers, the macro samples one edge later and the capture
  // register one edge after that, so the bank returns its half on the table
  // read bus and the data are taken at grant + 3.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 12'd0;
    end else if (start && table_access) begin
      tbl_req <= 12'd1 << start_bank;
    end else if (granted) begin
      tbl_req <= 12'd0;
    end
  end

  always @(posedge clk) begin
    if (start && table_access) begin
      tbl_write <= req_write;
      tbl_row <= req_addr[11:3];
      tbl_half <= req_addr[2];
      tbl_wdata <= req_wdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_1 <= 1'b0;
      read_wait_2 <= 1'b0;
    end else begin
      read_wait_1 <= granted & ~tbl_write;
      read_wait_2 <= read_wait_1;
    end
  end

  // ----------------------------------------------------------------------------
  // Read data and acknowledge
  // ----------------------------------------------------------------------------

  always @(posedge clk) begin
    if (start && !table_access && !req_write) begin
      rdata <= register_data;
    end else if (read_wait_2) begin
      rdata <= tbl_rdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (ack) begin
      ack <= req_sync;
    end else if (start && !table_access) begin
      ack <= 1'b1;
    end else if (granted && tbl_write) begin
      ack <= 1'b1;
    end else if (read_wait_2) begin
      ack <= 1'b1;
    end
  end

endmodule

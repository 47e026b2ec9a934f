// ----------------------------------------------------------------------------
// drizzly_ptd_tb.sv: top-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module drizzly_ptd_tb;

  // --------------------------------------------------------------------------
  // Program opcodes (tests/gen_cases.py)
  // --------------------------------------------------------------------------

  localparam int OP_END            = 0;
  localparam int OP_WRITE          = 1;
  localparam int OP_READ           = 2;
  localparam int OP_READ_EITHER    = 3;
  localparam int OP_STREAM         = 4;
  localparam int OP_STREAM_BG      = 5;
  localparam int OP_WAIT_STREAM    = 6;
  localparam int OP_DRAIN          = 7;
  localparam int OP_IDLE           = 8;
  localparam int OP_ERROR_XFER     = 9;
  localparam int OP_NO_TAKE        = 10;
  localparam int OP_CORE_RESET     = 11;
  localparam int OP_RESET_IN_XFER  = 12;
  localparam int OP_HRESET         = 13;
  localparam int OP_FOLLOW         = 14;
  localparam int OP_SHORT_RESET    = 15;
  localparam int OP_WAIT_READY     = 16;
  localparam int OP_CONFIG_STREAM  = 17;
  localparam int OP_CONFIG_AT      = 18;
  localparam int OP_DISABLE_STREAM = 19;
  localparam int OP_WATCHDOG       = 20;
  localparam int OP_TEST_MODE      = 21;
  localparam int OP_TIMED_RESET    = 22;
  localparam int OP_STOPPED_RESET  = 23;
  localparam int OP_STROBES        = 24;
  localparam int OP_REPEAT         = 25;
  localparam int OP_CUT_WRITE      = 26;

  localparam int PROG_DEPTH   = 1024;
  localparam int SEG_DEPTH    = 4096;
  localparam int EXP_DEPTH    = 4096;
  localparam int QUEUE_DEPTH  = 4096;
  localparam int MAX_CONFIGS  = 16;
  localparam int LATENCY      = 14;
  localparam int RESET_CYCLES = 40;
  localparam int AHB_TIMEOUT  = 400;
  localparam int READY_CYCLES = 16;

  localparam logic [16:0] CTRL   = 17'h00000;
  localparam logic [16:0] CONFIG = 17'h00004;
  localparam logic [16:0] ID     = 17'h00010;
  localparam logic [31:0] ID_VALUE = 32'h50544404;

  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE  = 3.7;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         seg_frame  = 1'b0;
  logic [659:0] seg_data   = '0;
  wire          trk_valid;
  wire          trk_first;
  wire  [95:0]  trk_data;
  logic         hclk       = 1'b0;
  logic         hresetn    = 1'b0;
  logic         hsel       = 1'b0;
  logic [16:0]  haddr      = '0;
  logic [1:0]   htrans     = 2'b00;
  logic         hwrite     = 1'b0;
  logic [2:0]   hsize      = 3'd2;
  logic [31:0]  hwdata     = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [15:0]  scan_in    = '0;
  wire  [15:0]  scan_out;

  logic         hready_low = 1'b0;

  assign hready = hreadyout & ~hready_low;

  drizzly_ptd dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .seg_frame  (seg_frame),
    .seg_data   (seg_data),
    .trk_valid  (trk_valid),
    .trk_first  (trk_first),
    .trk_data   (trk_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period     = 7.861;
  int  cycle           = 0;
  bit  core_clock_hold = 1'b0;

  // a held clock ends its high phase and stays low, and restarts on the same grid
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.861;
    forever begin
      #(core_period / 2.0);
      if (clk_core || !core_clock_hold)
        clk_core = ~clk_core;
    end
  end

  // hclk starts at an odd offset to stay asynchronous to clk_core
  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [159:0] prog_mem [0:PROG_DEPTH-1];
  logic [663:0] seg_mem  [0:SEG_DEPTH-1];
  logic [383:0] exp_mem  [0:EXP_DEPTH-1];

  string test_name  = "workload";
  string case_dir   = "tests/cases";
  int    candidates = 24;
  string programs [$];
  int    program_number = 0;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("MISMATCH %0t ps: %s", $time, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Expected frames
  // --------------------------------------------------------------------------

  int      queue_w3_cycle [QUEUE_DEPTH];
  realtime queue_w3_time  [QUEUE_DEPTH];
  int      queue_exp      [QUEUE_DEPTH];
  int      queue_choices  [QUEUE_DEPTH];
  bit      queue_measure  [QUEUE_DEPTH];
  int      queue_head = 0;
  int      queue_tail = 0;

  bit      enabled      = 1'b0;
  int      seg_pointer  = 0;
  int      exp_pointer  = 0;
  int      stream_pos   = -1;
  bit      stream_busy  = 1'b0;
  int      reset_at_pos = -1;
  bit      reset_done   = 1'b0;

  // configuration writes racing frames
  realtime config_start [MAX_CONFIGS + 1];
  realtime config_done  [MAX_CONFIGS + 1];
  int      config_floor = 0;

  // monitor
  bit          checking       = 1'b0;
  int          ignore_until   = 0;
  bit          collecting     = 1'b0;
  int          word_index     = 0;
  int          current        = 0;
  logic [95:0] seen [4];
  int          frames_out     = 0;
  int          latency_min    = 1 << 30;
  int          latency_max    = -1;
  int          spacing_max    = 0;
  int          last_measured  = -1;
  int          last_progress  = 0;
  int          last_started   = 0;

  function automatic void push_frame(input bit measure, input int choices);
    queue_w3_cycle[queue_tail % QUEUE_DEPTH] = cycle;
    queue_w3_time[queue_tail % QUEUE_DEPTH]  = $realtime;
    queue_exp[queue_tail % QUEUE_DEPTH]      = exp_pointer;
    queue_choices[queue_tail % QUEUE_DEPTH]  = choices;
    queue_measure[queue_tail % QUEUE_DEPTH]  = measure;
    queue_tail++;
  endfunction

  function automatic string sector_text(input logic [31:0] word);
    return $sformatf("%08h (counts %0d %0d %0d %0d, code %0d, phi %0d, bend %0d)", word,
                     word[25:24], word[27:26], word[29:28], word[31:30], word[23:21],
                     word[20:9], $signed(word[8:0]));
  endfunction

  function automatic void report_frame(input logic [383:0] expected,
                                       input logic [383:0] observed, input string note);
    for (int sector = 0; sector < 12; sector++) begin
      int word  = sector / 3;
      int lane  = sector % 3;
      int low   = 96 * word + 32 * lane;
      if (expected[low +: 32] !== observed[low +: 32]) begin
        fail($sformatf("frame %0d%s sector %0d: expected %s, seen %s", frames_out, note, sector,
                       sector_text(expected[low +: 32]), sector_text(observed[low +: 32])));
        return;
      end
    end
  endfunction

  function automatic void check_frame();
    logic [383:0] observed;
    int           entry;
    int           choices;
    int           match_low;
    int           match_high;
    int           oldest;
    int           newest;

    observed = {seen[3], seen[2], seen[1], seen[0]};
    entry    = current % QUEUE_DEPTH;
    choices  = queue_choices[entry];

    if (choices == 1) begin
      if (exp_mem[queue_exp[entry]] !== observed)
        report_frame(exp_mem[queue_exp[entry]], observed, "");
      return;
    end

    // a write done before word 3 must be in use, one started after the hold copy loaded must not
    oldest = 0;
    newest = 0;
    for (int k = 1; k < choices; k++) begin
      if (config_done[k] < queue_w3_time[entry])
        oldest = k;
      if (config_start[k] < queue_w3_time[entry] + 2.0 * core_period)
        newest = k;
    end
    match_low = -1;
    match_high  = -1;
    for (int k = oldest; k <= newest; k++) begin
      if (exp_mem[queue_exp[entry] + k] === observed) begin
        if (match_low < 0)
          match_low = k;
        match_high = k;
      end
    end
    if (match_low < 0) begin
      report_frame(exp_mem[queue_exp[entry] + newest], observed,
                   $sformatf(" (configurations %0d to %0d, none whole)", oldest, newest));
    end else if (match_high < config_floor) begin
      fail($sformatf("frame %0d used configuration %0d after a frame used %0d", frames_out,
                     match_high, config_floor));
    end else if (match_low > config_floor) begin
      config_floor = match_low;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      if (cycle < ignore_until) begin
        collecting = 1'b0;
      end else if (trk_valid !== 1'b1) begin
        if (trk_valid !== 1'b0 || trk_first !== 1'b0 || trk_data !== '0)
          fail($sformatf("idle outputs valid %b first %b data %h", trk_valid, trk_first, trk_data));
        if (collecting)
          fail($sformatf("frame %0d: trk_valid low after word %0d", frames_out, word_index - 1));
        collecting = 1'b0;
      end else if (trk_first === 1'b1) begin
        if (collecting)
          fail($sformatf("frame %0d: trk_first at word %0d", frames_out, word_index));
        collecting = 1'b0;
        if (queue_head == queue_tail) begin
          fail("unexpected output frame");
        end else begin
          int latency;
          current = queue_head;
          queue_head++;
          last_progress = cycle;
          latency = cycle - queue_w3_cycle[current % QUEUE_DEPTH];
          last_started = queue_w3_cycle[current % QUEUE_DEPTH] - 3;
          if (latency != LATENCY)
            fail($sformatf("frame %0d: latency %0d cycles", frames_out, latency));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (queue_measure[current % QUEUE_DEPTH]) begin
            if (last_measured >= 0 && cycle - last_measured > spacing_max)
              spacing_max = cycle - last_measured;
            last_measured = cycle;
          end
          seen[0]    = trk_data;
          word_index = 1;
          collecting = 1'b1;
        end
      end else begin
        if (!collecting) begin
          fail("trk_valid without trk_first");
        end else begin
          seen[word_index] = trk_data;
          word_index++;
          if (word_index == 4) begin
            check_frame();
            frames_out++;
            collecting = 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hold-copy mask check
  // --------------------------------------------------------------------------

  // Built only with HOLD_COPY_CHECK, because it names signals inside the design, which the
  // netlists and the sign-off bench do not have. At every hold-copy load, the valid bits taken
  // must be the fill copy's with the sectors of SECTOR_MASK cleared.
`ifdef HOLD_COPY_CHECK
  int hold_loads = 0;

  for (genvar engine = 0; engine < 6; engine++) begin : gen_hold_check
    logic [19:0] expected_valid;
    logic [1:0]  mask_at_load;
    bit          loaded = 1'b0;

    always @(posedge dut.gen_engine[engine].u_frame_buffer.clk_hold) begin
      mask_at_load = dut.u_core_regs.sector_mask[2 * engine +: 2];
      for (int n = 0; n < 10; n++) begin
        expected_valid[n]      = dut.gen_engine[engine].u_frame_buffer.fill_a[21 * n + 20]
                                 & ~mask_at_load[0];
        expected_valid[10 + n] = dut.gen_engine[engine].u_frame_buffer.word_b[21 * n + 20]
                                 & ~mask_at_load[1];
      end
      loaded = 1'b1;
    end

    always @(negedge clk_core) begin
      if (loaded) begin
        logic [19:0] held;

        for (int n = 0; n < 20; n++)
          held[n] = dut.gen_engine[engine].u_frame_buffer.hold_data[21 * n + 20];
        if (held !== expected_valid)
          fail($sformatf("engine %0d hold copy took valid bits %05h, expected %05h (mask %b)",
                         engine, held, expected_valid, mask_at_load));
        hold_loads++;
        loaded = 1'b0;
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Core reset and segment stream
  // --------------------------------------------------------------------------

  // Frames in flight are dropped. Through the synchronizer the outputs are free until the
  // second clk_core edge after the pin falls, and with test_mode set they must be idle at once.
  function automatic void core_reset_assert();
    rst_core_n   = 1'b0;
    enabled      = 1'b0;
    queue_head   = queue_tail;
    collecting   = 1'b0;
    ignore_until = test_mode ? cycle : cycle + 2;
    reset_done   = 1'b1;
  endfunction

  function automatic void check_reset_outputs(input string when);
    if (trk_valid !== 1'b0 || trk_first !== 1'b0 || trk_data !== '0)
      fail($sformatf("%s: valid %b first %b data %h", when, trk_valid, trk_first, trk_data));
  endfunction

  task automatic stream(input int count, input bit measure, input int choices);
    stream_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(negedge clk_core);
      stream_pos = i;
      if (i == reset_at_pos)
        core_reset_assert();
      seg_frame = seg_mem[seg_pointer][660];
      seg_data  = seg_mem[seg_pointer][659:0];
      if (seg_mem[seg_pointer][661]) begin
        if (enabled)
          push_frame(measure, choices);
        exp_pointer += choices;
      end
      seg_pointer++;
    end
    @(negedge clk_core);
    seg_frame   = 1'b0;
    seg_data    = '0;
    stream_pos  = -1;
    stream_busy = 1'b0;
  endtask

  // The strobe is left high, so the stream that follows carries on in the next cycle.
  task automatic strobes(input int count);
    repeat (count) begin
      @(negedge clk_core);
      seg_frame = 1'b1;
      seg_data  = '0;
    end
  endtask

  // a block of whole frames sent passes times back to back, each pass against the same frames
  task automatic stream_repeat(input int count, input int passes);
    int first_word;
    int first_frame;

    first_word  = seg_pointer;
    first_frame = exp_pointer;
    stream_busy = 1'b1;
    for (int pass = 0; pass < passes; pass++) begin
      seg_pointer = first_word;
      exp_pointer = first_frame;
      for (int i = 0; i < count; i++) begin
        @(negedge clk_core);
        seg_frame = seg_mem[seg_pointer][660];
        seg_data  = seg_mem[seg_pointer][659:0];
        if (seg_mem[seg_pointer][661]) begin
          if (enabled)
            push_frame(1'b0, 1);
          exp_pointer++;
        end
        seg_pointer++;
      end
    end
    @(negedge clk_core);
    seg_frame   = 1'b0;
    seg_data    = '0;
    stream_busy = 1'b0;
  endtask

  task automatic drain();
    last_progress = cycle;
    while (queue_head != queue_tail || collecting) begin
      @(negedge clk_core);
      if (cycle - last_progress > 64) begin
        fail($sformatf("%0d expected frames never came out", queue_tail - queue_head));
        queue_head = queue_tail;
      end
    end
    repeat (24) @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  bit          ahb_response;
  logic [31:0] ahb_rdata;
  realtime     ahb_address_time;
  realtime     ahb_taken_time;
  realtime     ahb_done_time;

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    haddr  = '0;
  endtask

  // drive the address phase at once when now is set, else at the next hclk falling edge
  task automatic ahb_transfer(input logic [16:0] address, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input bit now = 1'b0);
    int waits;

    if (!now)
      @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    ahb_address_time = $realtime;
    waits = 0;
    while (hready !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("address phase at %h never taken", address));
        finish_bench();
      end
    end
    ahb_taken_time = $realtime + HCLK_PERIOD / 2.0;

    @(negedge hclk);
    ahb_idle();
    hwdata = wdata;
    waits = 0;
    forever begin
      if (hreadyout === 1'b1) begin
        if (hresp !== 1'b0)
          fail($sformatf("%h: ERROR without its first cycle", address));
        ahb_response = 1'b0;
        ahb_rdata    = hrdata;
        break;
      end
      if (hresp === 1'b1) begin
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("%h: ERROR response not two cycles", address));
        ahb_response = 1'b1;
        ahb_rdata    = hrdata;
        break;
      end
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("%h: unknown response hreadyout %b hresp %b", address, hreadyout, hresp));
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail($sformatf("transfer at %h never completed", address));
        finish_bench();
      end
      @(negedge hclk);
    end
    ahb_done_time = $realtime;
    if (write && address == CTRL && ahb_response == 1'b0 && size == 3'd2)
      enabled = wdata[0];
  endtask

  task automatic ahb_write(input logic [16:0] address, input logic [31:0] data);
    ahb_transfer(address, 1'b1, 3'd2, data);
    if (ahb_response)
      fail($sformatf("write %h to %h: ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [16:0] address, input logic [31:0] expected);
    ahb_transfer(address, 1'b0, 3'd2, 32'h0);
    if (ahb_response)
      fail($sformatf("read of %h: ERROR", address));
    else if (ahb_rdata !== expected)
      fail($sformatf("read of %h: expected %h, seen %h", address, expected, ahb_rdata));
  endtask

  // an access taken before floor must end with ERROR, as core-ready cannot have risen
  task automatic wait_ready(input realtime floor = 0.0);
    for (int attempt = 0; attempt < 64; attempt++) begin
      ahb_transfer(ID, 1'b0, 3'd2, 32'h0);
      if (!ahb_response) begin
        if (ahb_taken_time < floor)
          fail($sformatf("access taken %0.3f ns before core-ready may rise: OKAY",
                         floor - ahb_taken_time));
        if (ahb_rdata !== ID_VALUE)
          fail($sformatf("ID read %h", ahb_rdata));
        return;
      end
    end
    fail("core never became ready");
  endtask

  // --------------------------------------------------------------------------
  // Program steps
  // --------------------------------------------------------------------------

  int pc = 0;

  function automatic logic [31:0] arg(input int field);
    return prog_mem[pc][127 - 32 * field -: 32];
  endfunction

  function automatic logic [16:0] address_arg(input int field);
    return prog_mem[pc][112 - 32 * field -: 17];
  endfunction

  // A write record without an address is to CONFIG. Any other register written is part of
  // the frame's setting in the same way, so configuration k is the state after write k.
  task automatic config_stream(input int count, input int writes);
    logic [31:0] offsets   [MAX_CONFIGS + 1];
    logic [31:0] values    [MAX_CONFIGS + 1];
    logic [16:0] addresses [MAX_CONFIGS + 1];

    for (int k = 1; k <= writes; k++) begin
      pc++;
      if (prog_mem[pc][159:128] != OP_CONFIG_AT)
        fail("configuration stream without its writes");
      offsets[k]      = arg(0);
      values[k]       = arg(1);
      addresses[k]    = arg(2) != 0 ? address_arg(2) : CONFIG;
      config_start[k] = 1.0e18;
      config_done[k]  = 1.0e18;
    end
    config_floor = 0;

    stream_busy = 1'b1;
    fork
      stream(count, 1'b0, writes + 1);
      begin
        for (int k = 1; k <= writes; k++) begin
          while (stream_busy && stream_pos < int'(offsets[k]))
            @(negedge clk_core);
          ahb_transfer(addresses[k], 1'b1, 3'd2, values[k]);
          config_start[k] = ahb_address_time;
          config_done[k]  = ahb_done_time;
          if (ahb_response)
            fail($sformatf("configuration write to %h: ERROR", addresses[k]));
        end
      end
    join
  endtask

  // outputs must stop after a prefix of the frames, and FRAMES must count that prefix
  task automatic disable_stream(input int count, input int offset, input int frames_before);
    int start_out;
    int disable_cycle;
    int done_cycle;

    start_out = frames_out;
    stream_busy = 1'b1;
    fork
      stream(count, 1'b0, 1);
      begin
        while (stream_busy && stream_pos < offset)
          @(negedge clk_core);
        disable_cycle = cycle;
        ahb_write(CTRL, 32'h0);
        done_cycle = cycle;
        // frames keep their expectations; which of them were taken is judged below
        enabled = 1'b1;
      end
    join
    enabled = 1'b0;

    last_progress = cycle;
    while ((queue_head != queue_tail || collecting) && cycle - last_progress <= 64)
      @(negedge clk_core);
    for (int entry = queue_head; entry < queue_tail; entry++) begin
      if (queue_w3_cycle[entry % QUEUE_DEPTH] - 3 <= disable_cycle)
        fail($sformatf("frame started in cycle %0d, before the disable write, never came out",
                       queue_w3_cycle[entry % QUEUE_DEPTH] - 3));
    end
    if (frames_out > start_out && last_started > done_cycle)
      fail($sformatf("frame started in cycle %0d, after the disable write, came out",
                     last_started));
    queue_head = queue_tail;
    repeat (24) @(negedge clk_core);
    ahb_read(17'h00008, frames_before + frames_out - start_out);
  endtask

  // the access after a core reset is made in the first hclk cycle after the release
  task automatic core_reset_pulse(input int offset, input int length, input logic [16:0] address,
                                  input logic [31:0] wdata);
    reset_done   = 1'b0;
    reset_at_pos = offset;
    while (!reset_done)
      @(negedge clk_core);
    reset_at_pos = -1;
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    ahb_transfer(address, 1'b1, 3'd2, wdata);
    if (!ahb_response)
      fail($sformatf("write to %h right after core reset: OKAY", address));
  endtask

  task automatic reset_in_transfer(input logic [16:0] address, input logic [31:0] wdata,
                                   input bit write, input int delay);
    bit finished;

    finished = 1'b0;
    @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        ahb_transfer(address, write, 3'd2, wdata);
        if (!ahb_response)
          fail($sformatf("access at %h across a core reset (%0d ns): OKAY", address, delay));
        finished = 1'b1;
      end
      begin
        #(2.0 * HCLK_PERIOD + delay);
        core_reset_assert();
        repeat (RESET_CYCLES) @(negedge clk_core);
        if (!finished)
          fail($sformatf("access at %h still open at the end of the core reset", address));
        while (!finished)
          @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    ahb_transfer(CTRL, 1'b1, 3'd2, 32'h1);
    if (!ahb_response)
      fail("access right after core reset: OKAY");
  endtask

  task automatic ahb_reset_pulse(input logic [16:0] address, input int delay, input int length);
    logic [31:0] follow_address;
    logic [31:0] follow_data;
    bit          follow_write;

    pc++;
    if (prog_mem[pc][159:128] != OP_FOLLOW)
      fail("AHB reset without its follow-up access");
    follow_address = arg(0);
    follow_data    = arg(1);
    follow_write   = arg(2) != 0;

    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b0;
    hsize  = 3'd2;
    if (hready !== 1'b1)
      fail("slave busy before the AHB reset case");
    @(negedge hclk);
    ahb_idle();
    repeat (delay - 1) @(negedge hclk);

    $display("AHB reset %0d cycles into a table read, read %0s", delay,
             hreadyout === 1'b1 ? "already complete" : "open");
    hresetn = 1'b0;
    #1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("slave not idle in AHB reset");
    repeat (length) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("slave not idle in AHB reset");
    end

    hresetn = 1'b1;
    ahb_transfer(follow_address[16:0], follow_write, 3'd2, follow_data, 1'b1);
    if (ahb_response)
      fail($sformatf("first access after AHB reset at %h: ERROR", follow_address));
    else if (!follow_write && ahb_rdata !== follow_data)
      fail($sformatf("first read after AHB reset at %h: expected %h, seen %h", follow_address,
                     follow_data, ahb_rdata));
  endtask

  // A write whose data phase is cut by hresetn after delay hclk cycles. It must still be open
  // then, so that the reset and not the acknowledge ends it.
  task automatic cut_write(input logic [16:0] address, input logic [31:0] wdata, input int delay,
                           input int length);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = 1'b1;
    hsize  = 3'd2;
    if (hready !== 1'b1)
      fail("slave busy before the cut-off write");
    @(negedge hclk);
    ahb_idle();
    hwdata = wdata;
    repeat (delay - 1) begin
      if (hreadyout !== 1'b0)
        break;
      @(negedge hclk);
    end
    if (hreadyout !== 1'b0 || hresp !== 1'b0)
      fail($sformatf("write of %h to %h ended before the AHB reset %0d cycles into it", wdata,
                     address, delay));

    $display("AHB reset %0d cycles into a write of %h to %h", delay, wdata, address);
    hresetn = 1'b0;
    #1;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail("slave not idle in AHB reset");
    repeat (length) begin
      @(negedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("slave not idle in AHB reset");
    end
    hresetn = 1'b1;
  endtask

  task automatic short_reset(input int length, input int delay, input logic [31:0] value);
    bit performed;

    @(negedge clk_core);
    core_reset_assert();
    repeat (length) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (delay) @(negedge hclk);
    ahb_transfer(CONFIG, 1'b1, 3'd2, value);
    performed = !ahb_response;
    $display("core reset of %0d cycles, access %0d hclk cycles later: %0s", length, delay,
             performed ? "OKAY" : "ERROR");
    wait_ready();
    ahb_read(CONFIG, performed ? value : 32'h0);
  endtask

  // Pin asserted at a known phase after a clk_core edge inside an output burst. The outputs
  // must clear just after the second edge that samples it low, and core-ready must stay low
  // for 16 cycles after the second edge that samples the release.
  task automatic timed_reset(input int offset, input int assert_ps, input int length,
                             input int release_ps);
    realtime edge_time;
    realtime effect_time;

    while (stream_busy && stream_pos < offset)
      @(negedge clk_core);
    @(posedge clk_core);
    #(assert_ps / 1000.0);
    if (trk_valid !== 1'b1)
      fail("timed core reset outside an output burst");
    core_reset_assert();
    if (test_mode) begin
      #(0.5);
      check_reset_outputs("core reset with test_mode, 0.5 ns after the pin");
    end else begin
      @(posedge clk_core);
      #(0.5);
      if (trk_valid !== 1'b1)
        fail("core reset acted at the first clk_core edge that sampled it");
      @(posedge clk_core);
      #(0.5);
      check_reset_outputs("core reset, just after the second clk_core edge");
    end

    repeat (length) @(posedge clk_core);
    edge_time = $realtime;
    #(release_ps / 1000.0);
    rst_core_n  = 1'b1;
    effect_time = test_mode ? edge_time : edge_time + 2.0 * core_period;
    $display("core reset %0d ps after a clk_core edge, released %0d ps after one, test_mode %0d",
             assert_ps, release_ps, test_mode);
    wait_ready(effect_time + READY_CYCLES * core_period);
  endtask

  // test_mode bypass: with clk_core stopped the pin alone must clear the outputs
  task automatic stopped_reset(input int offset, input int low_ns);
    realtime first_edge;

    while (stream_busy && stream_pos < offset)
      @(negedge clk_core);
    core_clock_hold = 1'b1;
    #(core_period);
    if (trk_valid !== 1'b1)
      fail("clk_core stopped outside an output burst");
    core_reset_assert();
    #(2.0);
    check_reset_outputs("core reset with clk_core stopped");
    #(low_ns);
    rst_core_n = 1'b1;
    #(2.0);
    check_reset_outputs("core reset released with clk_core stopped");
    @(negedge hclk);
    core_clock_hold = 1'b0;
    @(posedge clk_core);
    first_edge = $realtime;
    $display("core reset of %0d ns with clk_core stopped", low_ns);
    wait_ready(first_edge + (READY_CYCLES - 1) * core_period);
  endtask

  task automatic no_take(input logic [16:0] address, input logic [31:0] wdata, input int mode,
                         input bit write);
    @(negedge hclk);
    hsel   = mode != 2;
    htrans = mode == 0 ? 2'b00 : mode == 1 ? 2'b01 : 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;
    hready_low = mode == 3;
    if (hreadyout !== 1'b1)
      fail("slave busy before an idle transfer");
    @(negedge hclk);
    ahb_idle();
    hready_low = 1'b0;
    hwdata = wdata;
    repeat (2) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("transfer mode %0d at %h was answered", mode, address));
      @(negedge hclk);
    end
  endtask

  task automatic run_program();
    logic [31:0] opcode;

    pc = 0;
    forever begin
      opcode = prog_mem[pc][159:128];
      case (opcode)
        OP_END:
          return;
        OP_WRITE:
          ahb_write(address_arg(0), arg(1));
        OP_READ:
          ahb_read(address_arg(0), arg(1));
        OP_READ_EITHER: begin
          ahb_transfer(address_arg(0), 1'b0, 3'd2, 32'h0);
          if (ahb_response)
            fail($sformatf("read of %h: ERROR", arg(0)));
          else if (ahb_rdata !== arg(1) && ahb_rdata !== arg(2))
            fail($sformatf("read of %h: expected %h or %h, seen %h", arg(0), arg(1), arg(2),
                           ahb_rdata));
        end
        OP_STREAM:
          stream(arg(0), arg(1) != 0, 1);
        OP_STREAM_BG: begin
          automatic int count = arg(0);
          stream_busy = 1'b1;
          fork
            stream(count, 1'b0, 1);
          join_none
        end
        OP_WAIT_STREAM:
          while (stream_busy)
            @(negedge clk_core);
        OP_DRAIN:
          drain();
        OP_IDLE:
          repeat (arg(0)) @(negedge clk_core);
        OP_ERROR_XFER: begin
          ahb_transfer(address_arg(0), arg(3) != 0, 3'(arg(2)), arg(1));
          if (!ahb_response)
            fail($sformatf("%s at %h size %0d: OKAY", arg(3) != 0 ? "write" : "read", arg(0),
                           arg(2)));
        end
        OP_NO_TAKE:
          no_take(address_arg(0), arg(1), arg(2), arg(3) != 0);
        // without an address, the write after the reset sets CTRL.ENABLE
        OP_CORE_RESET:
          core_reset_pulse(arg(0), arg(1), arg(2) != 0 ? address_arg(2) : CTRL,
                           arg(2) != 0 ? arg(3) : 32'h1);
        OP_RESET_IN_XFER:
          reset_in_transfer(address_arg(0), arg(1), arg(2) != 0, $signed(arg(3)));
        OP_HRESET:
          ahb_reset_pulse(address_arg(0), arg(1), arg(2));
        OP_SHORT_RESET:
          short_reset(arg(0), arg(1), arg(2));
        OP_WAIT_READY:
          wait_ready();
        OP_CONFIG_STREAM:
          config_stream(arg(0), arg(1));
        OP_DISABLE_STREAM:
          disable_stream(arg(0), arg(1), arg(2));
        OP_TEST_MODE:
          test_mode = arg(0) != 0;
        OP_TIMED_RESET:
          timed_reset(arg(0), arg(1), arg(2), arg(3));
        OP_STOPPED_RESET:
          stopped_reset(arg(0), arg(1));
        OP_STROBES:
          strobes(arg(0));
        OP_REPEAT:
          stream_repeat(arg(0), arg(1));
        OP_CUT_WRITE:
          cut_write(address_arg(0), arg(1), arg(2), arg(3));
        // a watchdog lapses when its program ends
        OP_WATCHDOG: begin
          automatic real limit = arg(0) * 1000.0;
          automatic int  owner = program_number;
          fork
            begin
              #(limit);
              if (owner == program_number) begin
                fail("watchdog expired");
                finish_bench();
              end
            end
          join_none
        end
        default: begin
          fail($sformatf("unknown opcode %0d at record %0d", opcode, pc));
          return;
        end
      endcase
      pc++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic load_case(input string name);
    for (int i = 0; i < PROG_DEPTH; i++)
      prog_mem[i] = '0;
    for (int i = 0; i < SEG_DEPTH; i++)
      seg_mem[i] = '0;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = '0;
    $readmemh($sformatf("%s/%s.prog", case_dir, name), prog_mem);
    $readmemh($sformatf("%s/%s.seg", case_dir, name), seg_mem);
    $readmemh($sformatf("%s/%s.exp", case_dir, name), exp_mem);
    if (candidates != 24)
      $readmemh($sformatf("%s/c%0d/%s.exp", case_dir, candidates, name), exp_mem);
    seg_pointer = 0;
    exp_pointer = 0;
  endtask

  // Each program expects the state after reset, so the core is reset before every program
  // but the first. Table contents are kept, and every program loads the rows it uses.
  task automatic restart_core();
    @(negedge clk_core);
    core_reset_assert();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready();
  endtask

  initial begin
    int start;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("candidates=%d", candidates));
    $display("run %s, CANDIDATES %0d", test_name, candidates);

    // +test takes one program or several separated by commas
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        programs.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    for (int k = 0; k <= MAX_CONFIGS; k++) begin
      config_start[k] = 0.0;
      config_done[k]  = 0.0;
    end

    // both resets together, then the programs
    repeat (8) @(negedge clk_core);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    wait_ready();
    foreach (programs[number]) begin
      if (number > 0)
        restart_core();
      program_number = number;
      load_case(programs[number]);
      $display("program %s", programs[number]);
      run_program();
      drain();
    end

    if (latency_max >= 0)
      $display("frames checked %0d, latency %0d to %0d cycles", frames_out, latency_min,
               latency_max);
`ifdef HOLD_COPY_CHECK
    $display("hold-copy loads checked %0d", hold_loads);
    if (frames_out > 0 && hold_loads == 0)
      fail("frames came out with no hold-copy load checked");
`endif
    if (spacing_max > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE cycles_per_frame %0d", spacing_max);
    end
    finish_bench();
  end

endmodule

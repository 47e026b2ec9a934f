--- a/model/ptd_model.py
+++ b/model/ptd_model.py
@@ -29,13 +29,15 @@
 FRAMES = 0x008
 FRAME_ERRORS = 0x00C
 ID = 0x010
-ID_VALUE = 0x50544401
+ID_VALUE = 0x50544402
+SECTOR_MASK = 0x014
 TABLE_BASE = 0x10000
 TABLE_STRIDE = 0x2000
 TABLE_END = TABLE_BASE + ENGINES * TABLE_STRIDE
 
-RESET_VALUES = {CTRL: 0, CONFIG: 0, FRAMES: 0, FRAME_ERRORS: 0, ID: ID_VALUE}
-WRITE_MASKS = {CTRL: 0x1, CONFIG: 0x33}
+RESET_VALUES = {CTRL: 0, CONFIG: 0, FRAMES: 0, FRAME_ERRORS: 0, ID: ID_VALUE,
+                SECTOR_MASK: 0}
+WRITE_MASKS = {CTRL: 0x1, CONFIG: 0x33, SECTOR_MASK: 0xFFF}
 
 OKAY = 0
 ERROR = 1
@@ -113,6 +115,12 @@
     return sectors
 
 
+def masked_frame(sectors, mask):
+    """The frame as the engines see it: every segment of a masked sector not valid."""
+    return [[segment._replace(valid=0) for segment in lane] if mask >> sector & 1 else lane
+            for sector, lane in enumerate(sectors)]
+
+
 # ----------------------------------------------------------------------------
 # Candidate lists
 # ----------------------------------------------------------------------------
@@ -217,7 +225,8 @@
             "bend": signed(word, 9)}
 
 
-def sector_detail(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT):
+def sector_detail(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
+    sectors = masked_frame(sectors, mask)
     pairs = candidate_list(sectors, sector, candidates)
     seeds = sectors[sector][:SEEDS]
     results = [seed_best(seed, pairs, ratio, tol) for seed in seeds]
@@ -249,12 +258,13 @@
             "winner": winner}
 
 
-def sector_word(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT):
-    return sector_detail(sectors, sector, tables, ratio, tol, candidates)["word"]
+def sector_word(sectors, sector, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
+    return sector_detail(sectors, sector, tables, ratio, tol, candidates, mask)["word"]
 
 
-def output_words(sectors, tables, ratio, tol, candidates=CANDIDATES_DEFAULT):
+def output_words(sectors, tables, ratio, tol, candidates=CANDIDATES_DEFAULT, mask=0):
     """The four 96-bit output words of a frame."""
+    sectors = masked_frame(sectors, mask)
     summary = [sector_word(sectors, s, tables, ratio, tol, candidates) for s in range(SECTORS)]
     return [summary[3 * k] | summary[3 * k + 1] << 32 | summary[3 * k + 2] << 64
             for k in range(4)]
@@ -312,6 +322,10 @@
     def tol(self):
         return (self.values[CONFIG] >> 4) & 3
 
+    @property
+    def mask(self):
+        return self.values[SECTOR_MASK]
+
     @staticmethod
     def legal(address, size):
         if size != 2 or address & 3:
@@ -423,6 +437,34 @@
 
     words = pack_frame(frame)
     assert unpack_frame(words) == frame
+
+    # a mask on either side of the wrap takes the pair away, and only that pair
+    frame = _blank_frame()
+    frame[11][0] = Segment(1, 3, 2045, -3)
+    frame[0][SEEDS + 0] = Segment(1, 3, 0, -3)
+    frame[0][1] = Segment(1, 3, 2, 3)
+    frame[11][SEEDS + 7] = Segment(1, 3, 2047, 3)
+    frame[6][0] = Segment(1, 2, 700, 0)
+    frame[6][SEEDS + 2] = Segment(1, 2, 700, 0)
+    for candidates in CANDIDATES_RANGE:
+        clear = [unpack_sector_word(sector_word(frame, s, tables, 0, 0, candidates))
+                 for s in range(SECTORS)]
+        assert clear[11]["code"] == 0 and clear[0]["code"] == 0, clear
+        for mask, lost in ((1 << 0, {0, 11}), (1 << 11, {0, 11}), (1 << 6, {6}),
+                           (0xFFF, set(range(SECTORS))), (0x7BE, set())):
+            for s in range(SECTORS):
+                word = unpack_sector_word(sector_word(frame, s, tables, 0, 0, candidates, mask))
+                assert word == (unpack_sector_word(pack_sector_word([0] * 4, 7, 0, 0))
+                                if s in lost else clear[s]), (mask, s, word)
+
+    registers = Registers()
+    assert registers.read(SECTOR_MASK) == (OKAY, 0)
+    assert registers.write(SECTOR_MASK, 0xFFFFFFFF) == OKAY
+    assert registers.read(SECTOR_MASK) == (OKAY, 0xFFF) and registers.mask == 0xFFF
+    assert registers.read(SECTOR_MASK + 4) == (ERROR, 0)
+    assert registers.read(ID) == (OKAY, 0x50544402)
+    registers.core_reset()
+    assert registers.mask == 0
     assert bank_address(11, 511, 1) == 0x1_0000 + 5 * 0x2000 + 8 * 1023 + 4
     assert decode_table(0x1_0000 + 2 * 0x2000 + 8 * 513) == (5, 1, 0)
     assert decode_table(0x1_C000) is None
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -139,6 +139,12 @@
                 self.write(ptd.bank_address(bank, row, 1), value >> 32)
                 self.loaded[bank].add(row)
 
+    def setting(self):
+        return self.registers.ratio, self.registers.tol, self.registers.mask
+
+    def write_mask(self, mask):
+        self.write(ptd.SECTOR_MASK, mask)
+
     # segment stream
     def expect(self, words, configs):
         sectors = ptd.unpack_frame(words)
@@ -147,13 +153,15 @@
                 assert not seed.valid or ptd.table_row(seed) in self.loaded[bank], (
                     self.name, bank, seed)
         for n in ptd.CANDIDATES_RANGE:
-            for ratio, tol in configs:
+            for config in configs:
+                # a setting without a mask takes the register's
+                ratio, tol, mask = (tuple(config) + (self.registers.mask,))[:3]
                 self.expected[n].append(ptd.output_words(sectors, self.registers.tables,
-                                                         ratio, tol, n))
+                                                         ratio, tol, n, mask))
 
     def cycles(self, cycles, configs=None, reset_at=None):
         """Append stream words; returns the number of frames marked."""
-        configs = configs or [(self.registers.ratio, self.registers.tol)]
+        configs = configs or [self.setting()]
         marked = 0
         for index, (strobe, data) in enumerate(cycles):
             if index == reset_at:
@@ -867,7 +875,7 @@
             for write in (1, 0):
                 program.op(OP_ERROR_XFER, address + offset, 0xFFFFFFFF, 2, write)
     # unmapped
-    for address in (0x014, 0x018, 0x020, 0x0FC, 0x100, 0x1000, 0x8000, 0xFFFC,
+    for address in (0x01C, 0x018, 0x020, 0x0FC, 0x100, 0x1000, 0x8000, 0xFFFC,
                     0x1C000, 0x1C008, 0x1E004, 0x1FFFC):
         for write in (1, 0):
             program.op(OP_ERROR_XFER, address, 0xFFFFFFFF, 2, write)
@@ -893,7 +901,7 @@
     # an error followed at once by a legal access
     program.op(OP_ERROR_XFER, ptd.CONFIG, 0x11, 0, 1)
     program.configure(2, 3)
-    program.op(OP_ERROR_XFER, 0x014, 0, 2, 0)
+    program.op(OP_ERROR_XFER, 0x018, 0, 2, 0)
     program.read(ptd.CONFIG)
     program.read(ptd.ID)
     return program
@@ -1217,8 +1225,332 @@
     return program
 
 
+# ----------------------------------------------------------------------------
+# Sector mask
+# ----------------------------------------------------------------------------
+
+MASK_ROWS = (0, 100, 200, 250, 300, 511)
+CODE_NONE = ptd.pack_sector_word([0] * 4, 7, 0, 0)
+
+
+def edge_pairs_frame(sector):
+    """Pairs of a sector with both neighbours, each beating a worse pair of that neighbour.
+
+    With RATIO 0 and TOL 0 a pair matches only where dphi equals both slopes, so
+    every slope below is used by exactly one pair.
+    """
+    left = (sector + ptd.SECTORS - 1) % ptd.SECTORS
+    right = (sector + 1) % ptd.SECTORS
+    far = (sector + 6) % ptd.SECTORS
+    outer = ptd.SEEDS
+    sectors = blank_frame()
+
+    # own pair, and the sector's seed 1 on the right neighbour's slot 0
+    sectors[sector][0] = Segment(1, 3, 400, 4)
+    sectors[sector][outer + 3] = Segment(1, 3, 396, 4)
+    sectors[sector][1] = Segment(1, 2, 2044, -4)
+    sectors[right][outer + 0] = Segment(1, 3, 0, -4)
+
+    # left neighbour: seed 0 on the sector's slot 0, seed 1 on a worse own pair
+    sectors[left][0] = Segment(1, 3, 2045, -5)
+    sectors[sector][outer + 0] = Segment(1, 3, 2, -5)
+    sectors[left][1] = Segment(1, 3, 1000, 7)
+    sectors[left][outer + 2] = Segment(1, 3, 993, 7)
+
+    # right neighbour: seed 1 on the sector's slot 7, seed 0 on a worse own pair
+    sectors[right][1] = Segment(1, 2, 3, 6)
+    sectors[sector][outer + 7] = Segment(1, 3, 2045, 6)
+    sectors[right][0] = Segment(1, 3, 1200, 8)
+    sectors[right][outer + 4] = Segment(1, 1, 1192, 8)
+
+    # a sector the mask must leave alone
+    sectors[far][0] = Segment(1, 1, 800, 2)
+    sectors[far][outer + 1] = Segment(1, 2, 798, 2)
+    return sectors
+
+
+def sector_words(frame, tables, ratio, tol, mask, candidates=ptd.CANDIDATES_DEFAULT):
+    return [ptd.sector_word(frame, s, tables, ratio, tol, candidates, mask)
+            for s in range(ptd.SECTORS)]
+
+
+def check_edge_pairs(frame, sector, tables, mask):
+    """The mask of the sector takes its own word and both neighbours' pairs with it."""
+    left = (sector + ptd.SECTORS - 1) % ptd.SECTORS
+    right = (sector + 1) % ptd.SECTORS
+    for n in ptd.CANDIDATES_RANGE:
+        clear = sector_words(frame, tables, 0, 0, 0, n)
+        masked = sector_words(frame, tables, 0, 0, mask, n)
+        assert masked[sector] == CODE_NONE != clear[sector]
+        for neighbour, winner in ((left, 1), (right, 0)):
+            before = ptd.unpack_sector_word(clear[neighbour])
+            after = ptd.unpack_sector_word(masked[neighbour])
+            seed = frame[neighbour][winner]
+            assert after["code"] != 7 and after["phi"] != before["phi"], (n, neighbour)
+            assert after["bend"] == seed.slope, (n, neighbour, after)
+        for other in range(ptd.SECTORS):
+            if other not in (left, sector, right) and not mask >> other & 1:
+                assert masked[other] == clear[other]
+
+
+def mask_ring():
+    program = Program("mask_ring", 25)
+    program.op(OP_WATCHDOG, 400)
+    rng = program.rng
+    rows = edge_rows(rng, 2)
+    for bank in rows:
+        bank.update(MASK_ROWS)
+    program.load_rows(rows)
+    tables = program.registers.tables
+    program.configure(0, 0)
+    program.enable()
+
+    # an interior sector, then sector 0 and sector 11 across the wrap
+    for sector in (5, 0, 11):
+        frame = edge_pairs_frame(sector)
+        check_edge_pairs(frame, sector, tables, 1 << sector)
+        program.write_mask(0)
+        program.stream(program.frame_cycles([frame]))
+        program.write_mask(1 << sector)
+        program.read(ptd.SECTOR_MASK)
+        program.stream(program.frame_cycles([frame, edge_pairs_frame((sector + 6) % 12)]
+                                            + [program.random_frame() for _ in range(2)]))
+
+    # both sides of the wrap at once
+    program.write_mask(0x801)
+    program.stream(program.frame_cycles([edge_pairs_frame(0), edge_pairs_frame(11)], gap=1))
+
+    # every sector masked
+    program.write_mask(0xFFF)
+    frames = [edge_pairs_frame(5)] + [program.random_frame() for _ in range(5)]
+    for frame in frames:
+        assert sector_words(frame, tables, 0, 0, 0xFFF) == [CODE_NONE] * ptd.SECTORS
+    program.stream(program.frame_cycles(frames))
+
+    # each sector alone, crowded at the edges
+    program.configure(0, 3)
+    for sector in range(ptd.SECTORS):
+        program.write_mask(1 << sector)
+        program.stream(program.frame_cycles(
+            [program.random_frame(near_edge=0.45) for _ in range(3)]))
+
+    # random masks and settings
+    for number in range(24):
+        program.configure(rng.randrange(4), rng.randrange(4))
+        mask = (0, 0xFFF)[number % 2] if number % 8 == 7 else rng.getrandbits(12)
+        program.write_mask(mask)
+        frames = [program.random_frame(near_edge=0.4) for _ in range(6)]
+        program.stream(program.frame_cycles(frames, gap=rng.randrange(2)))
+    program.op(OP_DRAIN)
+    program.read(ptd.SECTOR_MASK)
+    program.read_counters()
+    return program
+
+
+def distinct_frame(program, settings):
+    """A random frame whose output changes at every step through the settings."""
+    tables = program.registers.tables
+    while True:
+        frame = program.random_frame()
+        outputs = [ptd.output_words(frame, tables, *setting) for setting in settings]
+        if all(a != b for a, b in zip(outputs, outputs[1:])):
+            return frame
+
+
+def mask_inflight():
+    program = Program("mask_inflight", 26)
+    program.op(OP_WATCHDOG, 400)
+    rng = program.rng
+    program.load_rows(edge_rows(rng, 2))
+    program.configure(2, 1)
+    program.write_mask(0x040)
+    program.enable()
+
+    # mask writes, and one CONFIG write, landing while frames stream back to back
+    changes = [(ptd.SECTOR_MASK, 0x001), (ptd.SECTOR_MASK, 0x800), (ptd.SECTOR_MASK, 0x0F0),
+               (ptd.CONFIG, config_value(0, 3)), (ptd.SECTOR_MASK, 0xFFF),
+               (ptd.SECTOR_MASK, 0x000), (ptd.SECTOR_MASK, 0x421), (ptd.SECTOR_MASK, 0x30C)]
+    settings = [program.setting()]
+    for address, value in changes:
+        program.registers.write(address, value)
+        settings.append(program.setting())
+    program.registers.write(ptd.CONFIG, config_value(2, 1))
+    program.registers.write(ptd.SECTOR_MASK, 0x040)
+
+    frames = [distinct_frame(program, [(ratio, tol, ptd.CANDIDATES_DEFAULT, mask)
+                                       for ratio, tol, mask in settings])
+              for _ in range(80)]
+    cycles = program.frame_cycles(frames)
+    program.cycles(cycles, configs=settings)
+    program.op(OP_CONFIG_STREAM, len(cycles), len(changes))
+    for number, (address, value) in enumerate(changes):
+        program.op(OP_CONFIG_AT, 10 + 37 * number + (number % 3), value, address)
+    for address, value in changes:
+        program.registers.write(address, value)
+    program.op(OP_DRAIN)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.CONFIG)
+    program.read_counters()
+
+    # the last mask stays in use
+    program.stream(program.frame_cycles([program.random_frame() for _ in range(8)]))
+    program.op(OP_DRAIN)
+    program.read_counters()
+    return program
+
+
+def mask_regs():
+    program = Program("mask_regs", 27)
+    program.op(OP_WATCHDOG, 200)
+    program.read(ptd.ID)
+    program.read(ptd.SECTOR_MASK)
+
+    # reserved bits, and no effect on the other registers
+    program.write_mask(0xFFFFFFFF)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.CTRL)
+    program.read(ptd.CONFIG)
+    program.write(ptd.CONFIG, 0x33)
+    program.write(ptd.CTRL, 1)
+    program.read(ptd.SECTOR_MASK)
+    program.write_mask(0xFFFFF000)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.CONFIG)
+    program.read(ptd.CTRL)
+    for bit in range(12):
+        program.write_mask(1 << bit)
+        program.read(ptd.SECTOR_MASK)
+    for value in (0xA5A5A5A5, 0x5A5A5A5A):
+        program.write_mask(value)
+        program.read(ptd.SECTOR_MASK)
+    program.write(ptd.CTRL, 0)
+    program.write(ptd.CONFIG, 0)
+    program.read(ptd.SECTOR_MASK)
+
+    # the register window ends at 0x017, and 0x014 has no aliases
+    for address in (0x018, 0x01C, 0x034, 0x054, 0x094, 0x114, 0x414, 0x8014, 0x1C014):
+        for write in (1, 0):
+            program.op(OP_ERROR_XFER, address, 0xFFFFFFFF, 2, write)
+    program.read(ptd.SECTOR_MASK)
+    for size in (0, 1, 3, 4):
+        for write in (1, 0):
+            program.op(OP_ERROR_XFER, ptd.SECTOR_MASK, 0x0F0F, size, write)
+    for offset in (1, 2, 3):
+        for write in (1, 0):
+            program.op(OP_ERROR_XFER, ptd.SECTOR_MASK + offset, 0x0F0F, 2, write)
+    program.read(ptd.SECTOR_MASK)
+    for mode in (NO_TAKE_IDLE, NO_TAKE_BUSY, NO_TAKE_UNSELECTED, NO_TAKE_NOT_READY):
+        program.op(OP_NO_TAKE, ptd.SECTOR_MASK, 0x123, mode, 1)
+    program.read(ptd.SECTOR_MASK)
+
+    # writes to the read-only registers leave the mask
+    for address in (ptd.FRAMES, ptd.FRAME_ERRORS, ptd.ID):
+        program.op(OP_WRITE, address, 0xFFFFFFFF)
+        program.read(address)
+    program.read(ptd.SECTOR_MASK)
+    program.write_mask(0)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.ID)
+    return program
+
+
+def mask_core_reset():
+    program = Program("mask_core_reset", 28)
+    program.op(OP_WATCHDOG, 400)
+    rng = program.rng
+    program.load_rows(edge_rows(rng, 1))
+    program.configure(2, 2)
+    program.write_mask(0x6C9)
+    program.enable()
+
+    # core reset in back-to-back masked frames, a mask write in the first cycle after it
+    frames = [program.random_frame() for _ in range(60)]
+    cycles = program.frame_cycles(frames)
+    reset_at = 130
+    program.cycles(cycles, reset_at=reset_at)
+    program.op(OP_STREAM_BG, len(cycles))
+    program.op(OP_CORE_RESET, reset_at, CORE_RESET_CYCLES, ptd.SECTOR_MASK, 0xFFF)
+    program.op(OP_WAIT_READY)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.CTRL)
+    program.read(ptd.CONFIG)
+    program.op(OP_WAIT_STREAM)
+    program.op(OP_DRAIN)
+    program.read_counters()
+
+    # frames after it use no mask
+    program.configure(2, 2)
+    program.enable()
+    program.stream(program.frame_cycles([program.random_frame() for _ in range(16)]))
+    program.op(OP_DRAIN)
+    program.read_counters()
+
+    # a reset at a known phase inside an output burst
+    program.configure(1, 3)
+    program.write_mask(0x9A5)
+    program.enable()
+    frames = [program.random_frame() for _ in range(24)]
+    cycles = program.frame_cycles(frames)
+    offset = 44
+    program.cycles(cycles, reset_at=offset + 1)
+    program.op(OP_STREAM_BG, len(cycles))
+    program.op(OP_TIMED_RESET, offset, 3300, 8, 4400)
+    program.read(ptd.SECTOR_MASK)
+    program.op(OP_WAIT_STREAM)
+    program.op(OP_DRAIN)
+    program.read_counters()
+    program.configure(1, 3)
+    program.enable()
+    program.stream(program.frame_cycles([program.random_frame() for _ in range(8)], gap=1))
+    program.op(OP_DRAIN)
+    program.read(ptd.SECTOR_MASK)
+    program.read_counters()
+    return program
+
+
+def mask_ahb_reset():
+    program = Program("mask_ahb_reset", 29)
+    program.op(OP_WATCHDOG, 400)
+    rng = program.rng
+    program.load_rows(edge_rows(rng, 1))
+    table_word = ptd.bank_address(9, 321, 1)
+    program.write(table_word, 0x600DF00D)
+    program.configure(3, 2)
+    mask = 0x2C1
+    program.write_mask(mask)
+    program.enable()
+
+    # AHB resets during mask and table reads while masked frames run
+    frames = [program.random_frame() for _ in range(100)]
+    cycles = program.frame_cycles(frames)
+    program.cycles(cycles)
+    program.op(OP_STREAM_BG, len(cycles))
+    for number, (delay, length) in enumerate(((1, 1), (2, 2), (3, 1), (5, 3), (2, 1))):
+        interrupted = (ptd.SECTOR_MASK, table_word)[number % 2]
+        program.op(OP_HRESET, interrupted, delay, length)
+        if number % 2:
+            program.op(OP_FOLLOW, ptd.SECTOR_MASK, mask, 0)
+        else:
+            program.op(OP_FOLLOW, table_word, 0x600DF00D, 0)
+    program.op(OP_WAIT_STREAM)
+    program.op(OP_DRAIN)
+    program.read(ptd.SECTOR_MASK)
+    program.read(ptd.CTRL)
+    program.read(ptd.CONFIG)
+    program.read_counters()
+
+    # the kept mask still acts, and a new one takes over
+    program.stream(program.frame_cycles([program.random_frame() for _ in range(6)]))
+    program.write_mask(0x000)
+    program.stream(program.frame_cycles([program.random_frame() for _ in range(6)]))
+    program.op(OP_DRAIN)
+    program.read_counters()
+    return program
+
+
 RUNS = (workload, tables, config_changes, band, ring, framing, ahb_errors, core_reset,
-        ahb_reset, short_reset, dense, test_mode, error_limit, frame_limit)
+        ahb_reset, short_reset, dense, test_mode, error_limit, frame_limit, mask_ring,
+        mask_inflight, mask_regs, mask_core_reset, mask_ahb_reset)
 
 
 # ----------------------------------------------------------------------------
--- a/tb/drizzly_ptd_tb.sv
+++ b/tb/drizzly_ptd_tb.sv
@@ -50,7 +50,7 @@
   localparam logic [16:0] CTRL   = 17'h00000;
   localparam logic [16:0] CONFIG = 17'h00004;
   localparam logic [16:0] ID     = 17'h00010;
-  localparam logic [31:0] ID_VALUE = 32'h50544401;
+  localparam logic [31:0] ID_VALUE = 32'h50544402;
 
   localparam real HCLK_PERIOD = 20.0;
   localparam real HCLK_PHASE  = 3.7;
@@ -152,6 +152,8 @@
   string test_name  = "workload";
   string case_dir   = "tests/cases";
   int    candidates = 24;
+  string programs [$];
+  int    program_number = 0;
 
   // --------------------------------------------------------------------------
   // Error reporting
@@ -560,9 +562,12 @@
     return prog_mem[pc][112 - 32 * field -: 17];
   endfunction
 
+  // A write record without an address is to CONFIG. Any other register written is part of
+  // the frame's setting in the same way, so configuration k is the state after write k.
   task automatic config_stream(input int count, input int writes);
-    logic [31:0] offsets [MAX_CONFIGS + 1];
-    logic [31:0] values  [MAX_CONFIGS + 1];
+    logic [31:0] offsets   [MAX_CONFIGS + 1];
+    logic [31:0] values    [MAX_CONFIGS + 1];
+    logic [16:0] addresses [MAX_CONFIGS + 1];
 
     for (int k = 1; k <= writes; k++) begin
       pc++;
@@ -570,6 +575,7 @@
         fail("configuration stream without its writes");
       offsets[k]      = arg(0);
       values[k]       = arg(1);
+      addresses[k]    = arg(2) != 0 ? address_arg(2) : CONFIG;
       config_start[k] = 1.0e18;
       config_done[k]  = 1.0e18;
     end
@@ -582,11 +588,11 @@
         for (int k = 1; k <= writes; k++) begin
           while (stream_busy && stream_pos < int'(offsets[k]))
             @(negedge clk_core);
-          ahb_transfer(CONFIG, 1'b1, 3'd2, values[k]);
+          ahb_transfer(addresses[k], 1'b1, 3'd2, values[k]);
           config_start[k] = ahb_address_time;
           config_done[k]  = ahb_done_time;
           if (ahb_response)
-            fail("configuration write: ERROR");
+            fail($sformatf("configuration write to %h: ERROR", addresses[k]));
         end
       end
     join
@@ -631,7 +637,8 @@
   endtask
 
   // the access after a core reset is made in the first hclk cycle after the release
-  task automatic core_reset_pulse(input int offset, input int length);
+  task automatic core_reset_pulse(input int offset, input int length, input logic [16:0] address,
+                                  input logic [31:0] wdata);
     reset_done   = 1'b0;
     reset_at_pos = offset;
     while (!reset_done)
@@ -639,9 +646,9 @@
     reset_at_pos = -1;
     repeat (length) @(negedge clk_core);
     rst_core_n = 1'b1;
-    ahb_transfer(CTRL, 1'b1, 3'd2, 32'h1);
+    ahb_transfer(address, 1'b1, 3'd2, wdata);
     if (!ahb_response)
-      fail("access right after core reset: OKAY");
+      fail($sformatf("write to %h right after core reset: OKAY", address));
   endtask
 
   task automatic reset_in_transfer(input logic [16:0] address, input logic [31:0] wdata,
@@ -865,8 +872,10 @@
         end
         OP_NO_TAKE:
           no_take(address_arg(0), arg(1), arg(2), arg(3) != 0);
+        // without an address, the write after the reset sets CTRL.ENABLE
         OP_CORE_RESET:
-          core_reset_pulse(arg(0), arg(1));
+          core_reset_pulse(arg(0), arg(1), arg(2) != 0 ? address_arg(2) : CTRL,
+                           arg(2) != 0 ? arg(3) : 32'h1);
         OP_RESET_IN_XFER:
           reset_in_transfer(address_arg(0), arg(1), arg(2) != 0, $signed(arg(3)));
         OP_HRESET:
@@ -889,13 +898,17 @@
           strobes(arg(0));
         OP_REPEAT:
           stream_repeat(arg(0), arg(1));
+        // a watchdog lapses when its program ends
         OP_WATCHDOG: begin
           automatic real limit = arg(0) * 1000.0;
+          automatic int  owner = program_number;
           fork
             begin
               #(limit);
-              fail("watchdog expired");
-              finish_bench();
+              if (owner == program_number) begin
+                fail("watchdog expired");
+                finish_bench();
+              end
             end
           join_none
         end
@@ -912,29 +925,54 @@
   // Run
   // --------------------------------------------------------------------------
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("cases=%s", case_dir));
-    void'($value$plusargs("candidates=%d", candidates));
-    $display("run %s, CANDIDATES %0d", test_name, candidates);
-
+  task automatic load_case(input string name);
     for (int i = 0; i < PROG_DEPTH; i++)
       prog_mem[i] = '0;
     for (int i = 0; i < SEG_DEPTH; i++)
       seg_mem[i] = '0;
     for (int i = 0; i < EXP_DEPTH; i++)
       exp_mem[i] = '0;
+    $readmemh($sformatf("%s/%s.prog", case_dir, name), prog_mem);
+    $readmemh($sformatf("%s/%s.seg", case_dir, name), seg_mem);
+    $readmemh($sformatf("%s/%s.exp", case_dir, name), exp_mem);
+    if (candidates != 24)
+      $readmemh($sformatf("%s/c%0d/%s.exp", case_dir, candidates, name), exp_mem);
+    seg_pointer = 0;
+    exp_pointer = 0;
+  endtask
+
+  // Each program expects the state after reset, so the core is reset before every program
+  // but the first. Table contents are kept, and every program loads the rows it uses.
+  task automatic restart_core();
+    @(negedge clk_core);
+    core_reset_assert();
+    repeat (4) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    wait_ready();
+  endtask
+
+  initial begin
+    int start;
+
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("candidates=%d", candidates));
+    $display("run %s, CANDIDATES %0d", test_name, candidates);
+
+    // +test takes one program or several separated by commas
+    start = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        programs.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     for (int k = 0; k <= MAX_CONFIGS; k++) begin
       config_start[k] = 0.0;
       config_done[k]  = 0.0;
     end
-    $readmemh($sformatf("%s/%s.prog", case_dir, test_name), prog_mem);
-    $readmemh($sformatf("%s/%s.seg", case_dir, test_name), seg_mem);
-    $readmemh($sformatf("%s/%s.exp", case_dir, test_name), exp_mem);
-    if (candidates != 24)
-      $readmemh($sformatf("%s/c%0d/%s.exp", case_dir, candidates, test_name), exp_mem);
 
-    // both resets together, then the program
+    // both resets together, then the programs
     repeat (8) @(negedge clk_core);
     @(negedge hclk);
     hresetn = 1'b1;
@@ -942,8 +980,15 @@
     rst_core_n = 1'b1;
     checking = 1'b1;
     wait_ready();
-    run_program();
-    drain();
+    foreach (programs[number]) begin
+      if (number > 0)
+        restart_core();
+      program_number = number;
+      load_case(programs[number]);
+      $display("program %s", programs[number]);
+      run_program();
+      drain();
+    end
 
     if (latency_max >= 0)
       $display("frames checked %0d, latency %0d to %0d cycles", frames_out, latency_min,

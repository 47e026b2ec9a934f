# ----------------------------------------------------------------------------
# drizzly_ptd_eco.toml: sign-off of release 1.1, the sector mask ECO
# ----------------------------------------------------------------------------

# Release 1.1 is the 1.0 layout with the sector mask patched in. Its RTL,
# model and testbench are the 1.0 files with eco/*.patch applied, in
# build/r11/src, and its layout stages are in build/r11.
include  = ["signoff/drizzly_ptd.limits.toml", "signoff/decks/$decks.toml"]
name     = "drizzly_ptd-eco"
design   = "eco/design.json"
patience = 3

# The layout stage to judge: r11/final, or r11/route with -D stage=r11/route
[vars]
stage = "r11/final"
decks = "main"

[files]
synth = "build/r11/synth/drizzly_ptd.v"
def   = "build/$stage/drizzly_ptd.def"
gds   = "build/r11/final/drizzly_ptd.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/final/drizzly_ptd.def"
keep   = ["pins", "outline", "placement", "clock_tree"]
# The mask registers are new sinks of the core tree. The 1.0 cells listed
# after them drove nothing once the changed cones were patched in, and were
# removed by the patch stage (build/r11/route/removed_cells.txt, 199 cells).
except = ["u_core_regs.sector_mask*",
          "_099563_", "_099564_", "_099565_", "_099566_", "_099567_", "_099568_",
          "_099579_", "_105842_", "_105903_", "_105904_", "_105906_", "_106907_",
          "_123166_", "_123217_", "_123218_", "_123221_", "_123222_", "_127761_",
          "_127763_", "_127764_", "_127765_", "_127774_", "_127898_", "_127944_",
          "_127958_", "_127959_", "_127960_", "_127961_", "_127962_", "_127963_",
          "_127964_", "_127972_", "_127973_", "_127974_", "_127975_", "_127976_",
          "_128422_", "_128423_", "_128424_", "_128428_", "_128429_", "_128430_",
          "_128433_", "_128434_", "_128435_", "_128436_", "_128437_", "_128438_",
          "_128439_", "_128440_", "_128441_", "_128442_", "_128443_", "_128444_",
          "_128445_", "_148478_", "_148522_", "_148523_", "_153264_", "_153265_",
          "_153266_", "_153360_", "_153361_", "_153362_", "_153363_", "_153364_",
          "_153367_", "_153368_", "_153369_", "_153370_", "_153371_", "_153375_",
          "_153376_", "_153377_", "_153378_", "_153379_", "_153380_", "_153381_",
          "_153382_", "_153383_", "_153384_", "_153385_", "_153386_", "_153387_",
          "_153565_", "_157117_", "_157375_", "_168748_", "_168749_", "_168750_",
          "_168751_", "_168821_", "_168822_", "_168935_", "_168936_", "_168984_",
          "_171030_", "_171032_", "_171033_", "_171036_", "_171038_", "_171039_",
          "_171044_", "_177255_", "_177256_", "_177257_", "_177305_", "_177306_",
          "_178370_", "_178371_", "_178372_", "_178374_", "_178375_", "_178377_",
          "_178378_", "_178380_", "_178382_", "_178383_", "_178385_", "_178443_",
          "_178444_", "_178445_", "_179416_", "_181219_", "_181220_", "_181221_",
          "_181222_", "_181223_", "_181691_", "_181692_", "hold52083", "hold52564",
          "hold52663", "hold53801", "hold53892", "hold53958", "hold54473", "hold54590",
          "hold57933", "hold58537", "hold58878", "load_slew38615", "rebuffer18249",
          "rebuffer18250", "rebuffer18251", "rebuffer18252", "rebuffer18253",
          "rebuffer18254", "rebuffer18265", "rebuffer18266", "rebuffer18267",
          "rebuffer18300", "rebuffer18301", "rebuffer18304", "rebuffer18501",
          "rebuffer18502", "rebuffer18503", "rebuffer18504", "rebuffer18505",
          "rebuffer18536", "rebuffer19122", "rebuffer19123", "rebuffer19124",
          "rebuffer19125", "rebuffer19128", "rebuffer19129", "rebuffer19132",
          "rebuffer19134", "rebuffer19135", "rebuffer19137", "rebuffer19290",
          "rebuffer19292", "rebuffer19300", "rebuffer19301", "rebuffer19413",
          "rebuffer19436", "rebuffer19437", "rebuffer19446", "rebuffer20155",
          "rebuffer20162", "rebuffer20164", "rebuffer28211", "rebuffer28391",
          "rebuffer28392", "rebuffer28421", "rebuffer28422", "rebuffer28423",
          "rebuffer28504", "rebuffer28525", "rebuffer28526", "rebuffer28527",
          "rebuffer28528", "rebuffer31034", "rebuffer31658", "rebuffer34172",
          "rebuffer7848", "rebuffer7914", "rebuffer8098", "rebuffer8198"]
reason = "the mask registers are added to the core tree, and the listed 1.0 cells of the replaced read-mux, window-decode and valid-bit cones drive nothing after the patch"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# From the patch and its two repair rounds (block plan, section 10.5): 584
# cells of the patch and 323 of the rounds, with 15 % over that for a changed
# repair; no 1.0 cell moved; 2,622 nets rerouted, with the same margin.
[[goal]]
figure = "cells_added"
max    = 1050

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 230

[[goal]]
figure = "nets_rerouted"
max    = 3000

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drizzly_ptd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drizzly_ptd_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Decks: signoff/decks/$decks.toml, the main rules unless -D decks=extra
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Counter-limit runs of 1.0, on the patched bench. The coverage and mutant
# checks run them, and the bench check does not.
[[extra_bench]]
top      = "drizzly_ptd_tb"
files    = ["build/r11/src/tb/drizzly_ptd_tb.sv"]
plusargs = ["+test=error_limit +cases=build/r11/src/tests/cases",
            "+test=frame_limit +cases=build/r11/src/tests/cases"]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Quality bit 0 of every segment: only the high/low class (bit 1) is used
[[allow]]
what   = "unread_input"
names  = [
          "seg_data[19]", "seg_data[41]", "seg_data[63]", "seg_data[85]",
          "seg_data[107]", "seg_data[129]", "seg_data[151]", "seg_data[173]",
          "seg_data[195]", "seg_data[217]", "seg_data[239]", "seg_data[261]",
          "seg_data[283]", "seg_data[305]", "seg_data[327]", "seg_data[349]",
          "seg_data[371]", "seg_data[393]", "seg_data[415]", "seg_data[437]",
          "seg_data[459]", "seg_data[481]", "seg_data[503]", "seg_data[525]",
          "seg_data[547]", "seg_data[569]", "seg_data[591]", "seg_data[613]",
          "seg_data[635]", "seg_data[657]"
]
reason = "quality 2 and 3 count as high and 0 and 1 as low, so only quality bit 1 is read"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "core reset pin, asserted and released through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizer so the tester drives the core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.req", "u_core_regs.ack", "u_core_regs.core_ready"]
reason = "four-phase request and acknowledge, and the core-ready level"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata", "u_core_regs.rdata"]
reason = "held stable by the handshake from before the request rises until the acknowledge falls"


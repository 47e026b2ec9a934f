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


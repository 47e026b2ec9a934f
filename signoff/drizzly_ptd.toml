# ----------------------------------------------------------------------------
# drizzly_ptd.toml: sign-off configuration of the block
# ----------------------------------------------------------------------------

include  = ["signoff/drizzly_ptd.limits.toml", "signoff/decks/$decks.toml"]
design   = "design.json"
patience = 3

# The layout stage to judge: final, or an earlier one with -D stage=place
[vars]
stage = "final"
decks = "main"

[files]
synth = "build/synth/drizzly_ptd.v"
def   = "build/$stage/drizzly_ptd.def"
gds   = "build/final/drizzly_ptd.gds"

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

# Counter-limit runs, beyond the twelve that the design's bench may hold. The
# coverage and mutant checks run them, and the bench check does not.
[[extra_bench]]
top      = "drizzly_ptd_tb"
files    = ["tb/drizzly_ptd_tb.sv"]
plusargs = ["+test=error_limit", "+test=frame_limit"]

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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The own checks that make signoff runs, each on the fault it was seen to fail
# on. Every command passes its database to make with -o, because the content
# stamps of a copied build name another folder and every stage would be redone.

[[fault]]
name    = "floorplan_macro_rotated"
build   = "make plant-fault FAULT=macro_rotated FAULT_STAGE=place"
command = "make -o build/place/drizzly_ptd.odb check"
says    = "FAIL macro:orientation"
needs   = ["build/place/drizzly_ptd.odb", "build/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[fault]]
name    = "floorplan_routed_topmetal2"
build   = "make plant-fault FAULT=high_wire FAULT_STAGE=final"
command = "make -o build/final/drizzly_ptd.odb check-final"
says    = "FAIL layers:signal_wires"
needs   = ["build/final/drizzly_ptd.odb"]

[[fault]]
name    = "floorplan_routed_spare_cluster_removed"
build   = "make plant-fault FAULT=spare_cluster_removed FAULT_STAGE=final"
command = "make -o build/final/drizzly_ptd.odb check-final"
says    = "FAIL spares:reach"
needs   = ["build/final/drizzly_ptd.odb"]

[[fault]]
name    = "floorplan_routed_row_end_offgrid"
build   = "make plant-fault FAULT=row_end_offgrid FAULT_STAGE=final"
command = "make -o build/final/drizzly_ptd.odb check-final"
says    = "FAIL rows:ends"
needs   = ["build/final/drizzly_ptd.odb"]

[[fault]]
name    = "dr9_routed_sram_input_reset"
build   = "make plant-fault FAULT=sram_input_reset FAULT_STAGE=final"
command = "make -o build/final/drizzly_ptd.odb check-final"
says    = "FAIL dr9:sram_input_reset"
needs   = ["build/final/drizzly_ptd.odb"]

[[fault]]
name    = "scan_chain_cut"
build   = "make plant-scan-fault"
command = "make -o build/place/drizzly_ptd.odb scan-shift"
says    = "SCAN chain 7 length"
needs   = ["build/place/drizzly_ptd.odb", "build/place/scan_chains.txt"]

[[fault]]
name    = "reset_x_unreset_output"
build   = "python3 tests/reset_x/untie_reset.py build/final/drizzly_ptd.v build/final/drizzly_ptd.v --port trk_valid"
command = "make -o build/final/drizzly_ptd.odb reset-x-final"
says    = "X on trk_valid"
needs   = ["build/final/drizzly_ptd.v"]

[[fault]]
name    = "clock_report_sram_branch_late"
build   = "make plant-fault FAULT=sram_clock_late FAULT_STAGE=eco2"
command = "make -o build/eco2/drizzly_ptd.odb clock-report CLOCK_STAGE=eco2"
says    = "FAIL sram/slow"
needs   = ["build/eco2/drizzly_ptd.odb", "build/platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[fault]]
name    = "sram_timing_read_path_slow"
build   = "make plant-fault FAULT=sram_read_slow FAULT_STAGE=final"
command = "make -o build/final/drizzly_ptd.odb sram-timing"
says    = "SRAM TIMING FAIL"
needs   = ["build/final/drizzly_ptd.odb", "build/final_rc/parasitics/slow_1p08V_125C.spef",
           "build/final_rc/parasitics/fast_1p32V_m40C.spef"]

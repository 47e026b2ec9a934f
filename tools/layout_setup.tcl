# ----------------------------------------------------------------------------
# layout_setup.tcl: laypnr settings read by every layout stage
# ----------------------------------------------------------------------------

# laypnr's repairs buffer reset nets and SRAM inputs against crosstalk, which
# no sign-off limit asks for. On this block that strung some fifty repeaters
# in series on the core reset and undid setup repair, so the cures are off.
set_signoff_parts -noise_cures 0

# ----------------------------------------------------------------------
# taps.tcl    Well taps, end caps and rows cut around macros
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage macros

# Taps stand 25 um apart in a row and alternate between rows, so every
# cell lies within half of that of a tap on both of its wells.
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage taps

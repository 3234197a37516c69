# Well taps and row cuts around the macros

source flow/slice/libraries.tcl
open_stage floorplan

# Rows stop 1 um short of every macro, which is the keep-out that holds cells off the macro pin edges.
# Taps also serve as end caps, so every row piece in a channel between macros gets a tap at both ends.
set macro_halo 1.0
set tap_distance 25
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage taps

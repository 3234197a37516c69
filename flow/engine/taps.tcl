# Well taps and row cuts around the slices and staging macros

source flow/engine/libraries.tcl
open_stage floorplan

# Rows stop 2 um below each slice, which keeps cells and the band's straps off its pin edge.
set macro_halo_x 1.0
set macro_halo_y 2.0
set tap_distance 25
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance $tap_distance -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage taps

# Picture of a stage's DEF: PICTURE_DEF, PICTURE_PNG, PICTURE_LEFS for blocks, PICTURE_PIXELS

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef_file [concat [glob $platform/lef/fakeram7_*.lef $platform/lef/fakeregfile_*.lef] $env(PICTURE_LEFS)] {
    read_lef $lef_file
}
read_def $env(PICTURE_DEF)

set die [[ord::get_db_block] getDieArea]
set pixels 700
if {[info exists env(PICTURE_PIXELS)]} { set pixels $env(PICTURE_PIXELS) }
set microns_per_pixel [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDefUnits]) / $pixels}]

# Standard cells are drawn only in the detailed view; supply nets and fences would hide them.
save_image -resolution $microns_per_pixel \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} -display_option {{Misc/Detailed view} true} \
    $env(PICTURE_PNG)

# Kit views and run settings for every slice stage

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
set build build/rse_slice
if {[info exists env(SLICE_BUILD)]} { set build $env(SLICE_BUILD) }
set sdc_file constraints/rse_slice.func.sdc

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Corners
# One corner a session up to placement repair (SS, or LIB_CORNER for a timing view). From the clock
# tree on, a stage sets lib_corners to {SS FF} before sourcing this file and repairs at both.
# Layout uses the same two Vt flavours as synthesis, which keeps SLVT out of the slice.
if {![info exists lib_corners]} {
    set lib_corners SS
    if {[info exists env(LIB_CORNER)]} { set lib_corners $env(LIB_CORNER) }
}
set lib_corner [lindex $lib_corners 0]
set corner_names [lmap corner $lib_corners { string tolower $corner }]
if {[llength $lib_corners] > 1} { define_corners {*}$corner_names }

set lib_dir $platform/lib/NLDM
foreach corner $lib_corners corner_name $corner_names {
    set corner_option {}
    if {[llength $lib_corners] > 1} { set corner_option [list -corner $corner_name] }
    # The kit ships two releases of some FF views; the first release of each group matches the SS views.
    foreach vt {RVT LVT} {
        set groups {}
        foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
            set group [lindex [split [file tail $lib_file] _] 1]
            if {[dict exists $groups $group]} continue
            dict set groups $group $lib_file
            read_liberty {*}$corner_option $lib_file
        }
    }
    # The SRAM views are typical only and serve every corner.
    read_liberty {*}$corner_option $lib_dir/fakeram7_256x32.lib
    read_liberty {*}$corner_option $lib_dir/fakeregfile_64x64.lib
}

source $platform/setRC.tcl

# Stage databases
# Behind the tree the port budgets count from the registers' mean clock arrival, so a stage
# names the parasitics (a command) that should stand before the constraints are read.
proc open_stage {stage {parasitics {}}} {
    global build sdc_file
    read_db $build/$stage/$stage.odb
    if {$parasitics ne ""} { uplevel #0 $parasitics }
    read_sdc $sdc_file
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
}

# Hold margin of the repairs after the tree, on top of the constraints' hold uncertainty
# (Specification, Floorplan and clocking: hold margin)
set hold_margin 8


# The scan_en tree is the stitch stage's, sized for the shift and the slew limit. The repairs hold
# it dont_touch, so that they neither remove, resize nor buffer it on a constant net (review row H2),
# and the flag is lifted again before a stage saves its database.
proc enable_tree {} {
    return [list [get_nets -quiet {scan_en scan_en_*}] [get_cells -quiet scan_en_buffer_*]]
}
proc hold_enable_tree {} {
    lassign [enable_tree] nets cells
    if {[llength $nets] == 0} { error "no scan_en net found" }
    set_dont_touch $nets
    if {[llength $cells] > 0} { set_dont_touch $cells }
}
proc release_enable_tree {} {
    lassign [enable_tree] nets cells
    unset_dont_touch $nets
    if {[llength $cells] > 0} { unset_dont_touch $cells }
}

# Kit and slice views and run settings for every engine stage

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
set build build/rse_engine
if {[info exists env(ENGINE_BUILD)]} { set build $env(ENGINE_BUILD) }
set slice_build build/rse_slice
if {[info exists env(SLICE_BUILD)]} { set slice_build $env(SLICE_BUILD) }
set slice_views $slice_build/abstract
set sdc_file constraints/rse_engine.func.sdc

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $slice_views/rse_slice.lef

# Corners
# SS alone up to placement repair, with the slice's SS view. From the clock tree on, a stage sets
# lib_corners to {SS FF} before sourcing this file, and each corner takes the slice's view of its own.
if {![info exists lib_corners]} { set lib_corners SS }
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
    read_liberty {*}$corner_option $lib_dir/fakeram7_256x256.lib
    # From the clock tree on, the tree and the repairs read the slow view with the slice's port
    # budgets and mean clock latency in it (see flow/budget_view.py), so that the top keeps its side
    # of every slice port within its budget and clocks the slices' registers level with its own.
    set slice_view $slice_views/rse_slice_$corner_name.lib
    if {[info exists budget_view] && $budget_view && $corner eq "SS"} {
        set slice_view $slice_views/rse_slice_ss_budget.lib
    }
    read_liberty {*}$corner_option $slice_view
}

source $platform/setRC.tcl
source tools/layout_hooks.tcl

# Delay cells
# The kit's hold buffers (HB*) are slow buffers with a small input. Setup repair took them as
# rebuffers on the slices' crossbar nets, where chains of five to eight of them made the top's side
# of a slice port 130 ps longer than its budget (run FT1). They serve hold repair alone.
proc delay_cells {use} {
    set cells [get_lib_cells */HB*]
    if {[llength $cells] == 0} { error "libraries: no delay cell (HB*) found" }
    if {$use} { unset_dont_use $cells } else { set_dont_use $cells }
}

# Stage databases
# Behind the tree the port budgets count from the registers' mean clock arrival, so a stage
# names the parasitics (a command) that should stand before the constraints are read.
proc open_stage {stage {parasitics {}}} {
    global build sdc_file
    read_db $build/$stage/$stage.odb
    # Repairs would also buffer nets into and over hardened blocks against crosstalk, which no
    # limit of the specification asks for: in the routed repair that came to 6,074 buffers on
    # 5,776 nets, most of them over the slices.
    hook_no_crosstalk_buffering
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
set hold_margin 7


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

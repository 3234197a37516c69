# Kit views and run settings for every slice stage

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
set build build/rse_slice

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# One corner a session, the slow one unless a timing view asks for another
# Layout uses the same two Vt flavours as synthesis, which keeps SLVT out of the slice.
set lib_corner SS
if {[info exists env(LIB_CORNER)]} { set lib_corner $env(LIB_CORNER) }
set lib_dir $platform/lib/NLDM
# The kit ships two releases of some FF views; the first release of each group matches the SS views.
foreach vt {RVT LVT} {
    set groups {}
    foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2*.lib*]] {
        set group [lindex [split [file tail $lib_file] _] 1]
        if {[dict exists $groups $group]} continue
        dict set groups $group $lib_file
        read_liberty $lib_file
    }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

source $platform/setRC.tcl

# Stage databases
proc open_stage {stage} {
    global build
    read_db $build/$stage/$stage.odb
    read_sdc constraints/rse_slice.func.sdc
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
}

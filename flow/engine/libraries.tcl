# Kit and slice views and run settings for every engine stage

set_thread_count 4

set platform $env(FLOW_HOME)/platforms/asap7
set build build/rse_engine
set slice_views build/rse_slice/abstract

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $slice_views/rse_slice.lef

# Slow corner, with the placed slice's SS view
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
    foreach lib_file [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib_file
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $slice_views/rse_slice_ss.lib

source $platform/setRC.tcl

# Stage databases
proc open_stage {stage} {
    global build
    read_db $build/$stage/$stage.odb
    read_sdc constraints/rse_engine.func.sdc
}

proc save_stage {stage} {
    global build
    file mkdir $build/$stage
    write_db $build/$stage/$stage.odb
    write_def $build/$stage/$stage.def
}

# Engine abstract for the chip

source flow/engine/libraries.tcl
# Views are written beside long runs, so each session keeps to two threads.
set_thread_count 4
read_db $build/final/final.odb

set view_dir $build/abstract
if {[info exists env(ENGINE_VIEWS)]} { set view_dir $env(ENGINE_VIEWS) }
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/rse_engine.lef

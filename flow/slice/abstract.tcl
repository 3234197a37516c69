# Slice abstract for the engine

source flow/slice/libraries.tcl
read_db $build/final/final.odb

file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/rse_slice.lef

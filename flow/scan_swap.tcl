# Scan flop swap for the open block, shared by both levels

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Until the chains are stitched after placement, each SI pin is tied to its own D net, so the
# flop loads the same value whatever scan_en holds and stays equivalent to the RTL.
# The kit's scan flops only have QN. Flops with a Q output get an inverter behind QN.
# A level may keep some flops off scan altogether (scan_exclude, a regular expression on the name).
if {![info exists scan_exclude]} { set scan_exclude {^$} }

set swapped 0
set inverted 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name] && [regexp $scan_exclude [string map {\\ {}} $name]]} {
        incr kept
        continue
    }
    if {[string match DFFASR* $master_name]} {
        error "scan: $name ($master_name) has an asynchronous reset, and no scan flop of the kit has one"
    }
    if {![regexp {^DFF([HL])Q(N?)x([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge inverting drive vt]} continue

    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan: no scan flop SDF${edge}x${drive}_ASAP7_75t_${vt} for $name"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_net [[$inst findITerm [expr {$inverting eq "N" ? "QN" : "Q"}]] getNet]

    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} { $group addInst $scan_flop }
    [$scan_flop findITerm CLK] connect $clock_net
    [$scan_flop findITerm D] connect $data_net
    [$scan_flop findITerm SI] connect $data_net
    [$scan_flop findITerm SE] connect $scan_enable
    if {$inverting eq "N"} {
        if {$output_net ne "NULL"} { [$scan_flop findITerm QN] connect $output_net }
    } else {
        set inverted_net [odb::dbNet_create $block ${name}_qn]
        [$scan_flop findITerm QN] connect $inverted_net
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${vt}] ${name}_q_inverter]
        if {$group ne "NULL"} { $group addInst $inverter }
        [$inverter findITerm A] connect $inverted_net
        if {$output_net ne "NULL"} { [$inverter findITerm Y] connect $output_net }
        incr inverted
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $inverted of them with an inverter on QN, $kept kept off scan"

global_connect

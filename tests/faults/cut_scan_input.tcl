# Leaves the scan input of one flop on a net of its own, which breaks its chain

set database $env(FAULT_DATABASE)
read_db $database
set block [ord::get_db_block]

set inst [$block findInst $env(FAULT_INSTANCE)]
if {$inst eq "NULL"} { error "cut_scan_input: no instance $env(FAULT_INSTANCE) in $database" }
set iterm [$inst findITerm SI]
set chain_net [[$iterm getNet] getName]
$iterm disconnect
$iterm connect [odb::dbNet_create $block fault_open_scan_input]

# The database is replaced, not rewritten, so that a hard link to it keeps the original.
write_db $database.part
file rename -force $database.part $database
puts "cut_scan_input: [$inst getName]/SI taken off $chain_net"

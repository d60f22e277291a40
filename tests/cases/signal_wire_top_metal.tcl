# Signal wire on TopMetal1

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]

# Take the routed net that the core drives into pad_tx_data_0
set pin [[$block findInst pad_tx_data_0] findITerm c2p]
set net [$pin getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
    error "signal_wire_top_metal: [$net getName] has no wire, so [file tail $::env(DATABASE)] is not routed"
}

# Add a 50 um wire on TopMetal1 beside the pad pin, as a router escape would
lassign [$pin getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x - 50 * $dbu}] $y
$encoder end

write_db $::env(BAD_DATABASE)
puts [format "signal_wire_top_metal: added a 50 um TopMetal1 wire to %s at (%.2f, %.2f), wrote %s" \
    [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $::env(BAD_DATABASE)]

# Scan flop reset from another register

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the scan flop halfway along the name order and the one before it
set names {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]} {
        lappend names [$inst getName]
    }
}
set names [lsort -dictionary $names]
set middle [expr {[llength $names] / 2}]
set flop [$block findInst [lindex $names $middle]]
set register [$block findInst [lindex $names [expr {$middle - 1}]]]

# Reset the flop from the other register's output, which shifts along with
# the chains
set reset [$flop findITerm RESET_B]
$reset disconnect
$reset connect [[$register findITerm Q] getNet]

write_db $::env(BAD_DATABASE)
puts "scan_reset_from_register: reset [$flop getName] from [$register getName], wrote $::env(BAD_DATABASE)"

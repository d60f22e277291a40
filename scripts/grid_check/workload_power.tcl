# Workload power at one corner

set corner $::env(CORNER)
foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Take the board's loads and drivers
# The activity is set on every pin, clock pins included, so no clock or case
# analysis is read, which would take their activity over.
read_sdc constraints/board.sdc

# Read the workload's activity on every pin
# The sign-off run's activity file keeps its table in a namespace of its own.
namespace eval ::so {}
source $::env(ACTIVITY)

# Count the pins that took an activity, as sign-off's power check does
set pins 0
set set_by_user 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr set_by_user
    }
}
set share [expr {100.0 * $set_by_user / $pins}]
puts [format "workload_power: %s, activity read on %d of %d pins (%.1f%%)" $corner $set_by_user $pins $share]
if {$share < 95.0} {
    error "workload_power: the activity covers less than 95% of the pins"
}

# Report the power by group
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Total Pad} {
    if {![dict exists $groups $group]} {
        error "workload_power: the power report has no $group line"
    }
}
set total [expr {1e3 * [dict get $groups Total]}]
set pad [expr {1e3 * [dict get $groups Pad]}]
puts [format "workload_power: %s, %.2f mW in all, %.2f mW in the pad cells, %.2f mW in the core" $corner $total $pad \
    [expr {$total - $pad}]]

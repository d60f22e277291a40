# Hand-off views
# Each session writes one group of views: the layout views, one corner's
# parasitics and timing model, or one mode's constraints.
set build $::env(BUILD)
set top $::env(TOP)
set view $::env(VIEW)
set views $build/views
file mkdir $views

# Read only this corner's cells
# With two corners loaded, the timing model takes the slow clock-to-output at
# the fast corner too, and its header names the first library's corner.
set corner [expr {$view in {slow typ fast} ? $view : "slow"}]
foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty $lib
}
read_db $build/6_final.odb

# Write the abstract
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    puts "views: wrote $top.lef"
    exit
}

# Write one mode's constraints as the timer holds them
set ::clock_tree_built 1
if {$view in {func mbist shift capture}} {
    read_sdc constraints/$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${top}_$view.sdc
    puts "views: wrote ${top}_$view.sdc"
    exit
}
if {$view ni {slow typ fast}} {
    error "views: unknown view $view"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires and scale them to the corner, as sign-off reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/${top}_$corner.spef

# Time on the written parasitics, because the timer does not take the
# extracted ones directly
read_spef $views/${top}_$corner.spef
report_parasitic_annotation

# Drop the forwarded clock before the model is written
# A Liberty cell cannot define a clock on its own output, and with tx_clk
# generated on its port the model relates tx_clk to itself. Without it, the
# model gives tx_clk and tx_data each as a delay from rx_clk, and the user
# creates tx_clk on the model's pin.
delete_generated_clock [get_clocks tx_clk]
set model $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model

# Drop the delay tables that no path fills
# The model writer gives tx_clk a falling_edge arc and fills its rising
# output, which no path from the falling edge has, with a value that no path
# gives: minus half a period at the typical and fast corners of the release
# 1.1 build, and about 2e26 ns at its slow corner. A generated clock on the
# pin would then take that delay. A table is dropped when all of its values
# are negative or above unfilled_ns, far beyond any path of the chip.
set unfilled_ns 1e6
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set kept {}
set dropped 0
for {set at 0} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set end [lsearch -start $at -regexp $lines {^\s*\}\s*$}]
        set values [regexp -inline {values\("([^"]*)"\)} [join [lrange $lines $at $end]]]
        set numbers [split [string map {" " ""} [lindex $values 1]] ,]
        set filled 0
        foreach number $numbers {
            if {![string is double -strict $number]} {
                error "views: cannot read the delay $number in $model line [expr {$at + 1}]"
            }
            if {$number >= 0 && $number <= $unfilled_ns} {
                incr filled
            }
        }
        if {[llength $numbers] && $filled == 0} {
            set next [lsearch -start [expr {$end + 1}] -regexp $lines "^\\s*${edge}_transition\\("]
            set next_end [lsearch -start $next -regexp $lines {^\s*\}\s*$}]
            set lines [lreplace $lines $next $next_end]
            set at $end
            incr dropped
            continue
        }
    }
    lappend kept $line
}
set file [open $model w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "views: wrote ${top}_$corner.spef and ${top}_$corner.lib, $dropped empty delay tables dropped"

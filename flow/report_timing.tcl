# Timing report of one mode
source flow/setup.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/$stage.odb
set_wire_parasitics

# Read the constraints and stop on a name that matches nothing
sta::redirect_string_begin
set failed [catch {read_sdc constraints/$mode.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
    error "timing: constraints/$mode.sdc failed: $message"
}
if {[regexp {not found|matches nothing} $warnings]} {
    error "timing: constraints/$mode.sdc names an object that does not exist"
}

# Stop on an unconstrained endpoint, an unclocked register or a loop. A port
# that a clock is defined on (the forwarded tx_clk) is the clock's source,
# not an endpoint.
estimate_parasitics -placement
set sources {}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
        lappend sources [get_full_name $pin]
    }
}
set problems 0
foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    set names [lmap name [lrange $finding 1 end] {
        if {$name in $sources} continue
        set name
    }]
    if {![llength $names]} continue
    puts "timing: [lindex $finding 0]"
    foreach name $names {
        puts "  $name"
    }
    incr problems [llength $names]
}
if {$problems} {
    error "timing: $problems unconstrained or unclocked pins in $mode"
}

# Report the worst paths
set report $reports/${stage}_$mode.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
puts [format "timing: %s %s WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Judge the output link against the forwarded clock. With ideal clocks the
# pad that drives tx_clk is left out of the clock's arrival, so the data
# looks late by about that pad's delay; propagating the link clock and its
# forwarded copy, unbuffered as they still are, puts it back.
set forwarded [get_clocks -quiet tx_clk]
if {[llength $forwarded] && [string match *place* $stage]} {
    set_propagated_clock [get_clocks {link_clk tx_clk}]
    set outputs [get_ports {tx_data* tx_valid}]
    report_checks -to $outputs -path_delay max -format full_clock_expanded -digits 3 >> $report
    report_checks -to $outputs -path_delay min -format full_clock_expanded -digits 3 >> $report
    set setup [get_property [lindex [find_timing_paths -to $outputs -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $outputs -path_delay min] 0] slack]
    puts [format "timing: %s %s output link with propagated link clocks, setup %.3f ns, hold %.3f ns" \
        $stage $mode $setup $hold]
}

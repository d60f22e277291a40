# Port timing of the full netlist view

set views $::env(VIEWS)
set top $::env(TOP)
set corner $::env(CORNER)
set out [open $::env(OUT) w]

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_sdc $views/${top}_func.sdc
read_spef $views/${top}_$corner.spef
set_cmd_units -time ns -capacitance pF

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# List the top ports
foreach port [get_ports *] {
    puts $out "port\t[get_full_name $port]\t[get_property $port direction]"
}

# Count the loaded nets that the SPEF leaves out
# Nets without loads (the tree's dummy loads) and the bond pad nets, which
# carry no routed wire, are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "views_check: cannot read the parasitic annotation report"
}
set missing 0
foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [llength [get_ports -quiet $name]]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {![llength $loads] || [llength $ports]} continue
    incr missing
    if {$missing <= 5} {
        puts "views_check: $corner, no parasitics on the net of $name"
    }
}
puts $out "unannotated\t$missing\t$listed"
puts "views_check: $corner full netlist, $missing loaded nets without parasitics ($listed drivers listed)"

# Write the worst path of every endpoint that a port starts or ends, as the
# sign-off facts list them
foreach side {max min} {
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set pin [$end pin]
        set start [get_property $end startpoint]
        set endpoint [get_full_name $pin]
        set startpoint [get_full_name $start]
        if {[llength [get_ports -quiet $endpoint]]} {
            puts $out "endpoint\t$side\t$endpoint\t[ns [$end slack]]"
        } elseif {[llength [get_ports -quiet $startpoint]]} {
            puts $out "startpoint\t$side\t$startpoint\t[ns [$end slack]]"
        }
        incr count
    }
    puts "views_check: $corner full netlist, $count $side endpoints timed"
}

# Write the worst check from or to each port, with and without the derates
# The timing model holds no derates, so it is compared with the second.
foreach derates {ocv flat} {
    if {$derates eq "flat"} {
        unset_timing_derate
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $side]
            } else {
                set ends [find_timing_paths -to $port -path_delay $side]
            }
            foreach end $ends {
                if {![$end is_check] && ![$end is_output_delay]} continue
                puts $out "worst\t$derates\t$side\t$name\t[ns [$end slack]]"
            }
        }
    }
}
close $out

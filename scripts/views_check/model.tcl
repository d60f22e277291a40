# Port timing of the Liberty view

set out [open $::env(OUT) w]
read_liberty $::env(LIBERTY)
read_verilog $::env(WRAPPER)
link_design board
read_sdc $::env(SDC)
set_cmd_units -time ns -capacitance pF

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# List the model's pins
foreach pin [get_pins chip/*] {
    puts $out "pin\t[get_property $pin lib_pin_name]\t[get_property $pin direction]"
}

# Write the worst check from or to each port
set count 0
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
            puts $out "worst\tmodel\t$side\t$name\t[ns [$end slack]]"
            incr count
        }
    }
}
close $out
puts "views_check: model timed, $count port checks"

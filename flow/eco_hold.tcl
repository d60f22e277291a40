# Hold repair of one mode and corner, or the electrical misses that only
# one mode and corner sees
source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set repair [expr {[info exists ::env(REPAIR)] ? $::env(REPAIR) : "hold"}]
if {$repair ni {hold electrical}} {
    error "eco_hold: unknown repair $repair"
}

# Read the corner's views and the database
# Each mode and corner has a session of its own, because with several modes
# the timer keeps the functional case analysis, and with both corners a
# generated clock mixes their latencies.
if {$corner in {typ fast}} {
    set libs $::env(LIB_[string toupper $corner])
    foreach lib $libs {
        read_liberty $lib
    }
    define_scene $corner -mode default -liberty $libs
}
read_db $build/$::env(INPUT).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set block [ord::get_db_block]

# Scale the estimated wire capacitance as the extraction is scaled
set scene [sta::cmd_scene]
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
        [expr {[est::layer_capacitance $layer $scene] * $scale}]
}
foreach kind {signal clk} {
    set resistance [est::wire_${kind}_resistance $scene]
    set capacitance [expr {[est::wire_${kind}_capacitance $scene] * $scale}]
    est::set_h_wire_${kind}_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_${kind}_rc_cmd $scene $resistance $capacitance
}

# Time the fresh extraction, and estimate new nets from the placement
estimate_parasitics -placement
read_spef $::env(SPEF)
check_placement
set before [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 10 -format end

# Note each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Resize the drivers of the capacitance and slew misses of this mode
# The repair session of each round times one functional mode, in which the
# scan enable is held by case analysis, so its repair_design does not see a
# net that is live only in capture. On the D = 64 derivative's first build the
# buf_1 repair buffer fanout10689 drove 328.6 fF against its 300 fF limit in
# capture at the slow corner, round after round. Each driver of a miss steps
# up to the next drive strength of its cell family, at most four times. Pad
# pins on the chip's ports and antenna diodes are left out, as the reports
# leave them out. A mode and corner without such a miss gets no session.
proc electrical_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s} $line -> name]} {
            error "eco_hold: cannot read the line '$line'"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        dict set drivers [$inst getName] $inst
    }
    return [dict values $drivers]
}
proc next_drive {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> family drive]} {
        return ""
    }
    for {set larger [expr {$drive + 1}]} {$larger <= 32} {incr larger} {
        set found [[ord::get_db] findMaster $family$larger]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return ""
}
if {$repair eq "electrical"} {
    for {set step 0} {$step < 4} {incr step} {
        set drivers [electrical_drivers]
        if {![llength $drivers]} break
        foreach inst $drivers {
            set from [[$inst getMaster] getName]
            set larger [next_drive $from]
            if {$larger eq ""} {
                puts "eco_hold: $mode $corner [$inst getName] ($from) has no larger drive, left as it is"
                continue
            }
            $inst swapMaster $larger
            puts "eco_hold: $mode $corner [$inst getName] resized from $from to [$larger getName]"
        }
    }
    set left [llength [electrical_drivers]]
    puts "eco_hold: $mode $corner $left drivers of capacitance or slew misses left after $step steps"
}

# Repair hold with setup kept
if {$repair eq "hold"} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# Delay the link outputs that repair leaves short
# repair_timing adds no buffer on a path from a flop straight into a pad cell
# (RSZ-0064), and the routing stage's repair speeds some of these paths up
# after the tree stage has set their delay cells, by up to 0.23 ns at the
# fast corner. In the functional mode at the fast corner, each output with
# less than the hold margin gets delay cells in front of its pad. A cell's
# delay at the slow corner is taken as 2.5 times its delay here, and the
# cells must leave 1.05 ns of the output's setup slack in this round's report
# of the slow corner. MBIST times the same paths and adds none.
if {$repair eq "hold" && $mode eq "func" && $corner eq "fast"} {
    set report $reports/$::env(INPUT)_func_slow.rpt
    set setup [dict create]
    set file [open $report]
    foreach path [lrange [split [string map {"Startpoint:" \x01} [read $file]] \x01] 1 end] {
        if {[regexp {Endpoint: (tx_\S+)} $path -> port] && [regexp {Path Type: max} $path]} {
            if {![regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
                error "eco_hold: no slack for $port in $report"
            }
            dict set setup $port $slack
        }
    }
    close $file
    set dbu [$block getDbUnitsPerMicron]
    set core_east [expr {[[$block getCoreArea] xMax] / double($dbu) - 10.0}]

    # Collect the macros with their halos and the channel blockages
    # The top east pads stand beside the output FIFO in the northeast
    # corner, and a delay cell put on the macro or in its channel leaves the
    # legalizer no place within its reach (DPL-0036).
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach port [get_ports {tx_data* tx_valid}] {
        set name [get_full_name $port]
        if {![dict exists $setup $name]} {
            error "eco_hold: $report gives no setup slack of $name"
        }
        set room [expr {[dict get $setup $name] - 1.05}]
        set pad ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            set pad [$iterm getInst]
        }
        lassign [[$pad findITerm c2p] getAvgXY] found x y

        # Move the place south of any keep-out that holds it
        set x [expr {round($core_east * $dbu)}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach keepout $keepouts {
                lassign $keepout x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set y [expr {$y0 - 4 * $dbu}]
                    set moved 1
                }
            }
        }
        set before_port [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
        set cells 0
        while {[set hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]] < $::env(HOLD_MARGIN)} {
            set missing [expr {$::env(HOLD_MARGIN) - $hold}]
            set cell [expr {$missing > 0.25 ? "sg13g2_dlygate4sd3_1" : $missing > 0.12 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
            set cell_name [$pad getName]_eco_delay_$cells
            insert_buffer -buffer_cell $cell -load_pins [sta::find_pin [$pad getName]/c2p] \
                -location [list $core_east [expr {$y / double($dbu)}]] -buffer_name $cell_name -net_name $cell_name
            set delay [expr {[get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack] - $hold}]
            set room [expr {$room - 2.5 * $delay}]
            incr cells
            if {$room < 0 || $cells == 4} break
        }
        if {$cells} {
            puts [format "eco_hold: %s hold %.3f to %.3f ns with %d delay cells, %.3f ns of slow setup room left" \
                $name $before_port [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack] $cells $room]
        }
    }
}
set after [sta::worst_slack -min]

# Write the changes, each buffer after the buffers that it drives
# The database is not written, because the ECO session makes every change
# between its incremental global routes. It runs these commands instead. A
# buffer's loads are either pins and ports of the original netlist or the
# inputs of buffers written before it, so insert_buffer can put them in the
# same order.
proc sta_name {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
set new {}
set resized 0
set file [open $::env(CHANGES) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend new $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        puts $file [list eco_resize $name [[$inst getMaster] getName]]
        incr resized
    }
}
set order {}
set pending $new
while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
        set ready 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm getInst] in $pending && [$iterm getInst] ne $inst} {
                set ready 0
            }
        }
        if {$ready} {
            lappend order $inst
        } else {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $pending]} {
        error "eco_hold: the new buffers drive each other in a loop"
    }
    set pending $waiting
}
foreach inst $order {
    set loads [lmap bterm [[[$inst findITerm X] getNet] getBTerms] {list pin [$bterm getName]}]
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[$iterm getInst] in $new} {
            lappend loads [list buffer [[$iterm getInst] getName]]
        } else {
            lappend loads [list pin [sta_name $iterm]]
        }
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts $file [list eco_buffer [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
}
close $file
puts [format "eco_hold: %s %s %s repair, hold %.3f ns before, %.3f ns after %d new buffers and %d resized cells" \
    $mode $corner $repair $before $after [llength $new] $resized]

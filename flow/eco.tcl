# Timing repair on the routed database
source flow/setup.tcl

# Time the functional mode at the slow corner on the extracted wires
# The wires are read from the routed timing report's SPEF. Extraction in this
# session would drop the router's patches from the database that is written.
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $build/6_route_func_slow.spef
report_worst_slack -max -digits 3
report_tns -digits 3

# Pin channels of the bank pairs, and the one below the output FIFO
proc channel_boxes {} {
    set block [ord::get_db_block]
    set banks {}
    set others {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[string match "core.bank*" [$inst getName]]} {
            lappend banks [list [[$inst getBBox] yMin] $inst]
        } else {
            lappend others $inst
        }
    }
    set boxes {}
    foreach {lower upper} [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}] {
        lappend boxes [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] \
            [[$upper getBBox] xMax] [[$upper getBBox] yMin] [list $lower $upper]]
    }
    foreach inst $others {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [expr {[$box yMin] - round(60.0 * [[ord::get_db_block] getDbUnitsPerMicron])}] [$box xMax] [$box yMin] [list $inst]]
    }
    return $boxes
}

# A cell may stand in a channel if it is a buffer, delay, tie, fill, decap
# or diode cell, carries only clock and supply nets, or connects to the
# channel's own macros
proc channel_cell {inst macros} {
    if {[regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antennanp)} [[$inst getMaster] getName]]} {
        return 1
    }
    set clock_only 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set clock_only 0
        foreach other [$net getITerms] {
            if {[$other getInst] in $macros} {
                return 1
            }
        }
    }
    return $clock_only
}

# Legalize, then move any logic that the legalizer put in a channel out of it
# The second legalization holds the channel cells in place and blocks the
# channels, so that the moved cells settle outside.
proc legalize_outside_channels {stage} {
    set block [ord::get_db_block]
    clear_keepouts $stage
    detailed_placement
    set held {}
    set intruders {}
    foreach box [channel_boxes] {
        lassign $box x0 y0 x1 y1 macros
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || ![[$inst getMaster] isCore]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] <= $x0 || [$cell xMin] >= $x1 || [$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
            if {[channel_cell $inst $macros]} {
                lappend held $inst
            } else {
                lappend intruders [$inst getName]
            }
        }
    }
    puts "$stage: [llength $intruders] logic cells in the pin channels after legalization"
    if {![llength $intruders]} {
        return
    }
    foreach inst $held {
        $inst setPlacementStatus FIRM
    }
    set blockages [lmap box [channel_boxes] {odb::dbBlockage_create $block {*}[lrange $box 0 3]}]
    clear_keepouts $stage
    detailed_placement
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Note each cell's master and place, to find what repair changes
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Make room for new cells
global_route -start_incremental
remove_fillers

# Core clock pins, registers of core_clk alone and the SRAM clock pins
proc core_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]] eq "core_clk"} {
            lappend pins $pin
        }
    }
    foreach macro [get_cells -filter "ref_name == $::env(SRAM)"] {
        foreach port {A B} {
            set pin [get_pins [get_full_name $macro]/${port}_CLK]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_full_name $clocks] eq "core_clk"} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Clock pins below a cell's output, through the tree's buffers
proc pins_below {output} {
    set pins {}
    set nets [list [$output getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match "sg13g2_buf_*" [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$master isSequential] || [$master getType] eq "BLOCK"} {
                lappend pins [sta::find_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Put a buffer in front of some loads of a clock net, at their centre
set balance_buffers 0
proc delay_loads {pins cell} {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + [microns $pin_x]}]
        set y [expr {$y + [microns $pin_y]}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list [expr {$x / $count}] [expr {$y / $count}]] \
        -buffer_name clock_balance_$::balance_buffers -net_name clock_balance_$::balance_buffers
    incr ::balance_buffers
}

proc report_core_clock {label} {
    set arrivals [lsort -real [lmap pin [core_clock_pins] {arrival $pin}]]
    puts [format "eco: %s core clock %.3f to %.3f ns, skew %.3f ns over %d clock pins" $label \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
    return $arrivals
}

# Buffer the clock pins that a long tree wire leaves with a slow edge
# At the slow corner 0.22 ns is about the typical corner's 150 ps limit.
set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] > 0.22} {
        lappend slow_pins $pin
    }
}
foreach pin $slow_pins {
    puts [format "eco: clock pin %s has a %.3f ns edge" [get_full_name $pin] [get_property $pin slew_max]]
    delay_loads [list $pin] sg13g2_buf_4
}

# Balance the core clock on the extracted tree
# The skew target is 0.6 ns. Clock pins earlier than 0.5 ns before the
# latest are delayed: a whole gated branch in front of its clock gate, and
# other early pins in groups by the net that drives them.
set arrivals [report_core_clock extracted]
set latest [lindex $arrivals end]
set earliest_allowed [expr {$latest - 0.5}]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set name [string map {\\ {}} [$gate getName]]
    set gate_clock [sta::find_pin $name/CLK]
    if {[lsort [lmap clock [get_property $gate_clock clocks] {get_full_name $clock}]] ne "core_clk"} continue
    set branch [pins_below [$gate findITerm GCLK]]
    if {![llength $branch]} continue
    for {set added 0} {$added < 4} {incr added} {
        set times [lsort -real [lmap pin $branch {arrival $pin}]]
        if {[lindex $times 0] >= $earliest_allowed || [lindex $times end] + 0.12 > $latest} break
        delay_loads [list $gate_clock] sg13g2_buf_4
    }
    puts [format "eco: %s, %d clock pins, %.3f to %.3f ns after %d buffers" $name [llength $branch] \
        {*}[lmap index {0 end} {lindex [lsort -real [lmap pin $branch {arrival $pin}]] $index}] $added]
}
for {set round 0} {$round < 3} {incr round} {
    set early [dict create]
    foreach pin [core_clock_pins] {
        if {[arrival $pin] < $earliest_allowed} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    if {![dict size $early]} break
    dict for {net pins} $early {
        delay_loads $pins sg13g2_buf_4
    }
    puts "eco: round $round delays [llength [concat {*}[dict values $early]]] early clock pins on [dict size $early] nets"
}
report_core_clock balanced

# Repair setup by sizing in the room that the fill cells leave
# New buffers are left out. With them, repair stopped on RSZ-0074, a net
# whose global route reached only some of its pins.
# Hold is left to the reports, since this session holds the slow corner only.
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
global_connect
legalize_outside_channels eco
check_placement -verbose

# Unroute every net of a new, resized or moved cell, and route them again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
        lappend changed $inst
    }
}
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $nets] nets to route again"
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_thread_count $::env(THREADS)
detailed_route -output_drc $reports/6_eco_drc.rpt -save_guide_updates -verbose 1

# Check antennas on the new wires
check_antennas -report_file $reports/6_eco_antenna.rpt
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/6_eco_drc.rpt -save_guide_updates -verbose 1
    check_antennas -report_file $reports/6_eco_antenna.rpt
}

# Count what the router left
set markers 0
set file [open $reports/6_eco_drc.rpt]
foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $file
puts "eco: $markers routing markers left, [ant::antenna_violation_count] nets break the antenna rules"

# Fill the empty sites again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_supplies eco

write_db $build/6_eco.odb

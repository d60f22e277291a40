# Repair round on the routed database
source flow/setup.tcl
set round $::env(ROUND)
set mode $::env(MODE)

# Rename each net that has a cell's name
# The SPEF reader takes a node such as clkbuf_4_2_0_split_8:14 for a pin of
# the cell of that name, so the split clock nets named like their buffers
# lost most of their wires in every extraction (STA-1652).
read_db $build/$::env(INPUT).odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "eco: round $round in $mode on [file tail $::env(INPUT)], $renamed nets renamed"

# Time one mode at the slow corner, with the checks that sign-off makes
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Scale the estimated wire capacitance as the extraction is scaled
set scene [sta::cmd_scene]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
        [expr {[est::layer_capacitance $layer $scene] * 1.12}]
}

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

# Check the placement, which also sets up the legalizer
# insert_buffer legalizes each new cell at once while global routes are
# loaded, and it stopped with a floating point exception when the legalizer
# had not been set up.
remove_fillers
check_placement

# Make the resizes of the change files before the parasitics are loaded
# Resized once the extracted parasitics are loaded, and with no hold buffer
# inserted before it, a cell leaves its nets pending outside the resizer, and
# repair_design then stopped with EST-0104 (inconsistent parasitics state).
# The buffers follow below, once the global routes are loaded.
proc eco_buffer {args} {}
proc eco_resize {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to resize"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr ::hold_resized
}
set hold_resized 0
foreach change_file $::env(CHANGES) {
    source $change_file
}

# Load a global route of every net and the fresh extraction
# The routes come from the ECO's own global route of this database. Nets
# that repair changes are estimated from them, the rest keep the extracted
# wires.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
read_global_route_segments $::env(SEGMENTS)
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $::env(SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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
        -buffer_name clock_balance_${::round}_$::balance_buffers -net_name clock_balance_${::round}_$::balance_buffers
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

# Touch up the core clock on the extracted tree
# The tree stage balances the clock on estimated wires. Here only the pins
# more than 0.45 ns before the latest are delayed (the target of 0.50 ns of
# skew less 50 ps), the earliest net first and with at most 16 buffers, so
# that a tree that misses by far stays the tree stage's work. A gated branch
# that is early as a whole gets its buffers in front of its clock gate.
set window 0.45
set budget 16
set arrivals [report_core_clock extracted]
set latest [lindex $arrivals end]
set earliest_allowed [expr {$latest - $window}]
set balanced 0
if {$round == 0 && [lindex $arrivals 0] < $earliest_allowed} {
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set name [string map {\\ {}} [$gate getName]]
        set gate_clock [sta::find_pin $name/CLK]
        if {[lsort [lmap clock [get_property $gate_clock clocks] {get_full_name $clock}]] ne "core_clk"} continue
        set branch [pins_below [$gate findITerm GCLK]]
        if {![llength $branch]} continue
        for {set added 0} {$added < 4 && $balanced < $budget} {incr added} {
            set times [lsort -real [lmap pin $branch {arrival $pin}]]
            if {[lindex $times 0] >= $earliest_allowed || [lindex $times end] + 0.12 > $latest} break
            delay_loads [list $gate_clock] sg13g2_buf_4
            incr balanced
        }
        puts [format "eco: %s, %d clock pins, %.3f to %.3f ns after %d buffers" $name [llength $branch] \
            {*}[lmap index {0 end} {lindex [lsort -real [lmap pin $branch {arrival $pin}]] $index}] $added]
    }
    for {set pass 0} {$pass < 3 && $balanced < $budget} {incr pass} {
        set early [dict create]
        foreach pin [core_clock_pins] {
            set time [arrival $pin]
            if {$time < $earliest_allowed} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] [list $time $pin]
            }
        }
        if {![dict size $early]} break
        set nets [lsort -real -index 0 [lmap {net entries} $early {
            list [lindex [lsort -real -index 0 $entries] 0 0] [lmap entry $entries {lindex $entry 1}]
        }]]
        set delayed 0
        foreach entry $nets {
            if {$balanced == $budget} break
            delay_loads [lindex $entry 1] sg13g2_buf_4
            incr balanced
            incr delayed [llength [lindex $entry 1]]
        }
        puts "eco: pass $pass delays $delayed early clock pins, $balanced balance buffers of at most $budget"
    }
}
report_core_clock balanced

# Make the hold changes of each mode and corner
# A change whose loads now sit on different nets, because another mode's
# change came first, gets one buffer for each net.
# Each mode and corner repairs the same database in a session of its own, so
# two sessions that are short on one path can both give it the same buffer
# of the same cell on the same loads. The release 1.1 build put five such
# copies in the path of rx_data[0]. Each session asked for one, so a buffer
# that an earlier change file already made on those loads is made once: the
# k-th copy within one file is made only if no earlier file made k copies.
# Buffer names count from the same number in each session, so a change
# file's own buffers are looked up under the file's name.
set replayed [dict create]
set made [dict create]
set in_file [dict create]
proc eco_buffer {name master x y loads} {
    set by_net [dict create]
    set targets {}
    foreach load $loads {
        lassign $load kind target
        if {$kind eq "buffer"} {
            if {![dict exists $::replayed [list $::change_file $target]]} {
                error "eco: hold buffer $target was not made before $name"
            }
            set target [dict get $::replayed [list $::change_file $target]]
        }
        set pin [sta::find_pin $target]
        if {$pin eq "" || $pin eq "NULL"} {
            error "eco: no pin $target for hold buffer $name"
        }
        lappend targets $target
        dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }

    # Skip a copy of an earlier file's change
    set key [list $master {*}[lsort $targets]]
    dict incr ::in_file [list $::change_file $key]
    set copy [dict get $::in_file [list $::change_file $key]]
    if {[dict exists $::made $key] && $copy <= [llength [dict get $::made $key]]} {
        dict set ::replayed [list $::change_file $name] [lindex [dict get $::made $key] [expr {$copy - 1}]]
        incr ::hold_copies
        return
    }
    dict for {net pins} $by_net {
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
            -buffer_name eco_hold_${::round}_ -net_name eco_hold_${::round}_
        set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
                dict set ::replayed [list $::change_file $name] $input
            }
        }
        incr ::hold_buffers
    }
    dict lappend ::made $key $input
}
proc eco_resize {args} {}
set hold_buffers 0
set hold_copies 0
foreach change_file $::env(CHANGES) {
    source $change_file
}
puts "eco: $hold_buffers hold buffers and $hold_resized resized cells from [llength $::env(CHANGES)] change files,\
    $hold_copies copies of an earlier file's buffer left out"

# Let resized cells that the tree stage fixed in place move to a legal site
# The tree stage fixes the SRAM capture flops and their tie cells beside the
# pins. A fixed cell that repair made larger overlaps its fixed neighbour, so
# it may move for the legalization and is fixed again after it.
proc legalize_changes {} {
    set refixed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $::before $name]
            && [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend refixed $inst
        }
    }
    global_connect
    legalize_outside_channels eco
    foreach inst $refixed {
        $inst setPlacementStatus FIRM
    }
    puts "eco: [llength $refixed] fixed cells resized and placed again"
}

# Split the nets that repair_design leaves over their limits
# repair_design finds a miss on the extracted wires but plans its buffers on
# the global route, which reads some nets across the bank column at half
# their extracted capacitance, and then leaves the net as it is. Such a net
# gets a buffer halfway between its driver and the centre of its farther
# half of loads. Pads and antenna diodes are left out, as the reports leave
# them out.
proc split_left_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        set pin [sta::find_pin [lindex [regexp -inline {^\S+} $line] 0]]
        if {$pin eq "" || $pin eq "NULL"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        if {[[[$driver getInst] getMaster] getType] ne "CORE"} continue
        dict set nets [$net getName] [list $net $driver]
    }
    foreach {name entry} $nets {
        lassign $entry net driver
        lassign [$driver getAvgXY] found x0 y0
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
            lassign [$iterm getAvgXY] found x y
            lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        if {![llength $far]} continue
        set x1 0.0
        set y1 0.0
        foreach load $far {
            set x1 [expr {$x1 + [lindex $load 1] / double([llength $far])}]
            set y1 [expr {$y1 + [lindex $load 2] / double([llength $far])}]
        }
        set pins [lmap load $far {sta::find_pin "[string map {\\ {}} [[[lindex $load 3] getInst] getName]]/[[[lindex $load 3] getMTerm] getName]"}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
            -location [list [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]]] \
            -buffer_name split_${::round}_ -net_name split_${::round}_

        # Take along the diode of each SRAM pin behind the new buffer
        # The macro abstract carries no antenna values, so only the routing
        # stage's diode beside the pin protects the gate behind it. Left on
        # the old net, it let the stricter antenna deck mark a gate behind
        # A_MEN of bank[0] at a ratio of 216.2.
        set new_net [[lindex $far 0 3] getNet]
        set reach [expr {round(20.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                lappend diodes $other
            }
        }
        set moved 0
        foreach load $far {
            set iterm [lindex $load 3]
            if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
            lassign [$iterm getAvgXY] found px py
            foreach diode $diodes {
                lassign [$diode getAvgXY] found dx dy
                if {[$diode getNet] ne $net || abs($dx - $px) + abs($dy - $py) > $reach} continue
                $diode disconnect
                $diode connect $new_net
                incr moved
            }
        }
        puts "eco: split [string map {\\ {}} $name], [llength $far] of [llength $loads] loads behind a new buffer, $moved SRAM pin diodes with them"
    }
}

# Repair slew, capacitance and fanout, then setup, twice
# Repair puts some buffers over the macros, and legalization moves them up
# to 140 um away. The second pass repairs setup again from the legal places.
# Buffers are kept, so that setup repair does not take out another mode's
# hold buffers.
for {set pass 0} {$pass < 2} {incr pass} {
    hold_clock_nets 1
    repair_design -slew_margin 20 -cap_margin 20
    hold_clock_nets 0
    split_left_nets
    hold_clock_nets 1
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_gate_cloning -skip_buffer_removal
    hold_clock_nets 0
    legalize_changes
    puts [format "eco: repair pass %d leaves %.3f ns of setup and %.3f ns of hold on legal places" $pass \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
check_placement -verbose

# Take out buffers that drive only antenna diodes
# repair_design counts each diode as a load and splits a net's loads by
# place, so the diodes that antenna repair put beside a gate can end up
# behind a buffer of their own, on a net without a gate. Such a buffer is
# removed and its diodes go back onto the net that fed it, which they were
# put on. A buffer that this leaves with diodes alone goes the same way. The
# diodes are kept, because repair_antennas names its diodes by count and
# crashed in insertDiode (signal 11) on a name that was taken once diodes had
# been removed. The net that fed the buffer is routed again.
set removed_buffers 0
set moved_diodes 0
while 1 {
    set orphans {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set diodes {}
        set gates 0
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} {
                lappend diodes $load
            } else {
                incr gates
            }
        }
        if {!$gates} {
            lappend orphans [list $inst $net $diodes]
        }
    }
    if {![llength $orphans]} break
    foreach orphan $orphans {
        lassign $orphan inst net diodes
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [$input getWire] ne "NULL"} {
            odb::dbWire_destroy [$input getWire]
        }
        foreach diode $diodes {
            [$diode findITerm A] disconnect
            [$diode findITerm A] connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_buffers
        incr moved_diodes [llength $diodes]
    }
}
puts "eco: $removed_buffers buffers that drove only antenna diodes taken out, their $moved_diodes diodes moved onto the nets that fed them"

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
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/$::env(OUTPUT)_drc.rpt -save_guide_updates -verbose 1

# Check antennas on the new wires
# Each metal's cumulative limit is lowered to 195 for the repair, as in the
# routing stage, because OpenROAD leaves out the Metal1 of a gate's own pin.
set cumulative_limits {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    dict set cumulative_limits $rule [$rule getCAR]
    $rule setCAR [expr {0.975 * [$rule getCAR]}]
}
check_antennas -report_file $reports/$::env(OUTPUT)_antenna.rpt
for {set pass 0} {$pass < 3 && [ant::antenna_violation_count] > 0} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $reports/$::env(OUTPUT)_drc.rpt -save_guide_updates -verbose 1
    check_antennas -report_file $reports/$::env(OUTPUT)_antenna.rpt
}

# Resize the gates that the repair passes leave over the rule
# In a full region the passes' diodes land far from the gate and join the
# net above the gate's own piece of metal, so they do not protect it.
source flow/antenna_resize.tcl
if {[ant::antenna_violation_count] > 0} {
    set resized [resize_antenna_gates $reports/$::env(OUTPUT)_antenna.rpt]
    if {[llength $resized]} {
        route_resized_cells $resized $reports/$::env(OUTPUT)_drc.rpt
        check_antennas -report_file $reports/$::env(OUTPUT)_antenna.rpt
    }
}
dict for {rule limit} $cumulative_limits {
    $rule setCAR $limit
}

# Count what the router left
set markers 0
set file [open $reports/$::env(OUTPUT)_drc.rpt]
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

write_db $build/$::env(OUTPUT).odb

# Hold repair of one mode and corner
source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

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

# Repair hold with setup kept
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
puts [format "eco_hold: %s %s hold %.3f ns before, %.3f ns after %d new buffers and %d resized cells" \
    $mode $corner $before $after [llength $new] $resized]

# Timing report with the clock tree built
# One mode and one corner a session, because with both corners loaded the
# forwarded tx_clk takes the slow pad delay against fast data.
source flow/setup.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)

# Read the chosen corner's views
if {$corner in {typ fast}} {
    set libs $::env(LIB_[string toupper $corner])
    foreach lib $libs {
        read_liberty $lib
    }
    define_scene $corner -mode default -liberty $libs
} elseif {$corner ne "slow"} {
    error "timing: unknown corner $corner"
}
read_db $build/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Give every net that has a cell's name a name of its own
# The SPEF reader takes a node such as clkbuf_4_2_0_split_8:14 for a pin of
# the cell of that name, so split clock nets named like their buffers were
# timed without most of their wires (STA-1652). The ECO and final stages
# rename them alike in the database.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Read the constraints with the port budgets that follow the tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Time recovery, removal and clock gating checks as sign-off does
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Extract the routed wires, or estimate them from the placement
if {[string match "6_*" $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

    # Scale the nominal extraction to the corner, as sign-off reads it
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $build/${stage}_${mode}_$corner.spef
    read_spef $build/${stage}_${mode}_$corner.spef
} else {
    estimate_parasitics -placement
}

set report $reports/${stage}_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count the slew, capacitance and fanout misses
# Antenna diodes are left out, and so are the pad pins on the chip's ports,
# because the output pads drive the specification's 5 pF board load, above
# their Liberty limit, and are held to their delay tables instead. A fanout
# counts every load but the diodes.
proc electrical_misses {kind} {
    sta::redirect_string_begin
    report_check_types -max_$kind -violators -no_line_splits
    set text [sta::redirect_string_end]
    set misses 0
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s} $line -> name limit value]} {
            error "timing: cannot read the $kind line '$line'"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            incr misses
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[string match "PAD*" [$master getType]] && [llength [[$iterm getNet] getBTerms]]} continue
        if {$kind eq "fanout"} {
            set loads [llength [[$iterm getNet] getBTerms]]
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                    incr loads
                }
            }
            if {$loads <= $limit} continue
        }
        incr misses
    }
    return $misses
}

# Close the report with the figures that the ECO stage reads
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [electrical_misses slew]
set capacitance [electrical_misses capacitance]
set fanout [electrical_misses fanout]
set file [open $report a]
puts $file [format "figure: setup %.4f ns" $setup]
puts $file [format "figure: hold %.4f ns" $hold]
puts $file "figure: slew $slew pins"
puts $file "figure: capacitance $capacitance pins"
puts $file "figure: fanout $fanout pins"

# Add the core clock's range at the slow corner
# The pins are those of the project's clock tree check: registers of
# core_clk alone and the SRAM clock pins on it.
if {$corner eq "slow" && $mode eq "func"} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[lsort [lmap clock [get_property $pin clocks] {get_full_name $clock}]] eq "core_clk"} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    foreach macro [get_cells -filter "ref_name == $::env(SRAM)"] {
        foreach port {A B} {
            set pin [get_pins [get_full_name $macro]/${port}_CLK]
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_full_name $clocks] eq "core_clk"} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    set clock_line [format "core clock %.4f to %.4f ns, skew %.4f ns over %d pins" [lindex $arrivals 0] \
        [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
    puts $file "figure: $clock_line"
    puts "timing: $stage $clock_line"
}
close $file
puts [format "timing: %s %s %s WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $mode $corner \
    $setup [sta::total_negative_slack -max] $hold]
puts "electrical: $stage $mode $corner $slew slew, $capacitance capacitance, $fanout fanout misses"

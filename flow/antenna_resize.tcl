# Resize the gates that antenna repair leaves over the rule
#
# repair_antennas puts its diodes on the nearest free sites, and in a full
# region these can be tens of micrometres from the gate. The router then
# joins them to the net on a higher metal than the gate's own piece, which
# they do not protect. A gate's ratio falls with its gate area, so a cell
# that has a larger drive of the same function is resized to the smallest
# one that brings every violated ratio under 90% of its limit. The resized
# cells alone are legalized, with every other cell held in place, and their
# nets are routed again.
#
# Sourced by the ECO session after its antenna repair passes. It reads the
# report of the last check_antennas and returns the resized instances.

# Gate area of each input pin, from the cells' LEF files
# OpenDB's Tcl interface gives no antenna model's gate area, so the LEF
# files that the session read are scanned for ANTENNAGATEAREA.
proc read_gate_areas {} {
    set areas [dict create]
    foreach lef $::env(LEF_FILES) {
        set channel [open $lef]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
                set pin ""
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
                set pin ""
            } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
                set key [list $macro $pin]
                if {![dict exists $areas $key] || $area > [dict get $areas $key]} {
                    dict set areas $key $area
                }
            }
        }
        close $channel
    }
    return $areas
}

proc antenna_gate_area {master pin} {
    if {![info exists ::gate_areas]} {
        set ::gate_areas [read_gate_areas]
    }
    set key [list $master $pin]
    if {[dict exists $::gate_areas $key]} {
        return [dict get $::gate_areas $key]
    }
    return 0.0
}

# Violated ratios of each pin in a check_antennas report
# Returns a dict from "inst/pin" to the largest ratio over its limit, as
# ratio / limit. A line that the reader does not know stops the session.
proc antenna_violations {report} {
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set worst [dict create]
    set pin ""
    set ratio ""
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string match "Net: *" $line] || [string match "Layer: *" $line]} {
            continue
        } elseif {[regexp {^Pin: +(\S+) \(\S+\)$} $line -> pin]} {
            continue
        } elseif {[regexp {^(Partial|Cumulative) area ratio: +([0-9.]+)$} $line -> kind ratio]} {
            continue
        } elseif {[regexp {^Required ratio: +([0-9.]+) \([A-Za-z ]+\)( \(VIOLATED\))?$} $line -> limit violated]} {
            if {$violated ne "" && $limit > 0} {
                set excess [expr {$ratio / $limit}]
                if {![dict exists $worst $pin] || $excess > [dict get $worst $pin]} {
                    dict set worst $pin $excess
                }
            }
        } else {
            error "antenna_resize: cannot read '$line' in $report"
        }
    }
    return $worst
}

# A master that the flow keeps out of the logic
proc dont_use_master {name} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc resize_antenna_gates {report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set resized {}
    dict for {pin excess} [antenna_violations $report] {
        set slash [string last / $pin]
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
        set pin_name [string range $pin [expr {$slash + 1}] end]
        if {$inst eq "NULL"} {
            error "antenna_resize: no cell for pin $pin"
        }
        set master [$inst getMaster]
        if {$inst in $resized} {
            puts "antenna_resize: $pin, [$master getName] already resized"
            continue
        }
        set area [antenna_gate_area [$master getName] $pin_name]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function drive] || $area <= 0} {
            puts "antenna_resize: $pin, [$master getName] has no larger drive, left at [format %.2f $excess] times its limit"
            continue
        }
        set chosen ""
        foreach larger {2 4 8 16} {
            if {$larger <= $drive} continue
            set candidate [$db findMaster ${function}_$larger]
            if {$candidate eq "NULL" || [dont_use_master ${function}_$larger]} continue
            set candidate_area [antenna_gate_area ${function}_$larger $pin_name]
            if {$candidate_area > 0 && $excess * $area / $candidate_area < 0.9} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            puts "antenna_resize: $pin, [$master getName] has no drive with the gate area for [format %.2f $excess] times its limit"
            continue
        }
        puts "antenna_resize: $pin at [format %.2f $excess] times its limit, [$master getName] to [$chosen getName]"
        $inst swapMaster $chosen
        lappend resized $inst
    }
    return $resized
}

# Legalize the resized cells with every other cell held, then route their
# nets again
proc route_resized_cells {resized drc_report} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {$inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
    puts "antenna_resize: [llength $resized] cells resized and legalized, [llength $nets] nets routed again"
}

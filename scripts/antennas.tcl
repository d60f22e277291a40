# Antenna diodes and jumpers

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_diode {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}
}

# Follow each clock from its pad along single buffers to its first branch
# For core_clk that branch is the split in the middle of the bank column,
# where the trunk divides into the west and east branches to the two taps.
set trunk {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
        while {$net ne "NULL"} {
            dict set trunk [$net getName] $port
            set loads [lmap load [$net getITerms] {
                if {![$load isInputSignal] || [is_diode [$load getInst]]} continue
                set load
            }]
            if {[llength $loads] != 1} break
            set next "NULL"
            foreach pin [[[lindex $loads 0] getInst] getITerms] {
                if {[$pin isOutputSignal]} {
                    set next [$pin getNet]
                }
            }
            set net $next
        }
    }
}

# Sort the diodes by the nets that they protect
set groups {}
foreach inst [$block getInsts] {
    if {![is_diode $inst]} continue
    set net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "antennas: [$inst getName] is on no signal net"
    }
    set pads 0
    set macros 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        incr pads [$master isPad]
        incr macros [expr {[$master getType] eq "BLOCK"}]
    }
    if {[dict exists $trunk [$net getName]]} {
        set group "[dict get $trunk [$net getName]] pad to first branch"
    } elseif {$macros} {
        set group "SRAM pins"
    } elseif {$pads} {
        set group "pad-to-core nets"
    } elseif {[$net getSigType] eq "CLOCK"} {
        set group "other clock nets"
    } else {
        set group "other nets"
    }

    # Measure the way to the nearest gate of the net
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
        lassign [$iterm getAvgXY] found gate_x gate_y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set origin [expr {[string match "ANTENNA*" [$inst getName]] ? "repair" : "placed"}]
    dict lappend groups $group [list [$net getName] $origin $nearest]
}

# Count the nets that the router gave jumpers
set jumpers 0
foreach net [$block getNets] {
    if {[$net hasJumpers]} {
        incr jumpers
    }
}

# Print one line a group, the clock trunks first
set total 0
set order {}
foreach kind {"pad to first branch" "pad-to-core nets" "SRAM pins" "other clock nets" "other nets"} {
    lappend order {*}[lsort [lsearch -all -inline -glob [dict keys $groups] "*$kind"]]
}
foreach group $order {
    set entries [dict get $groups $group]
    set nets [llength [lsort -unique [lmap entry $entries {lindex $entry 0}]]]
    set placed [llength [lsearch -all -index 1 $entries placed]]
    set repaired [llength [lsearch -all -index 1 $entries repair]]
    set distances [lsort -real [lmap entry $entries {
        if {[lindex $entry 2] eq ""} continue
        lindex $entry 2
    }]]
    set alone [expr {[llength $entries] - [llength $distances]}]
    set median [lindex $distances [expr {[llength $distances] / 2}]]
    puts [format "antennas: %-30s %4d diodes on %4d nets, %d placed by the route stage, %d by repair_antennas, %.1f um to the nearest gate (median), %.1f um at most, %d on nets without a gate" \
        $group [llength $entries] $nets $placed $repaired $median [lindex $distances end] $alone]
    incr total [llength $entries]
}
puts "antennas: $total diodes in all, $jumpers nets with jumpers"

# Fail on a diode that protects no gate
# Such a diode, and any buffer that drives only diodes, serves no function.
set alone 0
foreach group $order {
    foreach entry [dict get $groups $group] {
        if {[lindex $entry 2] eq ""} {
            incr alone
            puts "antennas: a diode on [lindex $entry 0] protects no gate"
        }
    }
}
if {$alone} {
    puts "antennas: FAIL, $alone diodes on nets without a gate"
    exit 1
}
puts "antennas: pass, every diode is on a net with a gate"

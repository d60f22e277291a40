# Spare cells
source flow/setup.tcl
read_db $build/4_gplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents, after the netlist's own use of each function
# A group near the register block carries twice the multiplexers and NOR
# gates, since a change of a register's next state needs them most. The
# channel mouths admit only buffers and delay cells.
set plain_group {
    sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 1 sg13g2_inv_2 1
    sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set rich_group {
    sg13g2_sdfrbpq_1 2 sg13g2_mux2_1 4 sg13g2_nand2_1 2 sg13g2_nor2_1 4
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xnor2_1 1 sg13g2_inv_2 1
    sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set mouth_group {sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2}

# Find the nets that a spare flop shares with the design
# The flop is clocked from the core clock pad's net, ahead of every clock
# gate, and takes the scan enable of the other core clock flops.
set clock_net [[[$block findInst pad_core_clk] findITerm p2c] getNet]
set scan_enable ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    error "spares: no scan flop on [$clock_net getName] gives the scan enable net"
}
puts "spares: clock [$clock_net getName], scan enable [$scan_enable getName]"

# Tie a list of input pins to cells of one level, at most eight pins a cell
proc tie_pins {group level pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port [expr {$level ? "L_HI" : "L_LO"}]
    set suffix [expr {$level ? "hi" : "lo"}]
    set cells {}
    for {set start 0} {$start < [llength $pins]} {incr start 8} {
        set index [expr {$start / 8}]
        set tie [odb::dbInst_create $block $master ${group}_tie_${suffix}_$index]
        set net [odb::dbNet_create $block ${group}_${suffix}_$index]
        [$tie findITerm $port] connect $net
        foreach pin [lrange $pins $start [expr {$start + 7}]] {
            $pin connect $net
        }
        $net setDoNotTouch 1
        lappend ::held $tie
        lappend cells $tie
    }
    return $cells
}

# Make one group of spares around a point, in rows of four cells
# Every input is tied. The flops' resets are tied high and their data low,
# and the combinational cells stay dont_touch so that no repair sizes,
# moves or removes them. The flops are left free, because scan stitching
# and the tree builder reconnect their pins.
proc make_group {group contents x y} {
    global block dbu clock_net scan_enable
    set cells {}
    set low {}
    set high {}
    foreach {name count} $contents {
        set master [[ord::get_db] findMaster $name]
        set short [regsub {^sg13g2_} $name {}]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${group}_${short}_$index]
            lappend cells $inst
            if {[$master isSequential]} {
                set output [odb::dbNet_create $block ${group}_${short}_${index}_q]
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SCE] connect $scan_enable
                lappend low [$inst findITerm D]
                lappend high [$inst findITerm RESET_B]
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low $iterm
                }
            }
            lappend ::held $inst
        }
    }
    set cells [concat $cells [tie_pins $group 0 $low] [tie_pins $group 1 $high]]

    set step_x [expr {round(12.0 * $dbu)}]
    set step_y [expr {round(3.78 * $dbu)}]
    set width [expr {4 * $step_x}]
    set rows [expr {([llength $cells] + 3) / 4}]
    set left [expr {$x - $width / 2}]
    set bottom [expr {$y - $rows * $step_y / 2}]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        set inst [lindex $cells $index]
        $inst setLocation [expr {$left + ($index % 4) * $step_x}] [expr {$bottom + ($index / 4) * $step_y}]
        $inst setPlacementStatus PLACED
    }
    return [llength $cells]
}

# Find the bank column and the centre of the register block
set column {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || ![string match "core.bank*" [$inst getName]]} continue
    set box [$inst getBBox]
    if {![llength $column]} {
        set column [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $column x0 y0 x1 y1
    set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
lassign $column column_x0 column_y0 column_x1 column_y1

set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match "core.regs.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
if {![llength $xs]} {
    error "spares: the design has no register block flops (core.regs.*)"
}
set middle [expr {[llength $xs] / 2}]
set registers_x [lindex [lsort -integer $xs] $middle]
set registers_y [lindex [lsort -integer $ys] $middle]
puts [format "spares: register block centre at (%.1f, %.1f) um" \
    [expr {$registers_x / double($dbu)}] [expr {$registers_y / double($dbu)}]]

# Spread groups over both sides of the column, five rows by as many columns
# as keep each group's cell at most 300 um wide, two on release 1.x's
# outline. Each group then serves a cell of at most about 300 by 330 um, so
# no cell outside the pin channels is more than about 220 um from a group.
set held {}
set count 0
set groups 0
set logic_groups {}
set rows 5
foreach {side x0 x1} [list west [$core xMin] $column_x0 east $column_x1 [$core xMax]] {
    set index 0
    set columns [expr {int(ceil(($x1 - $x0) / (300.0 * $dbu)))}]
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($rows))}]
        for {set column 0} {$column < $columns} {incr column} {
            set share [expr {($column + 0.5) / $columns}]
            set x [expr {$x0 + round($share * ($x1 - $x0))}]
            incr count [make_group spare_${side}_$index $plain_group $x $y]
            lappend logic_groups [list $x $y]
            incr index
            incr groups
        }
    }
}

# Cover the strip above the column, west of the register block
set x [expr {$column_x0 + round(0.2 * ($column_x1 - $column_x0))}]
set y [expr {($column_y1 + [$core yMax]) / 2}]
incr count [make_group spare_north_0 $plain_group $x $y]
lappend logic_groups [list $x $y]
incr groups

# Put four groups around the register block, the first one richer
set index 0
foreach {offset_x offset_y} {-60 -30 60 -30 -60 50 40 60} {
    set contents [expr {$index == 0 ? $rich_group : $plain_group}]
    set x [expr {$registers_x + round($offset_x * $dbu)}]
    set y [expr {$registers_y + round($offset_y * $dbu)}]
    incr count [make_group spare_regs_$index $contents $x $y]
    lappend logic_groups [list $x $y]
    incr index
    incr groups
}

# Merge the channel blockages into one box a channel
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set merged [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set apart {}
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        lassign $merged a0 b0 a1 b1
        if {$a0 <= $x1 && $x0 <= $a1 && $b0 <= $y1 && $y0 <= $b1} {
            set merged [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
        } else {
            lappend apart $channel
        }
    }
    set channels [linsert $apart end $merged]
}
set channels [lsort -integer -index 1 $channels]

# Put buffers and delay cells at both mouths of each pin channel
# A channel that ends on the core edge opens along its lower side instead,
# so its second group stands below the channel's end.
set gap [expr {round(30.0 * $dbu)}]
set index 0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    incr count [make_group spare_mouth_${index}_west $mouth_group [expr {$x0 - $gap}] $y]
    if {$x1 + $gap < [$core xMax]} {
        incr count [make_group spare_mouth_${index}_east $mouth_group [expr {$x1 + $gap}] $y]
    } else {
        incr count [make_group spare_mouth_${index}_east $mouth_group [expr {$x1 - 2 * $gap}] [expr {$y0 - $gap / 2}]]
    }
    incr index
    incr groups 2
}
# Add logic groups where a logic cell is still far from all of them
# The grid serves any outline, but a register block that stands off the
# column's middle leaves part of the strip above the column uncovered. A
# group goes onto the farthest logic cell outside the channels until every
# such cell is within 230 um of a group, 20 um inside the floorplan check's
# bound, since detailed placement still moves the cells.
set logic_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [string match "spare_*" [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        lappend logic_cells $x $y
    }
}
set added 0
while 1 {
    set reach 0.0
    foreach {x y} $logic_cells {
        set nearest 1e12
        foreach centre $logic_groups {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > $reach} {
            set reach $nearest
            set farthest [list $x $y]
        }
    }
    if {$reach <= 230.0 * $dbu || $added == 8} break
    lassign $farthest x y
    incr count [make_group spare_reach_$added $plain_group $x $y]
    lappend logic_groups [list $x $y]
    incr added
    incr groups
}
puts [format "spares: %d groups added for reach, every logic cell within %.1f um of a logic group" \
    $added [expr {$reach / $dbu}]]
if {$reach > 230.0 * $dbu} {
    error "spares: a logic cell is still [format %.1f [expr {$reach / $dbu}]] um from every logic group after 8 added groups"
}
puts "spares: $groups groups, $count cells with their tie cells, at [llength $channels] pin channels"

# Connect the supplies, then hold the combinational spares and tie cells
# The supplies come first, because global_connect skips a dont_touch cell.
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Move the spares off the macros and channels, and save
clear_keepouts spares
check_supplies spares
write_db $build/4_spares.odb

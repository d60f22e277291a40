# Floorplan
source flow/setup.tcl

# Read the netlist
read_verilog $build/1_synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Pad order along each edge, west and east from south, north and south from west
set pads(west) {
    rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 rx_data_5 rx_data_6 rx_data_7
    west_iovss_0 rx_valid rx_clk rx_ready west_iovdd_0
    rx_data_8 rx_data_9 rx_data_10 rx_data_11 rx_data_12 rx_data_13 rx_data_14 rx_data_15
}
set pads(east) {
    tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5 tx_data_6 tx_data_7
    east_iovss_0 tx_valid tx_clk east_iovdd_0
    tx_data_8 tx_data_9 tx_data_10 tx_data_11 tx_data_12 tx_data_13 tx_data_14 tx_data_15
}
set pads(south) {
    core_clk rst_n test_mode scan_en
    south_vdd_0 south_vss_0 south_vdd_1 south_vss_1 south_iovdd_0 south_iovss_0 south_vdd_2 south_vss_2
}
set pads(north) {
    north_vdd_0 north_vss_0 ring_clk ring_in ring_out north_vdd_1 north_vss_1
    north_iovdd_0 north_iovss_0 north_vdd_2 north_vss_2
}

# Check that the netlist has exactly these pads
set placed_names {}
foreach edge {west east south north} {
    foreach name $pads($edge) {
        if {[$block findInst pad_$name] eq "NULL"} {
            error "floorplan: pad_$name is not in the netlist"
        }
        lappend placed_names pad_$name
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER}} {
        if {[$inst getName] ni $placed_names} {
            error "floorplan: [$inst getName] has no place in the pad ring"
        }
    }
}
puts "floorplan: [llength $placed_names] pads in the ring"

# Pad ring geometry
set bondpad_size 70.0
set ring_offset [expr {$bondpad_size + 70.0}]
set pad_depth 180.0
set pad_width 80.0
set supply_gap 10.0
set core_margin 35.0

proc is_supply {name} {
    return [regexp {_(io)?v(dd|ss)_\d+$} $name]
}

# Give each pad its offset along a west or east edge, with a filler gap
# between a supply pad and each neighbour.
proc pack_edge {names} {
    upvar pad_width pad_width supply_gap supply_gap
    set offsets {}
    set position 0.0
    set previous ""
    foreach name $names {
        if {$previous ne "" && ([is_supply $name] || [is_supply $previous])} {
            set position [expr {$position + $supply_gap}]
        }
        lappend offsets $position
        set position [expr {$position + $pad_width}]
        set previous $name
    }
    return [list $offsets $position]
}

# Size the die from the longer side row
lassign [pack_edge $pads(west)] west_offsets west_length
lassign [pack_edge $pads(east)] east_offsets east_length
set row_length [expr {max($west_length, $east_length)}]
set die_height [expr {2 * ($ring_offset + $pad_depth) + $row_length}]

# Core height from the die
set site_width 0.48
set row_height 3.78
set core_x [snap_up [expr {$ring_offset + $pad_depth + $core_margin}] $site_width]
set core_y [snap_up [expr {$ring_offset + $pad_depth + $core_margin}] 0.42]
set rows [expr {int(($die_height - 2 * $core_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]

# Count the area that the netlist needs. Every flop is counted as its scan
# twin, and the mapping buffers, which are removed below, are left out.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set needed 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell getType] ne "BLOCK" && ![$cell isCore]} continue
    if {[string match "sg13g2_buf_*" [$cell getName]]} continue
    if {[string match "sg13g2_dfrb*" [$cell getName]]} {
        set needed [expr {$needed + $scan_area}]
    } else {
        set needed [expr {$needed + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    }
}

# Take the frozen core width, or derive one from 53% utilization of this
# netlist for a new part's outline
if {$::env(CORE_WIDTH) eq "derive"} {
    set core_width [snap_up [expr {$needed / (0.53 * $core_height)}] $site_width]
    puts [format "floorplan: 53%% of this netlist over the %.2f um core height gives a core width of %.2f um" \
        $core_height $core_width]
} else {
    set core_width $::env(CORE_WIDTH)
}
set die_width [expr {2 * $core_x + $core_width}]
set needed_share [expr {100.0 * $needed / ($core_width * $core_height)}]
puts [format "floorplan: the netlist needs %.0f um2 of cells and macros, %.1f%% of the frozen core" \
    $needed $needed_share]
if {$needed_share > 60.0} {
    error [format "floorplan: the netlist needs %.1f%% of the frozen %.2f x %.2f um core, above 60%%, so it does not fit the frozen outline" \
        $needed_share $core_width $core_height]
}

# Make the die and core
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site CoreSite
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Swap every flop for its scan twin. This must come before the supply nets
# exist, because scan_replace crashes on a design that has them.
scan_replace

# Drive every scan enable from the scan_en pad. Each scan input is parked on
# its own flop's output until the chains are stitched after global placement,
# so that no input floats.
set scan_enable [[[$block findInst pad_scan_en] findITerm p2c] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbpq*" [[$inst getMaster] getName]]} continue
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "floorplan: $scan_flops scan flops, chains not stitched"

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $ring_offset

# Place the side pads, centred on their edge
set row_start [expr {$ring_offset + $pad_depth}]
foreach edge {west east} row {IO_WEST IO_EAST} offsets [list $west_offsets $east_offsets] length [list $west_length $east_length] {
    set start [expr {$row_start + floor(($row_length - $length) / 2)}]
    foreach name $pads($edge) offset $offsets {
        place_pad -row $row -location [expr {$start + $offset}] pad_$name
    }
}

# Spread the north and south pads evenly, the first one beside the west corner
set edge_length [expr {$die_width - 2 * $row_start}]
foreach edge {south north} row {IO_SOUTH IO_NORTH} {
    set count [llength $pads($edge)]
    set spacing [snap_down [expr {($edge_length - $count * $pad_width) / ($count + 1)}] 1.0]
    set location [expr {$row_start + $spacing}]
    foreach name $pads($edge) {
        place_pad -row $row -location $location pad_$name
        set location [expr {$location + $pad_width + $spacing}]
    }
}

# Connect the supply pins, pad ring buses included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Fill the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 pad_* -offset [list 5.0 -$bondpad_size]
place_io_terminals pad_*/pad
remove_io_rows

# Find the macros by master and name
set banks {}
set fifo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    if {[string match "core.bank*" [$inst getName]]} {
        lappend banks [$inst getName]
    } elseif {[string match "core.out_fifo*" [$inst getName]]} {
        lappend fifo [$inst getName]
    } else {
        error "floorplan: [$inst getName] is neither a bank nor the output FIFO"
    }
}
if {[llength $banks] != 8 || [llength $fifo] != 1} {
    error "floorplan: found [llength $banks] banks and [llength $fifo] FIFO macros, expected 8 and 1"
}
set banks [lsort -dictionary $banks]
set master [$block findInst [lindex $banks 0]]
set macro_width [expr {[[$master getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$master getMaster] getHeight] / double($dbu)}]

# Share the free width between the strips by the cell area of the units on
# each side, so that both are filled to about the same share. Mapped logic
# carries no unit name, so each cell takes the unit of the nearest named
# register, found breadth first over nets of up to 32 pins. The bank
# wrappers are written from the sorter and stand at the channels' west
# mouths, so they count on the west side. The register block and ring slave
# stand north of the column and count on neither side, and the output FIFO
# macro counts on the east side. For release 1.x's netlist this rule gives
# the west strip 51% of the free width, close to its centred column.
proc west_share {block} {
    set dbu [$block getDbUnitsPerMicron]
    set sides {link_rx west parser west sorter west bank west merge east boolean east
        out_fifo east link_tx east mbist east clock_reset east}
    set unit {}
    set queue {}
    foreach inst [$block getInsts] {
        if {[regexp {^core\.([a-z_]+)} [$inst getName] -> name] && [dict exists $sides $name]} {
            dict set unit $inst $name
            lappend queue $inst
        }
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set inst [lindex $queue $next]
        set name [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $unit $neighbour]} continue
                dict set unit $neighbour $name
                lappend queue $neighbour
            }
        }
    }

    set area(west) 0.0
    set area(east) 0.0
    set unit_area {}
    foreach inst [$block getInsts] {
        set cell [$inst getMaster]
        set size [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
        if {[string match "core.out_fifo*" [$inst getName]] && [$cell getType] eq "BLOCK"} {
            set area(east) [expr {$area(east) + $size}]
            continue
        }
        if {![$cell isCore] || [string match "sg13g2_buf_*" [$cell getName]] || ![dict exists $unit $inst]} continue
        set name [dict get $unit $inst]
        dict incr unit_area $name [expr {round($size)}]
        set side [dict get $sides $name]
        set area($side) [expr {$area($side) + $size}]
    }
    foreach name [dict keys $sides] {
        puts [format "floorplan: unit %s, %s, %d um2" $name [dict get $sides $name] [dict get $unit_area $name]]
    }
    set share [expr {$area(west) / ($area(west) + $area(east))}]
    puts [format "floorplan: %.0f um2 of the units west of the column and %.0f um2 east, so the west strip takes %.1f%% of the free width" \
        $area(west) $area(east) [expr {100 * $share}]]
    return $share
}

# Stack the banks in face-to-face pairs, lower MX, upper R0
set channel 70.0
set back_gap 2.0
set halo_x 5.0
set halo_y 2.0
if {$::env(COLUMN_PLACE) eq "centre"} {
    set column_x [snap_up [expr {$core_x + ($core_width - $macro_width) / 2}] $site_width]
} else {
    set column_x [snap_up [expr {$core_x + ($core_width - $macro_width) * [west_share $block]}] $site_width]
}
set y $core_y
set channels {}
foreach {lower upper} $banks {
    place_macro -macro_name $lower -location [list $column_x $y] -orientation MX -exact
    set channel_bottom [expr {$y + $macro_height}]
    set y [snap_down [expr {$channel_bottom + $channel}] 0.42]
    place_macro -macro_name $upper -location [list $column_x $y] -orientation R0 -exact
    lappend channels [list $column_x $channel_bottom [expr {$column_x + $macro_width}] $y $lower $upper]
    set y [snap_up [expr {$y + $macro_height + $back_gap}] 0.42]
}
set column_top [expr {$y - $back_gap}]

# Put the output FIFO in the northeast corner, pins facing south
set fifo_x [snap_down [expr {$core_x + $core_width - $macro_width}] $site_width]
set fifo_y [snap_down [expr {$core_y + $core_height - $macro_height}] 0.42]
place_macro -macro_name [lindex $fifo 0] -location [list $fifo_x $fifo_y] -orientation R0 -exact
set fifo_channel_bottom [expr {$fifo_y - $channel}]
if {$fifo_channel_bottom < $column_top + $back_gap} {
    error [format "floorplan: the FIFO channel reaches %.2f um into the bank column" \
        [expr {$column_top + $back_gap - $fifo_channel_bottom}]]
}
lappend channels [list $fifo_x $fifo_channel_bottom [expr {$fifo_x + $macro_width}] $fifo_y [lindex $fifo 0]]
puts [format "floorplan: bank column at x %.2f um, top %.2f um, FIFO channel %.2f um above it" \
    $column_x $column_top [expr {$fifo_channel_bottom - $column_top}]]

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep buffers off the nets between the pads and the board
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        [$bterm getNet] setDoNotTouch 1
    }
}

# Remove the mapping buffers and split the tie nets
remove_buffers
set stdcell_lib [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $stdcell_lib/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $stdcell_lib/sg13g2_tiehi/L_HI

# Place the capture flops of each channel beside their DOUT pins, and the tie
# cells of the mask and delay pins beside those pins, each macro's cells in its
# own half of the channel. They are fixed, and placement blockages over every
# other site of the channel keep all other logic out. The blockages must be
# lifted before hold repair, which puts its buffers at the macro pins.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc channel_cells {macro} {
    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set cell [[$inst getMaster] getName]
            if {[string match "sg13g2_tie*" $cell]} {
                dict set cells $inst [pin_x $iterm]
            } elseif {[string match "?_DOUT*" $pin] && [string match "sg13g2_sdfrbpq*" $cell]} {
                dict set cells $inst [pin_x $iterm]
                set tie [[[$inst findITerm RESET_B] getNet] getFirstOutput]
                if {$tie ne "NULL" && [string match "sg13g2_tie*" [[[$tie getInst] getMaster] getName]]} {
                    dict set cells [$tie getInst] [pin_x $iterm]
                }
            }
        }
    }
    return $cells
}
set max_shift [expr {round(40.0 * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set handled {}
set index 0
foreach entry $channels {
    lassign $entry x0 y0 x1 y1
    set lower [expr {round($y0 * $dbu)}]
    set upper [expr {round($y1 * $dbu)}]
    set left [expr {round($x0 * $dbu)}]
    set right [expr {round($x1 * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $lower && [$box yMax] <= $upper && [$box xMin] <= $left && [$box xMax] >= $right} {
            lappend rows [list [$box yMin] [$row getOrient]]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set row_height_dbu [expr {round($row_height * $dbu)}]
    set taken {}
    set placed 0
    set macro_names [lrange $entry 4 end]
    set half [expr {[llength $macro_names] == 2 ? [llength $rows] / 2 : [llength $rows]}]
    foreach macro_name $macro_names {
        set macro [$block findInst $macro_name]
        set order [lrange [expr {[$macro getOrient] eq "MX" ? $rows : [lreverse $rows]}] 0 [expr {$half - 1}]]
        set cursors [lrepeat [llength $order] $left]
        set cells [channel_cells $macro]
        foreach {inst target} [lsort -stride 2 -index 1 -integer $cells] {
            if {[dict exists $handled $inst]} continue
            dict set handled $inst 1
            set width [[$inst getMaster] getWidth]
            set wanted [expr {min(max($left, $target - $width / 2), $right - $width) / $site * $site}]
            set done 0
            for {set slot 0} {$slot < [llength $order]} {incr slot} {
                set x [expr {max($wanted, [lindex $cursors $slot])}]
                if {$x - $wanted > $max_shift || $x + $width > $right} continue
                lassign [lindex $order $slot] y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lset cursors $slot [expr {$x + $width}]
                dict lappend taken $y [list $x [expr {$x + $width}]]
                set done 1
                break
            }
            if {!$done} {
                error "floorplan: no room for [$inst getName] in channel $index"
            }
            incr placed
        }
    }

    # Block every free site of the channel
    set free_from $lower
    foreach row $rows {
        set y [lindex $row 0]
        if {![dict exists $taken $y]} continue
        if {$y > $free_from} {
            odb::dbBlockage_create $block $left $free_from $right $y
        }
        set x $left
        foreach cell [lsort -integer -index 0 [dict get $taken $y]] {
            if {[lindex $cell 0] > $x} {
                odb::dbBlockage_create $block $x $y [lindex $cell 0] [expr {$y + $row_height_dbu}]
            }
            set x [lindex $cell 1]
        }
        if {$x < $right} {
            odb::dbBlockage_create $block $x $y $right [expr {$y + $row_height_dbu}]
        }
        set free_from [expr {$y + $row_height_dbu}]
    }
    if {$free_from < $upper} {
        odb::dbBlockage_create $block $left $free_from $right $upper
    }
    puts [format "floorplan: channel %d, %.2f um high, holds %d cells" $index [expr {$y1 - $y0}] $placed]
    incr index
}

# Connect the new cells' supplies
global_connect

# Report the logic and the utilization
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
    if {[$cell getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$cell isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^sg13g2_(buf|tie)} [$cell getName]]} {
            incr cell_count
        }
    }
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: %d cells without buffers and ties, %.0f um2 of cells, %.0f um2 of macros" \
    $cell_count $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% of the frozen %.2f um wide core" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $core_width]

# Save the checkpoint
write_db $build/2_floorplan.odb

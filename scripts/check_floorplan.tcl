# Floorplan and scan check

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/lielupe_sbe/4_place.odb"}]
if {![file exists $database]} {
    puts "check_floorplan: FAIL, $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_floorplan: FAIL, $database holds no design"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failures 0
set not_judged {}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name problems {detail ""}} {
    if {[llength $problems]} {
        puts [string trimright "check_floorplan: $name FAIL $detail"]
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [expr {[llength $problems] - 20}] more"
        }
        incr ::failures
    } else {
        puts [string trimright "check_floorplan: $name pass $detail"]
    }
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                  [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Collect the macros, banks in name order
set core [$block getCoreArea]
set die [$block getDieArea]
set banks {}
set fifo ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {[string match "core.bank*" [$inst getName]]} {
        lappend banks $inst
    } elseif {[string match "core.out_fifo*" [$inst getName]]} {
        set fifo $inst
    }
}
set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]
if {[llength $banks] != 8 || $fifo eq ""} {
    puts "check_floorplan: FAIL, found [llength $banks] banks and [expr {$fifo ne ""}] output FIFO"
    exit 1
}

# Check macro orientation: banks in pairs, lower MX and upper R0, FIFO R0
set problems {}
foreach {lower upper} $banks {
    if {[$lower getOrient] ne "MX"} {
        lappend problems "[$lower getName] is [$lower getOrient], not MX"
    }
    if {[$upper getOrient] ne "R0"} {
        lappend problems "[$upper getName] is [$upper getOrient], not R0"
    }
    if {[[$lower getBBox] yMax] > [[$upper getBBox] yMin]} {
        lappend problems "[$upper getName] is not above [$lower getName]"
    }
}
if {[$fifo getOrient] ne "R0"} {
    lappend problems "[$fifo getName] is [$fifo getOrient], not R0"
}
foreach macro [concat $banks [list $fifo]] {
    if {![$macro isFixed]} {
        lappend problems "[$macro getName] is not fixed"
    }
}
verdict "macro orientation" $problems

# Check the column: one x, channels of 60 to 70 um, back-to-back gaps of 2 um or more
set problems {}
set channels {}
set column_x [[[lindex $banks 0] getBBox] xMin]
foreach bank $banks {
    if {[[$bank getBBox] xMin] != $column_x} {
        lappend problems "[$bank getName] is not in the column"
    }
}
foreach {lower upper} $banks {
    set width [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$width < 60.0 || $width > 70.0} {
        lappend problems [format "channel under %s is %.2f um" [$upper getName] $width]
    }
    lappend channels [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$upper getBBox] xMax] [[$upper getBBox] yMin] $lower $upper]
}
foreach index {1 3 5} {
    set below [lindex $banks $index]
    set above [lindex $banks [expr {$index + 1}]]
    set gap [um [expr {[[$above getBBox] yMin] - [[$below getBBox] yMax]}]]
    if {$gap < 2.0} {
        lappend problems [format "%s and %s stand %.2f um apart" [$below getName] [$above getName] $gap]
    }
}
set fifo_box [$fifo getBBox]
if {[$fifo_box xMax] != [$core xMax] && [um [expr {[$core xMax] - [$fifo_box xMax]}]] > 1.0} {
    lappend problems "[$fifo getName] is not at the east edge of the core"
}
if {[um [expr {[$core yMax] - [$fifo_box yMax]}]] > 1.0} {
    lappend problems "[$fifo getName] is not at the north edge of the core"
}
set fifo_channel [list [$fifo_box xMin] [expr {[$fifo_box yMin] - round(60.0 * $dbu)}] [$fifo_box xMax] [$fifo_box yMin] $fifo]
set probe [odb::Rect]
$probe init {*}[lrange $fifo_channel 0 3]
foreach bank $banks {
    if {[overlaps $probe [$bank getBBox]]} {
        lappend problems "[$bank getName] stands in the FIFO channel"
    }
}
lappend channels $fifo_channel
verdict "channels and gaps" $problems "([llength $channels] channels)"

# Check keep-outs: no cell on a macro or its halo, only channel cells in the channels
set halo_x [expr {round(5.0 * $dbu)}]
set halo_y [expr {round(2.0 * $dbu)}]
set problems {}
set keepouts {}
foreach macro [concat $banks [list $fifo]] {
    set box [$macro getBBox]
    set rect [odb::Rect]
    $rect init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    lappend keepouts [list $rect [$macro getName]]
}
set channel_rects {}
foreach channel $channels {
    set rect [odb::Rect]
    $rect init {*}[lrange $channel 0 3]
    lappend channel_rects [list $rect [lrange $channel 4 end]]
}
set in_channels 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isCore]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout rect name
        if {[overlaps $box $rect]} {
            lappend problems "[$inst getName] stands in the halo of $name"
        }
    }
    foreach entry $channel_rects {
        lassign $entry rect macros
        if {![overlaps $box $rect]} continue
        incr in_channels
        set allowed [regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antennanp)} [$cell getName]]

        # Clock tree cells, such as the tree's dummy loads, serve the
        # channel's capture flops
        set clock_only 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
                set clock_only 0
            }
        }
        if {$clock_only} {
            set allowed 1
        }
        foreach iterm [$inst getITerms] {
            if {$allowed || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] in $macros} {
                    set allowed 1
                }
            }
        }
        if {!$allowed} {
            lappend problems "[$inst getName] ([$cell getName]) stands in a channel"
        }
    }
}
verdict "keep-outs" $problems "($in_channels cells in the channels)"

# Check the pads against the ring order
set order(west) {rx_data_0 rx_data_1 rx_data_2 rx_data_3 rx_data_4 rx_data_5 rx_data_6 rx_data_7
    west_iovss_0 rx_valid rx_clk rx_ready west_iovdd_0
    rx_data_8 rx_data_9 rx_data_10 rx_data_11 rx_data_12 rx_data_13 rx_data_14 rx_data_15}
set order(east) {tx_data_0 tx_data_1 tx_data_2 tx_data_3 tx_data_4 tx_data_5 tx_data_6 tx_data_7
    east_iovss_0 tx_valid tx_clk east_iovdd_0
    tx_data_8 tx_data_9 tx_data_10 tx_data_11 tx_data_12 tx_data_13 tx_data_14 tx_data_15}
set order(south) {core_clk rst_n test_mode scan_en south_vdd_0 south_vss_0 south_vdd_1 south_vss_1
    south_iovdd_0 south_iovss_0 south_vdd_2 south_vss_2}
set order(north) {north_vdd_0 north_vss_0 ring_clk ring_in ring_out north_vdd_1 north_vss_1
    north_iovdd_0 north_iovss_0 north_vdd_2 north_vss_2}
set problems {}
set depth [expr {round(400.0 * $dbu)}]
foreach edge {west east south north} {
    set previous -1
    foreach name $order($edge) {
        set inst [$block findInst pad_$name]
        if {$inst eq "NULL"} {
            lappend problems "pad_$name is missing"
            continue
        }
        set box [$inst getBBox]
        switch $edge {
            west {set on_edge [expr {[$box xMin] - [$die xMin] < $depth}]; set along [$box yMin]}
            east {set on_edge [expr {[$die xMax] - [$box xMax] < $depth}]; set along [$box yMin]}
            south {set on_edge [expr {[$box yMin] - [$die yMin] < $depth}]; set along [$box xMin]}
            north {set on_edge [expr {[$die yMax] - [$box yMax] < $depth}]; set along [$box xMin]}
        }
        if {!$on_edge} {
            lappend problems "pad_$name is not on the $edge edge"
        } elseif {$along <= $previous} {
            lappend problems "pad_$name is out of order on the $edge edge"
        }
        set previous $along
    }
}
set pads 0
set bonds 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match "PAD*" $type] && $type ne "PAD_SPACER"} {
        incr pads
    }
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
        incr bonds
    }
}
if {$pads != 64} {
    lappend problems "the ring holds $pads pads, not 64"
}
if {$bonds != $pads} {
    lappend problems "$bonds bond pads for $pads pads"
}
verdict "pad sides" $problems "($pads pads)"

# Check the outline: the core width frozen for this part, the height set by
# the west pad row
set problems {}
set frozen_width [expr {[info exists ::env(CORE_WIDTH)] ? $::env(CORE_WIDTH) : 1836.96}]
if {![string is double -strict $frozen_width]} {
    lappend problems "CORE_WIDTH is '$frozen_width', not a frozen width"
} elseif {abs([um [$core dx]] - $frozen_width) > 0.001} {
    lappend problems [format "the core is %.2f um wide, not the frozen %.2f um" [um [$core dx]] $frozen_width]
}
if {abs([um [$die dy]] - 2360.0) > 0.001} {
    lappend problems [format "the die is %.2f um high, not the 2,360 um of the west pad row" [um [$die dy]]]
}
verdict "outline" $problems [format "(die %.2f x %.2f um, core %.2f x %.2f um)" \
    [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Check utilization: cells and macros over the core, without fill and decap
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    set area [expr {[um [$cell getWidth]] * [um [$cell getHeight]]}]
    if {[$cell getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$cell isCore] && ![regexp {^sg13g2_(fill|decap)_} [$cell getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set problems {}
if {$unplaced} {
    lappend problems "$unplaced cells are not placed"
}
# The clock trees, hold cells, repair buffers and antenna diodes add up to
# ten points to the placed figure, so a routed database may reach 65%.
set utilization_max [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) ? 65.0 : 60.0}]
if {$utilization < 45.0 || $utilization > $utilization_max} {
    lappend problems [format "utilization is %.1f%%, outside 45 to %.0f%%" $utilization $utilization_max]
}
verdict "utilization" $problems [format "(%.1f%%)" $utilization]

# Check routing layers: signals set to Metal2 to Metal5, the grid on its own layers
set problems {}
set tech [ord::get_db_tech]
set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set max_clock [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
if {$max_layer ne "Metal5" || $max_clock ne "Metal5"} {
    lappend problems "signals route up to $max_layer and clocks up to $max_clock, not Metal5"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal1 Metal5 TopMetal1 TopMetal2}} {
                    lappend problems "[$net getName] has a grid wire on $layer"
                }
            }
        }
    }
}

# Check that the grid leaves half of the Metal5 tracks over each macro
foreach macro [concat $banks [list $fifo]] {
    set box [$macro getBBox]
    set covered 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr covered [expr {[$wire yMax] - [$wire yMin]}]
                }
            }
        }
    }
    set share [expr {100.0 * $covered / [$box getDY]}]
    if {$share > 50.0} {
        lappend problems [format "supply straps take %.0f%% of Metal5 over %s" $share [$macro getName]]
    }
    if {$covered == 0} {
        lappend problems "no Metal5 strap crosses [$macro getName]"
    }
}
verdict "routing layers" $problems "(signals $min_layer to $max_layer)"

# Trace the wires and vias of every signal and clock net, which must stay on
# Metal5 and below. Only the ports may have pins higher up, on the bond pads
# and the pad cells' own pins, which are cell geometry and not wiring.
set top_level [[$tech findLayer Metal5] getRoutingLevel]
proc above_top {layer} {
    return [expr {[$layer getRoutingLevel] > $::top_level}]
}
proc via_above_top {via} {
    return [expr {[above_top [$via getTopLayer]] || [above_top [$via getBottomLayer]]}]
}
proc is_pad_cell {inst} {
    set master [$inst getMaster]
    return [expr {[string match "PAD*" [$master getType]] || [$master getName] eq "bondpad_70x70"}]
}

set problems {}
set decoder [odb::dbWireDecoder]
set traced 0
set shapes 0
set high_shapes 0
set pad_nets 0
set unwired {}
set port_pins 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]

    # Check the ports: a pin above Metal5 must lie on a pin of its own pad
    # cell or bond pad
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {![above_top [$box getTechLayer]]} continue
                incr port_pins
                set on_pad 0
                foreach iterm [$net getITerms] {
                    if {![is_pad_cell [$iterm getInst]]} continue
                    set pin [$iterm getBBox]
                    if {[$box xMin] >= [$pin xMin] && [$box xMax] <= [$pin xMax] &&
                        [$box yMin] >= [$pin yMin] && [$box yMax] <= [$pin yMax]} {
                        set on_pad 1
                    }
                }
                if {!$on_pad} {
                    lappend problems [format "port %s has a pin on %s off its pad at (%.2f, %.2f)" \
                        [$bterm getName] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]]]
                }
            }
        }
    }

    # Check the net's special wiring, if it has any
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set high [via_above_top $via]
            } else {
                set high [above_top [$box getTechLayer]]
            }
            if {$high} {
                incr high_shapes
                lappend problems [format "%s has a special wire above Metal5 at (%.2f, %.2f)" $name [um [$box xMin]] [um [$box yMin]]]
            }
        }
    }

    # Sort out the nets without wires: pad nets join their pad and bond pad
    # by abutment, and a net with one pin needs no wire
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set pins [expr {[llength [$net getBTerms]] + [llength [$net getITerms]]}]
        set core_pins 0
        foreach iterm [$net getITerms] {
            if {![is_pad_cell [$iterm getInst]]} {
                incr core_pins
            }
        }
        if {$core_pins == 0} {
            incr pad_nets
        } elseif {$pins > 1} {
            lappend unwired $name
        }
        continue
    }
    incr traced

    # Decode the wire: segments and patches on their layer, vias by both layers
    $decoder begin $wire
    set layer ""
    set started 0
    set point {0 0}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set found ""
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set started 0
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$started} {
                incr shapes
                if {[above_top $layer]} {
                    set found "a wire on [$layer getName]"
                }
            }
            set started 1
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA || $opcode == $::odb::dbWireDecoder_VIA} {
            set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            incr shapes
            if {[via_above_top $via]} {
                set found "a via [$via getName]"
            }
            set layer [$decoder getLayer]
            set started 1
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            incr shapes
            if {[above_top [$decoder getLayer]]} {
                set found "a patch on [[$decoder getLayer] getName]"
            }
        }
        if {$found ne ""} {
            incr high_shapes
            lappend problems [format "%s has %s at (%.2f, %.2f)" $name $found [um [lindex $point 0]] [um [lindex $point 1]]]
        }
    }
}

# Judge the item only where there are wires to trace. A placed database has
# none, and the final database must have them.
set routed_required [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$traced == 0 && !$routed_required} {
    puts "check_floorplan: signal layers not judged, found no routed wires to trace on $database"
    lappend not_judged "signal layers"
} else {
    if {$traced == 0} {
        lappend problems "found no routed wires to trace on a database that must be routed"
    }
    foreach name $unwired {
        lappend problems "$name has pins on core cells but no wire to trace"
    }
    verdict "signal layers" $problems \
        "($traced nets traced, $shapes wire and via shapes, $high_shapes above Metal5, $pad_nets pad nets without wires, $port_pins port pins on the pads)"
}

# Check scan: every flop a scan flop, and the chains once stitched
set plain {}
set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match "sg13g2_dfrb*" $cell]} {
        lappend plain [$inst getName]
    } elseif {[string match "sg13g2_sdfrb*" $cell]} {
        lappend flops $inst
    }
}
verdict "scan flops" [lmap name $plain {set name "$name is not a scan flop"}] "([llength $flops] scan flops)"

# Find the flops whose asynchronous reset follows a register in shift mode.
# Only these may stay off the chains, parked on their own output, and none
# of them may be on a chain.
set uncontrolled {}
if {![info exists ::env(LIB_SLOW)]} {
    puts "check_floorplan: scan chains FAIL, LIB_SLOW is not set, so resets cannot be traced"
    exit 1
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_sdc constraints/shift.sdc
set by_reset {}
foreach flop $flops {
    dict lappend by_reset [[$flop findITerm RESET_B] getNet] $flop
}
set suspects {}
dict for {net members} $by_reset {
    set pin [get_pins "[[lindex $members 0] getName]/RESET_B"]
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled] {
        if {![get_property $start is_port] && [get_property $start lib_pin_name] in {CLK GATE_N}} {
            dict set suspects $net [list $pin [get_full_name [get_cells -of_objects $start]]]
            break
        }
    }
}

# Hold rst_n at 1 and then at 0, and clear every suspect whose reset pin
# follows it. The trace passes every arc that the shift constants leave
# enabled, so a test-mode mux built from gates still shows the register
# behind it.
set chip_reset [get_ports rst_n]
if {![llength $chip_reset]} {
    puts "check_floorplan: scan chains FAIL, the design has no rst_n port, so resets cannot be traced"
    exit 1
}
set values {}
foreach level {1 0} {
    set_case_analysis $level $chip_reset
    dict for {net suspect} $suspects {
        dict set values $net $level [sta::pin_sim_logic_value [lindex $suspect 0]]
    }
}
unset_case_analysis $chip_reset
set followed 0
dict for {net suspect} $suspects {
    set members [dict get $by_reset $net]
    if {[dict get $values $net 1] eq "1" && [dict get $values $net 0] eq "0"} {
        incr followed [llength $members]
        continue
    }
    foreach member $members {
        dict set uncontrolled [$member getName] [lindex $suspect 1]
    }
}

# Find the clock root of a pin through buffers and inverters
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "[$net getName] $inverted"
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $cell]} {
            return "[$inst getName] $inverted"
        }
        if {[string match "sg13g2_inv_*" $cell]} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return "unclocked"
}

# Follow a net back through buffers and delay cells to its source pin
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

# Follow each scan input back through buffers and lockup latches
set next {}
set latches_before {}
set heads {}
set parked {}
set problems {}
foreach flop $flops {
    set name [$flop getName]
    set net [[$flop findITerm SCD] getNet]
    set latches {}
    while {1} {
        set driver [source_of $net]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            lappend latches $inst
            set net [[$inst findITerm D] getNet]
            continue
        }
        break
    }
    if {$inst ne "NULL" && [string match "sg13g2_sdfrb*" [[$inst getMaster] getName]]} {
        if {[$inst getName] eq $name} {
            lappend parked $name
        } else {
            dict set next [$inst getName] $name
            dict set latches_before $name $latches
        }
    } elseif {$inst ne "NULL" && [regexp {^pad_rx_data_([0-7])$} [$inst getName] -> index]
              && [[$driver getMTerm] getName] eq "p2c" && ![llength $latches]} {
        dict set heads $name $index
    } else {
        lappend problems "scan input of $name comes from [expr {$inst eq "NULL" ? "nothing" : [$inst getName]}]"
    }
}

# Find the chain end behind each scan output, through the test-mode mux
# Synthesis may build the mux from two or three gates, so the cone in front
# of the pad is searched three gates deep. It must hold the test_mode pad and
# exactly one scan flop that no other flop follows, and every gate in it must
# be combinational. The other flop there is the functional tx_data register.
set tails {}
for {set index 0} {$index < 8} {incr index} {
    set pad [$block findInst pad_tx_data_$index]
    set driver [source_of [[$pad findITerm c2p] getNet]]
    if {$driver eq "NULL"} {
        lappend problems "pad_tx_data_$index is not driven"
        continue
    }
    set level [list [$driver getInst]]
    set flops_found {}
    set selected 0
    for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
        set following {}
        foreach gate $level {
            if {[[$gate getMaster] isSequential]} {
                lappend problems "pad_tx_data_$index is driven through the register [$gate getName]"
                continue
            }
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set source [source_of [$iterm getNet]]
                if {$source eq "NULL"} continue
                set inst [$source getInst]
                set master [[$inst getMaster] getName]
                if {[$inst getName] eq "pad_test_mode"} {
                    set selected 1
                } elseif {[string match "sg13g2_sdfrb*" $master]} {
                    if {[$inst getName] ni $flops_found} {
                        lappend flops_found [$inst getName]
                    }
                } elseif {![string match "sg13g2_IOPad*" $master]} {
                    lappend following $inst
                }
            }
        }
        set level $following
    }
    if {!$selected} {
        lappend problems "the output mux of pad_tx_data_$index is not selected by test_mode"
        continue
    }
    set ends [lmap name $flops_found {expr {[dict exists $next $name] ? [continue] : $name}}]
    if {[llength $ends] != 1} {
        lappend problems "[llength $ends] chain ends reach the output mux of pad_tx_data_$index"
        continue
    }
    dict set tails [lindex $ends 0] $index
}

# Parked flops must be those whose reset a register controls
set left_off 0
foreach name $parked {
    if {[dict exists $uncontrolled $name]} {
        incr left_off
    } else {
        lappend problems "$name is parked on its own output, off every chain"
    }
}

# Walk the chains from their scan inputs
set lengths {}
set lockups 0
set visited 0
foreach head [dict keys $heads] {
    set index [dict get $heads $head]
    set length 1
    set current $head
    while {1} {
        if {[dict exists $uncontrolled $current]} {
            lappend problems "$current is on chain $index, but its reset follows [dict get $uncontrolled $current] in shift mode"
        }
        if {![dict exists $next $current]} break
        set following [dict get $next $current]
        set from [clock_root [[$block findInst $current] findITerm CLK]]
        set to [clock_root [[$block findInst $following] findITerm CLK]]
        set latches [dict get $latches_before $following]
        if {$from ne $to && [llength $latches] != 1} {
            lappend problems "chain $index goes from [lindex $from 0] to [lindex $to 0] at $following through [llength $latches] lockup latches"
        } elseif {$from eq $to && [llength $latches]} {
            lappend problems "chain $index has a lockup latch in front of $following, in the domain of [lindex $from 0]"
        }
        foreach latch $latches {
            if {[clock_root [$latch findITerm GATE_N]] ne $from} {
                lappend problems "lockup [$latch getName] is not clocked by [lindex $from 0]"
            }
            set reset [source_of [[$latch findITerm RESET_B] getNet]]
            if {$reset eq "NULL" || [[[$reset getInst] getMaster] getName] ne "sg13g2_tiehi"} {
                lappend problems "lockup [$latch getName] has its reset pin not tied high"
            }
            if {[string match "*.stage1_reg*" $current]} {
                lappend problems "lockup [$latch getName] follows the synchronizer stage $current"
            }
            incr lockups
        }
        set current $following
        incr length
    }
    if {![dict exists $tails $current]} {
        lappend problems "chain $index ends on $current, which drives no scan output"
    } elseif {[dict get $tails $current] != $index} {
        lappend problems "chain $index enters on rx_data\[$index\] and leaves on tx_data\[[dict get $tails $current]\]"
    }
    if {[string match "*.stage1_reg*" $current]} {
        lappend problems "chain $index ends on the synchronizer stage $current"
    }
    lappend lengths $length
    incr visited $length
}

# Check the count and balance of the chains
if {$visited + $left_off != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - $visited - $left_off}] scan flops are on no chain"
}
if {[llength $lengths] != 8 || [dict size $tails] != 8} {
    lappend problems "[llength $lengths] scan inputs and [dict size $tails] scan outputs are used, not 8 of each"
}
set shortest 0
set longest 0
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
}
if {$longest > 1.1 * $shortest} {
    lappend problems "chains of $shortest to $longest flops differ by more than 10%"
}
verdict "scan chains" $problems \
    "([llength $lengths] chains of $shortest to $longest flops, $lockups lockup latches, $left_off flops left off, $followed with a register in their reset fan-in that follow rst_n alone)"

# Check the spare cells: their share of the logic, their inputs, and their
# reach from the logic outside the channels, the register block and the
# channel mouths
set problems {}
set eco [expr {[info exists ::env(ECO)] && $::env(ECO)}]
set logic 0
set spares 0
set used {}
set by_cell {}
set by_region {}
set groups {}
set logic_places {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![string match "spare_*" $name]} {
        if {[regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} $cell]} continue
        incr logic
        set inside 0
        foreach entry $channel_rects {
            if {[overlaps $box [lindex $entry 0]]} {
                set inside 1
            }
        }
        if {!$inside} {
            lappend logic_places [list $name $x $y]
        }
        continue
    }
    if {[string match "sg13g2_tie*" $cell]} continue
    if {![regexp {^(spare_(?:mouth_[0-9]+_(?:west|east)|[a-z]+_[0-9]+))_} $name match group]} {
        lappend problems "$name is named like no spare group"
        continue
    }
    incr spares
    set region [lindex [split $name _] 1]
    dict incr by_cell $cell
    dict incr by_region $region
    dict lappend groups $group [list $cell $x $y]

    # Inputs on tie cells, outputs open, combinational spares held
    set free 1
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$pin ne "Q" && $net ne "NULL"} {
                set free 0
            }
            continue
        }
        if {![$iterm isInputSignal] || $pin in {CLK SCD SCE}} continue
        if {$net eq "NULL"} {
            lappend problems "$name/$pin is not connected"
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
            set free 0
        } elseif {$pin eq "RESET_B" && [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi"} {
            lappend problems "$name/RESET_B is tied low"
        }
    }
    if {[[$inst getMaster] isSequential]} {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne "pad_core_clk 0"} {
            lappend problems "$name is clocked from [lindex $root 0], not from the core clock ahead of its gates"
        }
    } elseif {$free && ![$inst isDoNotTouch]} {
        lappend problems "$name is not dont_touch"
    }
    if {!$free} {
        lappend used $name
    }
}
if {[llength $used] && !$eco} {
    lappend problems "[llength $used] spares are wired into the logic, such as [lrange $used 0 4]"
}
set share [expr {$logic ? 100.0 * $spares / $logic : 0.0}]
if {$share < 0.8 || $share > 1.5} {
    lappend problems [format "%d spares are %.2f%% of %d logic cells, not 0.8 to 1.5%%" $spares $share $logic]
}

# Place each group at the centre of its cells
set centres {}
dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    set kinds {}
    foreach member $members {
        lassign $member cell x y
        incr sum_x $x
        incr sum_y $y
        dict incr kinds [regsub {^sg13g2_([a-z0-9]+)_.*} $cell {\1}]
    }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $kinds]
}
proc distance {x0 y0 x1 y1} {
    return [expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}]
}
proc has {kinds kind count} {
    return [expr {[dict exists $kinds $kind] && [dict get $kinds $kind] >= $count}]
}

# Reach from every logic cell outside the channels to its nearest group of
# logic spares
set full_groups {}
dict for {group centre} $centres {
    if {[has [lindex $centre 2] mux2 2] && [has [lindex $centre 2] nand2 2]} {
        lappend full_groups $centre
    }
}
set reach 0.0
set farthest ""
foreach place $logic_places {
    lassign $place name x y
    set nearest 1e9
    foreach centre $full_groups {
        set nearest [expr {min($nearest, [distance $x $y {*}[lrange $centre 0 1]])}]
    }
    if {$nearest > $reach} {
        set reach $nearest
        set farthest $name
    }
}
if {$reach > 250.0} {
    lappend problems [format "%s is %.1f um from its nearest spare group, over 250 um" $farthest $reach]
}

# Groups within 100 um of the register block's centre, one of them rich in
# multiplexers and NOR gates
set xs {}
set ys {}
foreach inst [$block getInsts] {
    if {[string match "core.regs.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
set near_registers {}
set rich 0
if {[llength $xs]} {
    set middle [expr {[llength $xs] / 2}]
    set registers_x [lindex [lsort -integer $xs] $middle]
    set registers_y [lindex [lsort -integer $ys] $middle]
    foreach centre $full_groups {
        set away [distance $registers_x $registers_y {*}[lrange $centre 0 1]]
        if {$away <= 100.0} {
            lappend near_registers $away
            if {[has [lindex $centre 2] mux2 4] && [has [lindex $centre 2] nor2 4]} {
                set rich 1
            }
        }
    }
} else {
    lappend problems "the design has no register block flops (core.regs.*)"
}
set near_registers [lsort -real $near_registers]
if {[llength $near_registers] < 4} {
    lappend problems "[llength $near_registers] spare groups stand within 100 um of the register block, not 4 or more"
}
if {!$rich} {
    lappend problems "no spare group within 100 um of the register block has 4 multiplexers and 4 NOR gates"
}
set registers_reach [expr {[llength $near_registers] ? [lindex $near_registers end] : 0.0}]

# A group of two buffers and two delay cells at both ends of every channel
set mouth_reach 0.0
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    foreach x [list $x0 $x1] {
        set nearest 1e9
        dict for {group centre} $centres {
            lassign $centre group_x group_y kinds
            if {[has $kinds buf 2] && [has $kinds dlygate4sd3 2]} {
                set nearest [expr {min($nearest, [distance $x $y $group_x $group_y])}]
            }
        }
        set mouth_reach [expr {max($mouth_reach, $nearest)}]
        if {$nearest > 100.0} {
            lappend problems [format "the channel end at (%.1f, %.1f) um has no buffer group within 100 um" [um $x] [um $y]]
        }
    }
}

set cells [join [lmap {cell count} [lsort -stride 2 -index 0 $by_cell] {string cat "[regsub {^sg13g2_} $cell {}] $count"}] {, }]
set regions [join [lmap {region count} [lsort -stride 2 -index 0 $by_region] {string cat "$region $count"}] {, }]
puts "check_floorplan: spares by cell: $cells"
puts "check_floorplan: spares by region: $regions"
verdict "spares" $problems [format "(%d spares in %d groups, %.2f%% of %d logic cells, %d wired in; reach %.1f um from the logic, %d groups within %.1f um of the register block, channel ends %.1f um)" \
    $spares [dict size $groups] $share $logic [llength $used] $reach [llength $near_registers] $registers_reach $mouth_reach]

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed on $database"
    exit 1
}
if {[llength $not_judged]} {
    puts "check_floorplan: PASS on $database, not judged here: [join $not_judged {, }]"
} else {
    puts "check_floorplan: PASS on $database"
}

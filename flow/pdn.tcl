# Power grid
source flow/setup.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, VSS inside VDD. The two 10 um rings run side by side along the
# whole core, so their spacing is the kit's 5.0 um for TopMetal2 lines wider
# than 5.0 um over a parallel run of more than 50 um (TM2.bR), not the 2.0 um
# of narrow lines; TopMetal1 takes the same spacing, so that the rings of the
# two layers meet at the corners.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 4.0

# Follow-pins on the rows
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# Place the north-south straps, wider over the bank column where the
# current is largest
set core_x [expr {[$core xMin] / double($dbu)}]
set column_x0 1e9
set column_x1 -1e9
foreach inst [$block getInsts] {
    if {![string match "core.bank*" [$inst getName]] || [[$inst getMaster] getType] ne "BLOCK"} continue
    set column_x0 [expr {min($column_x0, [[$inst getBBox] xMin] / double($dbu))}]
    set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax] / double($dbu))}]
}
set strap_pitch 100.0
set strap_spacing 2.0
set core_width [expr {[$core dx] / double($dbu)}]
for {set x 20.0} {$x < $core_width - 20.0} {set x [expr {$x + $strap_pitch}]} {
    set centre [expr {$core_x + $x}]
    set width [expr {$centre >= $column_x0 && $centre <= $column_x1 ? 6.0 : 4.0}]
    add_pdn_stripe -grid core -layer TopMetal1 -width $width -spacing $strap_spacing \
        -offset $x -pitch $strap_pitch -number_of_straps 1 -extend_to_core_ring
}

# Place the east-west straps
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing $strap_spacing \
    -offset 20.0 -pitch $strap_pitch -extend_to_core_ring

# Join the layers
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 straps across each macro's Metal4 supply pins. They avoid the gap
# between the VDD! and VDDARRAY! pins in both orientations and take about a
# sixth of the Metal5 tracks.
define_pdn_grid -macro -name sram -cells $::env(SRAM) -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 15.0 -offset 10.0 -pitch 34.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Join the rings to the six VDD and six VSS pads. The pad cells carry their
# VDD bus outside the VSS bus, and pdngen joins neither of them to the ring
# here, so the straps are drawn directly. VDD reaches the outer ring on
# TopMetal2 from the pad's own TopMetal2 pin. VSS reaches the inner ring on
# TopMetal1 from the pad's bus, passing under the VDD ring.
proc ring_side {net layer south} {
    set found ""
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box getDX] < [$box getDY]} continue
            if {$found eq "" || ($south ? [$box yMin] < [$found yMin] : [$box yMin] > [$found yMin])} {
                set found $box
            }
        }
    }
    return $found
}

# A strap of the other net counts as blocking within the layer's spacing rule
# too (TM1.b asks 1.64 um), so the search checks a box widened by 2 um.
proc blocked {net layer x0 y0 x1 y1} {
    set margin [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    foreach other [[ord::get_db_block] getNets] {
        if {![$other isSpecial] || [$other getName] eq $net} continue
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                if {[$box xMin] < $x1 + $margin && $x0 - $margin < [$box xMax] &&
                    [$box yMin] < $y1 + $margin && $y0 - $margin < [$box yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set tech [ord::get_db_tech]
set ring_via ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2" &&
        [[$via getBBox] getDX] == round(10.0 * $dbu) && [[$via getBBox] getDY] == round(10.0 * $dbu)} {
        set ring_via $via
    }
}
if {$ring_via eq ""} {
    error "pdn: no 10 um TopMetal1 to TopMetal2 via to join the VSS pads"
}
set strap [expr {round(10.0 * $dbu)}]
set joined 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set south [expr {[[$inst getBBox] yMax] <= [$core yMin]}]
    if {!$south && [[$inst getBBox] yMin] < [$core yMax]} {
        error "pdn: [$inst getName] is not on the north or south edge"
    }
    set net [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set layer [expr {$net eq "VDD" ? "TopMetal2" : "TopMetal1"}]
    set ring [ring_side $net TopMetal2 $south]

    # Take the pad's pin nearest the core on the strap layer
    set pin ""
    foreach geometry [[$inst findITerm [string tolower $net]] getGeometries] {
        lassign $geometry pin_layer rect
        if {[$pin_layer getName] ne $layer} continue
        if {$pin eq "" || ($south ? [$rect yMax] > [$pin yMax] : [$rect yMin] < [$pin yMin])} {
            set pin $rect
        }
    }
    if {$pin eq "" || $ring eq ""} {
        error "pdn: cannot find the $layer pin of [$inst getName] or its ring"
    }
    set y0 [expr {$south ? [$pin yMin] : [$ring yMin]}]
    set y1 [expr {$south ? [$ring yMax] : [$pin yMax]}]

    # Slide the strap along the pin clear of the other net
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set x0 ""
    foreach shift {0 -10 10 -20 20 -25 25} {
        set left [expr {$centre + round($shift * $dbu) - $strap / 2}]
        if {$left < [$pin xMin] || $left + $strap > [$pin xMax]} continue
        if {![blocked $net $layer $left $y0 [expr {$left + $strap}] $y1]} {
            set x0 $left
            break
        }
    }
    if {$x0 eq ""} {
        error "pdn: no clear strap from [$inst getName] to the $net ring"
    }
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 [expr {$x0 + $strap}] $y1 STRIPE
    if {$net eq "VSS"} {
        odb::dbSBox_create $swire $ring_via [expr {$x0 + $strap / 2}] \
            [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
    }
    incr joined
}
puts "pdn: joined $joined supply pads to the core ring"

# Check every supply
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_db $build/3_pdn.odb

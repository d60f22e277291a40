# Supply shapes for the grid check

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]
puts $out "units\t[$block getDbUnitsPerMicron]"

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    puts $out "net\t$name\t[$net getSigType]"

    # Write the special wires and vias
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[corners $box] [$box getWireShapeType]] \t]
                incr wires
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }

            # Count the cuts and keep the size of one
            set cut ""
            set cuts 0
            set cut_size {0 0}
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getType] eq "CUT"} {
                    set cut [[$shape getTechLayer] getName]
                    set cut_size [list [$shape getDX] [$shape getDY]]
                    incr cuts
                }
            }
            puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] \
                $cut $cuts {*}[corners $box] {*}$cut_size] \t]
            incr vias

            # Keep the via's own metal, which joins the nodes around it
            lassign [$box getViaXY] x y
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                puts $out [join [list wire $name [$layer getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                    [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}] VIA] \t]
            }
        }
    }

    # Write the block pins, which the sign-off run turns into wires
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[corners $box] PORT [$port getName]] \t]
            }
        }
    }

    # Write the supply pins of cells, macros and pads
    set pins 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [expr {[[$inst getMaster] isCore] ? "CELL" : [[$inst getMaster] getType]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $out [join [list pin $name [$layer getName] {*}[corners $rect] $kind [$inst getName]] \t]
            incr pins
        }
    }
    puts "grid_shapes: $name has $wires wires, $vias vias and $pins pin shapes"
}
close $out

# Pad ring by edge and order

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give each pad cell the die edge nearest to it
set pads {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match PAD_* $type] || $type eq "PAD_SPACER"} continue
    lassign [centre $inst] x y
    set edges [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    dict set pads [$inst getName] [list $edge $x $y]
}

# Name each pad cell by the net of the bond pad nearest to it
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "COVER"} continue
    lassign [centre $inst] x y
    set nearest ""
    dict for {pad place} $pads {
        set distance [expr {abs([lindex $place 1] - $x) + abs([lindex $place 2] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $pad $distance]
        }
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    dict set names [lindex $nearest 0] [list [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Print each edge, west and east from south to north, south and north from west to east
set count 0
foreach edge {west east south north} {
    set index [expr {$edge in {west east} ? 2 : 1}]
    set row {}
    dict for {pad place} $pads {
        if {[lindex $place 0] eq $edge} {
            lappend row [list $pad [lindex $place $index]]
        }
    }
    set position 0
    foreach entry [lsort -integer -index 1 $row] {
        set pad [lindex $entry 0]
        if {![dict exists $names $pad]} {
            error "pad_list: $pad has no bond pad"
        }
        lassign [dict get $names $pad] net x y
        incr position
        puts [format "pad_list: %-5s %2d %-12s %-20s %-22s bond pad at (%.1f, %.1f)" $edge $position $net \
            [[[$block findInst $pad] getMaster] getName] $pad $x $y]
    }
    puts "pad_list: $edge edge, $position pads"
    incr count $position
}
puts "pad_list: $count pads"

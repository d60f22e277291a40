# Global routes for an ECO round
source flow/setup.tcl
read_db $build/$::env(INPUT).odb
set block [ord::get_db_block]

# Rename each net that has a cell's name, as the ECO session does
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# Take out the wires, guides and fill cells
# The routed database holds the detailed router's guides, and those carry no
# vias between layers. The global router rebuilds its routes from them in one
# piece a layer, so repair on the routed database found a route to only some
# pins of a net (RSZ-0074) and could not buffer. Every net is therefore
# routed again here without its wires, for the ECO session to read, and no
# database is written.
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    incr nets
}
remove_fillers

# Route globally on the routing stage's layers and reserves
# Congestion is allowed, because these routes serve repair as estimates.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -allow_congestion
write_global_route_segments $::env(SEGMENTS)
puts "eco_groute: routed $nets nets of [file tail $::env(INPUT)] into [file tail $::env(SEGMENTS)]"

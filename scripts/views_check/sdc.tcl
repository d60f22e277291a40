# Mode constraints read on the netlist view

set views $::env(VIEWS)
set top $::env(TOP)
set mode $::env(MODE)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $views/$top.v
link_design $top
read_sdc $views/${top}_$mode.sdc

# Count what the mode defines
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set constant 0
foreach port [get_ports *] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
        incr constant
    }
}
puts "views_check: mode $mode, clocks [join $clocks {, }], $constant ports held by case analysis"

# Scan output mux without its select or its chain end

read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain $::env(CHAIN)
set fault $::env(FAULT)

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

# Collect the gate inputs of the mux cone in front of the pad, three gates deep
set pad [$block findInst pad_tx_data_$chain]
set level [list [[source_of [[$pad findITerm c2p] getNet]] getInst]]
set inputs {}
for {set depth 0} {$depth < 3 && [llength $level]} {incr depth} {
    set following {}
    foreach gate $level {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [source_of [$iterm getNet]]
            if {$source eq "NULL"} continue
            lappend inputs [list $iterm [$source getInst]]
            set master [[$source getInst] getMaster]
            if {![$master isSequential] && [$master getType] eq "CORE"} {
                lappend following [$source getInst]
            }
        }
    }
    set level $following
}

# Read the last two flops of the chain from the chain report
set report [open $::env(CHAINS)]
set in_chain 0
set names {}
while {[gets $report line] >= 0} {
    if {[regexp {^order (\d+)} $line -> index]} {
        set in_chain [expr {$index == $chain}]
    } elseif {$in_chain && [regexp {^\s+flop (\S+)} $line -> name]} {
        lappend names $name
    }
}
close $report
if {[llength $names] < 2} {
    error "scan_output_mux: chain $chain is not in $::env(CHAINS)"
}
set end [lindex $names end]
set before [$block findInst [lindex $names end-1]]

# Move every cone input that the fault names onto its new source
set changed 0
foreach entry $inputs {
    lassign $entry iterm source
    set gate [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$fault eq "test_mode" && [$source getName] eq "pad_test_mode"} {
        # Cut test_mode off and tie the select input low
        set name scan_output_mux_tie_$changed
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
        set low [odb::dbNet_create $block $name]
        [$tie findITerm L_LO] connect $low
        $tie setLocation {*}[[$iterm getInst] getLocation]
        $tie setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $low
        puts "scan_output_mux: tied $gate low instead of test_mode"
        incr changed
    } elseif {$fault eq "chain_end" && [$source getName] eq $end} {
        # Feed the mux from the flop before the chain end
        $iterm disconnect
        $iterm connect [[$before findITerm Q] getNet]
        puts "scan_output_mux: moved $gate from $end to [$before getName]"
        incr changed
    }
}
if {!$changed} {
    error "scan_output_mux: no input of the output mux of pad_tx_data_$chain matches the fault $fault"
}

write_db $::env(BAD_DATABASE)
puts "scan_output_mux: wrote $::env(BAD_DATABASE)"

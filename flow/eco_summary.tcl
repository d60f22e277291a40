# ECO summary of one database

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh flow/eco_summary.tcl REPORTS STAGE ROUTED_REPORT"
    exit 1
}
lassign $argv reports stage routed_report
set modes {func mbist shift capture}
set corners {slow typ fast}

# Targets: the ECO's slack margins, and the specification's clock limits
set setup_target 0.020
set hold_target 0.020
set insertion_limit 3.5
set skew_limit 0.6

# Read the figure lines of one report
# A missing report, a missing figure or a figure line that does not read
# ends the summary with exit code 1. A missed target does not.
proc figures {file} {
    if {![file exists $file]} {
        puts stderr "eco_summary: FAIL, no report $file"
        exit 1
    }
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set found [dict create]
    foreach line $lines {
        if {![string match "figure:*" $line]} continue
        if {[regexp {^figure: (setup|hold) (-?[0-9]+\.[0-9]+) ns$} $line -> key value]} {
            dict set found $key $value
        } elseif {[regexp {^figure: (slew|capacitance|fanout) ([0-9]+) pins$} $line -> key value]} {
            dict set found $key $value
        } elseif {[regexp {^figure: core clock (-?[0-9.]+) to (-?[0-9.]+) ns, skew (-?[0-9.]+) ns over ([0-9]+) pins$} \
                $line -> earliest latest skew pins]} {
            dict set found clock [list $earliest $latest $skew $pins]
        } else {
            puts stderr "eco_summary: FAIL, cannot read '$line' in $file"
            exit 1
        }
    }
    foreach key {setup hold slew capacitance fanout} {
        if {![dict exists $found $key]} {
            puts stderr "eco_summary: FAIL, no $key figure in $file"
            exit 1
        }
    }
    return $found
}

# Collect every mode and corner
set table {}
set worst_setup {}
set worst_hold {}
set short {}
set electrical [dict create slew {} capacitance {} fanout {}]
foreach mode $modes {
    foreach corner $corners {
        set found [figures $reports/${stage}_${mode}_$corner.rpt]
        dict with found {}
        lappend table [format "%-8s %-6s %10.3f %10.3f %6d %12d %7d" $mode $corner $setup $hold $slew $capacitance $fanout]
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup $mode $corner]
        }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold $mode $corner]
        }
        if {$setup < $setup_target} {
            lappend short "setup $mode $corner $setup"
        }
        if {$hold < $hold_target} {
            lappend short "hold $mode $corner $hold"
        }
        foreach kind {slew capacitance fanout} {
            if {[set $kind] > 0} {
                dict lappend electrical $kind "$mode $corner [set $kind]"
            }
        }
    }
}
set after [dict get [figures $reports/${stage}_func_slow.rpt] clock]
set found [figures $routed_report]
if {![dict exists $found clock]} {
    puts stderr "eco_summary: FAIL, no core clock figure in $routed_report"
    exit 1
}
set before [dict get $found clock]

# Print the table and one line a target
puts "ECO summary of $stage, fresh extraction scaled as sign-off reads it"
puts ""
puts "mode     corner  setup (ns)  hold (ns)   slew  capacitance  fanout"
foreach row $table {
    puts $row
}
puts ""
set missed 0
proc target {met text} {
    if {!$met} {
        incr ::missed
    }
    puts "target: $text: [expr {$met ? "met" : "missed"}]"
}
target [expr {[lindex $worst_setup 0] >= $setup_target}] [format \
    "setup slack at least %.3f ns in every mode and corner, worst %.3f ns in %s %s" $setup_target {*}$worst_setup]
target [expr {[lindex $worst_hold 0] >= $hold_target}] [format \
    "hold slack at least %.3f ns in every mode and corner, worst %.3f ns in %s %s" $hold_target {*}$worst_hold]
foreach kind {slew capacitance fanout} {
    set misses [dict get $electrical $kind]
    target [expr {![llength $misses]}] "no $kind miss at any corner[expr {[llength $misses] ? ", [join $misses {, }] pins" : ""}]"
}
lassign $after earliest latest skew pins
target [expr {$latest <= $insertion_limit}] [format "core clock insertion at most %.1f ns, %.3f ns" $insertion_limit $latest]
target [expr {$skew <= $skew_limit}] [format "core clock skew at most %.1f ns, %.3f ns over %d pins" $skew_limit $skew $pins]
puts [format "core clock skew: %.3f ns on the routed database, %.3f ns after the ECO" [lindex $before 2] $skew]
foreach item $short {
    puts "short: $item"
}
puts "summary: $missed targets missed"

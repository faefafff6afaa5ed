# Clock skew and insertion delay of one stage at one corner, in a session of its own

source flow/scripts/common.tcl
set stage $::env(FLOW_REPORT_STAGE)
set corner $::env(FLOW_REPORT_CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
read_constraints $flow_mode
set_wire_parasitics
set_propagated_clock [all_clocks]
if {$stage in {5_route 6_final}} {
    extract_routed $corner
} else {
    estimate_parasitics -placement
}

set report $build_dir/reports/$stage.clock.$corner.rpt
report_clock_skew -setup -digits 1 > $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# Insertion delay at every register clock pin, midway between early and late, from the clock port
set latencies {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict for {name seconds} $corners { lappend latencies [sta::time_sta_ui $seconds] }
}
set latencies [lsort -real $latencies]
set summary [format "%s %s: %d register clock pins, insertion delay %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $stage $corner [llength $latencies] [lindex $latencies 0] [lindex $latencies end] \
    [mean_clock_arrival clk] [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
puts $summary
set out [open $build_dir/reports/$stage.clock.$corner.summary w]
puts $out $summary
close $out

# Timing of one stage's database in one mode, in a session of its own, as sign-off reads each mode

source flow/scripts/common.tcl
set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)

# Before the tree, the slow corner with ideal clocks and placement parasitics. From the tree on, the level's
# repair corners with propagated clocks, and from detailed routing on, extracted parasitics.
set corners SS
if {$stage ni {2_floorplan 3_pdn 4_place 4_detail} && [info exists repair_corners]} {
    set corners $repair_corners
    set ::clock_tree_built 1
}
load_stage $stage $corners
read_constraints $mode
set_wire_parasitics
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {$stage in {5_route 6_final}} {
    extract_routed $corners
} else {
    estimate_parasitics -placement
}

set report $build_dir/reports/$stage.$mode.rpt
set constrained [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]
report_checks -unconstrained -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -scenes [lindex $corners 0] > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $build_dir/reports/$stage.$mode.summary w]
foreach corner $corners {
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts $summary [format "mode=%s corner=%s wns_ps=%.1f tns_ps=%.1f hold_ps=%.1f" $mode $corner \
        $setup_wns $setup_tns $hold_wns]
    puts [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode $corner \
        $setup_wns $setup_tns $hold_wns]
}
close $summary

# A clock gate whose test enable is held high passes no edge in OpenSTA, so the registers behind it show as
# unclocked in such a mode. The flow's own mode, with scan_en free, holds the same endpoints to a clock.
if {!$constrained && $mode ni $gates_held_open_modes} {
    error "check_setup found unconstrained endpoints or unclocked registers in mode $mode"
}

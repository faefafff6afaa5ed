# Hold repair of a saved stage in one further mode, in a session of its own
#
# Each mode's constraints are read in a session of their own, since port budgets that count from the tree can be
# set only once in a session. The stage's database is loaded, repaired and saved again under its own name:
#   FLOW_REPAIR_STAGE  4_cts (placement parasitics; a database read back has no global route to estimate from)
#   FLOW_REPAIR_MODE   a sign-off mode (func, shift, capture)
# The setup margin that hold repair keeps is checked in this mode only, so a level names here only modes whose
# setup has room to spare, such as shift at a fifth of the functional rate.

source flow/scripts/common.tcl
set stage $::env(FLOW_REPAIR_STAGE)
set mode $::env(FLOW_REPAIR_MODE)
if {$stage ne "4_cts"} {
    error "repair_mode: no repair at stage $stage"
}
load_stage $stage $repair_corners
# A level that sets mode_timing reads the mode's constraints as sign-off times them (mode_timing.tcl), so that
# the registers behind the clock gates are clocked in shift mode too.
if {[info exists mode_timing] && $mode_timing} {
    source flow/scripts/mode_timing.tcl
    mode_timing_constraints $mode [list read_constraints $mode]
} else {
    set ::clock_tree_built 1
    read_constraints $mode
}
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

proc repair_figures {when} {
    global repair_corners mode stage
    foreach corner $repair_corners {
        puts [format "repair %s mode '%s' %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $mode $when \
            $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}
repair_figures before

set_dont_use $hold_dont_use
set port_buffers [get_cells -quiet *_port_buffer]
if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
}
repair_timing -hold -setup_margin $setup_margin {*}[repair_setup_options] -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
repair_figures after
report_design_area
save_stage $stage

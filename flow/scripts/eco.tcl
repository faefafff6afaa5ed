# Timing ECO on the routed database, in a session of its own for each mode
#
# FLOW_ECO_MODE empty: setup and then hold are repaired on extracted parasitics in the flow's own mode.
# FLOW_ECO_MODE a further mode (one of the level's LEVEL_HOLD_MODES, such as shift): hold only, with the setup
# margin checked in that mode alone, as repair_mode.tcl does after the tree. Port budgets that count from the tree
# can be set only once in a session, so each mode's ECO is a session and a route of its own.
# The repair runs outside any incremental route: nets that it changes are estimated from their placement and all
# others keep their extracted parasitics. Cells that repair left alone are locked while the new and resized ones
# are legalised; then antennas are repaired, the level is routed globally again, and the detailed router routes
# every signal net again from the new guides. The database is saved under the routed stage's name.

source flow/scripts/common.tcl
load_stage 5_route $repair_corners
set ::clock_tree_built 1
set eco_mode $flow_mode
if {[info exists ::env(FLOW_ECO_MODE)] && $::env(FLOW_ECO_MODE) ne ""} {
    set eco_mode $::env(FLOW_ECO_MODE)
}
set eco_setup [expr {$eco_mode eq $flow_mode}]
read_constraints $eco_mode
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# The share of each layer's tracks held back: the level's own for the global route, else the placer's.
if {![info exists groute_layer_adjustment]} { set groute_layer_adjustment $routing_layer_adjustment }
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_layer_adjustment

proc eco_figures {when} {
    global repair_corners eco_mode
    foreach corner $repair_corners {
        puts [format "eco mode '%s' %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $eco_mode $when $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
}

proc eco_extract {} {
    global repair_corners
    extract_routed $repair_corners
}

# What every cell looks like before the repair
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

eco_extract
eco_figures before

# The signal wires are taken off once extracted, so that the repair sees an unrouted level: nets that it changes
# are then estimated from their placement, and every other net keeps its extracted parasitics. On a routed level
# repair_timing estimates changed nets by routing and legalising incrementally before each endpoint, which on the
# top took about ten seconds an endpoint (120 buffers in 20 minutes against 3,088 hold endpoints). Every signal
# net is routed again below in any case: restoring the routed database's guides around an incremental route left
# pins uncovered (GRT-0304), and with only the changed nets cleared the detailed router found broken connections
# on untouched nets (segmentation fault on the tile's trial ECO).
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
if {[design_is_routed]} {
    error "eco: the level still reads as routed once its signal wires are taken off"
}
est::set_parasitics_src placement

# A level may change its clock tree on the routed wires first (flow/LEVEL/eco_before.tcl), in the flow's own mode.
if {$eco_setup && [file exists flow/$level/eco_before.tcl]} {
    source flow/$level/eco_before.tcl
}

# Slew and load first, on the extracted wires: the routed top broke the slew limit at 658 pins (run I), which no
# step after the tree had repaired.
if {$eco_setup} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin {*}[repair_setup_options]
}
set_dont_use $hold_dont_use
set port_buffers [get_cells -quiet *_port_buffer]
if {[llength $port_buffers]} {
    unset_dont_touch $port_buffers
}
repair_timing -hold -setup_margin $setup_margin {*}[repair_setup_options] -hold_margin $hold_margin \
    -max_buffer_percent $hold_buffer_percent

# Hold endpoints that repair left (RSZ-0064): a string of delay buffers at the endpoint's pin, as many as the
# miss needs at eco_hold_step ps each at the fast corner, where the endpoint's setup slack pays for them at
# eco_setup_step ps each and the margin. An endpoint whose setup can't pay is left and counted.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_hold_step 10.0
set eco_setup_step 30.0
set eco_strings 0
set eco_left 0
# Every endpoint's figures are read before the first insertion. Path ends from find_timing_paths crashed the
# session once read after repair_timing here (Properties::getProperty on the top), so endpoints are read as pins.
set eco_ends {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= 0} continue
    lappend eco_ends [list $pin [expr {$hold_margin - $slack}] [get_property $pin slack_max]]
}
set eco_ends [lsort -real -decreasing -index 1 $eco_ends]
foreach end $eco_ends {
    lassign $end pin miss setup
    set count [expr {int(ceil($miss / $eco_hold_step))}]
    if {$setup < $count * $eco_setup_step + $setup_margin} {
        incr eco_left
        continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold${eco_mode}_${name}_$k \
            -net_name eco_hold_net${eco_mode}_${name}_$k
    }
    incr eco_strings
}
puts "eco mode '$eco_mode': delay strings at $eco_strings hold endpoints, $eco_left left for want of setup slack"

# Only new and resized cells are legalised
set locked {}
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed_cells $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "eco mode '$eco_mode': [llength $changed_cells] new or resized cells"

# Antennas as after the first global route, then a new global route of the whole level on the repaired
# placement, and every signal net routed from its guides.
global_route -congestion_report_file $build_dir/reports/5_route_eco${eco_mode}_congestion.rpt -verbose
repair_antennas -iterations $antenna_iterations
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_route_eco${eco_mode}_congestion.rpt
detailed_route -output_drc $build_dir/reports/5_route_eco${eco_mode}_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/reports/5_route_eco${eco_mode}_antenna.rpt

# Saved before extraction, which drops the router's patches (sign-off read 23,641 Min_Area misses on M2 in a
# database saved after it).
save_stage 5_route
eco_extract
eco_figures after

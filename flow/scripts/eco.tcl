# Timing ECO on the routed database, in a session of its own for each mode
#
# FLOW_ECO_MODE empty: setup and then hold are repaired on extracted parasitics in the flow's own mode.
# FLOW_ECO_MODE a further mode (one of the level's LEVEL_HOLD_MODES, such as shift): hold only, with the setup
# margin checked in that mode alone, as repair_mode.tcl does after the tree. Port budgets that count from the tree
# can be set only once in a session, so each mode's ECO is a session and a detailed route of its own.
# Cells that repair left alone are locked while the new and resized ones are legalised; every net whose pins,
# masters or cell places changed gets new guides from an incremental global route, and the detailed router then
# routes every signal net again from the guides. The database is saved under the routed stage's name.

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
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
define_process_corner -ext_model_index 0 X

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
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# What every net and cell looks like before the repair
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

eco_extract
eco_figures before

global_route -start_incremental
if {$eco_setup} {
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
foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
        -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    set miss [expr {$hold_margin - [get_property $path_end slack]}]
    set count [expr {int(ceil($miss / $eco_hold_step))}]
    set setup [get_property $pin slack_max]
    if {$setup < $count * $eco_setup_step + $setup_margin} {
        incr eco_left
        continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $eco_hold_cell -load_pins [list $pin] -buffer_name eco_hold${eco_mode}_${name}_$k \
            -net_name eco_hold${eco_mode}_${name}_$k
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

# Nets whose pins changed, or whose cells moved or changed master, are routed again
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$dirty} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [$inst getName]
            if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne
                [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
                set dirty 1
                break
            }
        }
    }
    if {$dirty} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco mode '$eco_mode': [llength $changed_cells] new or resized cells, $rerouted nets routed again"

# The guides restored from the routed database leave some pins uncovered (GRT-0304), and the incremental route
# then reports congestion that the detailed router resolves; it is allowed here and the router judged after.
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_route_eco${eco_mode}_congestion.rpt

# Every signal wire is routed again from the guides: with only the changed nets cleared, the detailed router
# found broken connections on untouched nets and stopped (segmentation fault on the tile's trial ECO).
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $build_dir/reports/5_route_eco${eco_mode}_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/reports/5_route_eco${eco_mode}_antenna.rpt

eco_extract
eco_figures after
save_stage 5_route

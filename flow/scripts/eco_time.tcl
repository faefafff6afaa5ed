# Timing of the routed database in one sign-off mode at one corner, for the mode ECO (eco_modes.tcl)
#
#   FLOW_ECO_MODE    func, shift or capture
#   FLOW_ECO_FROM    the database timed: 5_route, or 5_eco in a later round
#   FLOW_ECO_CORNER  SS, TT or FF, the only corner loaded: with several corners in one session, a generated
#                    clock's latency mixes them
#   FLOW_ECO_TABLE   the table written, one line a fact, fields separated by tabs:
#     end     PIN  SETUP_SLACK  HOLD_SLACK                     every endpoint (ps; INF where unconstrained)
#     buffer  INST  MASTER  SETUP_SLACK  HOLD_SLACK  DELAY       every hold buffer that an earlier repair added:
#                                                                the slacks through its input, its delay (ps)
#     slew    PIN  SLEW  LIMIT                                  every pin over its slew limit
#     hpath   END  HOLD_SLACK  PIN ...                          the worst hold path of every endpoint under
#                                                               eco_path_slack ps: the cell input pins of its data
#                                                               path, from the endpoint back to the launch
#     pin     PIN  SETUP_SLACK                                  at the setup corner (SS), every cell input pin
#                                                               under eco_pin_slack ps of setup slack
#
# The mode's constraints are read as sign-off times them (mode_timing.tcl), and the routed wires are extracted in
# the session with the platform's rules.

source flow/scripts/common.tcl
set mode $::env(FLOW_ECO_MODE)
set corner $::env(FLOW_ECO_CORNER)
set table $::env(FLOW_ECO_TABLE)

source flow/scripts/mode_timing.tcl
set from $::env(FLOW_ECO_FROM)
load_stage $from [list $corner]
set ::clock_tree_built 1
mode_timing_constraints $mode [list read_constraints $mode]
extract_routed [list $corner]
report_worst_slack -max
report_worst_slack -min

set out [open $table.part w]
puts $out "# mode $mode, corner $corner, database $from"

proc eco_finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}
proc eco_value {value} {
    if {![eco_finite $value]} { return INF }
    return [format %.2f $value]
}

foreach pin [sta::endpoints] {
    puts $out [join [list end [get_full_name $pin] [eco_value [get_property $pin slack_max]] \
        [eco_value [get_property $pin slack_min]]] \t]
}

# Hold buffers: repair_timing names them hold<number>, the routed ECO's strings eco_hold<mode>_<pin>_<k>.
# Their delay is the mean of the rising and falling arrival differences from input to output, early arrivals.
proc eco_arrival_delay {from to} {
    set sum 0.0
    foreach edge {rise fall} {
        set a [get_property $from arrival_min_$edge]
        set b [get_property $to arrival_min_$edge]
        if {![eco_finite $a] || ![eco_finite $b]} { return INF }
        set sum [expr {$sum + $b - $a}]
    }
    return [format %.2f [expr {$sum / 2.0}]]
}
set buffers 0
foreach inst [get_cells -quiet {hold* eco_hold*}] {
    set name [get_full_name $inst]
    if {![regexp {^(hold[0-9]+|eco_hold.*)$} $name]} continue
    set master [get_property $inst ref_name]
    if {![string match BUF* $master]} continue
    set in [get_pins $name/A]
    set outp [get_pins $name/Y]
    puts $out [join [list buffer $name $master [eco_value [get_property $in slack_max]] \
        [eco_value [get_property $in slack_min]] [eco_arrival_delay $in $outp]] \t]
    incr buffers
}

# Worst hold paths, and setup slack through cell inputs at the setup corner, for strings away from the endpoint
set eco_path_slack 25.0
set eco_pin_slack 300.0
proc eco_is_launch {pin} {
    if {[get_property $pin direction] ne "output"} { return 0 }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} { return 1 }
    return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|cse_tile|fakeram)} [get_property $cell ref_name]]
}
set paths 0
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    # Path ends are read with their own methods only: a property query starts a new search, which frees them
    # (a segmentation fault in Path::vertex on the top).
    set end [$path_end pin]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![eco_finite $slack] || $slack >= $eco_path_slack} continue
    set pins {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [eco_is_launch $pin]} break
        if {[get_property $pin direction] eq "input"} { lappend pins [get_full_name $pin] }
    }
    puts $out [join [list hpath [get_full_name $end] [eco_value $slack] {*}$pins] \t]
    incr paths
}
set pin_lines 0
if {$corner eq "SS"} {
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        set slack [get_property $pin slack_max]
        if {![eco_finite $slack] || $slack >= $eco_pin_slack} continue
        puts $out [join [list pin [get_full_name $pin] [eco_value $slack]] \t]
        incr pin_lines
    }
}

# Pins over their slew limit, from the report of violators
set report [file rootname $table].slew.rpt
report_check_types -max_slew -violators > $report
set slews 0
set f [open $report]
while {[gets $f line] >= 0} {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
        puts $out [join [list slew $pin $slew $limit] \t]
        incr slews
    } elseif {[regexp {VIOLATED} $line]} {
        error "eco_time: unparsed slew report line: $line"
    }
}
close $f
puts $out "# done: [llength [sta::endpoints]] endpoints, $buffers hold buffers, $slews slew lines, $paths hold paths, $pin_lines pin lines"
close $out
file rename -force $table.part $table
puts "eco_time: mode $mode corner $corner: [llength [sta::endpoints]] endpoints, $buffers hold buffers, $slews slew lines, $paths hold paths, $pin_lines pin lines"

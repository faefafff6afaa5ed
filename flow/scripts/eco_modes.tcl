# Hold, setup and slew ECO of the routed database in every sign-off mode (stage eco, after route)
#
# The flow's own repair times the level in the flow's mode, with estimated clocks. Sign-off times the routed
# level in each mode at each corner, with every clock gate passing its clock, and on run P found hold misses at
# 1,644 endpoints that no repair had seen, and setup misses behind strings of hold buffers that an earlier repair
# had put on shared launch segments. This stage reads one timing table for each mode and corner (eco_time.tcl, each
# written in a session of its own on the extracted routed database) and makes three kinds of edit:
#   1. Hold buffers on a setup miss are taken out, one by one, while every endpoint in their fan-out cone keeps its
#      hold target at every corner or can take the lost hold back in a string at its own pin that its setup slack
#      pays for: the hold delay moves off the shared segment to the few endpoints that need it.
#   2. Every endpoint that misses hold in some mode at some corner gets a string of delay buffers, as many as the
#      worst miss needs at each corner: at its pin where its setup slack in every mode pays for them, else at a
#      cell input on its worst hold path whose setup slack pays. Where none pays for all, the string is as long as
#      the best input pays for, and the endpoint is counted as left.
#   3. The driver of every net over its slew limit is sized up, or the far half of its loads split off.
#   4. Every cell on a setup path with less than eco_swap_slack of slack takes the fastest threshold flavour of
#      its own footprint, unless it lies on a hold path that has little to spare.
# Then only the new and resized cells are legalised, every signal wire except those of untouched clock nets is
# taken off, and the level is routed again, globally and in detail, as the flow's route stage does. The database
# is saved as 5_eco. A round with nothing to change saves the database as it was.
#
#   FLOW_ECO_TABLES     folder of the tables, MODE_CORNER.tsv for each mode of FLOW_MODES and corner of
#                       FLOW_VIEW_CORNERS
#   FLOW_ECO_FROM       the database edited: 5_route, or 5_eco in a later round
#   FLOW_ECO_ROUND      the round, 1 unless set
#   FLOW_ECO_PLAN_ONLY  1: stop once the edits are made and counted, before legalisation; nothing is saved
#   FLOW_ECO_SWAP_ONLY  1: edit 4 alone, the pass after the last round: the flavours share footprint and pin
#                       shapes, so the cells stay where they are, every wire stays as routed, and the database is
#                       saved as 5_eco without a new route

source flow/scripts/common.tcl
set tables $::env(FLOW_ECO_TABLES)
set modes $::env(FLOW_MODES)
set corners $::env(FLOW_VIEW_CORNERS)
set setup_corner SS
if {$setup_corner ni $corners} {
    error "eco_modes: the setup corner $setup_corner is not among the corners $corners"
}
load_stage $::env(FLOW_ECO_FROM) [list $setup_corner]
# Cells of a later round are named apart from the first round's: eco_holdm2_..., eco_slew2_...
set round [expr {[info exists ::env(FLOW_ECO_ROUND)] ? $::env(FLOW_ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "" : $round}]
set block [ord::get_db_block]

# Tables
# hold_slack(PIN,CORNER) and setup_slack(PIN) are the worst over the modes; buffers likewise.
set inf 1e30
proc eco_number {value} {
    global inf
    if {$value eq "INF"} { return $inf }
    if {![string is double -strict $value]} { error "eco_modes: not a number: '$value'" }
    return $value
}
array set hold_slack {}
array set setup_slack {}
array set buffer_hold {}
array set buffer_setup {}
array set buffer_delay {}
array set buffer_master {}
array set slew_over {}
foreach mode $modes {
    foreach corner $corners {
        set file $tables/${mode}_$corner.tsv
        if {![file readable $file]} { error "eco_modes: no table $file" }
        set f [open $file]
        set done 0
        set lines 0
        while {[gets $f line] >= 0} {
            if {[string match "# done*" $line]} { set done 1; continue }
            if {[string match "#*" $line]} continue
            set fields [split $line \t]
            switch [lindex $fields 0] {
                end {
                    lassign $fields - pin setup hold
                    set setup [eco_number $setup]
                    set hold [eco_number $hold]
                    if {![info exists setup_slack($pin)] || $setup < $setup_slack($pin)} { set setup_slack($pin) $setup }
                    if {![info exists hold_slack($pin,$corner)] || $hold < $hold_slack($pin,$corner)} {
                        set hold_slack($pin,$corner) $hold
                    }
                }
                buffer {
                    lassign $fields - inst master setup hold delay
                    set setup [eco_number $setup]
                    set hold [eco_number $hold]
                    set delay [eco_number $delay]
                    set buffer_master($inst) $master
                    if {![info exists buffer_setup($inst)] || $setup < $buffer_setup($inst)} { set buffer_setup($inst) $setup }
                    if {![info exists buffer_hold($inst,$corner)] || $hold < $buffer_hold($inst,$corner)} {
                        set buffer_hold($inst,$corner) $hold
                    }
                    # The largest delay in any mode: what taking the buffer out costs hold
                    if {![info exists buffer_delay($inst,$corner)] || $delay > $buffer_delay($inst,$corner)} {
                        set buffer_delay($inst,$corner) $delay
                    }
                }
                slew {
                    lassign $fields - pin slew limit
                    set slew_over($pin) 1
                }
                hpath {
                    set end [lindex $fields 1]
                    set slack [eco_number [lindex $fields 2]]
                    if {![info exists hold_path_slack($end)] || $slack < $hold_path_slack($end)} {
                        set hold_path_slack($end) $slack
                        set hold_path($end) [lrange $fields 3 end]
                    }
                }
                pin {
                    lassign $fields - pin setup
                    set setup [eco_number $setup]
                    if {![info exists pin_setup($pin)] || $setup < $pin_setup($pin)} { set pin_setup($pin) $setup }
                }
                default { error "eco_modes: unparsed line in $file: $line" }
            }
            incr lines
        }
        close $f
        if {!$done} { error "eco_modes: table $file is incomplete" }
        puts "eco_modes: $file, $lines lines"
    }
}

# The hold target is the flow's hold margin and 5 ps more: on run P this session's extraction read hold up to
# 6.4 ps better than sign-off's (shift at SS), and up to 27 ps worse (capture at SS).
set hold_target [expr {$hold_margin + 5.0}]

# Delay of one string buffer at each corner, from the hold buffers of the same cell on the routed level: the
# lower quartile where it buys hold, the upper decile at the setup corner where it costs setup.
set string_cell BUFx2_ASAP7_75t_R
proc eco_quantile {values q} {
    set values [lsort -real $values]
    if {![llength $values]} { error "eco_modes: no $::string_cell hold buffer to measure" }
    return [lindex $values [expr {int($q * ([llength $values] - 1))}]]
}
foreach corner $corners {
    set delays {}
    foreach key [array names buffer_delay *,$corner] {
        set inst [lindex [split $key ,] 0]
        if {$buffer_master($inst) eq $string_cell && $buffer_delay($key) < $inf} { lappend delays $buffer_delay($key) }
    }
    set hold_step($corner) [eco_quantile $delays 0.25]
    if {$corner eq $setup_corner} { set setup_step [eco_quantile $delays 0.9] }
    puts [format "eco_modes: %s at %s: %.1f ps a buffer for hold (lower quartile of %d)" $string_cell $corner \
        $hold_step($corner) [llength $delays]]
}
puts [format "eco_modes: %s at %s: %.1f ps a buffer for setup (upper decile)" $string_cell $setup_corner $setup_step]

# The pass after the last round makes edit 4 alone: edits 1 to 3 find no hold buffer, hold miss or slew line.
set swap_only [expr {[info exists ::env(FLOW_ECO_SWAP_ONLY)] && $::env(FLOW_ECO_SWAP_ONLY) eq "1"}]
if {$swap_only} {
    array unset buffer_master
    array unset hold_slack
    array unset slew_over
    puts "eco_modes: flavour pass, edit 4 alone"
}

# Netlist helpers
# Timing names bus indices as name[3]; the database keeps them escaped, name\[3\].
proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco_modes: no instance $name" }
    return $inst
}
proc eco_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    return [regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC)} [$master getName]]
}
proc eco_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}
proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}
proc eco_input_net {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}
# The hold buffer that follows INST in series, where INST drives it alone
proc eco_next_in_chain {inst} {
    global buffer_master
    set net [eco_output_net $inst]
    if {$net eq "NULL" || [$net getBTerms] ne ""} { return "" }
    set sinks [eco_sinks $net]
    if {[llength $sinks] != 1} { return "" }
    set next [[lindex $sinks 0] getInst]
    if {![info exists buffer_master([$next getName])]} { return "" }
    return [$next getName]
}

# 1. Hold buffers taken out of setup misses
# A chain is a run of hold buffers in series, each driving the next alone: every path through one runs through
# all, so the chain has one hold slack at each corner, that through its first buffer.
set chain_of [dict create]
set chains [dict create]
foreach inst [array names buffer_master] {
    if {[$block findInst $inst] eq "NULL"} { error "eco_modes: the table names hold buffer $inst, not in the database" }
}
foreach inst [lsort [array names buffer_master]] {
    if {$buffer_setup($inst) >= $setup_margin} continue
    if {[dict exists $chain_of $inst]} continue
    # Walk back to the chain's head
    set head $inst
    while {1} {
        set net [eco_input_net [eco_inst $head]]
        if {$net eq "NULL"} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        if {$driver eq "" || ![info exists buffer_master($driver)] || [eco_next_in_chain [eco_inst $driver]] ne $head} break
        set head $driver
    }
    set members [list $head]
    while {[set next [eco_next_in_chain [eco_inst [lindex $members end]]]] ne ""} {
        lappend members $next
    }
    foreach member $members { dict set chain_of $member $head }
    dict set chains $head $members
}
set candidates {}
dict for {head members} $chains {
    lappend candidates [list $head $buffer_setup($head)]
}
set candidates [lsort -real -index 1 $candidates]
puts "eco_modes: [llength $candidates] chains of hold buffers on setup misses"

# Endpoints in the forward cone of INST, by their timing names: register and block input pins, and ports
proc eco_cone_ends {inst} {
    set ends [dict create]
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue]} {
        set next {}
        foreach current $queue {
            foreach iterm [$current getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach bterm [$net getBTerms] {
                    dict set ends [$bterm getName] 1
                }
                foreach other [$net getITerms] {
                    if {![$other isInputSignal]} continue
                    set o [$other getInst]
                    if {[eco_is_register $o]} {
                        dict set ends [string map {\\[ [ \\] ]} "[$o getName]/[[$other getMTerm] getName]"] 1
                        continue
                    }
                    set name [$o getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    lappend next $o
                }
            }
        }
        set queue $next
    }
    return [dict keys $ends]
}

# Hold buffers move from a shared segment to the endpoints' own pins, or to a branch of their hold paths. A hold buffer on a setup miss delays every
# endpoint in its fan-out cone, though most of them had hold to spare and only a few needed it: on run Q, stream
# 2's hold queue read pointer went through 11 hold buffers (about 300 ps at SS) to all 128 output data registers
# for the sake of three of them, whose clock comes 200 ps late over a 125 um leaf net, and missed setup by
# 128.9 ps. A chain's buffers are taken out one by one while every endpoint in its cone either keeps its hold
# target at every corner or can take the lost hold back as a string that its setup slack pays for (step 2 puts
# the strings there): at its own pin, or, for an endpoint that misses setup itself, at a cell input on its worst
# hold path that its setup paths do not run through. On run P's route, 50 endpoints of the steering's head
# registers missed setup by 5 to 32 ps behind one hold buffer at their own pin that their short paths needed. Each endpoint's hold slack is lowered by what is taken out in front of it, so
# chains that share endpoints share their budget. An endpoint that misses setup itself, or a port, pays for none.
set cone_ends_of [dict create]
proc eco_end_fits {end spent_name out} {
    upvar $spent_name spent
    global corners hold_slack setup_slack hold_target hold_step inf hold_path pin_setup pin_floor removed
    set count 0
    foreach corner $corners {
        if {![info exists hold_slack($end,$corner)]} continue
        set slack [expr {$hold_slack($end,$corner) - $spent($corner)}]
        if {$hold_slack($end,$corner) >= $inf || $slack >= $hold_target} continue
        set count [expr {max($count, int(ceil(($hold_target - $slack) / $hold_step($corner))))}]
    }
    if {!$count} { return 1 }
    if {![string match */* $end] || ![info exists setup_slack($end)]} { return 0 }
    if {[eco_pays $setup_slack($end)] >= $count} { return 1 }
    # Or on a branch of its worst hold path that its setup paths do not share: a cell input there whose setup
    # slack pays, as step 2 looks for it (hold buffers taken out, or about to be, are skipped)
    if {![info exists hold_path($end)]} { return 0 }
    foreach input [lrange $hold_path($end) 1 end] {
        set inst [string range $input 0 [expr {[string last / $input] - 1}]]
        if {$inst in $removed || $inst in $out} continue
        set slack [expr {[info exists pin_setup($input)] ? $pin_setup($input) : $pin_floor}]
        if {[eco_pays $slack] >= $count} { return 1 }
    }
    return 0
}
set pin_floor 300.0
proc eco_pays {setup} {
    global inf setup_margin setup_step
    if {$setup >= $inf} { return 1000000 }
    return [expr {max(0, int(floor(($setup - $setup_margin) / $setup_step)))}]
}
set removed {}
set removed_chains 0
set moved_ends [dict create]
foreach candidate $candidates {
    lassign $candidate head setup
    set members [dict get $chains $head]
    set need [expr {$setup_margin - $setup}]
    set ends [eco_cone_ends [eco_inst [lindex $members end]]]
    set gained 0.0
    set take {}
    foreach corner $corners { set spent($corner) 0.0 }
    foreach member $members {
        if {$gained >= $need} break
        foreach corner $corners { set trial($corner) [expr {$spent($corner) + $buffer_delay($member,$corner)}] }
        set fits 1
        foreach end $ends {
            if {![eco_end_fits $end trial [concat $take [list $member]]]} { set fits 0; set stopped_at $end; break }
        }
        if {!$fits} break
        array set spent [array get trial]
        set gained [expr {$gained + $buffer_delay($member,$setup_corner)}]
        lappend take $member
    }
    if {[llength $take] < [llength $members] && $gained < $need} {
        set line [format "eco_modes: chain %s (%d hold buffers, setup %.1f ps) stops at %d out: endpoint %s" $head \
            [llength $members] $setup [llength $take] $stopped_at]
        foreach corner $corners {
            if {[info exists hold_slack($stopped_at,$corner)]} {
                append line [format ", hold %.1f at %s" $hold_slack($stopped_at,$corner) $corner]
            }
        }
        if {[info exists setup_slack($stopped_at)]} { append line [format ", setup %.1f" $setup_slack($stopped_at)] }
        puts $line
    }
    if {![llength $take]} continue
    incr removed_chains
    lappend removed {*}$take
    foreach end $ends {
        foreach corner $corners {
            if {[info exists hold_slack($end,$corner)] && $hold_slack($end,$corner) < $inf} {
                set before $hold_slack($end,$corner)
                set hold_slack($end,$corner) [expr {$before - $spent($corner)}]
                if {$before >= $hold_target && $hold_slack($end,$corner) < $hold_target} { dict set moved_ends $end 1 }
            }
        }
    }
    puts [format "eco_modes: chain %s: %d of %d hold buffers out, %.1f ps back at SS, %d endpoints in its cone" \
        $head [llength $take] [llength $members] $gained [llength $ends]]
}
puts "eco_modes: [dict size $moved_ends] endpoints take back at their pins the hold taken off their shared segments"
puts "eco_modes: [llength $removed] hold buffers taken out of $removed_chains chains"

# What every cell looks like before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
# A buffer is taken out by hand: its loads move to its input net, and it and its output net are deleted.
# remove_buffers with a list of instances took out all 19,464 buffers of the top on trial.
proc eco_unbuffer {name} {
    set inst [eco_inst $name]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]]} {
        error "eco_modes: hold buffer $name can't be taken out"
    }
    set loads {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
foreach name $removed {
    eco_unbuffer $name
}

# 2. Delay strings at hold misses
# A string goes at the endpoint where the endpoint's setup slack pays for it. Else it goes at the cell input
# nearest the endpoint on the endpoint's worst hold path whose setup slack (through that input, the worst over
# the modes at the setup corner) pays for it; else at the input on that path with the most setup slack, as long
# as that pays for, and the endpoint is counted as left. Inputs not in the pin tables have at least
# eco_pin_slack of setup slack.
set plan [dict create]
set left {}
set ports_left {}
set at_end 0
set on_path 0
foreach key [lsort [array names hold_slack]] {
    set pin [lindex [split $key ,] 0]
    if {[info exists string_done($pin)]} continue
    set string_done($pin) 1
    set count 0
    set worst $inf
    foreach corner $corners {
        if {![info exists hold_slack($pin,$corner)]} continue
        set slack $hold_slack($pin,$corner)
        set worst [expr {min($worst, $slack)}]
        if {$slack >= $hold_target} continue
        set count [expr {max($count, int(ceil(($hold_target - $slack) / $hold_step($corner))))}]
    }
    if {!$count} continue
    if {![string match */* $pin]} {
        lappend ports_left $pin
        continue
    }
    set where $pin
    set pays [eco_pays $setup_slack($pin)]
    if {$pays >= $count} {
        incr at_end
    } else {
        set best_pays $pays
        set found 0
        if {[info exists hold_path($pin)]} {
            foreach input [lrange $hold_path($pin) 1 end] {
                if {[string range $input 0 [expr {[string last / $input] - 1}]] in $removed} continue
                set slack [expr {[info exists pin_setup($input)] ? $pin_setup($input) : $pin_floor}]
                set input_pays [eco_pays $slack]
                if {$input_pays >= $count} {
                    set where $input
                    set found 1
                    break
                }
                if {$input_pays > $best_pays} {
                    set best_pays $input_pays
                    set where $input
                }
            }
        }
        if {$found} {
            incr on_path
        } else {
            lappend left [format "%s hold %.1f ps needs %d, pays %d at %s" $pin $worst $count $best_pays $where]
            set count $best_pays
        }
    }
    if {!$count} continue
    if {![dict exists $plan $where] || [dict get $plan $where] < $count} {
        dict set plan $where $count
    }
}
set strings 0
set string_buffers 0
dict for {where count} $plan {
    set sta_pin [sta::find_pin $where]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} { error "eco_modes: no pin $where" }
    set name [regsub -all {[^A-Za-z0-9_]} $where _]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $string_cell -load_pins [list $sta_pin] -buffer_name eco_holdm${tag}_${name}_$k \
            -net_name eco_holdm${tag}_net_${name}_$k
    }
    incr strings
    incr string_buffers $count
}
puts "eco_modes: hold target $hold_target ps"
puts "eco_modes: $string_buffers delay buffers in $strings strings: $at_end hold endpoints repaired at their pin, $on_path on their path"
puts "eco_modes: [llength $left] hold endpoints whose setup pays for less than their miss:"
foreach line $left { puts "  $line" }
puts "eco_modes: [llength $ports_left] output ports with a hold miss, not repaired here: $ports_left"

# 3. Slew: the driver of each net over its limit is sized to at least twice its drive where it is a buffer or an
# inverter of less than 16 and a larger one exists; else the half of the net's loads furthest from the driver gets a buffer of its own, placed at
# their centre. On run P the scan enable's column nets of up to 27 loads were over the limit behind BUFx16f
# drivers that an earlier repair had put there: their wire, not their driver, sets the slew.
set sized 0
set split_nets 0
set slew_left {}
set drives(BUF) {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
set drives(INV) {1 2 3 4 5 6 8 11 13}
set split_cell BUFx12f_ASAP7_75t_R
proc eco_sta_pin {iterm} {
    set name [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_modes: no timing pin $name" }
    return $pin
}
proc eco_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    return [list $x $y]
}
foreach pin [lsort [array names slew_over]] {
    if {![string match */* $pin]} { lappend slew_left "$pin (port)"; continue }
    set split [string last / $pin]
    set iterm [[eco_inst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "eco_modes: no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { lappend slew_left "$pin (no net)"; continue }
    if {[info exists slew_net_done([$net getName])]} continue
    set slew_net_done([$net getName]) 1
    set driver ""
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other } elseif {[$other isInputSignal]} { lappend loads $other }
    }
    if {$driver eq ""} { lappend slew_left "$pin (driven from a port)"; continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> family drive flavour]} {
        set strength [string trimright $drive f]
        set target ""
        foreach candidate $drives($family) {
            if {[string trimright $candidate f] >= 2 * $strength} { set target $candidate; break }
        }
        if {$target ne "" && $strength < 16} {
            set new_master [[ord::get_db] findMaster ${family}x${target}_ASAP7_75t_$flavour]
            if {$new_master eq "NULL"} { error "eco_modes: no master ${family}x${target}_ASAP7_75t_$flavour" }
            $inst swapMaster $new_master
            incr sized
            continue
        }
    }
    if {[llength $loads] < 2} { lappend slew_left "$pin (driver [$inst getName] is $master, one load)"; continue }
    lassign [eco_xy $driver] dx dy
    set ranked {}
    foreach load $loads {
        lassign [eco_xy $load] x y
        lappend ranked [list $load [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set far [lrange $ranked 0 [expr {([llength $ranked] + 1) / 2 - 1}]]
    set sx 0.0
    set sy 0.0
    set far_pins {}
    foreach entry $far {
        lassign $entry load - x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend far_pins [eco_sta_pin $load]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr {$sx / [llength $far] / $dbu}]
    set cy [expr {$sy / [llength $far] / $dbu}]
    insert_buffer -buffer_cell $split_cell -load_pins $far_pins -location [list $cx $cy] \
        -buffer_name eco_slew${tag}_$split_nets -net_name eco_slew${tag}_net_$split_nets
    # The new buffer is the one that now drives the far loads (insert_buffer may change the name it is given)
    set placed ""
    foreach other [[[lindex $far 0 0] getNet] getITerms] {
        if {[$other isOutputSignal]} { set placed [$other getInst] }
    }
    if {$placed eq "" || [[$placed getMaster] getName] ne $split_cell} {
        error "eco_modes: no $split_cell found in front of the far loads of [$net getName]"
    }
    lassign [$placed getLocation] px py
    puts [format "eco_modes: net %s split, %d of %d loads behind %s at (%.1f, %.1f) um" [$net getName] \
        [llength $far] [llength $loads] [$placed getName] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    incr split_nets
}
puts "eco_modes: $sized slew drivers sized up, $split_nets nets split; [llength $slew_left] pins left: $slew_left"

# A clock net is one upstream of a register's, clock gate's or block's clock pin through buffers, inverters, clock
# gates and clock multiplexers.
proc eco_clock_nets {block} {
    set nets [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend queue $net }
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            # a clock gate passes its clock, not its enables; a clock multiplexer (AO22, cse_clock_mux) its two
            # clocks, not its selects
            if {[string match ICG* $master]} {
                set pins {CLK}
            } elseif {[string match *.u_mux [$driver getName]] && [string match AO22* $master]} {
                set pins {A1 B1}
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set pins {A}
            } else {
                continue
            }
            foreach pin $pins {
                set input [$driver findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
            }
        }
    }
    return $nets
}
# Cells that drive clock nets, which edit 4 leaves alone (timing names)
set clock_cells_of [dict create]
dict for {net_name -} [eco_clock_nets $block] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_cells_of [string map {\\[ [ \\] ]} [[$iterm getInst] getName]] 1 }
    }
}

# 4. Setup: faster threshold flavours
# The setup misses of run Z's routed top started from registers clocked 66 to 110 ps after the registers that they
# reach (stream 2's hold queue head valid into its look-up data, stream 1's head bucket into its look-up owner),
# over 20 to 30 cells, a third of them RVT. The route stage's repair had brought them from -87 to -43 ps in the
# flow's own mode; the first round's new route took them to -64 ps. Every cell with an input under eco_swap_slack
# of setup slack (the worst over the modes at the setup corner) takes the SLVT cell of its own name and footprint.
# A faster cell also takes hold from every path through it, so a cell is left as it is where any of its inputs lies
# on an endpoint's worst hold path under eco_path_slack (25 ps, any mode and corner, eco_time.tcl); registers,
# clock gates, hardened blocks, hold buffers and the cells of clock nets are left too. At the fast corner a cell's
# whole delay is about 10 to 20 ps, so a faster flavour is expected to take a few ps from a path there (an
# estimate: the next round's tables, and sign-off, read the result).
set eco_swap_slack 20.0
set swap_flavour SL
proc eco_same_footprint {old new} {
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_boxes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $boxes] ne [lsort $other_boxes]} { return 0 }
    }
    return 1
}
set on_hold_path [dict create]
foreach end [array names hold_path] {
    foreach pin $hold_path($end) {
        dict set on_hold_path [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
    }
}
set swap_cells [dict create]
foreach pin [array names pin_setup] {
    if {$pin_setup($pin) >= $eco_swap_slack} continue
    set split [string last / $pin]
    if {$split < 0} continue
    dict set swap_cells [string range $pin 0 [expr {$split - 1}]] 1
}
set swapped 0
set swap_held 0
set swap_kept 0
set footprint_ok [dict create]
foreach name [lsort [dict keys $swap_cells]] {
    if {[regexp {^(hold[0-9]+|eco_hold.*)$} $name] || [string match clkbuf* $name] || [string match clock_* $name]} {
        incr swap_kept
        continue
    }
    if {[dict exists $on_hold_path $name]} { incr swap_held; continue }
    set inst [eco_inst $name]
    if {[eco_is_register $inst]} { incr swap_kept; continue }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour] || $flavour eq $swap_flavour
        || [dict exists $clock_cells_of $name]} {
        incr swap_kept
        continue
    }
    set new_name ${base}_ASAP7_75t_$swap_flavour
    set skip 0
    foreach pattern $synth_dont_use {
        if {[string match $pattern $new_name]} { set skip 1 }
    }
    set new_master [[ord::get_db] findMaster $new_name]
    if {$skip || $new_master eq "NULL"} { incr swap_kept; continue }
    if {![dict exists $footprint_ok $master]} {
        dict set footprint_ok $master [eco_same_footprint [$inst getMaster] $new_master]
    }
    # In the flavour pass the wires stay as routed, so the new cell must have the old one's pin shapes.
    if {$swap_only && ![dict get $footprint_ok $master]} { incr swap_kept; continue }
    $inst swapMaster $new_master
    incr swapped
}
puts "eco_modes: $swapped cells on setup paths under $eco_swap_slack ps to their SLVT flavour; $swap_held left on hold paths, $swap_kept registers, clock, hold, already SLVT or without a twin"

if {[info exists ::env(FLOW_ECO_PLAN_ONLY)] && $::env(FLOW_ECO_PLAN_ONLY) eq "1"} {
    puts "eco_modes: plan only, nothing legalised, routed or saved"
    exit 0
}

# The flavour pass saves the database with its wires as routed: every changed cell is a swap in place
if {$swap_only} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} { error "eco_modes: the flavour pass added $name" }
        lassign [dict get $cells_before $name] location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            error "eco_modes: the flavour pass moved $name"
        }
    }
    if {[llength [$block getInsts]] != [dict size $cells_before]} { error "eco_modes: the flavour pass removed cells" }
    save_stage 5_eco
    puts "eco_modes: flavour pass saved as 5_eco, $swapped cells swapped, wires as routed"
    exit 0
}

# Only new and resized cells are legalised
set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $name
    }
}
if {![llength $changed]} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco_modes: nothing to change, the database is saved as it was routed"
    save_stage 5_eco
    exit 0
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_modes: [llength $changed] new or resized cells"

# Every signal net is routed again from a new global route; the clock nets keep their wires
# On run Q the new route of every net moved the clock of stream 2's hold queue data registers by 40 ps (one leaf
# net's delay from 57.2 to 85.9 ps), which made most of the hold misses that sign-off then found. The edits here
# touch no clock net unless a changed cell sits on it, so the clock wires stay as they were timed, and the
# detailed route takes them as routed (clock nets as eco_clock_nets finds them, above).
set clock_nets [eco_clock_nets $block]
set touched [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
}
set kept 0
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $clock_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        incr kept
        continue
    }
    odb::dbWire_destroy $wire
    incr taken
}
puts "eco_modes: [dict size $clock_nets] clock nets, $kept keep their wires; wires of $taken nets taken off"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {![info exists groute_layer_adjustment]} { set groute_layer_adjustment $routing_layer_adjustment }
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $groute_layer_adjustment
set_wire_parasitics
global_route -congestion_report_file $build_dir/reports/5_eco_congestion.rpt -verbose
repair_antennas -iterations $antenna_iterations
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build_dir/reports/5_eco_antenna.rpt
save_stage 5_eco

# Shared setup for every OpenROAD stage: level settings, libraries, design loading and checks

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source flow/$level/config.tcl

set_thread_count $::env(THREADS)

# Legalisation over hardened blocks
# A level with hardened blocks sets detail_max_displacement (um): repair buffers that land over a block must
# move out to the nearest row beside it, further than the legaliser's default reach.
if {[info exists detail_max_displacement] && [info commands detailed_placement] ne ""} {
    rename detailed_placement detailed_placement_rows
    proc detailed_placement {args} {
        global detail_max_displacement
        detailed_placement_rows -max_displacement $detail_max_displacement {*}$args
    }
}

# Libraries
# Every flavour is read at the slow corner, so that timing repair can trade RVT for LVT or SLVT later.
proc corner_libs {corner} {
    global lib_dir
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            # The kit holds a later SIMPLE_RVT_FF beside the release that the other groups match: take the first.
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    return $files
}

# A database already holds its LEF, so a stage that starts from one reads only the Liberty. With more than
# one corner, each corner gets its own Liberty under the corner's name (SS, TT or FF).
proc read_libraries {{with_lef 1} {corners SS}} {
    global platform_dir macro_names block_lef block_lib
    if {$with_lef} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach name $macro_names {
            read_lef $platform_dir/lef/$name.lef
        }
        foreach name [hardened_blocks] {
            read_lef $block_lef($name)
        }
    }
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libs $corner] {
            read_liberty -corner $corner $file
        }
        foreach name $macro_names {
            read_liberty -corner $corner $platform_dir/lib/NLDM/$name.lib
        }
        foreach name [hardened_blocks] {
            if {[info exists block_lib($name,$corner)] && [file exists $block_lib($name,$corner)]} {
                read_liberty -corner $corner $block_lib($name,$corner)
            }
        }
    }
}

# Hardened blocks of the level, each with its abstract in block_lef(NAME) and its Liberty per corner in
# block_lib(NAME,CORNER)
proc hardened_blocks {} {
    global hardened_blocks
    if {![info exists hardened_blocks]} { return {} }
    return $hardened_blocks
}

proc load_stage {stage {corners SS}} {
    global build_dir
    read_libraries 0 $corners
    read_db $build_dir/$stage.odb
}

# Constraints
# A constraint that matches nothing is an error here, not a warning: every object query that the SDC makes
# without -quiet must find something.
proc strict_query {command args} {
    set found [uplevel 1 [list ::flow_query::$command {*}$args]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: $command $args"
    }
    return $found
}

proc read_constraints {mode} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    namespace eval ::flow_query {}
    foreach query $queries {
        rename ::$query ::flow_query::$query
        interp alias {} ::$query {} strict_query $query
    }
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set failed [catch {
        foreach file $::env(FLOW_SDC) {
            read_sdc $file
        }
    } message]
    foreach query $queries {
        interp alias {} ::$query {}
        rename ::flow_query::$query ::$query
    }
    if {$failed} {
        error "reading constraints in mode $mode: $message"
    }
}

# Parasitics estimate
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# Parasitics of a routed stage: extracted with the platform's rules, written as SPEF and read back for each
# corner of the session. Extraction alone left STA without wire parasitics: on the routed tile a net read 0.0 fF
# of wire and 0.4 fF once read back, and on the top a 100 um net 0.0 fF where sign-off's SPEF gives 47.1 fF.
proc extract_routed {corners} {
    global platform_dir build_dir
    if {![info exists ::extract_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::extract_corner_defined 1
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join $build_dir extracted_[pid].spef]
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    file delete $spef
}

# Checks that stop the flow
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first: [lrange $open 0 4]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $blocks {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend blocks $inst
    }
}

proc check_constrained {} {
    set unconstrained [sta::endpoints_unconstrained_count]
    if {$unconstrained} { error "unconstrained endpoints" }
}

# Options of every setup repair: a level may keep repair from cloning its clock gates (repair_setup_options).
# A cloned gate carries the pin clock but not a generated clock defined on the original gate's output.
proc repair_setup_options {} {
    global repair_setup_options
    if {![info exists repair_setup_options]} { return {} }
    return $repair_setup_options
}

# Every stage saves its database with the cells it added on their supplies, by the rules of the power grid
# stage (none before it).
proc save_stage {stage} {
    global build_dir
    global_connect
    write_db $build_dir/$stage.odb
}

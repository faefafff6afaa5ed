# Constraints of one sign-off mode for timing in OpenSTA, as sign-off times the engine top
#
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves every register behind
# it unclocked. The mode's scan_en value is therefore moved from the port to the select pins of the scan flops,
# and in func and capture to the test enables of the clock gates as well. In shift the clock gates see scan_en
# as a free input with the scan ports' budget of 40% of the period outside.
# In func and capture the move is made while the constraints are read: with scan_en held at 0 on its port the
# phase gates' enables are constant and no register is clocked, so the port budgets, which count from the
# registers' mean clock arrival, would fall back to the clock's edge at 0 ps.
#
# Checks that the constant scan enable removes: sign-off holds scan_en at its port in every mode; here it is held
# on the select pins only, so the checks that its constant removes from the design are taken off by hand. In func
# and capture each phase gate's enable is ~scan_en | (scan_phase == k) (cse_clkctl), 1 with scan_en at 0, so the
# gates' enable checks are disabled; on run O they read -718 ps from the scan_phase ports, whose budget counts
# from the registers' mean arrival. In shift scan_en is 1 throughout: its port is free here only so that the clock
# gates whose test enable it drives pass a clock. Their test enable checks are disabled, as the constant would
# leave them, and every path from the port is false (on run O: hold -343.6 ps into a data clock gate's test
# enable).
#
# mode_timing_constraints MODE READ: READ is the command that reads the mode's constraints (a list, evaluated at
# the global level). Errors stop the caller. Returns the clock gates whose test enable checks were disabled
# (shift), else an empty list.

proc mode_timing_constraints {mode read} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
    set scan_cells [expr {$scan_en_value ? "ref_name =~ SDF*" : "ref_name =~ SDF* || ref_name =~ ICG*"}]
    set ::mode_timing_selects {}
    foreach cell [get_cells -hierarchical -filter $scan_cells *] {
        lappend ::mode_timing_selects [get_full_name $cell]/SE
    }
    if {![llength $::mode_timing_selects]} {
        error "mode timing: no scan flop found"
    }
    set ::mode_timing_moved 0
    if {!$scan_en_value} {
        rename ::set_case_analysis ::mode_timing_set_case_analysis
        proc ::set_case_analysis {value objects} {
            if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en" && [get_ports -quiet scan_en] ne ""} {
                ::mode_timing_set_case_analysis $value [get_pins $::mode_timing_selects]
                incr ::mode_timing_moved
                return
            }
            ::mode_timing_set_case_analysis $value $objects
        }
    }
    set failed [catch {uplevel #0 $read} message]
    if {!$scan_en_value} {
        rename ::set_case_analysis {}
        rename ::mode_timing_set_case_analysis ::set_case_analysis
    }
    if {$failed} {
        error $message
    }
    if {!$scan_en_value && $::mode_timing_moved != 1} {
        error "mode timing: the constraints held scan_en $::mode_timing_moved times in $mode, expected once"
    }
    set_propagated_clock [all_clocks]
    if {$scan_en_value} {
        unset_case_analysis [get_ports scan_en]
        set_case_analysis $scan_en_value [get_pins $::mode_timing_selects]
        set scan_en_outside [expr {0.4 * [get_property [get_clocks clk] period]}]
        set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
        set_input_delay {*}[at_mean_arrival clk] -max $scan_en_outside [get_ports scan_en]
    }
    puts "mode timing $mode: scan_en $scan_en_value on [llength $::mode_timing_selects] select pins"

    set held {}
    if {!$scan_en_value} {
        set phase_gates [get_cells -quiet u_clkctl.u_gate_ph*.u_icg]
        if {[llength $phase_gates] != 4} {
            error "mode timing: [llength $phase_gates] phase gates found, expected 4"
        }
        set_disable_timing -from CLK -to ENA $phase_gates
    } else {
        set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
        if {![llength $clock_gates]} {
            error "mode timing: no clock gate found"
        }
        set_disable_timing -from CLK -to SE $clock_gates
        set_false_path -from [get_ports scan_en]
        foreach cell $clock_gates {
            lappend held [get_full_name $cell]
        }
    }
    return $held
}

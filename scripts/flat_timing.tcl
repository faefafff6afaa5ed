# Flat timing of the engine in sta: the top's netlist with the tile's netlist in every tile slot

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set dry_run $::env(FLAT_DRY_RUN)
set report_dir $::env(FLAT_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tiles 8
set path_count 5
file mkdir $report_dir
sta::set_thread_count $::env(THREADS)

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Verdict
# A dry run reports its figures but never passes, since the top's layout is not final.
proc finish {} {
    global failures mode corner dry_run
    if {$dry_run} {
        puts "flat timing $mode $corner: DRY RUN on the top's placed database, not a sign-off figure"
    }
    if {[llength $failures]} {
        puts "flat timing $mode $corner: FAIL ([llength $failures] findings)"
        exit 1
    }
    if {$dry_run} {
        puts "flat timing $mode $corner: no finding, but a dry run never passes"
        exit 1
    }
    puts "flat timing $mode $corner: PASS"
    exit 0
}

# Inputs
# A top SPEF is left out only in a dry run. Each SPEF must name the design that it is read into.
set top_parasitics [expr {$top_spef ne ""}]
set inputs [list $top_netlist $tile_netlist $tile_spef]
if {!$dry_run || $top_parasitics} {
    lappend inputs $top_spef
}
foreach file $inputs {
    if {$file eq "" || ![file readable $file]} {
        puts "FAIL: input missing: '$file'"
        exit 1
    }
}

proc spef_design {file} {
    set channel [open $file]
    set design ""
    for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
        if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design]} break
    }
    close $channel
    return $design
}

set spef_checks [list $tile_spef cse_tile]
if {$top_parasitics} {
    lappend spef_checks $top_spef cse
}
foreach {file design} $spef_checks {
    set found [spef_design $file]
    if {$found ne $design} {
        puts "FAIL: $file holds the parasitics of '$found', not of $design"
        exit 1
    }
}

# Libraries
# Every flavour of the kit at this corner. The kit holds a later SIMPLE_RVT_FF beside the release that the other
# groups match, so the first of each group is taken.
foreach vt {RVT LVT SLVT SRAM} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        if {![llength $files]} {
            puts "FAIL: no $group $vt Liberty at $corner in $lib_dir"
            exit 1
        }
        read_liberty [lindex $files 0]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib

# Netlists
read_verilog $top_netlist
read_verilog $tile_netlist
link_design cse

# Every leaf must have a Liberty cell. Taps, fill and decap have none and carry no signal.
set tile_instances 0
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {[get_property $instance is_hierarchical]} {
        if {$reference eq "cse_tile"} {
            incr tile_instances
        }
        continue
    }
    if {[get_property $instance liberty_cell] ne ""} continue
    if {[regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $reference]} continue
    lappend black_boxes "[get_full_name $instance] ($reference)"
}
if {$tile_instances != $tiles} {
    fail "$tile_instances tile instances hold the tile's netlist, expected $tiles"
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances have no timing model, first: [lrange $black_boxes 0 4]"
}

# Parasitics
if {$top_parasitics} {
    read_spef $top_spef
}
for {set tile 0} {$tile < $tiles} {incr tile} {
    read_spef -path u_tile$tile $tile_spef
}

# Nets without parasitics
# Outputs left open (dummy clock loads) and input ports that drive nothing are passed over. Without the top's SPEF (a dry run) only
# nets inside a tile that do not reach its ports are expected to be annotated.
set tile_ports {}
foreach pin [get_pins u_tile0/*] {
    lappend tile_ports [regsub {^u_tile0/} [get_full_name $pin] {}]
}
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set unannotated {}
set channel [open $report_dir/annotation.rpt]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {!$top_parasitics && ![string match u_tile* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
        set others 0
    } else {
        set net [get_nets -quiet -of_objects $pin]
        set others 1
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] <= $others} continue
    if {!$top_parasitics && [regsub {^u_tile[0-9]+/} [get_full_name $net] {}] in $tile_ports} continue
    lappend unannotated $name
}
close $channel
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, first: [lrange $unannotated 0 4]"
}

# Constraints and scan enable
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, which leaves every register behind
# it unclocked. The mode's scan_en value is therefore moved from the port to the select pins of the scan flops,
# and in func and capture to the test enables of the clock gates as well. In shift the clock gates see scan_en
# as a free input with the scan ports' budget of 40% of the period outside.
# In func and capture the move is made while the constraints are read: with scan_en held at 0 on its port the
# phase gates' enables are constant and no register is clocked, so the port budgets, which count from the
# registers' mean clock arrival, would fall back to the clock's edge at 0 ps.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
set scan_cells [expr {$scan_en_value ? "ref_name =~ SDF*" : "ref_name =~ SDF* || ref_name =~ ICG*"}]
set scan_selects {}
foreach cell [get_cells -hierarchical -filter $scan_cells *] {
    lappend scan_selects [get_full_name $cell]/SE
}
if {![llength $scan_selects]} {
    fail "no scan flop found"
}
set scan_en_moved 0
if {!$scan_en_value && [llength $scan_selects]} {
    rename ::set_case_analysis ::flat_set_case_analysis
    proc ::set_case_analysis {value objects} {
        if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en" && [get_ports -quiet scan_en] ne ""} {
            ::flat_set_case_analysis $value [get_pins $::scan_selects]
            incr ::scan_en_moved
            return
        }
        ::flat_set_case_analysis $value $objects
    }
}
read_sdc $::env(FLAT_SDC)
if {!$scan_en_value && [llength $scan_selects]} {
    rename ::set_case_analysis {}
    rename ::flat_set_case_analysis ::set_case_analysis
    if {$scan_en_moved != 1} {
        fail "the constraints held scan_en $scan_en_moved times in $mode, expected once"
    }
}
set_propagated_clock [all_clocks]
if {$scan_en_value && [llength $scan_selects]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis $scan_en_value [get_pins $scan_selects]
    set scan_en_outside [expr {0.4 * [get_property [get_clocks clk] period]}]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -max $scan_en_outside [get_ports scan_en]
}
puts "flat timing $mode $corner: scan_en $scan_en_value on [llength $scan_selects] select pins"

# Checks that the constant scan enable removes
# Sign-off holds scan_en at its port in every mode; here it is held on the select pins only, so the checks that
# its constant removes from the design are taken off by hand. In func and capture each phase gate's enable is
# ~scan_en | (scan_phase == k) (cse_clkctl), 1 with scan_en at 0, so the gates' enable checks are disabled; on
# run O they read -718 ps from the scan_phase ports, whose budget counts from the registers' mean arrival. In
# shift scan_en is 1 throughout: its port is free here only so that the clock gates whose test enable it drives
# pass a clock. Their test enable checks are disabled, as the constant would leave them, and every path from the
# port is false (on run O: hold -343.6 ps into a data clock gate's test enable). The clock gates' test enables
# then read as unconstrained endpoints; in shift they are counted apart and named, not as unconstrained.
if {!$scan_en_value} {
    set phase_gates [get_cells -quiet u_clkctl.u_gate_ph*.u_icg]
    if {[llength $phase_gates] != 4} {
        fail "[llength $phase_gates] phase gates found, expected 4"
    } else {
        set_disable_timing -from CLK -to ENA $phase_gates
    }
} else {
    set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
    if {![llength $clock_gates]} {
        fail "no clock gate found"
    } else {
        set_disable_timing -from CLK -to SE $clock_gates
    }
    set_false_path -from [get_ports scan_en]
}

# Setup and hold
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "flat timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
    fail "setup slack $setup_wns ps"
}
if {$hold_wns < 0} {
    fail "hold slack $hold_wns ps"
}

report_checks -path_delay max -group_path_count $path_count -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count $path_count -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/hold.rpt
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

# Worst paths crossing a tile's boundary
report_checks -path_delay max -through [get_pins u_tile*/*] -group_path_count $path_count -digits 1 \
    > $report_dir/setup_boundary.rpt
report_checks -path_delay min -through [get_pins u_tile*/*] -group_path_count $path_count -digits 1 \
    > $report_dir/hold_boundary.rpt

# Unclocked registers and unconstrained endpoints
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report_dir/check_setup.rpt
set unclocked 0
set unconstrained 0
set section ""
set held_enables 0
set held_gates {}
if {$scan_en_value} {
    foreach cell $clock_gates {
        lappend held_gates [get_full_name $cell]
    }
}
set channel [open $report_dir/check_setup.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp -nocase {unclocked} $line]} {
        set section unclocked
    } elseif {[regexp -nocase {unconstrained endpoint} $line]} {
        set section unconstrained
    } elseif {[regexp -nocase {loop|generated clock} $line]} {
        set section other
        fail "check_setup: $line"
    } elseif {[regexp {^\s+\S} $line]} {
        switch $section {
            unclocked { incr unclocked }
            unconstrained {
                if {$scan_en_value && [regexp {^\s+(\S+)/SE$} $line -> gate] && $gate in $held_gates} {
                    incr held_enables
                } else {
                    incr unconstrained
                }
            }
        }
    }
}
close $channel
puts "flat timing $mode $corner: $unclocked register clock pins without a clock, $unconstrained unconstrained endpoints"
if {$scan_en_value} {
    puts "flat timing $mode $corner: $held_enables clock gate test enables held by scan_en, not counted as unconstrained"
}
if {$unclocked} {
    fail "$unclocked register clock pins without a clock, see $report_dir/check_setup.rpt"
}
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints, see $report_dir/check_setup.rpt"
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "mode %s corner %s dry_run %d setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f unclocked %d unconstrained %d" \
    $mode $corner $dry_run $setup_wns $setup_tns $hold_wns $hold_tns $unclocked $unconstrained]
close $summary

finish

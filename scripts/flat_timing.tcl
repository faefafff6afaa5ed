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
# The mode's constraints as sign-off times them, with scan_en moved to the select pins (flow/scripts/mode_timing.tcl).
source flow/scripts/mode_timing.tcl
set scan_en_value [expr {$mode eq "shift" ? 1 : 0}]
if {[catch {mode_timing_constraints $mode [list read_sdc $::env(FLAT_SDC)]} held_gates]} {
    fail $held_gates
    finish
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

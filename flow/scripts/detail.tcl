# Detailed placement and repair before the clock tree: electrical repair, then setup at the slow corner

source flow/scripts/common.tcl
load_stage 4_place $repair_corners
read_constraints $flow_mode
set_wire_parasitics
set_dont_use $synth_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Port buffers
# Every switching port gets a buffer of its own at its pin, which the repairs may not remove or resize. A port
# that already meets a single buffer (the scan ports), the clock and a tied output are left as they are.
if {[info exists port_buffer]} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
    lassign [lrange $port_buffer 1 2] buffer_in buffer_out
    set clock_ports {}
    foreach clock [get_clocks *] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set buffered 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $loads] == 0} continue
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
            set moved $loads
        } else {
            if {$driver eq ""} continue
            set driver_name [[[$driver getInst] getMaster] getName]
            if {[string match TIE* $driver_name]} continue
            if {[string match BUF* $driver_name] && [llength $loads] == 0} continue
            set moved [concat [list $driver] $loads]
        }
        set base [regsub -all {\[(\d+)\]} $name {_\1}]
        set buffer [odb::dbInst_create $block $buffer_master ${base}_port_buffer]
        set inner [odb::dbNet_create $block ${base}_port_net]
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm $buffer_in] connect $net
            [$buffer findITerm $buffer_out] connect $inner
        } else {
            [$buffer findITerm $buffer_in] connect $inner
            [$buffer findITerm $buffer_out] connect $net
        }
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
        set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        incr buffered
    }
    puts "port buffers: $buffered"
}

set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
estimate_parasitics -placement

# Electrical repair
# The scan enable reaches every scan flop and clock gate, so it gets its buffer tree here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

# Setup
# Hold is repaired after the clock tree, once the skew that it is measured against exists.
repair_timing -setup -setup_margin $setup_margin {*}[repair_setup_options]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_design_area
report_worst_slack -max
report_tns
save_stage 4_detail

# Delay of the test clock trunk to the configuration clock mux, for cts_after.tcl and eco_before.tcl
#
# In the test modes the configuration registers are clocked through the trunk from the phase 0 gate and the mux's
# test input. Delay buffers at that input bring their arrival to the mean arrival of the core registers, which
# the port budgets count from, at the given corner. In the flow's mode the mux's test input does not reach the
# registers, so their test-mode arrival is taken as the arrival at that input plus the delay from the mux's
# functional input to the registers, read on apb_pclk.

# The configuration registers' test-mode arrival less the core registers' mean, in ps. With estimate set, wires
# are estimated from placement first; else the parasitics in hand are used.
proc test_clock_offset {corner estimate} {
    if {$estimate} {
        estimate_parasitics -placement
    }
    set mean_core [mean_clock_arrival clk $corner]
    set mean_apb [mean_clock_arrival apb_pclk $corner]
    set at {}
    foreach {pin clock} {A1 apb_pclk B1 clk} {
        set vertex [lindex [[get_pins u_clkctl.u_apb_mux.u_mux/$pin] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $found $clock $corner]} {
            error "clock tree: no $clock arrival at the configuration clock mux's $pin at $corner"
        }
        dict set at $pin [sta::time_sta_ui [dict get $found $clock $corner]]
    }
    set test_arrival [expr {[dict get $at B1] + $mean_apb - [dict get $at A1]}]
    puts [format "clock tree: at %s, configuration registers in test modes at %.1f ps, core registers' mean %.1f ps" \
        $corner $test_arrival $mean_core]
    return [expr {$test_arrival - $mean_core}]
}

# One more delay buffer between the mux's test input and the net that drove it, at the mux
proc add_trunk_delay {} {
    global cts_buffers
    set block [ord::get_db_block]
    set mux [$block findInst u_clkctl.u_apb_mux.u_mux]
    set pin [$mux findITerm B1]
    set count 0
    while {[$block findInst apb_test_clock_delay_[expr {$count + 1}]] ne "NULL"} {
        incr count
    }
    incr count
    set net [$pin getNet]
    $pin disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] apb_test_clock_delay_$count]
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block apb_test_clock_delay_net_$count]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    $pin connect $out
}

# Buffers are added one at a time while the registers come early, and the last is kept where it brings them
# closer to the mean than they were. Each is measured: the first changes the routed trunk's last net, whose
# extracted wire it drops, so one buffer's delay does not tell how many are needed (trial on run O: the first read
# 15 ps, the next eight 20 ps each).
proc balance_trunk {corner estimate} {
    set limit 40
    set added 0
    set offset [test_clock_offset $corner $estimate]
    while {$offset < 0} {
        if {$added >= $limit} {
            error [format "clock tree: %d delay buffers at the configuration clock mux leave it %.1f ps early" \
                $added [expr {-$offset}]]
        }
        add_trunk_delay
        incr added
        set before $offset
        set offset [test_clock_offset $corner $estimate]
        set step [expr {$offset - $before}]
        if {$step <= 0} {
            error "clock tree: a delay buffer at the configuration clock mux added no delay"
        }
        if {$offset + $step / 2.0 >= 0} break
    }
    puts [format "clock tree: %d delay buffers added at the configuration clock mux, configuration registers %.1f ps from the core's mean at %s" \
        $added $offset $corner]
}

# Engine top pins: events, clock and reset north, actions and scan south, configuration and test west

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set pin_length 0.192

# Ports of one or more buses, bit 0 first
proc ports_in_order {args} {
    set names {}
    foreach pattern $args {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# North and south pins on M5 tracks, clear of the M5 straps of the grid
set track_pitch 0.048
set track_offset 0.012
set strap_clearance 0.1
array set strap $pdn_m5
set taken {}

proc track_is_free {x} {
    global strap core_margin strap_clearance taken
    set pair [expr {2 * $strap(width) + $strap(spacing)}]
    set from [expr {$x - $core_margin - $strap(offset) + $strap_clearance}]
    set phase [expr {$from - floor($from / $strap(pitch)) * $strap(pitch)}]
    if {$phase < $pair + 2 * $strap_clearance} { return 0 }
    return [expr {[lsearch -exact $taken [format %.3f $x]] < 0}]
}

proc free_track {x} {
    global track_pitch track_offset taken
    set index [expr {round(($x - $track_offset) / $track_pitch)}]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
            set position [expr {$track_offset + $candidate * $track_pitch}]
            if {[track_is_free $position]} {
                lappend taken [format %.3f $position]
                return $position
            }
        }
    }
    error "no free M5 track near $x"
}

# Spread names evenly over [from, to] on the north or south edge
proc place_on_edge {names edge from to} {
    global pin_length die_top
    set y [expr {$edge eq "north" ? $die_top : 0.0}]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [free_track [expr {$from + ($index + 0.5) * $step}]]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] \
            -force_to_die_boundary
        incr index
    }
}

# North edge
# The clock and reset sit at the middle, with the shift phase select beside the clock, because the phase gates
# that it enables stand at the root of the tree under the clock pin. The receive stream and the lower half of
# the ACK stream lie west of them, the upper half of the ACK stream and the doorbell stream east, so the three
# streams meet the steering logic in the middle of the band.
set middle [expr {$die_right / 2}]
set clock_gap 1.5
set west_names [concat [ports_in_order rx_evt_valid rx_evt_data* rx_evt_ready ack_evt_valid] \
    [lrange [ports_in_order ack_evt_data*] 0 63]]
set east_names [concat [lrange [ports_in_order ack_evt_data*] 64 127] \
    [ports_in_order ack_evt_ready tx_evt_valid tx_evt_data* tx_evt_ready]]
place_on_edge {clk} north $middle $middle
place_on_edge {rst_n} north [expr {$middle + $north_pin_pitch}] [expr {$middle + $north_pin_pitch}]
place_on_edge {scan_phase[0]} north [expr {$middle - $north_pin_pitch}] [expr {$middle - $north_pin_pitch}]
place_on_edge {scan_phase[1]} north [expr {$middle - 2 * $north_pin_pitch}] [expr {$middle - 2 * $north_pin_pitch}]
place_on_edge $west_names north [expr {$middle - $clock_gap - [llength $west_names] * $north_pin_pitch}] \
    [expr {$middle - $clock_gap}]
place_on_edge $east_names north [expr {$middle + $clock_gap}] \
    [expr {$middle + $clock_gap + [llength $east_names] * $north_pin_pitch}]

# South edge
# Each chain's pins lie right under the tile's own pins of that chain, at the middle of its quarter of the
# tile. The action streams take the rest of the edge under tiles 1 and 2 (act0) and 5 and 6 (act1).
set edge_margin 1.0
for {set k 0} {$k < $tiles} {incr k} {
    set box [[$block findInst u_tile$k] getBBox]
    set tile_left($k) [expr {double([$box xMin]) / $dbu}]
    set tile_right($k) [expr {double([$box xMax]) / $dbu}]
    set quarter [expr {($tile_right($k) - $tile_left($k)) / 4}]
    for {set chain 0} {$chain < 4} {incr chain} {
        set center [expr {$tile_left($k) + ($chain + 0.5) * $quarter}]
        set index [expr {4 * $k + $chain}]
        place_on_edge [list scan_in\[$index\] scan_out\[$index\]] south [expr {$center - 0.5}] [expr {$center + 0.5}]
    }
}
foreach {stream first second} {act0 1 2 act1 5 6} {
    set names [ports_in_order ${stream}_valid ${stream}_ready ${stream}_data*]
    set half [expr {[llength $names] / 2}]
    place_on_edge [lrange $names 0 [expr {$half - 1}]] south \
        [expr {$tile_left($first) + $edge_margin}] [expr {$tile_right($first) - $edge_margin}]
    place_on_edge [lrange $names $half end] south \
        [expr {$tile_left($second) + $edge_margin}] [expr {$tile_right($second) - $edge_margin}]
}

# West edge
# Configuration and test pins on M4 tracks, centred on the tile row
set names [ports_in_order apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
    apb_prdata* apb_pready apb_pslverr test_mode scan_en]
set row_pitch 0.048
set row_offset 0.012
set first_y [expr {$die_top / 2 - [llength $names] * $west_pin_pitch / 2}]
set index 0
foreach name $names {
    set y [expr {$first_y + $index * $west_pin_pitch}]
    set y [expr {$row_offset + round(($y - $row_offset) / $row_pitch) * $row_pitch}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size [list $pin_length 0.024] \
        -force_to_die_boundary
    incr index
}

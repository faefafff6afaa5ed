# Update tile constraints (ps, fF), for the modes func, shift and capture, and the flow's own mode
#
# Port budgets, outside the tile. The top's hop registers sit next to the tile, and a hop register's
# clock-to-output at SS is about 105 ps with derate, its setup about 40 ps, and the wire across the
# channel about 40 ps. With up to 30 ps between the top's clock and the tile's mean arrival, an input from
# a hop register arrives by 175 ps and an output must arrive 110 ps ahead of the edge: we give both 250 ps.
# The top clocks each bank from the net that drives its tile's clock pin, so the bank's edge leads the
# tile's registers by the tile's own insertion delay, 206 to 237 ps at SS (mean about 223 ps) and less at
# the faster corners. Bank read data come 218 ps after the bank's edge, 240 ps with the 10% late derate of
# its typical-only model, plus about 10 um of wire: 250 ps covers them at every corner. They can change
# 0.9 x 218 = 196 ps after the bank's edge, which is 27 ps before the mean register's edge at SS. With
# about 18 ps for the spread of the tile's tree and the difference between the tile alone and flat timing,
# the earliest change is 45 ps before the edge, and the tile's read path must hold against that. Bank
# setup is 55 ps derated, so address and data must arrive 55 ps plus 10 um of wire before the bank's
# edge, which comes 223 ps (mean at SS) before the tile's: 300 ps with about 12 ps for the tree's late
# derate. Bank hold is 55 ps derated, and the tile holds it alone, with no credit for the lead. Scan
# ports get 40% of the period outside.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode ""
}

# Clock
# In shift mode the tile's clock is its 200 MHz phase clock. The flow's own mode ("") times the functional
# period with scan_en free, so that shift paths get hold repair too.
if {$mode eq "shift"} {
    set period 5000
    set setup_uncertainty 150
} else {
    set period 1000
    set setup_uncertainty 30
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# scan_en selects shift: low in func and capture, high in shift. It drives the scan multiplexer of every
# flop and the test enable of every clock gate.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode in {func capture}} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
# The flow's timing model leaves the clock port undriven, since write_timing_model would count the driving
# cell into every arc of the model.
if {[info exists ::env(FLOW_TIMING_MODEL)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge: operations, configuration, reset, drain and copy return
set north_inputs [get_ports {rst_n in_valid in_op[*] in_addr[*] in_data[*] drain_req cfg_*}]
set north_outputs [get_ports {in_credit clear_done drain_ack copy_valid copy_data[*]}]
set_input_delay {*}$outside -max 250 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 250 $north_outputs
set_output_delay {*}$outside -min -30 $north_outputs

# South edge: actions
set_input_delay {*}$outside -max 250 [get_ports act_credit]
set_input_delay {*}$outside -min 0 [get_ports act_credit]
set_output_delay {*}$outside -max 250 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$outside -min -30 [get_ports {act_valid act_data[*]}]

# East edge: bank port
set_input_delay {*}$outside -max 250 [get_ports {bank_rdata[*]}]
set_input_delay {*}$outside -min -45 [get_ports {bank_rdata[*]}]
set_output_delay {*}$outside -max 300 [get_ports {bank_ce bank_we bank_addr[*] bank_wdata[*]}]
set_output_delay {*}$outside -min -55 [get_ports {bank_ce bank_we bank_addr[*] bank_wdata[*]}]

# Scan
set scan_outside [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Synthesis in Yosys: flat netlist at the slow corner, clock gates kept, flops with a scan twin

yosys -import

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source flow/$level/config.tcl
file mkdir $build_dir/lib $build_dir/reports

# Mapping libraries
# ABC reads no compressed Liberty, so the slow-corner files are unpacked into the build folder.
set map_libs {}
foreach vt $synth_vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set source [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
        set target $build_dir/lib/[file rootname [file tail $source]].lib
        set target [string map {.lib.lib .lib} $target]
        if {[file extension $source] eq ".gz"} {
            exec gunzip -c $source > $target
        } else {
            file copy -force $source $target
        }
        lappend map_libs $target
    }
}
set flop_lib [lsearch -inline $map_libs *SEQ_${synth_flop_vt}_SS*]

# Cells that are never mapped
# DFFHQx4 is the only flop with a Q output, and it has no scan twin, so every flop must become a DFFHQN that
# the scan step can swap for an SDFH.
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}

foreach lib $map_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Macros and hardened blocks
# Macros come in as Liberty cells. A hardened block is kept as a black box, so the level above maps only its
# own logic.
foreach name $macro_names {
    read_liberty -lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name.lib
}

# Design
foreach file $::env(FLOW_RTL) {
    read_verilog -defer $file
}
hierarchy -check -top $design
if {[info exists synth_blackboxes]} {
    foreach name $synth_blackboxes {
        blackbox $name
    }
    hierarchy -top $design
}

# Registers that the RTL marks (* keep *), such as a level's copies of its reset for each region, stay apart:
# synthesis would otherwise merge registers with the same input and clock into one. The mark is on the wire, so it
# is copied to the register that drives the wire.
yosys proc
yosys setattr -set keep 1 a:keep w:* %i {%ci1:+[Q]} c:* %i

# Generic synthesis
# No full-adder extraction: adders stay as gates that ABC maps for delay, with log-depth carry chains.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops
# Registers are named after the RTL signal that they drive, so timing reports can be read against the RTL.
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic mapping for delay
set constraints [open $build_dir/lib/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $build_dir/lib/abc.constr -D $synth_period \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_port_buffer

# Reports and netlist
tee -o $build_dir/reports/synth_check.txt check -mapped -assert
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

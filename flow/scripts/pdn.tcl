# Power grid: the level's grid, then supply checks

source flow/scripts/common.tcl
load_stage 2_floorplan
file delete -force $build_dir/bumps.toml

source flow/$level/pdn.tcl
pdngen

global_connect
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn

# Bump feed points of a level that has bumps
if {[file exists flow/$level/bumps.tcl]} {
    source flow/$level/bumps.tcl
}

# Fill, supply connections, and the final database, DEF and netlists

source flow/scripts/common.tcl
# The routed stage: 5_route, or 5_eco where the level has a mode ECO (FLOW_ROUTED_STAGE, set by the make rules)
set routed_stage 5_route
if {[info exists ::env(FLOW_ROUTED_STAGE)] && $::env(FLOW_ROUTED_STAGE) ne ""} {
    set routed_stage $::env(FLOW_ROUTED_STAGE)
}
load_stage $routed_stage

# Filler cells in every gap; tap cells stay where the floorplan put them.
# A gap between cells of one threshold flavour takes a filler of the same flavour, whose implant layer
# matches, so each filler is offered in every flavour that the kit has.
set fillers {}
foreach name $fill_cells {
    foreach flavour {R L SL} {
        set master [regsub {_R$} $name _$flavour]
        if {[[ord::get_db] findMaster $master] ne "NULL"} { lappend fillers $master }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v

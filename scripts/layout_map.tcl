# Cell and macro boxes of a database for layout_map.py: LAYOUT_MAP_DB in, LAYOUT_MAP_CSV out

read_db $::env(LAYOUT_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_MAP_CSV) w]
set die [$block getDieArea]
puts $out "die,[expr {[$die xMin] / double($dbu)}],[expr {[$die yMin] / double($dbu)}],[expr {[$die xMax] / double($dbu)}],[expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

# Bump feed points for sign-off's drop analysis, from the top's power grid
#
# The power grid stage sources this file after pdngen: it writes the feed points to the build folder and fails
# when signoff/cse.bumps.toml holds others, since sign-off's drop analysis would then feed the grid beside its
# bumps. `make cse-bumps` copies the stage's points into that file.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Bump sites
# The bumps stand on a 50 um grid centred on the outline, VDD and VSS alternating like a checkerboard, with
# VDD on the south-west bump.
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_size) / $bump_pitch)) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

# M9 straps of each net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
}

# Feed points
# Each bump feeds every strap of its net that lies wholly under its pad, at the pad's middle and 5 um either
# side. Points on the straps under the pad, rather than one point at its centre, stand for the pad's width.
set half [expr {$bump_size / 2}]
foreach net {VDD VSS} {
    set points($net) {}
}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $i * $bump_pitch}]
        set y [expr {$y0 + $j * $bump_pitch}]
        set found 0
        foreach span $straps($net) {
            lassign $span left right
            if {$left < $x - $half || $right > $x + $half} continue
            set center [expr {($left + $right) / 2}]
            foreach dy {-5.0 0.0 5.0} {
                lappend points($net) [format {["M9", %.3f, %.3f]} $center [expr {$y + $dy}]]
            }
            incr found
        }
        if {!$found} {
            error [format "no %s strap under the bump at %.3f %.3f" $net $x $y]
        }
    }
}

# Sign-off's power sources
set section {}
lappend section "# Bump feed points, written by flow/cse/bumps.tcl from the power grid: do not edit"
lappend section [format "# %d x %d bumps at %.0f um pitch from (%.3f, %.3f) um" $columns $rows $bump_pitch $x0 $y0]
lappend section {[power]}
foreach net {VDD VSS} {
    lappend section "sources.$net = \["
    foreach point $points($net) {
        lappend section "    $point,"
    }
    lappend section "\]"
}
set text "[join $section \n]\n"

set out [open $build_dir/bumps.toml w]
puts -nonewline $out $text
close $out
puts "bump feed points: [llength $points(VDD)] VDD and [llength $points(VSS)] VSS written to $build_dir/bumps.toml"

set committed signoff/cse.bumps.toml
set in [open $committed]
set held [read $in]
close $in
if {$held ne $text} {
    error "$committed holds other bump feed points than this grid's ($build_dir/bumps.toml): make cse-bumps"
}

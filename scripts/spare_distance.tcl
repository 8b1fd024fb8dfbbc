# Distance to the nearest spare group
#
# CHECK_DEF names a placed DEF. It prints the largest and mean distance from the centre of a standard cell to the
# centre of the nearest spare group, and exits 1 when it finds no spare group or no other cell.

source flow/settings.tcl
source flow/views.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "spare_distance: $::env(CHECK_DEF)"

# gather the groups by name, each as the box of its cells
set boxes {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $boxes] == 0} {
    puts "FAIL spare_distance: no spare group in $::env(CHECK_DEF)"
    exit 1
}

# bin the group centres on a grid of the spare pitch
set bin [expr {$spare_pitch * $micron}]
set bins {}
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" [list $group $x $y]
}
set die [$block getDieArea]
set max_ring [expr {int(max([$die dx], [$die dy]) / $bin) + 1}]

# Return the distance (um) to the nearest group centre and its name, searching rings of bins outward until no
# nearer centre can lie further out.
proc nearest {x y} {
    global bin bins max_ring micron
    set column [expr {int($x / $bin)}]
    set row [expr {int($y / $bin)}]
    set best Inf
    set name ""
    for {set ring 0} {$ring <= $max_ring} {incr ring} {
        if {($ring - 1) * $bin > $best} break
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} continue
                foreach centre [dict get $bins $i,$j] {
                    lassign $centre group centre_x centre_y
                    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
                    if {$distance < $best} {
                        set best $distance
                        set name $group
                    }
                }
            }
        }
    }
    list [expr {$best / $micron}] $name
}

# measure every standard cell but fill, decap and the spares themselves
set count 0
set sum 0.0
set worst 0.0
set worst_cell ""
set worst_group ""
set over 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [nearest [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] distance group
    incr count
    set sum [expr {$sum + $distance}]
    if {$distance > 100.0} { incr over }
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
        set worst_group $group
    }
}
if {$count == 0} {
    puts "FAIL spare_distance: no standard cell in $::env(CHECK_DEF)"
    exit 1
}
puts [format "spare_distance: %d groups, %d cells measured" [dict size $boxes] $count]
puts [format "spare_distance: mean %.1f um, largest %.1f um (%s to %s), %d cells over 100 um" \
    [expr {$sum / $count}] $worst $worst_cell $worst_group $over]

# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set tie_master [$db findMaster $spare_tie]

# Gather the row segments by their lower edge, because the rows are cut around the SRAMs and their halos.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Return the orientation of the row segment at y that holds x0 to x1, or nothing.
proc segment_orient {y x0 x1} {
    if {![dict exists $::segments $y]} return
    foreach segment [dict get $::segments $y] {
        lassign $segment low high orient
        if {$low <= $x0 && $x1 <= $high} { return $orient }
    }
}

# size each line of the group, with a tie cell for every fanout limit of inputs
set lines {}
set group_width 0
foreach masters $spare_lines {
    set inputs 0
    set width 0
    foreach name $masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        incr width [$master getWidth]
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    incr width [expr {$ties * [$tie_master getWidth]}]
    lappend lines [list $masters $ties]
    set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $lines] * $row_height}]

# Return the orientations of the rows under a group at x y, or nothing where a line has no row.
proc group_rows {x y} {
    set orients {}
    for {set line 0} {$line < [llength $::lines]} {incr line} {
        set orient [segment_orient [expr {$y + $line * $::row_height}] $x [expr {$x + $::group_width}]]
        if {$orient eq ""} return
        lappend orients $orient
    }
    return $orients
}

# Try the places near a grid point nearest first, a row or a step of 10 sites at a time.
set core [$block getCoreArea]
set reach [expr {round($spare_reach * $micron)}]
set step [expr {10 * $site_width}]
set offsets {}
for {set dy [expr {-$reach / $row_height}]} {$dy <= $reach / $row_height} {incr dy} {
    for {set dx [expr {-$reach / $step}]} {$dx <= $reach / $step} {incr dx} {
        set x [expr {$dx * $step}]
        set y [expr {$dy * $row_height}]
        if {hypot($x, $y) <= $reach} { lappend offsets [list [expr {hypot($x, $y)}] $x $y] }
    }
}
set offsets [lsort -real -index 0 $offsets]

# place a group on every grid point whose rows have room
set pitch [expr {round($spare_pitch * $micron)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set groups {}
set boxes {}
set moved 0

# keep the groups off the port buffers, which are fixed at the pins
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set skipped 0
set spares {}
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set centre_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2 + $column * $pitch}]
        set centre_y [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2 + $grid_row * $pitch}]
        set base_x [expr {[$core xMin] + round(double($centre_x - $group_width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set base_y [expr {[$core yMin] + round(double($centre_y - $group_height / 2 - [$core yMin]) / $row_height) * $row_height}]
        set found ""
        foreach offset $offsets {
            lassign $offset distance dx dy
            set x [expr {$base_x + $dx}]
            set y [expr {$base_y + $dy}]
            set orients [group_rows $x $y]
            set clear 1
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x < $x1 && $x0 < $x + $group_width && $y < $y1 && $y0 < $y + $group_height} { set clear 0 }
            }
            if {$orients ne "" && $clear} {
                set found [list $x $y $orients]
                break
            }
        }
        if {$found eq ""} {
            incr skipped
            continue
        }
        lassign $found x y orients
        if {$x != $base_x || $y != $base_y} { incr moved }
        lappend boxes [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]

        # Lay each line out from the left, its ties first, every input on a tie. A net must not take the name of
        # an instance, because Verilog readers refuse a netlist where one does.
        set group spare_${column}_${grid_row}
        set tie_count 0
        foreach line $lines orient $orients {
            lassign $line masters ties
            set cursor $x
            set tie_nets {}
            for {set tie 0} {$tie < $ties} {incr tie} {
                set name ${group}_tie$tie_count
                set inst [odb::dbInst_create $block $tie_master $name]
                set net [odb::dbNet_create $block ${group}_low$tie_count]
                incr tie_count
                [$inst findITerm L_LO] connect $net
                $inst setOrient $orient
                $inst setLocation $cursor $y
                $inst setPlacementStatus FIRM
                incr cursor [$tie_master getWidth]
                lappend tie_nets $net
                lappend spares $name
            }
            set loads 0
            foreach master_name $masters {
                set master [$db findMaster $master_name]
                set name ${group}_[regsub {^sg13g2_(.*)_1$} $master_name {\1}]
                set inst [odb::dbInst_create $block $master $name]
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                    $iterm connect [lindex $tie_nets [expr {$loads / $spare_tie_fanout}]]
                    incr loads
                }
                $inst setOrient $orient
                $inst setLocation $cursor $y
                $inst setPlacementStatus FIRM
                incr cursor [$master getWidth]
                lappend spares $name
            }
            incr y $row_height
        }
        lappend groups $group
    }
}
puts "spares: [llength $groups] groups of [llength $spares] cells on a grid of $columns x $grid_rows,\
    $moved moved off their grid point, $skipped skipped for want of rows"

# Keep repair off every spare, but leave the flops free, because the tree builder stops on a dont_touch flop.
set kept {}
foreach name $spares {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $spare_flop} { lappend kept $name }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets spare_*_low*]

# list every spare with its cell and place
set area 0.0
set out [open $results/place/spare_cells.csv w]
puts $out "group,instance,cell,x_um,y_um,orient"
foreach name $spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    regexp {^(spare_\d+_\d+)_} $name -> group
    puts $out [format "%s,%s,%s,%.2f,%.2f,%s" $group $name [$master getName] [expr {$x / $micron}] [expr {$y / $micron}] \
        [$inst getOrient]]
}
close $out
puts [format "spares: %.0f um2 of cells, listed in %s" $area $results/place/spare_cells.csv]

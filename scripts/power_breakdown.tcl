# Power of every cell, for the breakdown by unit

# Run the power check's own script, so that the figures are exactly the check's.
source checks/power.tcl

# write each corner's cells
foreach corner [dict keys $power_corners] {
    set path $::env(BREAKDOWN_OUT)_$corner.json
    puts "breakdown: cells at the $corner corner into $path"
    report_power -instances [get_cells *] -corner $corner -format json -digits 6 > $path
}

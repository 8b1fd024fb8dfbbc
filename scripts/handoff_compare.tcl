# Timing model against the block
#
# tclsh scripts/handoff_compare.tcl VIEW BLOCK.tsv MODEL.tsv, with VIEW naming the model's mode and corner (shift_slow):
# exits 1 where a port's check or delay differs by more than the bound, or is timed on one side only, and 2 where a
# table cannot be read.

# Hold the model to 5 ps of the block, a tenth of the 50 ps hold uncertainty that the parent carries at these ports.
# Constraints are read at zero input and clock slew, which are index points of the model's tables, and output delays
# at the load of the SDC, which the model writing adds to each output's load axis.
set bound_ps 5.0

if {[llength $argv] != 3} {
    puts "usage: tclsh scripts/handoff_compare.tcl VIEW BLOCK.tsv MODEL.tsv"
    exit 2
}
lassign $argv view block_table model_table

proc read_table {path} {
    if {[catch {open $path} file]} {
        puts "FAIL: cannot read $path"
        exit 2
    }
    set rows {}
    foreach line [split [string trim [read $file]] \n] {
        if {[llength [split $line \t]] != 4} {
            puts "FAIL: cannot read '$line' in $path"
            exit 2
        }
        lassign [split $line \t] port kind clock value
        dict set rows "$port $kind" [list $clock $value]
    }
    close $file
    if {![dict size $rows]} {
        puts "FAIL: $path is empty"
        exit 2
    }
    return $rows
}

set block [read_table $block_table]
set model [read_table $model_table]
puts "compare: $model_table against $block_table, $view model, bound $bound_ps ps"

set failures {}
set compared 0
set untimed 0
set worst {0.0 none}
foreach key [lsort [dict keys $block]] {
    lassign [dict get $block $key] clock block_value
    if {![dict exists $model $key]} {
        lappend failures "$key missing in the model's table"
        continue
    }
    set model_value [lindex [dict get $model $key] 1]
    if {$block_value eq "none" && $model_value eq "none"} {
        incr untimed
        continue
    }
    if {"none" in [list $block_value $model_value]} {
        lappend failures "$key timed on one side only (block $block_value, model $model_value)"
        continue
    }
    incr compared
    set difference [expr {($model_value - $block_value) * 1000.0}]
    if {abs($difference) > abs([lindex $worst 0])} { set worst [list $difference $key] }
    puts [format "  %-18s %-12s %-4s block %8.4f  model %8.4f  %+7.2f ps" {*}$key $clock $block_value $model_value $difference]
    if {abs($difference) > $bound_ps} {
        lappend failures [format "%s %s: model %.4f ns, block %.4f ns, %+.2f ps" {*}$key $model_value $block_value $difference]
    }
}
foreach key [dict keys $model] {
    if {![dict exists $block $key]} { lappend failures "$key missing in the block's table" }
}

puts [format "compare: %d checks compared, %d with no path on either side; largest difference %+.2f ps (%s)" \
    $compared $untimed {*}$worst]
foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures] || !$compared} {
    puts "compare: [llength $failures] failure(s) in the $view model"
    exit 1
}
puts "PASS: $view timing model within $bound_ps ps of the block"

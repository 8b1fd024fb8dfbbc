# Clock insertion against release 1.0
#
# tclsh scripts/insertion_compare.tcl REFERENCE LAYOUT BOUND_NS [STATED], each table as scripts/clock_insertion.tcl
# writes it. STATED lists the medians that the integration notes give where they differ from release 1.0's, one
# line of clock, corner and median each; those medians are held to the stated figure instead of release 1.0's.
# It exits 1 when a median differs by more than the bound, and 2 when a table can't be read.

lassign $argv reference layout bound stated_path
if {[llength $argv] ni {3 4} || ![string is double -strict $bound]} {
    puts stderr "usage: tclsh scripts/insertion_compare.tcl REFERENCE LAYOUT BOUND_NS \[STATED\]"
    exit 2
}

# Return the medians of a table by clock and corner.
proc medians {path} {
    if {[catch {open $path} file]} { puts "FAIL: can't read $path"; exit 2 }
    set table {}
    foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        set fields [split $line \t]
        lassign $fields clock corner sinks least median most
        if {[llength $fields] != 6 || ![string is integer -strict $sinks] || ![string is double -strict $median]} {
            puts "FAIL: unreadable line in $path: $line"
            exit 2
        }
        dict set table "$clock $corner" [list $sinks $median]
    }
    close $file
    if {![dict size $table]} { puts "FAIL: $path holds no clock"; exit 2 }
    return $table
}
set release [medians $reference]
set current [medians $layout]
puts "insertion: $layout against $reference, medians within $bound ns"

# medians stated in the integration notes
set stated {}
if {$stated_path ne ""} {
    if {[catch {open $stated_path} file]} { puts "FAIL: can't read $stated_path"; exit 2 }
    foreach line [split [read $file] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line \t] clock corner median
        if {[llength [split $line \t]] != 3 || ![string is double -strict $median]} {
            puts "FAIL: unreadable line in $stated_path: $line"
            exit 2
        }
        dict set stated "$clock $corner" $median
    }
    close $file
}

# each clock at each corner of the release
set failures 0
dict for {key figures} $release {
    lassign $figures sinks median
    if {![dict exists $current $key]} {
        puts "FAIL: $key is missing from $layout"
        incr failures
        continue
    }
    lassign [dict get $current $key] now_sinks now_median
    if {[dict exists $stated $key]} {
        set target [dict get $stated $key]
        set ok [expr {abs($now_median - $target) <= $bound}]
        if {!$ok} { incr failures }
        puts [format "%s: %s median %.3f ns over %d sinks, stated %.3f ns, release 1.0 %.3f ns over %d, %+.3f ns" \
            [expr {$ok ? "PASS" : "FAIL"}] $key $now_median $now_sinks $target $median $sinks [expr {$now_median - $median}]]
        continue
    }
    set difference [expr {$now_median - $median}]
    set ok [expr {abs($difference) <= $bound}]
    if {!$ok} { incr failures }
    puts [format "%s: %s median %.3f ns over %d sinks, release 1.0 %.3f ns over %d, %+.3f ns" \
        [expr {$ok ? "PASS" : "FAIL"}] $key $now_median $now_sinks $median $sinks $difference]
}
dict for {key figures} $current {
    if {![dict exists $release $key]} { puts "FAIL: $key is not in release 1.0"; incr failures }
}

puts "insertion_compare: $failures failed"
exit [expr {$failures ? 1 : 0}]

# Extraction of the final layout with its metal fill

source flow/settings.tcl
set_thread_count 4
source flow/views.tcl

# FILL_KIND is none, floating (a FILLS section) or grounded (the wires of a ground net)
set kind $::env(FILL_KIND)
set def $::env(FILL_DEF)
set spef $::env(FILL_SPEF)
set fill_net fill_ground
read_def $def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# measure the fill that the layout holds, by layer
set shapes {}
if {$kind eq "floating"} {
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        lappend shapes [[$fill getTechLayer] getName] [$rect dx] [$rect dy]
    }
} elseif {$kind eq "grounded"} {
    set net [$block findNet $fill_net]
    if {$net eq "NULL"} { error "fill_extract: no net $fill_net in $def" }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set width [expr {[$box xMax] - [$box xMin]}]
            lappend shapes [[$box getTechLayer] getName] $width [expr {[$box yMax] - [$box yMin]}]
        }
    }
} elseif {$kind ne "none"} {
    error "fill_extract: FILL_KIND is $kind, not none, floating or grounded"
}
set count {}
set area {}
foreach {layer width height} $shapes {
    dict incr count $layer
    dict set area $layer [expr {([dict exists $area $layer] ? [dict get $area $layer] : 0.0) \
        + double($width) * $height / $units / $units}]
}

# Hold the fill read to the fill table, because a shape that the DEF reader drops would go unseen.
if {$kind ne "none"} {
    set table [open $::env(FILL_AREAS)]
    set expected {}
    foreach line [split [string trim [read $table]] \n] {
        lassign [split $line \t] layer rectangles floating_area grounded_area
        set layer_area [set ${kind}_area]
        set read_count [expr {[dict exists $count $layer] ? [dict get $count $layer] : 0}]
        set read_area [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
        puts [format "fill_extract: %-9s %8d rectangles %12.2f um2 read, %8d %12.2f um2 in the fill table" \
            $layer $read_count $read_area $rectangles $layer_area]
        if {$read_count != $rectangles || abs($read_area - $layer_area) > 0.01} {
            error "fill_extract: the $layer fill read from $def differs from the fill table"
        }
        dict set expected $layer 1
    }
    close $table
    foreach layer [dict keys $count] {
        if {![dict exists $expected $layer]} { error "fill_extract: fill on $layer, which the fill table lacks" }
    }
}

# Extract on the nominal rules with the cut resistances of the technology LEF, as sign-off does. The routed stage
# extracts in the layout tool on rules scaled per metal to match this extraction (flow/rc.tcl).
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
puts "fill_extract: $kind fill, [llength [$block getFills]] fill shapes, wrote $spef"

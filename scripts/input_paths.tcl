# Input paths at the slow corner

source flow/settings.tcl
set final [expr {[info exists ::env(INPUT_RESULTS)] ? $::env(INPUT_RESULTS) : $results}]/final
set out $::env(INPUT_OUT)

# read the final netlist with its slow parasitics and the functional constraints
source flow/views.tcl
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }
read_verilog $final/$design.v
link_design $design
read_spef $final/${design}_slow.spef
read_sdc constraints/func.sdc
puts "input paths: $final/$design.v with ${design}_slow.spef, functional mode, slow corner"

# Return the input delay that the constraints give a port, or nothing.
proc budget_of {port} {
    foreach group {tone_* mod_* llr_ready} { if {[string match $group $port]} { return [list clk [dict get {tone_* 3.6 mod_* 4.5 llr_ready 4.5} $group]] } }
    foreach group {hsel haddr* htrans* hwrite hsize* hwdata* hready} { if {[string match $group $port]} { return {hclk 10.0} } }
}

# Time the worst setup path from each budgeted input. The delay behind the first cell is the block's own part.
set file [open $out w]
puts $file "port\tclock\tinput_delay_ns\tslack_ns\tthrough_first_cell_ns\tbehind_first_cell_ns\tfirst_cell\tendpoint"
set worst {}
set count 0
foreach port [lsort -dictionary [lmap input [all_inputs] { get_full_name $input }]] {
    set budget [budget_of $port]
    if {$budget eq ""} continue
    set path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path]} { puts "input paths: no timed path from $port"; continue }
    set points [get_property $path points]
    set first ""
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} { set first $point; break }
    }
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property $path arrival]
    set entered [expr {$first eq "" ? $start : [get_property $first arrival]}]
    set slack [get_property $path slack]
    set cell [expr {$first eq "" ? "-" : [get_full_name [get_cells -of_objects [get_property $first pin]]]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $file [format "%s\t%s\t%.2f\t%.3f\t%.3f\t%.3f\t%s\t%s" $port {*}$budget $slack [expr {$entered - $start}] \
        [expr {$arrival - $entered}] $cell $endpoint]
    set group [regsub {\[\d+\]$} $port {}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $port [expr {$entered - $start}] [expr {$arrival - $entered}] $endpoint]
    }
    incr count
}
close $file

# sum up by port group, worst first
puts "input paths: $count budgeted inputs, worst setup slack by group"
foreach group [lsort -real -index 1 [lmap key [dict keys $worst] { list $key [lindex [dict get $worst $key] 0] }]] {
    lassign [dict get $worst [lindex $group 0]] slack port entry behind endpoint
    puts [format "  %-14s %7.3f ns  %-16s through first cell %.3f, behind it %.3f ns, to %s" [lindex $group 0] $slack $port \
        $entry $behind $endpoint]
}
if {![dict size $worst]} { puts "input paths: FAIL, no input timed"; exit 1 }

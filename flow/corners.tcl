# Libraries at the slow and fast corners

source flow/views.tcl

define_corners slow fast

# Take the SRAM views from the kit, as at the slow corner alone (libraries.tcl).
set corner_libraries {}
foreach {corner stdcell sram_corner} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    dict lappend corner_libraries $corner $platform/lib/$stdcell.lib
    foreach macro $srams { dict lappend corner_libraries $corner $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib }
    read_liberty -corner $corner [dict get $corner_libraries $corner]
}

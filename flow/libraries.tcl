# Libraries at the slow corner

source flow/views.tcl

# take the Liberty from the same place as the LEF
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
    set view $platform/lib/${sram}_slow_1p08V_125C.lib
    read_liberty [expr {[file exists $view] ? $view : "$kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"}]
}

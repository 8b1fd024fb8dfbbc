# Libraries at the slow corner

source flow/views.tcl

# Take the SRAM Liberty from the kit, because the platform's copy of the single-port view gives A_DOUT a
# limit of 6.4e-14 pF, which no wire meets.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }

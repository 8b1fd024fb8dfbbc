run,rtl,cells,registers,synth_area_um2,scan_flops,cell_area_scan_um2,die_um,die_mm2,utilization_pct,placed_wns_ns,placed_tns_ns,repaired_wns_ns,repaired_tns_ns,ideal_hold_ns
first_synthesis,fab4fcd + uncommitted units,156619,22748,5046461.2,22742,2736162,3230.88 x 2309.58,7.462,62.1,-0.59,-8.17,,,-0.50
placed_repaired,369663f + uncommitted units,156962,22805,5050360.6,22799,2740887,3232.80 x 2309.58,7.466,62.2,-1.08,-20.00,0.00,0.00,-0.33
grid_37um,abaf4a2 + uncommitted units,155565,22516,5027265.0,22510,2713584,3222.72 x 2302.02,7.419,62.2,-0.43,-4.06,0.00,0.00,-0.31
routed_first,0e52adb,141273,15822,4615875.3,,,3037.92 x 2173.50,6.603,62.1,,,0.059,0.00,0.065

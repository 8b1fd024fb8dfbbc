run,rtl,cells,registers,synth_area_um2,scan_flops,cell_area_scan_um2,die_um,die_mm2,utilization_pct,placed_wns_ns,placed_tns_ns,repaired_wns_ns,repaired_tns_ns,ideal_hold_ns,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,router_violations,cell_area_um2,clk_insertion_ns,clk_skew_ns,drc_markers
first_synthesis,fab4fcd + uncommitted units,156619,22748,5046461.2,22742,2736162,3230.88 x 2309.58,7.462,62.1,-0.59,-8.17,,,-0.50,place,,,,,,,,,
placed_repaired,369663f + uncommitted units,156962,22805,5050360.6,22799,2740887,3232.80 x 2309.58,7.466,62.2,-1.08,-20.00,0.00,0.00,-0.33,place,,,,,,,,,
grid_37um,abaf4a2 + uncommitted units,155565,22516,5027265.0,22510,2713584,3222.72 x 2302.02,7.419,62.2,-0.43,-4.06,0.00,0.00,-0.31,place,,,,,,,,,
groute_adjust_65_50,6fc403e + uncommitted units,154579,22516,5014756.8,22510,2701074,3218.40 x 2302.02,7.409,62.1,,,,,,groute,0.142,0.00,0.097,851,,,,,
groute_channel_caps,6fc403e + uncommitted units,154579,22516,5014756.8,22510,2701074,3218.40 x 2302.02,7.409,62.1,,,,,,groute,-2.416,-110.46,0.003,11139,,,,,
groute_density_065,6fc403e + uncommitted units,154579,22516,5014756.8,22510,2701074,3218.40 x 2302.02,7.409,62.1,,,,,,groute,0.278,0.00,0.100,1564,,,,,
route_adjust_30_30,6fc403e + uncommitted units,154579,22516,5014756.8,22510,2701074,3218.40 x 2302.02,7.409,62.1,,,,,,route,0.278,0.00,0.054,16,0,,2.356,0.475,
routed_first,0e52adb,141273,15822,4615875.3,,,3037.92 x 2173.50,6.603,62.1,,,0.059,0.00,0.065,route,0.059,0.00,0.065,246,0,2445191,2.505,0.609,
signoff_timing_first,0e52adb,141273,15822,4615875.3,15816,2204911,3037.92 x 2173.50,6.603,62.1,,,,,,signoff,-0.080,-0.09,0.005,,,,,,
route_sram_leaves_margins,0e52adb,141273,15822,4615875.3,15816,2204911,3037.92 x 2173.50,6.603,62.1,,,,,,route,0.168,0.00,0.052,178,0,2443687,2.230,0.289,
signoff_timing_second,0e52adb,141273,15822,4615875.3,15816,2204911,3037.92 x 2173.50,6.603,62.1,,,,,,signoff,0.079,0.00,0.023,,,,,,
signoff_full1,941e9ba (layout from ebc6897),141500,15822,4620794.8,15816,2209819,3039.84 x 2173.50,6.607,62.2,,,,,,signoff,0.090,0.00,0.027,125,0,2461500,2.365,0.329,0
make_signoff,941e9ba (clean clone of 32b3304),141500,15822,4620794.8,15816,2209819,3039.84 x 2173.50,6.607,62.2,,,,,,signoff,0.090,0.00,0.027,125,0,2461500,2.365,0.329,0
metal_fill,941e9ba (layout from ebc6897),141500,15822,4620794.8,15816,2209819,3039.84 x 2173.50,6.607,62.2,,,,,,fill,,,,,,,,,0 of 7 parts (run cut off)
pilot_schedule_synthesis,a9f54c9,137421,15495,4568663.9,,,,,,,,,,,synth,,,,,,,,,
handoff_views,941e9ba (layout from ebc6897),141500,15822,4620794.8,15816,2209819,3039.84 x 2173.50,6.607,62.2,,,,,,handoff,0.032,0.00,0.031,,,2461500,2.420,0.353,
handoff_clean,941e9ba (clean clone of a7b44ef),141500,15822,4620794.8,15816,2209819,3039.84 x 2173.50,6.607,62.2,,,,,,handoff,0.032,0.00,0.031,,,2461500,2.420,0.353,
signoff_final_offgrid,b4603df (clean clone of dcd9a17),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,signoff,,,,,0,,2.337,0.266,1534490 (fill off grid; run stopped)
density_final,b4603df (GDS of signoff_final_offgrid),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,density,,,,,,,,,0 (TM2.c left to the chip)
signoff_final,b4603df (clean clone of 1f93000),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,signoff,0.158,0.00,0.041,,0,2399865,2.337,0.266,0
release_1_0,b4603df (clone of 1f93000),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,release,0.158,0.00,0.041,,0,2399865,,,0
synth_units,b4603df with the LLR read assertion (7b62536) grouped by module,137579,15485,4569031.9,,,,,,,,,,,synth,,,,,,,,,
handoff_shift,b4603df (layout of signoff_final),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,handoff,0.031,0.00,0.022,,,2399865,2.385,0.275,
dropin,b4603df (0af687a: outline and pins of release 1.0),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,final,0.161,0.00,0.066,519,0,,2.337,0.266,
dropin_trial_941e9ba,941e9ba netlist (0af687a: outline and pins of release 1.0),141500,15822,4620794.8,15816,2209819,3016.80 x 2154.60,6.500,64.2,,,,,,floorplan,,,,,,,,,
fill_timing,b4603df (final layout of signoff_final; sign-off's extraction with the fill grounded),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,fill_timing,0.040,0.00,0.048,,,,,,
decap_spares,b4603df (layout of cf64374),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,route,0.072,0.00,0.085,184,0,2451911,2.421,0.287,0 (Metal1 rules only)
decap_spares_signoff,b4603df (layout of cf64374),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,signoff,0.054,0.00,0.059,,0,2451911,,,
handoff_outputs,b4603df (layout of signoff_final),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,handoff,0.031,0.00,0.022,,,2399865,2.385,0.275,
power_trace,b4603df and 941e9ba (routed layouts of signoff_final and full1),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,power,,,,,,,,,
clock_trim_e,b4603df (placement of signoff_final; buf_16 dont_use below the trunk),136970,15485,4564604.8,15479,2148694,3016.80 x 2154.60,6.500,62.4,,,,,,cts,0.163,0.00,0.134,,,,2.598,0.429,
trial_e_int1,buffered delay line (520cdcf) with the clock trim of trial E,138928,15493,4585949.4,,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.238,0.00,0.066,,0,,2.865,0.655,
trial_g_int3,buffered delay line with spares and decap (827c2c7) and leaf trim,138928,15493,4585949.4,,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.124,0.00,0.052,,0,,2.514,0.436,
trial_g_int6,release 1.1 candidate (12a8d38): leaf trim and repair margins,138928,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.161,0.00,0.054,657,0,,2.374,0.254,
fill_eco,520cdcf (ECO of the release 1.1 candidate's final layout; sign-off's extraction with the fill grounded),138928,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,,,,,,,eco_fill,0.051,0.00,0.107,,0,2440334,,,
signoff_1_1,520cdcf (clean clone of 12a8d38; empty build folder),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.121,0.00,0.027,657,0,2430178,2.374,0.254,0
idle_trim,520cdcf (placement of ee92ddb with the branch trim of 4c4ee3c; tree stage through the final views),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.154,0.00,0.099,,0,,2.375,0.270,
signoff_1_1b,520cdcf (clean clone of 4c4ee3c; empty build folder; release 1.1),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.110,0.00,0.093,,0,2438151,2.375,0.270,0
release_1_1,520cdcf (make release on the build of signoff_1_1b),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,release,0.110,0.00,0.093,,0,2438151,2.375,0.270,0
handoff_wrapper,520cdcf (final views of signoff_1_1b; routed netlist with SPEF and the four models in one wrapper),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,handoff,,,,,,,,,
hclk_tree,520cdcf (placement of release 1.1's build with the hclk tree of d2c1e76; tree stage through the final views),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.156,0.00,0.100,1556,0,,2.392,0.284,
port_buffers,520cdcf (synthesis and floorplan of release 1.1; c8c13b7 from placement through the final views; sign-off slack only),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,0.072,0.00,0.220,0.00,-0.531,signoff,0.003,0.00,0.079,736,0,2448290,2.581,0.503,
extraction_calibration,520cdcf (final layout of signoff_1_1b; the layout tool's calibrated extraction in its own timer; no layout built),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,extraction,0.113,0.00,0.075,,,,,,
rc_trial,520cdcf (synthesis of release 1.1; layout flow of flow/rc.tcl with setup margins 0.25 / 0.05 ns; signoff --only slack),,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,,,,,,,signoff_slack,0.114,0.00,0.099,,,2444496,,,
metal_fill_1_2,520cdcf (release 1.1's routed layout; fill and keep-out of bc86114),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.029,0.00,0.051,,0,,2.364,0.290,
mutant7_proof,520cdcf (irc_tone_in and irc_pass_queue under the harness of de55f33; the training kind assertion undecided),,,,,,,,,,,,,,formal,,,,,,,,,
ports_rc_route,520cdcf (port buffers of c8c13b7 with the calibrated RC of cdd4ddc and the hclk tree of d2c1e76; floorplan to detailed route),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.241,0.00,0.091,,0,,2.864,0.476,
gate_split_route,520cdcf (ports_rc_route with the clock gate split of 2d73f99 over 800 um; floorplan to detailed route),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.090,0.00,0.088,,0,,2.703,0.587,
hclk_root_route,520cdcf (gate_split_route with the hclk root at the pin; floorplan to the final views; the layout of signoff_1_2),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.128,0.00,0.060,,0,2464227,2.716,0.597,
targeted_split_route,520cdcf (hclk_root_route with the split of port registers' gates only and a 0.1 ns setup margin before routing; not kept),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,route,0.125,0.00,0.073,,0,2444209,2.808,0.538,
rc_compare_1_2,520cdcf (make rc-compare on the final layout of hclk_root_route with sign-off's SPEFs of it),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.125,0.00,0.073,,,,,,
signoff_1_2,520cdcf (clean clone of 20b162f with the locked testbench beside it; empty build folder; project checks on 4d084cd over the same build; release 1.2),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.135,0.00,0.090,,0,2464227,2.598,0.554,0
release_1_2,520cdcf (make release on the build of signoff_1_2; checkout of 2faeed5),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,release,0.135,0.00,0.090,,0,2464227,2.598,0.554,0
trim_split_route,520cdcf (hclk_root_route with the leaf trim and the probe's split over 0.65 ns in parts of 1100 um; floorplan to the final views and the power check; not kept),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,final,,,,,,,,,
hclk_fix_route,520cdcf (trim_split_route with the hclk snapshot gate on the hclk root; floorplan to the final views and the power check; not kept),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,final,,,,,,,,,
branch_bound_route,520cdcf (hclk_fix_route with the snapshot gate on a root of its own and a branch bound of 0.05 ns; floorplan to the final views and the power check; not kept),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,final,,,,,,,,,
signoff_1_2b,520cdcf (clean clone of c39bec3 with the locked testbench beside it; empty build folder; release 1.2 second build),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.192,0.00,0.090,,0,2434341,2.390,0.231,0
release_1_2b,520cdcf (make release on the build of signoff_1_2b; checkout of 064e503),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,release,0.192,0.00,0.090,,0,2434341,2.390,0.231,0
rc_compare_1_2b,520cdcf (make rc-compare on the final layout of make finish on a clean clone of 618cbe8 with sign-off's SPEFs of it),138918,15493,4585949.4,15487,,3016.80 x 2154.60,6.500,63.0,,,,,,signoff,0.192,0.00,0.090,,,,,,
synth_c8,d2d1ff6 (make synth-c8; jabbah_irc_c8 with 512-word SRAMs),133941,14149,3345749.0,,,,,,,,,,,synth,,,,,,,,,
c8_first,f524cf2 (jabbah_irc_c8; flow of 28e9b6b: covariance channels 120 um),133941,14149,3345749.0,14143,2046253,2693.76 x 1924.02,5.183,62.3,0.32,0.00,0.69,0.00,-0.63,groute,-1.705,-2.43,-0.228,754,,,2.314,0.393,
c8_channel_160,f524cf2 (jabbah_irc_c8; flow of 91746f8: covariance channels 160 um),133941,14149,3345749.0,14143,2046253,2693.76 x 1924.02,5.183,62.2,0.05,0.00,0.76,0.00,-0.63,groute,0.225,0.00,-0.072,10,,,2.358,0.487,
c8_tone_pins,f524cf2 (jabbah_irc_c8; flow of 1f8a993: tone pins in the middle 160 um of the corridor),133941,14149,3345749.0,14143,2046253,2693.76 x 1924.02,5.183,62.2,0.06,0.00,0.82,0.00,-0.32,groute,0.577,0.00,-0.005,6,,,2.306,0.350,
c8_strip_40,f524cf2 (jabbah_irc_c8; flow of 1f8a993 with the west SRAMs 40 um off the core's edge; not kept),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,0.19,0.00,0.68,0.00,-0.55,groute,0.588,0.00,0.100,86,,,2.372,0.317,
c8_strip_20,f524cf2 (jabbah_irc_c8; flow of eb63d5e: west SRAMs 20 um off the core's edge),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.1,0.25,0.00,0.70,0.00,-0.55,groute,0.488,0.00,0.100,10,,,2.358,0.327,
c8_channel_200,f524cf2 (jabbah_irc_c8; flow of 56cca28: covariance channels 200 um),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,-0.07,-0.20,0.82,0.00,-0.30,groute,0.647,0.00,0.100,0,,2289194,2.482,0.426,
c8_route,f524cf2 (jabbah_irc_c8; flow of fed3d24; make DESIGN=jabbah_irc_c8 route on the layout of c8_channel_200),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,-0.07,-0.20,0.82,0.00,-0.30,route,0.751,0.00,0.067,0,0,2289564,2.482,0.426,0
c8_checks,f524cf2 (jabbah_irc_c8; project checks and hand-off views on the final layout that make DESIGN=jabbah_irc_c8 finish built from the route of c8_route),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,,,,,,final,0.751,0.00,0.067,,0,,2.521,0.421,
jabbah_irc_logic,520cdcf at sixteen channels (this checkout's RTL of f524cf2 against release 1.2's netlist and layout from make release-1-2; signoff --only equiv rtl structure crossings size),138918,15493,,,,3016.80 x 2154.60,6.500,,,,,,,signoff,,,,,,,,,
signoff_c8_1,d2d1ff6 (jabbah_irc_c8; signoff run --record on the final layout of make DESIGN=jabbah_irc_c8 finish at 73ef0e8; failed structure on an allowance that matched nothing),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,,,,,,signoff,0.764,0.00,0.071,,0,2315403,2.521,0.421,0
c8_fill_trial,d2d1ff6 (jabbah_irc_c8; final unfilled GDS of signoff_c8_1 filled by flow/fill.py with a last keep-out band of 0.42 um; density check only; not kept),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,,,,,,final,,,,,,,,,
signoff_c8,d2d1ff6 (jabbah_irc_c8; signoff run on the final layout of signoff_c8_1 with the structure allowance removed; SIGNOFF PASS 30 passed),133941,14149,3345749.0,14143,2046253,2701.44 x 1931.58,5.218,62.2,,,,,,signoff,0.764,0.00,0.071,,0,2315403,2.521,0.421,0
mends_layout,979800c (jabbah_irc with the six fault mends; flow of ab3440f; make finish at 8 threads),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,0.207,0.00,0.208,0.00,-0.586,route,0.132,0.00,0.074,1097,0,,2.485,0.391,
mends_layout_c8,979800c (jabbah_irc_c8 with the six fault mends; flow of ab3440f; make DESIGN=jabbah_irc_c8 finish at 8 threads),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,-0.000,-0.00,0.658,0.00,-0.341,route,0.586,0.00,0.075,2,0,,2.469,0.428,
mends_checks,979800c (jabbah_irc; make THREADS=4 signoff-checks on the final layout of mends_layout; own checks stopped on density; the rest run on their own),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,final,0.123,0.00,0.096,,,,2.485,0.391,
mends_checks_c8,979800c (jabbah_irc_c8; make DESIGN=jabbah_irc_c8 THREADS=4 signoff-checks on the final layout of mends_layout_c8),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,final,0.591,0.00,0.085,,,,2.469,0.428,
signoff_mends_c8_1,979800c (jabbah_irc_c8; signoff run --record on the final layout of mends_layout_c8; failed sdc on hresetn's input delay and was stopped before drc and lvs ended; slack read from its reports),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,signoff,0.597,0.00,0.078,,,,,,
signoff_mends,979800c (jabbah_irc; make -j2 release-1-0 finish then make signoff-run SIGNOFF_ARGS=--record at 8 threads on a second build of mends_layout from commit 26f31c9 in an empty build folder; same picture and spare-cell list),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,signoff,0.137,0.00,0.080,,0,2436175,,,0
signoff_mends_c8,979800c (jabbah_irc_c8; make DESIGN=jabbah_irc_c8 finish then make DESIGN=jabbah_irc_c8 signoff-run SIGNOFF_ARGS=--record at 8 threads on a second build of mends_layout_c8 from commit 26f31c9 in an empty build folder; same picture and spare-cell list),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,signoff,0.597,0.00,0.078,,0,2310782,,,0
mends_checks_2,979800c (jabbah_irc; make THREADS=4 signoff-checks on the second build of signoff_mends; exit 0 with the listed misses),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,final,0.123,0.00,0.096,,,,2.485,0.391,
mends_checks_c8_2,979800c (jabbah_irc_c8; make DESIGN=jabbah_irc_c8 THREADS=4 signoff-checks and make test-bench-c8-bad on the second build of signoff_mends_c8; exit 0 with the listed miss),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,final,0.591,0.00,0.085,,,,2.469,0.428,
clock_tree_mends,979800c (jabbah_irc and jabbah_irc_c8; clock tree stage trials on the placed layouts of mends_layout and mends_layout_c8 and on release 1.2 rebuilt from c39bec3; wire estimates from placement; see run record Clock tree with the fault mends),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,cts,,,,,,,,,
metal_fill_mends,979800c (jabbah_irc and jabbah_irc_c8; fill of 741ab4c drawn into the unfilled final GDS of mends_layout and mends_layout_c8; density check and probe only),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,fill,,,,,,,,,
mends_relayout,979800c (jabbah_irc; clock tree and fill of 741ab4c; make finish at 8 threads),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,0.207,0.00,0.208,0.00,-0.586,route,0.224,0.00,0.075,1080,0,,2.452,0.484,
mends_relayout_c8,979800c (jabbah_irc_c8; clock tree and fill of 741ab4c; make DESIGN=jabbah_irc_c8 finish at 8 threads),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,-0.000,-0.00,0.658,0.00,-0.341,route,0.576,0.00,0.085,34,0,,2.488,0.454,
signoff_relayout_c8,979800c (jabbah_irc_c8; make DESIGN=jabbah_irc_c8 signoff-run SIGNOFF_ARGS=--record at 8 threads on the final layout of mends_relayout_c8),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,signoff,0.579,0.00,0.092,,0,2295341,,,0
signoff_relayout,979800c (jabbah_irc; make signoff-run SIGNOFF_ARGS=--record at 8 threads on the final layout of mends_relayout),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,signoff,0.233,0.00,0.080,,0,2432782,,,0
relayout_checks,979800c (jabbah_irc; make THREADS=4 signoff-checks on the final layout of mends_relayout; exit 0 with power_1_1 listed),139716,15533,4594067.6,15527,,3016.80 x 2154.60,6.500,,,,,,,final,0.222,0.00,0.089,,,,2.452,0.484,
relayout_checks_c8,979800c (jabbah_irc_c8; make DESIGN=jabbah_irc_c8 THREADS=4 signoff-checks and make test-bench-c8-bad on the final layout of mends_relayout_c8; exit 0 with nothing listed),133927,14181,3345431.5,14175,,2701.44 x 1931.58,5.218,,,,,,,final,0.580,0.00,0.093,,,,2.488,0.454,

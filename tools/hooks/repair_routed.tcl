# Routed timing repair (laypnr)

# Repair hold and setup on extracted wires: repair_routed_timing routes and extracts again after each round and undoes
# rounds that lose. The hold into the SRAMs moved by about 0.13 ns between global and detailed routes. Its own
# extractions take the slow-corner rules of flow/rc.tcl at every scene, so hold at the fast corner reads up to
# 0.13 ns better than sign-off's at two SRAM data inputs, which the ECO's hold repair sees.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -design_args "-slew_margin $slew_margin -cap_margin $cap_margin" \
    -extract_args "-ext_model_file $repair_rules"

# count the router's markers again after the repair
detailed_route -check_only -output_drc $results/route/drc.rpt

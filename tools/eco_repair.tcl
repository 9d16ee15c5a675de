# Routed timing repair

# Repair on extracted wires and route the changed nets again
# The router's own command runs rounds of repair, routing and extraction, and undoes a round that loses.
repair_routed_timing -rounds $eco_rounds -setup_margin $setup_margin_eco -hold_margin $hold_margin_eco \
  -extract_args [list -ext_model_file $extraction_rules] \
  -route_args [list -output_drc $build_dir/eco_drc.rpt]

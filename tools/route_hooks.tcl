# Routed repair and route finish

# Repair slew, load, setup and hold on the extracted wires, and route again what changed
proc repair_on_routed_wires {setup_margin hold_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Mend the router's markers and return the count left
proc mend_routes {} {
  return [finish_route]
}

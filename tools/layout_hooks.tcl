# Place-and-route hooks

# Keep nets to a range of routing layers
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair hold with buffers, moving no other cell
proc repair_hold_with_buffers {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
}

# Repair setup and hold on routed and extracted wires
# Each round routes its changes again and is undone if it loses.
proc repair_on_routed_wires {setup_margin hold_margin extraction_rules drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $extraction_rules" \
    -route_args "-output_drc $drc_report"
}

# Hold nets to a greatest length, so that they route first and give way last
proc keep_net_length {length nets} {
  set_net_routing -max_length $length $nets
}

# Price a percent of the period in percent of area for the repairs, which
# otherwise stop where a step gains less than its default price
proc price_of_speed {area_per_period} {
  set_opt_config -area_per_period $area_per_period
}

# Effort of the repairs: normal, high or top
proc repair_effort {level} {
  set_effort $level
}

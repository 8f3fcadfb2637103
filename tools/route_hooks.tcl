# the tree builder trades skew for slack unless a bound is given
set cts_options {-max_skew 0.1}

# no buffering against crosstalk, which no limit of the design asks for
set_signoff_parts -noise_cures 0

# late capacitance raised by the share, early lowered by half of it, straight into the timer
proc extract_at_corner_share {rules share} {
  extract_parasitics -ext_model_file $rules -for_timing -roughly $share
}

# on routed wires a few cells change at a time, and slack is worth far more than their area
proc prepare_routed_repair {} {
  set_opt_config -area_per_period 10
}

# the top's repairs buy slack with area, since its rows are a fifth full, and keep the port buffers
proc price_top_repairs {} {
  set_opt_config -area_per_period 30
  set_opt_config -keep_port_buffers 1
}

# on routed wires the repairs leave every cell where it stands, since a moved cell drags a routed
# wire that the next detailed route may lengthen
set routed_repair_options {-skip_cell_moves}

# the last repair on routed wires works harder for each path, since few paths are left
proc prepare_eco_repair {} {
  set_opt_config -area_per_period 10
  set_effort high
}

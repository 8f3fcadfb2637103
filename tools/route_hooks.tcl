# the tree builder trades skew for slack unless a bound is given
set cts_options {-max_skew 0.1}

# no buffering against crosstalk, which no limit of the design asks for
set_signoff_parts -noise_cures 0

proc repair_after_route {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
  detailed_route -check_only -output_drc $drc_report
}

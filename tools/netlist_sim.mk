# gate-level runs of the final netlists, on four threads
# $(call netlist_simulate,TOP,FILE_LIST,PLUSARGS)
netlist_simulate = $(SIM) --threads 4 -nospecify --top $(1) -f $(2) $(3)

# with sign-off's delays: each SCOPE=SDF is annotated at its maximum value, the partitions are
# timed through their own netlists rather than at their pins, and timing checks only report
# $(call netlist_simulate_sdf,TOP,FILE_LIST,PLUSARGS,SCOPE=SDF ...,CHECK_REPORT)
netlist_simulate_sdf = $(SIM) --threads 4 --top $(1) -f $(2) -sdf_macro none \
  $(foreach annotation,$(4),-sdf max:$(annotation)) -tchk_report $(5) $(3)

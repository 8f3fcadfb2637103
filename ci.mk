# continuous integration: every step runs, side by side where its inputs allow, and the last line counts them
CI_DIR = $(BUILD)/ci
comma := ,
CI_LOG = $(CI_DIR)/steps.log

# the scheduler starts ready steps in this order, the longest first
ci_steps = top_function lock partition_function reset_x_check unit_benches partition_synthesis top_synthesis \
  floorplan_check_rejects_bad_input partition_placement partition_early partition_floorplan_targets partition_equivalence \
  partition_route partition_finish partition_scan_shift top_placement top_early top_floorplan_targets top_global_route \
  top_route route_check top_equivalence

# The top's function run gets twelve jobs, because with eight its mutant proofs wait behind its bench builds and it
# becomes the longest step. Steps run at most eight at a time on the 15 cores.
CI_STEP_JOBS = 8
CI_TOP_FUNCTION_JOBS = 12
CI_PARTITION_FUNCTION_JOBS = 6

# step commands
ci_function_groups = lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage
ci_command_lock = signoff lock
ci_command_top_function = signoff run signoff/brolga_kf.toml -j $(CI_TOP_FUNCTION_JOBS) --only $(ci_function_groups) \
  --out $(CI_DIR)/signoff_brolga_kf_function
ci_command_partition_function = signoff run signoff/kf_partition.toml -j $(CI_PARTITION_FUNCTION_JOBS) --only $(ci_function_groups) \
  --out $(CI_DIR)/signoff_kf_partition_function
ci_command_reset_x_check = $(MAKE) xcheck && $(MAKE) test-xcheck
ci_command_unit_benches = $(MAKE) -C tests/part all BUILD=$(abspath $(CI_DIR))/unit/part \
  && $(MAKE) -C tests/top all BUILD=$(abspath $(CI_DIR))/unit/top \
  && LANE_BUILD=$(CI_DIR)/unit/lane tests/lane/run.sh > $(CI_DIR)/unit/lane.log \
  && ! LANE_BUILD=$(CI_DIR)/unit/lane tests/lane/run.sh +no_wait > $(CI_DIR)/unit/lane_no_wait.log
ci_command_partition_synthesis = $(MAKE) synth LEVEL=kf_partition
ci_command_top_synthesis = $(MAKE) synth LEVEL=brolga_kf
ci_command_floorplan_check_rejects_bad_input = $(MAKE) test-check-floorplan
ci_command_partition_placement = $(MAKE) place LEVEL=kf_partition
ci_command_partition_early = signoff run signoff/kf_partition.toml --early $(BUILD)/kf_partition/placed.def \
  --out $(CI_DIR)/signoff_kf_partition_early
ci_command_partition_floorplan_targets = python3 scripts/check_floorplan.py --level kf_partition
ci_command_partition_equivalence = $(MAKE) equivalence-kf_partition && $(MAKE) test-equivalence-kf_partition
ci_command_partition_route = $(MAKE) route
ci_command_partition_finish = $(MAKE) finish && $(MAKE) partition-views && $(MAKE) check-physical && $(MAKE) test-check-physical
ci_command_partition_scan_shift = $(MAKE) -f tests/scan/scan.mk scan-shift-final-kf_partition scan-shift-final-fault BUILD=$(BUILD) \
  SCAN_BUILD=$(CI_DIR)/scan
ci_command_top_placement = $(MAKE) place LEVEL=brolga_kf
ci_command_top_early = signoff run signoff/brolga_kf.toml --early $(BUILD)/brolga_kf/placed.def \
  --out $(CI_DIR)/signoff_brolga_kf_early
ci_command_top_floorplan_targets = python3 scripts/check_floorplan.py --level brolga_kf
ci_command_top_global_route = $(MAKE) global-route-brolga_kf
ci_command_top_route = $(MAKE) route-brolga_kf eco-brolga_kf
ci_command_route_check = $(MAKE) check-route && $(MAKE) test-check-route
ci_command_top_equivalence = $(MAKE) equivalence-brolga_kf && $(MAKE) test-equivalence-brolga_kf

# order between steps
ci-partition_placement: ci-partition_synthesis
ci-partition_early ci-partition_floorplan_targets ci-partition_equivalence: ci-partition_placement

# Equivalence takes the newest of a level's layout databases, so the partition's check must end before its clock tree
# is written, and the top's must start after its eco stage.
ci-partition_route: ci-partition_placement ci-partition_equivalence
ci-partition_finish: ci-partition_route
ci-partition_scan_shift: ci-partition_finish
ci-top_placement: ci-top_synthesis ci-partition_finish
ci-top_early ci-top_floorplan_targets ci-top_global_route: ci-top_placement
ci-top_route: ci-top_global_route
ci-route_check: ci-partition_route ci-top_route
ci-top_equivalence: ci-top_route

# Each step's make calls run alone, without the step scheduler's job slots, so every tool keeps its own thread count.
# A step's line, and the tail of its log where it failed, go into steps.log under a lock to keep lines whole.
ci_make_flags = --no-print-directory$(if $(strip $(MAKEOVERRIDES)), -- $(MAKEOVERRIDES))
ci_step = start=$$(date +%s); \
  if ( export MAKEFLAGS='$(ci_make_flags)'; $(2) ) > $(CI_DIR)/$(1).log 2>&1; then status=passed; else status=FAILED; fi; \
  seconds=$$(( $$(date +%s) - start )); \
  { echo "$(1) $$status $$seconds s"; test $$status = passed || tail -25 $(CI_DIR)/$(1).log; } | flock $(CI_LOG) tee -a $(CI_LOG)

.PHONY: ci ci-steps test-ci-summary $(addprefix ci-,$(ci_steps))

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory test-ci-summary
	-$(MAKE) --no-print-directory -k -j $(CI_STEP_JOBS) ci-steps
	@python3 scripts/ci_summary.py $(CI_LOG) --steps $(subst $(eval) ,$(comma),$(strip $(ci_steps)))

ci-steps: $(addprefix ci-,$(ci_steps))

$(addprefix ci-,$(ci_steps)): ci-%:
	@$(call ci_step,$*,$(ci_command_$*))

# the summary must fail on a log with a step missing, one failed and one twice
test-ci-summary:
	mkdir -p $(CI_DIR)/summary_test
	printf '%s\n' 'alpha passed 3 s' 'beta FAILED 5 s' 'some tool output' 'alpha passed 1 s' > $(CI_DIR)/summary_test/steps.log
	python3 scripts/ci_summary.py $(CI_DIR)/summary_test/steps.log /dev/null --steps alpha,beta,gamma \
	  > $(CI_DIR)/summary_test/summary.log 2>&1; test $$? -eq 1
	grep -qx 'failed: beta' $(CI_DIR)/summary_test/summary.log
	grep -qx 'not run: gamma' $(CI_DIR)/summary_test/summary.log
	grep -qx 'ran twice: alpha' $(CI_DIR)/summary_test/summary.log

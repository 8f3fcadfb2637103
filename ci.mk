# continuous integration, one step after another; every step runs and the last line counts them
CI_DIR = $(BUILD)/ci
comma := ,
CI_LOG = $(CI_DIR)/steps.log

ci_step = { printf '%s ' '$(1)'; if { $(2); } > $(CI_DIR)/$(1).log 2>&1; then echo passed; else echo FAILED; tail -25 $(CI_DIR)/$(1).log; fi; } | tee -a $(CI_LOG)

.PHONY: ci ci-steps

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory ci-steps
	@python3 scripts/ci_summary.py $(CI_LOG)

ci-steps:
	@$(call ci_step,lock,signoff lock)
	@$(call ci_step,partition_function,signoff run signoff/kf_partition.toml -j 8 --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_DIR)/signoff_kf_partition_function)
	@$(call ci_step,top_function,signoff run signoff/brolga_kf.toml -j 8 --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage --out $(CI_DIR)/signoff_brolga_kf_function)
	@$(call ci_step,reset_x_check,$(MAKE) xcheck && $(MAKE) test-xcheck)
	@$(call ci_step,unit_benches,$(MAKE) -C tests/part all BUILD=$(abspath $(CI_DIR))/unit/part && $(MAKE) -C tests/top all BUILD=$(abspath $(CI_DIR))/unit/top)
	@$(call ci_step,partition_synthesis,$(MAKE) synth LEVEL=kf_partition)
	@$(call ci_step,partition_placement,$(MAKE) place LEVEL=kf_partition)
	@$(call ci_step,partition_early,signoff run signoff/kf_partition.toml --early $(BUILD)/kf_partition/placed.def --out $(CI_DIR)/signoff_kf_partition_early)
	@$(call ci_step,floorplan_check_rejects_bad_input,$(MAKE) test-check-floorplan)
	@$(call ci_step,partition_floorplan_targets,python3 scripts/check_floorplan.py --level kf_partition)
	@$(call ci_step,partition_equivalence,$(MAKE) equivalence-kf_partition && $(MAKE) test-equivalence-kf_partition)
	@$(call ci_step,partition_route,$(MAKE) route)
	@$(call ci_step,partition_finish,$(MAKE) finish && $(MAKE) partition-views && $(MAKE) check-physical && $(MAKE) test-check-physical)
	@$(call ci_step,partition_scan_shift,$(MAKE) -f tests/scan/scan.mk scan-shift-final-kf_partition scan-shift-final-fault BUILD=$(BUILD) SCAN_BUILD=$(CI_DIR)/scan)
	@$(call ci_step,top_synthesis,$(MAKE) synth LEVEL=brolga_kf)
	@$(call ci_step,top_placement,$(MAKE) place LEVEL=brolga_kf)
	@$(call ci_step,top_early,signoff run signoff/brolga_kf.toml --early $(BUILD)/brolga_kf/placed.def --out $(CI_DIR)/signoff_brolga_kf_early)
	@$(call ci_step,top_floorplan_targets,python3 scripts/check_floorplan.py --level brolga_kf)
	@$(call ci_step,top_global_route,$(MAKE) global-route-brolga_kf)
	@$(call ci_step,top_route,$(MAKE) route-brolga_kf eco-brolga_kf)
	@$(call ci_step,route_check,$(MAKE) check-route && $(MAKE) test-check-route)
	@$(call ci_step,top_equivalence,$(MAKE) equivalence-brolga_kf && $(MAKE) test-equivalence-brolga_kf)

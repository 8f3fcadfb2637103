# full sign-off of every level, the checks across both levels, and the hand-off views
XLEVEL_DIR = $(BUILD)/xlevel
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_DIR ?= $(BUILD)/handoff
SIGNOFF_JOBS ?= 6
FLAT_MODES = func scan_shift mbist
FLAT_CORNERS = slow fast

# the top's own stages after placement, as its flow names them, up to the finished top and the taps stage on it
TOP_FINISH_TARGETS = route-brolga_kf eco-brolga_kf finish-brolga_kf gds-brolga_kf top-views signoff-eco-brolga_kf
TOP_BUILD_TARGETS ?= $(TOP_FINISH_TARGETS) taps-brolga_kf

# each level's netlist and extracted parasitics as sign-off writes them
signoff_part = $(SIGNOFF_DIR)/kf_partition
signoff_top = $(SIGNOFF_DIR)/brolga_kf
corner_slow = slow_1p08V_125C
corner_typ = typ_1p20V_25C
corner_fast = fast_1p32V_m40C

PART_NETLIST ?= $(signoff_part)/layout/final.v
PART_SPEF_slow ?= $(signoff_part)/parasitics/$(corner_slow).spef
PART_SPEF_fast ?= $(signoff_part)/parasitics/$(corner_fast).spef

# TOP_PARASITICS=estimated takes the top's netlist and wires from its clock tree database until the top is routed
TOP_PARASITICS ?= extracted
TOP_ESTIMATE_DB ?= $(XLEVEL_DIR)/top_cts/6_cts.odb
top_estimate = $(XLEVEL_DIR)/top_estimate
ifeq ($(TOP_PARASITICS),estimated)
TOP_NETLIST ?= $(top_estimate)/brolga_kf.v
TOP_SPEF_slow ?= $(top_estimate)/brolga_kf_slow.spef
TOP_SPEF_fast ?= $(top_estimate)/brolga_kf_fast.spef
xlevel_estimated = --estimated
else
TOP_NETLIST ?= $(signoff_top)/layout/final.v
TOP_SPEF_slow ?= $(signoff_top)/parasitics/$(corner_slow).spef
TOP_SPEF_fast ?= $(signoff_top)/parasitics/$(corner_fast).spef
xlevel_estimated =
endif

# the clock tree stage in a folder of its own, whose make call has the stage's own rule
ifeq ($(ROUTE_DIR),)
$(XLEVEL_DIR)/top_cts/6_cts.odb: $(call pnr_dir,brolga_kf)/5_place.odb
	$(MAKE) --no-print-directory cts-brolga_kf ROUTE_DIR=$(XLEVEL_DIR)/top_cts
endif

$(top_estimate)/brolga_kf.v $(top_estimate)/brolga_kf_slow.spef $(top_estimate)/brolga_kf_fast.spef &: $(TOP_ESTIMATE_DB) scripts/top_estimate.tcl
	mkdir -p $(top_estimate)
	FLOW_DIR=flow PNR_OUT=$(top_estimate) PART_LIB_DIR=$(part_views) ESTIMATE_DB=$(TOP_ESTIMATE_DB) ESTIMATE_OUT=$(top_estimate) \
	  $(PNR) scripts/top_estimate.tcl > $(top_estimate)/estimate.log 2>&1 || { tail -25 $(top_estimate)/estimate.log; exit 1; }

xlevel_inputs = $(TOP_NETLIST) $(PART_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(TOP_SPEF_$(corner)) $(PART_SPEF_$(corner)))

# $(call xlevel_session,SCRIPT,CORNER,REPORT,MORE_ENV)
# a session that fails leaves no report, so its check fails rather than reading an old one
define xlevel_session
	FLOW_DIR=flow PNR_OUT=$(dir $(3)) FLAT_CORNER=$(2) TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF_$(2)) PART_SPEF=$(PART_SPEF_$(2)) $(4) $(PNR) scripts/$(1).tcl > $(basename $(3)).log 2>&1 \
	  || { rm -f $(3); tail -5 $(basename $(3)).log; }

endef

.PHONY: flat-timing clock-levels ir-split xlevel test-xlevel signoff signoff-levels handoff

# timing of both levels together, one session for each mode and corner
flat-timing: $(xlevel_inputs)
	mkdir -p $(XLEVEL_DIR)/flat
	rm -f $(XLEVEL_DIR)/flat/*.txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call xlevel_session,flat_timing,$(corner),$(XLEVEL_DIR)/flat/$(mode)_$(corner).txt,FLAT_MODE=$(mode) FLAT_REPORT=$(XLEVEL_DIR)/flat/$(mode)_$(corner).txt)))
	python3 scripts/check_flat_timing.py --dir $(XLEVEL_DIR)/flat $(xlevel_estimated)

# core clock arrivals at the registers and SRAMs of both levels, at each corner
clock-levels: $(xlevel_inputs)
	mkdir -p $(XLEVEL_DIR)/clock
	rm -f $(XLEVEL_DIR)/clock/*.tsv
	$(foreach corner,$(FLAT_CORNERS),$(call xlevel_session,clock_levels,$(corner),$(XLEVEL_DIR)/clock/clock_$(corner).tsv,CLOCK_REPORT=$(XLEVEL_DIR)/clock/clock_$(corner).tsv))
	python3 scripts/check_clock_levels.py --dir $(XLEVEL_DIR)/clock $(xlevel_estimated)

# the drop inside each partition added to the top's at its supply pins, from each level's sign-off
ir-split:
	python3 scripts/check_ir_split.py --top $(signoff_top) --partition $(signoff_part)

# every check runs, and any miss fails the target
xlevel:
	status=0; \
	for check in flat-timing clock-levels ir-split; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# each check must reject a bad input
test-xlevel:
	mkdir -p $(XLEVEL_DIR)/test
	python3 scripts/check_flat_timing.py --dir tests/cases/xlevel/flat --pending /dev/null > $(XLEVEL_DIR)/test/flat.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(XLEVEL_DIR)/test/flat.log) -eq 3
	python3 scripts/check_flat_timing.py --dir tests/cases/xlevel/clock --pending /dev/null > $(XLEVEL_DIR)/test/flat_missing.log 2>&1; test $$? -eq 2
	python3 scripts/check_clock_levels.py --dir tests/cases/xlevel/clock --pending /dev/null > $(XLEVEL_DIR)/test/clock.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(XLEVEL_DIR)/test/clock.log) -eq 7
	python3 scripts/check_ir_split.py --top tests/cases/xlevel/ir_split/top --partition tests/cases/xlevel/ir_split/partition \
	  --pending /dev/null > $(XLEVEL_DIR)/test/ir.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(XLEVEL_DIR)/test/ir.log) -eq 2
	python3 scripts/check_ir_split.py --top tests/cases/xlevel/ir_split/partition --partition tests/cases/xlevel/ir_split/partition \
	  --pending /dev/null > $(XLEVEL_DIR)/test/ir_missing.log 2>&1; test $$? -eq 2

# every level from its sources to GDS, then sign-off of each level in turn, the checks across both levels and the
# hand-off views, with every step run and the target failing if any step failed
signoff_step = { printf '%s ' '$(1)'; if { $(2); } > $(XLEVEL_DIR)/signoff_$(1).log 2>&1; then echo passed; else echo FAILED; \
  tail -15 $(XLEVEL_DIR)/signoff_$(1).log; fi; } | tee -a $(XLEVEL_DIR)/signoff_steps.log

signoff:
	mkdir -p $(XLEVEL_DIR)
	rm -f $(XLEVEL_DIR)/signoff_steps.log
	@$(call signoff_step,partition_build,$(MAKE) -j4 place finish gds partition-views && $(MAKE) signoff-eco-kf_partition)
	@$(call signoff_step,top_build,$(MAKE) $(TOP_BUILD_TARGETS) PLACE_VIEWS=placement_views)
	@$(call signoff_step,route_check,$(MAKE) check-route ROUTE_CHECK=signoff)
	@$(call signoff_step,physical_check,$(MAKE) check-physical && $(MAKE) check-physical-brolga_kf && $(MAKE) check-physical-taps)
	@$(call signoff_step,scan_shift_final,$(MAKE) -f tests/scan/scan.mk scan-shift-final BUILD=$(BUILD) SCAN_BUILD=$(BUILD)/scan)
	@$(call signoff_step,partition_signoff,signoff run signoff/kf_partition.toml -j $(SIGNOFF_JOBS) --record --out $(signoff_part))
	@$(call signoff_step,top_signoff,signoff run signoff/brolga_kf.toml -j $(SIGNOFF_JOBS) --record --out $(signoff_top))
	@$(call signoff_step,flat_timing,$(MAKE) flat-timing)
	@$(call signoff_step,clock_levels,$(MAKE) clock-levels)
	@$(call signoff_step,ir_split,$(MAKE) ir-split)
	@$(call signoff_step,handoff,$(MAKE) handoff)
	@! grep -q 'FAILED$$' $(XLEVEL_DIR)/signoff_steps.log

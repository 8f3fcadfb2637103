# hand-off views of each level in one folder, from the finished layouts and sign-off's extraction
ifeq ($(HANDOFF_ONLY),)

# The views are built by a make of their own, which holds no rule of the layout. A finished file is then taken as it
# stands, and a missing one fails the target instead of starting the layout again.
HANDOFF_JOBS ?= 4
.PHONY: handoff check-handoff-sdc test-check-handoff-sdc

handoff check-handoff-sdc test-check-handoff-sdc:
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) -f handoff.mk HANDOFF_ONLY=1 BUILD=$(BUILD) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	  HANDOFF_DIR=$(HANDOFF_DIR) $@

else

LEVELS = kf_partition brolga_kf
BUILD ?= build
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad

MODES = func scan_shift mbist
CORNERS = slow typ fast
corner_slow = slow_1p08V_125C
corner_typ = typ_1p20V_25C
corner_fast = fast_1p32V_m40C
sram_corner_slow = slow_1p08V_125C
sram_corner_typ = typ_1p20V_25C
sram_corner_fast = fast_1p32V_m55C

# timing views of a corner: the cells, the SRAM and, at the top, the partition's hand-off view
kit_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(corner_$(1)).lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(sram_corner_$(1)).lib
block_libs_kf_partition =
block_libs_brolga_kf = $(HANDOFF_DIR)/kf_partition/kf_partition_$(1).lib
block_lefs_kf_partition =
block_lefs_brolga_kf = $(HANDOFF_DIR)/kf_partition/kf_partition.lef
timing_libs = $(call kit_libs,$(2)) $(call block_libs_$(1),$(2))

handoff_sdc = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .pg.v _spares.txt \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef)) $(call handoff_sdc,$(1))
timing_reports = $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(1)_$(mode)_$(corner).txt))

# $(call copy,TARGET,SOURCE)
define copy
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@

endef

# each level's finished layout, the top's with the supply taps drawn in
layout_kf_partition = $(BUILD)/kf_partition
layout_brolga_kf = $(BUILD)/brolga_kf/taps

define handoff_rules
$(call copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(layout_$(1))/final.gds)
$(call copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(layout_$(1))/final.v)
$(call copy,$(HANDOFF_DIR)/$(1)/$(1).pg.v,$(SIGNOFF_DIR)/$(1)/layout/final.pg.v)
$(call copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(layout_$(1))/views/$(1).lef)
$(foreach corner,$(CORNERS),$(call copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib,$(layout_$(1))/views/$(1)_$(corner).lib))
$(foreach corner,$(CORNERS),$(call copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef,$(SIGNOFF_DIR)/$(1)/parasitics/$(corner_$(corner)).spef))

# sign-off's extraction and database must be of the finished layout
$(HANDOFF_DIR)/$(1)/$(1).pg.v $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_WORK)/$(1)_layout.ok
$(HANDOFF_WORK)/$(1)_layout.ok: $(layout_$(1))/final.def $(SIGNOFF_DIR)/$(1)/report.json
	mkdir -p $$(@D)
	python3 -c 'import hashlib, json, sys; judged = json.load(open(sys.argv[2]))["inputs"].get(sys.argv[1]); \
	  sys.exit(None if judged == hashlib.sha256(open(sys.argv[1], "rb").read()).hexdigest() else \
	  f"sign-off judged another layout of $(1) than {sys.argv[1]}")' $$^
	touch $$@

$(HANDOFF_DIR)/$(1)/$(1)_spares.txt: $(layout_$(1))/final.def $(call block_lefs_$(1)) scripts/spare_map.py
	mkdir -p $$(@D)
	python3 scripts/spare_map.py --level $(1) --def $$< $(addprefix --lef ,$(call block_lefs_$(1))) --out $$@

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call sdc_rules,$(1),$(mode),$(corner))))
endef

# $(call sdc_rules,LEVEL,MODE,CORNER)
# the budgets are placed in a session on sign-off's database and SPEF, and then read back without the helper
define sdc_rules
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(SIGNOFF_DIR)/$(1)/layout/final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
  $(call block_libs_$(1),$(3)) $(wildcard constraints/$(1).*.sdc) scripts/resolve_sdc.tcl $(HANDOFF_WORK)/$(1)_layout.ok
	mkdir -p $$(@D)
	RESOLVE_LIBS="$(call timing_libs,$(1),$(3))" RESOLVE_DB=$$< RESOLVE_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
	  RESOLVE_SDC=constraints/$(1).$(2).sdc RESOLVE_OUT=$$@ $(OPENROAD) -no_init -no_splash -exit scripts/resolve_sdc.tcl \
	  > $(HANDOFF_WORK)/resolve_$(1)_$(2)_$(3).log 2>&1 || { rm -f $$@; tail -5 $(HANDOFF_WORK)/resolve_$(1)_$(2)_$(3).log; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(SIGNOFF_DIR)/$(1)/layout/final.odb \
  $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(call block_libs_$(1),$(3)) $(wildcard constraints/$(1).*.sdc) scripts/handoff_timing.tcl
	$(call timing_session,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_WORK)/$(1)_$(2)_$(3).txt)

endef

# $(call timing_session,LEVEL,MODE,CORNER,SDC,REPORT)
# one session on sign-off's database and SPEF times the project's SDC and then the hand-off SDC; a session that fails
# leaves no report, so the comparison fails rather than reading an old one
timing_session = CHECK_LIBS="$(call timing_libs,$(1),$(3))" CHECK_DB=$(SIGNOFF_DIR)/$(1)/layout/final.odb \
  CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef CHECK_PROJECT_SDC=constraints/$(1).$(2).sdc CHECK_SDC=$(4) CHECK_REPORT=$(5) \
  $(OPENROAD) -no_init -no_splash -exit scripts/handoff_timing.tcl > $(basename $(5)).log 2>&1 \
  || { rm -f $(5); tail -5 $(basename $(5)).log; exit 1; }

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff check-handoff-sdc test-check-handoff-sdc

# every endpoint's setup and hold slack under each hand-off SDC against the project's own SDC
check-handoff-sdc: $(foreach level,$(LEVELS),$(call timing_reports,$(level))) scripts/check_handoff_sdc.py
	python3 scripts/check_handoff_sdc.py --reports $(HANDOFF_WORK) --table $(HANDOFF_WORK)/sdc_slack.txt

handoff: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) check-handoff-sdc
	cd $(HANDOFF_DIR) && rm -f SHA256SUMS && sha256sum */* > SHA256SUMS

# the comparison must reject an SDC whose budgets lost their reference pins, and a session that left no report
bad_sdc_dir = $(HANDOFF_WORK)/test
test-check-handoff-sdc: $(HANDOFF_DIR)/kf_partition/kf_partition_func_slow.sdc $(SIGNOFF_DIR)/kf_partition/layout/final.odb \
  $(HANDOFF_DIR)/kf_partition/kf_partition_slow.spef $(wildcard constraints/kf_partition.*.sdc) scripts/handoff_timing.tcl \
  scripts/check_handoff_sdc.py
	mkdir -p $(bad_sdc_dir)
	rm -f $(bad_sdc_dir)/*
	sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $(bad_sdc_dir)/kf_partition_func_slow.sdc
	test $$(grep -c reference_pin $(bad_sdc_dir)/kf_partition_func_slow.sdc) -eq 0
	$(call timing_session,kf_partition,func,slow,$(bad_sdc_dir)/kf_partition_func_slow.sdc,$(bad_sdc_dir)/kf_partition_func_slow.txt)
	python3 scripts/check_handoff_sdc.py --reports $(bad_sdc_dir) --levels kf_partition --modes func --corners slow \
	  > $(bad_sdc_dir)/compare.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(bad_sdc_dir)/compare.log) -eq 2
	python3 scripts/check_handoff_sdc.py --reports $(bad_sdc_dir) --levels kf_partition --modes func --corners typ \
	  > $(bad_sdc_dir)/compare_missing.log 2>&1; test $$? -eq 2

endif

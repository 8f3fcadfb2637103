LEVELS = kf_partition brolga_kf
LEVEL ?=
BUILD = build

all: synth

include tools/tools.mk
include tools/equivalence.mk
include flow/pnr.mk
include flow/route.mk
include flow/taps.mk
include tb/bench.mk
include tests/xcheck/xcheck.mk
include ci.mk
include signoff.mk
include handoff.mk

.PHONY: all synth early floorplan pdn place $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# design descriptions
design_json = designs/$(1).json
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)))
reset_ports = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join([d["reset"]["port"]] + [r["port"] for r in d.get("more_resets") or []]))' $(call design_json,$(1)))

# the top takes the partition as a hardened block
hardened_brolga_kf = kf_partition
hardened_kf_partition =

# synthesis
synth: $(if $(LEVEL),synth-$(LEVEL),$(addprefix synth-,$(LEVELS)))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

.SECONDEXPANSION:
$(BUILD)/%/synth.v: $$(call rtl_files,$$*) $$(call design_json,$$*) constraints/$$*.func.sdc constraints/$$*.common.sdc constraints/$$*.drivers.sdc tools/synth.tcl
	mkdir -p $(BUILD)/$*
	$(call synthesize,$*,$(BUILD)/$*,$(hardened_$*),$(call reset_ports,$*),$(call rtl_files,$*)) > $(BUILD)/$*/synth.log 2>&1 || { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	grep -E '^(cells|estimated worst slack)' $(BUILD)/$*/synth.log

# area of the partition by unit and cell class, from a synthesis with its units kept apart
breakdown_units = kf_lane kf_mac kf_recip kf_layer_table kf_map kf_mbist kf_part_ingress kf_part_egress
breakdown_dir = $(BUILD)/kf_partition/breakdown
kit_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: area-breakdown
area-breakdown: $(breakdown_dir)/area.rst

$(breakdown_dir)/breakdown.v: $(call rtl_files,kf_partition) $(call design_json,kf_partition) constraints/kf_partition.func.sdc tools/area_breakdown.tcl
	mkdir -p $(breakdown_dir)
	$(call area_breakdown,kf_partition,$(breakdown_dir),$(breakdown_units),$(call reset_ports,kf_partition),$(call rtl_files,kf_partition)) > $(breakdown_dir)/synth.log 2>&1 || { tail -20 $(breakdown_dir)/synth.log; exit 1; }

$(breakdown_dir)/area.rst: $(breakdown_dir)/breakdown.v scripts/area_breakdown.py
	python3 scripts/area_breakdown.py $< --lef $(kit_dir)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --liberty $(kit_dir)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --liberty $(kit_dir)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib > $@
	cat $@

# floorplan, power grid and placement have their recipes in flow/pnr.mk
floorplan pdn place:

# constraints and taps before routing, on the placed layout where it is newer than the netlist
early: $(if $(LEVEL),early-$(LEVEL),$(addprefix early-,$(LEVELS)))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	layout=$(BUILD)/$*/placed.def; test $$layout -nt $< || layout=$<; \
	signoff run signoff/$*.toml --early $$layout

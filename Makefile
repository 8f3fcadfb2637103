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

# floorplan, power grid and placement have their recipes in flow/pnr.mk
floorplan pdn place:

# constraints and taps before routing, on the placed layout where it is newer than the netlist
early: $(if $(LEVEL),early-$(LEVEL),$(addprefix early-,$(LEVELS)))

$(addprefix early-,$(LEVELS)): early-%: $(BUILD)/%/synth.v
	layout=$(BUILD)/$*/placed.def; test $$layout -nt $< || layout=$<; \
	signoff run signoff/$*.toml --early $$layout

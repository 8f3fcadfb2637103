# floorplan, scan swap, power grid and placement of each level
OPENROAD ?= openroad
MAGICK ?= magick
PNR_LEVELS = $(if $(LEVEL),$(LEVEL),kf_partition brolga_kf)

pnr_dir = $(BUILD)/$(1)/pnr
pnr_common = flow/common/procs.tcl flow/common/scan.tcl flow/common/scan_stitch.tcl flow/common/reports.tcl flow/common/corners.tcl \
  flow/$(1)/settings.tcl $(wildcard flow/$(1)/layer_rc.tcl)

# hardened blocks that a level places as abstracts, in the views of their finished layout
pnr_blocks_brolga_kf = kf_partition
pnr_blocks_kf_partition =
block_lefs = $(foreach block,$(pnr_blocks_$(1)),$(BUILD)/$(block)/views/$(block).lef)
block_libs = $(foreach block,$(pnr_blocks_$(1)),$(BUILD)/$(block)/views/$(block)_slow.lib)

# The placement stages weigh timing by a block's view of its routed layout before its last repair on
# sign-off's extraction, which CI's build ends with, so that make signoff places the top as CI does.
# Weighted by the repaired views, the south bands' congestion followed those few sized cells.
PLACE_VIEWS ?= views
place_block_libs = $(foreach block,$(pnr_blocks_$(1)),$(BUILD)/$(block)/$(PLACE_VIEWS)/$(block)_slow.lib)

pnr_env = FLOW_DIR=flow PNR_OUT=$(call pnr_dir,$(1)) NETLIST=$(BUILD)/$(1)/synth.v \
  SDC=constraints/$(1).func.sdc BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call place_block_libs,$(1))"

# $(call pnr_stage,LEVEL,SCRIPT,LOG)
pnr_stage = $(call pnr_env,$(1)) $(PNR) flow/$(1)/$(2).tcl > $(call pnr_dir,$(1))/$(3).log 2>&1 \
  || { tail -25 $(call pnr_dir,$(1))/$(3).log; exit 1; }

define pnr_rules
$(call pnr_dir,$(1))/2_scan.odb: $(BUILD)/$(1)/synth.v $(call block_lefs,$(1)) $(call place_block_libs,$(1)) flow/$(1)/floorplan.tcl $(call pnr_common,$(1))
	mkdir -p $(call pnr_dir,$(1))
	$(call pnr_stage,$(1),floorplan,1_floorplan)
	grep -E '^(floorplan|scan):' $(call pnr_dir,$(1))/1_floorplan.log

$(call pnr_dir,$(1))/3_pdn.odb: $(call pnr_dir,$(1))/2_scan.odb flow/$(1)/pdn.tcl $(call pnr_common,$(1))
	$(call pnr_stage,$(1),pdn,3_pdn)

$(call pnr_dir,$(1))/4_global_place.odb: $(call pnr_dir,$(1))/3_pdn.odb flow/$(1)/place.tcl constraints/$(1).func.sdc $(call pnr_common,$(1))
	$(call pnr_stage,$(1),place,4_global_place)

$(call pnr_dir,$(1))/5_place.odb: $(call pnr_dir,$(1))/4_global_place.odb flow/$(1)/detail.tcl $(call pnr_common,$(1))
	$(call pnr_stage,$(1),detail,5_place)
	cat $(call pnr_dir,$(1))/$(1)_placed.rpt | head -2

$(BUILD)/$(1)/placed.def: $(call pnr_dir,$(1))/5_place.odb
	cp $(call pnr_dir,$(1))/5_place.def $$@

$(call pnr_dir,$(1))/$(1)_placed.png: $(BUILD)/$(1)/placed.def flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/$(1)/placed.def IMAGE_PNG=$$@ IMAGE_WIDTH=2400 \
	  BLOCK_LEFS="$(call block_lefs,$(1))" $(OPENROAD) -no_init -exit flow/common/image.tcl \
	  > $(call pnr_dir,$(1))/image.log 2>&1 || { tail -25 $(call pnr_dir,$(1))/image.log; exit 1; }

# a small copy for the README, in 8 colours to stay under 200 kB
doc/images/$(1)_placed.png: $(call pnr_dir,$(1))/$(1)_placed.png
	mkdir -p doc/images
	$(MAGICK) $$< -resize 1200x -colors 8 -define png:compression-level=9 $$@
	test $$$$(stat -c %s $$@) -lt 200000
endef
$(foreach level,kf_partition brolga_kf,$(eval $(call pnr_rules,$(level))))

# the partition's abstract and one timing view a corner, each from its placed database in a session of its own
pnr_views_kf_partition = $(addprefix $(call pnr_dir,kf_partition)/kf_partition,.lef _slow.lib _typ.lib _fast.lib)
pnr_views_brolga_kf =

$(call pnr_dir,kf_partition)/kf_partition.lef: $(call pnr_dir,kf_partition)/5_place.odb flow/kf_partition/abstract.tcl
	$(call pnr_stage,kf_partition,abstract,6_abstract)

$(call pnr_dir,kf_partition)/kf_partition_%.lib: $(call pnr_dir,kf_partition)/5_place.odb flow/kf_partition/timing_view.tcl \
  constraints/kf_partition.func.sdc
	CORNER=$* $(call pnr_stage,kf_partition,timing_view,6_timing_$*)

.PHONY: picture readme-picture check-floorplan test-check-floorplan

floorplan: $(foreach level,$(PNR_LEVELS),$(call pnr_dir,$(level))/2_scan.odb)
pdn: $(foreach level,$(PNR_LEVELS),$(call pnr_dir,$(level))/3_pdn.odb)
place: $(foreach level,$(PNR_LEVELS),$(BUILD)/$(level)/placed.def $(pnr_views_$(level)) $(call pnr_dir,$(level))/$(level)_placed.png)
picture: $(foreach level,$(PNR_LEVELS),$(call pnr_dir,$(level))/$(level)_placed.png)

readme-picture: $(foreach level,$(PNR_LEVELS),doc/images/$(level)_placed.png)

check-floorplan: $(foreach level,$(PNR_LEVELS),$(BUILD)/$(level)/placed.def)
	$(foreach level,$(PNR_LEVELS),python3 scripts/check_floorplan.py --level $(level) &&) true

# the check must reject a layout that breaks its targets
test-check-floorplan:
	mkdir -p $(call pnr_dir,kf_partition)
	python3 scripts/check_floorplan.py --level kf_partition --def tests/cases/check_floorplan/bad_partition.def --pending /dev/null \
	  > $(call pnr_dir,kf_partition)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(call pnr_dir,kf_partition)/check_floorplan_bad.log) -eq 10

# the top's placement holds its bank, intake and configuration registers
$(call pnr_dir,brolga_kf)/4_global_place.odb: flow/common/anchors.tcl

# clock tree, repair, global and detailed route, from each level's placed database
ROUTE_LEVELS = kf_partition
ROUTE_HOOKS ?= tools/route_hooks.tcl

# ROUTE_DIR and ROUTE_PLACED move the stages and their input away from the placement's folder
route_dir = $(if $(ROUTE_DIR),$(ROUTE_DIR),$(call pnr_dir,$(1)))
route_placed = $(if $(ROUTE_PLACED),$(ROUTE_PLACED),$(call pnr_dir,$(1))/5_place.odb)
route_common = flow/common/procs.tcl flow/common/reports.tcl flow/common/corners.tcl flow/$(1)/settings.tcl \
  flow/$(1)/route_settings.tcl constraints/$(1).func.sdc $(ROUTE_HOOKS)

route_env = FLOW_DIR=flow PNR_OUT=$(call route_dir,$(1)) SDC=constraints/$(1).func.sdc \
  PLACED_DB=$(call route_placed,$(1)) ROUTE_HOOKS=$(ROUTE_HOOKS)

# $(call route_stage,LEVEL,SCRIPT,LOG)
route_stage = $(call route_env,$(1)) $(PNR) flow/$(1)/$(2).tcl > $(call route_dir,$(1))/$(3).log 2>&1 \
  || { tail -25 $(call route_dir,$(1))/$(3).log; exit 1; }

define route_rules
$(call route_dir,$(1))/6_cts.odb: $(call route_placed,$(1)) flow/$(1)/cts.tcl flow/common/clock.tcl $(call route_common,$(1))
	mkdir -p $(call route_dir,$(1))
	$(call route_stage,$(1),cts,6_cts)
	grep -E '^(tree|repair):' $(call route_dir,$(1))/6_cts.log

$(call route_dir,$(1))/7_global_route.odb: $(call route_dir,$(1))/6_cts.odb flow/$(1)/global_route.tcl $(call route_common,$(1))
	$(call route_stage,$(1),global_route,7_global_route)
	grep -E '^(global route|antenna)|GRT-9010|GRT-9011' $(call route_dir,$(1))/7_global_route.log

$(call route_dir,$(1))/8_route.odb: $(call route_dir,$(1))/7_global_route.odb flow/$(1)/detail_route.tcl $(call route_common,$(1))
	$(call route_stage,$(1),detail_route,8_route)
	grep -E '^route|DRT-0199' $(call route_dir,$(1))/8_route.log | tail -3
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

.PHONY: cts global-route route

cts: $(foreach level,$(ROUTE_LEVELS),$(call route_dir,$(level))/6_cts.odb)
global-route: $(foreach level,$(ROUTE_LEVELS),$(call route_dir,$(level))/7_global_route.odb)
route: $(foreach level,$(ROUTE_LEVELS),$(call route_dir,$(level))/8_route.odb)

# the top's stages take the partition's abstract and its timing view of each corner
$(eval $(call route_rules,brolga_kf))
$(call route_dir,brolga_kf)/6_cts.odb $(call route_dir,brolga_kf)/7_global_route.odb: export BLOCK_LEFS = $(call block_lefs,brolga_kf)
$(call route_dir,brolga_kf)/6_cts.odb $(call route_dir,brolga_kf)/7_global_route.odb: export BLOCK_LIBS = $(call block_libs,brolga_kf)
$(call route_dir,brolga_kf)/6_cts.odb: $(foreach corner,slow fast,$(call pnr_dir,kf_partition)/kf_partition_$(corner).lib)

.PHONY: cts-brolga_kf global-route-brolga_kf
cts-brolga_kf: $(call route_dir,brolga_kf)/6_cts.odb
global-route-brolga_kf: $(call route_dir,brolga_kf)/7_global_route.odb

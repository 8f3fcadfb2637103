# clock tree, repair, global and detailed route, from each level's placed database
ROUTE_LEVELS = kf_partition
ROUTE_HOOKS ?= tools/route_hooks.tcl

# ROUTE_DIR and ROUTE_PLACED move the stages and their input away from the placement's folder
route_dir = $(if $(ROUTE_DIR),$(ROUTE_DIR),$(call pnr_dir,$(1)))
route_placed = $(if $(ROUTE_PLACED),$(ROUTE_PLACED),$(call pnr_dir,$(1))/5_place.odb)
# each level's stages read its layout constraints, which leave test_mode free
route_sdc_kf_partition = constraints/kf_partition.flow.sdc
route_sdc_brolga_kf = constraints/brolga_kf.flow.sdc
route_common = flow/common/procs.tcl flow/common/reports.tcl flow/common/corners.tcl flow/$(1)/settings.tcl \
  flow/$(1)/route_settings.tcl $(wildcard flow/$(1)/layer_rc.tcl) constraints/$(1).func.sdc $(route_sdc_$(1)) $(ROUTE_HOOKS)

route_env = FLOW_DIR=flow PNR_OUT=$(call route_dir,$(1)) SDC=$(route_sdc_$(1)) \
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

# the partition's spares follow the tree and its decap the global route
part_route = $(call route_dir,kf_partition)
part_out = $(BUILD)/kf_partition
part_views = $(part_out)/views
KLAYOUT ?= klayout

$(part_route)/6_cts.odb $(part_route)/7_global_route.odb: flow/common/physical.tcl

# filler cells, metal fill and the final netlist
$(part_route)/9_final.odb: $(part_route)/8_route.odb flow/kf_partition/finish.tcl flow/common/fill.py $(call route_common,kf_partition)
	KLAYOUT=$(KLAYOUT) $(call route_stage,kf_partition,finish,9_final)
	grep -E '^(fill|final)' $(part_route)/9_final.log

$(part_out)/final.def $(part_out)/final.odb $(part_out)/final.v &: $(part_route)/9_final.odb
	cp $(part_route)/9_final.def $(part_out)/final.def
	cp $(part_route)/9_final.odb $(part_out)/final.odb
	cp $(part_route)/9_final.v $(part_out)/final.v

$(part_out)/final.gds: $(part_out)/final.def flow/common/gds.py
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$< -rd gds_file=$@ > $(part_route)/10_gds.log 2>&1 \
	  || { tail -25 $(part_route)/10_gds.log; exit 1; }
	tail -1 $(part_route)/10_gds.log

# the abstract and one timing view a corner from the finished layout, each in a session of its own
$(part_views)/kf_partition.lef: $(part_route)/9_final.odb flow/kf_partition/abstract.tcl
	mkdir -p $(part_views)
	VIEW_STAGE=9_final VIEW_DIR=$(part_views) $(call pnr_stage,kf_partition,abstract,10_abstract)

# The views are timed on sign-off's own extraction of the finished partition. The flow's extraction
# leaves the port nets' wires out of the pins' loads, and the top then drives 0.08 pF as 1.4 fF.
part_extract = $(part_out)/signoff_extract
part_spef_slow = $(part_extract)/parasitics/slow_1p08V_125C.spef
part_spef_typ = $(part_extract)/parasitics/typ_1p20V_25C.spef
part_spef_fast = $(part_extract)/parasitics/fast_1p32V_m40C.spef

$(part_spef_slow) $(part_spef_typ) $(part_spef_fast) &: $(part_out)/final.def $(part_out)/final.gds
	signoff run signoff/kf_partition.toml --only parasitics -j 2 --out $(part_extract) > $(part_route)/10_signoff_extract.log 2>&1 \
	  || { tail -25 $(part_route)/10_signoff_extract.log; exit 1; }

.SECONDEXPANSION:
$(part_views)/kf_partition_%.lib: $(part_route)/9_final.odb flow/kf_partition/timing_view.tcl constraints/kf_partition.func.sdc $$(part_spef_$$*)
	mkdir -p $(part_views)
	VIEW_STAGE=9_final VIEW_DIR=$(part_views) CORNER=$* VIEW_SPEF=$(part_spef_$*) $(call pnr_stage,kf_partition,timing_view,10_timing_$*)
	grep '^view:' $(part_route)/10_timing_$*.log

# The last repair reads sign-off's extraction of the finished partition, writes the routed database
# anew, and finishes it again. Its log marks it done for the routed database of the global route it
# follows, since the extraction that it reads is rewritten after it. It runs outside CI.
$(part_route)/8_eco_signoff.log: $(part_route)/7_global_route.odb flow/kf_partition/eco_signoff.tcl \
  $(call route_common,kf_partition) | $(part_spef_slow) $(part_spef_fast)
	mkdir -p $(part_out)/placement_views
	cp -p $(part_views)/kf_partition_slow.lib $(part_out)/placement_views/
	ECO_SPEF_SLOW=$(part_spef_slow) ECO_SPEF_FAST=$(part_spef_fast) $(call route_stage,kf_partition,eco_signoff,8_eco_signoff.run)
	mv $(part_route)/8_eco_signoff.run.log $@
	grep -E '^signoff eco|DRT-0199' $@ | tail -5
	$(MAKE) --no-print-directory finish gds partition-views check-physical

signoff-eco-kf_partition: $(part_route)/8_eco_signoff.log

$(part_out)/placement_views/kf_partition_slow.lib: | $(part_route)/8_eco_signoff.log

.PHONY: finish gds partition-views check-physical test-check-physical check-route test-check-route signoff-eco-kf_partition

finish: $(part_out)/final.def
gds: $(part_out)/final.gds
partition-views: $(addprefix $(part_views)/kf_partition,.lef _slow.lib _typ.lib _fast.lib)

# each finished level's spare-cell map, which the physical check holds to the layout
$(part_out)/spare_map.txt: $(part_out)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --level kf_partition --def $< --out $@

check-physical: $(part_out)/final.def $(part_out)/spare_map.txt
	python3 scripts/check_physical.py --level kf_partition --def $< --map $(part_out)/spare_map.txt

# router violations, antennas, unrouted nets and slack of each level's last routing stage
# In make signoff that stage is each level's last repair on sign-off's extraction, which writes the routed database
# anew with its figures in a log of its own (ROUTE_CHECK=signoff).
ROUTE_CHECK ?= flow
ifeq ($(ROUTE_CHECK),signoff)
route_check_part = $(part_route)/8_eco_signoff.log
route_check_top = $(call route_dir,brolga_kf)/8_eco_signoff.log
route_check_part_label = signoff eco
route_check_top_label = signoff eco
# the scan outputs' stage after it rewrites the top's database once more, and its log holds the shift mode's slack
route_check_shift = $(call route_dir,brolga_kf)/8_eco_shift.log
else
route_check_part = $(part_route)/8_route.log
route_check_top = $(call route_dir,brolga_kf)/8_eco.log
route_check_part_label = route
route_check_top_label = eco
endif

check-route: $(part_route)/8_route.odb $(call route_dir,brolga_kf)/8_eco.odb $(route_check_part) $(route_check_top) $(route_check_shift)
	python3 scripts/check_route.py --level kf_partition --log $(route_check_part) --def $(part_route)/8_route.def \
	  --label '$(route_check_part_label)'
	python3 scripts/check_route.py --level brolga_kf --log $(route_check_top) --def $(call route_dir,brolga_kf)/8_eco.def \
	  --label '$(route_check_top_label)'
	$(if $(route_check_shift),python3 scripts/check_route.py --level brolga_kf --log $(route_check_shift) \
	  --def $(call route_dir,brolga_kf)/8_eco.def --label 'shift ports')

test-check-route:
	python3 scripts/check_route.py --level kf_partition --log tests/cases/check_route/bad.log --def tests/cases/check_route/bad.def \
	  --label route --pending /dev/null > $(BUILD)/check_route_bad.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(BUILD)/check_route_bad.log) -eq 4

# the check must reject the finished layout without its decap and spare cells, a map without every other row of
# groups, and a missing map
test-check-physical: $(part_out)/final.def $(part_out)/spare_map.txt
	grep -v -e ' DECAP_' -e ' spare_' $< > $(part_route)/check_physical_bad.def
	python3 scripts/check_physical.py --level kf_partition --def $(part_route)/check_physical_bad.def --map $(part_out)/spare_map.txt \
	  --pending /dev/null > $(part_route)/check_physical_bad.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(part_route)/check_physical_bad.log) -eq 4
	awk '/^cells$$/ { table = 1 } !(table && $$1 ~ /^[0-9]+_[02468]$$/)' $(part_out)/spare_map.txt > $(part_route)/check_physical_bad_map.txt
	python3 scripts/check_physical.py --level kf_partition --def $< --map $(part_route)/check_physical_bad_map.txt --pending /dev/null \
	  > $(part_route)/check_physical_bad_map.log 2>&1; test $$? -eq 1
	test $$(grep -c '^MISS' $(part_route)/check_physical_bad_map.log) -eq 3
	python3 scripts/check_physical.py --level kf_partition --def $< --map $(part_route)/no_spare_map.txt --pending /dev/null \
	  > $(part_route)/check_physical_no_map.log 2>&1; test $$? -eq 2

# the top's stages take the partition's abstract and its timing view of each corner
$(eval $(call route_rules,brolga_kf))
$(call route_dir,brolga_kf)/6_cts.odb $(call route_dir,brolga_kf)/7_global_route.odb: export BLOCK_LEFS = $(call block_lefs,brolga_kf)
$(call route_dir,brolga_kf)/6_cts.odb $(call route_dir,brolga_kf)/7_global_route.odb: export BLOCK_LIBS = $(call block_libs,brolga_kf)
$(call route_dir,brolga_kf)/6_cts.odb: $(foreach corner,slow fast,$(part_views)/kf_partition_$(corner).lib)

$(call route_dir,brolga_kf)/8_route.odb $(call route_dir,brolga_kf)/8_eco.odb $(call route_dir,brolga_kf)/9_final.odb: export BLOCK_LEFS = $(call block_lefs,brolga_kf)
$(call route_dir,brolga_kf)/8_route.odb $(call route_dir,brolga_kf)/8_eco.odb $(call route_dir,brolga_kf)/9_final.odb: export BLOCK_LIBS = $(call block_libs,brolga_kf)

# the top's filler cells, metal fill and final netlist, and its GDS with the partition's merged in
top_route = $(call route_dir,brolga_kf)
top_out = $(BUILD)/brolga_kf

$(top_route)/6_cts.odb $(top_route)/7_global_route.odb: flow/common/physical.tcl

# the last setup misses of the routed layout mended on its own wires
ECO_HOOKS ?= tools/eco_hooks.tcl
$(top_route)/8_eco.odb: $(top_route)/8_route.odb flow/brolga_kf/eco.tcl $(ECO_HOOKS) $(call route_common,brolga_kf)
	ECO_HOOKS=$(ECO_HOOKS) $(call route_stage,brolga_kf,eco,8_eco)
	grep -E '^eco|DRT-0199' $(top_route)/8_eco.log | tail -3

$(top_route)/9_final.odb: $(top_route)/8_eco.odb flow/brolga_kf/finish.tcl flow/common/fill.py $(call route_common,brolga_kf)
	KLAYOUT=$(KLAYOUT) $(call route_stage,brolga_kf,finish,9_final)
	grep -E '^(fill|final)' $(top_route)/9_final.log

$(top_out)/final.def $(top_out)/final.odb $(top_out)/final.v &: $(top_route)/9_final.odb
	cp $(top_route)/9_final.def $(top_out)/final.def
	cp $(top_route)/9_final.odb $(top_out)/final.odb
	cp $(top_route)/9_final.v $(top_out)/final.v

$(top_out)/final.gds: $(top_out)/final.def flow/common/gds.py $(part_out)/final.gds $(part_views)/kf_partition.lef
	$(KLAYOUT) -zz -r flow/common/gds.py -rd def_file=$< -rd gds_file=$@ \
	  -rd block_lefs="$(part_views)/kf_partition.lef" -rd block_gds="$(part_out)/final.gds" > $(top_route)/10_gds.log 2>&1 \
	  || { tail -25 $(top_route)/10_gds.log; exit 1; }
	tail -1 $(top_route)/10_gds.log

# the top's abstract and one timing view a corner, each in a session of its own, for the hand-off
top_views = $(top_out)/views
top_view_env = FLOW_DIR=flow PNR_OUT=$(top_route) SDC=constraints/brolga_kf.func.sdc VIEW_STAGE=9_final VIEW_DIR=$(top_views) \
  BLOCK_LEFS="$(part_views)/kf_partition.lef"

$(top_views)/brolga_kf.lef: $(top_route)/9_final.odb flow/brolga_kf/abstract.tcl
	mkdir -p $(top_views)
	$(top_view_env) $(PNR) flow/brolga_kf/abstract.tcl > $(top_route)/10_abstract.log 2>&1 \
	  || { tail -25 $(top_route)/10_abstract.log; exit 1; }

$(top_views)/brolga_kf_%.lib: $(top_route)/9_final.odb flow/brolga_kf/timing_view.tcl constraints/brolga_kf.func.sdc $(part_views)/kf_partition_%.lib
	mkdir -p $(top_views)
	$(top_view_env) CORNER=$* BLOCK_LIBS="$(part_views)/kf_partition_$*.lib" $(PNR) flow/brolga_kf/timing_view.tcl \
	  > $(top_route)/10_timing_$*.log 2>&1 || { tail -25 $(top_route)/10_timing_$*.log; exit 1; }

top-views: $(addprefix $(top_views)/brolga_kf,.lef _slow.lib _typ.lib _fast.lib)

# the top's spare and decap targets, with the partitions' outlines left out of the spares' reach
$(top_out)/spare_map.txt: $(top_out)/final.def $(part_views)/kf_partition.lef scripts/spare_map.py
	python3 scripts/spare_map.py --level brolga_kf --def $< --lef $(part_views)/kf_partition.lef --out $@

check-physical-brolga_kf: $(top_out)/final.def $(top_out)/spare_map.txt
	python3 scripts/check_physical.py --level brolga_kf --def $< --lef $(part_views)/kf_partition.lef --map $(top_out)/spare_map.txt

# The last repair reads sign-off's extraction of the finished top, writes the routed database anew,
# pads the scan outputs' shift hold, and finishes it again. It runs after the top's views exist, outside CI.
signoff_eco_dir = $(BUILD)/signoff_eco
signoff-eco-brolga_kf: export BLOCK_LEFS = $(call block_lefs,brolga_kf)
signoff-eco-brolga_kf: export BLOCK_LIBS = $(call block_libs,brolga_kf)
signoff-eco-brolga_kf: $(top_out)/final.def $(addprefix $(top_views)/brolga_kf,.lef _slow.lib _typ.lib _fast.lib)
	signoff run signoff/brolga_kf.toml -D layout=$(top_out) --only parasitics -j 2 --out $(signoff_eco_dir) \
	  > $(top_route)/8_eco_signoff_extract.log 2>&1 \
	  || { tail -25 $(top_route)/8_eco_signoff_extract.log; exit 1; }
	ECO_SPEF_SLOW=$(signoff_eco_dir)/parasitics/slow_1p08V_125C.spef ECO_SPEF_FAST=$(signoff_eco_dir)/parasitics/fast_1p32V_m40C.spef \
	  $(call route_stage,brolga_kf,eco_signoff,8_eco_signoff)
	grep -E '^signoff eco|DRT-0199' $(top_route)/8_eco_signoff.log | tail -5
	SHIFT_SDC=constraints/brolga_kf.scan_shift.sdc $(call route_stage,brolga_kf,eco_shift_ports,8_eco_shift)
	grep -E '^shift ports(:.*delay cells| start|, extracted)|DRT-0199' $(top_route)/8_eco_shift.log | tail -8
	$(MAKE) --no-print-directory finish-brolga_kf gds-brolga_kf top-views check-physical-brolga_kf

.PHONY: cts-brolga_kf global-route-brolga_kf route-brolga_kf eco-brolga_kf finish-brolga_kf gds-brolga_kf check-physical-brolga_kf top-views signoff-eco-brolga_kf
cts-brolga_kf: $(call route_dir,brolga_kf)/6_cts.odb
global-route-brolga_kf: $(call route_dir,brolga_kf)/7_global_route.odb
route-brolga_kf: $(call route_dir,brolga_kf)/8_route.odb
eco-brolga_kf: $(call route_dir,brolga_kf)/8_eco.odb
finish-brolga_kf: $(top_out)/final.def
gds-brolga_kf: $(top_out)/final.gds

# a picture of each level's finished GDS, with the kit's layer colours and the metal fill hidden, and a small copy for
# the README in 8 colours
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: final-picture readme-final-picture

$(BUILD)/%/final.png: $(BUILD)/%/final.gds flow/common/gds_image.py
	$(KLAYOUT) -zz -r flow/common/gds_image.py -rd gds=$< -rd png=$@ -rd width=2400 -rd lyp=$(LAYER_PROPERTIES) \
	  > $(BUILD)/$*/final_image.log 2>&1 || { tail -25 $(BUILD)/$*/final_image.log; exit 1; }
	tail -1 $(BUILD)/$*/final_image.log

doc/images/%_final.png: $(BUILD)/%/final.png
	mkdir -p doc/images
	$(MAGICK) $< -resize 1000x -colors 8 -define png:compression-level=9 $@
	test $$(stat -c %s $@) -lt 300000

final-picture: $(BUILD)/kf_partition/final.png $(BUILD)/brolga_kf/final.png
readme-final-picture: doc/images/kf_partition_final.png doc/images/brolga_kf_final.png

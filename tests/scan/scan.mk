# scan shift through every chain of the stitched netlists, with the kit's cell models
ifndef SIM
include tools/tools.mk
endif
include tools/scan_sim.mk

BUILD ?= build
SCAN_BUILD ?= build/scan
SCAN_PART_DIR ?= $(SCAN_BUILD)/stitch/kf_partition
SCAN_TOP_DIR ?= $(SCAN_BUILD)/stitch/brolga_kf
SCAN_SIM_DIR = $(SCAN_BUILD)/sim
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM = $(SCAN_KIT)/sg13g2_sram/verilog

scan_models = $(SCAN_SIM_DIR)/cells.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
scan_files_kf_partition = rtl/kf_pkg.sv $(scan_models) $(SCAN_PART_DIR)/stitched.v tests/scan/tb_scan_shift.sv
scan_files_brolga_kf = rtl/kf_pkg.sv $(scan_models) $(SCAN_PART_DIR)/stitched.v $(SCAN_TOP_DIR)/stitched.v \
  +define+SCAN_TOP tests/scan/tb_scan_shift.sv
scan_files_fault = rtl/kf_pkg.sv $(scan_models) $(SCAN_SIM_DIR)/broken.v tests/scan/tb_scan_shift.sv
scan_files_lockup-fault = rtl/kf_pkg.sv $(scan_models) $(SCAN_PART_DIR)/stitched.v $(SCAN_SIM_DIR)/no_lockups.v \
  +define+SCAN_TOP tests/scan/tb_scan_shift.sv

# final netlists of the flow, with the chain reports of its own stitching
SCAN_FINAL_PART ?= $(BUILD)/kf_partition/final.v
SCAN_FINAL_TOP ?= $(BUILD)/brolga_kf/final.v
SCAN_REPORT_PART ?= $(BUILD)/kf_partition/pnr/scan_chains.rpt
SCAN_REPORT_TOP ?= $(BUILD)/brolga_kf/pnr/scan_chains.rpt
scan_files_final-kf_partition = rtl/kf_pkg.sv $(scan_models) $(SCAN_FINAL_PART) tests/scan/tb_scan_shift.sv
scan_files_final-brolga_kf = rtl/kf_pkg.sv $(scan_models) $(SCAN_FINAL_PART) $(SCAN_FINAL_TOP) \
  +define+SCAN_TOP tests/scan/tb_scan_shift.sv
scan_files_final-fault = rtl/kf_pkg.sv $(scan_models) $(SCAN_SIM_DIR)/final_broken.v tests/scan/tb_scan_shift.sv
scan_files_final-lockup-fault = rtl/kf_pkg.sv $(scan_models) $(SCAN_FINAL_PART) $(SCAN_SIM_DIR)/final_no_lockups.v \
  +define+SCAN_TOP tests/scan/tb_scan_shift.sv

.PHONY: scan-stitch scan-shift scan-shift-kf_partition scan-shift-brolga_kf scan-shift-fault scan-shift-lockup-fault scan-balance-fault
.PHONY: scan-shift-final scan-shift-final-kf_partition scan-shift-final-brolga_kf scan-shift-final-fault scan-shift-final-lockup-fault

# stitch a copy of each level's global placement and legalise it, as the placement stage does
scan_placed_kf_partition = $(BUILD)/kf_partition/pnr/4_global_place.odb
scan_placed_brolga_kf = $(BUILD)/brolga_kf/pnr/4_global_place.odb
scan_lefs_brolga_kf = $(BUILD)/kf_partition/views/kf_partition.lef
scan_libs_brolga_kf = $(BUILD)/kf_partition/views/kf_partition_slow.lib

scan-stitch: $(SCAN_PART_DIR)/stitched.v $(SCAN_TOP_DIR)/stitched.v

.SECONDEXPANSION:
$(SCAN_BUILD)/stitch/%/stitched.v: $$(scan_placed_$$*) flow/common/scan_stitch.tcl tests/scan/stitch_placed.tcl
	mkdir -p $(@D)
	cp $< $(@D)/placed.odb
	LEVEL=$* FLOW_DIR=flow PNR_OUT=$(@D) PLACED_DB=$(@D)/placed.odb SDC=constraints/$*.func.sdc \
	  BLOCK_LEFS="$(scan_lefs_$*)" BLOCK_LIBS="$(scan_libs_$*)" $(PNR) tests/scan/stitch_placed.tcl > $(@D)/stitch.log 2>&1 \
	  || { tail -25 $(@D)/stitch.log; exit 1; }
	grep '^scan:' $(@D)/stitch.log

$(SCAN_BUILD)/stitch/%/scan_chains.rpt: $(SCAN_BUILD)/stitch/%/stitched.v ;

scan-shift: scan-shift-kf_partition scan-shift-brolga_kf scan-shift-fault scan-shift-lockup-fault scan-balance-fault
scan-shift-final: scan-shift-final-kf_partition scan-shift-final-brolga_kf scan-shift-final-fault scan-shift-final-lockup-fault

# the kit's flops and latches switch Q in the same instant as their clock, so a bit can race
# into a flop whose clock passes one more gate; 50 ps on Q stands in for clock-to-output
$(SCAN_SIM_DIR)/cells.v: $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' $< > $@
	test $$(grep -c 'buf #0.05 (Q, int_fwire_IQ);' $@) -eq 14

$(SCAN_SIM_DIR)/kf_partition.lengths: $(SCAN_PART_DIR)/scan_chains.rpt scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --lengths $@ $<

# the top's own chains come first, then each partition's in the order of its scan ports
$(SCAN_SIM_DIR)/brolga_kf.lengths: $(SCAN_TOP_DIR)/scan_chains.rpt $(SCAN_PART_DIR)/scan_chains.rpt scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --lengths $@ $(SCAN_TOP_DIR)/scan_chains.rpt '$(SCAN_PART_DIR)/scan_chains.rpt*4'

$(SCAN_SIM_DIR)/final-kf_partition.lengths: $(SCAN_REPORT_PART) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --lengths $@ $<

$(SCAN_SIM_DIR)/final-brolga_kf.lengths: $(SCAN_REPORT_TOP) $(SCAN_REPORT_PART) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --lengths $@ $(SCAN_REPORT_TOP) '$(SCAN_REPORT_PART)*4'

$(SCAN_SIM_DIR)/fault.lengths: $(SCAN_SIM_DIR)/kf_partition.lengths
	cp $< $@

$(SCAN_SIM_DIR)/lockup-fault.lengths: $(SCAN_SIM_DIR)/brolga_kf.lengths
	cp $< $@

$(SCAN_SIM_DIR)/final-fault.lengths: $(SCAN_SIM_DIR)/final-kf_partition.lengths
	cp $< $@

$(SCAN_SIM_DIR)/final-lockup-fault.lengths: $(SCAN_SIM_DIR)/final-brolga_kf.lengths
	cp $< $@

$(SCAN_SIM_DIR)/broken.v: $(SCAN_PART_DIR)/stitched.v tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py swap $< $@

$(SCAN_SIM_DIR)/no_lockups.v: $(SCAN_TOP_DIR)/stitched.v tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py lockups $< $@

$(SCAN_SIM_DIR)/final_broken.v: $(SCAN_FINAL_PART) tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py swap $< $@

$(SCAN_SIM_DIR)/final_no_lockups.v: $(SCAN_FINAL_TOP) tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py lockups $< $@

$(SCAN_SIM_DIR)/%.f: $(SCAN_SIM_DIR)/cells.v
	echo $(scan_files_$*) | tr ' ' '\n' > $@

scan-shift-kf_partition scan-shift-brolga_kf scan-shift-final-kf_partition scan-shift-final-brolga_kf: scan-shift-%: $(SCAN_SIM_DIR)/%.f $(SCAN_SIM_DIR)/%.lengths
	$(call scan_simulate,tb_scan_shift,$<,+lengths=$(SCAN_SIM_DIR)/$*.lengths) > $(SCAN_SIM_DIR)/$*.log 2>&1 \
	  || { grep -E '^(chain|scan)|rror' $(SCAN_SIM_DIR)/$*.log | head -60; exit 1; }
	grep -E '^(chain [0-9]+:|scan shift)' $(SCAN_SIM_DIR)/$*.log

# the check must fail on a netlist whose chains are broken, and on the top without its lockup latches
scan-shift-fault scan-shift-lockup-fault scan-shift-final-fault scan-shift-final-lockup-fault: scan-shift-%: $(SCAN_SIM_DIR)/%.f $(SCAN_SIM_DIR)/%.lengths
	! $(call scan_simulate,tb_scan_shift,$<,+lengths=$(SCAN_SIM_DIR)/$*.lengths) > $(SCAN_SIM_DIR)/$*.log 2>&1
	grep -E 'does not shift its pattern intact' $(SCAN_SIM_DIR)/$*.log

scan-shift-fault: $(SCAN_SIM_DIR)/broken.v
scan-shift-lockup-fault: $(SCAN_SIM_DIR)/no_lockups.v
scan-shift-final-fault: $(SCAN_SIM_DIR)/final_broken.v
scan-shift-final-lockup-fault: $(SCAN_SIM_DIR)/final_no_lockups.v
scan-shift-final-kf_partition: $(SCAN_FINAL_PART)
scan-shift-final-brolga_kf scan-shift-final-lockup-fault: $(SCAN_FINAL_PART) $(SCAN_FINAL_TOP)

# the balance check must reject chains of unequal length and a chain that ends on a synchroniser
scan-balance-fault:
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_chains.py tests/cases/scan/unbalanced.rpt > $(SCAN_SIM_DIR)/balance_fault.log; test $$? -eq 1
	test $$(grep -c '^MISS' $(SCAN_SIM_DIR)/balance_fault.log) -eq 2

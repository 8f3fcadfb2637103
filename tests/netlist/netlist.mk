# memory BIST and scan capture on the final netlists of both levels
ifndef SIM
include tools/tools.mk
endif
include tools/netlist_sim.mk

BUILD ?= build
NETLIST_OUT ?= $(BUILD)/netlist
SCAN_BUILD ?= $(NETLIST_OUT)/scan
include tests/scan/scan.mk

.DEFAULT_GOAL := netlist
NETLIST_PART = $(SCAN_FINAL_PART)
NETLIST_TOP = $(SCAN_FINAL_TOP)
CHECK = python3 tests/netlist/check_netlist.py

.PHONY: netlist netlist-bist netlist-bist-clean netlist-bist-fault netlist-bist-expect-fault
.PHONY: netlist-bist-sdf netlist-bist-sdf-slow netlist-bist-sdf-fast
.PHONY: netlist-scan netlist-scan-kf_partition netlist-scan-brolga_kf netlist-scan-fault netlist-scan-capture-fault
.PHONY: netlist-scan-late-kf_partition netlist-scan-late-brolga_kf netlist-scan-late-fault

netlist: netlist-bist netlist-scan
netlist-bist: netlist-bist-clean netlist-bist-fault netlist-bist-expect-fault
netlist-scan: netlist-scan-kf_partition netlist-scan-brolga_kf netlist-scan-fault netlist-scan-capture-fault \
  netlist-scan-late-kf_partition netlist-scan-late-brolga_kf netlist-scan-late-fault

# memory BIST through the TAP
bist_files = rtl/kf_pkg.sv $(scan_models) $(NETLIST_PART) $(NETLIST_TOP) tb/kf_tap_driver.sv \
  tests/netlist/sram_stuck_at.sv tests/netlist/tb_netlist_bist.sv
BIST_STUCK_AT = u_part1.u_map.g_bank[2]:5a:7:1,u_hit_buffer.g_bank[5]:c3:20:0
bist_plusargs_clean =
bist_plusargs_fault = '+stuck_at=$(BIST_STUCK_AT)'

# a run's wall time goes into its log for the run record
timed = start=$$(date +%s); $(1); status=$$?; echo "run time $$(( $$(date +%s) - start )) s" >> $(2); test $$status -eq 0

$(NETLIST_OUT)/bist.f: $(SCAN_SIM_DIR)/cells.v
	mkdir -p $(@D)
	printf '%s\n' $(bist_files) > $@

netlist-bist-clean netlist-bist-fault: netlist-bist-%: $(NETLIST_OUT)/bist.f $(NETLIST_PART) $(NETLIST_TOP)
	$(call timed,$(call netlist_simulate,tb_netlist_bist,$<,$(bist_plusargs_$*)) > $(NETLIST_OUT)/bist_$*.log 2>&1,$(NETLIST_OUT)/bist_$*.log) \
	  || { tail -20 $(NETLIST_OUT)/bist_$*.log; exit 1; }
	$(CHECK) bist $(NETLIST_OUT)/bist_$*.log tests/netlist/bist_$*.expect

# the check must refuse the fault run against a list short of one failing SRAM, and against
# one that adds a passing SRAM
netlist-bist-expect-fault: netlist-bist-fault
	sed '$$d' tests/netlist/bist_fault.expect > $(NETLIST_OUT)/bist_short.expect
	{ cat tests/netlist/bist_fault.expect; echo part3.map_bank0; } > $(NETLIST_OUT)/bist_extra.expect
	! $(CHECK) bist $(NETLIST_OUT)/bist_fault.log $(NETLIST_OUT)/bist_short.expect
	! $(CHECK) bist $(NETLIST_OUT)/bist_fault.log $(NETLIST_OUT)/bist_extra.expect

# the same runs with sign-off's delays of both levels at the slow and the fast corner
SIGNOFF_BUILD ?= $(BUILD)/signoff
SDF_DIR = $(NETLIST_OUT)/sdf
STDCELL_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
corner_slow = slow_1p08V_125C
corner_fast = fast_1p32V_m40C
sram_corner_slow = slow_1p08V_125C
sram_corner_fast = fast_1p32V_m55C
sdf_libs = $(STDCELL_LIBS)/sg13g2_stdcell_$(corner_$(2)).lib $(SRAM_LIBS)/RM_IHPSG13_1P_256x32_c2_bm_bist_$(sram_corner_$(2)).lib \
  $(if $(filter brolga_kf,$(1)),$(BUILD)/kf_partition/views/kf_partition_$(2).lib)

OPENROAD ?= openroad
write_sdf = mkdir -p $(SDF_DIR) && SDF_LIBS="$(call sdf_libs,$(1),$(2))" SDF_DB=$(SIGNOFF_BUILD)/$(1)/layout/final.odb \
  SDF_SPEF=$(SIGNOFF_BUILD)/$(1)/parasitics/$(corner_$(2)).spef SDF_SDC=constraints/$(1).mbist.sdc SDF_OUT=$@ \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit tests/netlist/write_sdf.tcl > $(@:.sdf=.log) 2>&1 \
  || { tail -20 $(@:.sdf=.log); exit 1; }

$(SDF_DIR)/kf_partition_%.sdf: tests/netlist/write_sdf.tcl
	$(call write_sdf,kf_partition,$*)

$(SDF_DIR)/brolga_kf_%.sdf: tests/netlist/write_sdf.tcl
	$(call write_sdf,brolga_kf,$*)

netlist-bist-sdf: netlist-bist-sdf-slow netlist-bist-sdf-fast

sdf_annotations = tb_netlist_bist.dut=$(SDF_DIR)/brolga_kf_$(1).sdf \
  $(foreach part,0 1 2 3,tb_netlist_bist.dut.u_part$(part)=$(SDF_DIR)/kf_partition_$(1).sdf)

$(NETLIST_OUT)/bist_sdf.f:
	mkdir -p $(@D)
	printf '%s\n' $(subst $(SCAN_SIM_DIR)/cells.v,$(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v,$(bist_files)) > $@

# the fault run goes with each corner, so that a stuck cell is still seen through the delays
netlist-bist-sdf-slow netlist-bist-sdf-fast: netlist-bist-sdf-%: $(NETLIST_OUT)/bist_sdf.f $(SDF_DIR)/brolga_kf_%.sdf $(SDF_DIR)/kf_partition_%.sdf
	for run in clean fault; do \
	  log=$(NETLIST_OUT)/bist_sdf_$*_$$run.log; \
	  plusargs="$$( [ $$run = fault ] && echo '+stuck_at=$(BIST_STUCK_AT)' )"; \
	  $(call timed,$(call netlist_simulate_sdf,tb_netlist_bist,$<,$$plusargs,$(call sdf_annotations,$*),$(NETLIST_OUT)/timing_checks_$*_$$run.tsv) > $$log 2>&1,$$log) \
	    || { tail -20 $$log; exit 1; }; \
	  $(CHECK) bist $$log tests/netlist/bist_$$run.expect || exit 1; \
	  grep -h '^\[tchk\]' $$log; \
	done

# scan: one capture cycle between a load and an unload, on each level
$(NETLIST_OUT)/probes/kf_partition/capture_probes.svh: $(SCAN_REPORT_PART) tests/netlist/capture_probes.py
	mkdir -p $(@D)
	python3 tests/netlist/capture_probes.py $(SCAN_REPORT_PART) --output $@

$(NETLIST_OUT)/probes/brolga_kf/capture_probes.svh: $(SCAN_REPORT_TOP) $(SCAN_REPORT_PART) tests/netlist/capture_probes.py
	mkdir -p $(@D)
	python3 tests/netlist/capture_probes.py $(SCAN_REPORT_TOP) $(SCAN_REPORT_PART)=u_part0,u_part1,u_part2,u_part3 --output $@

capture_netlist_kf_partition = $(NETLIST_PART)
capture_netlist_brolga_kf = $(NETLIST_PART) $(NETLIST_TOP) +define+SCAN_TOP
capture_netlist_fault = $(SCAN_SIM_DIR)/final_broken.v
capture_netlist_capture-fault = $(NETLIST_OUT)/scan_enable_tied.v
capture_netlist_late-fault = $(NETLIST_PART) $(NETLIST_OUT)/top_scan_enable_tied.v +define+SCAN_TOP
capture_probes_kf_partition = kf_partition
capture_probes_brolga_kf = brolga_kf
capture_probes_fault = kf_partition
capture_probes_capture-fault = kf_partition
capture_probes_late-fault = brolga_kf
capture_chains_kf_partition = 9
capture_chains_brolga_kf = 42
capture_chains_fault = 9
capture_chains_capture-fault = 9
capture_chains_late-fault = 42
capture_window_late-fault = +late_capture
netlist_files = $(filter %.v,$(1))

.SECONDEXPANSION:
$(NETLIST_OUT)/capture-%.f: $$(NETLIST_OUT)/probes/$$(capture_probes_$$*)/capture_probes.svh $(SCAN_SIM_DIR)/cells.v
	printf '%s\n' rtl/kf_pkg.sv $(scan_models) $(capture_netlist_$*) +define+SCAN_CAPTURE \
	  +incdir+$(NETLIST_OUT)/probes/$(capture_probes_$*) tests/scan/tb_scan_shift.sv > $@

$(NETLIST_OUT)/capture-%.lengths: $(SCAN_SIM_DIR)/final-$$(capture_probes_$$*).lengths
	cp $< $@

netlist-scan-kf_partition netlist-scan-brolga_kf: netlist-scan-%: $(NETLIST_OUT)/capture-%.f $(NETLIST_OUT)/capture-%.lengths
	$(call timed,$(call netlist_simulate,tb_scan_shift,$<,+lengths=$(NETLIST_OUT)/capture-$*.lengths) > $(NETLIST_OUT)/capture-$*.log 2>&1,$(NETLIST_OUT)/capture-$*.log) \
	  || { grep -E '^(chain|capture|scan)|rror' $(NETLIST_OUT)/capture-$*.log | head -60; exit 1; }
	$(CHECK) scan $(NETLIST_OUT)/capture-$*.log $(capture_chains_$*)

# the same capture with scan_en low from three quarters of a period to three quarters of the
# next, so that a falling edge falls inside it and every falling-edge flop is observed
netlist-scan-late-kf_partition netlist-scan-late-brolga_kf: netlist-scan-late-%: $(NETLIST_OUT)/capture-%.f $(NETLIST_OUT)/capture-%.lengths
	$(call timed,$(call netlist_simulate,tb_scan_shift,$<,+lengths=$(NETLIST_OUT)/capture-$*.lengths +late_capture) > $(NETLIST_OUT)/capture-late-$*.log 2>&1,$(NETLIST_OUT)/capture-late-$*.log) \
	  || { grep -E '^(chain|capture|scan)|rror' $(NETLIST_OUT)/capture-late-$*.log | head -60; exit 1; }
	$(CHECK) scan $(NETLIST_OUT)/capture-late-$*.log $(capture_chains_$*)

# the check must fail on a partition whose chains are broken, and on netlists whose flops all
# take their scan input in the capture cycle, which still load their chains: the partition in
# the early window and the top's own flops in the late one
netlist-scan-fault netlist-scan-capture-fault netlist-scan-late-fault: netlist-scan-%: $(NETLIST_OUT)/capture-%.f $(NETLIST_OUT)/capture-%.lengths $$(call netlist_files,$$(capture_netlist_$$*))
	-$(call timed,$(call netlist_simulate,tb_scan_shift,$<,+lengths=$(NETLIST_OUT)/capture-$*.lengths $(capture_window_$*)) > $(NETLIST_OUT)/capture-$*.log 2>&1,$(NETLIST_OUT)/capture-$*.log)
	$(CHECK) scan $(NETLIST_OUT)/capture-$*.log $(capture_chains_$*) > $(NETLIST_OUT)/capture-$*.check; test $$? -eq 1
	! grep -E 'chains (shifted|captured), expected' $(NETLIST_OUT)/capture-$*.check
	grep -c 'bits wrong' $(NETLIST_OUT)/capture-$*.check
	$(if $(filter capture-fault late-fault,$*),! grep 'not loaded' $(NETLIST_OUT)/capture-$*.check)
	tail -1 $(NETLIST_OUT)/capture-$*.check

$(NETLIST_OUT)/scan_enable_tied.v: $(NETLIST_PART) tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py scan-enable $< $@

$(NETLIST_OUT)/top_scan_enable_tied.v: $(NETLIST_TOP) tests/scan/break_netlist.py
	mkdir -p $(@D)
	python3 tests/scan/break_netlist.py scan-enable $< $@

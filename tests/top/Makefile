# unit benches of the top's own units
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/top
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_FLAGS := --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4
RTL := $(ROOT)/rtl
CELLS := $(ROOT)/tests/part/sg13g2_slgcp_1.sv
WRAPPERS := $(RTL)/kf_pkg.sv $(RTL)/kf_clock_gate.sv $(RTL)/kf_sync.sv $(RTL)/kf_reset_sync.sv $(CELLS)

DISPATCH_FILES := $(WRAPPERS) $(RTL)/kf_sram_256x32.sv $(RTL)/kf_mbist.sv $(SRAM_FILES) \
  $(RTL)/kf_hit_intake.sv $(RTL)/kf_hit_buffer.sv $(RTL)/kf_dispatcher.sv tb_dispatch.sv
MERGE_FILES := $(WRAPPERS) $(RTL)/kf_merge_stage.sv $(RTL)/kf_result_merge.sv tb_merge.sv
BRIDGE_FILES := $(WRAPPERS) $(RTL)/kf_regs.sv $(RTL)/kf_ahb_bridge.sv tb_bridge.sv
TAP_FILES := $(WRAPPERS) $(RTL)/kf_tap.sv tb_tap.sv
BIST_FILES := $(WRAPPERS) $(RTL)/kf_sram_256x32.sv $(RTL)/kf_mbist.sv $(SRAM_FILES) \
  $(RTL)/kf_hit_intake.sv $(RTL)/kf_hit_buffer.sv $(RTL)/kf_dispatcher.sv $(RTL)/kf_merge_stage.sv \
  $(RTL)/kf_result_merge.sv $(RTL)/kf_regs.sv $(RTL)/kf_ahb_bridge.sv $(RTL)/kf_tap.sv \
  $(RTL)/kf_mbist_sequencer.sv $(RTL)/brolga_kf.sv partition_model.sv tb_bist.sv

BENCHES := dispatch merge bridge tap bist
dispatch_FILES := $(DISPATCH_FILES)
merge_FILES := $(MERGE_FILES)
bridge_FILES := $(BRIDGE_FILES)
tap_FILES := $(TAP_FILES)
bist_FILES := $(BIST_FILES)

include $(ROOT)/tools/tools.mk

.PHONY: all sim $(BENCHES) faults merge-credit-fault merge-arrival-assert-fault $(addsuffix -fault,$(BENCHES)) $(addsuffix -sim,$(BENCHES))

all: $(BENCHES) faults sim

sim: $(addsuffix -sim,$(BENCHES))

faults: $(addsuffix -fault,$(BENCHES)) merge-credit-fault merge-arrival-assert-fault

$(BUILD)/dispatch/Vtb_dispatch: $(DISPATCH_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_dispatch -Mdir $(@D) $(DISPATCH_FILES)

$(BUILD)/merge/Vtb_merge: $(MERGE_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_merge -Mdir $(@D) $(MERGE_FILES)

$(BUILD)/bridge/Vtb_bridge: $(BRIDGE_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_bridge -Mdir $(@D) $(BRIDGE_FILES)

$(BUILD)/tap/Vtb_tap: $(TAP_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_tap -Mdir $(@D) $(TAP_FILES)

$(BUILD)/bist/Vtb_bist: $(BIST_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_bist -Mdir $(@D) $(BIST_FILES)

.SECONDEXPANSION:
$(BENCHES): %: $$(BUILD)/$$*/Vtb_$$*
	$< | tee $(BUILD)/$*.log
	grep -q "^PASS tb_$*" $(BUILD)/$*.log

# every bench must fail when told to expect a wrong answer
$(addsuffix -fault,$(BENCHES)): %-fault: $$(BUILD)/$$*/Vtb_$$*
	! $< +fault > $(BUILD)/$*-fault.log 2>&1
	grep -q -E "^FAIL tb_$*|Error" $(BUILD)/$*-fault.log

# the merge bench must fail when its partitions start with a credit more than the queue holds
merge-credit-fault: $(BUILD)/merge/Vtb_merge
	! $< +extra_credit > $(BUILD)/merge-credit-fault.log 2>&1
	grep -q "sent a result while all .* entries were taken" $(BUILD)/merge-credit-fault.log

# and with the bench's own check of that overrun off, the merge's assertion must fire
merge-arrival-assert-fault: $(BUILD)/merge/Vtb_merge
	! $< +extra_credit_unchecked > $(BUILD)/merge-arrival-assert-fault.log 2>&1
	grep -q "no_arrival_beyond_queue" $(BUILD)/merge-arrival-assert-fault.log

# the same benches in the four-state simulator
$(addsuffix -sim,$(BENCHES)): %-sim:
	mkdir -p $(BUILD)
	$(SIM) +define+FUNCTIONAL $($*_FILES) --top tb_$* --timescale 1ns/1ps > $(BUILD)/$*-sim.log 2>&1
	grep -q "^PASS tb_$*" $(BUILD)/$*-sim.log

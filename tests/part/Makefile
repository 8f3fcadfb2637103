# unit benches of the wrappers, the memory BIST engine and the partition
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/part
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_FLAGS := --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4

MBIST_FILES := $(ROOT)/tests/part/tb_mbist.sv $(ROOT)/tests/part/sg13g2_slgcp_1.sv \
  $(ROOT)/rtl/kf_mbist.sv $(ROOT)/rtl/kf_clock_gate.sv $(ROOT)/rtl/kf_sram_256x32.sv $(SRAM_FILES)

.PHONY: all mbist mbist-violation

all: mbist mbist-violation

$(BUILD)/mbist/Vtb_mbist: $(MBIST_FILES)
	verilator $(VERILATOR_FLAGS) --top-module tb_mbist -Mdir $(BUILD)/mbist $(MBIST_FILES)

mbist: $(BUILD)/mbist/Vtb_mbist
	$< | tee $(BUILD)/mbist.log
	grep -q "^PASS tb_mbist" $(BUILD)/mbist.log

# the idle-rule assertion must fire on a forced enable during the changeover
mbist-violation: $(BUILD)/mbist/Vtb_mbist
	! $< +violate > $(BUILD)/mbist-violation.log 2>&1
	grep -q "idle_before_and_at_bist_enable_change" $(BUILD)/mbist-violation.log

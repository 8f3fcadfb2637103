# unit benches of the wrappers, the memory BIST engine and the partition
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/part
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR_FLAGS := --binary --timing --assert -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4

MBIST_FILES := $(ROOT)/tests/part/tb_mbist.sv $(ROOT)/tests/part/sg13g2_slgcp_1.sv \
  $(ROOT)/rtl/kf_mbist.sv $(ROOT)/rtl/kf_clock_gate.sv $(ROOT)/rtl/kf_sram_256x32.sv $(SRAM_FILES)

.PHONY: all sync mbist mbist-violation

all: sync mbist mbist-violation

SYNC_FILES := $(ROOT)/tests/part/tb_sync.sv $(ROOT)/rtl/kf_sync.sv $(ROOT)/rtl/kf_reset_sync.sv

$(BUILD)/sync/Vtb_sync: $(SYNC_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_sync -Mdir $(BUILD)/sync $(SYNC_FILES)

sync: $(BUILD)/sync/Vtb_sync
	$< | tee $(BUILD)/sync.log
	grep -q "^PASS tb_sync" $(BUILD)/sync.log

$(BUILD)/mbist/Vtb_mbist: $(MBIST_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_mbist -Mdir $(BUILD)/mbist $(MBIST_FILES)

mbist: $(BUILD)/mbist/Vtb_mbist
	$< | tee $(BUILD)/mbist.log
	grep -q "^PASS tb_mbist" $(BUILD)/mbist.log

# the idle-rule assertion must fire on a forced enable during the changeover
mbist-violation: $(BUILD)/mbist/Vtb_mbist
	! $< +violate > $(BUILD)/mbist-violation.log 2>&1
	grep -q "idle_before_and_at_bist_enable_change" $(BUILD)/mbist-violation.log

PARTITION_RTL := $(addprefix $(ROOT)/rtl/,kf_pkg.sv kf_sync.sv kf_reset_sync.sv kf_clock_gate.sv kf_sram_256x32.sv \
  kf_mbist.sv kf_mac.sv kf_recip.sv kf_lane.sv kf_layer_table.sv kf_map.sv kf_part_ingress.sv kf_part_egress.sv \
  kf_partition.sv)
PARTITION_FILES := $(ROOT)/tests/part/tb_partition.sv $(ROOT)/tests/part/sg13g2_slgcp_1.sv $(PARTITION_RTL) $(SRAM_FILES)

.PHONY: partition
all: partition

$(BUILD)/partition/Vtb_partition: $(PARTITION_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --timescale 1ns/1ps --top-module tb_partition -Mdir $(BUILD)/partition $(PARTITION_FILES)

partition: $(BUILD)/partition/Vtb_partition
	$< +cases=$(ROOT)/tests/cases | tee $(BUILD)/partition.log
	grep -q "^PASS tb_partition" $(BUILD)/partition.log

# the map's held-request assertion must fire when the request's fields change before the answer
.PHONY: partition-held-fault
all: partition-held-fault

partition-held-fault: $(BUILD)/partition/Vtb_partition
	! $< +cases=$(ROOT)/tests/cases +early_release > $(BUILD)/partition-held-fault.log 2>&1
	grep -q "request_held_until_answer" $(BUILD)/partition-held-fault.log

EGRESS_FILES := $(ROOT)/rtl/kf_pkg.sv $(ROOT)/rtl/kf_part_egress.sv $(ROOT)/tests/part/tb_egress.sv

.PHONY: egress egress-credit-fault egress-held-fault
all: egress egress-credit-fault egress-held-fault

$(BUILD)/egress/Vtb_egress: $(EGRESS_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module tb_egress -Mdir $(BUILD)/egress $(EGRESS_FILES)

egress: $(BUILD)/egress/Vtb_egress
	$< | tee $(BUILD)/egress.log
	grep -q "^PASS tb_egress" $(BUILD)/egress.log

# the credit-step assertion must fire on a credit returned beyond those spent
egress-credit-fault: $(BUILD)/egress/Vtb_egress
	! $< +extra_credit > $(BUILD)/egress-credit-fault.log 2>&1
	grep -q "no_credit_beyond_queue" $(BUILD)/egress-credit-fault.log

# the held-word assertion must fire on a lane that replaces its result while it is sent
egress-held-fault: $(BUILD)/egress/Vtb_egress
	! $< +fast_lane > $(BUILD)/egress-held-fault.log 2>&1
	grep -q "word_held_while_sent" $(BUILD)/egress-held-fault.log

# the same benches in the second simulator, which runs four-state
include $(ROOT)/tools/tools.mk

.PHONY: partition-sim
all: partition-sim

partition-sim: $(PARTITION_FILES)
	mkdir -p $(BUILD)
	$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top tb_partition $(PARTITION_FILES) +cases=$(ROOT)/tests/cases > $(BUILD)/partition-sim.log 2>&1 || { tail -20 $(BUILD)/partition-sim.log; exit 1; }
	grep -q "^PASS tb_partition" $(BUILD)/partition-sim.log

.PHONY: egress-sim
all: egress-sim

egress-sim: $(EGRESS_FILES)
	mkdir -p $(BUILD)
	$(SIM) -DFUNCTIONAL --timescale 1ns/1ps --top tb_egress $(EGRESS_FILES) > $(BUILD)/egress-sim.log 2>&1 || { tail -20 $(BUILD)/egress-sim.log; exit 1; }
	grep -q "^PASS tb_egress" $(BUILD)/egress-sim.log

# four-state reset check of the top on RTL
ifndef SIM
include tools/tools.mk
endif

PDK_ROOT ?= /opt/pdk
XCHECK_BUILD ?= build/xcheck
XCHECK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/brolga_kf.json"))["files"]))')
XCHECK_FILES = +define+FUNCTIONAL \
  $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(XCHECK_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.v tb/cells/sg13g2_dllrq_1.v $(XCHECK_RTL) tests/xcheck/tb_reset_x.sv
XCHECK_SEED ?= 1

.PHONY: xcheck test-xcheck

$(XCHECK_BUILD)/files.f: designs/brolga_kf.json tests/xcheck/xcheck.mk
	mkdir -p $(@D)
	printf '%s\n' $(XCHECK_FILES) > $@

$(XCHECK_BUILD)/fault.f: $(XCHECK_BUILD)/files.f
	{ echo +define+XCHECK_X_SEED_VALID; cat $<; } > $@

xcheck: $(XCHECK_BUILD)/files.f
	$(SIM) -f $< --top tb_reset_x --seed $(XCHECK_SEED) > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || { grep -E 'xcheck|rror' $(XCHECK_BUILD)/xcheck.log | head -40; exit 1; }
	grep -E '^xcheck' $(XCHECK_BUILD)/xcheck.log

# the check must fail when seed_valid is driven unknown, naming seed_ready
test-xcheck: $(XCHECK_BUILD)/fault.f
	! $(SIM) -f $< --top tb_reset_x --seed $(XCHECK_SEED) > $(XCHECK_BUILD)/fault.log 2>&1
	grep -E 'xcheck: seed_ready is' $(XCHECK_BUILD)/fault.log
	grep -E 'xcheck FAIL' $(XCHECK_BUILD)/fault.log

# equivalence of each level's latest netlist with its RTL, in functional mode
EQUIVALENCE_LEVELS = $(if $(LEVEL),$(LEVEL),$(LEVELS))
EQUIVALENCE_BUDGET ?= 1800
equivalence_fault_port_kf_partition = cfg_ack
equivalence_fault_port_brolga_kf = trk_valid

equivalence_dir = $(BUILD)/equivalence/$(1)
equivalence_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
equivalence_libs = $(equivalence_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(equivalence_kit)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# job fields from the design description
clock_list = $(shell python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' $(call design_json,$(1)))
clock_count = $(shell python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["clocks"]))' $(call design_json,$(1)))
reset_map = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(", ".join("%s: %d" % (r["port"], r["active"] == "high") for r in [d["reset"]] + (d.get("more_resets") or [])))' $(call design_json,$(1)))
liberty_list = $(subst $(eval) ,$(comma) ,$(foreach lib,$(equivalence_libs),'$(lib)'))

# the scan outputs are taken off the netlist, since the RTL ties them to zero until the chains are stitched
remove_scan_outputs = perl -0pe 's/^(module\s+\S+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/mse; s/^(\s*)output\s+((?:\[\d+:\d+\]\s*)?)scan_out\s*;/$$1wire $$2scan_out;/m'

# $(call equivalence_run,FOLDER), in the resolved folder, because the checker refuses a path through a
# symbolic link and build/ may be one; the exit status is the checker's own
equivalence_run = folder=$$(readlink -f $(1)); start=$$(date +%s); \
  cd $$folder && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -h 'Verdict' $$folder/run.log; echo "exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

.PHONY: equivalence test-equivalence $(addprefix equivalence-,$(LEVELS)) $(addprefix test-equivalence-,$(LEVELS)) $(addprefix equivalence-inputs-,$(LEVELS))

equivalence: $(addprefix equivalence-,$(EQUIVALENCE_LEVELS))

# reference, netlist and job; the newest of the routed, clock-tree and placed databases and the synthesized
# netlist is taken, so that a stale layout is never checked
$(addprefix equivalence-inputs-,$(LEVELS)): equivalence-inputs-%: $(BUILD)/%/synth.v tools/equivalence.job.in
	rm -rf $(call equivalence_dir,$*)
	mkdir -p $(call equivalence_dir,$*)/in
	gatesyn ref --top $* $(foreach lib,$(equivalence_libs),--lib $(lib)) $(foreach module,$(hardened_$*),--blackbox $(module)) \
	  --remove-port scan_out --findings $(call equivalence_dir,$*)/in/ref.findings -o $(call equivalence_dir,$*)/in/ref.v \
	  $(call rtl_files,$*) > $(call equivalence_dir,$*)/ref.log 2>&1 || { tail -20 $(call equivalence_dir,$*)/ref.log; exit 1; }
	placed=$$(ls -t $(BUILD)/$*/pnr/8_eco.odb $(BUILD)/$*/pnr/8_route.odb $(BUILD)/$*/pnr/6_cts.odb $(BUILD)/$*/pnr/5_place.odb $< \
	  2>/dev/null | head -1); \
	if test $$placed != $<; then \
	  printf 'read_db %s\nwrite_verilog %s\n' $$placed $(call equivalence_dir,$*)/netlist.v > $(call equivalence_dir,$*)/write_netlist.tcl; \
	  $(PNR) $(call equivalence_dir,$*)/write_netlist.tcl > $(call equivalence_dir,$*)/write_netlist.log 2>&1 \
	    || { tail -20 $(call equivalence_dir,$*)/write_netlist.log; exit 1; }; \
	  echo "netlist from $$placed"; \
	else \
	  cp $< $(call equivalence_dir,$*)/netlist.v; \
	  echo "netlist from $<"; \
	fi
	$(remove_scan_outputs) $(call equivalence_dir,$*)/netlist.v > $(call equivalence_dir,$*)/in/net.v
	! grep -Eq '^\s*output.*\bscan_out\b' $(call equivalence_dir,$*)/in/net.v
	cp -r $(BUILD)/$*/stages $(call equivalence_dir,$*)/in/stages
	sed -e "s|@TOP@|$*|" -e "s|@LIBERTY@|$(liberty_list)|" -e "s|@CLOCKS@|$(call clock_list,$*)|" \
	  -e "s|@RESETS@|$(call reset_map,$*)|" -e "s|@CONTROL_RULE@|$(if $(filter 1,$(call clock_count,$*)),on,off)|" \
	  -e "s|@BUDGET@|$(EQUIVALENCE_BUDGET)|" tools/equivalence.job.in > $(call equivalence_dir,$*)/job.yaml
	mkdir -p $(call equivalence_dir,$*)/pairing/in
	cp $(call equivalence_dir,$*)/in/*.v $(call equivalence_dir,$*)/in/*.boxes $(call equivalence_dir,$*)/pairing/in/
	grep -Ev '^(mode|golden_x|reset|reset_cycles|hints|budget_wall_s):' $(call equivalence_dir,$*)/job.yaml > $(call equivalence_dir,$*)/pairing/job.yaml
	printf 'registers: paired\nsearch: points\nmax_reported_differences: 1000\nbudget_wall_s: 600\n' >> $(call equivalence_dir,$*)/pairing/job.yaml

# every register of the RTL must have a partner in the netlist, or be one that nothing reads; the netlist may add
# only scan lockup latches, which are transparent in the scan path alone, and spare flops that nothing reads
equivalence_pairing = folder=$$(readlink -f $(1)); \
  ( cd $$folder && eqcheck --config job.yaml > run.log 2>&1 ); \
  python3 -c 'import json, sys, collections; \
    report = json.load(open(sys.argv[1])); \
    unmatched = report.get("diagnosis", {}).get("unmatched"); \
    unmatched is not None or sys.exit("no pairing in the report"); \
    bad = [u for u in unmatched if not (u["design"] == "golden" and u["cause"] == "dead") \
      and not (u["design"] == "candidate" and u["register"].startswith("scan_lockup_")) \
      and not (u["design"] == "candidate" and u["cause"] == "dead" and u["register"].startswith("spare_"))]; \
    print("pairing: %d unmatched, %s" % (len(unmatched), dict(collections.Counter((u["design"], u["cause"]) for u in unmatched)))); \
    [print("unexplained:", u) for u in bad]; \
    sys.exit(1 if bad else 0)' $$folder/report.json

$(addprefix equivalence-,$(LEVELS)): equivalence-%: equivalence-inputs-%
	@$(call equivalence_pairing,$(call equivalence_dir,$*)/pairing)
	@$(call equivalence_run,$(call equivalence_dir,$*))

# the step must fail on a netlist with one output inverted
test-equivalence: $(addprefix test-equivalence-,$(EQUIVALENCE_LEVELS))

$(addprefix test-equivalence-,$(LEVELS)): test-equivalence-%: equivalence-inputs-%
	rm -rf $(call equivalence_dir,$*_fault)
	cp -r $(call equivalence_dir,$*) $(call equivalence_dir,$*_fault)
	perl -0pi -e 's/\.(Q|X|Y)\($(equivalence_fault_port_$*)\)/.$$1($(equivalence_fault_port_$*)_fault)/ or die "no driver of $(equivalence_fault_port_$*)\n"; \
	  s/^(module\s[^;]*;\n)/$$1 wire $(equivalence_fault_port_$*)_fault;\n/m; \
	  s/\nendmodule/\n sg13g2_inv_1 fault_inverter (.A($(equivalence_fault_port_$*)_fault), .Y($(equivalence_fault_port_$*)));\nendmodule/' \
	  $(call equivalence_dir,$*_fault)/in/net.v
	@( $(call equivalence_run,$(call equivalence_dir,$*_fault)) ); test $$? -eq 1

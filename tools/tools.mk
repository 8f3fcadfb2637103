# synthesis, place and route, simulation and equivalence
SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -no_splash -threads 4 -exit
SIM = poppy sim
EQCHECK = eqcheck --config

# $(call synthesize,LEVEL,OUT_DIR,HARDENED_MODULES,RESET_PORTS,RTL_FILES)
synthesize = $(SYNTH) $(1) $(2) $(foreach module,$(3),-blackbox $(module)) $(foreach port,$(4),-reset $(port)) $(5)

# $(call area_breakdown,LEVEL,OUT_DIR,KEPT_MODULES,RESET_PORTS,RTL_FILES)
area_breakdown = $(SYNTH:synth.tcl=area_breakdown.tcl) $(1) $(2) $(foreach module,$(3),-keep $(module)) $(foreach port,$(4),-reset $(port)) $(5)

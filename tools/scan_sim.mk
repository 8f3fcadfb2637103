# gate-level netlists run from the kit's cell models without their timing blocks, which the
# netlists carry no delays for
# $(call scan_simulate,TOP,FILE_LIST,PLUSARGS)
scan_simulate = $(SIM) -nospecify --top $(1) -f $(2) $(3)

# the layout's stages time mission mode with test_mode free, so that their repairs also meet the
# bound on the reset that test_mode takes straight from its pin to the flops in scan shift
source [file join [file dirname [info script]] kf_partition.func.sdc]
unset_case_analysis [get_ports test_mode]

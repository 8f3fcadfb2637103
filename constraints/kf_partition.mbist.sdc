# memory bist runs on the mission clock with test_mode and scan_en low, so that every reset is still released
# through its synchroniser, and its constraints are those of the mission mode
source [file dirname [info script]]/kf_partition.func.sdc

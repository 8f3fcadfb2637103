# memory bist runs on the mission clocks with test_mode and scan_en low, so that every reset is still released
# through its synchroniser, and its constraints are those of the mission mode
source [file dirname [info script]]/brolga_kf.func.sdc

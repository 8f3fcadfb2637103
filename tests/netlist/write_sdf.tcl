# delays of one level's finished layout at one corner, from sign-off's own extraction
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)

# the extraction names its hierarchy with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDF_SPEF)] 1]
read_spef $::env(SDF_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)

write_sdf -divider . -include_typ $::env(SDF_OUT)
puts "sdf: $::env(SDF_OUT)"

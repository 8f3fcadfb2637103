include = "signoff/kf_partition.limits.toml"
design = "designs/kf_partition.json"

[files]
synth = "build/kf_partition/synth.v"
def = "build/kf_partition/final.def"
gds = "build/kf_partition/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kf_partition.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/kf_partition.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/kf_partition.mbist.sdc"]

# supply
# the top feeds the partition through a via stack wherever one of its TopMetal2 straps crosses a
# TopMetal1 pin of the same net, 40 um apart along each pin; the sources below are written by
# scripts/partition_supply_sources.py from the top's power-grid DEF and the partition's abstract
[power]
sources.VDD = [
  ["TopMetal1", 39.80, 20.28], ["TopMetal1", 89.80, 20.28], ["TopMetal1", 139.80, 20.28], ["TopMetal1", 189.80, 20.28], ["TopMetal1", 239.80, 20.28], ["TopMetal1", 289.80, 20.28], ["TopMetal1", 339.80, 20.28], ["TopMetal1", 389.80, 20.28], ["TopMetal1", 439.80, 20.28], ["TopMetal1", 489.80, 20.28], ["TopMetal1", 539.80, 20.28], ["TopMetal1", 589.80, 20.28], ["TopMetal1", 639.80, 20.28], ["TopMetal1", 689.80, 20.28], ["TopMetal1", 739.80, 20.28], ["TopMetal1", 789.80, 20.28], ["TopMetal1", 839.80, 20.28], ["TopMetal1", 889.80, 20.28], ["TopMetal1", 939.80, 20.28], ["TopMetal1", 989.80, 20.28], ["TopMetal1", 1039.80, 20.28], ["TopMetal1", 1089.80, 20.28], ["TopMetal1", 1139.80, 20.28], ["TopMetal1", 1189.80, 20.28], ["TopMetal1", 1239.80, 20.28], ["TopMetal1", 1289.80, 20.28], ["TopMetal1", 1339.80, 20.28], ["TopMetal1", 1389.80, 20.28],
  ["TopMetal1", 39.80, 60.28], ["TopMetal1", 89.80, 60.28], ["TopMetal1", 139.80, 60.28], ["TopMetal1", 189.80, 60.28], ["TopMetal1", 239.80, 60.28], ["TopMetal1", 289.80, 60.28], ["TopMetal1", 339.80, 60.28], ["TopMetal1", 389.80, 60.28], ["TopMetal1", 439.80, 60.28], ["TopMetal1", 489.80, 60.28], ["TopMetal1", 539.80, 60.28], ["TopMetal1", 589.80, 60.28], ["TopMetal1", 639.80, 60.28], ["TopMetal1", 689.80, 60.28], ["TopMetal1", 739.80, 60.28], ["TopMetal1", 789.80, 60.28], ["TopMetal1", 839.80, 60.28], ["TopMetal1", 889.80, 60.28], ["TopMetal1", 939.80, 60.28], ["TopMetal1", 989.80, 60.28], ["TopMetal1", 1039.80, 60.28], ["TopMetal1", 1089.80, 60.28], ["TopMetal1", 1139.80, 60.28], ["TopMetal1", 1189.80, 60.28], ["TopMetal1", 1239.80, 60.28], ["TopMetal1", 1289.80, 60.28], ["TopMetal1", 1339.80, 60.28], ["TopMetal1", 1389.80, 60.28],
  ["TopMetal1", 39.80, 100.28], ["TopMetal1", 89.80, 100.28], ["TopMetal1", 139.80, 100.28], ["TopMetal1", 189.80, 100.28], ["TopMetal1", 239.80, 100.28], ["TopMetal1", 289.80, 100.28], ["TopMetal1", 339.80, 100.28], ["TopMetal1", 389.80, 100.28], ["TopMetal1", 439.80, 100.28], ["TopMetal1", 489.80, 100.28], ["TopMetal1", 539.80, 100.28], ["TopMetal1", 589.80, 100.28], ["TopMetal1", 639.80, 100.28], ["TopMetal1", 689.80, 100.28], ["TopMetal1", 739.80, 100.28], ["TopMetal1", 789.80, 100.28], ["TopMetal1", 839.80, 100.28], ["TopMetal1", 889.80, 100.28], ["TopMetal1", 939.80, 100.28], ["TopMetal1", 989.80, 100.28], ["TopMetal1", 1039.80, 100.28], ["TopMetal1", 1089.80, 100.28], ["TopMetal1", 1139.80, 100.28], ["TopMetal1", 1189.80, 100.28], ["TopMetal1", 1239.80, 100.28], ["TopMetal1", 1289.80, 100.28], ["TopMetal1", 1339.80, 100.28], ["TopMetal1", 1389.80, 100.28],
  ["TopMetal1", 39.80, 140.28], ["TopMetal1", 89.80, 140.28], ["TopMetal1", 139.80, 140.28], ["TopMetal1", 189.80, 140.28], ["TopMetal1", 239.80, 140.28], ["TopMetal1", 289.80, 140.28], ["TopMetal1", 339.80, 140.28], ["TopMetal1", 389.80, 140.28], ["TopMetal1", 439.80, 140.28], ["TopMetal1", 489.80, 140.28], ["TopMetal1", 539.80, 140.28], ["TopMetal1", 589.80, 140.28], ["TopMetal1", 639.80, 140.28], ["TopMetal1", 689.80, 140.28], ["TopMetal1", 739.80, 140.28], ["TopMetal1", 789.80, 140.28], ["TopMetal1", 839.80, 140.28], ["TopMetal1", 889.80, 140.28], ["TopMetal1", 939.80, 140.28], ["TopMetal1", 989.80, 140.28], ["TopMetal1", 1039.80, 140.28], ["TopMetal1", 1089.80, 140.28], ["TopMetal1", 1139.80, 140.28], ["TopMetal1", 1189.80, 140.28], ["TopMetal1", 1239.80, 140.28], ["TopMetal1", 1289.80, 140.28], ["TopMetal1", 1339.80, 140.28], ["TopMetal1", 1389.80, 140.28],
  ["TopMetal1", 39.80, 180.28], ["TopMetal1", 89.80, 180.28], ["TopMetal1", 139.80, 180.28], ["TopMetal1", 189.80, 180.28], ["TopMetal1", 239.80, 180.28], ["TopMetal1", 289.80, 180.28], ["TopMetal1", 339.80, 180.28], ["TopMetal1", 389.80, 180.28], ["TopMetal1", 439.80, 180.28], ["TopMetal1", 489.80, 180.28], ["TopMetal1", 539.80, 180.28], ["TopMetal1", 589.80, 180.28], ["TopMetal1", 639.80, 180.28], ["TopMetal1", 689.80, 180.28], ["TopMetal1", 739.80, 180.28], ["TopMetal1", 789.80, 180.28], ["TopMetal1", 839.80, 180.28], ["TopMetal1", 889.80, 180.28], ["TopMetal1", 939.80, 180.28], ["TopMetal1", 989.80, 180.28], ["TopMetal1", 1039.80, 180.28], ["TopMetal1", 1089.80, 180.28], ["TopMetal1", 1139.80, 180.28], ["TopMetal1", 1189.80, 180.28], ["TopMetal1", 1239.80, 180.28], ["TopMetal1", 1289.80, 180.28], ["TopMetal1", 1339.80, 180.28], ["TopMetal1", 1389.80, 180.28],
  ["TopMetal1", 39.80, 220.28], ["TopMetal1", 89.80, 220.28], ["TopMetal1", 139.80, 220.28], ["TopMetal1", 189.80, 220.28], ["TopMetal1", 239.80, 220.28], ["TopMetal1", 289.80, 220.28], ["TopMetal1", 339.80, 220.28], ["TopMetal1", 389.80, 220.28], ["TopMetal1", 439.80, 220.28], ["TopMetal1", 489.80, 220.28], ["TopMetal1", 539.80, 220.28], ["TopMetal1", 589.80, 220.28], ["TopMetal1", 639.80, 220.28], ["TopMetal1", 689.80, 220.28], ["TopMetal1", 739.80, 220.28], ["TopMetal1", 789.80, 220.28], ["TopMetal1", 839.80, 220.28], ["TopMetal1", 889.80, 220.28], ["TopMetal1", 939.80, 220.28], ["TopMetal1", 989.80, 220.28], ["TopMetal1", 1039.80, 220.28], ["TopMetal1", 1089.80, 220.28], ["TopMetal1", 1139.80, 220.28], ["TopMetal1", 1189.80, 220.28], ["TopMetal1", 1239.80, 220.28], ["TopMetal1", 1289.80, 220.28], ["TopMetal1", 1339.80, 220.28], ["TopMetal1", 1389.80, 220.28],
  ["TopMetal1", 39.80, 260.28], ["TopMetal1", 89.80, 260.28], ["TopMetal1", 139.80, 260.28], ["TopMetal1", 189.80, 260.28], ["TopMetal1", 239.80, 260.28], ["TopMetal1", 289.80, 260.28], ["TopMetal1", 339.80, 260.28], ["TopMetal1", 389.80, 260.28], ["TopMetal1", 439.80, 260.28], ["TopMetal1", 489.80, 260.28], ["TopMetal1", 539.80, 260.28], ["TopMetal1", 589.80, 260.28], ["TopMetal1", 639.80, 260.28], ["TopMetal1", 689.80, 260.28], ["TopMetal1", 739.80, 260.28], ["TopMetal1", 789.80, 260.28], ["TopMetal1", 839.80, 260.28], ["TopMetal1", 889.80, 260.28], ["TopMetal1", 939.80, 260.28], ["TopMetal1", 989.80, 260.28], ["TopMetal1", 1039.80, 260.28], ["TopMetal1", 1089.80, 260.28], ["TopMetal1", 1139.80, 260.28], ["TopMetal1", 1189.80, 260.28], ["TopMetal1", 1239.80, 260.28], ["TopMetal1", 1289.80, 260.28], ["TopMetal1", 1339.80, 260.28], ["TopMetal1", 1389.80, 260.28],
  ["TopMetal1", 39.80, 300.28], ["TopMetal1", 89.80, 300.28], ["TopMetal1", 139.80, 300.28], ["TopMetal1", 189.80, 300.28], ["TopMetal1", 239.80, 300.28], ["TopMetal1", 289.80, 300.28], ["TopMetal1", 339.80, 300.28], ["TopMetal1", 389.80, 300.28], ["TopMetal1", 439.80, 300.28], ["TopMetal1", 489.80, 300.28], ["TopMetal1", 539.80, 300.28], ["TopMetal1", 589.80, 300.28], ["TopMetal1", 639.80, 300.28], ["TopMetal1", 689.80, 300.28], ["TopMetal1", 739.80, 300.28], ["TopMetal1", 789.80, 300.28], ["TopMetal1", 839.80, 300.28], ["TopMetal1", 889.80, 300.28], ["TopMetal1", 939.80, 300.28], ["TopMetal1", 989.80, 300.28], ["TopMetal1", 1039.80, 300.28], ["TopMetal1", 1089.80, 300.28], ["TopMetal1", 1139.80, 300.28], ["TopMetal1", 1189.80, 300.28], ["TopMetal1", 1239.80, 300.28], ["TopMetal1", 1289.80, 300.28], ["TopMetal1", 1339.80, 300.28], ["TopMetal1", 1389.80, 300.28],
  ["TopMetal1", 39.80, 340.28], ["TopMetal1", 89.80, 340.28], ["TopMetal1", 139.80, 340.28], ["TopMetal1", 189.80, 340.28], ["TopMetal1", 239.80, 340.28], ["TopMetal1", 289.80, 340.28], ["TopMetal1", 339.80, 340.28], ["TopMetal1", 389.80, 340.28], ["TopMetal1", 439.80, 340.28], ["TopMetal1", 489.80, 340.28], ["TopMetal1", 539.80, 340.28], ["TopMetal1", 589.80, 340.28], ["TopMetal1", 639.80, 340.28], ["TopMetal1", 689.80, 340.28], ["TopMetal1", 739.80, 340.28], ["TopMetal1", 789.80, 340.28], ["TopMetal1", 839.80, 340.28], ["TopMetal1", 889.80, 340.28], ["TopMetal1", 939.80, 340.28], ["TopMetal1", 989.80, 340.28], ["TopMetal1", 1039.80, 340.28], ["TopMetal1", 1089.80, 340.28], ["TopMetal1", 1139.80, 340.28], ["TopMetal1", 1189.80, 340.28], ["TopMetal1", 1239.80, 340.28], ["TopMetal1", 1289.80, 340.28], ["TopMetal1", 1339.80, 340.28], ["TopMetal1", 1389.80, 340.28],
  ["TopMetal1", 39.80, 380.28], ["TopMetal1", 89.80, 380.28], ["TopMetal1", 139.80, 380.28], ["TopMetal1", 189.80, 380.28], ["TopMetal1", 239.80, 380.28], ["TopMetal1", 289.80, 380.28], ["TopMetal1", 339.80, 380.28], ["TopMetal1", 389.80, 380.28], ["TopMetal1", 439.80, 380.28], ["TopMetal1", 489.80, 380.28], ["TopMetal1", 539.80, 380.28], ["TopMetal1", 589.80, 380.28], ["TopMetal1", 639.80, 380.28], ["TopMetal1", 689.80, 380.28], ["TopMetal1", 739.80, 380.28], ["TopMetal1", 789.80, 380.28], ["TopMetal1", 839.80, 380.28], ["TopMetal1", 889.80, 380.28], ["TopMetal1", 939.80, 380.28], ["TopMetal1", 989.80, 380.28], ["TopMetal1", 1039.80, 380.28], ["TopMetal1", 1089.80, 380.28], ["TopMetal1", 1139.80, 380.28], ["TopMetal1", 1189.80, 380.28], ["TopMetal1", 1239.80, 380.28], ["TopMetal1", 1289.80, 380.28], ["TopMetal1", 1339.80, 380.28], ["TopMetal1", 1389.80, 380.28],
  ["TopMetal1", 39.80, 420.28], ["TopMetal1", 89.80, 420.28], ["TopMetal1", 139.80, 420.28], ["TopMetal1", 189.80, 420.28], ["TopMetal1", 239.80, 420.28], ["TopMetal1", 289.80, 420.28], ["TopMetal1", 339.80, 420.28], ["TopMetal1", 389.80, 420.28], ["TopMetal1", 439.80, 420.28], ["TopMetal1", 489.80, 420.28], ["TopMetal1", 539.80, 420.28], ["TopMetal1", 589.80, 420.28], ["TopMetal1", 639.80, 420.28], ["TopMetal1", 689.80, 420.28], ["TopMetal1", 739.80, 420.28], ["TopMetal1", 789.80, 420.28], ["TopMetal1", 839.80, 420.28], ["TopMetal1", 889.80, 420.28], ["TopMetal1", 939.80, 420.28], ["TopMetal1", 989.80, 420.28], ["TopMetal1", 1039.80, 420.28], ["TopMetal1", 1089.80, 420.28], ["TopMetal1", 1139.80, 420.28], ["TopMetal1", 1189.80, 420.28], ["TopMetal1", 1239.80, 420.28], ["TopMetal1", 1289.80, 420.28], ["TopMetal1", 1339.80, 420.28], ["TopMetal1", 1389.80, 420.28],
  ["TopMetal1", 39.80, 460.28], ["TopMetal1", 89.80, 460.28], ["TopMetal1", 139.80, 460.28], ["TopMetal1", 189.80, 460.28], ["TopMetal1", 239.80, 460.28], ["TopMetal1", 289.80, 460.28], ["TopMetal1", 339.80, 460.28], ["TopMetal1", 389.80, 460.28], ["TopMetal1", 439.80, 460.28], ["TopMetal1", 489.80, 460.28], ["TopMetal1", 539.80, 460.28], ["TopMetal1", 589.80, 460.28], ["TopMetal1", 639.80, 460.28], ["TopMetal1", 689.80, 460.28], ["TopMetal1", 739.80, 460.28], ["TopMetal1", 789.80, 460.28], ["TopMetal1", 839.80, 460.28], ["TopMetal1", 889.80, 460.28], ["TopMetal1", 939.80, 460.28], ["TopMetal1", 989.80, 460.28], ["TopMetal1", 1039.80, 460.28], ["TopMetal1", 1089.80, 460.28], ["TopMetal1", 1139.80, 460.28], ["TopMetal1", 1189.80, 460.28], ["TopMetal1", 1239.80, 460.28], ["TopMetal1", 1289.80, 460.28], ["TopMetal1", 1339.80, 460.28], ["TopMetal1", 1389.80, 460.28],
  ["TopMetal1", 39.80, 500.28], ["TopMetal1", 89.80, 500.28], ["TopMetal1", 139.80, 500.28], ["TopMetal1", 189.80, 500.28], ["TopMetal1", 239.80, 500.28], ["TopMetal1", 289.80, 500.28], ["TopMetal1", 339.80, 500.28], ["TopMetal1", 389.80, 500.28], ["TopMetal1", 439.80, 500.28], ["TopMetal1", 489.80, 500.28], ["TopMetal1", 539.80, 500.28], ["TopMetal1", 589.80, 500.28], ["TopMetal1", 639.80, 500.28], ["TopMetal1", 689.80, 500.28], ["TopMetal1", 739.80, 500.28], ["TopMetal1", 789.80, 500.28], ["TopMetal1", 839.80, 500.28], ["TopMetal1", 889.80, 500.28], ["TopMetal1", 939.80, 500.28], ["TopMetal1", 989.80, 500.28], ["TopMetal1", 1039.80, 500.28], ["TopMetal1", 1089.80, 500.28], ["TopMetal1", 1139.80, 500.28], ["TopMetal1", 1189.80, 500.28], ["TopMetal1", 1239.80, 500.28], ["TopMetal1", 1289.80, 500.28], ["TopMetal1", 1339.80, 500.28], ["TopMetal1", 1389.80, 500.28],
  ["TopMetal1", 39.80, 540.28], ["TopMetal1", 89.80, 540.28], ["TopMetal1", 139.80, 540.28], ["TopMetal1", 189.80, 540.28], ["TopMetal1", 239.80, 540.28], ["TopMetal1", 289.80, 540.28], ["TopMetal1", 339.80, 540.28], ["TopMetal1", 389.80, 540.28], ["TopMetal1", 439.80, 540.28], ["TopMetal1", 489.80, 540.28], ["TopMetal1", 539.80, 540.28], ["TopMetal1", 589.80, 540.28], ["TopMetal1", 639.80, 540.28], ["TopMetal1", 689.80, 540.28], ["TopMetal1", 739.80, 540.28], ["TopMetal1", 789.80, 540.28], ["TopMetal1", 839.80, 540.28], ["TopMetal1", 889.80, 540.28], ["TopMetal1", 939.80, 540.28], ["TopMetal1", 989.80, 540.28], ["TopMetal1", 1039.80, 540.28], ["TopMetal1", 1089.80, 540.28], ["TopMetal1", 1139.80, 540.28], ["TopMetal1", 1189.80, 540.28], ["TopMetal1", 1239.80, 540.28], ["TopMetal1", 1289.80, 540.28], ["TopMetal1", 1339.80, 540.28], ["TopMetal1", 1389.80, 540.28],
  ["TopMetal1", 39.80, 580.28], ["TopMetal1", 89.80, 580.28], ["TopMetal1", 139.80, 580.28], ["TopMetal1", 189.80, 580.28], ["TopMetal1", 239.80, 580.28], ["TopMetal1", 289.80, 580.28], ["TopMetal1", 339.80, 580.28], ["TopMetal1", 389.80, 580.28], ["TopMetal1", 439.80, 580.28], ["TopMetal1", 489.80, 580.28], ["TopMetal1", 539.80, 580.28], ["TopMetal1", 589.80, 580.28], ["TopMetal1", 639.80, 580.28], ["TopMetal1", 689.80, 580.28], ["TopMetal1", 739.80, 580.28], ["TopMetal1", 789.80, 580.28], ["TopMetal1", 839.80, 580.28], ["TopMetal1", 889.80, 580.28], ["TopMetal1", 939.80, 580.28], ["TopMetal1", 989.80, 580.28], ["TopMetal1", 1039.80, 580.28], ["TopMetal1", 1089.80, 580.28], ["TopMetal1", 1139.80, 580.28], ["TopMetal1", 1189.80, 580.28], ["TopMetal1", 1239.80, 580.28], ["TopMetal1", 1289.80, 580.28], ["TopMetal1", 1339.80, 580.28], ["TopMetal1", 1389.80, 580.28],
  ["TopMetal1", 39.80, 620.28], ["TopMetal1", 89.80, 620.28], ["TopMetal1", 139.80, 620.28], ["TopMetal1", 189.80, 620.28], ["TopMetal1", 239.80, 620.28], ["TopMetal1", 289.80, 620.28], ["TopMetal1", 339.80, 620.28], ["TopMetal1", 389.80, 620.28], ["TopMetal1", 439.80, 620.28], ["TopMetal1", 489.80, 620.28], ["TopMetal1", 539.80, 620.28], ["TopMetal1", 589.80, 620.28], ["TopMetal1", 639.80, 620.28], ["TopMetal1", 689.80, 620.28], ["TopMetal1", 739.80, 620.28], ["TopMetal1", 789.80, 620.28], ["TopMetal1", 839.80, 620.28], ["TopMetal1", 889.80, 620.28], ["TopMetal1", 939.80, 620.28], ["TopMetal1", 989.80, 620.28], ["TopMetal1", 1039.80, 620.28], ["TopMetal1", 1089.80, 620.28], ["TopMetal1", 1139.80, 620.28], ["TopMetal1", 1189.80, 620.28], ["TopMetal1", 1239.80, 620.28], ["TopMetal1", 1289.80, 620.28], ["TopMetal1", 1339.80, 620.28], ["TopMetal1", 1389.80, 620.28],
  ["TopMetal1", 39.80, 660.28], ["TopMetal1", 89.80, 660.28], ["TopMetal1", 139.80, 660.28], ["TopMetal1", 189.80, 660.28], ["TopMetal1", 239.80, 660.28], ["TopMetal1", 289.80, 660.28], ["TopMetal1", 339.80, 660.28], ["TopMetal1", 389.80, 660.28], ["TopMetal1", 439.80, 660.28], ["TopMetal1", 489.80, 660.28], ["TopMetal1", 539.80, 660.28], ["TopMetal1", 589.80, 660.28], ["TopMetal1", 639.80, 660.28], ["TopMetal1", 689.80, 660.28], ["TopMetal1", 739.80, 660.28], ["TopMetal1", 789.80, 660.28], ["TopMetal1", 839.80, 660.28], ["TopMetal1", 889.80, 660.28], ["TopMetal1", 939.80, 660.28], ["TopMetal1", 989.80, 660.28], ["TopMetal1", 1039.80, 660.28], ["TopMetal1", 1089.80, 660.28], ["TopMetal1", 1139.80, 660.28], ["TopMetal1", 1189.80, 660.28], ["TopMetal1", 1239.80, 660.28], ["TopMetal1", 1289.80, 660.28], ["TopMetal1", 1339.80, 660.28], ["TopMetal1", 1389.80, 660.28],
  ["TopMetal1", 39.80, 700.28], ["TopMetal1", 89.80, 700.28], ["TopMetal1", 139.80, 700.28], ["TopMetal1", 189.80, 700.28], ["TopMetal1", 239.80, 700.28], ["TopMetal1", 289.80, 700.28], ["TopMetal1", 339.80, 700.28], ["TopMetal1", 389.80, 700.28], ["TopMetal1", 439.80, 700.28], ["TopMetal1", 489.80, 700.28], ["TopMetal1", 539.80, 700.28], ["TopMetal1", 589.80, 700.28], ["TopMetal1", 639.80, 700.28], ["TopMetal1", 689.80, 700.28], ["TopMetal1", 739.80, 700.28], ["TopMetal1", 789.80, 700.28], ["TopMetal1", 839.80, 700.28], ["TopMetal1", 889.80, 700.28], ["TopMetal1", 939.80, 700.28], ["TopMetal1", 989.80, 700.28], ["TopMetal1", 1039.80, 700.28], ["TopMetal1", 1089.80, 700.28], ["TopMetal1", 1139.80, 700.28], ["TopMetal1", 1189.80, 700.28], ["TopMetal1", 1239.80, 700.28], ["TopMetal1", 1289.80, 700.28], ["TopMetal1", 1339.80, 700.28], ["TopMetal1", 1389.80, 700.28],
  ["TopMetal1", 39.80, 740.28], ["TopMetal1", 89.80, 740.28], ["TopMetal1", 139.80, 740.28], ["TopMetal1", 189.80, 740.28], ["TopMetal1", 239.80, 740.28], ["TopMetal1", 289.80, 740.28], ["TopMetal1", 339.80, 740.28], ["TopMetal1", 389.80, 740.28], ["TopMetal1", 439.80, 740.28], ["TopMetal1", 489.80, 740.28], ["TopMetal1", 539.80, 740.28], ["TopMetal1", 589.80, 740.28], ["TopMetal1", 639.80, 740.28], ["TopMetal1", 689.80, 740.28], ["TopMetal1", 739.80, 740.28], ["TopMetal1", 789.80, 740.28], ["TopMetal1", 839.80, 740.28], ["TopMetal1", 889.80, 740.28], ["TopMetal1", 939.80, 740.28], ["TopMetal1", 989.80, 740.28], ["TopMetal1", 1039.80, 740.28], ["TopMetal1", 1089.80, 740.28], ["TopMetal1", 1139.80, 740.28], ["TopMetal1", 1189.80, 740.28], ["TopMetal1", 1239.80, 740.28], ["TopMetal1", 1289.80, 740.28], ["TopMetal1", 1339.80, 740.28], ["TopMetal1", 1389.80, 740.28],
  ["TopMetal1", 39.80, 780.28], ["TopMetal1", 89.80, 780.28], ["TopMetal1", 139.80, 780.28], ["TopMetal1", 189.80, 780.28], ["TopMetal1", 239.80, 780.28], ["TopMetal1", 289.80, 780.28], ["TopMetal1", 339.80, 780.28], ["TopMetal1", 389.80, 780.28], ["TopMetal1", 439.80, 780.28], ["TopMetal1", 489.80, 780.28], ["TopMetal1", 539.80, 780.28], ["TopMetal1", 589.80, 780.28], ["TopMetal1", 639.80, 780.28], ["TopMetal1", 689.80, 780.28], ["TopMetal1", 739.80, 780.28], ["TopMetal1", 789.80, 780.28], ["TopMetal1", 839.80, 780.28], ["TopMetal1", 889.80, 780.28], ["TopMetal1", 939.80, 780.28], ["TopMetal1", 989.80, 780.28], ["TopMetal1", 1039.80, 780.28], ["TopMetal1", 1089.80, 780.28], ["TopMetal1", 1139.80, 780.28], ["TopMetal1", 1189.80, 780.28], ["TopMetal1", 1239.80, 780.28], ["TopMetal1", 1289.80, 780.28], ["TopMetal1", 1339.80, 780.28], ["TopMetal1", 1389.80, 780.28],
]
sources.VSS = [
  ["TopMetal1", 14.80, 40.28], ["TopMetal1", 64.80, 40.28], ["TopMetal1", 114.80, 40.28], ["TopMetal1", 164.80, 40.28], ["TopMetal1", 214.80, 40.28], ["TopMetal1", 264.80, 40.28], ["TopMetal1", 314.80, 40.28], ["TopMetal1", 364.80, 40.28], ["TopMetal1", 414.80, 40.28], ["TopMetal1", 464.80, 40.28], ["TopMetal1", 514.80, 40.28], ["TopMetal1", 564.80, 40.28], ["TopMetal1", 614.80, 40.28], ["TopMetal1", 664.80, 40.28], ["TopMetal1", 714.80, 40.28], ["TopMetal1", 764.80, 40.28], ["TopMetal1", 814.80, 40.28], ["TopMetal1", 864.80, 40.28], ["TopMetal1", 914.80, 40.28], ["TopMetal1", 964.80, 40.28], ["TopMetal1", 1014.80, 40.28], ["TopMetal1", 1064.80, 40.28], ["TopMetal1", 1114.80, 40.28], ["TopMetal1", 1164.80, 40.28], ["TopMetal1", 1214.80, 40.28], ["TopMetal1", 1264.80, 40.28], ["TopMetal1", 1314.80, 40.28], ["TopMetal1", 1364.80, 40.28], ["TopMetal1", 1414.80, 40.28],
  ["TopMetal1", 14.80, 80.28], ["TopMetal1", 64.80, 80.28], ["TopMetal1", 114.80, 80.28], ["TopMetal1", 164.80, 80.28], ["TopMetal1", 214.80, 80.28], ["TopMetal1", 264.80, 80.28], ["TopMetal1", 314.80, 80.28], ["TopMetal1", 364.80, 80.28], ["TopMetal1", 414.80, 80.28], ["TopMetal1", 464.80, 80.28], ["TopMetal1", 514.80, 80.28], ["TopMetal1", 564.80, 80.28], ["TopMetal1", 614.80, 80.28], ["TopMetal1", 664.80, 80.28], ["TopMetal1", 714.80, 80.28], ["TopMetal1", 764.80, 80.28], ["TopMetal1", 814.80, 80.28], ["TopMetal1", 864.80, 80.28], ["TopMetal1", 914.80, 80.28], ["TopMetal1", 964.80, 80.28], ["TopMetal1", 1014.80, 80.28], ["TopMetal1", 1064.80, 80.28], ["TopMetal1", 1114.80, 80.28], ["TopMetal1", 1164.80, 80.28], ["TopMetal1", 1214.80, 80.28], ["TopMetal1", 1264.80, 80.28], ["TopMetal1", 1314.80, 80.28], ["TopMetal1", 1364.80, 80.28], ["TopMetal1", 1414.80, 80.28],
  ["TopMetal1", 14.80, 120.28], ["TopMetal1", 64.80, 120.28], ["TopMetal1", 114.80, 120.28], ["TopMetal1", 164.80, 120.28], ["TopMetal1", 214.80, 120.28], ["TopMetal1", 264.80, 120.28], ["TopMetal1", 314.80, 120.28], ["TopMetal1", 364.80, 120.28], ["TopMetal1", 414.80, 120.28], ["TopMetal1", 464.80, 120.28], ["TopMetal1", 514.80, 120.28], ["TopMetal1", 564.80, 120.28], ["TopMetal1", 614.80, 120.28], ["TopMetal1", 664.80, 120.28], ["TopMetal1", 714.80, 120.28], ["TopMetal1", 764.80, 120.28], ["TopMetal1", 814.80, 120.28], ["TopMetal1", 864.80, 120.28], ["TopMetal1", 914.80, 120.28], ["TopMetal1", 964.80, 120.28], ["TopMetal1", 1014.80, 120.28], ["TopMetal1", 1064.80, 120.28], ["TopMetal1", 1114.80, 120.28], ["TopMetal1", 1164.80, 120.28], ["TopMetal1", 1214.80, 120.28], ["TopMetal1", 1264.80, 120.28], ["TopMetal1", 1314.80, 120.28], ["TopMetal1", 1364.80, 120.28], ["TopMetal1", 1414.80, 120.28],
  ["TopMetal1", 14.80, 160.28], ["TopMetal1", 64.80, 160.28], ["TopMetal1", 114.80, 160.28], ["TopMetal1", 164.80, 160.28], ["TopMetal1", 214.80, 160.28], ["TopMetal1", 264.80, 160.28], ["TopMetal1", 314.80, 160.28], ["TopMetal1", 364.80, 160.28], ["TopMetal1", 414.80, 160.28], ["TopMetal1", 464.80, 160.28], ["TopMetal1", 514.80, 160.28], ["TopMetal1", 564.80, 160.28], ["TopMetal1", 614.80, 160.28], ["TopMetal1", 664.80, 160.28], ["TopMetal1", 714.80, 160.28], ["TopMetal1", 764.80, 160.28], ["TopMetal1", 814.80, 160.28], ["TopMetal1", 864.80, 160.28], ["TopMetal1", 914.80, 160.28], ["TopMetal1", 964.80, 160.28], ["TopMetal1", 1014.80, 160.28], ["TopMetal1", 1064.80, 160.28], ["TopMetal1", 1114.80, 160.28], ["TopMetal1", 1164.80, 160.28], ["TopMetal1", 1214.80, 160.28], ["TopMetal1", 1264.80, 160.28], ["TopMetal1", 1314.80, 160.28], ["TopMetal1", 1364.80, 160.28], ["TopMetal1", 1414.80, 160.28],
  ["TopMetal1", 14.80, 200.28], ["TopMetal1", 64.80, 200.28], ["TopMetal1", 114.80, 200.28], ["TopMetal1", 164.80, 200.28], ["TopMetal1", 214.80, 200.28], ["TopMetal1", 264.80, 200.28], ["TopMetal1", 314.80, 200.28], ["TopMetal1", 364.80, 200.28], ["TopMetal1", 414.80, 200.28], ["TopMetal1", 464.80, 200.28], ["TopMetal1", 514.80, 200.28], ["TopMetal1", 564.80, 200.28], ["TopMetal1", 614.80, 200.28], ["TopMetal1", 664.80, 200.28], ["TopMetal1", 714.80, 200.28], ["TopMetal1", 764.80, 200.28], ["TopMetal1", 814.80, 200.28], ["TopMetal1", 864.80, 200.28], ["TopMetal1", 914.80, 200.28], ["TopMetal1", 964.80, 200.28], ["TopMetal1", 1014.80, 200.28], ["TopMetal1", 1064.80, 200.28], ["TopMetal1", 1114.80, 200.28], ["TopMetal1", 1164.80, 200.28], ["TopMetal1", 1214.80, 200.28], ["TopMetal1", 1264.80, 200.28], ["TopMetal1", 1314.80, 200.28], ["TopMetal1", 1364.80, 200.28], ["TopMetal1", 1414.80, 200.28],
  ["TopMetal1", 14.80, 240.28], ["TopMetal1", 64.80, 240.28], ["TopMetal1", 114.80, 240.28], ["TopMetal1", 164.80, 240.28], ["TopMetal1", 214.80, 240.28], ["TopMetal1", 264.80, 240.28], ["TopMetal1", 314.80, 240.28], ["TopMetal1", 364.80, 240.28], ["TopMetal1", 414.80, 240.28], ["TopMetal1", 464.80, 240.28], ["TopMetal1", 514.80, 240.28], ["TopMetal1", 564.80, 240.28], ["TopMetal1", 614.80, 240.28], ["TopMetal1", 664.80, 240.28], ["TopMetal1", 714.80, 240.28], ["TopMetal1", 764.80, 240.28], ["TopMetal1", 814.80, 240.28], ["TopMetal1", 864.80, 240.28], ["TopMetal1", 914.80, 240.28], ["TopMetal1", 964.80, 240.28], ["TopMetal1", 1014.80, 240.28], ["TopMetal1", 1064.80, 240.28], ["TopMetal1", 1114.80, 240.28], ["TopMetal1", 1164.80, 240.28], ["TopMetal1", 1214.80, 240.28], ["TopMetal1", 1264.80, 240.28], ["TopMetal1", 1314.80, 240.28], ["TopMetal1", 1364.80, 240.28], ["TopMetal1", 1414.80, 240.28],
  ["TopMetal1", 14.80, 280.28], ["TopMetal1", 64.80, 280.28], ["TopMetal1", 114.80, 280.28], ["TopMetal1", 164.80, 280.28], ["TopMetal1", 214.80, 280.28], ["TopMetal1", 264.80, 280.28], ["TopMetal1", 314.80, 280.28], ["TopMetal1", 364.80, 280.28], ["TopMetal1", 414.80, 280.28], ["TopMetal1", 464.80, 280.28], ["TopMetal1", 514.80, 280.28], ["TopMetal1", 564.80, 280.28], ["TopMetal1", 614.80, 280.28], ["TopMetal1", 664.80, 280.28], ["TopMetal1", 714.80, 280.28], ["TopMetal1", 764.80, 280.28], ["TopMetal1", 814.80, 280.28], ["TopMetal1", 864.80, 280.28], ["TopMetal1", 914.80, 280.28], ["TopMetal1", 964.80, 280.28], ["TopMetal1", 1014.80, 280.28], ["TopMetal1", 1064.80, 280.28], ["TopMetal1", 1114.80, 280.28], ["TopMetal1", 1164.80, 280.28], ["TopMetal1", 1214.80, 280.28], ["TopMetal1", 1264.80, 280.28], ["TopMetal1", 1314.80, 280.28], ["TopMetal1", 1364.80, 280.28], ["TopMetal1", 1414.80, 280.28],
  ["TopMetal1", 14.80, 320.28], ["TopMetal1", 64.80, 320.28], ["TopMetal1", 114.80, 320.28], ["TopMetal1", 164.80, 320.28], ["TopMetal1", 214.80, 320.28], ["TopMetal1", 264.80, 320.28], ["TopMetal1", 314.80, 320.28], ["TopMetal1", 364.80, 320.28], ["TopMetal1", 414.80, 320.28], ["TopMetal1", 464.80, 320.28], ["TopMetal1", 514.80, 320.28], ["TopMetal1", 564.80, 320.28], ["TopMetal1", 614.80, 320.28], ["TopMetal1", 664.80, 320.28], ["TopMetal1", 714.80, 320.28], ["TopMetal1", 764.80, 320.28], ["TopMetal1", 814.80, 320.28], ["TopMetal1", 864.80, 320.28], ["TopMetal1", 914.80, 320.28], ["TopMetal1", 964.80, 320.28], ["TopMetal1", 1014.80, 320.28], ["TopMetal1", 1064.80, 320.28], ["TopMetal1", 1114.80, 320.28], ["TopMetal1", 1164.80, 320.28], ["TopMetal1", 1214.80, 320.28], ["TopMetal1", 1264.80, 320.28], ["TopMetal1", 1314.80, 320.28], ["TopMetal1", 1364.80, 320.28], ["TopMetal1", 1414.80, 320.28],
  ["TopMetal1", 14.80, 360.28], ["TopMetal1", 64.80, 360.28], ["TopMetal1", 114.80, 360.28], ["TopMetal1", 164.80, 360.28], ["TopMetal1", 214.80, 360.28], ["TopMetal1", 264.80, 360.28], ["TopMetal1", 314.80, 360.28], ["TopMetal1", 364.80, 360.28], ["TopMetal1", 414.80, 360.28], ["TopMetal1", 464.80, 360.28], ["TopMetal1", 514.80, 360.28], ["TopMetal1", 564.80, 360.28], ["TopMetal1", 614.80, 360.28], ["TopMetal1", 664.80, 360.28], ["TopMetal1", 714.80, 360.28], ["TopMetal1", 764.80, 360.28], ["TopMetal1", 814.80, 360.28], ["TopMetal1", 864.80, 360.28], ["TopMetal1", 914.80, 360.28], ["TopMetal1", 964.80, 360.28], ["TopMetal1", 1014.80, 360.28], ["TopMetal1", 1064.80, 360.28], ["TopMetal1", 1114.80, 360.28], ["TopMetal1", 1164.80, 360.28], ["TopMetal1", 1214.80, 360.28], ["TopMetal1", 1264.80, 360.28], ["TopMetal1", 1314.80, 360.28], ["TopMetal1", 1364.80, 360.28], ["TopMetal1", 1414.80, 360.28],
  ["TopMetal1", 14.80, 400.28], ["TopMetal1", 64.80, 400.28], ["TopMetal1", 114.80, 400.28], ["TopMetal1", 164.80, 400.28], ["TopMetal1", 214.80, 400.28], ["TopMetal1", 264.80, 400.28], ["TopMetal1", 314.80, 400.28], ["TopMetal1", 364.80, 400.28], ["TopMetal1", 414.80, 400.28], ["TopMetal1", 464.80, 400.28], ["TopMetal1", 514.80, 400.28], ["TopMetal1", 564.80, 400.28], ["TopMetal1", 614.80, 400.28], ["TopMetal1", 664.80, 400.28], ["TopMetal1", 714.80, 400.28], ["TopMetal1", 764.80, 400.28], ["TopMetal1", 814.80, 400.28], ["TopMetal1", 864.80, 400.28], ["TopMetal1", 914.80, 400.28], ["TopMetal1", 964.80, 400.28], ["TopMetal1", 1014.80, 400.28], ["TopMetal1", 1064.80, 400.28], ["TopMetal1", 1114.80, 400.28], ["TopMetal1", 1164.80, 400.28], ["TopMetal1", 1214.80, 400.28], ["TopMetal1", 1264.80, 400.28], ["TopMetal1", 1314.80, 400.28], ["TopMetal1", 1364.80, 400.28], ["TopMetal1", 1414.80, 400.28],
  ["TopMetal1", 14.80, 440.28], ["TopMetal1", 64.80, 440.28], ["TopMetal1", 114.80, 440.28], ["TopMetal1", 164.80, 440.28], ["TopMetal1", 214.80, 440.28], ["TopMetal1", 264.80, 440.28], ["TopMetal1", 314.80, 440.28], ["TopMetal1", 364.80, 440.28], ["TopMetal1", 414.80, 440.28], ["TopMetal1", 464.80, 440.28], ["TopMetal1", 514.80, 440.28], ["TopMetal1", 564.80, 440.28], ["TopMetal1", 614.80, 440.28], ["TopMetal1", 664.80, 440.28], ["TopMetal1", 714.80, 440.28], ["TopMetal1", 764.80, 440.28], ["TopMetal1", 814.80, 440.28], ["TopMetal1", 864.80, 440.28], ["TopMetal1", 914.80, 440.28], ["TopMetal1", 964.80, 440.28], ["TopMetal1", 1014.80, 440.28], ["TopMetal1", 1064.80, 440.28], ["TopMetal1", 1114.80, 440.28], ["TopMetal1", 1164.80, 440.28], ["TopMetal1", 1214.80, 440.28], ["TopMetal1", 1264.80, 440.28], ["TopMetal1", 1314.80, 440.28], ["TopMetal1", 1364.80, 440.28], ["TopMetal1", 1414.80, 440.28],
  ["TopMetal1", 14.80, 480.28], ["TopMetal1", 64.80, 480.28], ["TopMetal1", 114.80, 480.28], ["TopMetal1", 164.80, 480.28], ["TopMetal1", 214.80, 480.28], ["TopMetal1", 264.80, 480.28], ["TopMetal1", 314.80, 480.28], ["TopMetal1", 364.80, 480.28], ["TopMetal1", 414.80, 480.28], ["TopMetal1", 464.80, 480.28], ["TopMetal1", 514.80, 480.28], ["TopMetal1", 564.80, 480.28], ["TopMetal1", 614.80, 480.28], ["TopMetal1", 664.80, 480.28], ["TopMetal1", 714.80, 480.28], ["TopMetal1", 764.80, 480.28], ["TopMetal1", 814.80, 480.28], ["TopMetal1", 864.80, 480.28], ["TopMetal1", 914.80, 480.28], ["TopMetal1", 964.80, 480.28], ["TopMetal1", 1014.80, 480.28], ["TopMetal1", 1064.80, 480.28], ["TopMetal1", 1114.80, 480.28], ["TopMetal1", 1164.80, 480.28], ["TopMetal1", 1214.80, 480.28], ["TopMetal1", 1264.80, 480.28], ["TopMetal1", 1314.80, 480.28], ["TopMetal1", 1364.80, 480.28], ["TopMetal1", 1414.80, 480.28],
  ["TopMetal1", 14.80, 520.28], ["TopMetal1", 64.80, 520.28], ["TopMetal1", 114.80, 520.28], ["TopMetal1", 164.80, 520.28], ["TopMetal1", 214.80, 520.28], ["TopMetal1", 264.80, 520.28], ["TopMetal1", 314.80, 520.28], ["TopMetal1", 364.80, 520.28], ["TopMetal1", 414.80, 520.28], ["TopMetal1", 464.80, 520.28], ["TopMetal1", 514.80, 520.28], ["TopMetal1", 564.80, 520.28], ["TopMetal1", 614.80, 520.28], ["TopMetal1", 664.80, 520.28], ["TopMetal1", 714.80, 520.28], ["TopMetal1", 764.80, 520.28], ["TopMetal1", 814.80, 520.28], ["TopMetal1", 864.80, 520.28], ["TopMetal1", 914.80, 520.28], ["TopMetal1", 964.80, 520.28], ["TopMetal1", 1014.80, 520.28], ["TopMetal1", 1064.80, 520.28], ["TopMetal1", 1114.80, 520.28], ["TopMetal1", 1164.80, 520.28], ["TopMetal1", 1214.80, 520.28], ["TopMetal1", 1264.80, 520.28], ["TopMetal1", 1314.80, 520.28], ["TopMetal1", 1364.80, 520.28], ["TopMetal1", 1414.80, 520.28],
  ["TopMetal1", 14.80, 560.28], ["TopMetal1", 64.80, 560.28], ["TopMetal1", 114.80, 560.28], ["TopMetal1", 164.80, 560.28], ["TopMetal1", 214.80, 560.28], ["TopMetal1", 264.80, 560.28], ["TopMetal1", 314.80, 560.28], ["TopMetal1", 364.80, 560.28], ["TopMetal1", 414.80, 560.28], ["TopMetal1", 464.80, 560.28], ["TopMetal1", 514.80, 560.28], ["TopMetal1", 564.80, 560.28], ["TopMetal1", 614.80, 560.28], ["TopMetal1", 664.80, 560.28], ["TopMetal1", 714.80, 560.28], ["TopMetal1", 764.80, 560.28], ["TopMetal1", 814.80, 560.28], ["TopMetal1", 864.80, 560.28], ["TopMetal1", 914.80, 560.28], ["TopMetal1", 964.80, 560.28], ["TopMetal1", 1014.80, 560.28], ["TopMetal1", 1064.80, 560.28], ["TopMetal1", 1114.80, 560.28], ["TopMetal1", 1164.80, 560.28], ["TopMetal1", 1214.80, 560.28], ["TopMetal1", 1264.80, 560.28], ["TopMetal1", 1314.80, 560.28], ["TopMetal1", 1364.80, 560.28], ["TopMetal1", 1414.80, 560.28],
  ["TopMetal1", 14.80, 600.28], ["TopMetal1", 64.80, 600.28], ["TopMetal1", 114.80, 600.28], ["TopMetal1", 164.80, 600.28], ["TopMetal1", 214.80, 600.28], ["TopMetal1", 264.80, 600.28], ["TopMetal1", 314.80, 600.28], ["TopMetal1", 364.80, 600.28], ["TopMetal1", 414.80, 600.28], ["TopMetal1", 464.80, 600.28], ["TopMetal1", 514.80, 600.28], ["TopMetal1", 564.80, 600.28], ["TopMetal1", 614.80, 600.28], ["TopMetal1", 664.80, 600.28], ["TopMetal1", 714.80, 600.28], ["TopMetal1", 764.80, 600.28], ["TopMetal1", 814.80, 600.28], ["TopMetal1", 864.80, 600.28], ["TopMetal1", 914.80, 600.28], ["TopMetal1", 964.80, 600.28], ["TopMetal1", 1014.80, 600.28], ["TopMetal1", 1064.80, 600.28], ["TopMetal1", 1114.80, 600.28], ["TopMetal1", 1164.80, 600.28], ["TopMetal1", 1214.80, 600.28], ["TopMetal1", 1264.80, 600.28], ["TopMetal1", 1314.80, 600.28], ["TopMetal1", 1364.80, 600.28], ["TopMetal1", 1414.80, 600.28],
  ["TopMetal1", 14.80, 640.28], ["TopMetal1", 64.80, 640.28], ["TopMetal1", 114.80, 640.28], ["TopMetal1", 164.80, 640.28], ["TopMetal1", 214.80, 640.28], ["TopMetal1", 264.80, 640.28], ["TopMetal1", 314.80, 640.28], ["TopMetal1", 364.80, 640.28], ["TopMetal1", 414.80, 640.28], ["TopMetal1", 464.80, 640.28], ["TopMetal1", 514.80, 640.28], ["TopMetal1", 564.80, 640.28], ["TopMetal1", 614.80, 640.28], ["TopMetal1", 664.80, 640.28], ["TopMetal1", 714.80, 640.28], ["TopMetal1", 764.80, 640.28], ["TopMetal1", 814.80, 640.28], ["TopMetal1", 864.80, 640.28], ["TopMetal1", 914.80, 640.28], ["TopMetal1", 964.80, 640.28], ["TopMetal1", 1014.80, 640.28], ["TopMetal1", 1064.80, 640.28], ["TopMetal1", 1114.80, 640.28], ["TopMetal1", 1164.80, 640.28], ["TopMetal1", 1214.80, 640.28], ["TopMetal1", 1264.80, 640.28], ["TopMetal1", 1314.80, 640.28], ["TopMetal1", 1364.80, 640.28], ["TopMetal1", 1414.80, 640.28],
  ["TopMetal1", 14.80, 680.28], ["TopMetal1", 64.80, 680.28], ["TopMetal1", 114.80, 680.28], ["TopMetal1", 164.80, 680.28], ["TopMetal1", 214.80, 680.28], ["TopMetal1", 264.80, 680.28], ["TopMetal1", 314.80, 680.28], ["TopMetal1", 364.80, 680.28], ["TopMetal1", 414.80, 680.28], ["TopMetal1", 464.80, 680.28], ["TopMetal1", 514.80, 680.28], ["TopMetal1", 564.80, 680.28], ["TopMetal1", 614.80, 680.28], ["TopMetal1", 664.80, 680.28], ["TopMetal1", 714.80, 680.28], ["TopMetal1", 764.80, 680.28], ["TopMetal1", 814.80, 680.28], ["TopMetal1", 864.80, 680.28], ["TopMetal1", 914.80, 680.28], ["TopMetal1", 964.80, 680.28], ["TopMetal1", 1014.80, 680.28], ["TopMetal1", 1064.80, 680.28], ["TopMetal1", 1114.80, 680.28], ["TopMetal1", 1164.80, 680.28], ["TopMetal1", 1214.80, 680.28], ["TopMetal1", 1264.80, 680.28], ["TopMetal1", 1314.80, 680.28], ["TopMetal1", 1364.80, 680.28], ["TopMetal1", 1414.80, 680.28],
  ["TopMetal1", 14.80, 720.28], ["TopMetal1", 64.80, 720.28], ["TopMetal1", 114.80, 720.28], ["TopMetal1", 164.80, 720.28], ["TopMetal1", 214.80, 720.28], ["TopMetal1", 264.80, 720.28], ["TopMetal1", 314.80, 720.28], ["TopMetal1", 364.80, 720.28], ["TopMetal1", 414.80, 720.28], ["TopMetal1", 464.80, 720.28], ["TopMetal1", 514.80, 720.28], ["TopMetal1", 564.80, 720.28], ["TopMetal1", 614.80, 720.28], ["TopMetal1", 664.80, 720.28], ["TopMetal1", 714.80, 720.28], ["TopMetal1", 764.80, 720.28], ["TopMetal1", 814.80, 720.28], ["TopMetal1", 864.80, 720.28], ["TopMetal1", 914.80, 720.28], ["TopMetal1", 964.80, 720.28], ["TopMetal1", 1014.80, 720.28], ["TopMetal1", 1064.80, 720.28], ["TopMetal1", 1114.80, 720.28], ["TopMetal1", 1164.80, 720.28], ["TopMetal1", 1214.80, 720.28], ["TopMetal1", 1264.80, 720.28], ["TopMetal1", 1314.80, 720.28], ["TopMetal1", 1364.80, 720.28], ["TopMetal1", 1414.80, 720.28],
  ["TopMetal1", 14.80, 760.28], ["TopMetal1", 64.80, 760.28], ["TopMetal1", 114.80, 760.28], ["TopMetal1", 164.80, 760.28], ["TopMetal1", 214.80, 760.28], ["TopMetal1", 264.80, 760.28], ["TopMetal1", 314.80, 760.28], ["TopMetal1", 364.80, 760.28], ["TopMetal1", 414.80, 760.28], ["TopMetal1", 464.80, 760.28], ["TopMetal1", 514.80, 760.28], ["TopMetal1", 564.80, 760.28], ["TopMetal1", 614.80, 760.28], ["TopMetal1", 664.80, 760.28], ["TopMetal1", 714.80, 760.28], ["TopMetal1", 764.80, 760.28], ["TopMetal1", 814.80, 760.28], ["TopMetal1", 864.80, 760.28], ["TopMetal1", 914.80, 760.28], ["TopMetal1", 964.80, 760.28], ["TopMetal1", 1014.80, 760.28], ["TopMetal1", 1064.80, 760.28], ["TopMetal1", 1114.80, 760.28], ["TopMetal1", 1164.80, 760.28], ["TopMetal1", 1214.80, 760.28], ["TopMetal1", 1264.80, 760.28], ["TopMetal1", 1314.80, 760.28], ["TopMetal1", 1364.80, 760.28], ["TopMetal1", 1414.80, 760.28],
]

# port budgets, derived from the top's paths in the constraints chapter
[[timing.port]]
name = "dsp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "lane_credit*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "part_busy"
modes = ["func", "mbist"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.2]

# scan ports keep their shift budget in every mode
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["scan_shift"]
reason = "test_mode takes the reset straight to the flops for shifting, and the tester moves it only between shifts"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "an outside pin, released through the partition's own two-flop synchroniser"

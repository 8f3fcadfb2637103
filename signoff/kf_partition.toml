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
# TopMetal1 pin of the same net, 40 um apart along each pin
[power]
sources.VDD = [
  ["TopMetal1", 39.80, 40.76], ["TopMetal1", 89.80, 40.76], ["TopMetal1", 139.80, 40.76], ["TopMetal1", 189.80, 40.76], ["TopMetal1", 239.80, 40.76], ["TopMetal1", 289.80, 40.76], ["TopMetal1", 339.80, 40.76], ["TopMetal1", 389.80, 40.76], ["TopMetal1", 439.80, 40.76], ["TopMetal1", 489.80, 40.76], ["TopMetal1", 539.80, 40.76], ["TopMetal1", 589.80, 40.76], ["TopMetal1", 639.80, 40.76], ["TopMetal1", 689.80, 40.76], ["TopMetal1", 739.80, 40.76], ["TopMetal1", 789.80, 40.76], ["TopMetal1", 839.80, 40.76], ["TopMetal1", 889.80, 40.76], ["TopMetal1", 939.80, 40.76], ["TopMetal1", 989.80, 40.76], ["TopMetal1", 1039.80, 40.76], ["TopMetal1", 1089.80, 40.76], ["TopMetal1", 1139.80, 40.76], ["TopMetal1", 1189.80, 40.76], ["TopMetal1", 1239.80, 40.76], ["TopMetal1", 1289.80, 40.76], ["TopMetal1", 1339.80, 40.76], ["TopMetal1", 1389.80, 40.76],
  ["TopMetal1", 39.80, 80.76], ["TopMetal1", 89.80, 80.76], ["TopMetal1", 139.80, 80.76], ["TopMetal1", 189.80, 80.76], ["TopMetal1", 239.80, 80.76], ["TopMetal1", 289.80, 80.76], ["TopMetal1", 339.80, 80.76], ["TopMetal1", 389.80, 80.76], ["TopMetal1", 439.80, 80.76], ["TopMetal1", 489.80, 80.76], ["TopMetal1", 539.80, 80.76], ["TopMetal1", 589.80, 80.76], ["TopMetal1", 639.80, 80.76], ["TopMetal1", 689.80, 80.76], ["TopMetal1", 739.80, 80.76], ["TopMetal1", 789.80, 80.76], ["TopMetal1", 839.80, 80.76], ["TopMetal1", 889.80, 80.76], ["TopMetal1", 939.80, 80.76], ["TopMetal1", 989.80, 80.76], ["TopMetal1", 1039.80, 80.76], ["TopMetal1", 1089.80, 80.76], ["TopMetal1", 1139.80, 80.76], ["TopMetal1", 1189.80, 80.76], ["TopMetal1", 1239.80, 80.76], ["TopMetal1", 1289.80, 80.76], ["TopMetal1", 1339.80, 80.76], ["TopMetal1", 1389.80, 80.76],
  ["TopMetal1", 39.80, 120.76], ["TopMetal1", 89.80, 120.76], ["TopMetal1", 139.80, 120.76], ["TopMetal1", 189.80, 120.76], ["TopMetal1", 239.80, 120.76], ["TopMetal1", 289.80, 120.76], ["TopMetal1", 339.80, 120.76], ["TopMetal1", 389.80, 120.76], ["TopMetal1", 439.80, 120.76], ["TopMetal1", 489.80, 120.76], ["TopMetal1", 539.80, 120.76], ["TopMetal1", 589.80, 120.76], ["TopMetal1", 639.80, 120.76], ["TopMetal1", 689.80, 120.76], ["TopMetal1", 739.80, 120.76], ["TopMetal1", 789.80, 120.76], ["TopMetal1", 839.80, 120.76], ["TopMetal1", 889.80, 120.76], ["TopMetal1", 939.80, 120.76], ["TopMetal1", 989.80, 120.76], ["TopMetal1", 1039.80, 120.76], ["TopMetal1", 1089.80, 120.76], ["TopMetal1", 1139.80, 120.76], ["TopMetal1", 1189.80, 120.76], ["TopMetal1", 1239.80, 120.76], ["TopMetal1", 1289.80, 120.76], ["TopMetal1", 1339.80, 120.76], ["TopMetal1", 1389.80, 120.76],
  ["TopMetal1", 39.80, 160.76], ["TopMetal1", 89.80, 160.76], ["TopMetal1", 139.80, 160.76], ["TopMetal1", 189.80, 160.76], ["TopMetal1", 239.80, 160.76], ["TopMetal1", 289.80, 160.76], ["TopMetal1", 339.80, 160.76], ["TopMetal1", 389.80, 160.76], ["TopMetal1", 439.80, 160.76], ["TopMetal1", 489.80, 160.76], ["TopMetal1", 539.80, 160.76], ["TopMetal1", 589.80, 160.76], ["TopMetal1", 639.80, 160.76], ["TopMetal1", 689.80, 160.76], ["TopMetal1", 739.80, 160.76], ["TopMetal1", 789.80, 160.76], ["TopMetal1", 839.80, 160.76], ["TopMetal1", 889.80, 160.76], ["TopMetal1", 939.80, 160.76], ["TopMetal1", 989.80, 160.76], ["TopMetal1", 1039.80, 160.76], ["TopMetal1", 1089.80, 160.76], ["TopMetal1", 1139.80, 160.76], ["TopMetal1", 1189.80, 160.76], ["TopMetal1", 1239.80, 160.76], ["TopMetal1", 1289.80, 160.76], ["TopMetal1", 1339.80, 160.76], ["TopMetal1", 1389.80, 160.76],
  ["TopMetal1", 39.80, 200.76], ["TopMetal1", 89.80, 200.76], ["TopMetal1", 139.80, 200.76], ["TopMetal1", 189.80, 200.76], ["TopMetal1", 239.80, 200.76], ["TopMetal1", 289.80, 200.76], ["TopMetal1", 339.80, 200.76], ["TopMetal1", 389.80, 200.76], ["TopMetal1", 439.80, 200.76], ["TopMetal1", 489.80, 200.76], ["TopMetal1", 539.80, 200.76], ["TopMetal1", 589.80, 200.76], ["TopMetal1", 639.80, 200.76], ["TopMetal1", 689.80, 200.76], ["TopMetal1", 739.80, 200.76], ["TopMetal1", 789.80, 200.76], ["TopMetal1", 839.80, 200.76], ["TopMetal1", 889.80, 200.76], ["TopMetal1", 939.80, 200.76], ["TopMetal1", 989.80, 200.76], ["TopMetal1", 1039.80, 200.76], ["TopMetal1", 1089.80, 200.76], ["TopMetal1", 1139.80, 200.76], ["TopMetal1", 1189.80, 200.76], ["TopMetal1", 1239.80, 200.76], ["TopMetal1", 1289.80, 200.76], ["TopMetal1", 1339.80, 200.76], ["TopMetal1", 1389.80, 200.76],
  ["TopMetal1", 39.80, 240.76], ["TopMetal1", 89.80, 240.76], ["TopMetal1", 139.80, 240.76], ["TopMetal1", 189.80, 240.76], ["TopMetal1", 239.80, 240.76], ["TopMetal1", 289.80, 240.76], ["TopMetal1", 339.80, 240.76], ["TopMetal1", 389.80, 240.76], ["TopMetal1", 439.80, 240.76], ["TopMetal1", 489.80, 240.76], ["TopMetal1", 539.80, 240.76], ["TopMetal1", 589.80, 240.76], ["TopMetal1", 639.80, 240.76], ["TopMetal1", 689.80, 240.76], ["TopMetal1", 739.80, 240.76], ["TopMetal1", 789.80, 240.76], ["TopMetal1", 839.80, 240.76], ["TopMetal1", 889.80, 240.76], ["TopMetal1", 939.80, 240.76], ["TopMetal1", 989.80, 240.76], ["TopMetal1", 1039.80, 240.76], ["TopMetal1", 1089.80, 240.76], ["TopMetal1", 1139.80, 240.76], ["TopMetal1", 1189.80, 240.76], ["TopMetal1", 1239.80, 240.76], ["TopMetal1", 1289.80, 240.76], ["TopMetal1", 1339.80, 240.76], ["TopMetal1", 1389.80, 240.76],
  ["TopMetal1", 39.80, 280.76], ["TopMetal1", 89.80, 280.76], ["TopMetal1", 139.80, 280.76], ["TopMetal1", 189.80, 280.76], ["TopMetal1", 239.80, 280.76], ["TopMetal1", 289.80, 280.76], ["TopMetal1", 339.80, 280.76], ["TopMetal1", 389.80, 280.76], ["TopMetal1", 439.80, 280.76], ["TopMetal1", 489.80, 280.76], ["TopMetal1", 539.80, 280.76], ["TopMetal1", 589.80, 280.76], ["TopMetal1", 639.80, 280.76], ["TopMetal1", 689.80, 280.76], ["TopMetal1", 739.80, 280.76], ["TopMetal1", 789.80, 280.76], ["TopMetal1", 839.80, 280.76], ["TopMetal1", 889.80, 280.76], ["TopMetal1", 939.80, 280.76], ["TopMetal1", 989.80, 280.76], ["TopMetal1", 1039.80, 280.76], ["TopMetal1", 1089.80, 280.76], ["TopMetal1", 1139.80, 280.76], ["TopMetal1", 1189.80, 280.76], ["TopMetal1", 1239.80, 280.76], ["TopMetal1", 1289.80, 280.76], ["TopMetal1", 1339.80, 280.76], ["TopMetal1", 1389.80, 280.76],
  ["TopMetal1", 39.80, 320.76], ["TopMetal1", 89.80, 320.76], ["TopMetal1", 139.80, 320.76], ["TopMetal1", 189.80, 320.76], ["TopMetal1", 239.80, 320.76], ["TopMetal1", 289.80, 320.76], ["TopMetal1", 339.80, 320.76], ["TopMetal1", 389.80, 320.76], ["TopMetal1", 439.80, 320.76], ["TopMetal1", 489.80, 320.76], ["TopMetal1", 539.80, 320.76], ["TopMetal1", 589.80, 320.76], ["TopMetal1", 639.80, 320.76], ["TopMetal1", 689.80, 320.76], ["TopMetal1", 739.80, 320.76], ["TopMetal1", 789.80, 320.76], ["TopMetal1", 839.80, 320.76], ["TopMetal1", 889.80, 320.76], ["TopMetal1", 939.80, 320.76], ["TopMetal1", 989.80, 320.76], ["TopMetal1", 1039.80, 320.76], ["TopMetal1", 1089.80, 320.76], ["TopMetal1", 1139.80, 320.76], ["TopMetal1", 1189.80, 320.76], ["TopMetal1", 1239.80, 320.76], ["TopMetal1", 1289.80, 320.76], ["TopMetal1", 1339.80, 320.76], ["TopMetal1", 1389.80, 320.76],
  ["TopMetal1", 39.80, 360.76], ["TopMetal1", 89.80, 360.76], ["TopMetal1", 139.80, 360.76], ["TopMetal1", 189.80, 360.76], ["TopMetal1", 239.80, 360.76], ["TopMetal1", 289.80, 360.76], ["TopMetal1", 339.80, 360.76], ["TopMetal1", 389.80, 360.76], ["TopMetal1", 439.80, 360.76], ["TopMetal1", 489.80, 360.76], ["TopMetal1", 539.80, 360.76], ["TopMetal1", 589.80, 360.76], ["TopMetal1", 639.80, 360.76], ["TopMetal1", 689.80, 360.76], ["TopMetal1", 739.80, 360.76], ["TopMetal1", 789.80, 360.76], ["TopMetal1", 839.80, 360.76], ["TopMetal1", 889.80, 360.76], ["TopMetal1", 939.80, 360.76], ["TopMetal1", 989.80, 360.76], ["TopMetal1", 1039.80, 360.76], ["TopMetal1", 1089.80, 360.76], ["TopMetal1", 1139.80, 360.76], ["TopMetal1", 1189.80, 360.76], ["TopMetal1", 1239.80, 360.76], ["TopMetal1", 1289.80, 360.76], ["TopMetal1", 1339.80, 360.76], ["TopMetal1", 1389.80, 360.76],
  ["TopMetal1", 39.80, 400.76], ["TopMetal1", 89.80, 400.76], ["TopMetal1", 139.80, 400.76], ["TopMetal1", 189.80, 400.76], ["TopMetal1", 239.80, 400.76], ["TopMetal1", 289.80, 400.76], ["TopMetal1", 339.80, 400.76], ["TopMetal1", 389.80, 400.76], ["TopMetal1", 439.80, 400.76], ["TopMetal1", 489.80, 400.76], ["TopMetal1", 539.80, 400.76], ["TopMetal1", 589.80, 400.76], ["TopMetal1", 639.80, 400.76], ["TopMetal1", 689.80, 400.76], ["TopMetal1", 739.80, 400.76], ["TopMetal1", 789.80, 400.76], ["TopMetal1", 839.80, 400.76], ["TopMetal1", 889.80, 400.76], ["TopMetal1", 939.80, 400.76], ["TopMetal1", 989.80, 400.76], ["TopMetal1", 1039.80, 400.76], ["TopMetal1", 1089.80, 400.76], ["TopMetal1", 1139.80, 400.76], ["TopMetal1", 1189.80, 400.76], ["TopMetal1", 1239.80, 400.76], ["TopMetal1", 1289.80, 400.76], ["TopMetal1", 1339.80, 400.76], ["TopMetal1", 1389.80, 400.76],
  ["TopMetal1", 39.80, 440.76], ["TopMetal1", 89.80, 440.76], ["TopMetal1", 139.80, 440.76], ["TopMetal1", 189.80, 440.76], ["TopMetal1", 239.80, 440.76], ["TopMetal1", 289.80, 440.76], ["TopMetal1", 339.80, 440.76], ["TopMetal1", 389.80, 440.76], ["TopMetal1", 439.80, 440.76], ["TopMetal1", 489.80, 440.76], ["TopMetal1", 539.80, 440.76], ["TopMetal1", 589.80, 440.76], ["TopMetal1", 639.80, 440.76], ["TopMetal1", 689.80, 440.76], ["TopMetal1", 739.80, 440.76], ["TopMetal1", 789.80, 440.76], ["TopMetal1", 839.80, 440.76], ["TopMetal1", 889.80, 440.76], ["TopMetal1", 939.80, 440.76], ["TopMetal1", 989.80, 440.76], ["TopMetal1", 1039.80, 440.76], ["TopMetal1", 1089.80, 440.76], ["TopMetal1", 1139.80, 440.76], ["TopMetal1", 1189.80, 440.76], ["TopMetal1", 1239.80, 440.76], ["TopMetal1", 1289.80, 440.76], ["TopMetal1", 1339.80, 440.76], ["TopMetal1", 1389.80, 440.76],
  ["TopMetal1", 39.80, 480.76], ["TopMetal1", 89.80, 480.76], ["TopMetal1", 139.80, 480.76], ["TopMetal1", 189.80, 480.76], ["TopMetal1", 239.80, 480.76], ["TopMetal1", 289.80, 480.76], ["TopMetal1", 339.80, 480.76], ["TopMetal1", 389.80, 480.76], ["TopMetal1", 439.80, 480.76], ["TopMetal1", 489.80, 480.76], ["TopMetal1", 539.80, 480.76], ["TopMetal1", 589.80, 480.76], ["TopMetal1", 639.80, 480.76], ["TopMetal1", 689.80, 480.76], ["TopMetal1", 739.80, 480.76], ["TopMetal1", 789.80, 480.76], ["TopMetal1", 839.80, 480.76], ["TopMetal1", 889.80, 480.76], ["TopMetal1", 939.80, 480.76], ["TopMetal1", 989.80, 480.76], ["TopMetal1", 1039.80, 480.76], ["TopMetal1", 1089.80, 480.76], ["TopMetal1", 1139.80, 480.76], ["TopMetal1", 1189.80, 480.76], ["TopMetal1", 1239.80, 480.76], ["TopMetal1", 1289.80, 480.76], ["TopMetal1", 1339.80, 480.76], ["TopMetal1", 1389.80, 480.76],
  ["TopMetal1", 39.80, 520.76], ["TopMetal1", 89.80, 520.76], ["TopMetal1", 139.80, 520.76], ["TopMetal1", 189.80, 520.76], ["TopMetal1", 239.80, 520.76], ["TopMetal1", 289.80, 520.76], ["TopMetal1", 339.80, 520.76], ["TopMetal1", 389.80, 520.76], ["TopMetal1", 439.80, 520.76], ["TopMetal1", 489.80, 520.76], ["TopMetal1", 539.80, 520.76], ["TopMetal1", 589.80, 520.76], ["TopMetal1", 639.80, 520.76], ["TopMetal1", 689.80, 520.76], ["TopMetal1", 739.80, 520.76], ["TopMetal1", 789.80, 520.76], ["TopMetal1", 839.80, 520.76], ["TopMetal1", 889.80, 520.76], ["TopMetal1", 939.80, 520.76], ["TopMetal1", 989.80, 520.76], ["TopMetal1", 1039.80, 520.76], ["TopMetal1", 1089.80, 520.76], ["TopMetal1", 1139.80, 520.76], ["TopMetal1", 1189.80, 520.76], ["TopMetal1", 1239.80, 520.76], ["TopMetal1", 1289.80, 520.76], ["TopMetal1", 1339.80, 520.76], ["TopMetal1", 1389.80, 520.76],
  ["TopMetal1", 39.80, 560.76], ["TopMetal1", 89.80, 560.76], ["TopMetal1", 139.80, 560.76], ["TopMetal1", 189.80, 560.76], ["TopMetal1", 239.80, 560.76], ["TopMetal1", 289.80, 560.76], ["TopMetal1", 339.80, 560.76], ["TopMetal1", 389.80, 560.76], ["TopMetal1", 439.80, 560.76], ["TopMetal1", 489.80, 560.76], ["TopMetal1", 539.80, 560.76], ["TopMetal1", 589.80, 560.76], ["TopMetal1", 639.80, 560.76], ["TopMetal1", 689.80, 560.76], ["TopMetal1", 739.80, 560.76], ["TopMetal1", 789.80, 560.76], ["TopMetal1", 839.80, 560.76], ["TopMetal1", 889.80, 560.76], ["TopMetal1", 939.80, 560.76], ["TopMetal1", 989.80, 560.76], ["TopMetal1", 1039.80, 560.76], ["TopMetal1", 1089.80, 560.76], ["TopMetal1", 1139.80, 560.76], ["TopMetal1", 1189.80, 560.76], ["TopMetal1", 1239.80, 560.76], ["TopMetal1", 1289.80, 560.76], ["TopMetal1", 1339.80, 560.76], ["TopMetal1", 1389.80, 560.76],
  ["TopMetal1", 39.80, 600.76], ["TopMetal1", 89.80, 600.76], ["TopMetal1", 139.80, 600.76], ["TopMetal1", 189.80, 600.76], ["TopMetal1", 239.80, 600.76], ["TopMetal1", 289.80, 600.76], ["TopMetal1", 339.80, 600.76], ["TopMetal1", 389.80, 600.76], ["TopMetal1", 439.80, 600.76], ["TopMetal1", 489.80, 600.76], ["TopMetal1", 539.80, 600.76], ["TopMetal1", 589.80, 600.76], ["TopMetal1", 639.80, 600.76], ["TopMetal1", 689.80, 600.76], ["TopMetal1", 739.80, 600.76], ["TopMetal1", 789.80, 600.76], ["TopMetal1", 839.80, 600.76], ["TopMetal1", 889.80, 600.76], ["TopMetal1", 939.80, 600.76], ["TopMetal1", 989.80, 600.76], ["TopMetal1", 1039.80, 600.76], ["TopMetal1", 1089.80, 600.76], ["TopMetal1", 1139.80, 600.76], ["TopMetal1", 1189.80, 600.76], ["TopMetal1", 1239.80, 600.76], ["TopMetal1", 1289.80, 600.76], ["TopMetal1", 1339.80, 600.76], ["TopMetal1", 1389.80, 600.76],
  ["TopMetal1", 39.80, 640.76], ["TopMetal1", 89.80, 640.76], ["TopMetal1", 139.80, 640.76], ["TopMetal1", 189.80, 640.76], ["TopMetal1", 239.80, 640.76], ["TopMetal1", 289.80, 640.76], ["TopMetal1", 339.80, 640.76], ["TopMetal1", 389.80, 640.76], ["TopMetal1", 439.80, 640.76], ["TopMetal1", 489.80, 640.76], ["TopMetal1", 539.80, 640.76], ["TopMetal1", 589.80, 640.76], ["TopMetal1", 639.80, 640.76], ["TopMetal1", 689.80, 640.76], ["TopMetal1", 739.80, 640.76], ["TopMetal1", 789.80, 640.76], ["TopMetal1", 839.80, 640.76], ["TopMetal1", 889.80, 640.76], ["TopMetal1", 939.80, 640.76], ["TopMetal1", 989.80, 640.76], ["TopMetal1", 1039.80, 640.76], ["TopMetal1", 1089.80, 640.76], ["TopMetal1", 1139.80, 640.76], ["TopMetal1", 1189.80, 640.76], ["TopMetal1", 1239.80, 640.76], ["TopMetal1", 1289.80, 640.76], ["TopMetal1", 1339.80, 640.76], ["TopMetal1", 1389.80, 640.76],
  ["TopMetal1", 39.80, 680.76], ["TopMetal1", 89.80, 680.76], ["TopMetal1", 139.80, 680.76], ["TopMetal1", 189.80, 680.76], ["TopMetal1", 239.80, 680.76], ["TopMetal1", 289.80, 680.76], ["TopMetal1", 339.80, 680.76], ["TopMetal1", 389.80, 680.76], ["TopMetal1", 439.80, 680.76], ["TopMetal1", 489.80, 680.76], ["TopMetal1", 539.80, 680.76], ["TopMetal1", 589.80, 680.76], ["TopMetal1", 639.80, 680.76], ["TopMetal1", 689.80, 680.76], ["TopMetal1", 739.80, 680.76], ["TopMetal1", 789.80, 680.76], ["TopMetal1", 839.80, 680.76], ["TopMetal1", 889.80, 680.76], ["TopMetal1", 939.80, 680.76], ["TopMetal1", 989.80, 680.76], ["TopMetal1", 1039.80, 680.76], ["TopMetal1", 1089.80, 680.76], ["TopMetal1", 1139.80, 680.76], ["TopMetal1", 1189.80, 680.76], ["TopMetal1", 1239.80, 680.76], ["TopMetal1", 1289.80, 680.76], ["TopMetal1", 1339.80, 680.76], ["TopMetal1", 1389.80, 680.76],
  ["TopMetal1", 39.80, 720.76], ["TopMetal1", 89.80, 720.76], ["TopMetal1", 139.80, 720.76], ["TopMetal1", 189.80, 720.76], ["TopMetal1", 239.80, 720.76], ["TopMetal1", 289.80, 720.76], ["TopMetal1", 339.80, 720.76], ["TopMetal1", 389.80, 720.76], ["TopMetal1", 439.80, 720.76], ["TopMetal1", 489.80, 720.76], ["TopMetal1", 539.80, 720.76], ["TopMetal1", 589.80, 720.76], ["TopMetal1", 639.80, 720.76], ["TopMetal1", 689.80, 720.76], ["TopMetal1", 739.80, 720.76], ["TopMetal1", 789.80, 720.76], ["TopMetal1", 839.80, 720.76], ["TopMetal1", 889.80, 720.76], ["TopMetal1", 939.80, 720.76], ["TopMetal1", 989.80, 720.76], ["TopMetal1", 1039.80, 720.76], ["TopMetal1", 1089.80, 720.76], ["TopMetal1", 1139.80, 720.76], ["TopMetal1", 1189.80, 720.76], ["TopMetal1", 1239.80, 720.76], ["TopMetal1", 1289.80, 720.76], ["TopMetal1", 1339.80, 720.76], ["TopMetal1", 1389.80, 720.76],
  ["TopMetal1", 39.80, 760.76], ["TopMetal1", 89.80, 760.76], ["TopMetal1", 139.80, 760.76], ["TopMetal1", 189.80, 760.76], ["TopMetal1", 239.80, 760.76], ["TopMetal1", 289.80, 760.76], ["TopMetal1", 339.80, 760.76], ["TopMetal1", 389.80, 760.76], ["TopMetal1", 439.80, 760.76], ["TopMetal1", 489.80, 760.76], ["TopMetal1", 539.80, 760.76], ["TopMetal1", 589.80, 760.76], ["TopMetal1", 639.80, 760.76], ["TopMetal1", 689.80, 760.76], ["TopMetal1", 739.80, 760.76], ["TopMetal1", 789.80, 760.76], ["TopMetal1", 839.80, 760.76], ["TopMetal1", 889.80, 760.76], ["TopMetal1", 939.80, 760.76], ["TopMetal1", 989.80, 760.76], ["TopMetal1", 1039.80, 760.76], ["TopMetal1", 1089.80, 760.76], ["TopMetal1", 1139.80, 760.76], ["TopMetal1", 1189.80, 760.76], ["TopMetal1", 1239.80, 760.76], ["TopMetal1", 1289.80, 760.76], ["TopMetal1", 1339.80, 760.76], ["TopMetal1", 1389.80, 760.76],
  ["TopMetal1", 39.80, 800.76], ["TopMetal1", 89.80, 800.76], ["TopMetal1", 139.80, 800.76], ["TopMetal1", 189.80, 800.76], ["TopMetal1", 239.80, 800.76], ["TopMetal1", 289.80, 800.76], ["TopMetal1", 339.80, 800.76], ["TopMetal1", 389.80, 800.76], ["TopMetal1", 439.80, 800.76], ["TopMetal1", 489.80, 800.76], ["TopMetal1", 539.80, 800.76], ["TopMetal1", 589.80, 800.76], ["TopMetal1", 639.80, 800.76], ["TopMetal1", 689.80, 800.76], ["TopMetal1", 739.80, 800.76], ["TopMetal1", 789.80, 800.76], ["TopMetal1", 839.80, 800.76], ["TopMetal1", 889.80, 800.76], ["TopMetal1", 939.80, 800.76], ["TopMetal1", 989.80, 800.76], ["TopMetal1", 1039.80, 800.76], ["TopMetal1", 1089.80, 800.76], ["TopMetal1", 1139.80, 800.76], ["TopMetal1", 1189.80, 800.76], ["TopMetal1", 1239.80, 800.76], ["TopMetal1", 1289.80, 800.76], ["TopMetal1", 1339.80, 800.76], ["TopMetal1", 1389.80, 800.76],
  ["TopMetal1", 39.80, 840.76], ["TopMetal1", 89.80, 840.76], ["TopMetal1", 139.80, 840.76], ["TopMetal1", 189.80, 840.76], ["TopMetal1", 239.80, 840.76], ["TopMetal1", 289.80, 840.76], ["TopMetal1", 339.80, 840.76], ["TopMetal1", 389.80, 840.76], ["TopMetal1", 439.80, 840.76], ["TopMetal1", 489.80, 840.76], ["TopMetal1", 539.80, 840.76], ["TopMetal1", 589.80, 840.76], ["TopMetal1", 639.80, 840.76], ["TopMetal1", 689.80, 840.76], ["TopMetal1", 739.80, 840.76], ["TopMetal1", 789.80, 840.76], ["TopMetal1", 839.80, 840.76], ["TopMetal1", 889.80, 840.76], ["TopMetal1", 939.80, 840.76], ["TopMetal1", 989.80, 840.76], ["TopMetal1", 1039.80, 840.76], ["TopMetal1", 1089.80, 840.76], ["TopMetal1", 1139.80, 840.76], ["TopMetal1", 1189.80, 840.76], ["TopMetal1", 1239.80, 840.76], ["TopMetal1", 1289.80, 840.76], ["TopMetal1", 1339.80, 840.76], ["TopMetal1", 1389.80, 840.76],
]
sources.VSS = [
  ["TopMetal1", 14.80, 20.76], ["TopMetal1", 64.80, 20.76], ["TopMetal1", 114.80, 20.76], ["TopMetal1", 164.80, 20.76], ["TopMetal1", 214.80, 20.76], ["TopMetal1", 264.80, 20.76], ["TopMetal1", 314.80, 20.76], ["TopMetal1", 364.80, 20.76], ["TopMetal1", 414.80, 20.76], ["TopMetal1", 464.80, 20.76], ["TopMetal1", 514.80, 20.76], ["TopMetal1", 564.80, 20.76], ["TopMetal1", 614.80, 20.76], ["TopMetal1", 664.80, 20.76], ["TopMetal1", 714.80, 20.76], ["TopMetal1", 764.80, 20.76], ["TopMetal1", 814.80, 20.76], ["TopMetal1", 864.80, 20.76], ["TopMetal1", 914.80, 20.76], ["TopMetal1", 964.80, 20.76], ["TopMetal1", 1014.80, 20.76], ["TopMetal1", 1064.80, 20.76], ["TopMetal1", 1114.80, 20.76], ["TopMetal1", 1164.80, 20.76], ["TopMetal1", 1214.80, 20.76], ["TopMetal1", 1264.80, 20.76], ["TopMetal1", 1314.80, 20.76], ["TopMetal1", 1364.80, 20.76], ["TopMetal1", 1414.80, 20.76],
  ["TopMetal1", 14.80, 60.76], ["TopMetal1", 64.80, 60.76], ["TopMetal1", 114.80, 60.76], ["TopMetal1", 164.80, 60.76], ["TopMetal1", 214.80, 60.76], ["TopMetal1", 264.80, 60.76], ["TopMetal1", 314.80, 60.76], ["TopMetal1", 364.80, 60.76], ["TopMetal1", 414.80, 60.76], ["TopMetal1", 464.80, 60.76], ["TopMetal1", 514.80, 60.76], ["TopMetal1", 564.80, 60.76], ["TopMetal1", 614.80, 60.76], ["TopMetal1", 664.80, 60.76], ["TopMetal1", 714.80, 60.76], ["TopMetal1", 764.80, 60.76], ["TopMetal1", 814.80, 60.76], ["TopMetal1", 864.80, 60.76], ["TopMetal1", 914.80, 60.76], ["TopMetal1", 964.80, 60.76], ["TopMetal1", 1014.80, 60.76], ["TopMetal1", 1064.80, 60.76], ["TopMetal1", 1114.80, 60.76], ["TopMetal1", 1164.80, 60.76], ["TopMetal1", 1214.80, 60.76], ["TopMetal1", 1264.80, 60.76], ["TopMetal1", 1314.80, 60.76], ["TopMetal1", 1364.80, 60.76], ["TopMetal1", 1414.80, 60.76],
  ["TopMetal1", 14.80, 100.76], ["TopMetal1", 64.80, 100.76], ["TopMetal1", 114.80, 100.76], ["TopMetal1", 164.80, 100.76], ["TopMetal1", 214.80, 100.76], ["TopMetal1", 264.80, 100.76], ["TopMetal1", 314.80, 100.76], ["TopMetal1", 364.80, 100.76], ["TopMetal1", 414.80, 100.76], ["TopMetal1", 464.80, 100.76], ["TopMetal1", 514.80, 100.76], ["TopMetal1", 564.80, 100.76], ["TopMetal1", 614.80, 100.76], ["TopMetal1", 664.80, 100.76], ["TopMetal1", 714.80, 100.76], ["TopMetal1", 764.80, 100.76], ["TopMetal1", 814.80, 100.76], ["TopMetal1", 864.80, 100.76], ["TopMetal1", 914.80, 100.76], ["TopMetal1", 964.80, 100.76], ["TopMetal1", 1014.80, 100.76], ["TopMetal1", 1064.80, 100.76], ["TopMetal1", 1114.80, 100.76], ["TopMetal1", 1164.80, 100.76], ["TopMetal1", 1214.80, 100.76], ["TopMetal1", 1264.80, 100.76], ["TopMetal1", 1314.80, 100.76], ["TopMetal1", 1364.80, 100.76], ["TopMetal1", 1414.80, 100.76],
  ["TopMetal1", 14.80, 140.76], ["TopMetal1", 64.80, 140.76], ["TopMetal1", 114.80, 140.76], ["TopMetal1", 164.80, 140.76], ["TopMetal1", 214.80, 140.76], ["TopMetal1", 264.80, 140.76], ["TopMetal1", 314.80, 140.76], ["TopMetal1", 364.80, 140.76], ["TopMetal1", 414.80, 140.76], ["TopMetal1", 464.80, 140.76], ["TopMetal1", 514.80, 140.76], ["TopMetal1", 564.80, 140.76], ["TopMetal1", 614.80, 140.76], ["TopMetal1", 664.80, 140.76], ["TopMetal1", 714.80, 140.76], ["TopMetal1", 764.80, 140.76], ["TopMetal1", 814.80, 140.76], ["TopMetal1", 864.80, 140.76], ["TopMetal1", 914.80, 140.76], ["TopMetal1", 964.80, 140.76], ["TopMetal1", 1014.80, 140.76], ["TopMetal1", 1064.80, 140.76], ["TopMetal1", 1114.80, 140.76], ["TopMetal1", 1164.80, 140.76], ["TopMetal1", 1214.80, 140.76], ["TopMetal1", 1264.80, 140.76], ["TopMetal1", 1314.80, 140.76], ["TopMetal1", 1364.80, 140.76], ["TopMetal1", 1414.80, 140.76],
  ["TopMetal1", 14.80, 180.76], ["TopMetal1", 64.80, 180.76], ["TopMetal1", 114.80, 180.76], ["TopMetal1", 164.80, 180.76], ["TopMetal1", 214.80, 180.76], ["TopMetal1", 264.80, 180.76], ["TopMetal1", 314.80, 180.76], ["TopMetal1", 364.80, 180.76], ["TopMetal1", 414.80, 180.76], ["TopMetal1", 464.80, 180.76], ["TopMetal1", 514.80, 180.76], ["TopMetal1", 564.80, 180.76], ["TopMetal1", 614.80, 180.76], ["TopMetal1", 664.80, 180.76], ["TopMetal1", 714.80, 180.76], ["TopMetal1", 764.80, 180.76], ["TopMetal1", 814.80, 180.76], ["TopMetal1", 864.80, 180.76], ["TopMetal1", 914.80, 180.76], ["TopMetal1", 964.80, 180.76], ["TopMetal1", 1014.80, 180.76], ["TopMetal1", 1064.80, 180.76], ["TopMetal1", 1114.80, 180.76], ["TopMetal1", 1164.80, 180.76], ["TopMetal1", 1214.80, 180.76], ["TopMetal1", 1264.80, 180.76], ["TopMetal1", 1314.80, 180.76], ["TopMetal1", 1364.80, 180.76], ["TopMetal1", 1414.80, 180.76],
  ["TopMetal1", 14.80, 220.76], ["TopMetal1", 64.80, 220.76], ["TopMetal1", 114.80, 220.76], ["TopMetal1", 164.80, 220.76], ["TopMetal1", 214.80, 220.76], ["TopMetal1", 264.80, 220.76], ["TopMetal1", 314.80, 220.76], ["TopMetal1", 364.80, 220.76], ["TopMetal1", 414.80, 220.76], ["TopMetal1", 464.80, 220.76], ["TopMetal1", 514.80, 220.76], ["TopMetal1", 564.80, 220.76], ["TopMetal1", 614.80, 220.76], ["TopMetal1", 664.80, 220.76], ["TopMetal1", 714.80, 220.76], ["TopMetal1", 764.80, 220.76], ["TopMetal1", 814.80, 220.76], ["TopMetal1", 864.80, 220.76], ["TopMetal1", 914.80, 220.76], ["TopMetal1", 964.80, 220.76], ["TopMetal1", 1014.80, 220.76], ["TopMetal1", 1064.80, 220.76], ["TopMetal1", 1114.80, 220.76], ["TopMetal1", 1164.80, 220.76], ["TopMetal1", 1214.80, 220.76], ["TopMetal1", 1264.80, 220.76], ["TopMetal1", 1314.80, 220.76], ["TopMetal1", 1364.80, 220.76], ["TopMetal1", 1414.80, 220.76],
  ["TopMetal1", 14.80, 260.76], ["TopMetal1", 64.80, 260.76], ["TopMetal1", 114.80, 260.76], ["TopMetal1", 164.80, 260.76], ["TopMetal1", 214.80, 260.76], ["TopMetal1", 264.80, 260.76], ["TopMetal1", 314.80, 260.76], ["TopMetal1", 364.80, 260.76], ["TopMetal1", 414.80, 260.76], ["TopMetal1", 464.80, 260.76], ["TopMetal1", 514.80, 260.76], ["TopMetal1", 564.80, 260.76], ["TopMetal1", 614.80, 260.76], ["TopMetal1", 664.80, 260.76], ["TopMetal1", 714.80, 260.76], ["TopMetal1", 764.80, 260.76], ["TopMetal1", 814.80, 260.76], ["TopMetal1", 864.80, 260.76], ["TopMetal1", 914.80, 260.76], ["TopMetal1", 964.80, 260.76], ["TopMetal1", 1014.80, 260.76], ["TopMetal1", 1064.80, 260.76], ["TopMetal1", 1114.80, 260.76], ["TopMetal1", 1164.80, 260.76], ["TopMetal1", 1214.80, 260.76], ["TopMetal1", 1264.80, 260.76], ["TopMetal1", 1314.80, 260.76], ["TopMetal1", 1364.80, 260.76], ["TopMetal1", 1414.80, 260.76],
  ["TopMetal1", 14.80, 300.76], ["TopMetal1", 64.80, 300.76], ["TopMetal1", 114.80, 300.76], ["TopMetal1", 164.80, 300.76], ["TopMetal1", 214.80, 300.76], ["TopMetal1", 264.80, 300.76], ["TopMetal1", 314.80, 300.76], ["TopMetal1", 364.80, 300.76], ["TopMetal1", 414.80, 300.76], ["TopMetal1", 464.80, 300.76], ["TopMetal1", 514.80, 300.76], ["TopMetal1", 564.80, 300.76], ["TopMetal1", 614.80, 300.76], ["TopMetal1", 664.80, 300.76], ["TopMetal1", 714.80, 300.76], ["TopMetal1", 764.80, 300.76], ["TopMetal1", 814.80, 300.76], ["TopMetal1", 864.80, 300.76], ["TopMetal1", 914.80, 300.76], ["TopMetal1", 964.80, 300.76], ["TopMetal1", 1014.80, 300.76], ["TopMetal1", 1064.80, 300.76], ["TopMetal1", 1114.80, 300.76], ["TopMetal1", 1164.80, 300.76], ["TopMetal1", 1214.80, 300.76], ["TopMetal1", 1264.80, 300.76], ["TopMetal1", 1314.80, 300.76], ["TopMetal1", 1364.80, 300.76], ["TopMetal1", 1414.80, 300.76],
  ["TopMetal1", 14.80, 340.76], ["TopMetal1", 64.80, 340.76], ["TopMetal1", 114.80, 340.76], ["TopMetal1", 164.80, 340.76], ["TopMetal1", 214.80, 340.76], ["TopMetal1", 264.80, 340.76], ["TopMetal1", 314.80, 340.76], ["TopMetal1", 364.80, 340.76], ["TopMetal1", 414.80, 340.76], ["TopMetal1", 464.80, 340.76], ["TopMetal1", 514.80, 340.76], ["TopMetal1", 564.80, 340.76], ["TopMetal1", 614.80, 340.76], ["TopMetal1", 664.80, 340.76], ["TopMetal1", 714.80, 340.76], ["TopMetal1", 764.80, 340.76], ["TopMetal1", 814.80, 340.76], ["TopMetal1", 864.80, 340.76], ["TopMetal1", 914.80, 340.76], ["TopMetal1", 964.80, 340.76], ["TopMetal1", 1014.80, 340.76], ["TopMetal1", 1064.80, 340.76], ["TopMetal1", 1114.80, 340.76], ["TopMetal1", 1164.80, 340.76], ["TopMetal1", 1214.80, 340.76], ["TopMetal1", 1264.80, 340.76], ["TopMetal1", 1314.80, 340.76], ["TopMetal1", 1364.80, 340.76], ["TopMetal1", 1414.80, 340.76],
  ["TopMetal1", 14.80, 380.76], ["TopMetal1", 64.80, 380.76], ["TopMetal1", 114.80, 380.76], ["TopMetal1", 164.80, 380.76], ["TopMetal1", 214.80, 380.76], ["TopMetal1", 264.80, 380.76], ["TopMetal1", 314.80, 380.76], ["TopMetal1", 364.80, 380.76], ["TopMetal1", 414.80, 380.76], ["TopMetal1", 464.80, 380.76], ["TopMetal1", 514.80, 380.76], ["TopMetal1", 564.80, 380.76], ["TopMetal1", 614.80, 380.76], ["TopMetal1", 664.80, 380.76], ["TopMetal1", 714.80, 380.76], ["TopMetal1", 764.80, 380.76], ["TopMetal1", 814.80, 380.76], ["TopMetal1", 864.80, 380.76], ["TopMetal1", 914.80, 380.76], ["TopMetal1", 964.80, 380.76], ["TopMetal1", 1014.80, 380.76], ["TopMetal1", 1064.80, 380.76], ["TopMetal1", 1114.80, 380.76], ["TopMetal1", 1164.80, 380.76], ["TopMetal1", 1214.80, 380.76], ["TopMetal1", 1264.80, 380.76], ["TopMetal1", 1314.80, 380.76], ["TopMetal1", 1364.80, 380.76], ["TopMetal1", 1414.80, 380.76],
  ["TopMetal1", 14.80, 420.76], ["TopMetal1", 64.80, 420.76], ["TopMetal1", 114.80, 420.76], ["TopMetal1", 164.80, 420.76], ["TopMetal1", 214.80, 420.76], ["TopMetal1", 264.80, 420.76], ["TopMetal1", 314.80, 420.76], ["TopMetal1", 364.80, 420.76], ["TopMetal1", 414.80, 420.76], ["TopMetal1", 464.80, 420.76], ["TopMetal1", 514.80, 420.76], ["TopMetal1", 564.80, 420.76], ["TopMetal1", 614.80, 420.76], ["TopMetal1", 664.80, 420.76], ["TopMetal1", 714.80, 420.76], ["TopMetal1", 764.80, 420.76], ["TopMetal1", 814.80, 420.76], ["TopMetal1", 864.80, 420.76], ["TopMetal1", 914.80, 420.76], ["TopMetal1", 964.80, 420.76], ["TopMetal1", 1014.80, 420.76], ["TopMetal1", 1064.80, 420.76], ["TopMetal1", 1114.80, 420.76], ["TopMetal1", 1164.80, 420.76], ["TopMetal1", 1214.80, 420.76], ["TopMetal1", 1264.80, 420.76], ["TopMetal1", 1314.80, 420.76], ["TopMetal1", 1364.80, 420.76], ["TopMetal1", 1414.80, 420.76],
  ["TopMetal1", 14.80, 460.76], ["TopMetal1", 64.80, 460.76], ["TopMetal1", 114.80, 460.76], ["TopMetal1", 164.80, 460.76], ["TopMetal1", 214.80, 460.76], ["TopMetal1", 264.80, 460.76], ["TopMetal1", 314.80, 460.76], ["TopMetal1", 364.80, 460.76], ["TopMetal1", 414.80, 460.76], ["TopMetal1", 464.80, 460.76], ["TopMetal1", 514.80, 460.76], ["TopMetal1", 564.80, 460.76], ["TopMetal1", 614.80, 460.76], ["TopMetal1", 664.80, 460.76], ["TopMetal1", 714.80, 460.76], ["TopMetal1", 764.80, 460.76], ["TopMetal1", 814.80, 460.76], ["TopMetal1", 864.80, 460.76], ["TopMetal1", 914.80, 460.76], ["TopMetal1", 964.80, 460.76], ["TopMetal1", 1014.80, 460.76], ["TopMetal1", 1064.80, 460.76], ["TopMetal1", 1114.80, 460.76], ["TopMetal1", 1164.80, 460.76], ["TopMetal1", 1214.80, 460.76], ["TopMetal1", 1264.80, 460.76], ["TopMetal1", 1314.80, 460.76], ["TopMetal1", 1364.80, 460.76], ["TopMetal1", 1414.80, 460.76],
  ["TopMetal1", 14.80, 500.76], ["TopMetal1", 64.80, 500.76], ["TopMetal1", 114.80, 500.76], ["TopMetal1", 164.80, 500.76], ["TopMetal1", 214.80, 500.76], ["TopMetal1", 264.80, 500.76], ["TopMetal1", 314.80, 500.76], ["TopMetal1", 364.80, 500.76], ["TopMetal1", 414.80, 500.76], ["TopMetal1", 464.80, 500.76], ["TopMetal1", 514.80, 500.76], ["TopMetal1", 564.80, 500.76], ["TopMetal1", 614.80, 500.76], ["TopMetal1", 664.80, 500.76], ["TopMetal1", 714.80, 500.76], ["TopMetal1", 764.80, 500.76], ["TopMetal1", 814.80, 500.76], ["TopMetal1", 864.80, 500.76], ["TopMetal1", 914.80, 500.76], ["TopMetal1", 964.80, 500.76], ["TopMetal1", 1014.80, 500.76], ["TopMetal1", 1064.80, 500.76], ["TopMetal1", 1114.80, 500.76], ["TopMetal1", 1164.80, 500.76], ["TopMetal1", 1214.80, 500.76], ["TopMetal1", 1264.80, 500.76], ["TopMetal1", 1314.80, 500.76], ["TopMetal1", 1364.80, 500.76], ["TopMetal1", 1414.80, 500.76],
  ["TopMetal1", 14.80, 540.76], ["TopMetal1", 64.80, 540.76], ["TopMetal1", 114.80, 540.76], ["TopMetal1", 164.80, 540.76], ["TopMetal1", 214.80, 540.76], ["TopMetal1", 264.80, 540.76], ["TopMetal1", 314.80, 540.76], ["TopMetal1", 364.80, 540.76], ["TopMetal1", 414.80, 540.76], ["TopMetal1", 464.80, 540.76], ["TopMetal1", 514.80, 540.76], ["TopMetal1", 564.80, 540.76], ["TopMetal1", 614.80, 540.76], ["TopMetal1", 664.80, 540.76], ["TopMetal1", 714.80, 540.76], ["TopMetal1", 764.80, 540.76], ["TopMetal1", 814.80, 540.76], ["TopMetal1", 864.80, 540.76], ["TopMetal1", 914.80, 540.76], ["TopMetal1", 964.80, 540.76], ["TopMetal1", 1014.80, 540.76], ["TopMetal1", 1064.80, 540.76], ["TopMetal1", 1114.80, 540.76], ["TopMetal1", 1164.80, 540.76], ["TopMetal1", 1214.80, 540.76], ["TopMetal1", 1264.80, 540.76], ["TopMetal1", 1314.80, 540.76], ["TopMetal1", 1364.80, 540.76], ["TopMetal1", 1414.80, 540.76],
  ["TopMetal1", 14.80, 580.76], ["TopMetal1", 64.80, 580.76], ["TopMetal1", 114.80, 580.76], ["TopMetal1", 164.80, 580.76], ["TopMetal1", 214.80, 580.76], ["TopMetal1", 264.80, 580.76], ["TopMetal1", 314.80, 580.76], ["TopMetal1", 364.80, 580.76], ["TopMetal1", 414.80, 580.76], ["TopMetal1", 464.80, 580.76], ["TopMetal1", 514.80, 580.76], ["TopMetal1", 564.80, 580.76], ["TopMetal1", 614.80, 580.76], ["TopMetal1", 664.80, 580.76], ["TopMetal1", 714.80, 580.76], ["TopMetal1", 764.80, 580.76], ["TopMetal1", 814.80, 580.76], ["TopMetal1", 864.80, 580.76], ["TopMetal1", 914.80, 580.76], ["TopMetal1", 964.80, 580.76], ["TopMetal1", 1014.80, 580.76], ["TopMetal1", 1064.80, 580.76], ["TopMetal1", 1114.80, 580.76], ["TopMetal1", 1164.80, 580.76], ["TopMetal1", 1214.80, 580.76], ["TopMetal1", 1264.80, 580.76], ["TopMetal1", 1314.80, 580.76], ["TopMetal1", 1364.80, 580.76], ["TopMetal1", 1414.80, 580.76],
  ["TopMetal1", 14.80, 620.76], ["TopMetal1", 64.80, 620.76], ["TopMetal1", 114.80, 620.76], ["TopMetal1", 164.80, 620.76], ["TopMetal1", 214.80, 620.76], ["TopMetal1", 264.80, 620.76], ["TopMetal1", 314.80, 620.76], ["TopMetal1", 364.80, 620.76], ["TopMetal1", 414.80, 620.76], ["TopMetal1", 464.80, 620.76], ["TopMetal1", 514.80, 620.76], ["TopMetal1", 564.80, 620.76], ["TopMetal1", 614.80, 620.76], ["TopMetal1", 664.80, 620.76], ["TopMetal1", 714.80, 620.76], ["TopMetal1", 764.80, 620.76], ["TopMetal1", 814.80, 620.76], ["TopMetal1", 864.80, 620.76], ["TopMetal1", 914.80, 620.76], ["TopMetal1", 964.80, 620.76], ["TopMetal1", 1014.80, 620.76], ["TopMetal1", 1064.80, 620.76], ["TopMetal1", 1114.80, 620.76], ["TopMetal1", 1164.80, 620.76], ["TopMetal1", 1214.80, 620.76], ["TopMetal1", 1264.80, 620.76], ["TopMetal1", 1314.80, 620.76], ["TopMetal1", 1364.80, 620.76], ["TopMetal1", 1414.80, 620.76],
  ["TopMetal1", 14.80, 660.76], ["TopMetal1", 64.80, 660.76], ["TopMetal1", 114.80, 660.76], ["TopMetal1", 164.80, 660.76], ["TopMetal1", 214.80, 660.76], ["TopMetal1", 264.80, 660.76], ["TopMetal1", 314.80, 660.76], ["TopMetal1", 364.80, 660.76], ["TopMetal1", 414.80, 660.76], ["TopMetal1", 464.80, 660.76], ["TopMetal1", 514.80, 660.76], ["TopMetal1", 564.80, 660.76], ["TopMetal1", 614.80, 660.76], ["TopMetal1", 664.80, 660.76], ["TopMetal1", 714.80, 660.76], ["TopMetal1", 764.80, 660.76], ["TopMetal1", 814.80, 660.76], ["TopMetal1", 864.80, 660.76], ["TopMetal1", 914.80, 660.76], ["TopMetal1", 964.80, 660.76], ["TopMetal1", 1014.80, 660.76], ["TopMetal1", 1064.80, 660.76], ["TopMetal1", 1114.80, 660.76], ["TopMetal1", 1164.80, 660.76], ["TopMetal1", 1214.80, 660.76], ["TopMetal1", 1264.80, 660.76], ["TopMetal1", 1314.80, 660.76], ["TopMetal1", 1364.80, 660.76], ["TopMetal1", 1414.80, 660.76],
  ["TopMetal1", 14.80, 700.76], ["TopMetal1", 64.80, 700.76], ["TopMetal1", 114.80, 700.76], ["TopMetal1", 164.80, 700.76], ["TopMetal1", 214.80, 700.76], ["TopMetal1", 264.80, 700.76], ["TopMetal1", 314.80, 700.76], ["TopMetal1", 364.80, 700.76], ["TopMetal1", 414.80, 700.76], ["TopMetal1", 464.80, 700.76], ["TopMetal1", 514.80, 700.76], ["TopMetal1", 564.80, 700.76], ["TopMetal1", 614.80, 700.76], ["TopMetal1", 664.80, 700.76], ["TopMetal1", 714.80, 700.76], ["TopMetal1", 764.80, 700.76], ["TopMetal1", 814.80, 700.76], ["TopMetal1", 864.80, 700.76], ["TopMetal1", 914.80, 700.76], ["TopMetal1", 964.80, 700.76], ["TopMetal1", 1014.80, 700.76], ["TopMetal1", 1064.80, 700.76], ["TopMetal1", 1114.80, 700.76], ["TopMetal1", 1164.80, 700.76], ["TopMetal1", 1214.80, 700.76], ["TopMetal1", 1264.80, 700.76], ["TopMetal1", 1314.80, 700.76], ["TopMetal1", 1364.80, 700.76], ["TopMetal1", 1414.80, 700.76],
  ["TopMetal1", 14.80, 740.76], ["TopMetal1", 64.80, 740.76], ["TopMetal1", 114.80, 740.76], ["TopMetal1", 164.80, 740.76], ["TopMetal1", 214.80, 740.76], ["TopMetal1", 264.80, 740.76], ["TopMetal1", 314.80, 740.76], ["TopMetal1", 364.80, 740.76], ["TopMetal1", 414.80, 740.76], ["TopMetal1", 464.80, 740.76], ["TopMetal1", 514.80, 740.76], ["TopMetal1", 564.80, 740.76], ["TopMetal1", 614.80, 740.76], ["TopMetal1", 664.80, 740.76], ["TopMetal1", 714.80, 740.76], ["TopMetal1", 764.80, 740.76], ["TopMetal1", 814.80, 740.76], ["TopMetal1", 864.80, 740.76], ["TopMetal1", 914.80, 740.76], ["TopMetal1", 964.80, 740.76], ["TopMetal1", 1014.80, 740.76], ["TopMetal1", 1064.80, 740.76], ["TopMetal1", 1114.80, 740.76], ["TopMetal1", 1164.80, 740.76], ["TopMetal1", 1214.80, 740.76], ["TopMetal1", 1264.80, 740.76], ["TopMetal1", 1314.80, 740.76], ["TopMetal1", 1364.80, 740.76], ["TopMetal1", 1414.80, 740.76],
  ["TopMetal1", 14.80, 780.76], ["TopMetal1", 64.80, 780.76], ["TopMetal1", 114.80, 780.76], ["TopMetal1", 164.80, 780.76], ["TopMetal1", 214.80, 780.76], ["TopMetal1", 264.80, 780.76], ["TopMetal1", 314.80, 780.76], ["TopMetal1", 364.80, 780.76], ["TopMetal1", 414.80, 780.76], ["TopMetal1", 464.80, 780.76], ["TopMetal1", 514.80, 780.76], ["TopMetal1", 564.80, 780.76], ["TopMetal1", 614.80, 780.76], ["TopMetal1", 664.80, 780.76], ["TopMetal1", 714.80, 780.76], ["TopMetal1", 764.80, 780.76], ["TopMetal1", 814.80, 780.76], ["TopMetal1", 864.80, 780.76], ["TopMetal1", 914.80, 780.76], ["TopMetal1", 964.80, 780.76], ["TopMetal1", 1014.80, 780.76], ["TopMetal1", 1064.80, 780.76], ["TopMetal1", 1114.80, 780.76], ["TopMetal1", 1164.80, 780.76], ["TopMetal1", 1214.80, 780.76], ["TopMetal1", 1264.80, 780.76], ["TopMetal1", 1314.80, 780.76], ["TopMetal1", 1364.80, 780.76], ["TopMetal1", 1414.80, 780.76],
  ["TopMetal1", 14.80, 820.76], ["TopMetal1", 64.80, 820.76], ["TopMetal1", 114.80, 820.76], ["TopMetal1", 164.80, 820.76], ["TopMetal1", 214.80, 820.76], ["TopMetal1", 264.80, 820.76], ["TopMetal1", 314.80, 820.76], ["TopMetal1", 364.80, 820.76], ["TopMetal1", 414.80, 820.76], ["TopMetal1", 464.80, 820.76], ["TopMetal1", 514.80, 820.76], ["TopMetal1", 564.80, 820.76], ["TopMetal1", 614.80, 820.76], ["TopMetal1", 664.80, 820.76], ["TopMetal1", 714.80, 820.76], ["TopMetal1", 764.80, 820.76], ["TopMetal1", 814.80, 820.76], ["TopMetal1", 864.80, 820.76], ["TopMetal1", 914.80, 820.76], ["TopMetal1", 964.80, 820.76], ["TopMetal1", 1014.80, 820.76], ["TopMetal1", 1064.80, 820.76], ["TopMetal1", 1114.80, 820.76], ["TopMetal1", 1164.80, 820.76], ["TopMetal1", 1214.80, 820.76], ["TopMetal1", 1264.80, 820.76], ["TopMetal1", 1314.80, 820.76], ["TopMetal1", 1364.80, 820.76], ["TopMetal1", 1414.80, 820.76],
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

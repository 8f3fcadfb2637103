include = "signoff/brolga_kf.limits.toml"
design = "designs/brolga_kf.json"

# the finished top with the supply taps drawn in by the taps stage; the last repair before the taps reads sign-off's
# extraction of the finished top, with -D layout=build/brolga_kf
[vars]
layout = "build/brolga_kf/taps"

[files]
synth = "build/brolga_kf/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The taps stage changes TopMetal2 alone, on the finished database. The start is that database's DEF, because
# sign-off's OpenROAD reads no database of the flow's newer schema.
[frozen]
start = "build/brolga_kf/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "the taps stage cuts the outermost TopMetal2 straps and adds the twelve supply taps, and changes no cell, signal wire or layer below TopMetal2"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "kf_partition"
lef = "build/kf_partition/views/kf_partition.lef"
gds = "build/kf_partition/final.gds"
lib = { slow = "build/kf_partition/views/kf_partition_slow.lib", typical = "build/kf_partition/views/kf_partition_typ.lib", fast = "build/kf_partition/views/kf_partition_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/brolga_kf.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/brolga_kf.scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/brolga_kf.mbist.sdc"]

# supply
# each rail is fed at six taps from the chip's TopMetal2 straps, three on each long edge at the three channels, on
# each tap's centre line 1 um inside the die edge, as the taps stage writes them to supply_taps.txt
[power]
sources.VDD = [["TopMetal2", 1489.64, 1.0], ["TopMetal2", 1489.64, 1179.0], ["TopMetal2", 2954.60, 1.0],
  ["TopMetal2", 2954.60, 1179.0], ["TopMetal2", 4419.56, 1.0], ["TopMetal2", 4419.56, 1179.0]]
sources.VSS = [["TopMetal2", 1469.64, 1.0], ["TopMetal2", 1469.64, 1179.0], ["TopMetal2", 2934.60, 1.0],
  ["TopMetal2", 2934.60, 1179.0], ["TopMetal2", 4399.56, 1.0], ["TopMetal2", 4399.56, 1179.0]]

# scan ports keep their shift budget in every mode
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

# lockup latches where a scan chain passes between clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches, placed by the scan stitching where a chain passes from one clock domain to another; they hold the last bit of the earlier domain for half a cycle and are read only while scan_en is 1"

# AHB-Lite inputs that a single-word register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave answers every transfer as a single word, so burst type, protection and the sequential flag of htrans carry nothing it uses; htrans[1] marks a transfer"

# resets
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
modes = ["scan_shift"]
reason = "test_mode takes each reset straight to the flops for shifting, and the tester moves it only between shifts"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_part0.rst_core_n", "u_part1.rst_core_n", "u_part2.rst_core_n", "u_part3.rst_core_n"]
modes = ["func", "mbist"]
reason = "each partition releases the core reset through a two-flop synchroniser of its own, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n", "trst_n"]
modes = ["func", "mbist"]
reason = "outside pins, each released through a two-flop synchroniser of its own domain, in the top and in every partition"

# bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "the fabric side's request, a four-phase level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.busy"]
reason = "the core side's acknowledge and busy levels back to the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_write", "u_bridge.request_wdata"]
reason = "held from the request's rise until the acknowledge falls, and taken only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_error"]
reason = "held from the acknowledge's rise until the next request, through a core reset too, and taken only behind the synchronised acknowledge"

# bist start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request"]
reason = "the start request, a level from the TAP, with a rising-edge detector behind it in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.running", "u_mbist_sequencer.done"]
reason = "status levels back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.fail"]
reason = "the fail bits change only as a run ends, never by the core reset, and the TAP reads them only behind the synchronised done"

# core state seen by the other domains
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_up", "u_mbist_sequencer.core_up", "u_mbist_sequencer.ports_open"]
reason = "core-reset and port-closed indicators, levels into the fabric and test domains"

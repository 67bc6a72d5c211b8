# Degree partition
include = "signoff/osc_degree.limits.toml"
design = "designs/osc_degree.json"

[files]
synth = "build/osc_degree/synth.v"
def = "build/osc_degree/final.def"
gds = "build/osc_degree/final.gds"

# modes, each read from the one constraints file
[[mode]]
name = "func"
sdc = ["constraints/osc_degree.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/osc_degree.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/osc_degree.sdc"]

# The SRAM models wrap the kit's behavioural core, check the datasheet's enable rule around
# A_BIST_EN and take the bench's stuck-at faults for the memory BIST fault report.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# The bench runs the whole block, whose switch holds the 256x64 SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Port budgets, derived from the top's in the constraints guide. The line words reach the top's
# pins through its port buffers, scan data crosses from the previous partition's lockup latch,
# and every other port faces a top register.
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

# scan, stitched by the layout flow
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each chain leaves through a lockup latch that is open while clk is low, so that the next partition's first flip-flop has half a period of hold margin in shift."

[[allow]]
what = "constant_output"
names = ["txq_open[3]", "txq_open[4]", "txq_open[5]", "txq_open[6]"]
reason = "txq_open has a bit for each of the seven channels that PAYLOAD_CHANNELS = 5 would give; channels 3 to 6 do not exist at PAYLOAD_CHANNELS = 1, so their bits are tied low and the switch masks them."

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "No partition register has a writable field above bit 7 (control, interrupt enable and the calendar entries); a write to a counter clears it whatever its data."

[[allow]]
what = "unread_input"
names = ["txq_bytes[6]"]
reason = "A cell holds 1 to 64 bytes and the transmit buffer uses only bytes - 1, whose bit 6 is always 0, so the top bit of the count is not needed."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops, chains and lockup latches are inserted by the layout flow, and the RTL ties scan_out low."

# The partition is fed where the top's TopMetal2 straps land on its TopMetal1 straps through
# TopVia2, so that the top's and the partition's drop runs meet at the same points. The
# partitions stand a whole number of TopMetal2 pitches apart, so the points are the same in
# every copy. The list is generated: the top's grid step writes the landings to
# partition_taps.txt, and make power-sources copies them here; they move with the floorplan.
[power]
sources.VDD = [
  ["TopMetal1", 106.300, 32.130], ["TopMetal1", 222.520, 32.130], ["TopMetal1", 338.740, 32.130], ["TopMetal1", 454.960, 32.130],
  ["TopMetal1", 571.180, 32.130], ["TopMetal1", 687.400, 32.130], ["TopMetal1", 803.620, 32.130], ["TopMetal1", 106.300, 69.930],
  ["TopMetal1", 222.520, 69.930], ["TopMetal1", 338.740, 69.930], ["TopMetal1", 454.960, 69.930], ["TopMetal1", 571.180, 69.930],
  ["TopMetal1", 687.400, 69.930], ["TopMetal1", 803.620, 69.930], ["TopMetal1", 106.300, 107.730], ["TopMetal1", 222.520, 107.730],
  ["TopMetal1", 338.740, 107.730], ["TopMetal1", 454.960, 107.730], ["TopMetal1", 571.180, 107.730], ["TopMetal1", 687.400, 107.730],
  ["TopMetal1", 803.620, 107.730], ["TopMetal1", 106.300, 145.530], ["TopMetal1", 222.520, 145.530], ["TopMetal1", 338.740, 145.530],
  ["TopMetal1", 454.960, 145.530], ["TopMetal1", 571.180, 145.530], ["TopMetal1", 687.400, 145.530], ["TopMetal1", 803.620, 145.530],
  ["TopMetal1", 106.300, 183.330], ["TopMetal1", 222.520, 183.330], ["TopMetal1", 338.740, 183.330], ["TopMetal1", 454.960, 183.330],
  ["TopMetal1", 571.180, 183.330], ["TopMetal1", 687.400, 183.330], ["TopMetal1", 803.620, 183.330], ["TopMetal1", 106.300, 221.130],
  ["TopMetal1", 222.520, 221.130], ["TopMetal1", 338.740, 221.130], ["TopMetal1", 454.960, 221.130], ["TopMetal1", 571.180, 221.130],
  ["TopMetal1", 687.400, 221.130], ["TopMetal1", 803.620, 221.130], ["TopMetal1", 106.300, 258.930], ["TopMetal1", 222.520, 258.930],
  ["TopMetal1", 338.740, 258.930], ["TopMetal1", 454.960, 258.930], ["TopMetal1", 571.180, 258.930], ["TopMetal1", 687.400, 258.930],
  ["TopMetal1", 803.620, 258.930], ["TopMetal1", 106.300, 296.730], ["TopMetal1", 222.520, 296.730], ["TopMetal1", 338.740, 296.730],
  ["TopMetal1", 454.960, 296.730], ["TopMetal1", 571.180, 296.730], ["TopMetal1", 687.400, 296.730], ["TopMetal1", 803.620, 296.730],
  ["TopMetal1", 106.300, 334.530], ["TopMetal1", 222.520, 334.530], ["TopMetal1", 338.740, 334.530], ["TopMetal1", 454.960, 334.530],
  ["TopMetal1", 571.180, 334.530], ["TopMetal1", 687.400, 334.530], ["TopMetal1", 803.620, 334.530], ["TopMetal1", 106.300, 372.330],
  ["TopMetal1", 222.520, 372.330], ["TopMetal1", 338.740, 372.330], ["TopMetal1", 454.960, 372.330], ["TopMetal1", 571.180, 372.330],
  ["TopMetal1", 687.400, 372.330], ["TopMetal1", 803.620, 372.330], ["TopMetal1", 106.300, 410.130], ["TopMetal1", 222.520, 410.130],
  ["TopMetal1", 338.740, 410.130], ["TopMetal1", 454.960, 410.130], ["TopMetal1", 571.180, 410.130], ["TopMetal1", 687.400, 410.130],
  ["TopMetal1", 803.620, 410.130], ["TopMetal1", 106.300, 447.930], ["TopMetal1", 222.520, 447.930], ["TopMetal1", 338.740, 447.930],
  ["TopMetal1", 454.960, 447.930], ["TopMetal1", 571.180, 447.930], ["TopMetal1", 687.400, 447.930], ["TopMetal1", 803.620, 447.930],
  ["TopMetal1", 106.300, 485.730], ["TopMetal1", 222.520, 485.730], ["TopMetal1", 338.740, 485.730], ["TopMetal1", 454.960, 485.730],
  ["TopMetal1", 571.180, 485.730], ["TopMetal1", 687.400, 485.730], ["TopMetal1", 803.620, 485.730], ["TopMetal1", 106.300, 523.530],
  ["TopMetal1", 222.520, 523.530], ["TopMetal1", 338.740, 523.530], ["TopMetal1", 454.960, 523.530], ["TopMetal1", 571.180, 523.530],
  ["TopMetal1", 687.400, 523.530], ["TopMetal1", 803.620, 523.530], ["TopMetal1", 106.300, 561.330], ["TopMetal1", 222.520, 561.330],
  ["TopMetal1", 338.740, 561.330], ["TopMetal1", 454.960, 561.330], ["TopMetal1", 571.180, 561.330], ["TopMetal1", 687.400, 561.330],
  ["TopMetal1", 803.620, 561.330], ["TopMetal1", 106.300, 599.130], ["TopMetal1", 222.520, 599.130], ["TopMetal1", 338.740, 599.130],
  ["TopMetal1", 454.960, 599.130], ["TopMetal1", 571.180, 599.130], ["TopMetal1", 687.400, 599.130], ["TopMetal1", 803.620, 599.130],
  ["TopMetal1", 106.300, 636.930], ["TopMetal1", 222.520, 636.930], ["TopMetal1", 338.740, 636.930], ["TopMetal1", 454.960, 636.930],
  ["TopMetal1", 571.180, 636.930], ["TopMetal1", 687.400, 636.930], ["TopMetal1", 803.620, 636.930], ["TopMetal1", 106.300, 674.730],
  ["TopMetal1", 222.520, 674.730], ["TopMetal1", 338.740, 674.730], ["TopMetal1", 454.960, 674.730], ["TopMetal1", 571.180, 674.730],
  ["TopMetal1", 687.400, 674.730], ["TopMetal1", 803.620, 674.730], ["TopMetal1", 106.300, 712.530], ["TopMetal1", 222.520, 712.530],
  ["TopMetal1", 338.740, 712.530], ["TopMetal1", 454.960, 712.530], ["TopMetal1", 571.180, 712.530], ["TopMetal1", 687.400, 712.530],
  ["TopMetal1", 803.620, 712.530], ["TopMetal1", 106.300, 750.330], ["TopMetal1", 222.520, 750.330], ["TopMetal1", 338.740, 750.330],
  ["TopMetal1", 454.960, 750.330], ["TopMetal1", 571.180, 750.330], ["TopMetal1", 687.400, 750.330], ["TopMetal1", 803.620, 750.330],
  ["TopMetal1", 106.300, 788.130], ["TopMetal1", 222.520, 788.130], ["TopMetal1", 338.740, 788.130], ["TopMetal1", 454.960, 788.130],
  ["TopMetal1", 571.180, 788.130], ["TopMetal1", 687.400, 788.130], ["TopMetal1", 803.620, 788.130], ["TopMetal1", 106.300, 825.930],
  ["TopMetal1", 222.520, 825.930], ["TopMetal1", 338.740, 825.930], ["TopMetal1", 454.960, 825.930], ["TopMetal1", 571.180, 825.930],
  ["TopMetal1", 687.400, 825.930], ["TopMetal1", 803.620, 825.930], ["TopMetal1", 106.300, 863.730], ["TopMetal1", 222.520, 863.730],
  ["TopMetal1", 338.740, 863.730], ["TopMetal1", 454.960, 863.730], ["TopMetal1", 571.180, 863.730], ["TopMetal1", 687.400, 863.730],
  ["TopMetal1", 803.620, 863.730], ["TopMetal1", 106.300, 901.530], ["TopMetal1", 222.520, 901.530], ["TopMetal1", 338.740, 901.530],
  ["TopMetal1", 454.960, 901.530], ["TopMetal1", 571.180, 901.530], ["TopMetal1", 687.400, 901.530], ["TopMetal1", 803.620, 901.530],
  ["TopMetal1", 106.300, 939.330], ["TopMetal1", 222.520, 939.330], ["TopMetal1", 338.740, 939.330], ["TopMetal1", 454.960, 939.330],
  ["TopMetal1", 571.180, 939.330], ["TopMetal1", 687.400, 939.330], ["TopMetal1", 803.620, 939.330], ["TopMetal1", 106.300, 977.130],
  ["TopMetal1", 222.520, 977.130], ["TopMetal1", 338.740, 977.130], ["TopMetal1", 454.960, 977.130], ["TopMetal1", 571.180, 977.130],
  ["TopMetal1", 687.400, 977.130], ["TopMetal1", 803.620, 977.130], ["TopMetal1", 106.300, 1014.930], ["TopMetal1", 222.520, 1014.930],
  ["TopMetal1", 338.740, 1014.930], ["TopMetal1", 454.960, 1014.930], ["TopMetal1", 571.180, 1014.930], ["TopMetal1", 687.400, 1014.930],
  ["TopMetal1", 803.620, 1014.930], ["TopMetal1", 106.300, 1052.730], ["TopMetal1", 222.520, 1052.730], ["TopMetal1", 338.740, 1052.730],
  ["TopMetal1", 454.960, 1052.730], ["TopMetal1", 571.180, 1052.730], ["TopMetal1", 687.400, 1052.730], ["TopMetal1", 803.620, 1052.730],
  ["TopMetal1", 106.300, 1090.530], ["TopMetal1", 222.520, 1090.530], ["TopMetal1", 338.740, 1090.530], ["TopMetal1", 454.960, 1090.530],
  ["TopMetal1", 571.180, 1090.530], ["TopMetal1", 687.400, 1090.530], ["TopMetal1", 803.620, 1090.530], ["TopMetal1", 106.300, 1128.330],
  ["TopMetal1", 222.520, 1128.330], ["TopMetal1", 338.740, 1128.330], ["TopMetal1", 454.960, 1128.330], ["TopMetal1", 571.180, 1128.330],
  ["TopMetal1", 687.400, 1128.330], ["TopMetal1", 803.620, 1128.330], ["TopMetal1", 106.300, 1166.130], ["TopMetal1", 222.520, 1166.130],
  ["TopMetal1", 338.740, 1166.130], ["TopMetal1", 454.960, 1166.130], ["TopMetal1", 571.180, 1166.130], ["TopMetal1", 687.400, 1166.130],
  ["TopMetal1", 803.620, 1166.130], ["TopMetal1", 106.300, 1203.930], ["TopMetal1", 222.520, 1203.930], ["TopMetal1", 338.740, 1203.930],
  ["TopMetal1", 454.960, 1203.930], ["TopMetal1", 571.180, 1203.930], ["TopMetal1", 687.400, 1203.930], ["TopMetal1", 803.620, 1203.930],
  ["TopMetal1", 106.300, 1241.730], ["TopMetal1", 222.520, 1241.730], ["TopMetal1", 338.740, 1241.730], ["TopMetal1", 454.960, 1241.730],
  ["TopMetal1", 571.180, 1241.730], ["TopMetal1", 687.400, 1241.730], ["TopMetal1", 803.620, 1241.730], ["TopMetal1", 106.300, 1279.530],
  ["TopMetal1", 222.520, 1279.530], ["TopMetal1", 338.740, 1279.530], ["TopMetal1", 454.960, 1279.530], ["TopMetal1", 571.180, 1279.530],
  ["TopMetal1", 687.400, 1279.530], ["TopMetal1", 803.620, 1279.530], ["TopMetal1", 106.300, 1317.330], ["TopMetal1", 222.520, 1317.330],
  ["TopMetal1", 338.740, 1317.330], ["TopMetal1", 454.960, 1317.330], ["TopMetal1", 571.180, 1317.330], ["TopMetal1", 687.400, 1317.330],
  ["TopMetal1", 803.620, 1317.330], ["TopMetal1", 106.300, 1355.130], ["TopMetal1", 222.520, 1355.130], ["TopMetal1", 338.740, 1355.130],
  ["TopMetal1", 454.960, 1355.130], ["TopMetal1", 571.180, 1355.130], ["TopMetal1", 687.400, 1355.130], ["TopMetal1", 803.620, 1355.130],
  ["TopMetal1", 106.300, 1392.930], ["TopMetal1", 222.520, 1392.930], ["TopMetal1", 338.740, 1392.930], ["TopMetal1", 454.960, 1392.930],
  ["TopMetal1", 571.180, 1392.930], ["TopMetal1", 687.400, 1392.930], ["TopMetal1", 803.620, 1392.930], ["TopMetal1", 106.300, 1430.730],
  ["TopMetal1", 222.520, 1430.730], ["TopMetal1", 338.740, 1430.730], ["TopMetal1", 454.960, 1430.730], ["TopMetal1", 571.180, 1430.730],
  ["TopMetal1", 687.400, 1430.730], ["TopMetal1", 803.620, 1430.730], ["TopMetal1", 106.300, 1468.530], ["TopMetal1", 222.520, 1468.530],
  ["TopMetal1", 338.740, 1468.530], ["TopMetal1", 454.960, 1468.530], ["TopMetal1", 571.180, 1468.530], ["TopMetal1", 687.400, 1468.530],
  ["TopMetal1", 803.620, 1468.530], ["TopMetal1", 106.300, 1506.330], ["TopMetal1", 222.520, 1506.330], ["TopMetal1", 338.740, 1506.330],
  ["TopMetal1", 454.960, 1506.330], ["TopMetal1", 571.180, 1506.330], ["TopMetal1", 687.400, 1506.330], ["TopMetal1", 803.620, 1506.330],
  ["TopMetal1", 106.300, 1544.130], ["TopMetal1", 222.520, 1544.130], ["TopMetal1", 338.740, 1544.130], ["TopMetal1", 454.960, 1544.130],
  ["TopMetal1", 571.180, 1544.130], ["TopMetal1", 687.400, 1544.130], ["TopMetal1", 803.620, 1544.130], ["TopMetal1", 106.300, 1581.930],
  ["TopMetal1", 222.520, 1581.930], ["TopMetal1", 338.740, 1581.930], ["TopMetal1", 454.960, 1581.930], ["TopMetal1", 571.180, 1581.930],
  ["TopMetal1", 687.400, 1581.930], ["TopMetal1", 803.620, 1581.930], ["TopMetal1", 106.300, 1619.730], ["TopMetal1", 222.520, 1619.730],
  ["TopMetal1", 338.740, 1619.730], ["TopMetal1", 454.960, 1619.730], ["TopMetal1", 571.180, 1619.730], ["TopMetal1", 687.400, 1619.730],
  ["TopMetal1", 803.620, 1619.730],
]
sources.VSS = [
  ["TopMetal1", 86.300, 13.230], ["TopMetal1", 202.520, 13.230], ["TopMetal1", 318.740, 13.230], ["TopMetal1", 434.960, 13.230],
  ["TopMetal1", 551.180, 13.230], ["TopMetal1", 667.400, 13.230], ["TopMetal1", 783.620, 13.230], ["TopMetal1", 86.300, 51.030],
  ["TopMetal1", 202.520, 51.030], ["TopMetal1", 318.740, 51.030], ["TopMetal1", 434.960, 51.030], ["TopMetal1", 551.180, 51.030],
  ["TopMetal1", 667.400, 51.030], ["TopMetal1", 783.620, 51.030], ["TopMetal1", 86.300, 88.830], ["TopMetal1", 202.520, 88.830],
  ["TopMetal1", 318.740, 88.830], ["TopMetal1", 434.960, 88.830], ["TopMetal1", 551.180, 88.830], ["TopMetal1", 667.400, 88.830],
  ["TopMetal1", 783.620, 88.830], ["TopMetal1", 86.300, 126.630], ["TopMetal1", 202.520, 126.630], ["TopMetal1", 318.740, 126.630],
  ["TopMetal1", 434.960, 126.630], ["TopMetal1", 551.180, 126.630], ["TopMetal1", 667.400, 126.630], ["TopMetal1", 783.620, 126.630],
  ["TopMetal1", 86.300, 164.430], ["TopMetal1", 202.520, 164.430], ["TopMetal1", 318.740, 164.430], ["TopMetal1", 434.960, 164.430],
  ["TopMetal1", 551.180, 164.430], ["TopMetal1", 667.400, 164.430], ["TopMetal1", 783.620, 164.430], ["TopMetal1", 86.300, 202.230],
  ["TopMetal1", 202.520, 202.230], ["TopMetal1", 318.740, 202.230], ["TopMetal1", 434.960, 202.230], ["TopMetal1", 551.180, 202.230],
  ["TopMetal1", 667.400, 202.230], ["TopMetal1", 783.620, 202.230], ["TopMetal1", 86.300, 240.030], ["TopMetal1", 202.520, 240.030],
  ["TopMetal1", 318.740, 240.030], ["TopMetal1", 434.960, 240.030], ["TopMetal1", 551.180, 240.030], ["TopMetal1", 667.400, 240.030],
  ["TopMetal1", 783.620, 240.030], ["TopMetal1", 86.300, 277.830], ["TopMetal1", 202.520, 277.830], ["TopMetal1", 318.740, 277.830],
  ["TopMetal1", 434.960, 277.830], ["TopMetal1", 551.180, 277.830], ["TopMetal1", 667.400, 277.830], ["TopMetal1", 783.620, 277.830],
  ["TopMetal1", 86.300, 315.630], ["TopMetal1", 202.520, 315.630], ["TopMetal1", 318.740, 315.630], ["TopMetal1", 434.960, 315.630],
  ["TopMetal1", 551.180, 315.630], ["TopMetal1", 667.400, 315.630], ["TopMetal1", 783.620, 315.630], ["TopMetal1", 86.300, 353.430],
  ["TopMetal1", 202.520, 353.430], ["TopMetal1", 318.740, 353.430], ["TopMetal1", 434.960, 353.430], ["TopMetal1", 551.180, 353.430],
  ["TopMetal1", 667.400, 353.430], ["TopMetal1", 783.620, 353.430], ["TopMetal1", 86.300, 391.230], ["TopMetal1", 202.520, 391.230],
  ["TopMetal1", 318.740, 391.230], ["TopMetal1", 434.960, 391.230], ["TopMetal1", 551.180, 391.230], ["TopMetal1", 667.400, 391.230],
  ["TopMetal1", 783.620, 391.230], ["TopMetal1", 86.300, 429.030], ["TopMetal1", 202.520, 429.030], ["TopMetal1", 318.740, 429.030],
  ["TopMetal1", 434.960, 429.030], ["TopMetal1", 551.180, 429.030], ["TopMetal1", 667.400, 429.030], ["TopMetal1", 783.620, 429.030],
  ["TopMetal1", 86.300, 466.830], ["TopMetal1", 202.520, 466.830], ["TopMetal1", 318.740, 466.830], ["TopMetal1", 434.960, 466.830],
  ["TopMetal1", 551.180, 466.830], ["TopMetal1", 667.400, 466.830], ["TopMetal1", 783.620, 466.830], ["TopMetal1", 86.300, 504.630],
  ["TopMetal1", 202.520, 504.630], ["TopMetal1", 318.740, 504.630], ["TopMetal1", 434.960, 504.630], ["TopMetal1", 551.180, 504.630],
  ["TopMetal1", 667.400, 504.630], ["TopMetal1", 783.620, 504.630], ["TopMetal1", 86.300, 542.430], ["TopMetal1", 202.520, 542.430],
  ["TopMetal1", 318.740, 542.430], ["TopMetal1", 434.960, 542.430], ["TopMetal1", 551.180, 542.430], ["TopMetal1", 667.400, 542.430],
  ["TopMetal1", 783.620, 542.430], ["TopMetal1", 86.300, 580.230], ["TopMetal1", 202.520, 580.230], ["TopMetal1", 318.740, 580.230],
  ["TopMetal1", 434.960, 580.230], ["TopMetal1", 551.180, 580.230], ["TopMetal1", 667.400, 580.230], ["TopMetal1", 783.620, 580.230],
  ["TopMetal1", 86.300, 618.030], ["TopMetal1", 202.520, 618.030], ["TopMetal1", 318.740, 618.030], ["TopMetal1", 434.960, 618.030],
  ["TopMetal1", 551.180, 618.030], ["TopMetal1", 667.400, 618.030], ["TopMetal1", 783.620, 618.030], ["TopMetal1", 86.300, 655.830],
  ["TopMetal1", 202.520, 655.830], ["TopMetal1", 318.740, 655.830], ["TopMetal1", 434.960, 655.830], ["TopMetal1", 551.180, 655.830],
  ["TopMetal1", 667.400, 655.830], ["TopMetal1", 783.620, 655.830], ["TopMetal1", 86.300, 693.630], ["TopMetal1", 202.520, 693.630],
  ["TopMetal1", 318.740, 693.630], ["TopMetal1", 434.960, 693.630], ["TopMetal1", 551.180, 693.630], ["TopMetal1", 667.400, 693.630],
  ["TopMetal1", 783.620, 693.630], ["TopMetal1", 86.300, 731.430], ["TopMetal1", 202.520, 731.430], ["TopMetal1", 318.740, 731.430],
  ["TopMetal1", 434.960, 731.430], ["TopMetal1", 551.180, 731.430], ["TopMetal1", 667.400, 731.430], ["TopMetal1", 783.620, 731.430],
  ["TopMetal1", 86.300, 769.230], ["TopMetal1", 202.520, 769.230], ["TopMetal1", 318.740, 769.230], ["TopMetal1", 434.960, 769.230],
  ["TopMetal1", 551.180, 769.230], ["TopMetal1", 667.400, 769.230], ["TopMetal1", 783.620, 769.230], ["TopMetal1", 86.300, 807.030],
  ["TopMetal1", 202.520, 807.030], ["TopMetal1", 318.740, 807.030], ["TopMetal1", 434.960, 807.030], ["TopMetal1", 551.180, 807.030],
  ["TopMetal1", 667.400, 807.030], ["TopMetal1", 783.620, 807.030], ["TopMetal1", 86.300, 844.830], ["TopMetal1", 202.520, 844.830],
  ["TopMetal1", 318.740, 844.830], ["TopMetal1", 434.960, 844.830], ["TopMetal1", 551.180, 844.830], ["TopMetal1", 667.400, 844.830],
  ["TopMetal1", 783.620, 844.830], ["TopMetal1", 86.300, 882.630], ["TopMetal1", 202.520, 882.630], ["TopMetal1", 318.740, 882.630],
  ["TopMetal1", 434.960, 882.630], ["TopMetal1", 551.180, 882.630], ["TopMetal1", 667.400, 882.630], ["TopMetal1", 783.620, 882.630],
  ["TopMetal1", 86.300, 920.430], ["TopMetal1", 202.520, 920.430], ["TopMetal1", 318.740, 920.430], ["TopMetal1", 434.960, 920.430],
  ["TopMetal1", 551.180, 920.430], ["TopMetal1", 667.400, 920.430], ["TopMetal1", 783.620, 920.430], ["TopMetal1", 86.300, 958.230],
  ["TopMetal1", 202.520, 958.230], ["TopMetal1", 318.740, 958.230], ["TopMetal1", 434.960, 958.230], ["TopMetal1", 551.180, 958.230],
  ["TopMetal1", 667.400, 958.230], ["TopMetal1", 783.620, 958.230], ["TopMetal1", 86.300, 996.030], ["TopMetal1", 202.520, 996.030],
  ["TopMetal1", 318.740, 996.030], ["TopMetal1", 434.960, 996.030], ["TopMetal1", 551.180, 996.030], ["TopMetal1", 667.400, 996.030],
  ["TopMetal1", 783.620, 996.030], ["TopMetal1", 86.300, 1033.830], ["TopMetal1", 202.520, 1033.830], ["TopMetal1", 318.740, 1033.830],
  ["TopMetal1", 434.960, 1033.830], ["TopMetal1", 551.180, 1033.830], ["TopMetal1", 667.400, 1033.830], ["TopMetal1", 783.620, 1033.830],
  ["TopMetal1", 86.300, 1071.630], ["TopMetal1", 202.520, 1071.630], ["TopMetal1", 318.740, 1071.630], ["TopMetal1", 434.960, 1071.630],
  ["TopMetal1", 551.180, 1071.630], ["TopMetal1", 667.400, 1071.630], ["TopMetal1", 783.620, 1071.630], ["TopMetal1", 86.300, 1109.430],
  ["TopMetal1", 202.520, 1109.430], ["TopMetal1", 318.740, 1109.430], ["TopMetal1", 434.960, 1109.430], ["TopMetal1", 551.180, 1109.430],
  ["TopMetal1", 667.400, 1109.430], ["TopMetal1", 783.620, 1109.430], ["TopMetal1", 86.300, 1147.230], ["TopMetal1", 202.520, 1147.230],
  ["TopMetal1", 318.740, 1147.230], ["TopMetal1", 434.960, 1147.230], ["TopMetal1", 551.180, 1147.230], ["TopMetal1", 667.400, 1147.230],
  ["TopMetal1", 783.620, 1147.230], ["TopMetal1", 86.300, 1185.030], ["TopMetal1", 202.520, 1185.030], ["TopMetal1", 318.740, 1185.030],
  ["TopMetal1", 434.960, 1185.030], ["TopMetal1", 551.180, 1185.030], ["TopMetal1", 667.400, 1185.030], ["TopMetal1", 783.620, 1185.030],
  ["TopMetal1", 86.300, 1222.830], ["TopMetal1", 202.520, 1222.830], ["TopMetal1", 318.740, 1222.830], ["TopMetal1", 434.960, 1222.830],
  ["TopMetal1", 551.180, 1222.830], ["TopMetal1", 667.400, 1222.830], ["TopMetal1", 783.620, 1222.830], ["TopMetal1", 86.300, 1260.630],
  ["TopMetal1", 202.520, 1260.630], ["TopMetal1", 318.740, 1260.630], ["TopMetal1", 434.960, 1260.630], ["TopMetal1", 551.180, 1260.630],
  ["TopMetal1", 667.400, 1260.630], ["TopMetal1", 783.620, 1260.630], ["TopMetal1", 86.300, 1298.430], ["TopMetal1", 202.520, 1298.430],
  ["TopMetal1", 318.740, 1298.430], ["TopMetal1", 434.960, 1298.430], ["TopMetal1", 551.180, 1298.430], ["TopMetal1", 667.400, 1298.430],
  ["TopMetal1", 783.620, 1298.430], ["TopMetal1", 86.300, 1336.230], ["TopMetal1", 202.520, 1336.230], ["TopMetal1", 318.740, 1336.230],
  ["TopMetal1", 434.960, 1336.230], ["TopMetal1", 551.180, 1336.230], ["TopMetal1", 667.400, 1336.230], ["TopMetal1", 783.620, 1336.230],
  ["TopMetal1", 86.300, 1374.030], ["TopMetal1", 202.520, 1374.030], ["TopMetal1", 318.740, 1374.030], ["TopMetal1", 434.960, 1374.030],
  ["TopMetal1", 551.180, 1374.030], ["TopMetal1", 667.400, 1374.030], ["TopMetal1", 783.620, 1374.030], ["TopMetal1", 86.300, 1411.830],
  ["TopMetal1", 202.520, 1411.830], ["TopMetal1", 318.740, 1411.830], ["TopMetal1", 434.960, 1411.830], ["TopMetal1", 551.180, 1411.830],
  ["TopMetal1", 667.400, 1411.830], ["TopMetal1", 783.620, 1411.830], ["TopMetal1", 86.300, 1449.630], ["TopMetal1", 202.520, 1449.630],
  ["TopMetal1", 318.740, 1449.630], ["TopMetal1", 434.960, 1449.630], ["TopMetal1", 551.180, 1449.630], ["TopMetal1", 667.400, 1449.630],
  ["TopMetal1", 783.620, 1449.630], ["TopMetal1", 86.300, 1487.430], ["TopMetal1", 202.520, 1487.430], ["TopMetal1", 318.740, 1487.430],
  ["TopMetal1", 434.960, 1487.430], ["TopMetal1", 551.180, 1487.430], ["TopMetal1", 667.400, 1487.430], ["TopMetal1", 783.620, 1487.430],
  ["TopMetal1", 86.300, 1525.230], ["TopMetal1", 202.520, 1525.230], ["TopMetal1", 318.740, 1525.230], ["TopMetal1", 434.960, 1525.230],
  ["TopMetal1", 551.180, 1525.230], ["TopMetal1", 667.400, 1525.230], ["TopMetal1", 783.620, 1525.230], ["TopMetal1", 86.300, 1563.030],
  ["TopMetal1", 202.520, 1563.030], ["TopMetal1", 318.740, 1563.030], ["TopMetal1", 434.960, 1563.030], ["TopMetal1", 551.180, 1563.030],
  ["TopMetal1", 667.400, 1563.030], ["TopMetal1", 783.620, 1563.030], ["TopMetal1", 86.300, 1600.830], ["TopMetal1", 202.520, 1600.830],
  ["TopMetal1", 318.740, 1600.830], ["TopMetal1", 434.960, 1600.830], ["TopMetal1", 551.180, 1600.830], ["TopMetal1", 667.400, 1600.830],
  ["TopMetal1", 783.620, 1600.830],
]

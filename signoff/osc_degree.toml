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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The bench runs the whole block, whose switch holds the 256x64 SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
# every copy. They are read from the top's placed grid and move with the floorplan.
[power]
sources.VDD = [
  ["TopMetal1", 103.040, 32.130], ["TopMetal1", 218.000, 32.130], ["TopMetal1", 332.960, 32.130], ["TopMetal1", 447.920, 32.130],
  ["TopMetal1", 562.880, 32.130], ["TopMetal1", 677.840, 32.130], ["TopMetal1", 792.800, 32.130], ["TopMetal1", 103.040, 69.930],
  ["TopMetal1", 218.000, 69.930], ["TopMetal1", 332.960, 69.930], ["TopMetal1", 447.920, 69.930], ["TopMetal1", 562.880, 69.930],
  ["TopMetal1", 677.840, 69.930], ["TopMetal1", 792.800, 69.930], ["TopMetal1", 103.040, 107.730], ["TopMetal1", 218.000, 107.730],
  ["TopMetal1", 332.960, 107.730], ["TopMetal1", 447.920, 107.730], ["TopMetal1", 562.880, 107.730], ["TopMetal1", 677.840, 107.730],
  ["TopMetal1", 792.800, 107.730], ["TopMetal1", 103.040, 145.530], ["TopMetal1", 218.000, 145.530], ["TopMetal1", 332.960, 145.530],
  ["TopMetal1", 447.920, 145.530], ["TopMetal1", 562.880, 145.530], ["TopMetal1", 677.840, 145.530], ["TopMetal1", 792.800, 145.530],
  ["TopMetal1", 103.040, 183.330], ["TopMetal1", 218.000, 183.330], ["TopMetal1", 332.960, 183.330], ["TopMetal1", 447.920, 183.330],
  ["TopMetal1", 562.880, 183.330], ["TopMetal1", 677.840, 183.330], ["TopMetal1", 792.800, 183.330], ["TopMetal1", 103.040, 221.130],
  ["TopMetal1", 218.000, 221.130], ["TopMetal1", 332.960, 221.130], ["TopMetal1", 447.920, 221.130], ["TopMetal1", 562.880, 221.130],
  ["TopMetal1", 677.840, 221.130], ["TopMetal1", 792.800, 221.130], ["TopMetal1", 103.040, 258.930], ["TopMetal1", 218.000, 258.930],
  ["TopMetal1", 332.960, 258.930], ["TopMetal1", 447.920, 258.930], ["TopMetal1", 562.880, 258.930], ["TopMetal1", 677.840, 258.930],
  ["TopMetal1", 792.800, 258.930], ["TopMetal1", 103.040, 296.730], ["TopMetal1", 218.000, 296.730], ["TopMetal1", 332.960, 296.730],
  ["TopMetal1", 447.920, 296.730], ["TopMetal1", 562.880, 296.730], ["TopMetal1", 677.840, 296.730], ["TopMetal1", 792.800, 296.730],
  ["TopMetal1", 103.040, 334.530], ["TopMetal1", 218.000, 334.530], ["TopMetal1", 332.960, 334.530], ["TopMetal1", 447.920, 334.530],
  ["TopMetal1", 562.880, 334.530], ["TopMetal1", 677.840, 334.530], ["TopMetal1", 792.800, 334.530], ["TopMetal1", 103.040, 372.330],
  ["TopMetal1", 218.000, 372.330], ["TopMetal1", 332.960, 372.330], ["TopMetal1", 447.920, 372.330], ["TopMetal1", 562.880, 372.330],
  ["TopMetal1", 677.840, 372.330], ["TopMetal1", 792.800, 372.330], ["TopMetal1", 103.040, 410.130], ["TopMetal1", 218.000, 410.130],
  ["TopMetal1", 332.960, 410.130], ["TopMetal1", 447.920, 410.130], ["TopMetal1", 562.880, 410.130], ["TopMetal1", 677.840, 410.130],
  ["TopMetal1", 792.800, 410.130], ["TopMetal1", 103.040, 447.930], ["TopMetal1", 218.000, 447.930], ["TopMetal1", 332.960, 447.930],
  ["TopMetal1", 447.920, 447.930], ["TopMetal1", 562.880, 447.930], ["TopMetal1", 677.840, 447.930], ["TopMetal1", 792.800, 447.930],
  ["TopMetal1", 103.040, 485.730], ["TopMetal1", 218.000, 485.730], ["TopMetal1", 332.960, 485.730], ["TopMetal1", 447.920, 485.730],
  ["TopMetal1", 562.880, 485.730], ["TopMetal1", 677.840, 485.730], ["TopMetal1", 792.800, 485.730], ["TopMetal1", 103.040, 523.530],
  ["TopMetal1", 218.000, 523.530], ["TopMetal1", 332.960, 523.530], ["TopMetal1", 447.920, 523.530], ["TopMetal1", 562.880, 523.530],
  ["TopMetal1", 677.840, 523.530], ["TopMetal1", 792.800, 523.530], ["TopMetal1", 103.040, 561.330], ["TopMetal1", 218.000, 561.330],
  ["TopMetal1", 332.960, 561.330], ["TopMetal1", 447.920, 561.330], ["TopMetal1", 562.880, 561.330], ["TopMetal1", 677.840, 561.330],
  ["TopMetal1", 792.800, 561.330], ["TopMetal1", 103.040, 599.130], ["TopMetal1", 218.000, 599.130], ["TopMetal1", 332.960, 599.130],
  ["TopMetal1", 447.920, 599.130], ["TopMetal1", 562.880, 599.130], ["TopMetal1", 677.840, 599.130], ["TopMetal1", 792.800, 599.130],
  ["TopMetal1", 103.040, 636.930], ["TopMetal1", 218.000, 636.930], ["TopMetal1", 332.960, 636.930], ["TopMetal1", 447.920, 636.930],
  ["TopMetal1", 562.880, 636.930], ["TopMetal1", 677.840, 636.930], ["TopMetal1", 792.800, 636.930], ["TopMetal1", 103.040, 674.730],
  ["TopMetal1", 218.000, 674.730], ["TopMetal1", 332.960, 674.730], ["TopMetal1", 447.920, 674.730], ["TopMetal1", 562.880, 674.730],
  ["TopMetal1", 677.840, 674.730], ["TopMetal1", 792.800, 674.730], ["TopMetal1", 103.040, 712.530], ["TopMetal1", 218.000, 712.530],
  ["TopMetal1", 332.960, 712.530], ["TopMetal1", 447.920, 712.530], ["TopMetal1", 562.880, 712.530], ["TopMetal1", 677.840, 712.530],
  ["TopMetal1", 792.800, 712.530], ["TopMetal1", 103.040, 750.330], ["TopMetal1", 218.000, 750.330], ["TopMetal1", 332.960, 750.330],
  ["TopMetal1", 447.920, 750.330], ["TopMetal1", 562.880, 750.330], ["TopMetal1", 677.840, 750.330], ["TopMetal1", 792.800, 750.330],
  ["TopMetal1", 103.040, 788.130], ["TopMetal1", 218.000, 788.130], ["TopMetal1", 332.960, 788.130], ["TopMetal1", 447.920, 788.130],
  ["TopMetal1", 562.880, 788.130], ["TopMetal1", 677.840, 788.130], ["TopMetal1", 792.800, 788.130], ["TopMetal1", 103.040, 825.930],
  ["TopMetal1", 218.000, 825.930], ["TopMetal1", 332.960, 825.930], ["TopMetal1", 447.920, 825.930], ["TopMetal1", 562.880, 825.930],
  ["TopMetal1", 677.840, 825.930], ["TopMetal1", 792.800, 825.930], ["TopMetal1", 103.040, 863.730], ["TopMetal1", 218.000, 863.730],
  ["TopMetal1", 332.960, 863.730], ["TopMetal1", 447.920, 863.730], ["TopMetal1", 562.880, 863.730], ["TopMetal1", 677.840, 863.730],
  ["TopMetal1", 792.800, 863.730], ["TopMetal1", 103.040, 901.530], ["TopMetal1", 218.000, 901.530], ["TopMetal1", 332.960, 901.530],
  ["TopMetal1", 447.920, 901.530], ["TopMetal1", 562.880, 901.530], ["TopMetal1", 677.840, 901.530], ["TopMetal1", 792.800, 901.530],
  ["TopMetal1", 103.040, 939.330], ["TopMetal1", 218.000, 939.330], ["TopMetal1", 332.960, 939.330], ["TopMetal1", 447.920, 939.330],
  ["TopMetal1", 562.880, 939.330], ["TopMetal1", 677.840, 939.330], ["TopMetal1", 792.800, 939.330], ["TopMetal1", 103.040, 977.130],
  ["TopMetal1", 218.000, 977.130], ["TopMetal1", 332.960, 977.130], ["TopMetal1", 447.920, 977.130], ["TopMetal1", 562.880, 977.130],
  ["TopMetal1", 677.840, 977.130], ["TopMetal1", 792.800, 977.130], ["TopMetal1", 103.040, 1014.930], ["TopMetal1", 218.000, 1014.930],
  ["TopMetal1", 332.960, 1014.930], ["TopMetal1", 447.920, 1014.930], ["TopMetal1", 562.880, 1014.930], ["TopMetal1", 677.840, 1014.930],
  ["TopMetal1", 792.800, 1014.930], ["TopMetal1", 103.040, 1052.730], ["TopMetal1", 218.000, 1052.730], ["TopMetal1", 332.960, 1052.730],
  ["TopMetal1", 447.920, 1052.730], ["TopMetal1", 562.880, 1052.730], ["TopMetal1", 677.840, 1052.730], ["TopMetal1", 792.800, 1052.730],
  ["TopMetal1", 103.040, 1090.530], ["TopMetal1", 218.000, 1090.530], ["TopMetal1", 332.960, 1090.530], ["TopMetal1", 447.920, 1090.530],
  ["TopMetal1", 562.880, 1090.530], ["TopMetal1", 677.840, 1090.530], ["TopMetal1", 792.800, 1090.530], ["TopMetal1", 103.040, 1128.330],
  ["TopMetal1", 218.000, 1128.330], ["TopMetal1", 332.960, 1128.330], ["TopMetal1", 447.920, 1128.330], ["TopMetal1", 562.880, 1128.330],
  ["TopMetal1", 677.840, 1128.330], ["TopMetal1", 792.800, 1128.330], ["TopMetal1", 103.040, 1166.130], ["TopMetal1", 218.000, 1166.130],
  ["TopMetal1", 332.960, 1166.130], ["TopMetal1", 447.920, 1166.130], ["TopMetal1", 562.880, 1166.130], ["TopMetal1", 677.840, 1166.130],
  ["TopMetal1", 792.800, 1166.130], ["TopMetal1", 103.040, 1203.930], ["TopMetal1", 218.000, 1203.930], ["TopMetal1", 332.960, 1203.930],
  ["TopMetal1", 447.920, 1203.930], ["TopMetal1", 562.880, 1203.930], ["TopMetal1", 677.840, 1203.930], ["TopMetal1", 792.800, 1203.930],
  ["TopMetal1", 103.040, 1241.730], ["TopMetal1", 218.000, 1241.730], ["TopMetal1", 332.960, 1241.730], ["TopMetal1", 447.920, 1241.730],
  ["TopMetal1", 562.880, 1241.730], ["TopMetal1", 677.840, 1241.730], ["TopMetal1", 792.800, 1241.730], ["TopMetal1", 103.040, 1279.530],
  ["TopMetal1", 218.000, 1279.530], ["TopMetal1", 332.960, 1279.530], ["TopMetal1", 447.920, 1279.530], ["TopMetal1", 562.880, 1279.530],
  ["TopMetal1", 677.840, 1279.530], ["TopMetal1", 792.800, 1279.530], ["TopMetal1", 103.040, 1317.330], ["TopMetal1", 218.000, 1317.330],
  ["TopMetal1", 332.960, 1317.330], ["TopMetal1", 447.920, 1317.330], ["TopMetal1", 562.880, 1317.330], ["TopMetal1", 677.840, 1317.330],
  ["TopMetal1", 792.800, 1317.330], ["TopMetal1", 103.040, 1355.130], ["TopMetal1", 218.000, 1355.130], ["TopMetal1", 332.960, 1355.130],
  ["TopMetal1", 447.920, 1355.130], ["TopMetal1", 562.880, 1355.130], ["TopMetal1", 677.840, 1355.130], ["TopMetal1", 792.800, 1355.130],
  ["TopMetal1", 103.040, 1392.930], ["TopMetal1", 218.000, 1392.930], ["TopMetal1", 332.960, 1392.930], ["TopMetal1", 447.920, 1392.930],
  ["TopMetal1", 562.880, 1392.930], ["TopMetal1", 677.840, 1392.930], ["TopMetal1", 792.800, 1392.930], ["TopMetal1", 103.040, 1430.730],
  ["TopMetal1", 218.000, 1430.730], ["TopMetal1", 332.960, 1430.730], ["TopMetal1", 447.920, 1430.730], ["TopMetal1", 562.880, 1430.730],
  ["TopMetal1", 677.840, 1430.730], ["TopMetal1", 792.800, 1430.730], ["TopMetal1", 103.040, 1468.530], ["TopMetal1", 218.000, 1468.530],
  ["TopMetal1", 332.960, 1468.530], ["TopMetal1", 447.920, 1468.530], ["TopMetal1", 562.880, 1468.530], ["TopMetal1", 677.840, 1468.530],
  ["TopMetal1", 792.800, 1468.530], ["TopMetal1", 103.040, 1506.330], ["TopMetal1", 218.000, 1506.330], ["TopMetal1", 332.960, 1506.330],
  ["TopMetal1", 447.920, 1506.330], ["TopMetal1", 562.880, 1506.330], ["TopMetal1", 677.840, 1506.330], ["TopMetal1", 792.800, 1506.330],
  ["TopMetal1", 103.040, 1544.130], ["TopMetal1", 218.000, 1544.130], ["TopMetal1", 332.960, 1544.130], ["TopMetal1", 447.920, 1544.130],
  ["TopMetal1", 562.880, 1544.130], ["TopMetal1", 677.840, 1544.130], ["TopMetal1", 792.800, 1544.130], ["TopMetal1", 103.040, 1581.930],
  ["TopMetal1", 218.000, 1581.930], ["TopMetal1", 332.960, 1581.930], ["TopMetal1", 447.920, 1581.930], ["TopMetal1", 562.880, 1581.930],
  ["TopMetal1", 677.840, 1581.930], ["TopMetal1", 792.800, 1581.930],
]
sources.VSS = [
  ["TopMetal1", 87.040, 13.230], ["TopMetal1", 202.000, 13.230], ["TopMetal1", 316.960, 13.230], ["TopMetal1", 431.920, 13.230],
  ["TopMetal1", 546.880, 13.230], ["TopMetal1", 661.840, 13.230], ["TopMetal1", 776.800, 13.230], ["TopMetal1", 87.040, 51.030],
  ["TopMetal1", 202.000, 51.030], ["TopMetal1", 316.960, 51.030], ["TopMetal1", 431.920, 51.030], ["TopMetal1", 546.880, 51.030],
  ["TopMetal1", 661.840, 51.030], ["TopMetal1", 776.800, 51.030], ["TopMetal1", 87.040, 88.830], ["TopMetal1", 202.000, 88.830],
  ["TopMetal1", 316.960, 88.830], ["TopMetal1", 431.920, 88.830], ["TopMetal1", 546.880, 88.830], ["TopMetal1", 661.840, 88.830],
  ["TopMetal1", 776.800, 88.830], ["TopMetal1", 87.040, 126.630], ["TopMetal1", 202.000, 126.630], ["TopMetal1", 316.960, 126.630],
  ["TopMetal1", 431.920, 126.630], ["TopMetal1", 546.880, 126.630], ["TopMetal1", 661.840, 126.630], ["TopMetal1", 776.800, 126.630],
  ["TopMetal1", 87.040, 164.430], ["TopMetal1", 202.000, 164.430], ["TopMetal1", 316.960, 164.430], ["TopMetal1", 431.920, 164.430],
  ["TopMetal1", 546.880, 164.430], ["TopMetal1", 661.840, 164.430], ["TopMetal1", 776.800, 164.430], ["TopMetal1", 87.040, 202.230],
  ["TopMetal1", 202.000, 202.230], ["TopMetal1", 316.960, 202.230], ["TopMetal1", 431.920, 202.230], ["TopMetal1", 546.880, 202.230],
  ["TopMetal1", 661.840, 202.230], ["TopMetal1", 776.800, 202.230], ["TopMetal1", 87.040, 240.030], ["TopMetal1", 202.000, 240.030],
  ["TopMetal1", 316.960, 240.030], ["TopMetal1", 431.920, 240.030], ["TopMetal1", 546.880, 240.030], ["TopMetal1", 661.840, 240.030],
  ["TopMetal1", 776.800, 240.030], ["TopMetal1", 87.040, 277.830], ["TopMetal1", 202.000, 277.830], ["TopMetal1", 316.960, 277.830],
  ["TopMetal1", 431.920, 277.830], ["TopMetal1", 546.880, 277.830], ["TopMetal1", 661.840, 277.830], ["TopMetal1", 776.800, 277.830],
  ["TopMetal1", 87.040, 315.630], ["TopMetal1", 202.000, 315.630], ["TopMetal1", 316.960, 315.630], ["TopMetal1", 431.920, 315.630],
  ["TopMetal1", 546.880, 315.630], ["TopMetal1", 661.840, 315.630], ["TopMetal1", 776.800, 315.630], ["TopMetal1", 87.040, 353.430],
  ["TopMetal1", 202.000, 353.430], ["TopMetal1", 316.960, 353.430], ["TopMetal1", 431.920, 353.430], ["TopMetal1", 546.880, 353.430],
  ["TopMetal1", 661.840, 353.430], ["TopMetal1", 776.800, 353.430], ["TopMetal1", 87.040, 391.230], ["TopMetal1", 202.000, 391.230],
  ["TopMetal1", 316.960, 391.230], ["TopMetal1", 431.920, 391.230], ["TopMetal1", 546.880, 391.230], ["TopMetal1", 661.840, 391.230],
  ["TopMetal1", 776.800, 391.230], ["TopMetal1", 87.040, 429.030], ["TopMetal1", 202.000, 429.030], ["TopMetal1", 316.960, 429.030],
  ["TopMetal1", 431.920, 429.030], ["TopMetal1", 546.880, 429.030], ["TopMetal1", 661.840, 429.030], ["TopMetal1", 776.800, 429.030],
  ["TopMetal1", 87.040, 466.830], ["TopMetal1", 202.000, 466.830], ["TopMetal1", 316.960, 466.830], ["TopMetal1", 431.920, 466.830],
  ["TopMetal1", 546.880, 466.830], ["TopMetal1", 661.840, 466.830], ["TopMetal1", 776.800, 466.830], ["TopMetal1", 87.040, 504.630],
  ["TopMetal1", 202.000, 504.630], ["TopMetal1", 316.960, 504.630], ["TopMetal1", 431.920, 504.630], ["TopMetal1", 546.880, 504.630],
  ["TopMetal1", 661.840, 504.630], ["TopMetal1", 776.800, 504.630], ["TopMetal1", 87.040, 542.430], ["TopMetal1", 202.000, 542.430],
  ["TopMetal1", 316.960, 542.430], ["TopMetal1", 431.920, 542.430], ["TopMetal1", 546.880, 542.430], ["TopMetal1", 661.840, 542.430],
  ["TopMetal1", 776.800, 542.430], ["TopMetal1", 87.040, 580.230], ["TopMetal1", 202.000, 580.230], ["TopMetal1", 316.960, 580.230],
  ["TopMetal1", 431.920, 580.230], ["TopMetal1", 546.880, 580.230], ["TopMetal1", 661.840, 580.230], ["TopMetal1", 776.800, 580.230],
  ["TopMetal1", 87.040, 618.030], ["TopMetal1", 202.000, 618.030], ["TopMetal1", 316.960, 618.030], ["TopMetal1", 431.920, 618.030],
  ["TopMetal1", 546.880, 618.030], ["TopMetal1", 661.840, 618.030], ["TopMetal1", 776.800, 618.030], ["TopMetal1", 87.040, 655.830],
  ["TopMetal1", 202.000, 655.830], ["TopMetal1", 316.960, 655.830], ["TopMetal1", 431.920, 655.830], ["TopMetal1", 546.880, 655.830],
  ["TopMetal1", 661.840, 655.830], ["TopMetal1", 776.800, 655.830], ["TopMetal1", 87.040, 693.630], ["TopMetal1", 202.000, 693.630],
  ["TopMetal1", 316.960, 693.630], ["TopMetal1", 431.920, 693.630], ["TopMetal1", 546.880, 693.630], ["TopMetal1", 661.840, 693.630],
  ["TopMetal1", 776.800, 693.630], ["TopMetal1", 87.040, 731.430], ["TopMetal1", 202.000, 731.430], ["TopMetal1", 316.960, 731.430],
  ["TopMetal1", 431.920, 731.430], ["TopMetal1", 546.880, 731.430], ["TopMetal1", 661.840, 731.430], ["TopMetal1", 776.800, 731.430],
  ["TopMetal1", 87.040, 769.230], ["TopMetal1", 202.000, 769.230], ["TopMetal1", 316.960, 769.230], ["TopMetal1", 431.920, 769.230],
  ["TopMetal1", 546.880, 769.230], ["TopMetal1", 661.840, 769.230], ["TopMetal1", 776.800, 769.230], ["TopMetal1", 87.040, 807.030],
  ["TopMetal1", 202.000, 807.030], ["TopMetal1", 316.960, 807.030], ["TopMetal1", 431.920, 807.030], ["TopMetal1", 546.880, 807.030],
  ["TopMetal1", 661.840, 807.030], ["TopMetal1", 776.800, 807.030], ["TopMetal1", 87.040, 844.830], ["TopMetal1", 202.000, 844.830],
  ["TopMetal1", 316.960, 844.830], ["TopMetal1", 431.920, 844.830], ["TopMetal1", 546.880, 844.830], ["TopMetal1", 661.840, 844.830],
  ["TopMetal1", 776.800, 844.830], ["TopMetal1", 87.040, 882.630], ["TopMetal1", 202.000, 882.630], ["TopMetal1", 316.960, 882.630],
  ["TopMetal1", 431.920, 882.630], ["TopMetal1", 546.880, 882.630], ["TopMetal1", 661.840, 882.630], ["TopMetal1", 776.800, 882.630],
  ["TopMetal1", 87.040, 920.430], ["TopMetal1", 202.000, 920.430], ["TopMetal1", 316.960, 920.430], ["TopMetal1", 431.920, 920.430],
  ["TopMetal1", 546.880, 920.430], ["TopMetal1", 661.840, 920.430], ["TopMetal1", 776.800, 920.430], ["TopMetal1", 87.040, 958.230],
  ["TopMetal1", 202.000, 958.230], ["TopMetal1", 316.960, 958.230], ["TopMetal1", 431.920, 958.230], ["TopMetal1", 546.880, 958.230],
  ["TopMetal1", 661.840, 958.230], ["TopMetal1", 776.800, 958.230], ["TopMetal1", 87.040, 996.030], ["TopMetal1", 202.000, 996.030],
  ["TopMetal1", 316.960, 996.030], ["TopMetal1", 431.920, 996.030], ["TopMetal1", 546.880, 996.030], ["TopMetal1", 661.840, 996.030],
  ["TopMetal1", 776.800, 996.030], ["TopMetal1", 87.040, 1033.830], ["TopMetal1", 202.000, 1033.830], ["TopMetal1", 316.960, 1033.830],
  ["TopMetal1", 431.920, 1033.830], ["TopMetal1", 546.880, 1033.830], ["TopMetal1", 661.840, 1033.830], ["TopMetal1", 776.800, 1033.830],
  ["TopMetal1", 87.040, 1071.630], ["TopMetal1", 202.000, 1071.630], ["TopMetal1", 316.960, 1071.630], ["TopMetal1", 431.920, 1071.630],
  ["TopMetal1", 546.880, 1071.630], ["TopMetal1", 661.840, 1071.630], ["TopMetal1", 776.800, 1071.630], ["TopMetal1", 87.040, 1109.430],
  ["TopMetal1", 202.000, 1109.430], ["TopMetal1", 316.960, 1109.430], ["TopMetal1", 431.920, 1109.430], ["TopMetal1", 546.880, 1109.430],
  ["TopMetal1", 661.840, 1109.430], ["TopMetal1", 776.800, 1109.430], ["TopMetal1", 87.040, 1147.230], ["TopMetal1", 202.000, 1147.230],
  ["TopMetal1", 316.960, 1147.230], ["TopMetal1", 431.920, 1147.230], ["TopMetal1", 546.880, 1147.230], ["TopMetal1", 661.840, 1147.230],
  ["TopMetal1", 776.800, 1147.230], ["TopMetal1", 87.040, 1185.030], ["TopMetal1", 202.000, 1185.030], ["TopMetal1", 316.960, 1185.030],
  ["TopMetal1", 431.920, 1185.030], ["TopMetal1", 546.880, 1185.030], ["TopMetal1", 661.840, 1185.030], ["TopMetal1", 776.800, 1185.030],
  ["TopMetal1", 87.040, 1222.830], ["TopMetal1", 202.000, 1222.830], ["TopMetal1", 316.960, 1222.830], ["TopMetal1", 431.920, 1222.830],
  ["TopMetal1", 546.880, 1222.830], ["TopMetal1", 661.840, 1222.830], ["TopMetal1", 776.800, 1222.830], ["TopMetal1", 87.040, 1260.630],
  ["TopMetal1", 202.000, 1260.630], ["TopMetal1", 316.960, 1260.630], ["TopMetal1", 431.920, 1260.630], ["TopMetal1", 546.880, 1260.630],
  ["TopMetal1", 661.840, 1260.630], ["TopMetal1", 776.800, 1260.630], ["TopMetal1", 87.040, 1298.430], ["TopMetal1", 202.000, 1298.430],
  ["TopMetal1", 316.960, 1298.430], ["TopMetal1", 431.920, 1298.430], ["TopMetal1", 546.880, 1298.430], ["TopMetal1", 661.840, 1298.430],
  ["TopMetal1", 776.800, 1298.430], ["TopMetal1", 87.040, 1336.230], ["TopMetal1", 202.000, 1336.230], ["TopMetal1", 316.960, 1336.230],
  ["TopMetal1", 431.920, 1336.230], ["TopMetal1", 546.880, 1336.230], ["TopMetal1", 661.840, 1336.230], ["TopMetal1", 776.800, 1336.230],
  ["TopMetal1", 87.040, 1374.030], ["TopMetal1", 202.000, 1374.030], ["TopMetal1", 316.960, 1374.030], ["TopMetal1", 431.920, 1374.030],
  ["TopMetal1", 546.880, 1374.030], ["TopMetal1", 661.840, 1374.030], ["TopMetal1", 776.800, 1374.030], ["TopMetal1", 87.040, 1411.830],
  ["TopMetal1", 202.000, 1411.830], ["TopMetal1", 316.960, 1411.830], ["TopMetal1", 431.920, 1411.830], ["TopMetal1", 546.880, 1411.830],
  ["TopMetal1", 661.840, 1411.830], ["TopMetal1", 776.800, 1411.830], ["TopMetal1", 87.040, 1449.630], ["TopMetal1", 202.000, 1449.630],
  ["TopMetal1", 316.960, 1449.630], ["TopMetal1", 431.920, 1449.630], ["TopMetal1", 546.880, 1449.630], ["TopMetal1", 661.840, 1449.630],
  ["TopMetal1", 776.800, 1449.630], ["TopMetal1", 87.040, 1487.430], ["TopMetal1", 202.000, 1487.430], ["TopMetal1", 316.960, 1487.430],
  ["TopMetal1", 431.920, 1487.430], ["TopMetal1", 546.880, 1487.430], ["TopMetal1", 661.840, 1487.430], ["TopMetal1", 776.800, 1487.430],
  ["TopMetal1", 87.040, 1525.230], ["TopMetal1", 202.000, 1525.230], ["TopMetal1", 316.960, 1525.230], ["TopMetal1", 431.920, 1525.230],
  ["TopMetal1", 546.880, 1525.230], ["TopMetal1", 661.840, 1525.230], ["TopMetal1", 776.800, 1525.230], ["TopMetal1", 87.040, 1563.030],
  ["TopMetal1", 202.000, 1563.030], ["TopMetal1", 316.960, 1563.030], ["TopMetal1", 431.920, 1563.030], ["TopMetal1", 546.880, 1563.030],
  ["TopMetal1", 661.840, 1563.030], ["TopMetal1", 776.800, 1563.030], ["TopMetal1", 87.040, 1600.830], ["TopMetal1", 202.000, 1600.830],
  ["TopMetal1", 316.960, 1600.830], ["TopMetal1", 431.920, 1600.830], ["TopMetal1", 546.880, 1600.830], ["TopMetal1", 661.840, 1600.830],
  ["TopMetal1", 776.800, 1600.830],
]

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

# Synthesis joins registers of the transmit buffer and engines that are equal from reset on, so
# they cannot be paired one to one. The project's equivalence check (make equiv) proves the
# synthesized netlist equal to the RTL from reset, and the routed netlist equal to it register by
# register.
[[retimed]]
registers = ["u_tx_buffer.*", "g_hdlc_tx*", "u_degree_regs.cfg_rdata*"]
reason = "synthesis joins transmit buffer and engine registers that are equal from reset on; make equiv proves the netlist equal to the RTL from reset"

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
# Power is averaged over the workload's peak window, whose bounds the run prints, and not
# over the waits and drain around it.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [
  ["TopMetal1", 102.400, 32.130], ["TopMetal1", 208.750, 32.130], ["TopMetal1", 315.100, 32.130], ["TopMetal1", 421.450, 32.130],
  ["TopMetal1", 527.800, 32.130], ["TopMetal1", 634.150, 32.130], ["TopMetal1", 740.500, 32.130], ["TopMetal1", 846.850, 32.130],
  ["TopMetal1", 102.400, 69.930], ["TopMetal1", 208.750, 69.930], ["TopMetal1", 315.100, 69.930], ["TopMetal1", 421.450, 69.930],
  ["TopMetal1", 527.800, 69.930], ["TopMetal1", 634.150, 69.930], ["TopMetal1", 740.500, 69.930], ["TopMetal1", 846.850, 69.930],
  ["TopMetal1", 102.400, 107.730], ["TopMetal1", 208.750, 107.730], ["TopMetal1", 315.100, 107.730], ["TopMetal1", 421.450, 107.730],
  ["TopMetal1", 527.800, 107.730], ["TopMetal1", 634.150, 107.730], ["TopMetal1", 740.500, 107.730], ["TopMetal1", 846.850, 107.730],
  ["TopMetal1", 102.400, 145.530], ["TopMetal1", 208.750, 145.530], ["TopMetal1", 315.100, 145.530], ["TopMetal1", 421.450, 145.530],
  ["TopMetal1", 527.800, 145.530], ["TopMetal1", 634.150, 145.530], ["TopMetal1", 740.500, 145.530], ["TopMetal1", 846.850, 145.530],
  ["TopMetal1", 102.400, 183.330], ["TopMetal1", 208.750, 183.330], ["TopMetal1", 315.100, 183.330], ["TopMetal1", 421.450, 183.330],
  ["TopMetal1", 527.800, 183.330], ["TopMetal1", 634.150, 183.330], ["TopMetal1", 740.500, 183.330], ["TopMetal1", 846.850, 183.330],
  ["TopMetal1", 102.400, 221.130], ["TopMetal1", 208.750, 221.130], ["TopMetal1", 315.100, 221.130], ["TopMetal1", 421.450, 221.130],
  ["TopMetal1", 527.800, 221.130], ["TopMetal1", 634.150, 221.130], ["TopMetal1", 740.500, 221.130], ["TopMetal1", 846.850, 221.130],
  ["TopMetal1", 102.400, 258.930], ["TopMetal1", 208.750, 258.930], ["TopMetal1", 315.100, 258.930], ["TopMetal1", 421.450, 258.930],
  ["TopMetal1", 527.800, 258.930], ["TopMetal1", 634.150, 258.930], ["TopMetal1", 740.500, 258.930], ["TopMetal1", 846.850, 258.930],
  ["TopMetal1", 102.400, 296.730], ["TopMetal1", 208.750, 296.730], ["TopMetal1", 315.100, 296.730], ["TopMetal1", 421.450, 296.730],
  ["TopMetal1", 527.800, 296.730], ["TopMetal1", 634.150, 296.730], ["TopMetal1", 740.500, 296.730], ["TopMetal1", 846.850, 296.730],
  ["TopMetal1", 102.400, 334.530], ["TopMetal1", 208.750, 334.530], ["TopMetal1", 315.100, 334.530], ["TopMetal1", 421.450, 334.530],
  ["TopMetal1", 527.800, 334.530], ["TopMetal1", 634.150, 334.530], ["TopMetal1", 740.500, 334.530], ["TopMetal1", 846.850, 334.530],
  ["TopMetal1", 102.400, 372.330], ["TopMetal1", 208.750, 372.330], ["TopMetal1", 315.100, 372.330], ["TopMetal1", 421.450, 372.330],
  ["TopMetal1", 527.800, 372.330], ["TopMetal1", 634.150, 372.330], ["TopMetal1", 740.500, 372.330], ["TopMetal1", 846.850, 372.330],
  ["TopMetal1", 102.400, 410.130], ["TopMetal1", 208.750, 410.130], ["TopMetal1", 315.100, 410.130], ["TopMetal1", 421.450, 410.130],
  ["TopMetal1", 527.800, 410.130], ["TopMetal1", 634.150, 410.130], ["TopMetal1", 740.500, 410.130], ["TopMetal1", 846.850, 410.130],
  ["TopMetal1", 102.400, 447.930], ["TopMetal1", 208.750, 447.930], ["TopMetal1", 315.100, 447.930], ["TopMetal1", 421.450, 447.930],
  ["TopMetal1", 527.800, 447.930], ["TopMetal1", 634.150, 447.930], ["TopMetal1", 740.500, 447.930], ["TopMetal1", 846.850, 447.930],
  ["TopMetal1", 102.400, 485.730], ["TopMetal1", 208.750, 485.730], ["TopMetal1", 315.100, 485.730], ["TopMetal1", 421.450, 485.730],
  ["TopMetal1", 527.800, 485.730], ["TopMetal1", 634.150, 485.730], ["TopMetal1", 740.500, 485.730], ["TopMetal1", 846.850, 485.730],
  ["TopMetal1", 102.400, 523.530], ["TopMetal1", 208.750, 523.530], ["TopMetal1", 315.100, 523.530], ["TopMetal1", 421.450, 523.530],
  ["TopMetal1", 527.800, 523.530], ["TopMetal1", 634.150, 523.530], ["TopMetal1", 740.500, 523.530], ["TopMetal1", 846.850, 523.530],
  ["TopMetal1", 102.400, 561.330], ["TopMetal1", 208.750, 561.330], ["TopMetal1", 315.100, 561.330], ["TopMetal1", 421.450, 561.330],
  ["TopMetal1", 527.800, 561.330], ["TopMetal1", 634.150, 561.330], ["TopMetal1", 740.500, 561.330], ["TopMetal1", 846.850, 561.330],
  ["TopMetal1", 102.400, 599.130], ["TopMetal1", 208.750, 599.130], ["TopMetal1", 315.100, 599.130], ["TopMetal1", 421.450, 599.130],
  ["TopMetal1", 527.800, 599.130], ["TopMetal1", 634.150, 599.130], ["TopMetal1", 740.500, 599.130], ["TopMetal1", 846.850, 599.130],
  ["TopMetal1", 102.400, 636.930], ["TopMetal1", 208.750, 636.930], ["TopMetal1", 315.100, 636.930], ["TopMetal1", 421.450, 636.930],
  ["TopMetal1", 527.800, 636.930], ["TopMetal1", 634.150, 636.930], ["TopMetal1", 740.500, 636.930], ["TopMetal1", 846.850, 636.930],
  ["TopMetal1", 102.400, 674.730], ["TopMetal1", 208.750, 674.730], ["TopMetal1", 315.100, 674.730], ["TopMetal1", 421.450, 674.730],
  ["TopMetal1", 527.800, 674.730], ["TopMetal1", 634.150, 674.730], ["TopMetal1", 740.500, 674.730], ["TopMetal1", 846.850, 674.730],
  ["TopMetal1", 102.400, 712.530], ["TopMetal1", 208.750, 712.530], ["TopMetal1", 315.100, 712.530], ["TopMetal1", 421.450, 712.530],
  ["TopMetal1", 527.800, 712.530], ["TopMetal1", 634.150, 712.530], ["TopMetal1", 740.500, 712.530], ["TopMetal1", 846.850, 712.530],
  ["TopMetal1", 102.400, 750.330], ["TopMetal1", 208.750, 750.330], ["TopMetal1", 315.100, 750.330], ["TopMetal1", 421.450, 750.330],
  ["TopMetal1", 527.800, 750.330], ["TopMetal1", 634.150, 750.330], ["TopMetal1", 740.500, 750.330], ["TopMetal1", 846.850, 750.330],
  ["TopMetal1", 102.400, 788.130], ["TopMetal1", 208.750, 788.130], ["TopMetal1", 315.100, 788.130], ["TopMetal1", 421.450, 788.130],
  ["TopMetal1", 527.800, 788.130], ["TopMetal1", 634.150, 788.130], ["TopMetal1", 740.500, 788.130], ["TopMetal1", 846.850, 788.130],
  ["TopMetal1", 102.400, 825.930], ["TopMetal1", 208.750, 825.930], ["TopMetal1", 315.100, 825.930], ["TopMetal1", 421.450, 825.930],
  ["TopMetal1", 527.800, 825.930], ["TopMetal1", 634.150, 825.930], ["TopMetal1", 740.500, 825.930], ["TopMetal1", 846.850, 825.930],
  ["TopMetal1", 102.400, 863.730], ["TopMetal1", 208.750, 863.730], ["TopMetal1", 315.100, 863.730], ["TopMetal1", 421.450, 863.730],
  ["TopMetal1", 527.800, 863.730], ["TopMetal1", 634.150, 863.730], ["TopMetal1", 740.500, 863.730], ["TopMetal1", 846.850, 863.730],
  ["TopMetal1", 102.400, 901.530], ["TopMetal1", 208.750, 901.530], ["TopMetal1", 315.100, 901.530], ["TopMetal1", 421.450, 901.530],
  ["TopMetal1", 527.800, 901.530], ["TopMetal1", 634.150, 901.530], ["TopMetal1", 740.500, 901.530], ["TopMetal1", 846.850, 901.530],
  ["TopMetal1", 102.400, 939.330], ["TopMetal1", 208.750, 939.330], ["TopMetal1", 315.100, 939.330], ["TopMetal1", 421.450, 939.330],
  ["TopMetal1", 527.800, 939.330], ["TopMetal1", 634.150, 939.330], ["TopMetal1", 740.500, 939.330], ["TopMetal1", 846.850, 939.330],
  ["TopMetal1", 102.400, 977.130], ["TopMetal1", 208.750, 977.130], ["TopMetal1", 315.100, 977.130], ["TopMetal1", 421.450, 977.130],
  ["TopMetal1", 527.800, 977.130], ["TopMetal1", 634.150, 977.130], ["TopMetal1", 740.500, 977.130], ["TopMetal1", 846.850, 977.130],
  ["TopMetal1", 102.400, 1014.930], ["TopMetal1", 208.750, 1014.930], ["TopMetal1", 315.100, 1014.930], ["TopMetal1", 421.450, 1014.930],
  ["TopMetal1", 527.800, 1014.930], ["TopMetal1", 634.150, 1014.930], ["TopMetal1", 740.500, 1014.930], ["TopMetal1", 846.850, 1014.930],
  ["TopMetal1", 102.400, 1052.730], ["TopMetal1", 208.750, 1052.730], ["TopMetal1", 315.100, 1052.730], ["TopMetal1", 421.450, 1052.730],
  ["TopMetal1", 527.800, 1052.730], ["TopMetal1", 634.150, 1052.730], ["TopMetal1", 740.500, 1052.730], ["TopMetal1", 846.850, 1052.730],
  ["TopMetal1", 102.400, 1090.530], ["TopMetal1", 208.750, 1090.530], ["TopMetal1", 315.100, 1090.530], ["TopMetal1", 421.450, 1090.530],
  ["TopMetal1", 527.800, 1090.530], ["TopMetal1", 634.150, 1090.530], ["TopMetal1", 740.500, 1090.530], ["TopMetal1", 846.850, 1090.530],
  ["TopMetal1", 102.400, 1128.330], ["TopMetal1", 208.750, 1128.330], ["TopMetal1", 315.100, 1128.330], ["TopMetal1", 421.450, 1128.330],
  ["TopMetal1", 527.800, 1128.330], ["TopMetal1", 634.150, 1128.330], ["TopMetal1", 740.500, 1128.330], ["TopMetal1", 846.850, 1128.330],
  ["TopMetal1", 102.400, 1166.130], ["TopMetal1", 208.750, 1166.130], ["TopMetal1", 315.100, 1166.130], ["TopMetal1", 421.450, 1166.130],
  ["TopMetal1", 527.800, 1166.130], ["TopMetal1", 634.150, 1166.130], ["TopMetal1", 740.500, 1166.130], ["TopMetal1", 846.850, 1166.130],
  ["TopMetal1", 102.400, 1203.930], ["TopMetal1", 208.750, 1203.930], ["TopMetal1", 315.100, 1203.930], ["TopMetal1", 421.450, 1203.930],
  ["TopMetal1", 527.800, 1203.930], ["TopMetal1", 634.150, 1203.930], ["TopMetal1", 740.500, 1203.930], ["TopMetal1", 846.850, 1203.930],
  ["TopMetal1", 102.400, 1241.730], ["TopMetal1", 208.750, 1241.730], ["TopMetal1", 315.100, 1241.730], ["TopMetal1", 421.450, 1241.730],
  ["TopMetal1", 527.800, 1241.730], ["TopMetal1", 634.150, 1241.730], ["TopMetal1", 740.500, 1241.730], ["TopMetal1", 846.850, 1241.730],
  ["TopMetal1", 102.400, 1279.530], ["TopMetal1", 208.750, 1279.530], ["TopMetal1", 315.100, 1279.530], ["TopMetal1", 421.450, 1279.530],
  ["TopMetal1", 527.800, 1279.530], ["TopMetal1", 634.150, 1279.530], ["TopMetal1", 740.500, 1279.530], ["TopMetal1", 846.850, 1279.530],
  ["TopMetal1", 102.400, 1317.330], ["TopMetal1", 208.750, 1317.330], ["TopMetal1", 315.100, 1317.330], ["TopMetal1", 421.450, 1317.330],
  ["TopMetal1", 527.800, 1317.330], ["TopMetal1", 634.150, 1317.330], ["TopMetal1", 740.500, 1317.330], ["TopMetal1", 846.850, 1317.330],
  ["TopMetal1", 102.400, 1355.130], ["TopMetal1", 208.750, 1355.130], ["TopMetal1", 315.100, 1355.130], ["TopMetal1", 421.450, 1355.130],
  ["TopMetal1", 527.800, 1355.130], ["TopMetal1", 634.150, 1355.130], ["TopMetal1", 740.500, 1355.130], ["TopMetal1", 846.850, 1355.130],
  ["TopMetal1", 102.400, 1392.930], ["TopMetal1", 208.750, 1392.930], ["TopMetal1", 315.100, 1392.930], ["TopMetal1", 421.450, 1392.930],
  ["TopMetal1", 527.800, 1392.930], ["TopMetal1", 634.150, 1392.930], ["TopMetal1", 740.500, 1392.930], ["TopMetal1", 846.850, 1392.930],
  ["TopMetal1", 102.400, 1430.730], ["TopMetal1", 208.750, 1430.730], ["TopMetal1", 315.100, 1430.730], ["TopMetal1", 421.450, 1430.730],
  ["TopMetal1", 527.800, 1430.730], ["TopMetal1", 634.150, 1430.730], ["TopMetal1", 740.500, 1430.730], ["TopMetal1", 846.850, 1430.730],
  ["TopMetal1", 102.400, 1468.530], ["TopMetal1", 208.750, 1468.530], ["TopMetal1", 315.100, 1468.530], ["TopMetal1", 421.450, 1468.530],
  ["TopMetal1", 527.800, 1468.530], ["TopMetal1", 634.150, 1468.530], ["TopMetal1", 740.500, 1468.530], ["TopMetal1", 846.850, 1468.530],
  ["TopMetal1", 102.400, 1506.330], ["TopMetal1", 208.750, 1506.330], ["TopMetal1", 315.100, 1506.330], ["TopMetal1", 421.450, 1506.330],
  ["TopMetal1", 527.800, 1506.330], ["TopMetal1", 634.150, 1506.330], ["TopMetal1", 740.500, 1506.330], ["TopMetal1", 846.850, 1506.330],
  ["TopMetal1", 102.400, 1544.130], ["TopMetal1", 208.750, 1544.130], ["TopMetal1", 315.100, 1544.130], ["TopMetal1", 421.450, 1544.130],
  ["TopMetal1", 527.800, 1544.130], ["TopMetal1", 634.150, 1544.130], ["TopMetal1", 740.500, 1544.130], ["TopMetal1", 846.850, 1544.130],
  ["TopMetal1", 102.400, 1581.930], ["TopMetal1", 208.750, 1581.930], ["TopMetal1", 315.100, 1581.930], ["TopMetal1", 421.450, 1581.930],
  ["TopMetal1", 527.800, 1581.930], ["TopMetal1", 634.150, 1581.930], ["TopMetal1", 740.500, 1581.930], ["TopMetal1", 846.850, 1581.930],
]
sources.VSS = [
  ["TopMetal1", 70.400, 13.230], ["TopMetal1", 176.750, 13.230], ["TopMetal1", 283.100, 13.230], ["TopMetal1", 389.450, 13.230],
  ["TopMetal1", 495.800, 13.230], ["TopMetal1", 602.150, 13.230], ["TopMetal1", 708.500, 13.230], ["TopMetal1", 814.850, 13.230],
  ["TopMetal1", 70.400, 51.030], ["TopMetal1", 176.750, 51.030], ["TopMetal1", 283.100, 51.030], ["TopMetal1", 389.450, 51.030],
  ["TopMetal1", 495.800, 51.030], ["TopMetal1", 602.150, 51.030], ["TopMetal1", 708.500, 51.030], ["TopMetal1", 814.850, 51.030],
  ["TopMetal1", 70.400, 88.830], ["TopMetal1", 176.750, 88.830], ["TopMetal1", 283.100, 88.830], ["TopMetal1", 389.450, 88.830],
  ["TopMetal1", 495.800, 88.830], ["TopMetal1", 602.150, 88.830], ["TopMetal1", 708.500, 88.830], ["TopMetal1", 814.850, 88.830],
  ["TopMetal1", 70.400, 126.630], ["TopMetal1", 176.750, 126.630], ["TopMetal1", 283.100, 126.630], ["TopMetal1", 389.450, 126.630],
  ["TopMetal1", 495.800, 126.630], ["TopMetal1", 602.150, 126.630], ["TopMetal1", 708.500, 126.630], ["TopMetal1", 814.850, 126.630],
  ["TopMetal1", 70.400, 164.430], ["TopMetal1", 176.750, 164.430], ["TopMetal1", 283.100, 164.430], ["TopMetal1", 389.450, 164.430],
  ["TopMetal1", 495.800, 164.430], ["TopMetal1", 602.150, 164.430], ["TopMetal1", 708.500, 164.430], ["TopMetal1", 814.850, 164.430],
  ["TopMetal1", 70.400, 202.230], ["TopMetal1", 176.750, 202.230], ["TopMetal1", 283.100, 202.230], ["TopMetal1", 389.450, 202.230],
  ["TopMetal1", 495.800, 202.230], ["TopMetal1", 602.150, 202.230], ["TopMetal1", 708.500, 202.230], ["TopMetal1", 814.850, 202.230],
  ["TopMetal1", 70.400, 240.030], ["TopMetal1", 176.750, 240.030], ["TopMetal1", 283.100, 240.030], ["TopMetal1", 389.450, 240.030],
  ["TopMetal1", 495.800, 240.030], ["TopMetal1", 602.150, 240.030], ["TopMetal1", 708.500, 240.030], ["TopMetal1", 814.850, 240.030],
  ["TopMetal1", 70.400, 277.830], ["TopMetal1", 176.750, 277.830], ["TopMetal1", 283.100, 277.830], ["TopMetal1", 389.450, 277.830],
  ["TopMetal1", 495.800, 277.830], ["TopMetal1", 602.150, 277.830], ["TopMetal1", 708.500, 277.830], ["TopMetal1", 814.850, 277.830],
  ["TopMetal1", 70.400, 315.630], ["TopMetal1", 176.750, 315.630], ["TopMetal1", 283.100, 315.630], ["TopMetal1", 389.450, 315.630],
  ["TopMetal1", 495.800, 315.630], ["TopMetal1", 602.150, 315.630], ["TopMetal1", 708.500, 315.630], ["TopMetal1", 814.850, 315.630],
  ["TopMetal1", 70.400, 353.430], ["TopMetal1", 176.750, 353.430], ["TopMetal1", 283.100, 353.430], ["TopMetal1", 389.450, 353.430],
  ["TopMetal1", 495.800, 353.430], ["TopMetal1", 602.150, 353.430], ["TopMetal1", 708.500, 353.430], ["TopMetal1", 814.850, 353.430],
  ["TopMetal1", 70.400, 391.230], ["TopMetal1", 176.750, 391.230], ["TopMetal1", 283.100, 391.230], ["TopMetal1", 389.450, 391.230],
  ["TopMetal1", 495.800, 391.230], ["TopMetal1", 602.150, 391.230], ["TopMetal1", 708.500, 391.230], ["TopMetal1", 814.850, 391.230],
  ["TopMetal1", 70.400, 429.030], ["TopMetal1", 176.750, 429.030], ["TopMetal1", 283.100, 429.030], ["TopMetal1", 389.450, 429.030],
  ["TopMetal1", 495.800, 429.030], ["TopMetal1", 602.150, 429.030], ["TopMetal1", 708.500, 429.030], ["TopMetal1", 814.850, 429.030],
  ["TopMetal1", 70.400, 466.830], ["TopMetal1", 176.750, 466.830], ["TopMetal1", 283.100, 466.830], ["TopMetal1", 389.450, 466.830],
  ["TopMetal1", 495.800, 466.830], ["TopMetal1", 602.150, 466.830], ["TopMetal1", 708.500, 466.830], ["TopMetal1", 814.850, 466.830],
  ["TopMetal1", 70.400, 504.630], ["TopMetal1", 176.750, 504.630], ["TopMetal1", 283.100, 504.630], ["TopMetal1", 389.450, 504.630],
  ["TopMetal1", 495.800, 504.630], ["TopMetal1", 602.150, 504.630], ["TopMetal1", 708.500, 504.630], ["TopMetal1", 814.850, 504.630],
  ["TopMetal1", 70.400, 542.430], ["TopMetal1", 176.750, 542.430], ["TopMetal1", 283.100, 542.430], ["TopMetal1", 389.450, 542.430],
  ["TopMetal1", 495.800, 542.430], ["TopMetal1", 602.150, 542.430], ["TopMetal1", 708.500, 542.430], ["TopMetal1", 814.850, 542.430],
  ["TopMetal1", 70.400, 580.230], ["TopMetal1", 176.750, 580.230], ["TopMetal1", 283.100, 580.230], ["TopMetal1", 389.450, 580.230],
  ["TopMetal1", 495.800, 580.230], ["TopMetal1", 602.150, 580.230], ["TopMetal1", 708.500, 580.230], ["TopMetal1", 814.850, 580.230],
  ["TopMetal1", 70.400, 618.030], ["TopMetal1", 176.750, 618.030], ["TopMetal1", 283.100, 618.030], ["TopMetal1", 389.450, 618.030],
  ["TopMetal1", 495.800, 618.030], ["TopMetal1", 602.150, 618.030], ["TopMetal1", 708.500, 618.030], ["TopMetal1", 814.850, 618.030],
  ["TopMetal1", 70.400, 655.830], ["TopMetal1", 176.750, 655.830], ["TopMetal1", 283.100, 655.830], ["TopMetal1", 389.450, 655.830],
  ["TopMetal1", 495.800, 655.830], ["TopMetal1", 602.150, 655.830], ["TopMetal1", 708.500, 655.830], ["TopMetal1", 814.850, 655.830],
  ["TopMetal1", 70.400, 693.630], ["TopMetal1", 176.750, 693.630], ["TopMetal1", 283.100, 693.630], ["TopMetal1", 389.450, 693.630],
  ["TopMetal1", 495.800, 693.630], ["TopMetal1", 602.150, 693.630], ["TopMetal1", 708.500, 693.630], ["TopMetal1", 814.850, 693.630],
  ["TopMetal1", 70.400, 731.430], ["TopMetal1", 176.750, 731.430], ["TopMetal1", 283.100, 731.430], ["TopMetal1", 389.450, 731.430],
  ["TopMetal1", 495.800, 731.430], ["TopMetal1", 602.150, 731.430], ["TopMetal1", 708.500, 731.430], ["TopMetal1", 814.850, 731.430],
  ["TopMetal1", 70.400, 769.230], ["TopMetal1", 176.750, 769.230], ["TopMetal1", 283.100, 769.230], ["TopMetal1", 389.450, 769.230],
  ["TopMetal1", 495.800, 769.230], ["TopMetal1", 602.150, 769.230], ["TopMetal1", 708.500, 769.230], ["TopMetal1", 814.850, 769.230],
  ["TopMetal1", 70.400, 807.030], ["TopMetal1", 176.750, 807.030], ["TopMetal1", 283.100, 807.030], ["TopMetal1", 389.450, 807.030],
  ["TopMetal1", 495.800, 807.030], ["TopMetal1", 602.150, 807.030], ["TopMetal1", 708.500, 807.030], ["TopMetal1", 814.850, 807.030],
  ["TopMetal1", 70.400, 844.830], ["TopMetal1", 176.750, 844.830], ["TopMetal1", 283.100, 844.830], ["TopMetal1", 389.450, 844.830],
  ["TopMetal1", 495.800, 844.830], ["TopMetal1", 602.150, 844.830], ["TopMetal1", 708.500, 844.830], ["TopMetal1", 814.850, 844.830],
  ["TopMetal1", 70.400, 882.630], ["TopMetal1", 176.750, 882.630], ["TopMetal1", 283.100, 882.630], ["TopMetal1", 389.450, 882.630],
  ["TopMetal1", 495.800, 882.630], ["TopMetal1", 602.150, 882.630], ["TopMetal1", 708.500, 882.630], ["TopMetal1", 814.850, 882.630],
  ["TopMetal1", 70.400, 920.430], ["TopMetal1", 176.750, 920.430], ["TopMetal1", 283.100, 920.430], ["TopMetal1", 389.450, 920.430],
  ["TopMetal1", 495.800, 920.430], ["TopMetal1", 602.150, 920.430], ["TopMetal1", 708.500, 920.430], ["TopMetal1", 814.850, 920.430],
  ["TopMetal1", 70.400, 958.230], ["TopMetal1", 176.750, 958.230], ["TopMetal1", 283.100, 958.230], ["TopMetal1", 389.450, 958.230],
  ["TopMetal1", 495.800, 958.230], ["TopMetal1", 602.150, 958.230], ["TopMetal1", 708.500, 958.230], ["TopMetal1", 814.850, 958.230],
  ["TopMetal1", 70.400, 996.030], ["TopMetal1", 176.750, 996.030], ["TopMetal1", 283.100, 996.030], ["TopMetal1", 389.450, 996.030],
  ["TopMetal1", 495.800, 996.030], ["TopMetal1", 602.150, 996.030], ["TopMetal1", 708.500, 996.030], ["TopMetal1", 814.850, 996.030],
  ["TopMetal1", 70.400, 1033.830], ["TopMetal1", 176.750, 1033.830], ["TopMetal1", 283.100, 1033.830], ["TopMetal1", 389.450, 1033.830],
  ["TopMetal1", 495.800, 1033.830], ["TopMetal1", 602.150, 1033.830], ["TopMetal1", 708.500, 1033.830], ["TopMetal1", 814.850, 1033.830],
  ["TopMetal1", 70.400, 1071.630], ["TopMetal1", 176.750, 1071.630], ["TopMetal1", 283.100, 1071.630], ["TopMetal1", 389.450, 1071.630],
  ["TopMetal1", 495.800, 1071.630], ["TopMetal1", 602.150, 1071.630], ["TopMetal1", 708.500, 1071.630], ["TopMetal1", 814.850, 1071.630],
  ["TopMetal1", 70.400, 1109.430], ["TopMetal1", 176.750, 1109.430], ["TopMetal1", 283.100, 1109.430], ["TopMetal1", 389.450, 1109.430],
  ["TopMetal1", 495.800, 1109.430], ["TopMetal1", 602.150, 1109.430], ["TopMetal1", 708.500, 1109.430], ["TopMetal1", 814.850, 1109.430],
  ["TopMetal1", 70.400, 1147.230], ["TopMetal1", 176.750, 1147.230], ["TopMetal1", 283.100, 1147.230], ["TopMetal1", 389.450, 1147.230],
  ["TopMetal1", 495.800, 1147.230], ["TopMetal1", 602.150, 1147.230], ["TopMetal1", 708.500, 1147.230], ["TopMetal1", 814.850, 1147.230],
  ["TopMetal1", 70.400, 1185.030], ["TopMetal1", 176.750, 1185.030], ["TopMetal1", 283.100, 1185.030], ["TopMetal1", 389.450, 1185.030],
  ["TopMetal1", 495.800, 1185.030], ["TopMetal1", 602.150, 1185.030], ["TopMetal1", 708.500, 1185.030], ["TopMetal1", 814.850, 1185.030],
  ["TopMetal1", 70.400, 1222.830], ["TopMetal1", 176.750, 1222.830], ["TopMetal1", 283.100, 1222.830], ["TopMetal1", 389.450, 1222.830],
  ["TopMetal1", 495.800, 1222.830], ["TopMetal1", 602.150, 1222.830], ["TopMetal1", 708.500, 1222.830], ["TopMetal1", 814.850, 1222.830],
  ["TopMetal1", 70.400, 1260.630], ["TopMetal1", 176.750, 1260.630], ["TopMetal1", 283.100, 1260.630], ["TopMetal1", 389.450, 1260.630],
  ["TopMetal1", 495.800, 1260.630], ["TopMetal1", 602.150, 1260.630], ["TopMetal1", 708.500, 1260.630], ["TopMetal1", 814.850, 1260.630],
  ["TopMetal1", 70.400, 1298.430], ["TopMetal1", 176.750, 1298.430], ["TopMetal1", 283.100, 1298.430], ["TopMetal1", 389.450, 1298.430],
  ["TopMetal1", 495.800, 1298.430], ["TopMetal1", 602.150, 1298.430], ["TopMetal1", 708.500, 1298.430], ["TopMetal1", 814.850, 1298.430],
  ["TopMetal1", 70.400, 1336.230], ["TopMetal1", 176.750, 1336.230], ["TopMetal1", 283.100, 1336.230], ["TopMetal1", 389.450, 1336.230],
  ["TopMetal1", 495.800, 1336.230], ["TopMetal1", 602.150, 1336.230], ["TopMetal1", 708.500, 1336.230], ["TopMetal1", 814.850, 1336.230],
  ["TopMetal1", 70.400, 1374.030], ["TopMetal1", 176.750, 1374.030], ["TopMetal1", 283.100, 1374.030], ["TopMetal1", 389.450, 1374.030],
  ["TopMetal1", 495.800, 1374.030], ["TopMetal1", 602.150, 1374.030], ["TopMetal1", 708.500, 1374.030], ["TopMetal1", 814.850, 1374.030],
  ["TopMetal1", 70.400, 1411.830], ["TopMetal1", 176.750, 1411.830], ["TopMetal1", 283.100, 1411.830], ["TopMetal1", 389.450, 1411.830],
  ["TopMetal1", 495.800, 1411.830], ["TopMetal1", 602.150, 1411.830], ["TopMetal1", 708.500, 1411.830], ["TopMetal1", 814.850, 1411.830],
  ["TopMetal1", 70.400, 1449.630], ["TopMetal1", 176.750, 1449.630], ["TopMetal1", 283.100, 1449.630], ["TopMetal1", 389.450, 1449.630],
  ["TopMetal1", 495.800, 1449.630], ["TopMetal1", 602.150, 1449.630], ["TopMetal1", 708.500, 1449.630], ["TopMetal1", 814.850, 1449.630],
  ["TopMetal1", 70.400, 1487.430], ["TopMetal1", 176.750, 1487.430], ["TopMetal1", 283.100, 1487.430], ["TopMetal1", 389.450, 1487.430],
  ["TopMetal1", 495.800, 1487.430], ["TopMetal1", 602.150, 1487.430], ["TopMetal1", 708.500, 1487.430], ["TopMetal1", 814.850, 1487.430],
  ["TopMetal1", 70.400, 1525.230], ["TopMetal1", 176.750, 1525.230], ["TopMetal1", 283.100, 1525.230], ["TopMetal1", 389.450, 1525.230],
  ["TopMetal1", 495.800, 1525.230], ["TopMetal1", 602.150, 1525.230], ["TopMetal1", 708.500, 1525.230], ["TopMetal1", 814.850, 1525.230],
  ["TopMetal1", 70.400, 1563.030], ["TopMetal1", 176.750, 1563.030], ["TopMetal1", 283.100, 1563.030], ["TopMetal1", 389.450, 1563.030],
  ["TopMetal1", 495.800, 1563.030], ["TopMetal1", 602.150, 1563.030], ["TopMetal1", 708.500, 1563.030], ["TopMetal1", 814.850, 1563.030],
]

# Pointsman-OSC top level
include = "signoff/pointsman_osc.limits.toml"
design = "designs/pointsman_osc.json"

# The top holds four partitions and 86,000 cells of its own, so every tool gets three times its time
patience = 3

[files]
synth = "build/pointsman_osc/synth.v"
def = "build/pointsman_osc/final.def"
gds = "build/pointsman_osc/final.gds"

# modes, each read from the one constraints file
[[mode]]
name = "func"
sdc = ["constraints/pointsman_osc.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pointsman_osc.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pointsman_osc.sdc"]

# memories and the hardened partition
# The SRAM models wrap the kit's behavioural core, check the datasheet's enable rule around
# A_BIST_EN and take the bench's stuck-at faults for the memory BIST fault report.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "osc_degree"
lef = "build/osc_degree/osc_degree.lef"
gds = "build/osc_degree/final.gds"
lib = { slow = "build/osc_degree/osc_degree_slow.lib", typical = "build/osc_degree/osc_degree_typ.lib", fast = "build/osc_degree/osc_degree_fast.lib" }

# asynchronous inputs and crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axi_n"]
modes = ["scan"]
reason = "In test mode the reset synchronizers are bypassed and the tester drives each domain reset straight from its pin while the clock is held."

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func", "mbist"]
reason = "Each pin is sampled by a two-stage synchronizer on the free-running clk, whose output asserts and releases the domain resets."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously. TMS is held high while it is released, so the controller stays in Test-Logic-Reset whichever tck edge sees the release."

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.ctrl"]
reason = "The BIST start and clear levels from the TAP each pass a two-stage synchronizer on clk, and the controller acts on their rising edges."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.busy", "u_mbist_ctrl.done", "u_mbist_ctrl.fail"]
reason = "The BIST status levels each pass a two-stage synchronizer on tck. The fail flags are sticky during a test and are read once done is set."

# inputs that the design does not need
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "Every register is a 32-bit word at an aligned address, and writes select bytes with axil_wstrb, so the two byte-offset bits of each address are not read."

# scan, stitched by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops and chains are inserted by the layout flow, and the RTL ties scan_out low."

# Five TopMetal2 taps per rail on the die's east-west centre line, one on a strap of each fifth
# of the die. The list is generated: the grid step writes the points to supply_taps.txt, and
# make power-sources copies them here; they move with the floorplan.
[power]
# Power is averaged over the workload's peak window, whose bounds the run prints, and not
# over the waits and drain around it.
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
sources.VDD = [["TopMetal2", 431.050, 1050.840], ["TopMetal2", 1281.850, 1050.840], ["TopMetal2", 2132.650, 1050.840], ["TopMetal2", 2983.450, 1050.840], ["TopMetal2", 3834.250, 1050.840]]
sources.VSS = [["TopMetal2", 399.050, 1050.840], ["TopMetal2", 1249.850, 1050.840], ["TopMetal2", 2100.650, 1050.840], ["TopMetal2", 2951.450, 1050.840], ["TopMetal2", 3802.250, 1050.840]]

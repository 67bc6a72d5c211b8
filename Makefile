# Pointsman-OSC build

LEVEL     ?= osc_degree
PARTITION := osc_degree
TOP       := pointsman_osc
THREADS   := 4
BUILD     ?= build
OUT       := $(BUILD)/$(LEVEL)

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

# Sources of each level
RTL_COMMON := rtl/osc_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
RTL_DEGREE := $(sort $(wildcard rtl/degree/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv))

osc_degree_RTL           := $(RTL_COMMON) $(RTL_DEGREE)
osc_degree_PARTITIONS    :=
pointsman_osc_RTL        := $(RTL_COMMON) $(RTL_DEGREE) $(RTL_TOP)
pointsman_osc_PARTITIONS := $(PARTITION)

RTL        := $($(LEVEL)_RTL)
PARTITIONS := $($(LEVEL)_PARTITIONS)
SDC        := constraints/$(LEVEL).sdc

# Settings that every layout step reads
export LEVEL THREADS SDC PARTITIONS
export BUILD_DIR     := $(OUT)
export PARTITION_DIR := $(BUILD)/$(PARTITION)

include tools/flow.mk

.PHONY: all signoff handoff check-handoff-bad check-flat-clock-bad bist-netlist reports synth floorplan place chains cts groute route repair eco final gds final-picture views picture check-floorplan check-floorplan-bad ci clean FORCE
.DELETE_ON_ERROR:

all:
	$(MAKE) LEVEL=$(PARTITION) views gds picture final-picture check-floorplan
	$(MAKE) LEVEL=$(TOP) gds picture final-picture check-floorplan

ci:
	bash scripts/ci.sh

# Both levels to GDS, the sign-off command on each, and the project's own checks
signoff:
	SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

synth: $(OUT)/synth.v
floorplan: $(OUT)/2_6_buffers.odb
place: $(OUT)/place.def
picture: $(OUT)/place.png
chains: $(OUT)/3_2_chains.odb
cts: $(OUT)/4_1_cts.odb
groute: $(OUT)/5_1_groute.odb
route: $(OUT)/5_2_route.odb
repair: $(OUT)/5_3_repair.odb
eco: $(OUT)/5_4_eco.odb
final: $(OUT)/final.def
gds: $(OUT)/final.gds
final-picture: $(OUT)/final.png
views: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_typ.lib $(OUT)/$(LEVEL)_fast.lib

# Stage stamps. A stage depends on its stamp alone, and the stamp is rewritten only when the
# hashes of the stage's inputs or the variables that shape its result change, so a stage reruns on
# content and never on dates. Build files are hashed under the name BUILD/, so that the same folder
# given by another path keeps its stamps.
STAMPS          := $(OUT)/stamps
STAMP_VARIABLES := LEVEL PARTITIONS THREADS FLOW_HOME PDK_ROOT

define write_stamp
	@mkdir -p $(@D)
	@if [ -f $@.out ] && ! sed 's|  BUILD/|  $(BUILD)/|' $@.out | sha256sum --status -c - 2>/dev/null; then \
	  rm -f $@; echo "stamp: $(patsubst $(BUILD)/%,%,$@) output replaced since its stage ran"; fi
	@{ $(foreach variable,$(2),echo '$(variable) $($(variable))';) sha256sum $(1); } > $@.new
	@sed -i 's|  $(BUILD)/|  BUILD/|' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(patsubst $(BUILD)/%,%,$@) changed"; fi
endef

# Record the hashes of what a stage wrote ($1) beside its stamp, so that the stage reruns when
# something else replaces them
define record_output
	@sha256sum $(1) > $<.out
	@sed -i 's|  $(BUILD)/|  BUILD/|' $<.out
endef

FORCE:

# Synthesis
inputs_synth    := $(RTL) $(SDC) tools/synth.tcl
variables_synth := SYNTHESIS_VERSION
$(OUT)/synth.v: $(STAMPS)/synth.sum
	mkdir -p $(OUT)/logs
	$(synthesize)
	$(call record_output,$@)

# A top reads its partition's views in every layout stage
ifneq ($(PARTITIONS),)
PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION).lef \
  $(foreach corner,slow typ fast,$(PARTITION_DIR)/$(PARTITION)_$(corner).lib)
PARTITION_GDS   := $(PARTITION_DIR)/final.gds
$(PARTITION_VIEWS) &: FORCE
	$(MAKE) LEVEL=$(PARTITION) views

$(PARTITION_GDS): FORCE
	$(MAKE) LEVEL=$(PARTITION) gds
endif

LAYOUT_INPUTS := flow/load.tcl flow/$(LEVEL).tcl $(SDC) $(PARTITION_VIEWS)

# Floorplan stages, each saved so that a change reruns from its own stage
inputs_2_1_floorplan := $(OUT)/synth.v flow/floorplan.tcl $(LAYOUT_INPUTS)
$(OUT)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sum
	$(call layout,flow/floorplan.tcl,$(OUT)/logs/2_1_floorplan.log)
	grep "^floorplan:" $(OUT)/logs/2_1_floorplan.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_2_2_macros := $(OUT)/2_1_floorplan.odb flow/macros.tcl $(LAYOUT_INPUTS)
$(OUT)/2_2_macros.odb: $(STAMPS)/2_2_macros.sum
	$(call layout,flow/macros.tcl,$(OUT)/logs/2_2_macros.log)
	grep "^macros:" $(OUT)/logs/2_2_macros.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_2_3_pins := $(OUT)/2_2_macros.odb flow/pins.tcl $(LAYOUT_INPUTS)
$(OUT)/2_3_pins.odb: $(STAMPS)/2_3_pins.sum
	$(call layout,flow/pins.tcl,$(OUT)/logs/2_3_pins.log)
	grep "^pins:" $(OUT)/logs/2_3_pins.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_2_4_scan := $(OUT)/2_3_pins.odb flow/scan.tcl $(LAYOUT_INPUTS)
$(OUT)/2_4_scan.odb: $(STAMPS)/2_4_scan.sum
	$(call layout,flow/scan.tcl,$(OUT)/logs/2_4_scan.log)
	grep "^scan:" $(OUT)/logs/2_4_scan.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_2_5_grid := $(OUT)/2_4_scan.odb flow/grid.tcl $(LAYOUT_INPUTS)
$(OUT)/2_5_grid.odb: $(STAMPS)/2_5_grid.sum
	$(call layout,flow/grid.tcl,$(OUT)/logs/2_5_grid.log)
	grep "^grid:" $(OUT)/logs/2_5_grid.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_2_6_buffers := $(OUT)/2_5_grid.odb flow/port_buffers.tcl $(LAYOUT_INPUTS)
$(OUT)/2_6_buffers.odb: $(STAMPS)/2_6_buffers.sum
	$(call layout,flow/port_buffers.tcl,$(OUT)/logs/2_6_buffers.log)
	grep "^buffers:" $(OUT)/logs/2_6_buffers.log
	$(call record_output,$@ $(@:.odb=.def))

# Placement
inputs_3_1_global := $(OUT)/2_6_buffers.odb flow/global_place.tcl $(LAYOUT_INPUTS)
$(OUT)/3_1_global.odb: $(STAMPS)/3_1_global.sum
	$(call layout,flow/global_place.tcl,$(OUT)/logs/3_1_global.log)
	grep "^global:" $(OUT)/logs/3_1_global.log
	$(call record_output,$@ $(@:.odb=.def))

# Scan chains are stitched by location once the flip-flops have their places
inputs_3_2_chains := $(OUT)/3_1_global.odb flow/scan_chains.tcl $(LAYOUT_INPUTS)
$(OUT)/3_2_chains.odb: $(STAMPS)/3_2_chains.sum
	$(call layout,flow/scan_chains.tcl,$(OUT)/logs/3_2_chains.log)
	grep "^scan:" $(OUT)/logs/3_2_chains.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_3_3_detail := $(OUT)/3_2_chains.odb flow/detail_place.tcl $(LAYOUT_INPUTS)
$(OUT)/3_3_detail.odb: $(STAMPS)/3_3_detail.sum
	$(call layout,flow/detail_place.tcl,$(OUT)/logs/3_3_detail.log)
	grep "^detail:" $(OUT)/logs/3_3_detail.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_place := $(OUT)/3_3_detail.odb
$(OUT)/place.def: $(STAMPS)/place.sum
	cp $(OUT)/3_3_detail.def $@
	$(call record_output,$@)

# Pictures of the placed and the final layout
inputs_place_picture    := $(OUT)/place.def flow/picture.tcl $(PARTITION_VIEWS)
variables_place_picture := VIEWER_VERSION
$(OUT)/place.png: $(STAMPS)/place_picture.sum
	$(picture)
	$(call record_output,$@)

inputs_final_picture    := $(OUT)/final.def flow/picture.tcl $(PARTITION_VIEWS)
variables_final_picture := VIEWER_VERSION
$(OUT)/final.png: $(STAMPS)/final_picture.sum
	PICTURE_STAGE=final $(picture)
	$(call record_output,$@)

# Clock tree and routing, repaired at the slow and fast corners together
REPAIR_CORNERS := slow fast

inputs_4_1_cts    := $(OUT)/3_3_detail.odb flow/clock_tree.tcl $(LAYOUT_INPUTS)
variables_4_1_cts := REPAIR_CORNERS
$(OUT)/4_1_cts.odb: $(STAMPS)/4_1_cts.sum
	CORNERS="$(REPAIR_CORNERS)" $(call layout,flow/clock_tree.tcl,$(OUT)/logs/4_1_cts.log)
	grep "^cts:" $(OUT)/logs/4_1_cts.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_5_1_groute    := $(OUT)/4_1_cts.odb flow/global_route.tcl $(LAYOUT_INPUTS)
variables_5_1_groute := REPAIR_CORNERS
$(OUT)/5_1_groute.odb: $(STAMPS)/5_1_groute.sum
	CORNERS="$(REPAIR_CORNERS)" $(call layout,flow/global_route.tcl,$(OUT)/logs/5_1_groute.log)
	grep "^groute:" $(OUT)/logs/5_1_groute.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_5_2_route := $(OUT)/5_1_groute.odb flow/detail_route.tcl $(LAYOUT_INPUTS)
$(OUT)/5_2_route.odb: $(STAMPS)/5_2_route.sum
	$(call layout,flow/detail_route.tcl,$(OUT)/logs/5_2_route.log)
	grep "^route:" $(OUT)/logs/5_2_route.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_5_3_repair    := $(OUT)/5_2_route.odb flow/route_repair.tcl $(LAYOUT_INPUTS)
variables_5_3_repair := REPAIR_CORNERS
$(OUT)/5_3_repair.odb: $(STAMPS)/5_3_repair.sum
	CORNERS="$(REPAIR_CORNERS)" $(call layout,flow/route_repair.tcl,$(OUT)/logs/5_3_repair.log)
	grep "^repair:" $(OUT)/logs/5_3_repair.log
	$(call record_output,$@ $(@:.odb=.def))

# Wire estimates fitted to the routed level's extraction, printed as its settings take them
.PHONY: wire-fit
wire-fit: $(OUT)/5_1_groute.odb $(OUT)/5_3_repair.odb
	$(call layout,flow/wire_fit.tcl,$(OUT)/logs/wire_fit.log)
	grep "^wire_fit:" $(OUT)/logs/wire_fit.log
	$(PYTHON) scripts/fit_wire_rc.py --folder $(OUT)/wire_fit --spef $(OUT)/5_2_route.spef --def $(OUT)/5_2_route.def

# Timing ECO on the routed layout, for what the repair left
inputs_5_4_eco    := $(OUT)/5_3_repair.odb flow/eco.tcl $(LAYOUT_INPUTS)
variables_5_4_eco := REPAIR_CORNERS
$(OUT)/5_4_eco.odb: $(STAMPS)/5_4_eco.sum
	CORNERS="$(REPAIR_CORNERS)" $(call layout,flow/eco.tcl,$(OUT)/logs/5_4_eco.log)
	grep "^eco:" $(OUT)/logs/5_4_eco.log
	$(call record_output,$@ $(@:.odb=.def))

inputs_final    := $(OUT)/5_4_eco.odb flow/finish.tcl $(LAYOUT_INPUTS)
variables_final := REPAIR_CORNERS
$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.spef $(OUT)/final.v &: $(STAMPS)/final.sum
	CORNERS="$(REPAIR_CORNERS)" $(call layout,flow/finish.tcl,$(OUT)/logs/5_4_final.log)
	grep "^final:" $(OUT)/logs/5_4_final.log
	$(call record_output,$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.spef $(OUT)/final.v)

# GDS from the final DEF and the kit's cell and SRAM layouts
GDS_TECH      := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
GDS_SRAMS     := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
GDS_LEFS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(GDS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef) \
  $(foreach partition,$(PARTITIONS),$(PARTITION_DIR)/$(partition).lef)
GDS_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach sram,$(GDS_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds) \
  $(PARTITION_GDS)

inputs_gds    := $(OUT)/final.def flow/gds.py $(PARTITION_VIEWS) $(PARTITION_GDS)
variables_gds := GDS_SRAMS MERGER_VERSION
$(OUT)/final.gds: $(STAMPS)/gds.sum
	$(call merge_gds,$(OUT)/final.def,$@)
	$(call record_output,$@)

# Abstract and timing views of a partition, from the routed layout, one corner a session
inputs_abstract := $(OUT)/final.odb flow/abstract.tcl $(LAYOUT_INPUTS)
$(OUT)/$(LEVEL).lef: $(STAMPS)/abstract.sum
	$(call layout,flow/abstract.tcl,$(OUT)/logs/7_abstract.log)
	$(call record_output,$@)

inputs_timing_view := $(OUT)/final.odb $(OUT)/final.spef flow/timing_view.tcl $(LAYOUT_INPUTS)
$(OUT)/$(LEVEL)_%.lib $(OUT)/$(LEVEL)_%.spef: $(STAMPS)/timing_view.sum
	CORNER=$* $(call layout,flow/timing_view.tcl,$(OUT)/logs/7_view_$*.log)
	grep "^view:" $(OUT)/logs/7_view_$*.log

# Hand-off views of a finished level: GDS, LEF, Liberty and SPEF by corner, netlist and SDC by mode
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func scan mbist
HANDOFF         := $(BUILD)/handoff/$(LEVEL)
inputs_write_sdc := $(OUT)/final.odb flow/write_sdc.tcl $(LAYOUT_INPUTS)
$(OUT)/$(LEVEL)_%.sdc: $(STAMPS)/write_sdc.sum
	SIGNOFF_MODE=$* $(call layout,flow/write_sdc.tcl,$(OUT)/logs/8_sdc_$*.log)
	grep "^sdc:" $(OUT)/logs/8_sdc_$*.log

HANDOFF_FILES := $(OUT)/final.gds $(OUT)/final.v $(OUT)/$(LEVEL).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib $(OUT)/$(LEVEL)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(OUT)/$(LEVEL)_$(mode).sdc)

handoff: $(HANDOFF_FILES)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(OUT)/final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(OUT)/final.v $(HANDOFF)/$(LEVEL).v
	cp $(filter-out $(OUT)/final.%,$(HANDOFF_FILES)) $(HANDOFF)/
	$(PYTHON) scripts/check_handoff.py --level $(LEVEL) --folder $(HANDOFF) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# The check must fail on a hand-off folder whose fast SPEF is the slow one
check-handoff-bad:
	rm -rf $(BUILD)/handoff_bad
	cp -r $(HANDOFF) $(BUILD)/handoff_bad
	cp $(HANDOFF)/$(LEVEL)_slow.spef $(BUILD)/handoff_bad/$(LEVEL)_fast.spef
	@if $(PYTHON) scripts/check_handoff.py --level $(LEVEL) --folder $(BUILD)/handoff_bad \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) > $(BUILD)/handoff_bad/check.log; then \
	  echo "check-handoff-bad: the check passed a wrong SPEF"; exit 1; fi
	grep "^FAIL .*_fast.spef" $(BUILD)/handoff_bad/check.log
	@echo "check-handoff-bad: failed as it must"

# March test of all 16 SRAMs through the TAP at 160 MHz on the routed netlists of both levels
BIST_WORK  = $(SIM_WORK)/tap_bist
# The bench's SRAM models wrap the kit's behavioural core and take its stuck-at faults
BIST_FILES = $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(abspath tb/sram_models.sv) \
  $(abspath $(BUILD)/$(TOP)/final.v $(PARTITION_DIR)/final.v) \
  $(abspath rtl/osc_pkg.sv $(sort $(wildcard model/*.sv)) tb/osc_bench_pkg.sv tb/pointsman_osc_tb.sv)
bist-netlist:
	mkdir -p $(BIST_WORK)
	printf '%s\n' $(BIST_FILES) > $(BIST_WORK)/tap_bist.f
	cd $(BIST_WORK) && $(call sim_netlist,tap_bist.f,pointsman_osc_tb) +test=tap_bist +seed=9 +period_ns=6.25 \
	  > tap_bist.log 2>&1 || (tail -20 tap_bist.log; exit 1)
	grep "tap_bist\|^BENCH" $(BIST_WORK)/tap_bist.log
	grep -q "^BENCH PASS" $(BIST_WORK)/tap_bist.log

# The flat check must fail on port registers of clk spread 0.6 ns from their mean in func at the
# slow corner (make flat-timing first)
check-flat-clock-bad:
	rm -rf $(BUILD)/$(TOP)/flat_clock_bad
	mkdir -p $(BUILD)/$(TOP)/flat_clock_bad
	cp $(foreach mode,func scan mbist,$(foreach corner,slow fast,$(BUILD)/$(TOP)/reports/flat_$(mode)_$(corner).txt)) \
	  $(BUILD)/$(TOP)/flat_clock_bad/
	sed -i 's/^clock_clk_port_spread_ns .*/clock_clk_port_spread_ns 0.6000/' $(BUILD)/$(TOP)/flat_clock_bad/flat_func_slow.txt
	@if $(PYTHON) scripts/check_flat_timing.py --pending signoff/pending \
	  $(foreach mode,func scan mbist,$(foreach corner,slow fast,--report $(BUILD)/$(TOP)/flat_clock_bad/flat_$(mode)_$(corner).txt)) \
	  > $(BUILD)/$(TOP)/flat_clock_bad/check.log; then echo "check-flat-clock-bad: the check passed a wide spread"; exit 1; fi
	grep "^FAIL flat func slow clock clk:" $(BUILD)/$(TOP)/flat_clock_bad/check.log
	@echo "check-flat-clock-bad: failed as it must"

# Tables of the release reports in runs/, from the build folder and the sign-off outputs. A
# design miss is written into its table, and a missing or unread input stops the script.
REPORTS        = $(BUILD)/reports
PARTITION_LAYOUT ?= run osc_degree-route-22 (commit 6705dfd), sign-off osc_degree-signoff-23 (commit 92d5600)
TOP_LAYOUT       ?= run pointsman_osc-route-26 (commit 6705dfd), sign-off pointsman_osc-signoff-17 (commit 92d5600)
BIST_FAULT_LOG ?= $(BIST_WORK)/tap_bist.log
reports:
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/em.json
	-$(EM_CHECK) $(foreach level,$(PARTITION) $(TOP),--level $(level) $(BUILD)/$(level)/final.def $(SIGNOFF_OUT)/$(level)) \
	  --summary $(REPORTS)/em.json > $(REPORTS)/em.log 2>&1
	-$(MAKE) LEVEL=$(PARTITION) scan-shift > $(REPORTS)/scan_$(PARTITION).log 2>&1
	-$(MAKE) LEVEL=$(TOP) scan-shift > $(REPORTS)/scan_$(TOP).log 2>&1
	-$(MAKE) bist-netlist > $(REPORTS)/bist.log 2>&1
	$(PYTHON) scripts/reports.py --build $(BUILD) --signoff $(SIGNOFF_OUT) \
	  --level $(PARTITION) "$(PARTITION_LAYOUT)" --level $(TOP) "$(TOP_LAYOUT)" --em $(REPORTS)/em.json \
	  --scan $(PARTITION) $(REPORTS)/scan_$(PARTITION).log --scan $(TOP) $(REPORTS)/scan_$(TOP).log \
	  --bist $(BIST_WORK)/tap_bist.log --bist-fault $(BIST_FAULT_LOG)

# Line rate by frame length in both directions on the top level. The sweep covers PAYLOAD_CHANNELS
# 1 to 5 and runs outside CI; each writes its table under build/rate.
RATE_JOBS := 4
RATE      := RATE_WORK=$(abspath $(BUILD))/rate RATE_JOBS=$(RATE_JOBS) bash tests/line_rate.sh
.PHONY: rate-short rate-sweep rate-host rate-bad schedule-table
# Regenerate the schedule tables of the release 2.0 plan
schedule-table:
	python3 scripts/schedule_demand.py --output doc/tables/switch_schedule.rst

rate-short:
	$(RATE) short

rate-sweep:
	$(RATE) sweep

# The host loops frames of every length from 4 to 128 bytes beside the lines
rate-host:
	$(RATE) host

# Each check of the rate run must fail on its bad input
rate-bad:
	$(RATE) bad

# Floorplan and scan check
PYTHON     ?= python3
CELL_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,256x32 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
CHECK      := $(PYTHON) scripts/check_floorplan.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

# A partition's abstract is held to its supply and signal pin layers; the top's LEF is a hand-off view
FLOORPLAN_ABSTRACT = $(if $(PARTITIONS),,$(OUT)/$(LEVEL).lef)
check-floorplan: $(OUT)/place.def $(FLOORPLAN_ABSTRACT)
	$(CHECK) --level $(LEVEL) --def $(OUT)/place.def --floorplan-def $(OUT)/2_4_scan.def \
	  --settings flow/$(LEVEL).tcl $(if $(FLOORPLAN_ABSTRACT),--abstract $(FLOORPLAN_ABSTRACT)) --pending signoff/pending \
	  $(foreach partition,$(PARTITIONS),--partition-lef $(PARTITION_DIR)/$(partition).lef)

# The check must fail on a partition whose settings turn u_rx_ram1 to face u_tx_ram
check-floorplan-bad:
	@if $(CHECK) --level $(PARTITION) --def $(BUILD)/$(PARTITION)/place.def \
	  --settings tests/cases/osc_degree_flipped_sram.tcl; then \
	  echo "check-floorplan-bad: the check passed a flipped SRAM"; exit 1; \
	else echo "check-floorplan-bad: failed as it must"; fi

clean:
	rm -rf $(OUT)

# Scan shift and four-state reset simulations
include tools/sim.mk

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad reset-x-netlist

SIM_WORK      ?= $(abspath $(BUILD))/sim
CELL_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_LIBRARIES := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,256x32 256x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v)
SCAN_SHIFT    := $(PYTHON) tests/scan_shift/run_scan_shift.py $(foreach library,$(SIM_LIBRARIES),--library $(library))
RESET_X       := $(PYTHON) tests/reset_x/run_reset_x.py $(foreach library,$(SIM_LIBRARIES),--library $(library))

# Shift every chain of the level's final netlist; the top's chains run through the four partitions
scan-shift:
	$(SCAN_SHIFT) --level $(LEVEL) --work $(SIM_WORK)/scan_shift/$(LEVEL) \
	  --netlist $(OUT)/final.v $(foreach partition,$(PARTITIONS),--netlist $(PARTITION_DIR)/final.v) \
	  --chains $(OUT)/scan_chains.txt $(foreach partition,$(PARTITIONS),--chains $(PARTITION_DIR)/scan_chains.txt*4) \
	  --simulate "$(call sim_netlist,scan_shift.f,scan_shift_tb)"

# The shift must fail on a partition netlist whose chains 2 and 5 are crossed
scan-shift-bad:
	mkdir -p $(SIM_WORK)/scan_shift_bad
	$(PYTHON) tests/cases/scan_swap.py --netlist $(PARTITION_DIR)/final.v --chains $(PARTITION_DIR)/scan_chains.txt \
	  --output $(SIM_WORK)/scan_shift_bad/final.v
	$(SCAN_SHIFT) --level $(PARTITION) --work $(SIM_WORK)/scan_shift_bad --netlist $(SIM_WORK)/scan_shift_bad/final.v \
	  --chains $(PARTITION_DIR)/scan_chains.txt --simulate "$(call sim_netlist,scan_shift.f,scan_shift_tb)" --expect-failure

# Release every reset from X at its minimum length and check the top's outputs
reset-x:
	$(RESET_X) --work $(SIM_WORK)/reset_x $(foreach source,$(pointsman_osc_RTL),--source $(source)) \
	  --simulate "$(call sim_rtl,reset_x.f,reset_x_tb)"

# The same on the top's final netlist, or on another given as TOP_NETLIST
TOP_NETLIST ?= $(BUILD)/$(TOP)/final.v
reset-x-netlist:
	$(RESET_X) --work $(SIM_WORK)/reset_x_netlist --source $(TOP_NETLIST) --source $(PARTITION_DIR)/final.v \
	  --simulate "$(call sim_netlist,reset_x.f,reset_x_tb)"

# The reset run must fail with a reset synchronizer that never resets
reset-x-bad:
	mkdir -p $(SIM_WORK)/reset_x_bad
	$(PYTHON) tests/cases/reset_sync_unreset.py rtl/lib/reset_sync.sv $(SIM_WORK)/reset_x_bad/reset_sync.sv
	$(RESET_X) --work $(SIM_WORK)/reset_x_bad \
	  $(foreach source,$(filter-out rtl/lib/reset_sync.sv,$(pointsman_osc_RTL)) $(SIM_WORK)/reset_x_bad/reset_sync.sv,--source $(source)) \
	  --simulate "$(call sim_rtl,reset_x.f,reset_x_tb)" --expect-failure

# Equivalence of the netlists with the RTL
include tools/equiv.mk

.PHONY: equiv equiv-bad
equiv: $(OUT)/synth.v
	$(equivalence)

equiv-bad: $(OUT)/synth.v
	$(equivalence_bad)

# Placement legality, macros and supply of a placed level
.PHONY: check-layout check-layout-bad check-slack check-slack-bad
check-layout: $(OUT)/place.def
	$(call layout,flow/check_layout.tcl,$(OUT)/logs/check_layout.log)
	grep "^PASS\|^FAIL\|^layout:" $(OUT)/logs/check_layout.log

# The layout check must fail on a partition with overlapping SRAMs and an open supply pin
check-layout-bad:
	mkdir -p $(BUILD)/$(PARTITION)/logs
	$(PYTHON) tests/cases/broken_layout.py $(BUILD)/$(PARTITION)/place.def $(BUILD)/$(PARTITION)/broken_place.def
	@if LEVEL=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) PARTITIONS= LAYOUT_DEF=$(BUILD)/$(PARTITION)/broken_place.def \
	  $(call layout,flow/check_layout.tcl,$(BUILD)/$(PARTITION)/logs/check_layout_bad.log) >/dev/null; then \
	  echo "check-layout-bad: the check passed a broken layout"; exit 1; \
	else grep "^layout:" $(BUILD)/$(PARTITION)/logs/check_layout_bad.log; echo "check-layout-bad: failed as it must"; fi

# Placed setup slack of both levels against signoff/pending
SLACK_LOGS := $(foreach level,$(PARTITION) $(TOP),--level $(level)=$(BUILD)/$(level)/logs/3_3_detail.log)
check-slack:
	$(PYTHON) scripts/check_slack.py --pending signoff/pending $(SLACK_LOGS)

# The slack check must fail on a pending list whose row names a level that meets timing
check-slack-bad:
	@if $(PYTHON) scripts/check_slack.py --pending tests/cases/pending_stale_row $(SLACK_LOGS); then \
	  echo "check-slack-bad: the check passed a stale row"; exit 1; \
	else echo "check-slack-bad: failed as it must"; fi

# Routed slack and router violations of both levels against signoff/pending
ROUTED_LOGS := $(foreach level,$(PARTITION) $(TOP),--routed $(level)=$(BUILD)/$(level)/logs/5_4_final.log)
check-routed:
	$(PYTHON) scripts/check_slack.py --pending signoff/pending $(ROUTED_LOGS)

# The routed check must fail on a partition log with router violations that no row names, and
# on a global route that hands detailed routing overflow that no row names
check-routed-bad:
	rm -rf $(BUILD)/routed_bad
	mkdir -p $(BUILD)/routed_bad/drc $(BUILD)/routed_bad/overflow
	sed 's/^final: 0 router rule violations/final: 3 router rule violations/' $(BUILD)/$(PARTITION)/logs/5_4_final.log \
	  > $(BUILD)/routed_bad/drc/5_4_final.log
	cp $(BUILD)/$(PARTITION)/logs/5_1_groute.log $(BUILD)/routed_bad/drc/
	@if $(PYTHON) scripts/check_slack.py --pending signoff/pending --routed $(PARTITION)=$(BUILD)/routed_bad/drc/5_4_final.log; then \
	  echo "check-routed-bad: the check passed router violations"; exit 1; \
	else echo "check-routed-bad: failed on router violations as it must"; fi
	cp $(BUILD)/$(PARTITION)/logs/5_4_final.log $(BUILD)/routed_bad/overflow/
	sed 's/^groute: [0-9]* tracks over capacity on [0-9]* gcell edges/groute: 7 tracks over capacity on 3 gcell edges/' \
	  $(BUILD)/$(PARTITION)/logs/5_1_groute.log > $(BUILD)/routed_bad/overflow/5_1_groute.log
	@if $(PYTHON) scripts/check_slack.py --pending /dev/null --routed $(PARTITION)=$(BUILD)/routed_bad/overflow/5_4_final.log \
	  > $(BUILD)/routed_bad/overflow/check.log; then \
	  echo "check-routed-bad: the check passed global-route overflow"; exit 1; \
	elif grep -q "^FAIL routed-overflow-$(PARTITION): 7 tracks" $(BUILD)/routed_bad/overflow/check.log; then \
	  echo "check-routed-bad: failed on overflow as it must"; \
	else cat $(BUILD)/routed_bad/overflow/check.log; echo "check-routed-bad: failed, but not on the overflow"; exit 1; fi

# The power sources of both sign-off configurations must be the top grid's taps and its landings
# on the partition; power-sources writes them
check-power-sources:
	$(PYTHON) scripts/power_sources.py --taps $(BUILD)/$(TOP)/supply_taps.txt --config signoff/$(TOP).toml
	$(PYTHON) scripts/power_sources.py --taps $(BUILD)/$(TOP)/partition_taps.txt --config signoff/$(PARTITION).toml

power-sources:
	$(PYTHON) scripts/power_sources.py --taps $(BUILD)/$(TOP)/supply_taps.txt --config signoff/$(TOP).toml --write
	$(PYTHON) scripts/power_sources.py --taps $(BUILD)/$(TOP)/partition_taps.txt --config signoff/$(PARTITION).toml --write

# Own sign-off checks of the finished levels
.PHONY: check-routed check-routed-bad check-power-sources power-sources
.PHONY: check-em check-em-bad check-tm2 check-tm2-bad check-layout-report check-layout-report-bad flat-timing check-flat-timing-bad

# Electromigration of every supply wire and via of both levels, from each level's sign-off IR run
SIGNOFF_OUT ?= $(BUILD)/signoff
TECH_LEF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_CHECK    := $(PYTHON) scripts/check_em.py --tech-lef $(TECH_LEF) \
  $(foreach lef,$(CELL_LEFS) $(PARTITION_DIR)/$(PARTITION).lef,--lef $(lef))
check-em:
	$(EM_CHECK) $(foreach level,$(PARTITION) $(TOP),--level $(level) $(BUILD)/$(level)/final.def $(SIGNOFF_OUT)/$(level))

# The check must fail on the partition's currents at three times
check-em-bad:
	$(PYTHON) tests/cases/em_current_scaled.py --run $(SIGNOFF_OUT)/$(PARTITION) --output $(BUILD)/em_bad
	@if $(EM_CHECK) --level $(PARTITION) $(PARTITION_DIR)/final.def $(BUILD)/em_bad > $(BUILD)/em_bad/check.log; then \
	  echo "check-em-bad: the check passed scaled currents"; exit 1; fi
	grep "^FAIL electromigration" $(BUILD)/em_bad/check.log
	@echo "check-em-bad: failed as it must"

# TopMetal2 spacing of the top, and no TopMetal2 in the partition
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TM2_CHECK := $(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py
check-tm2:
	$(TM2_CHECK) --level $(PARTITION) --gds $(PARTITION_DIR)/final.gds --no-topmetal2
	$(TM2_CHECK) --level $(TOP) --gds $(BUILD)/$(TOP)/final.gds

# The check must fail on the top with two wide lines 4 um apart over 60 um
check-tm2-bad:
	mkdir -p $(BUILD)/$(TOP)/logs
	$(KLAYOUT_PYTHON) tests/cases/tm2_close_lines.py --gds $(BUILD)/$(TOP)/final.gds --output $(BUILD)/$(TOP)/tm2_bad.gds
	@if $(TM2_CHECK) --level $(TOP) --gds $(BUILD)/$(TOP)/tm2_bad.gds > $(BUILD)/$(TOP)/logs/tm2_bad.log; then \
	  echo "check-tm2-bad: the check passed two close lines"; exit 1; fi
	grep "^FAIL $(TOP): .* 1 places closer" $(BUILD)/$(TOP)/logs/tm2_bad.log
	@echo "check-tm2-bad: failed as it must"

# Utilization, channels, clock insertion and skew of a finished level, one corner a session
LAYOUT_CORNERS := slow fast
inputs_layout_report := $(OUT)/final.odb $(OUT)/final.spef flow/layout_report.tcl $(LAYOUT_INPUTS)
$(OUT)/reports/layout_%.txt: $(STAMPS)/layout_report.sum
	CORNER=$* LAYOUT_REPORT=$@ $(call layout,flow/layout_report.tcl,$(OUT)/logs/layout_report_$*.log)
	grep "^layout_report:" $(OUT)/logs/layout_report_$*.log

check-layout-report: $(foreach corner,$(LAYOUT_CORNERS),$(OUT)/reports/layout_$(corner).txt)
	$(PYTHON) scripts/check_layout_report.py --level $(LEVEL) --corners $(LAYOUT_CORNERS) --pending signoff/pending \
	  $(foreach report,$^,--report $(report))

# The check must fail on the top's report with its first channel at 38 um (make LEVEL=pointsman_osc)
check-layout-report-bad: $(foreach corner,$(LAYOUT_CORNERS),$(OUT)/reports/layout_$(corner).txt)
	$(PYTHON) tests/cases/layout_report_narrow.py --report $< --output $(OUT)/reports/layout_narrow.txt
	@if $(PYTHON) scripts/check_layout_report.py --level $(LEVEL) --pending signoff/pending --report $(OUT)/reports/layout_narrow.txt \
	  $(foreach report,$(wordlist 2,9,$^),--report $(report)) > $(OUT)/logs/layout_report_bad.log; then \
	  echo "check-layout-report-bad: the check passed a narrow channel"; exit 1; fi
	grep "^FAIL .* u_degree1_u_degree2:" $(OUT)/logs/layout_report_bad.log
	@echo "check-layout-report-bad: failed as it must"

# Flat timing of the top with every partition copy, in each mode at each corner, one a session
FLAT_MODES := func scan mbist
FLAT_RUNS  := $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast,$(BUILD)/$(TOP)/reports/flat_$(mode)_$(corner).txt))
FLAT_INPUTS := $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/final.spef $(PARTITION_DIR)/final.v $(PARTITION_DIR)/final.spef \
  flow/flat_timing.tcl flow/load.tcl flow/$(TOP).tcl constraints/$(TOP).sdc
$(BUILD)/$(TOP)/stamps/flat_timing.sum: $(FLAT_INPUTS) FORCE
	$(call write_stamp,$(FLAT_INPUTS),THREADS FLOW_HOME PDK_ROOT LAYOUT_VERSION)

$(BUILD)/$(TOP)/reports/flat_%.txt: $(BUILD)/$(TOP)/stamps/flat_timing.sum
	mkdir -p $(BUILD)/$(TOP)/logs
	LEVEL=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) PARTITIONS=$(PARTITION) SDC=constraints/$(TOP).sdc \
	  SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	  $(call layout,flow/flat_timing.tcl,$(BUILD)/$(TOP)/logs/flat_$*.log)
	grep "^flat:" $(BUILD)/$(TOP)/logs/flat_$*.log

flat-timing: $(FLAT_RUNS)
	$(PYTHON) scripts/check_flat_timing.py --pending signoff/pending --modes $(FLAT_MODES) --corners slow fast $(foreach report,$^,--report $(report))

# The check must fail on a setup slack of -0.25 ns in mode func at the fast corner that no row names
check-flat-timing-bad: $(FLAT_RUNS)
	mkdir -p $(BUILD)/$(TOP)/flat_bad
	cp $(FLAT_RUNS) $(BUILD)/$(TOP)/flat_bad/
	$(PYTHON) tests/cases/flat_timing_unlisted.py --report $(BUILD)/$(TOP)/reports/flat_func_fast.txt \
	  --output $(BUILD)/$(TOP)/flat_bad/flat_func_fast.txt
	@if $(PYTHON) scripts/check_flat_timing.py --pending signoff/pending \
	  $(foreach run,$(FLAT_RUNS),--report $(BUILD)/$(TOP)/flat_bad/$(notdir $(run))) \
	  > $(BUILD)/$(TOP)/flat_bad/check.log; then echo "check-flat-timing-bad: the check passed an unlisted slack"; exit 1; fi
	grep "^FAIL flat-setup-func-fast:" $(BUILD)/$(TOP)/flat_bad/check.log
	@echo "check-flat-timing-bad: failed as it must"

# Stamps of the level's stages, from the inputs and variables that each stage lists above
LAYOUT_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_scan 2_5_grid 2_6_buffers 3_1_global 3_2_chains \
  3_3_detail 4_1_cts 5_1_groute 5_2_route 5_3_repair 5_4_eco final abstract timing_view write_sdc layout_report
OTHER_STAGES  := synth place place_picture final_picture gds

.SECONDEXPANSION:
$(foreach stage,$(LAYOUT_STAGES),$(STAMPS)/$(stage).sum): $(STAMPS)/%.sum: $$(inputs_$$*) FORCE
	$(call write_stamp,$(inputs_$*),$(STAMP_VARIABLES) LAYOUT_VERSION $(variables_$*))

$(foreach stage,$(OTHER_STAGES),$(STAMPS)/$(stage).sum): $(STAMPS)/%.sum: $$(inputs_$$*) FORCE
	$(call write_stamp,$(inputs_$*),$(STAMP_VARIABLES) $(variables_$*))

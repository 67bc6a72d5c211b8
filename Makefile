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

.PHONY: all synth floorplan place views picture check-floorplan check-floorplan-bad ci clean FORCE
.DELETE_ON_ERROR:

all:
	$(MAKE) LEVEL=$(PARTITION) place views picture check-floorplan
	$(MAKE) LEVEL=$(TOP) place picture check-floorplan

ci:
	$(MAKE) all
	$(MAKE) check-floorplan-bad

synth: $(OUT)/synth.v
floorplan: $(OUT)/2_6_buffers.odb
place: $(OUT)/place.def
picture: $(OUT)/place.png
views: $(OUT)/$(LEVEL).lef $(OUT)/$(LEVEL)_slow.lib $(OUT)/$(LEVEL)_typ.lib $(OUT)/$(LEVEL)_fast.lib

# Synthesis
$(OUT)/synth.v: $(RTL) $(SDC) tools/synth.tcl
	mkdir -p $(OUT)/logs
	$(synthesize)

# Floorplan stages, each saved so that a change reruns from its own stage
LOAD := flow/load.tcl flow/$(LEVEL).tcl
ifneq ($(PARTITIONS),)
PARTITION_VIEWS := $(PARTITION_DIR)/$(PARTITION).lef $(PARTITION_DIR)/$(PARTITION)_slow.lib
$(PARTITION_VIEWS): FORCE
	$(MAKE) LEVEL=$(PARTITION) views
endif

FORCE:

$(OUT)/2_1_floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl $(LOAD) $(PARTITION_VIEWS) $(SDC)
	$(call layout,flow/floorplan.tcl,$(OUT)/logs/2_1_floorplan.log)
	grep "^floorplan:" $(OUT)/logs/2_1_floorplan.log

$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb flow/macros.tcl
	$(call layout,flow/macros.tcl,$(OUT)/logs/2_2_macros.log)
	grep "^macros:" $(OUT)/logs/2_2_macros.log

$(OUT)/2_3_pins.odb: $(OUT)/2_2_macros.odb flow/pins.tcl
	$(call layout,flow/pins.tcl,$(OUT)/logs/2_3_pins.log)
	grep "^pins:" $(OUT)/logs/2_3_pins.log

$(OUT)/2_4_scan.odb: $(OUT)/2_3_pins.odb flow/scan.tcl
	$(call layout,flow/scan.tcl,$(OUT)/logs/2_4_scan.log)
	grep "^scan:" $(OUT)/logs/2_4_scan.log

$(OUT)/2_5_grid.odb: $(OUT)/2_4_scan.odb flow/grid.tcl
	$(call layout,flow/grid.tcl,$(OUT)/logs/2_5_grid.log)
	grep "^grid:" $(OUT)/logs/2_5_grid.log

$(OUT)/2_6_buffers.odb: $(OUT)/2_5_grid.odb flow/port_buffers.tcl
	$(call layout,flow/port_buffers.tcl,$(OUT)/logs/2_6_buffers.log)
	grep "^buffers:" $(OUT)/logs/2_6_buffers.log

# Placement
$(OUT)/3_1_global.odb: $(OUT)/2_6_buffers.odb flow/global_place.tcl
	$(call layout,flow/global_place.tcl,$(OUT)/logs/3_1_global.log)
	grep "^global:" $(OUT)/logs/3_1_global.log

$(OUT)/3_2_detail.odb: $(OUT)/3_1_global.odb flow/detail_place.tcl
	$(call layout,flow/detail_place.tcl,$(OUT)/logs/3_2_detail.log)
	grep "^detail:" $(OUT)/logs/3_2_detail.log

$(OUT)/place.def: $(OUT)/3_2_detail.odb
	cp $(OUT)/3_2_detail.def $@

$(OUT)/place.png: $(OUT)/place.def flow/picture.tcl
	$(picture)

# Abstract and timing views of a partition, one corner a session
$(OUT)/$(LEVEL).lef: $(OUT)/3_2_detail.odb flow/abstract.tcl
	$(call layout,flow/abstract.tcl,$(OUT)/logs/4_abstract.log)

$(OUT)/$(LEVEL)_%.lib: $(OUT)/3_2_detail.odb flow/timing_view.tcl
	CORNER=$* $(call layout,flow/timing_view.tcl,$(OUT)/logs/4_view_$*.log)

# Floorplan and scan check
PYTHON     ?= python3
CELL_LEFS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach sram,256x32 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
CHECK      := $(PYTHON) scripts/check_floorplan.py $(foreach lef,$(CELL_LEFS),--lef $(lef))

check-floorplan: $(OUT)/place.def
	$(CHECK) --level $(LEVEL) --def $(OUT)/place.def --floorplan-def $(OUT)/2_4_scan.def \
	  --settings flow/$(LEVEL).tcl --abstract $(OUT)/$(LEVEL).lef \
	  $(foreach partition,$(PARTITIONS),--partition-lef $(PARTITION_DIR)/$(partition).lef)

# The check must fail on a partition whose settings turn u_rx_ram1 to face u_tx_ram
check-floorplan-bad:
	@if $(CHECK) --level $(PARTITION) --def $(BUILD)/$(PARTITION)/place.def \
	  --settings tests/cases/osc_degree_flipped_sram.tcl; then \
	  echo "check-floorplan-bad: the check passed a flipped SRAM"; exit 1; \
	else echo "check-floorplan-bad: failed as it must"; fi

clean:
	rm -rf $(OUT)

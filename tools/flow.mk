# Tools of the flow

SYNTHESIS := gatesyn
LAYOUT    := laypnr
VIEWER    := openroad
MERGER    := klayout
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Versions that the stage stamps record, so that a new tool reruns its stages
SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version)
LAYOUT_VERSION    = $(shell $(LAYOUT) -version)
VIEWER_VERSION    = $(shell $(VIEWER) -version)
MERGER_VERSION    = $(shell $(MERGER) -v)

# Synthesize $(LEVEL) from $(RTL) under $(SDC); the script reads its inputs from the environment
define synthesize
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL)" SYNTH_BLACKBOXES="$(PARTITIONS)" SYNTH_SDC=$(SDC) \
	SYNTH_OUT=$(OUT) $(SYNTHESIS) tools/synth.tcl > $(OUT)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(OUT)/logs/1_synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001" $(OUT)/logs/1_synth.log
endef

# Run one layout script ($1) with its log ($2); the routed timing ECO sources its hook
define layout
	$(if $(findstring eco.tcl,$(1)),LAYOUT_ECO_HOOK=tools/layout_eco_hook.tcl) $(LAYOUT) -exit $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Draw a placed DEF ($1) with the open tool's viewer
define picture
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit flow/picture.tcl > $(OUT)/logs/picture.log 2>&1 \
	  || (tail -20 $(OUT)/logs/picture.log; exit 1)
endef

# Merge the kit's cell and SRAM GDS into a DEF ($1) as GDS ($2)
define merge_gds
	$(MERGER) -zz -r flow/gds.py -rd def_file=$(1) -rd out_file=$(2) -rd top_name=$(LEVEL) \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_LIBRARIES)" > $(OUT)/logs/6_gds.log 2>&1 || (tail -20 $(OUT)/logs/6_gds.log; exit 1)
	grep "^gds:" $(OUT)/logs/6_gds.log
endef

# Equivalence of each level's netlists with its RTL

EQUIV_DIR      ?= $(OUT)/equiv
EQUIV_BUDGET   ?= 1800
EQUIV_PLACED   ?= $(OUT)/3_3_detail.odb
EQUIV_SCAN_OUT := scan_out
EQUIV_PHYSICAL := 'sg13g2_fill_*' 'sg13g2_decap_*' sg13g2_antennanp
EQUIV_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,256x32 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)

# The last netlist of the layout: the routed one, else one written from the placed database
EQUIV_LAYOUT := $(firstword $(wildcard $(OUT)/final.v) $(if $(wildcard $(EQUIV_PLACED)),$(EQUIV_DIR)/placed.v))

# Synthesize again with stages, which eqcheck takes as hints
define equiv_prepare
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/synth
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(RTL)" SYNTH_BLACKBOXES="$(PARTITIONS)" SYNTH_SDC=$(SDC) \
	SYNTH_OUT=$(EQUIV_DIR)/synth EQUIV_STAGES=$(EQUIV_DIR)/synth/stages EQUIV_HINTS=$(EQUIV_DIR)/in/hints \
	  $(SYNTHESIS) tools/equiv_synth.tcl > $(EQUIV_DIR)/stages.log 2>&1 || (tail -20 $(EQUIV_DIR)/stages.log; exit 1)
	@if cmp -s $(EQUIV_DIR)/synth/synth.v $(OUT)/synth.v; then \
	  echo "equiv: hints come from a synthesis equal to $(OUT)/synth.v"; \
	else echo "equiv: hints come from a synthesis that differs from $(OUT)/synth.v"; fi
endef

# Write the reference ($1) from the RTL, without the ports $2
define equiv_reference
	$(SYNTHESIS) ref --top $(LEVEL) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	  $(foreach box,$(PARTITIONS),--blackbox $(box)) $(foreach port,$2,--remove-port $(port)) \
	  -o $(EQUIV_DIR)/in/$1 --findings $(EQUIV_DIR)/$1.findings $(RTL) > $(EQUIV_DIR)/$1.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/$1.log; exit 1)
endef

# Copy a layout netlist ($1) to $2 without physical cells and scan outputs
define equiv_strip
	$(PYTHON) tools/equiv_netlist.py $1 $(EQUIV_DIR)/in/$2 $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	  $(foreach cell,$(EQUIV_PHYSICAL),--drop-cells $(cell)) --remove-port $(EQUIV_SCAN_OUT)
endef

# Check the netlist $3 against the reference $2 as job $1 of template $6, with the constants $4.
# Only the exit code $5 (0 unless given) passes, because a real fault can also end as exit 2.
define equiv_check
	$(PYTHON) tools/equiv_job.py --design designs/$(LEVEL).json --template $(or $6,tools/equiv_job.yaml) \
	  --name $1 --reference $2 --netlist $3 $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	  $(foreach constant,$4,--constant $(constant)) --threads $(THREADS) --budget $(EQUIV_BUDGET) \
	  --output $(EQUIV_DIR)/$1.yaml
	@echo "equiv: $(LEVEL) $3 against $2, started $$(date +%T)"
	cd -P $(EQUIV_DIR) && $(EQUIVALENCE) --config $1.yaml > $1.out 2>&1; status=$$?; \
	  grep -h "Verdict:" $1.out; echo "equiv: $1 exit $$status, $(or $5,0) expected, finished $$(date +%T)"; \
	  test $$status -eq $(or $5,0)
endef

define equivalence
	$(equiv_prepare)
	$(call equiv_reference,ref.v)
	cp $(OUT)/synth.v $(EQUIV_DIR)/in/synth.v
	$(call equiv_check,synth,ref.v,synth.v)
	$(if $(EQUIV_LAYOUT),$(equiv_layout),@echo "equiv: $(LEVEL) has no layout netlist yet")
endef

# Prove the layout netlist equal to synth.v register by register, which with the synthesis check
# covers it against the RTL. The direct check against the RTL ran out of budget on the routed
# partition, so it runs only with EQUIV_DIRECT=1.
define equiv_layout
	$(if $(wildcard $(OUT)/final.v),,EQUIV_DB=$(EQUIV_PLACED) EQUIV_NETLIST=$(EQUIV_LAYOUT) \
	  $(LAYOUT) -exit tools/equiv_layout.tcl > $(EQUIV_DIR)/placed_netlist.log 2>&1 || (tail -20 $(EQUIV_DIR)/placed_netlist.log; exit 1))
	$(call equiv_strip,$(OUT)/synth.v,synth_noscan.v)
	$(call equiv_strip,$(EQUIV_LAYOUT),layout.v)
	$(call equiv_check,layout,synth_noscan.v,layout.v,scan_en=0,,tools/equiv_pair_job.yaml)
	$(if $(EQUIV_DIRECT),$(equiv_layout_direct))
endef

define equiv_layout_direct
	$(call equiv_reference,ref_noscan.v,$(EQUIV_SCAN_OUT))
	$(call equiv_check,layout_rtl,ref_noscan.v,layout.v,scan_en=0)
endef

# The register-by-register check must find the difference (exit 1) that one swapped gate makes in
# a copy of synth.v. The check against the RTL ran out of budget on such a copy, with no trace.
define equivalence_bad
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call equiv_reference,ref.v)
	$(call equiv_strip,$(OUT)/synth.v,synth_noscan.v)
	$(PYTHON) tests/cases/equiv_swapped_gate.py $(EQUIV_DIR)/in/synth_noscan.v $(EQUIV_DIR)/in/swapped.v
	$(call equiv_check,swapped,synth_noscan.v,swapped.v,scan_en=0,1,tools/equiv_pair_job.yaml)
	@echo "equiv-bad: the swapped gate was found, as it must be"
endef

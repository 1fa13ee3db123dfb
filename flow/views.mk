# Hand-off views

ifndef FLOW_RESULTS
$(error views: include flow/flow.mk before flow/views.mk)
endif

VIEWS_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_CHAINS ?= $(FLOW_WORK)/scan_chains.txt
VIEWS_DIR := $(FLOW_WORK)/views
VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift

# The stage is the number in front of the database's name (3_place.odb is placed, without a tree).
# A database named otherwise needs VIEWS_STAGE on the command line.
VIEWS_STAGE ?= $(firstword $(subst _, ,$(notdir $(VIEWS_DB))))
views_stage = $(or $(filter 1 2 3 4 5 6,$(VIEWS_STAGE)),$(error views: no stage number in $(notdir $(VIEWS_DB)), set VIEWS_STAGE))
views_tree = $(if $(filter 4 5 6,$(views_stage)),1,0)
views_routed = $(if $(filter 5 6,$(views_stage)),1,0)

VIEWS_SPEF := $(addprefix $(VIEWS_DIR)/alderney_ave_,$(addsuffix .spef,$(VIEWS_CORNERS)))

# Timing sessions read the extracted wires once the design is routed
VIEWS_WIRES := $(if $(filter 5 6,$(VIEWS_STAGE)),$(VIEWS_SPEF))

# Stop on an output that was not written
views_written = test -s $(1) || { echo "views: $(1) is missing or empty"; rm -f $(1); exit 1; }

VIEWS_RUN = $(ORFS) run VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_TREE=$(views_tree) VIEWS_ROUTED=$(views_routed) VIEWS_CORNERS='$(VIEWS_CORNERS)'

.PHONY: views views-gds views-lef views-netlist
.PHONY: $(addprefix views-lib-,$(VIEWS_CORNERS)) $(addprefix views-spef-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))

views: views-gds views-lef views-netlist $(addprefix views-lib-,$(VIEWS_CORNERS)) \
	$(addprefix views-spef-,$(VIEWS_CORNERS)) $(addprefix views-sdc-,$(VIEWS_MODES))

views-gds: $(VIEWS_DIR)/alderney_ave.gds
views-lef: $(VIEWS_DIR)/alderney_ave.lef
views-netlist: $(VIEWS_DIR)/alderney_ave.v $(VIEWS_DIR)/alderney_ave_scan_chains.txt
$(addprefix views-lib-,$(VIEWS_CORNERS)): views-lib-%: $(VIEWS_DIR)/alderney_ave_%.lib
$(addprefix views-spef-,$(VIEWS_CORNERS)): views-spef-%: $(VIEWS_DIR)/alderney_ave_%.spef
$(addprefix views-sdc-,$(VIEWS_MODES)): views-sdc-%: $(VIEWS_DIR)/alderney_ave_%.sdc

# Copy the final layout and list its routing layers, which must end at M7
$(VIEWS_DIR)/alderney_ave.gds: $(VIEWS_GDS) $(VIEWS_DB) flow/views/check_gds.py
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@.part
	@$(call views_written,$@.part)
	$(PYTHON_EXE) flow/views/check_gds.py $@.part
	mv $@.part $@

# Write the abstract
$(VIEWS_DIR)/alderney_ave.lef: $(VIEWS_DB) flow/views/abstract.tcl $(FLOW_TECH)/config.mk
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl RUN_LOG_NAME_STEM=views_lef
	@$(call views_written,$@)

# Write the netlist without fill, taps and other physical-only cells
$(VIEWS_DIR)/alderney_ave.v: $(VIEWS_DB) flow/views/netlist.tcl $(FLOW_TECH)/config.mk
	@mkdir -p $(@D)
	$(VIEWS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/views/netlist.tcl RUN_LOG_NAME_STEM=views_netlist
	@$(call views_written,$@)

# Copy the flow's chain list with a header of ports and shift clocks, once it matches the netlist
$(VIEWS_DIR)/alderney_ave_scan_chains.txt: $(VIEWS_DIR)/alderney_ave.v $(VIEWS_CHAINS) flow/views/chain_list.py
	$(PYTHON_EXE) flow/views/chain_list.py $(VIEWS_CHAINS) $(VIEWS_DIR)/alderney_ave.v $@.part
	mv $@.part $@

$(VIEWS_CHAINS):
	@echo "views: no scan chain list $@; the flow writes it at placement, or set VIEWS_CHAINS"
	@exit 1

# Extract the parasitics once for both corners
$(VIEWS_SPEF) &: $(VIEWS_DB) flow/views/spef.tcl $(FLOW_TECH)/config.mk
	@mkdir -p $(VIEWS_DIR)
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/spef.tcl RUN_LOG_NAME_STEM=views_spef
	@$(foreach spef,$(VIEWS_SPEF),$(call views_written,$(spef));)

# Copy the functional constraints without set_driving_cell for the timing models. The
# driving cell would otherwise go into every arc through the clock port (about 25 ps).
$(VIEWS_DIR)/model_sdc/func.sdc: flow/sdc/func.sdc flow/sdc/alderney_ave.sdc
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' flow/sdc/alderney_ave.sdc || { echo "views: no set_driving_cell line in flow/sdc/alderney_ave.sdc to remove"; exit 1; }
	sed '/^set_driving_cell/d' flow/sdc/alderney_ave.sdc > $(@D)/alderney_ave.sdc
	cp flow/sdc/func.sdc $@
	@! grep -n 'set_driving_cell' $@ $(@D)/alderney_ave.sdc || { echo "views: set_driving_cell left in the model constraints"; exit 1; }

# Write each timing model in a session of its own. With both corners loaded, the fast
# model gets the slow clock-to-output, which hides hold misses at the top.
$(VIEWS_DIR)/alderney_ave_%.lib: $(VIEWS_DB) $(VIEWS_DIR)/model_sdc/func.sdc $(VIEWS_WIRES) \
		flow/views/timing_model.tcl flow/views/load.tcl $(FLOW_TECH)/config.mk
	@mkdir -p $(@D)
	$(VIEWS_RUN) CORNERS=$* VIEWS_SDC=$(VIEWS_DIR)/model_sdc/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl RUN_LOG_NAME_STEM=views_lib_$*
	@$(call views_written,$@)

# Write each mode's constraints as read, with the reference pins chosen on this layout
$(VIEWS_DIR)/alderney_ave_%.sdc: $(VIEWS_DB) flow/sdc/%.sdc flow/sdc/alderney_ave.sdc \
		$(VIEWS_WIRES) flow/views/sdc.tcl flow/views/load.tcl $(FLOW_TECH)/config.mk
	@mkdir -p $(@D)
	$(VIEWS_RUN) VIEWS_SDC=$(CURDIR)/flow/sdc/$*.sdc VIEWS_MODE=$* \
	  RUN_SCRIPT=$(CURDIR)/flow/views/sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$*
	@$(call views_written,$@)

# Load checks of the views, in the tools of the top level

VIEWS_LOAD := $(VIEWS_DIR)/load
VIEWS_TECH_LEF := $(FLOW_TECH)/lef/asap7_tech_m7.lef
VIEWS_STA ?= sta
VIEWS_STA_LOGS := $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_LOAD)/sta_$(corner)_$(mode).log))

# A failed session keeps its log as .failed next to where the log would be
views_log_clean = \
	if grep -n -E '^(Error|\[ERROR)' $(1).run; then echo "views-load: error lines in $(1).run"; mv $(1).run $(1).failed; exit 1; fi; \
	for section in $(2); do \
	  grep -q "$$section" $(1).run || { echo "views-load: no '$$section' in $(1).run"; mv $(1).run $(1).failed; exit 1; }; \
	done; \
	mv $(1).run $(1)

.PHONY: views-load views-compare

views-load: $(VIEWS_LOAD)/openroad.log $(VIEWS_STA_LOGS)
	@for log in $^; do \
	  echo "$$log:"; grep -E '^views-load: |^worst slack|^tns |unannotated drivers' $$log | sed 's/^/  /'; \
	done

# Cell libraries of each corner, as the flow reads them
$(VIEWS_LOAD)/libraries_%.txt: $(FLOW_TECH)/config.mk flow/config.mk
	@mkdir -p $(@D) $(FLOW_WORK)
	$(ORFS) print-$$(echo $* | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p' | tr ' ' '\n' | grep . > $@.part
	@for library in $$(cat $@.part); do test -s $$library || { echo "views-load: no library $$library"; exit 1; }; done
	mv $@.part $@

# Read the abstract and the timing models in OpenROAD
$(VIEWS_LOAD)/openroad.log: $(VIEWS_DIR)/alderney_ave.lef $(addprefix $(VIEWS_DIR)/alderney_ave_,$(addsuffix .lib,$(VIEWS_CORNERS))) \
		flow/views/load_abstract.tcl
	@mkdir -p $(@D)
	@rm -f $@ $@.failed
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS='$(VIEWS_CORNERS)' VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/views/load_abstract.tcl > $@.run 2>&1 \
	  || { cat $@.run; mv $@.run $@.failed; exit 1; }
	@$(call views_log_clean,$@,'views-load: LEF' $(foreach corner,$(VIEWS_CORNERS),'alderney_ave_$(corner)/alderney_ave'))

# Read the netlist, one corner's cells and parasitics and one mode's constraints in OpenSTA
$(VIEWS_LOAD)/sta_%.log: $(VIEWS_DIR)/alderney_ave.v $(VIEWS_SPEF) \
		$(addprefix $(VIEWS_DIR)/alderney_ave_,$(addsuffix .sdc,$(VIEWS_MODES))) \
		$(addprefix $(VIEWS_LOAD)/libraries_,$(addsuffix .txt,$(VIEWS_CORNERS))) flow/views/load_sta.tcl
	@mkdir -p $(@D)
	@rm -f $@ $@.failed
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(word 1,$(subst _, ,$*)) VIEWS_MODE=$(word 2,$(subst _, ,$*)) \
	  VIEWS_LIBS=$(VIEWS_LOAD)/libraries_$(word 1,$(subst _, ,$*)).txt \
	  $(VIEWS_STA) -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/views/load_sta.tcl > $@.run 2>&1 \
	  || { cat $@.run; mv $@.run $@.failed; exit 1; }
	@$(call views_log_clean,$@,'views-load: netlist' 'views-load: setup' 'worst slack max' \
	  'views-load: hold' 'worst slack min')

# Port timing of each timing model against the flat design
VIEWS_COMPARE := $(VIEWS_DIR)/compare

views-compare: $(addprefix $(VIEWS_COMPARE)/model_compare_,$(addsuffix .txt,$(VIEWS_CORNERS)))
	cat $^ > $(VIEWS_COMPARE)/model_compare.txt
	cat $(VIEWS_COMPARE)/model_compare.txt

$(VIEWS_COMPARE)/model_compare_%.txt: $(VIEWS_DIR)/alderney_ave_%.lib $(VIEWS_DIR)/alderney_ave.v \
		$(VIEWS_DIR)/alderney_ave_%.spef $(VIEWS_DIR)/alderney_ave_func.sdc $(VIEWS_LOAD)/libraries_%.txt \
		flow/views/model_compare.py flow/views/model_compare.tcl
	$(PYTHON_EXE) flow/views/model_compare.py --views $(VIEWS_DIR) --corner $* \
	  --libs $(VIEWS_LOAD)/libraries_$*.txt --out $(VIEWS_COMPARE) --sta $(VIEWS_STA) --threads $(FLOW_THREADS)

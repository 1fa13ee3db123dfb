# Alderney-AVE implementation rules

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_THREADS ?= 8
# Timing repair around the clock tree; 0 builds the tree and routes without it, for a quick
# look at the routed layout.
FLOW_REPAIR ?= 1
# 1 places without the timing- and routability-driven loops (flow/stages/place.mk)
FLOW_QUICK_PLACE ?= 0
# ECO round inside the detailed routing session (flow/scripts/eco_drt.tcl): repair on the
# extracted layout, then detailed routing again of the changed nets; 0 leaves the layout as
# first routed. Off by default: in run 26 the round's incremental global route ended the
# session with signal 11 in the detailed router's pin access, after 53 cells had been removed,
# and run 26's layout is the first route. Run 25 ran the round to its end (commit de00387).
FLOW_ECO ?= 0

FLOW_WORK := $(CURDIR)/build/alderney_ave
FLOW_TECH := $(CURDIR)/build/tech/asap7_m7
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/alderney_ave/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# DFFHQx4 and DFFLQx4 have no scan twin, and the design has no asynchronous reset.
# The platform sets DONT_USE_CELLS itself, so the list must come from the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

ORFS = cd $(FLOW_WORK) && TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(FLOW_HOME) \
	PYTHON_EXE=$(PYTHON_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	FLOW_REPAIR=$(FLOW_REPAIR) FLOW_QUICK_PLACE=$(FLOW_QUICK_PLACE)

RTL_FILES := $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

# Inputs of each stage, besides the key of the stage before
TECH_INPUTS := flow/tech/make_tech.py $(KIT_DIR)/config.mk $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/setRC.tcl $(KIT_DIR)/openRoad/make_tracks.tcl
SYNTH_INPUTS := design.json $(RTL_FILES) flow/config.mk flow/stages/synth.mk $(wildcard flow/synth/*.v)
FLOORPLAN_INPUTS := flow/stages/floorplan.mk flow/sdc/flow.sdc flow/sdc/alderney_ave.sdc \
	$(addprefix flow/scripts/,plan.tcl pins.tcl scan_swap.tcl macros.tcl channels.tcl pdn.tcl)
PLACE_INPUTS := flow/stages/place.mk \
	$(addprefix flow/scripts/,soften_channels.tcl post_global_place.tcl scan_stitch.tcl fanout_trees.tcl)
CTS_INPUTS := flow/stages/cts.mk $(addprefix flow/scripts/,pre_cts.tcl clock_trunk.tcl scan_paths.tcl scan_reorder.tcl post_cts.tcl \
	port_skew.tcl leaf_outliers.tcl)
ROUTE_INPUTS := flow/stages/route.mk $(addprefix flow/scripts/,pre_grt.tcl hold_mend.tcl)
DRT_INPUTS := flow/stages/drt.mk $(if $(filter 1,$(FLOW_ECO)),$(addprefix flow/scripts/,eco_drt.tcl eco_figures.tcl hold_mend.tcl))
FINAL_INPUTS := flow/stages/final.mk flow/scripts/unique_net_names.tcl

# Stage keys
# A key holds the hashes of its stage's inputs and of the key before it. It is rewritten
# only when that content changes, so a stage reruns on a changed input, never on a date alone.
# The key before is hashed from its content, so that a build folder serves any checkout path.
define stage_key
$(FLOW_STAMPS)/$(1).key: $(2) flow_force
	@mkdir -p $(FLOW_STAMPS)
	@{ echo '$(4)'; $(if $(2),sha256sum < $(2);) sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef

$(eval $(call stage_key,tech,,$(TECH_INPUTS)))
$(eval $(call stage_key,synth,$(FLOW_STAMPS)/tech.key,$(SYNTH_INPUTS),$(FLOW_DONT_USE)))
$(eval $(call stage_key,floorplan,$(FLOW_STAMPS)/synth.key,$(FLOORPLAN_INPUTS)))
$(eval $(call stage_key,place,$(FLOW_STAMPS)/floorplan.key,$(PLACE_INPUTS),quick=$(FLOW_QUICK_PLACE)))
$(eval $(call stage_key,cts,$(FLOW_STAMPS)/place.key,$(CTS_INPUTS)))
$(eval $(call stage_key,route,$(FLOW_STAMPS)/cts.key,$(ROUTE_INPUTS)))
$(eval $(call stage_key,drt,$(FLOW_STAMPS)/route.key,$(DRT_INPUTS),eco=$(FLOW_ECO)))
$(eval $(call stage_key,final,$(FLOW_STAMPS)/drt.key,$(FINAL_INPUTS)))

.PHONY: flow_force
flow_force:

# Seven-layer technology
$(FLOW_TECH)/config.mk: $(FLOW_STAMPS)/tech.key
	$(PYTHON_EXE) flow/tech/make_tech.py --out $(FLOW_TECH)

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.key $(FLOW_TECH)/config.mk
	@mkdir -p $(FLOW_WORK)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, scan swap, macros, pins, taps and power grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# Global and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.key $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# Clock tree, with timing repair after the constraints are read again
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global routing with repair, then detailed routing and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.key $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/drt.key $(FLOW_RESULTS)/5_1_grt.odb
ifeq ($(FLOW_ECO),1)
	$(ORFS) do-5_2_route do-5_3_fillcell KEEP_VARS=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/eco_drt.tcl
else
	$(ORFS) do-5_2_route do-5_3_fillcell
endif

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/drt.key $(FLOW_RESULTS)/5_3_fillcell.odb
	$(ORFS) do-5_route do-5_route.sdc

# Metal fill, final report and extraction, GDS
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.key $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

.PHONY: synth floorplan place cts grt route final gds
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
cts: flow-cts
grt: flow-grt
route: flow-route
final: flow-final
gds: flow-gds

.PHONY: flow-cts flow-grt flow-route flow-final flow-gds
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.odb
flow-gds: $(FLOW_RESULTS)/6_final.gds

.PHONY: flow-tech flow-synth flow-floorplan flow-place flow-check flow-test flow-early flow-outline flow-clean flow-report flow-picture flow-picture-cts flow-picture-final
flow-tech: $(FLOW_TECH)/config.mk
flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb

# Placed design against the floorplan and scan targets
flow-check: $(FLOW_RESULTS)/3_place.odb
	CHECK_DB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) tests/flow/check_placed.tcl

# Own checks, each seen to fail on its bad inputs in tests/cases
flow-test:
	$(PYTHON_EXE) tests/flow/test_tech.py
	$(PYTHON_EXE) tests/flow/test_check_placed.py

# Constraints and taps of the placed design
flow-early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/alderney_ave.toml --early $(FLOW_RESULTS)/3_place.odb

# Core outline from the first synthesis, to be written into flow/config.mk by hand
flow-outline: $(FLOW_RESULTS)/1_synth.odb
	$(PYTHON_EXE) flow/outline.py $(FLOW_WORK)/reports/asap7/alderney_ave/base/synth_stat.txt

flow-clean:
	rm -rf $(FLOW_WORK) $(CURDIR)/build/tech

# Placed timing report and layout picture
flow-report: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report/report_place.tcl RUN_LOG_NAME_STEM=report_place

flow-picture: $(FLOW_RESULTS)/3_place.odb
	PICTURE_DB=$(FLOW_RESULTS)/3_place.odb PICTURE_TSV=$(FLOW_WORK)/place_instances.tsv \
	  openroad -no_splash -exit flow/report/dump_instances.tcl
	$(PYTHON_EXE) flow/report/layout_picture.py $(FLOW_WORK)/place_instances.tsv runs/img/place.png

# The same picture after the clock tree and its repair
flow-picture-cts: $(FLOW_RESULTS)/4_cts.odb
	PICTURE_DB=$(FLOW_RESULTS)/4_cts.odb PICTURE_TSV=$(FLOW_WORK)/cts_instances.tsv \
	  openroad -no_splash -exit flow/report/dump_instances.tcl
	$(PYTHON_EXE) flow/report/layout_picture.py $(FLOW_WORK)/cts_instances.tsv runs/img/cts.png

# Pictures of the routed layout that the flow's final report draws (whole layout, routing
# congestion, IR drop of VDD, worst path), scaled down with ImageMagick for runs/img
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/alderney_ave/base
flow-picture-final: $(FLOW_RESULTS)/6_final.odb
	for name in all congestion ir_drop worst_path; do \
	  convert $(FLOW_REPORTS)/final_$$name.webp.png -resize 1600x -quality 85 runs/img/final_$$name.jpg || exit 1; \
	done

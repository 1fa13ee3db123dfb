# Own sign-off checks

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Results of the flow; flow/flow.mk defines both folders
CHECK_RESULTS = $(or $(FLOW_RESULTS),$(error FLOW_RESULTS is unset: include flow/flow.mk before this file))
CHECK_WORK = $(or $(FLOW_WORK),$(error FLOW_WORK is unset: include flow/flow.mk before this file))
CHECK_OUT := build/checks

# Latest of the listed results that exists, else the first, so that the script reports it missing
check_pick = $(or $(firstword $(wildcard $(addprefix $(CHECK_RESULTS)/,$(1)))),$(CHECK_RESULTS)/$(firstword $(1)))

XPROP_NETLISTS ?= $(wildcard $(CHECK_RESULTS)/1_2_yosys.v $(CHECK_RESULTS)/6_final.v)
VT_DESIGN ?= $(call check_pick,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb 1_2_yosys.v)
GRID_DATABASE ?= $(call check_pick,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_floorplan.odb)
LAYERS_GDS ?= $(CHECK_RESULTS)/6_final.gds
LAYERS_DATABASE ?= $(call check_pick,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
UTIL_DATABASE ?= $(CHECK_RESULTS)/2_floorplan.odb
SCAN_NETLIST ?= $(call check_pick,6_final.v 6_final.odb 5_route.odb 4_cts.odb 3_place.odb)
SCAN_CHAINS ?= $(CHECK_WORK)/scan_chains.txt

# Bound in percent for check-util: the specification (Floorplan) sizes the core so that the
# cells after synthesis and the macros fill 48% of it, since the crossbars are wire-bound
UTIL_MIN ?=
UTIL_MAX ?= 48

KIT_LEFS := --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: checks check-xprop check-vt check-grid check-layers check-util check-scan
.PHONY: checks-selftest selftest-xprop selftest-vt selftest-grid selftest-layers selftest-util selftest-scan
.PHONY: selftest-views-gds

checks: check-xprop check-vt check-grid check-layers check-util check-scan

check-xprop:
	$(if $(XPROP_NETLISTS),,$(error check-xprop: no netlist under $(CHECK_RESULTS) yet))
	$(PYTHON_EXE) tests/signoff/check_xprop.py $(addprefix --netlist ,$(XPROP_NETLISTS)) --out $(CHECK_OUT)/xprop

check-vt:
	$(PYTHON_EXE) tests/signoff/check_vt.py $(VT_DESIGN)

check-grid:
	$(PYTHON_EXE) tests/signoff/check_grid.py $(GRID_DATABASE)

check-layers:
	$(PYTHON_EXE) tests/signoff/check_layers.py --gds $(LAYERS_GDS) --odb $(LAYERS_DATABASE)

check-util:
	$(PYTHON_EXE) tests/signoff/check_util.py $(UTIL_DATABASE) $(if $(UTIL_MIN),--min $(UTIL_MIN)) $(if $(UTIL_MAX),--max $(UTIL_MAX))

check-scan:
	$(PYTHON_EXE) tests/signoff/check_scan.py $(SCAN_NETLIST) $(SCAN_CHAINS) --out $(CHECK_OUT)/scan

# Bad inputs: each command must fail, with the reason given as the last argument
define expect_failure
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "selftest: $(2)"
	@if $(2) > $(CHECK_OUT)/selftest/$(1).log 2>&1; then \
		cat $(CHECK_OUT)/selftest/$(1).log; echo "selftest: FAIL $(1) passed a bad input"; exit 1; \
	elif ! grep -q -- '$(3)' $(CHECK_OUT)/selftest/$(1).log; then \
		cat $(CHECK_OUT)/selftest/$(1).log; echo "selftest: FAIL $(1) failed without '$(3)'"; exit 1; \
	else \
		grep -- '$(3)' $(CHECK_OUT)/selftest/$(1).log | tail -1; echo "selftest: PASS $(1) rejects its bad input"; \
	fi
endef

selftest-xprop:
	$(call expect_failure,xprop,$(PYTHON_EXE) tests/signoff/check_xprop.py --netlist tests/cases/xprop_unreset_valid.v --top xprop_unreset_valid --out $(CHECK_OUT)/selftest/xprop,m_res_valid is x at)
	$(call expect_failure,xprop_scan,$(PYTHON_EXE) tests/signoff/check_xprop.py --netlist tests/cases/xprop_scan_out_set.v --top xprop_scan_out_set --out $(CHECK_OUT)/selftest/xprop_scan,scan_out is 0000000080 at)

selftest-vt:
	$(call expect_failure,vt,$(PYTHON_EXE) tests/signoff/check_vt.py tests/cases/vt_slvt_heavy.v,FAIL SLVT takes 40.00%)

selftest-grid:
	$(call expect_failure,grid,$(PYTHON_EXE) tests/signoff/check_grid.py tests/cases/grid_dense_m7.def $(KIT_LEFS),FAIL supply straps take too many tracks: M7)

selftest-layers:
	$(call expect_failure,layers_gds,$(PYTHON_EXE) tests/signoff/check_layers.py --gds tests/cases/layers_m8_strap.gds.txt,FAIL shapes above M7: 2 GDS shapes)
	$(call expect_failure,layers_odb,$(PYTHON_EXE) tests/signoff/check_layers.py --odb tests/cases/layers_m8_pin.def $(KIT_LEFS),FAIL shapes above M7: database objects)

selftest-util:
	$(call expect_failure,util,$(PYTHON_EXE) tests/signoff/check_util.py tests/cases/util_crowded.def $(KIT_LEFS) --max 52,FAIL utilization 66.67% is above 52%)

selftest-scan:
	$(call expect_failure,scan,$(PYTHON_EXE) tests/signoff/check_scan.py tests/cases/scan_broken_chain.v tests/cases/scan_broken_chain.txt --top scan_broken_chain --out $(CHECK_OUT)/selftest/scan,scan_in\[1\] to scan_out\[1\] (4 flops): shift)

# The GDS view's layer check (flow/views.mk)
selftest-views-gds:
	$(call expect_failure,views_gds,$(PYTHON_EXE) flow/views/check_gds.py tests/cases/views_gds_m8.gds.txt,FAIL layers above M7: V7)

checks-selftest: selftest-xprop selftest-vt selftest-grid selftest-layers selftest-util selftest-scan selftest-views-gds

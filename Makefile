# -----------------------------------------------------------------------------
# Makefile  Model, flow, views and sign-off of the SVE engine
# -----------------------------------------------------------------------------

NUM_CORES ?= 8
PYTHON    ?= python3
FLOW_WORK ?= build/flow
VIEWS     ?= build/views
SIGNOFF   ?= signoff

SVE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sve/base
LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/sve/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/sve/base
STAMPS  = $(FLOW_WORK)/stamps

# Port budgets in the SDC use the clock-arrival helper that ships with signoff
SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))/../sdc.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	SVE_RTL="$(SVE_RTL)" \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)

OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: all model cases synth floorplan place cts groute route final views bench mutants \
	early check-floorplan place-timing picture power-sources ci signoff clean-flow FORCE

all: place

# -----------------------------------------------------------------------------
# Model and test cases
# -----------------------------------------------------------------------------
model:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/write_cases.py

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------
# A stage runs again only when the content of one of its inputs changes. Its
# key holds a hash of those files and of the key of the stage before it, and
# is rewritten only when that hash changes. The stage before is named first,
# so its key is current when this one is hashed.

SYNTH_INPUTS     = $(SVE_RTL) design.json flow/config.mk flow/synth_keep.tcl constraints/*.sdc
FLOORPLAN_INPUTS = $(STAMPS)/synth.key flow/die_size.tcl flow/make_tracks.tcl \
	flow/fastroute.tcl flow/scan_swap.tcl flow/macros.tcl flow/keep_outs.tcl flow/rows.tcl flow/pdn.tcl
PLACE_INPUTS     = $(STAMPS)/floorplan.key flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl
CTS_INPUTS       = $(STAMPS)/place.key flow/cts_repair.tcl
GROUTE_INPUTS    = $(STAMPS)/cts.key
ROUTE_INPUTS     = $(STAMPS)/groute.key
FINAL_INPUTS     = $(STAMPS)/route.key

define stage_key
$(STAMPS)/$(1).key: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(2)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_key,synth,SYNTH_INPUTS))
$(eval $(call stage_key,floorplan,FLOORPLAN_INPUTS))
$(eval $(call stage_key,place,PLACE_INPUTS))
$(eval $(call stage_key,cts,CTS_INPUTS))
$(eval $(call stage_key,groute,GROUTE_INPUTS))
$(eval $(call stage_key,route,ROUTE_INPUTS))
$(eval $(call stage_key,final,FINAL_INPUTS))

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
groute: $(STAMPS)/groute.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# The die follows the cell area that synthesis measured
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.key
	SYNTH_ODB=$(RESULTS)/1_synth.odb DIE_AREA_FILE=$(FLOW_WORK)/die_area.mk \
		$(OPENROAD) -log $(FLOW_WORK)/die_size.log flow/die_size.tcl
	$(ORFS) do-floorplan
	@touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.key
	$(ORFS) do-place
	@touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.key
	$(ORFS) do-cts
	@touch $@

# Global routing is judged on its own before detailed routing starts
$(STAMPS)/groute.done: $(STAMPS)/cts.done $(STAMPS)/groute.key
	$(ORFS) do-5_1_grt
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/groute.done $(STAMPS)/route.key
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(STAMPS)/final.done: $(STAMPS)/route.done $(STAMPS)/final.key
	$(ORFS) do-finish do-gds
	@touch $@

clean-flow:
	rm -rf $(FLOW_WORK)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Each Liberty view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
views: $(STAMPS)/final.done
	mkdir -p $(VIEWS)
	$(ORFS) do-generate_abstract CORNERS=fast
	cp $(RESULTS)/sve_top_fast.lib $(VIEWS)/sve_fast.lib
	$(ORFS) do-generate_abstract CORNERS=slow
	cp $(RESULTS)/sve_top_slow.lib $(VIEWS)/sve_slow.lib
	cp $(RESULTS)/sve_top.lef $(VIEWS)/sve.lef
	cp $(RESULTS)/6_final.gds $(VIEWS)/sve.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/sve.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/sve.spef
	cat constraints/sve_func.sdc constraints/sve_interface.sdc > $(VIEWS)/sve.sdc

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/sve.toml --only lock,design,bench,goals

mutants:
	$(SIGNOFF) run signoff/sve.toml --only lock,design,bench,mutants,goals --out build/signoff/mutants

early: place
	$(SIGNOFF) run signoff/sve.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb

place-timing: place
	PLACED_ODB=$(RESULTS)/3_place.odb SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) REPAIR=1 \
		$(OPENROAD) -log $(FLOW_WORK)/place_timing.log scripts/place_timing.tcl

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

picture: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/sve_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_WORK)/sve_place.def \
		-rd picture=$(FLOW_WORK)/sve_place.png -rd lefs="$(PICTURE_LEFS)"

power-sources: place
	openroad -no_splash -python -exit scripts/power_sources.py $(RESULTS)/3_place.odb | grep -v ORD-

ci: model mutants check-floorplan early

# The project's own checks follow the sign-off run: scan shift through every
# chain, the four-state reset check, the stage balance and the floorplan.
signoff: clean-flow
	$(MAKE) final views NUM_CORES=$(NUM_CORES)
	$(SIGNOFF) run signoff/sve.toml
	$(MAKE) scan-shift reset-xcheck stage-balance check-floorplan NUM_CORES=$(NUM_CORES)

# -----------------------------------------------------------------------------
# Scan shift and reset X checks
# -----------------------------------------------------------------------------
NETLIST ?= $(RESULTS)/6_final.v

.PHONY: scan-shift reset-xcheck stage-balance eco

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --work build/scan

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/reset

stage-balance:
	STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SPEF=$(RESULTS)/6_final.spef SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(FLOW_WORK)/stage_balance.log scripts/stage_balance.tcl

# -----------------------------------------------------------------------------
# ECO on the routed block
# -----------------------------------------------------------------------------
# Repairs the last timing and load misses with sign-off's extracted
# parasitics of the routed database; sign-off must have run first.
ECO_SPEF_DIR ?= build/signoff/sve/parasitics

eco: $(STAMPS)/final.done
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(RESULTS)/7_eco.odb ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
		SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) NUM_CORES=$(NUM_CORES) \
		$(OPENROAD) -log $(FLOW_WORK)/eco.log flow/eco.tcl

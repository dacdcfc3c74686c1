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
# The ECO stage writes a flow variant of its own; its 6_final files are the
# block that sign-off judges and that the views come from.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/sve/eco
LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/sve/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/sve/base
STAMPS  = $(FLOW_WORK)/stamps

# The block that the views and the own checks judge
BLOCK_RESULTS  = $(ECO_RESULTS)
BLOCK_DONE     = $(STAMPS)/eco.done
SIGNOFF_CONFIG = signoff/sve.toml
SCRATCH        = build
CHECK_LOGS     = $(FLOW_WORK)

# Port budgets in the SDC use the clock-arrival helper that ships with signoff
SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))/../sdc.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	SVE_RTL="$(ORFS_RTL)" \
	SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL)
ORFS_RTL = $(SVE_RTL)

OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: all release judge model cases synth floorplan place cts groute route final views bench mutants \
	eco early check-floorplan place-timing picture routed-picture clock-picture power-sources ci signoff clean-flow FORCE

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
PLACE_INPUTS     = $(STAMPS)/floorplan.key flow/scan_stitch.tcl flow/pins.tcl flow/place_checks.tcl \
	flow/port_buffers.tcl flow/spares.tcl
CTS_INPUTS       = $(STAMPS)/place.key flow/clock_tree.tcl flow/clock_leaves.tcl flow/cts_repair.tcl flow/sram_lead.tcl \
	flow/repair_tools.tcl scripts/stage_groups.tcl
GROUTE_INPUTS    = $(STAMPS)/cts.key flow/grt_prepare.tcl flow/grt_repair.tcl flow/antenna_diodes.tcl
ROUTE_INPUTS     = $(STAMPS)/groute.key
FINAL_INPUTS     = $(STAMPS)/route.key
ECO_INPUTS       = $(STAMPS)/final.key flow/eco.tcl flow/sram_lead.tcl flow/antenna_diodes.tcl

define stage_key
$(STAMPS)/$(1).key: FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(2)) | sha256sum > $$@.$$$$$$$$; \
	if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

$(eval $(call stage_key,synth,SYNTH_INPUTS))
$(eval $(call stage_key,floorplan,FLOORPLAN_INPUTS))
$(eval $(call stage_key,place,PLACE_INPUTS))
$(eval $(call stage_key,cts,CTS_INPUTS))
$(eval $(call stage_key,groute,GROUTE_INPUTS))
$(eval $(call stage_key,route,ROUTE_INPUTS))
$(eval $(call stage_key,final,FINAL_INPUTS))
$(eval $(call stage_key,eco,ECO_INPUTS))

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
groute: $(STAMPS)/groute.done
route: $(STAMPS)/route.done
final: $(STAMPS)/final.done
eco: $(STAMPS)/eco.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@touch $@

# The outline is fixed; the log shows it beside the one that this synthesis
# would give
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.key
	SYNTH_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) -log $(FLOW_WORK)/die_size.log flow/die_size.tcl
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

# ECO on the routed block: the last load, hold and setup repairs, judged on
# the block's own extraction (or on the parasitics in ECO_SPEF_DIR), then the
# final report and GDS of the repaired database as the flow variant 'eco'.
ECO_SPEF_DIR ?=

$(STAMPS)/eco.done: $(STAMPS)/final.done $(STAMPS)/eco.key
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/eco
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_WORK=$(FLOW_WORK)/eco \
		ECO_SPEF_DIR=$(ECO_SPEF_DIR) SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) NUM_CORES=$(NUM_CORES) \
		$(OPENROAD) -log $(FLOW_WORK)/eco/eco.log flow/eco.tcl
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	@touch $@

clean-flow:
	rm -rf $(FLOW_WORK)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
VIEWS_WORK ?= $(FLOW_WORK)/views
FINAL_ODB  = $(BLOCK_RESULTS)/6_final.odb

# 1 writes the late clock-to-output tables, the setup and hold arcs and the
# clock insertion arcs under the sign-off OCV derates, as the early tables
# are. Release 1.1 used 0.
VIEWS_OCV ?= 1

.PHONY: check-views check-views-fault

# Each corner's SPEF comes first, then for each mode at that corner the
# standalone SDC and the late and early Liberty models from the corner's SPEF
# and that SDC. The functional models keep the names sve_slow.lib and
# sve_fast.lib. Every corner and mode is timed in a session of its own, because
# with several corners loaded the fast view takes the slow clock-to-output.
views: $(BLOCK_DONE)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(BLOCK_RESULTS)/6_final.gds $(VIEWS)/sve.gds
	cp $(BLOCK_RESULTS)/6_final.v $(VIEWS)/sve.v
	NETLIST_ODB=$(FINAL_ODB) NETLIST_OUT=$(VIEWS)/sve_power.v \
		$(OPENROAD) -log $(VIEWS_WORK)/netlist.log scripts/views_netlist.tcl
	openroad -no_splash -python -exit scripts/views_lef.py $(FINAL_ODB) $(VIEWS)/sve.lef
	for corner in slow fast; do \
		SPEF_ODB=$(FINAL_ODB) SPEF_CORNER=$$corner SPEF_OUT=$(VIEWS)/sve_$$corner.spef \
			$(OPENROAD) -log $(VIEWS_WORK)/spef_$$corner.log scripts/views_spef.tcl || exit 1; \
		for mode in func shift; do \
			SDC_MODE=$$mode SDC_CORNER=$$corner SDC_ODB=$(FINAL_ODB) SDC_SPEF=$(VIEWS)/sve_$$corner.spef \
			SDC_OUT=$(VIEWS)/sve_$${mode}_$$corner.sdc SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
				$(OPENROAD) -log $(VIEWS_WORK)/sdc_$${mode}_$$corner.log scripts/views_sdc.tcl || exit 1; \
			if [ $$mode = func ]; then model=sve_$$corner; else model=sve_$${mode}_$$corner; fi; \
			LIB_MODE=$$mode LIB_CORNER=$$corner LIB_ODB=$(FINAL_ODB) LIB_SPEF=$(VIEWS)/sve_$$corner.spef \
			LIB_SDC=$(VIEWS)/sve_$${mode}_$$corner.sdc LIB_WORK=$(VIEWS_WORK) LIB_OCV=$(VIEWS_OCV) \
			LIB_OUT=$(VIEWS)/$$model.lib LIB_EARLY_OUT=$(VIEWS)/$${model}_early.lib \
				$(OPENROAD) -log $(VIEWS_WORK)/liberty_$${mode}_$$corner.log scripts/views_liberty.tcl || exit 1; \
		done; \
	done
	PIN_ODB=$(FINAL_ODB) PIN_CSV=$(VIEWS)/sve_pins.csv \
		$(OPENROAD) -log $(VIEWS_WORK)/pin_order.log scripts/pin_order.tcl
	mkdir -p $(VIEWS)/model $(VIEWS)/tests
	cp model/sve_model.py model/test_model.py model/write_cases.py $(VIEWS)/model/
	cp -r tests/cases $(VIEWS)/tests/

# The ports of every view against the block, the scan arcs of the shift
# models, and each Liberty model's arcs against the block's own timing in its
# mode and corner
check-views:
	rm -f $(VIEWS_WORK)/check_timing_*.csv
	mkdir -p $(VIEWS_WORK)
	status=0; for corner in slow fast; do for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(VIEWS)/sve_$$corner.spef \
		CHECK_OUT=$(VIEWS_WORK)/check_timing_$${mode}_$$corner.csv CHECK_OCV=$(VIEWS_OCV) \
			$(OPENROAD) -log $(VIEWS_WORK)/check_timing_$${mode}_$$corner.log scripts/check_views_timing.tcl \
			|| status=1; \
	done; done; \
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --def $(BLOCK_RESULTS)/6_final.def \
		--timing $(VIEWS_WORK) --ocv $(VIEWS_OCV) || status=1; \
	exit $$status

# The view check on copies of the views with a known fault: one LEF pin left
# out, one Liberty arc scaled, the late clock-to-output tables in an early
# model, and one scan_in setup arc left out of a shift model. Views written
# with VIEWS_OCV=1 also get late tables and clock insertion arcs without the
# derate. Each copy must fail the check.
VIEW_FAULTS = lef-pin liberty-arc early-as-late scan-in-arc $(if $(filter 1,$(VIEWS_OCV)),late-underated insertion-underated)

check-views-fault:
	for fault in $(VIEW_FAULTS); do \
		rm -rf $(VIEWS_WORK)/fault; \
		cp -a $(VIEWS) $(VIEWS_WORK)/fault || exit 1; \
		$(PYTHON) scripts/views_fault.py $$fault $(VIEWS_WORK)/fault || exit 1; \
		if $(MAKE) --no-print-directory check-views VIEWS=$(VIEWS_WORK)/fault \
			> $(VIEWS_WORK)/fault_$$fault.log 2>&1; then \
			echo "check-views passed with the $$fault fault"; exit 1; \
		fi; \
		grep -e "^FAIL" -e "^check-views:" $(VIEWS_WORK)/fault_$$fault.log; \
	done; \
	rm -rf $(VIEWS_WORK)/fault

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The goals are left to the whole run: the die area goal needs the routed
# block, and with it unmeasured the goals check fails.
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SCRATCH)/signoff/bench

# From the RTL freeze on, coverage runs with the mutants in CI
mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SCRATCH)/signoff/mutants

early: place
	$(SIGNOFF) run signoff/sve.toml --early $(RESULTS)/3_place.odb

check-floorplan: place
	openroad -no_splash -python -exit scripts/check_floorplan.py \
		$(RESULTS)/2_floorplan.odb $(RESULTS)/3_place.odb

place-timing: place
	PLACED_ODB=$(RESULTS)/3_place.odb SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) REPAIR=1 \
		$(OPENROAD) -log $(FLOW_WORK)/place_timing.log scripts/place_timing.tcl

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BLOCK_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

picture: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(FLOW_WORK)/sve_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD) $(FLOW_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(FLOW_WORK)/sve_place.def \
		-rd picture=$(FLOW_WORK)/sve_place.png -rd lefs="$(BLOCK_LEFS)"

# The routed block after the ECO stage, as in doc/images/sve_routed.png
routed-picture: $(STAMPS)/eco.done
	klayout -zz -r scripts/layout_picture.py -rd def=$(ECO_RESULTS)/6_final.def \
		-rd picture=$(FLOW_WORK)/sve_routed.png -rd lefs="$(BLOCK_LEFS)"

# The routed block's clock tree, its cells and wires coloured by kind (trunk,
# gates, branches, leaves and dummy loads) with a legend
clock-picture: $(STAMPS)/eco.done
	SHAPES_ODB=$(ECO_RESULTS)/6_final.odb SHAPES_OUT=$(FLOW_WORK)/clock_shapes.txt \
		$(OPENROAD) scripts/clock_shapes.tcl
	klayout -zz -r scripts/layout_picture.py -rd def=$(ECO_RESULTS)/6_final.def \
		-rd shapes=$(FLOW_WORK)/clock_shapes.txt -rd picture=$(FLOW_WORK)/sve_clock_tree.png -rd lefs="$(BLOCK_LEFS)"

power-sources: place
	openroad -no_splash -python -exit scripts/power_sources.py $(RESULTS)/3_place.odb | grep -v ORD-

ci: model mutants check-floorplan early lockstep lockstep-fault spec-ready-probe snapshot-reset-probe \
	snapshot-reset-probe-fault antenna-strict-fault

# The project's own checks follow the sign-off run: scan shift through every
# chain, the four-state reset check, the stage balance, the clock report, SRAM
# hold, the floorplan, the views, the lockstep comparison with release 1.2 and
# the connectivity of any net that the extraction splits.
# The port slacks, the stage spread before the ECO stage, the power report and
# the spare flops' clock reach follow them as records. SIGNOFF_FLAGS takes
# --record for a recorded run; the command refuses --record and --release in
# one run, so make release judges the same build at the release bars
# afterwards.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 12

signoff: clean-flow
	$(MAKE) eco NUM_CORES=$(NUM_CORES)
	$(MAKE) views NUM_CORES=$(NUM_CORES)
	$(MAKE) judge NUM_CORES=$(NUM_CORES)

# Sign-off and the own checks on the built block and views
# The strict antenna check takes over half an hour and runs beside sign-off.
judge:
	mkdir -p $(CHECK_LOGS)
	status=0; \
	$(MAKE) antenna-strict > $(CHECK_LOGS)/antenna_strict.out 2>&1 & antenna=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k scan-shift reset-xcheck stage-balance clock-report sram-hold check-floorplan check-views \
		lockstep lockstep-fault spec-ready-probe snapshot-reset-probe snapshot-reset-probe-fault \
		net-connectivity net-connectivity-fault port-slacks \
		stage-balance-routed power-report spare-reach antenna-strict-fault NUM_CORES=$(NUM_CORES) || status=1; \
	wait $$antenna || status=1; \
	cat $(CHECK_LOGS)/antenna_strict.out; \
	exit $$status

RELEASE_FLAGS ?=

release:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release $(RELEASE_FLAGS)

# -----------------------------------------------------------------------------
# Lockstep comparison with release 1.2
# -----------------------------------------------------------------------------
# Release 1.2 is rtl/ of its release commit with ECO 1's RTL patch applied,
# both taken from the history. The check runs it beside the working tree's RTL
# on one seeded stimulus and stops at the first cycle in which an output, a
# register bank with a clock gate of its own or the pclk copy of the status
# snapshot differs. One difference is allowed: a snapshot copy taken after
# rst_core_n falls, before the pclk side sees the core in reset, is zero in
# release 1.2 and the snapshot held before the reset in the working tree, up
# to the edge at which both zero their copies, and so is a snapshot field read
# at those edges. Most rst_core_n resets are aimed at such a copy, and the
# last line counts the allowed differences. The patch goes through a file
# because patch takes empty input without an error.
LOCKSTEP_WORK  ?= build/lockstep
LOCKSTEP_BASE  ?= 55bc4ed
LOCKSTEP_SEED  ?= 1
LOCKSTEP_CHIPS ?= 200
LOCKSTEP_FAULT ?= tests/faults/record_skid_late.patch tests/faults/results_gate_lost_load.patch \
	tests/faults/snapshot_zero_late.patch tests/faults/snapshot_torn.patch

LOCKSTEP = $(PYTHON) tests/lockstep/lockstep.py --reference $(LOCKSTEP_WORK)/release_1.2 \
	--reference-name 1.2 --design-name 2.1 --seed $(LOCKSTEP_SEED) --chips $(LOCKSTEP_CHIPS) --jobs 4

.PHONY: lockstep lockstep-reference lockstep-fault

lockstep-reference:
	rm -rf $(LOCKSTEP_WORK)/release_1.2
	mkdir -p $(LOCKSTEP_WORK)/release_1.2
	git archive $(LOCKSTEP_BASE) design.json rtl | tar -x -C $(LOCKSTEP_WORK)/release_1.2
	git show $(LOCKSTEP_BASE):eco/rtl.patch > $(LOCKSTEP_WORK)/release_1.2.patch
	patch -s -p1 -d $(LOCKSTEP_WORK)/release_1.2 < $(LOCKSTEP_WORK)/release_1.2.patch

lockstep: lockstep-reference
	$(LOCKSTEP) --design . --work $(LOCKSTEP_WORK)/run

# Each fault is a copy of the working tree's RTL with a planted difference,
# which must stop the check at a differing port or register bank. Two of them
# sit just outside the allowance: copies zeroed one pclk edge late, and a torn
# copy after a core reset.
lockstep-fault: lockstep-reference
	status=0; for fault in $(LOCKSTEP_FAULT); do \
		name=$$(basename $$fault .patch); \
		rm -rf $(LOCKSTEP_WORK)/fault_$$name $(LOCKSTEP_WORK)/fault_$${name}_run; \
		mkdir -p $(LOCKSTEP_WORK)/fault_$$name; \
		cp -r rtl design.json $(LOCKSTEP_WORK)/fault_$$name/; \
		patch -s -p1 -d $(LOCKSTEP_WORK)/fault_$$name < $$fault \
			|| { echo "lockstep-fault: $$fault does not apply"; status=1; continue; }; \
		if $(LOCKSTEP) --design $(LOCKSTEP_WORK)/fault_$$name --work $(LOCKSTEP_WORK)/fault_$${name}_run \
			> $(LOCKSTEP_WORK)/fault_$$name.log 2>&1; then \
			tail -n 12 $(LOCKSTEP_WORK)/fault_$$name.log; \
			echo "lockstep-fault: the check passed with $$fault applied"; status=1; \
		elif ! grep "^LOCKSTEP FAIL at" $(LOCKSTEP_WORK)/fault_$$name.log; then \
			tail -n 12 $(LOCKSTEP_WORK)/fault_$$name.log; \
			echo "lockstep-fault: $$fault stopped the check without a difference"; status=1; \
		fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# spec_ready probe
# -----------------------------------------------------------------------------
# spec_ready around a spec_sop into an idle engine and one that cuts a chip.
# PROBE_FLAGS=+low_edge=N moves the edge at which spec_ready must be low.
PROBE_WORK  ?= build/probes
PROBE_FLAGS ?=

.PHONY: spec-ready-probe

spec-ready-probe:
	rm -rf $(PROBE_WORK)/spec_ready
	mkdir -p $(PROBE_WORK)/spec_ready
	verilator --binary --timing -j 4 -Wno-fatal --top-module spec_ready_probe -Mdir $(PROBE_WORK)/spec_ready \
		$(SVE_RTL) tb/sve_sram_monitor_pkg.sv tb/sve_sram_model.sv \
		tests/models/sg13g2_slgcp_1.sv tests/probes/spec_ready_probe.sv
	$(PROBE_WORK)/spec_ready/Vspec_ready_probe $(PROBE_FLAGS) > $(PROBE_WORK)/spec_ready.log 2>&1; \
		status=$$?; cat $(PROBE_WORK)/spec_ready.log; test $$status -eq 0
	grep -q '^PROBE PASS' $(PROBE_WORK)/spec_ready.log
	! grep -q 'PROBE FAIL' $(PROBE_WORK)/spec_ready.log

# -----------------------------------------------------------------------------
# Snapshot reset probe
# -----------------------------------------------------------------------------
# A core reset alone falls in each of the two pclk cycles before a snapshot
# copy edge, at several points and copies. The copy must take the snapshot
# held before the fall, and the fields read zero once STATUS.CORE_RESET is 1.
# The fault builds the probe on a copy of rtl/ whose holding registers clear
# with the core reset, and passes only when the probe fails a case.
SNAPSHOT_FAULT = tests/faults/snapshot_async_clear.patch

SNAPSHOT_PROBE_TB = tb/sve_sram_monitor_pkg.sv tb/sve_sram_model.sv \
	tests/models/sg13g2_slgcp_1.sv tests/probes/snapshot_reset_probe.sv

.PHONY: snapshot-reset-probe snapshot-reset-probe-fault

snapshot-reset-probe:
	rm -rf $(PROBE_WORK)/snapshot_reset
	mkdir -p $(PROBE_WORK)/snapshot_reset
	verilator --binary --timing -j 4 -Wno-fatal --top-module snapshot_reset_probe -Mdir $(PROBE_WORK)/snapshot_reset \
		$(SVE_RTL) $(SNAPSHOT_PROBE_TB)
	$(PROBE_WORK)/snapshot_reset/Vsnapshot_reset_probe > $(PROBE_WORK)/snapshot_reset.log 2>&1; \
		status=$$?; cat $(PROBE_WORK)/snapshot_reset.log; test $$status -eq 0
	grep -q '^PROBE PASS' $(PROBE_WORK)/snapshot_reset.log
	! grep -q 'PROBE FAIL' $(PROBE_WORK)/snapshot_reset.log

snapshot-reset-probe-fault:
	rm -rf $(PROBE_WORK)/snapshot_reset_fault
	mkdir -p $(PROBE_WORK)/snapshot_reset_fault/tree
	cp -r rtl design.json $(PROBE_WORK)/snapshot_reset_fault/tree/
	patch -s -p1 -d $(PROBE_WORK)/snapshot_reset_fault/tree < $(SNAPSHOT_FAULT) \
		|| { echo "snapshot-reset-probe-fault: $(SNAPSHOT_FAULT) does not apply"; exit 1; }
	verilator --binary --timing -j 4 -Wno-fatal --top-module snapshot_reset_probe \
		-Mdir $(PROBE_WORK)/snapshot_reset_fault/obj \
		$(addprefix $(PROBE_WORK)/snapshot_reset_fault/tree/,$(SVE_RTL)) $(SNAPSHOT_PROBE_TB)
	if $(PROBE_WORK)/snapshot_reset_fault/obj/Vsnapshot_reset_probe > $(PROBE_WORK)/snapshot_reset_fault.log 2>&1; then \
		tail -n 12 $(PROBE_WORK)/snapshot_reset_fault.log; \
		echo "snapshot-reset-probe-fault: the probe passed with $(SNAPSHOT_FAULT) applied"; exit 1; \
	fi
	tail -n 12 $(PROBE_WORK)/snapshot_reset_fault.log
	grep -q '^PROBE FAIL: [0-9]* of [0-9]* cases' $(PROBE_WORK)/snapshot_reset_fault.log \
		|| { echo "snapshot-reset-probe-fault: the probe stopped without failing a case"; exit 1; }

# -----------------------------------------------------------------------------
# Power report
# -----------------------------------------------------------------------------
# Tables from a finished sign-off run: groups, clock tree levels, kinds,
# domains and gates, register banks, SRAMs, the largest cells and the buffer
# count of the tree
POWER_SIGNOFF ?= build/signoff/sve
POWER_CTS_LOG ?= $(LOGS)/4_1_cts.log
POWER_REPORT  ?= build/power_report

.PHONY: power-report

power-report:
	mkdir -p $(POWER_REPORT)
	rm -f $(POWER_REPORT)/netlist.tsv
	openroad -no_splash -python -exit scripts/power_tree.py $(POWER_SIGNOFF)/layout/final.odb \
		$(POWER_REPORT)/netlist.tsv > $(POWER_REPORT)/power_tree.log 2>&1 || \
		{ cat $(POWER_REPORT)/power_tree.log; exit 1; }
	$(PYTHON) scripts/power_report.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_REPORT)/netlist.tsv \
		--cts-log $(POWER_CTS_LOG) --flow-config flow/config.mk --out $(POWER_REPORT)

# -----------------------------------------------------------------------------
# The project's own checks on the final block
# -----------------------------------------------------------------------------
NETLIST ?= $(BLOCK_RESULTS)/6_final.v

# The own checks read the SPEF views, whose wire capacitance is scaled for
# each corner as sign-off scales it

.PHONY: scan-shift reset-xcheck stage-balance stage-balance-routed clock-report sram-hold port-slacks spare-reach \
	net-connectivity net-connectivity-fault

scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --work $(SCRATCH)/scan

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work $(SCRATCH)/reset

stage-balance:
	mkdir -p $(CHECK_LOGS)
	STAGE_ODB=$(BLOCK_RESULTS)/6_final.odb STAGE_SPEF=$(VIEWS)/sve_slow.spef SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(CHECK_LOGS)/stage_balance.log scripts/stage_balance.tcl

# The routed flow's block before the ECO stage, as a record: the rule is met
# only after the ECO stage, so its verdict is printed and not judged here
stage-balance-routed:
	mkdir -p $(CHECK_LOGS)
	SPEF_ODB=$(RESULTS)/6_final.odb SPEF_CORNER=slow SPEF_OUT=$(CHECK_LOGS)/routed_slow.spef \
		$(OPENROAD) -log $(CHECK_LOGS)/routed_spef.log scripts/views_spef.tcl
	-STAGE_ODB=$(RESULTS)/6_final.odb STAGE_SPEF=$(CHECK_LOGS)/routed_slow.spef SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(CHECK_LOGS)/stage_balance_routed.log scripts/stage_balance.tcl
	grep -e "^spread" -e "^STAGE BALANCE" $(CHECK_LOGS)/stage_balance_routed.log

# Insertion delay, skew, SRAM clock lead, tree cells by level and dummy
# loads, one corner a session
clock-report:
	mkdir -p $(CHECK_LOGS)
	status=0; for corner in slow fast; do \
		CLOCK_CORNER=$$corner CLOCK_ODB=$(BLOCK_RESULTS)/6_final.odb CLOCK_SPEF=$(VIEWS)/sve_$$corner.spef \
		SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(CHECK_LOGS)/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; exit $$status

# Free clock slots within reach of each spare group on the final block, for
# specification section 12.5 (a report, not a check)
spare-reach:
	mkdir -p $(CHECK_LOGS)
	REACH_ODB=$(BLOCK_RESULTS)/6_final.odb $(OPENROAD) -log $(CHECK_LOGS)/spare_reach.log scripts/spare_reach.tcl

# Nets that the parasitic extraction leaves in pieces, each checked for one
# connected route from its DEF shapes, vias and pin shapes. It stands in for
# sign-off's parasitics item where that item reads a connected net as open.
net-connectivity:
	mkdir -p $(CHECK_LOGS)
	PARTIAL_ODB=$(BLOCK_RESULTS)/6_final.odb PARTIAL_OUT=$(CHECK_LOGS)/partial_nets.txt \
		$(OPENROAD) -log $(CHECK_LOGS)/partial_nets.log scripts/partial_nets.tcl
	openroad -no_splash -python -exit scripts/net_connectivity.py --odb $(BLOCK_RESULTS)/6_final.odb \
		--def $(BLOCK_RESULTS)/6_final.def --nets $(CHECK_LOGS)/partial_nets.txt

# The same on a DEF copy with the first wire of each such net taken out,
# which must fail. When the extraction splits no net, a spare tie net that
# every build routes stands in, so that the fault always has a net to cut.
NET_FAULT_STANDIN ?= spare_g094_low_2

net-connectivity-fault: net-connectivity
	if grep -q "[^[:space:]]" $(CHECK_LOGS)/partial_nets.txt; then \
		cp $(CHECK_LOGS)/partial_nets.txt $(CHECK_LOGS)/fault_nets.txt; \
	else \
		echo $(NET_FAULT_STANDIN) > $(CHECK_LOGS)/fault_nets.txt; \
	fi
	$(PYTHON) tests/faults/cut_first_wire.py $(BLOCK_RESULTS)/6_final.def $(CHECK_LOGS)/fault_nets.txt \
		$(CHECK_LOGS)/cut_first_wire.def
	if openroad -no_splash -python -exit scripts/net_connectivity.py --odb $(BLOCK_RESULTS)/6_final.odb \
		--def $(CHECK_LOGS)/cut_first_wire.def --nets $(CHECK_LOGS)/fault_nets.txt; then \
		echo "net-connectivity-fault: the check passed with a wire taken out"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Strict antenna check on the block's GDS
# -----------------------------------------------------------------------------
# Sign-off's antenna item runs OpenROAD's check_antennas, which sees of an SRAM
# only the pin areas in its LEF, not the metal and gates inside the macro. The
# kit's antenna deck reads them in the GDS, but counts a diode or driver for
# every layer even where only a higher metal joins it. This check makes a copy
# of the deck in the build folder in which a diode or driver protects a gate
# only from the layer that joins it upward, runs it on the block's GDS with
# the SRAMs in it, and fails on any gate above the kit's metal ratio of 200
# but for ratios up to 220, which may stand and are listed
# (scripts/antenna_strict.py).
ANTENNA_DECKS   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_WORK    = $(CHECK_LOGS)/antenna
ANTENNA_THREADS ?= 4
SRAM_GDS        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

.PHONY: antenna-deck antenna-strict antenna-strict-fault

antenna-deck:
	mkdir -p $(ANTENNA_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	test "$$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_WORK)/strict.drc | grep -c '^>')" = 4

antenna-strict: antenna-deck
	rm -f $(ANTENNA_WORK)/block.lyrdb
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(BLOCK_RESULTS))/6_final.gds -rd topcell=sve_top \
		-rd report=$(abspath $(ANTENNA_WORK))/block.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_WORK)/block.log 2>&1
	openroad -no_splash -python -exit scripts/antenna_strict.py --lyrdb $(ANTENNA_WORK)/block.lyrdb \
		--odb $(BLOCK_RESULTS)/6_final.odb --out $(ANTENNA_WORK)/block.txt

# The same deck on one SRAM with a 250 um Metal2 wire on an address pin and no
# diode (tests/faults/antenna_long_wire.py), which must fail on the marked
# gates, not on a report that is missing (klayout exits 0 when it can't write
# its report)
antenna-strict-fault: antenna-deck
	rm -f $(ANTENNA_WORK)/fault.lyrdb
	klayout -b -r tests/faults/antenna_long_wire.py -rd sram=$(SRAM_GDS) -rd out=$(ANTENNA_WORK)/fault.gds
	klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(abspath $(ANTENNA_WORK))/fault.gds -rd topcell=antenna_fault \
		-rd report=$(abspath $(ANTENNA_WORK))/fault.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_WORK)/fault.log 2>&1
	if $(PYTHON) scripts/antenna_strict.py --lyrdb $(ANTENNA_WORK)/fault.lyrdb > $(ANTENNA_WORK)/fault.txt; then \
		cat $(ANTENNA_WORK)/fault.txt; \
		echo "antenna-strict-fault: the check passed a 250 um wire without a diode"; exit 1; \
	fi
	cat $(ANTENNA_WORK)/fault.txt
	grep -q "gates break the antenna rule" $(ANTENNA_WORK)/fault.txt

# Worst port slack of each interface, by mode and corner, for the integration
# notes (a report, not a check)
port-slacks:
	mkdir -p $(CHECK_LOGS)
	status=0; for corner in slow fast; do for mode in func shift; do \
		PORT_CORNER=$$corner PORT_MODE=$$mode PORT_ODB=$(BLOCK_RESULTS)/6_final.odb \
		PORT_SPEF=$(VIEWS)/sve_$$corner.spef SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(CHECK_LOGS)/port_slacks_$${mode}_$$corner.log scripts/port_slacks.tcl || status=1; \
	done; done; exit $$status

# SRAM write-pin hold, read setup and clock lead (R9), one corner a session
sram-hold:
	mkdir -p $(CHECK_LOGS)
	status=0; for corner in slow fast; do \
		HOLD_CORNER=$$corner HOLD_ODB=$(BLOCK_RESULTS)/6_final.odb HOLD_SPEF=$(VIEWS)/sve_$$corner.spef \
		SIGNOFF_SDC_TCL=$(SIGNOFF_SDC_TCL) \
		$(OPENROAD) -log $(CHECK_LOGS)/sram_hold_$$corner.log scripts/sram_hold.tcl || status=1; \
	done; exit $$status

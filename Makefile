# Portlandite-CE

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= $(or $(PYTHON_EXE),python3)
WORK ?= build/portlandite
VARIANT ?= base
LANES ?=
ORFS_ARGS ?=

RESULTS = $(WORK)/results/ihp-sg13g2/portlandite/$(VARIANT)
LOGS = $(WORK)/logs/ihp-sg13g2/portlandite/$(VARIANT)
REPORTS = $(WORK)/reports/ihp-sg13g2/portlandite/$(VARIANT)
STAMPS = $(WORK)/stamps/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) FLOW_VARIANT=$(VARIANT) $(if $(LANES),LANES=$(LANES)) $(ORFS_ARGS)
STAGE = $(PYTHON) flow/stage_hash.py --work $(WORK) --orfs "$(ORFS)"

.PHONY: help
help:
	@echo "tests:  ci model-tests cases check-cases bench check-floorplan check-floorplan-fault"
	@echo "flow:   restricted-views synth floorplan place cts route final eco eco2 views ci-flow power-sources"
	@echo "checks: check-banned check-clock-insertion check-scan check-xprop check-utilization check-rtl-lockstep"
	@echo "        check-mutant-proofs check-views-banned check-views-lef check-views-liberty"
	@echo "        report-clock-phase (CLOCK_PHASE_SPEF=extraction folder, CLOCK_PHASE_CELL_DIR=cell views)"
	@echo "        (each with -fault)"
	@echo "all:    signoff (every stage, the views, the sign-off command and the own checks)"
	@echo "        (WORK=build folder, VARIANT=flow variant, LANES=lane count for a trial,"
	@echo "        ORFS_ARGS=further flow settings)"

# ---------------------------------------------------------------------------------------------------------
# RTL, testbench and documents

include tests/cases.mk

# the README's test command: everything CI runs, counted step by step
.PHONY: ci
ci:
	tests/run_ci.sh

.PHONY: model-tests
model-tests:
	python3 -m pytest -q model

# testbench on the RTL through sign-off
# equivalence proofs of the mutants that survive the bench, and their fault case
.PHONY: check-mutant-proofs check-mutant-proofs-fault
check-mutant-proofs:
	$(MAKE) --no-print-directory -C tests/mutants prove WORK=$(abspath $(WORK))/mutant_proofs

check-mutant-proofs-fault:
	$(MAKE) --no-print-directory -C tests/mutants prove-fault WORK=$(abspath $(WORK))/mutant_proofs

.PHONY: bench
bench:
	signoff run signoff/portlandite.toml --only lock,design,bench -j 8 --out build/signoff/bench

# floorplan and scan targets on the globally placed database, and the check's own fault
.PHONY: check-floorplan
check-floorplan:
	WORK_HOME=$(abspath $(WORK)) openroad -python -no_splash -exit flow/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --ci

.PHONY: check-floorplan-fault
check-floorplan-fault:
	@cp $(RESULTS)/3_3_place_gp.odb $(WORK)/floorplan_fault.odb
	openroad -python -no_splash -exit tests/faults/floorplan_fault.py --odb $(WORK)/floorplan_fault.odb --kind macro
	@if WORK_HOME=$(abspath $(WORK)) openroad -python -no_splash -exit flow/check_floorplan.py --odb $(WORK)/floorplan_fault.odb --ci \
		> $(WORK)/floorplan_fault.log 2>&1; \
	then echo "check-floorplan-fault: the check passed a macro turned R90"; exit 1; fi
	@grep -qi "R90" $(WORK)/floorplan_fault.log
	@echo "check-floorplan-fault: the check failed as it must"

# ---------------------------------------------------------------------------------------------------------
# flow

# restricted views
KIT_LIBERTY = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

.PHONY: restricted-views
restricted-views:
	@$(PYTHON) flow/stage_hash.py --stage restricted-views --stamp $(WORK)/stamps/restricted-views \
		--files flow/restrict_library.py $(KIT_LIBERTY) \
		--output $(WORK)/restricted/dont_use.txt $(WORK)/restricted/clock_cells.txt \
			$(addprefix $(WORK)/restricted/,$(notdir $(KIT_LIBERTY))) \
		--run "$(PYTHON) flow/restrict_library.py --out $(WORK)/restricted"

# synthesis
.PHONY: synth
synth: restricted-views
	@$(STAGE) --stage synth --stamp $(STAMPS)/synth --after $(WORK)/stamps/restricted-views \
		--output $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb \
		--run "rm -f $(RESULTS)/clock_period.txt && $(ORFS) do-yosys-canonicalize do-yosys do-1_synth"
	@$(PYTHON) flow/scripts/count_cells.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/cell_count.txt

# floorplan, macros, pins, scan flops and power grid
.PHONY: floorplan
floorplan: synth
	@$(STAGE) --stage floorplan --stamp $(STAMPS)/floorplan --after $(STAMPS)/synth \
		--output $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.v \
		--run "$(ORFS) do-floorplan && $(call write-netlist,2_floorplan)"

# global and detailed placement, with the scan chains stitched
.PHONY: place
place: floorplan
	@$(STAGE) --stage place --stamp $(STAMPS)/place --after $(STAMPS)/floorplan \
		--output $(RESULTS)/3_place.odb $(RESULTS)/3_place.v \
		--run "$(ORFS) do-place && $(call write-netlist,3_place)"

# clock tree and timing repair
.PHONY: cts
cts: place
	@$(STAGE) --stage cts --stamp $(STAMPS)/cts --after $(STAMPS)/place \
		--files flow/scripts/cts_post.tcl flow/scripts/macro_clock_tap.tcl flow/scripts/clock_repair.tcl \
			flow/scripts/clock_trunk.tcl flow/scripts/axil_balance.tcl flow/scripts/clock_tap_balance.tcl \
		--output $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.v \
		--run "$(ORFS) do-cts && $(call write-netlist,4_cts)"

# global and detailed routing, fill cells
.PHONY: route
route: cts
	@$(STAGE) --stage route --stamp $(STAMPS)/route --after $(STAMPS)/cts \
		--output $(RESULTS)/5_route.odb $(RESULTS)/5_route.v \
		--run "$(ORFS) do-route && $(call write-netlist,5_route)"

# metal fill, final reports and GDS
# The routed database is kept beside the results, since the timing ECO rewrites them.
.PHONY: final
final: route
	@$(STAGE) --stage final --stamp $(STAMPS)/final --after $(STAMPS)/route \
		--output $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
			$(RESULTS)/routed/6_final.odb $(RESULTS)/routed/6_1_fill.odb \
		--run "$(ORFS) do-finish do-gds && mkdir -p $(RESULTS)/routed \
			&& cp $(RESULTS)/6_final.odb $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/routed/"

# timing ECO on the routed database
# Sign-off extracts the routed database first, and the ECO repairs against those parasitics. Its result
# replaces the final database, netlist and GDS, from which every later step and sign-off read.
ECO_SPEF_DIR = $(abspath build/signoff/eco_parasitics/parasitics)

.PHONY: eco
eco: final
	@$(STAGE) --stage eco --stamp $(STAMPS)/eco --after $(STAMPS)/final --files flow/scripts/eco.tcl flow/scripts/eco_chains.tcl \
		--output $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
		--run "cp $(RESULTS)/routed/6_final.odb $(RESULTS)/6_final.odb && rm -rf build/signoff/eco_parasitics \
			&& { signoff run signoff/portlandite.toml --only parasitics --out build/signoff/eco_parasitics \
				> $(LOGS)/6_0_eco_parasitics.log 2>&1 || true; } \
			&& test -f $(ECO_SPEF_DIR)/slow_1p08V_125C.spef && test -f $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef \
			&& cp $(RESULTS)/routed/6_1_fill.odb $(RESULTS)/eco_in.odb \
			&& cp $(RESULTS)/routed/6_1_fill.sdc $(RESULTS)/eco_in.sdc \
			&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
				ECO_SPEF_DIR=$(ECO_SPEF_DIR) \
			&& $(ORFS) do-6_final.sdc do-6_report do-gds"

# second timing ECO, on sign-off's extraction of the first ECO's routed result
# The first ECO estimates the nets that it changes from placement, so sign-off extracts its result once
# more and flow/scripts/eco2.tcl repairs what that extraction still puts over a limit or short of slack.
# Its input, the first ECO's filled database, is kept beside the key of the eco stage that wrote it, so
# that a rerun of this stage alone starts from the same database and not from its own result.
ECO2_SPEF_DIR = $(abspath build/signoff/eco2_parasitics/parasitics)
ECO2_INPUT = $(RESULTS)/eco2

.PHONY: eco2
eco2: eco
	@$(STAGE) --stage eco2 --stamp $(STAMPS)/eco2 --after $(STAMPS)/eco --files flow/scripts/eco2.tcl \
		--output $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
		--run "mkdir -p $(ECO2_INPUT) \
			&& if ! cmp -s $(STAMPS)/eco $(ECO2_INPUT)/eco.key; then \
				cp $(RESULTS)/6_1_fill.odb $(ECO2_INPUT)/6_1_fill.odb && cp $(RESULTS)/6_1_fill.sdc $(ECO2_INPUT)/6_1_fill.sdc \
				&& cp $(STAMPS)/eco $(ECO2_INPUT)/eco.key; fi \
			&& cp $(ECO2_INPUT)/6_1_fill.odb $(RESULTS)/6_final.odb && rm -rf build/signoff/eco2_parasitics \
			&& { signoff run signoff/portlandite.toml --only parasitics --out build/signoff/eco2_parasitics \
				> $(LOGS)/6_0_eco2_parasitics.log 2>&1 || true; } \
			&& test -f $(ECO2_SPEF_DIR)/slow_1p08V_125C.spef && test -f $(ECO2_SPEF_DIR)/fast_1p32V_m40C.spef \
			&& cp $(ECO2_INPUT)/6_1_fill.odb $(RESULTS)/eco2_in.odb \
			&& cp $(ECO2_INPUT)/6_1_fill.sdc $(RESULTS)/eco2_in.sdc \
			&& $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
				ECO_SPEF_DIR=$(ECO2_SPEF_DIR) \
			&& $(ORFS) do-6_final.sdc do-6_report do-gds"

# IR-drop feed points for sign-off, from the stripes of the built grid
.PHONY: power-sources
power-sources: floorplan
	openroad -python -no_splash -exit flow/power_sources.py $(RESULTS)/2_floorplan.odb \
		--out signoff/portlandite_power.toml

# A netlist is written at every stage so that the banned-cell check sees each one.
define write-netlist
printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(RESULTS))/$(1).odb $(abspath $(RESULTS))/$(1).v \
	> $(WORK)/write_$(1).tcl && openroad -no_init -no_splash -exit $(WORK)/write_$(1).tcl > $(LOGS)/$(1)_netlist.log
endef

# CI: through global placement, then the checks of constraints, macros and supplies
.PHONY: ci-flow
ci-flow: floorplan
	@$(STAGE) --stage global-place --stamp $(STAMPS)/global-place --after $(STAMPS)/floorplan \
		--output $(RESULTS)/3_3_place_gp.odb \
		--run "$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"
	@for sdc in portlandite_flow portlandite_func portlandite_shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_flow_check.tcl RUN_LOG_NAME_STEM=ci_$$sdc \
			CI_CHECK_DB=3_3_place_gp.odb CI_CHECK_SDC=$(CURDIR)/flow/constraints/$$sdc.sdc \
			CI_CHECK_LOGS="$(wildcard $(abspath $(LOGS))/2_*.log $(abspath $(LOGS))/3_*.log)" || exit 1; \
	done

# ---------------------------------------------------------------------------------------------------------
# banned cells

NETLISTS = $(wildcard $(addprefix $(RESULTS)/,1_2_yosys.v 2_floorplan.v 3_place.v 4_cts.v 5_route.v 6_final.v \
	6_final.gds))

.PHONY: check-banned
check-banned:
	@test -n "$(NETLISTS)" || { echo "check-banned: no netlist in $(RESULTS)"; exit 1; }
	$(PYTHON) flow/check_banned_cells.py $(NETLISTS)

# The fault netlist holds a clock tree leaf built from sg13g2_buf_1 and a nand4, so the check must fail.
.PHONY: check-banned-fault
check-banned-fault:
	@mkdir -p $(WORK)
	@if $(PYTHON) flow/check_banned_cells.py tests/faults/banned_cells.v > $(WORK)/check_banned_fault.log 2>&1; \
	then echo "check-banned-fault: the check passed a netlist with banned cells"; exit 1; fi
	@grep -q "sg13g2_buf_1 on clock net" $(WORK)/check_banned_fault.log
	@grep -q "sg13g2_nand4_1 banned" $(WORK)/check_banned_fault.log
	@echo "check-banned-fault: the check failed as it must"

# ---------------------------------------------------------------------------------------------------------
# hand-off views from the final database (flow/views.mk)

include flow/views.mk

.PHONY: views
views: eco2
	@$(MAKE) --no-print-directory views-only

# ---------------------------------------------------------------------------------------------------------
# own checks of targets that sign-off does not measure

SLOW_LIBS = $(WORK)/restricted/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x*_c2_bm_bist_slow_1p08V_125C.lib)

# insertion delay and skew after the tree, against 2.7 ns
.PHONY: check-clock-insertion
# On the final database the wires are the flow's extraction, elsewhere they are estimated from placement.
check-clock-insertion:
	ODB=$(RESULTS)/$(or $(CLOCK_STAGE),4_cts).odb LIBS="$(SLOW_LIBS)" SDC=flow/constraints/portlandite_func.sdc \
		SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(RESULTS)/6_final.spef) \
		openroad -no_splash -exit flow/checks/clock_insertion.tcl

# The database before the tree has ideal clocks, so the check must fail there.
.PHONY: check-clock-insertion-fault
check-clock-insertion-fault:
	@if $(MAKE) --no-print-directory check-clock-insertion CLOCK_STAGE=3_place > $(WORK)/clock_fault.log 2>&1; \
	then echo "check-clock-insertion-fault: the check passed a database without a clock tree"; exit 1; fi
	@grep -q "clock insertion: FAIL" $(WORK)/clock_fault.log
	@echo "check-clock-insertion-fault: the check failed as it must"

-include flow/checks/checks.mk

# ---------------------------------------------------------------------------------------------------------
# full sign-off from a clean checkout: every stage to GDS, the project's own checks, the sign-off command,
# and the hand-off views from sign-off's extraction

.PHONY: signoff
signoff: eco2
	@status=0; mkdir -p $(WORK); summary=$(WORK)/signoff_summary.txt; : > $$summary; \
	for step in check-banned check-clock-insertion check-scan check-utilization check-xprop check-rtl-lockstep; do \
		if $(MAKE) --no-print-directory $$step CLOCK_STAGE=6_final; then echo "$$step: pass" >> $$summary; \
		else echo "$$step: FAIL" >> $$summary; status=1; fi; \
	done; \
	signoff run signoff/portlandite.toml -j 8 --out build/signoff/portlandite $(if $(RECORD),--record) 2>&1 | tee $(WORK)/signoff.log; \
	tail -1 $(WORK)/signoff.log | grep -q "^SIGNOFF PASS" || status=1; \
	echo "signoff: $$(tail -1 $(WORK)/signoff.log)" >> $$summary; \
	for step in views-only check-views-banned check-views-lef check-views-liberty; do \
		if $(MAKE) --no-print-directory $$step; then echo "$$step: pass" >> $$summary; \
		else echo "$$step: FAIL" >> $$summary; status=1; fi; \
	done; \
	cat $$summary; \
	exit $$status

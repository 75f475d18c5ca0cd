# Scan shift, unknowns after reset, utilization and RTL lockstep, with their fault cases

CHECKS_DIR ?= $(WORK)/checks
FLOORPLAN_MK ?= flow/floorplan.mk
SCAN_NETLIST ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.v 5_route.v 4_cts.v 3_place.v)))
SCAN_CHAINS ?= $(RESULTS)/scan_chains.json
LOCKSTEP_NETLIST ?= $(RESULTS)/6_final.v
LOCKSTEP_FAULT_PORT ?= s_axil_rdata[0]
UTILIZATION_ODB ?= $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))

.PHONY: check-scan check-scan-fault check-xprop check-xprop-fault check-utilization check-utilization-fault \
	check-rtl-lockstep check-rtl-lockstep-fault

# scan shift through all eight chains
check-scan:
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan: no placed or routed netlist in $(RESULTS) FAIL"; exit 1; }
	@$(PYTHON) flow/checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
		--build $(CHECKS_DIR)/scan

# Chain 3 is cut in the middle in one netlist, and two of its flops trade places in the other.
check-scan-fault:
	@test -n "$(SCAN_NETLIST)" || { echo "check-scan-fault: no placed or routed netlist in $(RESULTS) FAIL"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@for kind in cut swap; do \
		$(PYTHON) tests/faults/scan_fault.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --kind $$kind \
			--out $(CHECKS_DIR)/scan_fault_$$kind.v || exit 1; \
		if $(PYTHON) flow/checks/scan_shift.py --netlist $(CHECKS_DIR)/scan_fault_$$kind.v \
			--chains $(SCAN_CHAINS) --build $(CHECKS_DIR)/scan_fault_$$kind > $(CHECKS_DIR)/scan_fault_$$kind.log 2>&1; \
		then echo "check-scan-fault: the check passed a netlist with chain 3 $$kind FAIL"; exit 1; fi; \
		grep -q "^chain 3 .* wrong$$" $(CHECKS_DIR)/scan_fault_$$kind.log || \
			{ echo "check-scan-fault: the check failed without blaming chain 3 ($$kind) FAIL"; exit 1; }; \
		if grep "^chain [0-24-7] .* wrong$$" $(CHECKS_DIR)/scan_fault_$$kind.log; \
		then echo "check-scan-fault: the check blamed a sound chain ($$kind) FAIL"; exit 1; fi; \
	done
	@grep "^chain 3 " $(CHECKS_DIR)/scan_fault_cut.log $(CHECKS_DIR)/scan_fault_swap.log
	@echo "check-scan-fault: the check failed on a cut chain and on two swapped flops PASS"

# control outputs known after reset
check-xprop:
	@$(PYTHON) flow/checks/xprop.py --root . --build $(CHECKS_DIR)/xprop

check-xprop-fault:
	@rm -rf $(CHECKS_DIR)/xprop_fault
	@mkdir -p $(CHECKS_DIR)/xprop_fault/tree
	@cp -r rtl design.json $(CHECKS_DIR)/xprop_fault/tree/
	@patch -s -p1 -d $(CHECKS_DIR)/xprop_fault/tree < tests/faults/xprop_no_reset.patch
	@if $(PYTHON) flow/checks/xprop.py --root $(CHECKS_DIR)/xprop_fault/tree --build $(CHECKS_DIR)/xprop_fault \
		> $(CHECKS_DIR)/xprop_fault.log 2>&1; \
	then echo "check-xprop-fault: the check passed a write response without reset FAIL"; exit 1; fi
	@grep "s_axil_bvalid is x" $(CHECKS_DIR)/xprop_fault.log || \
		{ echo "check-xprop-fault: the check failed for another reason, see $(CHECKS_DIR)/xprop_fault.log FAIL"; exit 1; }
	@echo "check-xprop-fault: the check failed on a register without reset PASS"

# standard cells and macros over the core
check-utilization:
	@test -n "$(UTILIZATION_ODB)" || { echo "check-utilization: no placed or routed database in $(RESULTS) FAIL"; exit 1; }
	@timeout 600 openroad -python -no_splash -exit flow/checks/utilization.py --odb $(UTILIZATION_ODB) \
		--floorplan $(FLOORPLAN_MK) 2>&1 | grep -v -e "^\[WARNING ORD-0039\]" -e "swig/python detected a memory leak"

check-utilization-fault:
	@test -n "$(UTILIZATION_ODB)" || { echo "check-utilization-fault: no placed or routed database in $(RESULTS) FAIL"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if timeout 600 openroad -python -no_splash -exit flow/checks/utilization.py --odb $(UTILIZATION_ODB) \
		--floorplan tests/faults/utilization_target.mk > $(CHECKS_DIR)/utilization_fault.log 2>&1; \
	then echo "check-utilization-fault: the check passed a target of 0.40 FAIL"; exit 1; fi
	@grep -q "against the target 0.40 .* FAIL$$" $(CHECKS_DIR)/utilization_fault.log || \
		{ echo "check-utilization-fault: the check failed for another reason FAIL"; exit 1; }
	@echo "check-utilization-fault: the check failed on a wrong target PASS"

# RTL and netlist side by side under the testbench
check-rtl-lockstep:
	@test -f "$(LOCKSTEP_NETLIST)" || { echo "check-rtl-lockstep: no netlist $(LOCKSTEP_NETLIST) FAIL"; exit 1; }
	@$(PYTHON) flow/checks/rtl_lockstep.py --netlist $(LOCKSTEP_NETLIST) --build $(CHECKS_DIR)/lockstep

# One gate in the cone of s_axil_rdata[0] gets another function, and a single run must show it.
check-rtl-lockstep-fault:
	@test -f "$(LOCKSTEP_NETLIST)" || { echo "check-rtl-lockstep-fault: no netlist $(LOCKSTEP_NETLIST) FAIL"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) tests/faults/lockstep_fault.py --netlist $(LOCKSTEP_NETLIST) --port "$(LOCKSTEP_FAULT_PORT)" \
		--out $(CHECKS_DIR)/lockstep_fault.v
	@if $(PYTHON) flow/checks/rtl_lockstep.py --netlist $(CHECKS_DIR)/lockstep_fault.v --tests protocol \
		--build $(CHECKS_DIR)/lockstep_fault > $(CHECKS_DIR)/lockstep_fault.log 2>&1; \
	then echo "check-rtl-lockstep-fault: the check passed a netlist with a changed gate FAIL"; exit 1; fi
	@grep -q "^run protocol: .* RTL and netlist differ$$" $(CHECKS_DIR)/lockstep_fault.log || \
		{ echo "check-rtl-lockstep-fault: the check failed for another reason, see $(CHECKS_DIR)/lockstep_fault.log FAIL"; exit 1; }
	@grep "^  MISMATCH" $(CHECKS_DIR)/lockstep_fault.log
	@echo "check-rtl-lockstep-fault: the check failed on a changed gate PASS"

# phase window of axil_clk against clk at the pins, at the slow and fast corners
# Each corner is timed in a session of its own on sign-off's extraction of the final database.
CLOCK_PHASE_SPEF ?= build/signoff/portlandite/parasitics
CLOCK_PHASE_SDC ?= flow/constraints/portlandite_func.sdc
# standard-cell views: the flow's restricted views of the kit's cells by default; sign-off reads the
# flow platform's copy of the cells, $(FLOW_HOME)/platforms/ihp-sg13g2/lib, an earlier revision
CLOCK_PHASE_CELL_DIR ?= $(WORK)/restricted
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PHASE_PVT_slow = slow_1p08V_125C
PHASE_PVT_fast = fast_1p32V_m40C
PHASE_SRAM_PVT_slow = slow_1p08V_125C
PHASE_SRAM_PVT_fast = fast_1p32V_m55C

.PHONY: report-clock-phase report-clock-phase-fault
report-clock-phase:
	@mkdir -p $(CHECKS_DIR)
	@for corner in slow fast; do \
		case $$corner in slow) pvt=$(PHASE_PVT_slow); sram=$(PHASE_SRAM_PVT_slow);; \
			fast) pvt=$(PHASE_PVT_fast); sram=$(PHASE_SRAM_PVT_fast);; esac; \
		test -f $(CLOCK_PHASE_SPEF)/$$pvt.spef || { echo "report-clock-phase: no $(CLOCK_PHASE_SPEF)/$$pvt.spef FAIL"; exit 1; }; \
		ODB=$(RESULTS)/6_final.odb SDC=$(CLOCK_PHASE_SDC) SPEF=$(CLOCK_PHASE_SPEF)/$$pvt.spef CORNER=$$corner \
			LIBS="$(CLOCK_PHASE_CELL_DIR)/sg13g2_stdcell_$$pvt.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$$sram.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_$$sram.lib" \
			timeout 1800 openroad -no_splash -exit flow/checks/clock_phase.tcl > $(CHECKS_DIR)/clock_phase_$$corner.log 2>&1 \
			|| { tail -5 $(CHECKS_DIR)/clock_phase_$$corner.log; echo "report-clock-phase: $$corner FAIL"; exit 1; }; \
		grep -e "^setup \|^hold \|^clock phase" $(CHECKS_DIR)/clock_phase_$$corner.log; \
	done

# With the two clocks declared asynchronous there is no path between them, so the report must fail.
report-clock-phase-fault:
	@mkdir -p $(CHECKS_DIR)
	@cp $(CLOCK_PHASE_SDC) $(CHECKS_DIR)/clock_phase_fault.sdc
	@echo "set_clock_groups -asynchronous -group clk -group axil_clk" >> $(CHECKS_DIR)/clock_phase_fault.sdc
	@if $(MAKE) --no-print-directory report-clock-phase CLOCK_PHASE_SDC=$(CHECKS_DIR)/clock_phase_fault.sdc \
		CHECKS_DIR=$(CHECKS_DIR)/clock_phase_fault > $(CHECKS_DIR)/clock_phase_fault.log 2>&1; \
	then echo "report-clock-phase-fault: the report passed with no path between the clocks FAIL"; exit 1; fi
	@grep -q "FAIL no setup path from clk to axil_clk" $(CHECKS_DIR)/clock_phase_fault/clock_phase_slow.log || \
		{ echo "report-clock-phase-fault: the report failed for another reason FAIL"; exit 1; }
	@echo "report-clock-phase-fault: the report failed as it must PASS"

# ==============================================================================
# backend.mk : clock tree to GDS, and the checks that signoff leaves out
# ==============================================================================
# Included by the Makefile after its stage macro and placement targets.

TEST_DIR   ?= build/tests
PYTHON_EXE ?= python3
SHIFT_SDC  := constraints/tms_shift.sdc
BACKEND    := $(SETUP) flow/corners.tcl

.PHONY: stitch cts route finish eco touchup backend \
        scan-shift scan-shift-bad reset-x reset-x-bad \
        check-slvt check-slvt-bad check-clock-slew check-clock-slew-bad clock-tree-report electrical-report \
        check-extras check-extras-bad

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
stitch: place
	$(call stage,stitch,flow/stitch.tcl $(BACKEND) $(FUNC_SDC) $(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/3_scan.odb,$(OPENROAD) flow/stitch.tcl)

cts: stitch
	$(call stage,cts,flow/cts.tcl $(BACKEND) $(FUNC_SDC) $(FLOW_DIR)/3_scan.odb,$(FLOW_DIR)/4_cts.odb,$(OPENROAD) flow/cts.tcl)
	@sed -n '/^hold buffers/,$$p' $(FLOW_DIR)/4_cts.rpt | grep -v '^ *$$' | head -20

route: cts
	$(call stage,route,flow/route.tcl $(BACKEND) $(FUNC_SDC) $(FLOW_DIR)/4_cts.odb,$(FLOW_DIR)/5_route.odb,$(OPENROAD) flow/route.tcl)
	@grep '^route:\|^detailed-route' $(FLOW_DIR)/5_route.rpt

# The ECO repairs the routed block on its extracted parasitics, and finish
# writes the final views from its database.
eco: route
	$(call stage,eco,flow/eco.tcl $(BACKEND) $(FUNC_SDC) $(FLOW_DIR)/5_route.odb,$(FLOW_DIR)/5_eco.odb,$(OPENROAD) flow/eco.tcl)
	@grep '^eco:' $(FLOW_DIR)/5_eco.rpt

# The touch-up repairs the ECO's routed block on the ECO's extracted
# parasitics and routes every net again along the global routes it keeps.
touchup: eco
	$(call stage,touchup,flow/touchup.tcl flow/eco.tcl $(BACKEND) $(FUNC_SDC) $(FLOW_DIR)/5_eco.odb $(FLOW_DIR)/5_eco.spef,$(FLOW_DIR)/5_touchup.odb,$(OPENROAD) flow/touchup.tcl)
	@grep '^touchup:' $(FLOW_DIR)/5_touchup.rpt

finish: touchup
	$(call stage,finish,flow/finish.tcl flow/stream_gds.py flow/layout_picture.py flow/layout_image.py $(SETUP) $(FLOW_DIR)/5_touchup.odb,$(FLOW_DIR)/6_final.odb,$(OPENROAD) flow/finish.tcl)

backend: finish

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------
SIM_CELL_LIBS = $(foreach vt,RVT LVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                  $(KIT_DIR)/asap7/lib/NLDM/asap7sc7p5t_$(group)))
GATE_MODELS = $(TEST_DIR)/cells.v tests/sim/asap7_icg.v \
             tb/models/fakeram7_2048x39.v tb/models/fakeram7_256x32.v
IVERILOG   = iverilog -g2012 -Wno-timescale -I$(TEST_DIR)

# Cell models from Liberty; the clock gates' state tables come from tests/sim
$(TEST_DIR)/cells.v: $(KIT_STAMP)
	@mkdir -p $(TEST_DIR)
	@for lib in $(SIM_CELL_LIBS); do \
	    case $$lib in *.gz) gzip -dc $$lib > $(TEST_DIR)/$$(basename $$lib .gz);; *) cp $$lib $(TEST_DIR)/;; esac; \
	done
	$(YOSYS) -p "$(foreach lib,$(SIM_CELL_LIBS),read_liberty -ignore_miss_func $(TEST_DIR)/$(notdir $(lib:.gz=));) write_verilog -noattr $@"
	@rm -f $(TEST_DIR)/asap7sc7p5t_*.lib

$(TEST_DIR)/ports.svh: $(FLOW_DIR)/6_final.v tests/sim/netlist_tools.py
	@mkdir -p $(TEST_DIR)
	$(PYTHON_EXE) tests/sim/netlist_tools.py ports $< $@

$(TEST_DIR)/chains.svh: $(FLOW_DIR)/6_final.v $(FLOW_DIR)/3_scan_chains.rpt tests/sim/netlist_tools.py
	@mkdir -p $(TEST_DIR)
	$(PYTHON_EXE) tests/sim/netlist_tools.py chains $(FLOW_DIR)/3_scan_chains.rpt $< $@

SCAN_INPUTS = tests/scan_shift/scan_shift_tb.sv $(GATE_MODELS) $(TEST_DIR)/ports.svh $(TEST_DIR)/chains.svh
RESET_INPUTS = tests/reset_x/reset_x_tb.sv $(GATE_MODELS) $(TEST_DIR)/ports.svh

# $(call netlist_run,NAME,BENCH TOP,BENCH FILE,NETLIST,PASS WORD)
define netlist_run
	$(IVERILOG) -s $(2) -o $(TEST_DIR)/$(1).vvp $(3) $(4) $(GATE_MODELS) > $(TEST_DIR)/$(1).log 2>&1 \
	    || { tail -20 $(TEST_DIR)/$(1).log; exit 1; }
	vvp -n $(TEST_DIR)/$(1).vvp >> $(TEST_DIR)/$(1).log 2>&1 || true
endef

scan-shift: $(SCAN_INPUTS) $(FLOW_DIR)/6_final.v
	$(call netlist_run,scan_shift,scan_shift_tb,tests/scan_shift/scan_shift_tb.sv,$(FLOW_DIR)/6_final.v)
	@grep -v '^warning' $(TEST_DIR)/scan_shift.log | tail -12
	@grep -q '^SCAN PASS' $(TEST_DIR)/scan_shift.log

# One chain cut at its input in a copy of the netlist must fail
scan-shift-bad: $(SCAN_INPUTS) $(FLOW_DIR)/6_final.v
	$(PYTHON_EXE) tests/sim/netlist_tools.py break-chain $(FLOW_DIR)/6_final.v $(TEST_DIR)/broken_chain.v 5
	$(call netlist_run,scan_shift_bad,scan_shift_tb,tests/scan_shift/scan_shift_tb.sv,$(TEST_DIR)/broken_chain.v)
	@grep -v '^warning' $(TEST_DIR)/scan_shift_bad.log | tail -6
	@grep -q '^SCAN FAIL' $(TEST_DIR)/scan_shift_bad.log && grep -q 'chain 5 ' $(TEST_DIR)/scan_shift_bad.log \
	    || { echo "scan-shift-bad: the cut chain was not found"; exit 1; }

reset-x: $(RESET_INPUTS) $(FLOW_DIR)/6_final.v
	$(call netlist_run,reset_x,reset_x_tb,tests/reset_x/reset_x_tb.sv,$(FLOW_DIR)/6_final.v)
	@grep -v '^warning' $(TEST_DIR)/reset_x.log | tail -12
	@grep -q '^RESET_X PASS' $(TEST_DIR)/reset_x.log

# The ready register of the luma input without its reset must fail
reset-x-bad: $(RESET_INPUTS) $(FLOW_DIR)/6_final.v
	$(PYTHON_EXE) tests/sim/netlist_tools.py drop-reset $(FLOW_DIR)/6_final.v $(TEST_DIR)/no_reset.v s_axis_luma_tready
	$(call netlist_run,reset_x_bad,reset_x_tb,tests/reset_x/reset_x_tb.sv,$(TEST_DIR)/no_reset.v)
	@grep -v '^warning' $(TEST_DIR)/reset_x_bad.log | tail -6
	@grep -q '^RESET_X FAIL' $(TEST_DIR)/reset_x_bad.log \
	    || { echo "reset-x-bad: the missing reset was not found"; exit 1; }

# ------------------------------------------------------------------------------
# SLVT and clock slew on the final layout
# ------------------------------------------------------------------------------
check-slvt: $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds
	$(PYTHON_EXE) tests/check_slvt.py $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.gds

check-slvt-bad:
	@mkdir -p $(TEST_DIR)
	$(PYTHON_EXE) tests/check_slvt.py layout-case tests/cases/slvt/layout_cells.txt $(TEST_DIR)/slvt_case.gds
	@if $(PYTHON_EXE) tests/check_slvt.py tests/cases/slvt/netlist.v $(FLOW_DIR)/6_final.gds; then \
	    echo "check-slvt-bad: an SLVT netlist passed"; exit 1; fi
	@if $(PYTHON_EXE) tests/check_slvt.py $(FLOW_DIR)/6_final.v $(TEST_DIR)/slvt_case.gds; then \
	    echo "check-slvt-bad: an SLVT layout passed"; exit 1; fi
	@echo "check-slvt-bad: both SLVT cases failed"

# Parasitics of the final layout, extracted once for the checks and reports below
$(TEST_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb tests/extract_final.tcl
	@mkdir -p $(TEST_DIR)
	SPEF=$@ $(OPENROAD) tests/extract_final.tcl > $(TEST_DIR)/extract_final.log 2>&1 \
	    || { rm -f $@; tail -20 $(TEST_DIR)/extract_final.log; exit 1; }

check-clock-slew: $(TEST_DIR)/6_final.spef
	MODE=func MODE_SDC=$(FUNC_SDC) SPEF=$(TEST_DIR)/6_final.spef $(OPENROAD) tests/check_clock_slew.tcl > $(TEST_DIR)/clock_slew_func.log 2>&1 \
	    || { grep 'clock_slew\|CLOCK SLEW\|Error' $(TEST_DIR)/clock_slew_func.log; exit 1; }
	MODE=shift MODE_SDC=$(SHIFT_SDC) SPEF=$(TEST_DIR)/6_final.spef $(OPENROAD) tests/check_clock_slew.tcl > $(TEST_DIR)/clock_slew_shift.log 2>&1 \
	    || { grep 'clock_slew\|CLOCK SLEW\|Error' $(TEST_DIR)/clock_slew_shift.log; exit 1; }
	@grep -h 'clock_slew\|CLOCK SLEW' $(TEST_DIR)/clock_slew_func.log $(TEST_DIR)/clock_slew_shift.log

# A weak clock leaf buffer must fail
check-clock-slew-bad: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(TEST_DIR)
	@if MODE=func MODE_SDC=$(FUNC_SDC) SPEF=$(TEST_DIR)/6_final.spef CASE=tests/cases/clock_slew/weak_leaf.tcl \
	    $(OPENROAD) tests/check_clock_slew.tcl > $(TEST_DIR)/clock_slew_bad.log 2>&1; then \
	    grep 'clock_slew\|CLOCK SLEW' $(TEST_DIR)/clock_slew_bad.log; echo "check-clock-slew-bad: the weak leaf passed"; exit 1; fi
	@grep 'weak_leaf\|CLOCK SLEW' $(TEST_DIR)/clock_slew_bad.log
	@grep -q '^CLOCK SLEW FAIL' $(TEST_DIR)/clock_slew_bad.log || { tail -20 $(TEST_DIR)/clock_slew_bad.log; exit 1; }

# Skew and insertion delay by clock gate at SS and FF, on the final parasitics
clock-tree-report: $(TEST_DIR)/6_final.spef
	SPEF=$(TEST_DIR)/6_final.spef REPORT=$(TEST_DIR)/clock_tree.rpt $(OPENROAD) tests/clock_tree_report.tcl > $(TEST_DIR)/clock_tree.log 2>&1 \
	    || { tail -20 $(TEST_DIR)/clock_tree.log; exit 1; }
	@grep -A1 '^all registers\|^gate' $(TEST_DIR)/clock_tree.rpt | grep -v '^--'

# The ten worst pins against the slew, capacitance and fanout limits
electrical-report: $(TEST_DIR)/6_final.spef
	SPEF=$(TEST_DIR)/6_final.spef REPORT=$(TEST_DIR)/electrical.rpt $(OPENROAD) tests/electrical_report.tcl > $(TEST_DIR)/electrical.log 2>&1 \
	    || { tail -20 $(TEST_DIR)/electrical.log; exit 1; }
	@head -6 $(TEST_DIR)/electrical.rpt

# Each check runs whatever the others gave; the last line counts them
EXTRA_CHECKS := scan-shift reset-x check-slvt check-clock-slew clock-tree-report electrical-report
check-extras:
	@passed=0; failed=0; \
	for step in $(EXTRA_CHECKS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS  $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "check-extras: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
check-extras-bad: scan-shift-bad reset-x-bad check-slvt-bad check-clock-slew-bad

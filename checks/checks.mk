# The project's own checks, for the Makefile. Uses SLICE, TOP and THREADS from
# it and from tools/tools.mk. Each check prints PASS or FAIL lines and fails
# when it can't run.

CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_TIMEOUT ?= 3600
export CHECK_TIMEOUT
RUN_CHECK := sh checks/run.sh
FOUR_STATE := sh tools/fourstate_sim.sh

CHECK_NAMES := flat-timing port-budgets clock-tree scan-shift reset-x reset-x-netlist utilization vt-mix hold-buffers ir-split
BAD_NAMES := $(filter-out reset-x-netlist,$(CHECK_NAMES)) scan-ports

.PHONY: checks checks-bad $(foreach name,$(CHECK_NAMES),check-$(name)) $(foreach name,$(BAD_NAMES),check-$(name)-bad)

# Clock targets read the arrivals that the flat timing writes, so they run after it
checks:
	$(MAKE) -k $(foreach name,$(CHECK_NAMES),check-$(name))

checks-bad:
	$(MAKE) -k $(foreach name,$(BAD_NAMES),check-$(name)-bad)

# Flat timing, each mode and corner in a session of its own
FLAT_TOP ?= $(TOP)/$(CHECK_STAGE)
FLAT_SLICE ?= $(SLICE)/$(CHECK_STAGE)
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

check-flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%_*}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$${run#*_} FLAT_SDC=constraints/srt_$$mode.sdc \
	  FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) FLAT_OUT=$(CHECKS)/flat/$$run \
	    $(RUN_CHECK) "flat timing $$run" $(CHECKS)/flat/$$run.log \
	    sta -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl || failed=1; \
	done; \
	exit $$failed

check-flat-timing-bad:
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_SDC=tests/cases/flat_timing_bad.sdc \
	  FLAT_TOP=$(FLAT_TOP) FLAT_SLICE=$(FLAT_SLICE) FLAT_OUT=$(CHECKS)/bad/flat \
	    $(RUN_CHECK) "flat timing" $(CHECKS)/bad/flat.log \
	    sta -no_splash -threads $(THREADS) -exit checks/flat_timing.tcl > /dev/null; then \
	  echo "the flat timing check passed constraints that no path meets"; exit 1; fi
	@grep -q "^FAIL flat setup func slow" $(CHECKS)/bad/flat.log \
	  || { echo "the flat timing check did not fail on setup, see $(CHECKS)/bad/flat.log"; exit 1; }
	@echo "the flat timing check failed on its bad constraints, as it must"

# Outside part of every slice port path against the slice's budgets, max at
# SS and min at FF, on the flat design of the stage
BUDGET_RUNS := slow fast

check-port-budgets:
	@failed=0; \
	for corner in $(BUDGET_RUNS); do \
	  BUDGET_CORNER=$$corner BUDGET_SDC=constraints/srt_func.sdc BUDGET_SLICE_SDC=$(SLICE_SDC) \
	  BUDGET_TOP=$(FLAT_TOP) BUDGET_SLICE=$(FLAT_SLICE) BUDGET_OUT=$(CHECKS)/budgets/$$corner \
	    $(RUN_CHECK) "port budget $$corner" $(CHECKS)/budgets/$$corner.log \
	    sta -no_splash -threads $(THREADS) -exit checks/port_budgets.tcl || failed=1; \
	done; \
	exit $$failed

# The bad constraints give the responses 100 ps outside the slice, which the
# merge of eight slices into the port registers can't meet
check-port-budgets-bad:
	@if BUDGET_CORNER=slow BUDGET_SDC=constraints/srt_func.sdc BUDGET_SLICE_SDC=tests/cases/port_budgets_bad.sdc \
	  BUDGET_TOP=$(FLAT_TOP) BUDGET_SLICE=$(FLAT_SLICE) BUDGET_OUT=$(CHECKS)/bad/budgets \
	    $(RUN_CHECK) "port budget slow" $(CHECKS)/bad/budgets.log \
	    sta -no_splash -threads $(THREADS) -exit checks/port_budgets.tcl > /dev/null; then \
	  echo "the port budget check passed responses that no path brings out in 100 ps"; exit 1; fi
	@grep -q "^FAIL port budget slow max rsp_out .*budget 100 ps" $(CHECKS)/bad/budgets.log \
	  || { echo "the port budget check did not fail on the responses, see $(CHECKS)/bad/budgets.log"; exit 1; }
	@echo "the port budget check failed on its bad budgets, as it must"

# Clock tree targets at both corners
check-clock-tree:
	@$(RUN_CHECK) "clock tree" $(CHECKS)/clock_tree.log tclsh checks/clock_tree.tcl \
	  slow $(CHECKS)/flat/func_slow/clock_arrival.tsv fast $(CHECKS)/flat/func_fast/clock_arrival.tsv

check-clock-tree-bad:
	@if $(RUN_CHECK) "clock tree" $(CHECKS)/bad/clock_tree.log tclsh checks/clock_tree.tcl \
	  slow tests/cases/clock_tree_bad.tsv > /dev/null; then \
	  echo "the clock tree check passed a tree that misses every target"; exit 1; fi
	@for figure in "tap spread" insertion skew; do \
	  grep -q "^FAIL clock $$figure slow" $(CHECKS)/bad/clock_tree.log \
	    || { echo "the clock tree check missed the $$figure"; exit 1; }; \
	done
	@echo "the clock tree check failed on its bad arrivals, as it must"

# Scan shift through every chain of the flat netlist. The chains are read
# from the netlist, then a pattern is shifted through all of them at once.
SCAN_TOP ?= srt
SCAN_NETLISTS ?= $(TOP)/$(CHECK_STAGE).v $(SLICE)/$(CHECK_STAGE).v

define scan_chains
	@rm -f $(1)/scan_design.svh
	@SCAN_NETLISTS="$(2)" SCAN_TOP=$(SCAN_TOP) SCAN_WORK=$(1) \
	  $(RUN_CHECK) "scan chains" $(1)/chains.log openroad -exit -no_init -no_splash -threads $(THREADS) checks/scan_chains.tcl
	@sh checks/netlist_sim_files.sh $(1) $(2)
	@printf '%s\n' +incdir+$(1) checks/scan_shift_tb.sv >> $(1)/files.f
endef

check-scan-shift:
	$(call scan_chains,$(CHECKS)/scan,$(SCAN_NETLISTS))
	@$(RUN_CHECK) "scan shift" $(CHECKS)/scan/sim.log $(FOUR_STATE) $(CHECKS)/scan scan_shift_tb $(CHECKS)/scan/files.f

# The bad netlist has one flop whose scan enable is tied low. Its chains
# still read whole, so only the shift can find it.
SCAN_BAD_NETLISTS = $(filter-out $(lastword $(SCAN_NETLISTS)),$(SCAN_NETLISTS)) $(CHECKS)/bad/scan_bad.v

check-scan-shift-bad:
	@mkdir -p $(CHECKS)/bad
	@awk -f tests/cases/scan_shift_bad.awk $(lastword $(SCAN_NETLISTS)) > $(CHECKS)/bad/scan_bad.v
	$(call scan_chains,$(CHECKS)/bad/scan,$(SCAN_BAD_NETLISTS))
	@if $(RUN_CHECK) "scan shift" $(CHECKS)/bad/scan/sim.log \
	  $(FOUR_STATE) $(CHECKS)/bad/scan scan_shift_tb $(CHECKS)/bad/scan/files.f > /dev/null; then \
	  echo "the scan shift check passed a flop that does not shift"; exit 1; fi
	@grep -q "^FAIL scan shift" $(CHECKS)/bad/scan/sim.log \
	  || { echo "the scan shift check did not fail in simulation, see $(CHECKS)/bad/scan/sim.log"; exit 1; }
	@echo "the scan shift check failed on its bad netlist, as it must"

# The chain trace must also stop on a scan input port that reaches
# functional logic, which the functional constraints rule out
check-scan-ports-bad:
	@mkdir -p $(CHECKS)/bad/ports
	@awk -f tests/cases/scan_port_bad.awk $(lastword $(SCAN_NETLISTS)) > $(CHECKS)/bad/scan_port_bad.v
	@rm -f $(CHECKS)/bad/ports/scan_design.svh
	@if SCAN_NETLISTS="$(filter-out $(lastword $(SCAN_NETLISTS)),$(SCAN_NETLISTS)) $(CHECKS)/bad/scan_port_bad.v" \
	  SCAN_TOP=$(SCAN_TOP) SCAN_WORK=$(CHECKS)/bad/ports \
	  $(RUN_CHECK) "scan chains" $(CHECKS)/bad/ports/chains.log \
	  openroad -exit -no_init -no_splash -threads $(THREADS) checks/scan_chains.tcl > /dev/null; then \
	  echo "the chain trace passed a scan input that drives functional logic"; exit 1; fi
	@grep -q "also drives" $(CHECKS)/bad/ports/chains.log \
	  || { echo "the chain trace did not name the stray load, see $(CHECKS)/bad/ports/chains.log"; exit 1; }
	@echo "the chain trace failed on a scan input that drives functional logic, as it must"

# No control output unknown after reset, on the RTL and on the synthesized
# netlists of both levels
RESET_X_RTL := -y rtl -y tb/macros +libext+.sv rtl/srt_pkg.sv checks/reset_x_tb.sv

check-reset-x:
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' $(RESET_X_RTL) > $(CHECKS)/reset_x/files.f
	@$(RUN_CHECK) "reset x rtl" $(CHECKS)/reset_x/sim.log \
	  $(FOUR_STATE) $(CHECKS)/reset_x reset_x_tb $(CHECKS)/reset_x/files.f +level=rtl

check-reset-x-netlist: $(TOP)/synth/srt.v $(SLICE)/synth/srt_slice.v
	@sh checks/netlist_sim_files.sh $(CHECKS)/reset_x_netlist $^
	@printf '%s\n' rtl/srt_pkg.sv checks/reset_x_tb.sv >> $(CHECKS)/reset_x_netlist/files.f
	@$(RUN_CHECK) "reset x netlist" $(CHECKS)/reset_x_netlist/sim.log \
	  $(FOUR_STATE) $(CHECKS)/reset_x_netlist reset_x_tb $(CHECKS)/reset_x_netlist/files.f +level=netlist

# The bad case leaves a bind credit counter of the RTL without its reset. The
# netlist run shares the testbench, so this case serves both.
check-reset-x-bad:
	@mkdir -p $(CHECKS)/bad/reset_x
	@printf '%s\n' $(RESET_X_RTL) tests/cases/reset_x_bad.sv > $(CHECKS)/bad/reset_x/files.f
	@if $(RUN_CHECK) "reset x rtl" $(CHECKS)/bad/reset_x.log \
	  $(FOUR_STATE) $(CHECKS)/bad/reset_x reset_x_bad $(CHECKS)/bad/reset_x/files.f +level=rtl > /dev/null; then \
	  echo "the reset check passed a counter without reset"; exit 1; fi
	@grep -q "^cmd_ready is x" $(CHECKS)/bad/reset_x.log \
	  || { echo "the reset check did not see cmd_ready unknown, see $(CHECKS)/bad/reset_x.log"; exit 1; }
	@echo "the reset check failed on its bad counter, as it must"

# Starting utilization of the slice, on its netlist after the scan swap
check-utilization: $(SLICE)/4_scan.odb
	@UTILIZATION_DEF=$(SLICE)/4_scan.def UTILIZATION_SETTINGS=flow/slice/settings.tcl \
	  $(RUN_CHECK) "utilization" $(CHECKS)/utilization.log \
	  openroad -exit -no_init -no_splash -threads $(THREADS) checks/utilization.tcl

check-utilization-bad:
	@if UTILIZATION_DEF=tests/cases/utilization_bad.def UTILIZATION_SETTINGS=flow/slice/settings.tcl \
	  $(RUN_CHECK) "utilization" $(CHECKS)/bad/utilization.log \
	  openroad -exit -no_init -no_splash -threads $(THREADS) checks/utilization.tcl > /dev/null; then \
	  echo "the utilization check passed an empty slice"; exit 1; fi
	@grep -q "^FAIL utilization: 0\." $(CHECKS)/bad/utilization.log \
	  || { echo "the utilization check did not measure the empty slice, see $(CHECKS)/bad/utilization.log"; exit 1; }
	@echo "the utilization check failed on its empty slice, as it must"
	@if UTILIZATION_DEF=tests/cases/utilization_abut.def UTILIZATION_SETTINGS=flow/slice/settings.tcl \
	  $(RUN_CHECK) "utilization" $(CHECKS)/bad/utilization_abut.log \
	  openroad -exit -no_init -no_splash -threads $(THREADS) checks/utilization.tcl > /dev/null; then \
	  echo "the utilization check passed macros whose rings lie outside the die or on each other"; exit 1; fi
	@grep -q "^FAIL utilization: 0\.59% at the start, 7\.0 um2 of cells in 1182\.6 um2 free of 4754\.5 um2" \
	  $(CHECKS)/bad/utilization_abut.log \
	  || { echo "the utilization check did not find the 1182.6 um2 free between the packed macros, see $(CHECKS)/bad/utilization_abut.log"; exit 1; }
	@echo "the utilization check failed on its packed macros, with the free area their clipped keep-outs leave"

# Threshold flavours and hold buffers of the written netlists
check-vt-mix:
	@$(RUN_CHECK) "vt mix" $(CHECKS)/vt_mix.log tclsh checks/vt_mix.tcl $(TOP)/$(CHECK_STAGE).v $(SLICE)/$(CHECK_STAGE).v

check-hold-buffers:
	@$(RUN_CHECK) "hold buffers" $(CHECKS)/hold_buffers.log tclsh checks/hold_buffers.tcl $(TOP)/$(CHECK_STAGE).v $(SLICE)/$(CHECK_STAGE).v

check-vt-mix-bad:
	@if $(RUN_CHECK) "vt mix" $(CHECKS)/bad/vt_mix.log tclsh checks/vt_mix.tcl \
	  tests/cases/cells_bad_top.v tests/cases/cells_bad_slice.v > /dev/null; then \
	  echo "the Vt mix check passed 40% SLVT"; exit 1; fi
	@grep -q "^FAIL vt mix slice: SLVT 40.0%" $(CHECKS)/bad/vt_mix.log \
	  || { echo "the Vt mix check did not count the bad slice, see $(CHECKS)/bad/vt_mix.log"; exit 1; }
	@echo "the Vt mix check failed on its bad netlists, as it must"

check-hold-buffers-bad:
	@if $(RUN_CHECK) "hold buffers" $(CHECKS)/bad/hold_buffers.log tclsh checks/hold_buffers.tcl \
	  tests/cases/cells_bad_top.v tests/cases/cells_bad_slice.v > /dev/null; then \
	  echo "the hold buffer check passed 30% hold buffers"; exit 1; fi
	@grep -q "^FAIL hold buffers slice: 30.43%" $(CHECKS)/bad/hold_buffers.log \
	  || { echo "the hold buffer check did not count the bad slice, see $(CHECKS)/bad/hold_buffers.log"; exit 1; }
	@echo "the hold buffer check failed on its bad netlists, as it must"

# Static drop of both levels added up on each rail, from their sign-off runs
IR_SLICE_REPORT ?= build/signoff/srt_slice/report.json
IR_TOP_REPORT ?= build/signoff/srt/report.json

check-ir-split:
	@$(RUN_CHECK) "ir split" $(CHECKS)/ir_split.log tclsh checks/ir_split.tcl $(IR_SLICE_REPORT) $(IR_TOP_REPORT)

check-ir-split-bad:
	@if $(RUN_CHECK) "ir split" $(CHECKS)/bad/ir_split.log tclsh checks/ir_split.tcl \
	  tests/cases/ir_split_bad_slice.log tests/cases/ir_split_bad_top.json > /dev/null; then \
	  echo "the IR split check passed 3.2% on VDD"; exit 1; fi
	@grep -q "^FAIL ir split VDD: 1.30% in the slice and 1.90% at the top" $(CHECKS)/bad/ir_split.log \
	  || { echo "the IR split check did not add the two drops, see $(CHECKS)/bad/ir_split.log"; exit 1; }
	@echo "the IR split check failed on its bad reports, as it must"

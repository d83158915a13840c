# Hand-off views for chip integration, for the Makefile. Uses SLICE, TOP, SUMS,
# TOP_SUMS, ROUTED_VIEWS, LAYOUT, THREADS, CHECKS and RUN_CHECK from it and
# from its includes.

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECKS ?= $(CHECKS)/handoff
HANDOFF_REFERENCE ?= $(CHECKS)/flat
PYTHON ?= python3

.PHONY: handoff check-handoff-flat check-handoff-flat-bad check-handoff-lef-bad

# The final files of make signoff are named here and never as
# prerequisites, so that the hand-off can't rebuild a layout stage. It stops
# on a missing file, and on a stage whose inputs have changed since it ran.
HANDOFF_INPUTS := $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final.spef $(ROUTED_VIEWS)/srt_slice.lef \
  $(foreach corner,SS TT FF,$(ROUTED_VIEWS)/srt_slice_$(corner).lib) \
  $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds

handoff:
	@sh flow/handoff/inputs.sh $(SUMS) $(TOP_SUMS) -- $(HANDOFF_INPUTS)
	@rm -f $(HANDOFF_DIR)/manifest.tsv
	@mkdir -p $(HANDOFF_LOGS) $(foreach folder,gds lef lib netlist spef sdc,$(HANDOFF_DIR)/$(folder))
	cp $(SLICE)/final.gds $(HANDOFF_DIR)/gds/srt_slice.gds
	cp $(TOP)/final.gds $(HANDOFF_DIR)/gds/srt.gds
	cp $(ROUTED_VIEWS)/srt_slice.lef $(HANDOFF_DIR)/lef/srt_slice.lef
	cp $(foreach corner,SS TT FF,$(ROUTED_VIEWS)/srt_slice_$(corner).lib) $(HANDOFF_DIR)/lib/
	cp $(SLICE)/final.v $(HANDOFF_DIR)/netlist/srt_slice.v
	cp $(TOP)/final.v $(HANDOFF_DIR)/netlist/srt.v
	cp $(SLICE)/final.spef $(HANDOFF_DIR)/spef/srt_slice.spef
	cp $(TOP)/final.spef $(HANDOFF_DIR)/spef/srt.spef
	cp $(foreach mode,func shift,constraints/srt_slice_$(mode).sdc constraints/srt_$(mode).sdc) $(HANDOFF_DIR)/sdc/

	BLOCK_DB=$(TOP)/final.odb BLOCK_LEF=$(HANDOFF_DIR)/lef/srt.lef BLOCK_PORTS=$(HANDOFF_LOGS)/srt_ports.tsv \
	  $(LAYOUT) flow/handoff/block_lef.tcl > $(HANDOFF_LOGS)/block_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/block_lef.log; exit 1)
	BLOCK_LEF=$(HANDOFF_DIR)/lef/srt.lef BLOCK_PORTS=$(HANDOFF_LOGS)/srt_ports.tsv BLOCK_PINS=$(HANDOFF_DIR)/lef/srt_pins.tsv \
	  openroad -no_init -no_splash -exit flow/handoff/lef_pins.tcl > $(HANDOFF_LOGS)/lef_pins.log 2>&1 \
	  || (grep -E "^FAIL|rror" $(HANDOFF_LOGS)/lef_pins.log; exit 1)
	@sed -n '/^block abstract:/,/^PASS/p' $(HANDOFF_LOGS)/lef_pins.log

	FLAT_TOP=$(TOP)/final.v FLAT_SLICE=$(SLICE)/final.v FLAT_NETLIST=$(HANDOFF_DIR)/netlist/srt_flat.v FLAT_WORK=$(HANDOFF_LOGS) \
	  yosys -c flow/handoff/flat_netlist.tcl > $(HANDOFF_LOGS)/flat_netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_LOGS)/flat_netlist.log; exit 1)
	@grep "^flat netlist:" $(HANDOFF_LOGS)/flat_netlist.log
	$(PYTHON) flow/handoff/flat_spef.py --top $(TOP)/final.spef --slice $(SLICE)/final.spef \
	  --top-netlist $(TOP)/final.v --slice-netlist $(SLICE)/final.v --netlist $(HANDOFF_DIR)/netlist/srt_flat.v \
	  --out $(HANDOFF_DIR)/spef/srt_flat.spef

	sh flow/handoff/manifest.sh $(HANDOFF_DIR) $(TOP)/final.def

# Flat timing of the delivered netlist, SPEF and SDC, each mode and corner in
# a session of its own, against the flat timing of the sign-off run
HANDOFF_RUNS := func_slow func_fast shift_slow shift_fast

check-handoff-flat:
	@failed=0; \
	for run in $(HANDOFF_RUNS); do \
	  HANDOFF_MODE=$${run%_*} HANDOFF_CORNER=$${run#*_} HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_OUT=$(HANDOFF_CHECKS)/$$run \
	    $(RUN_CHECK) "handoff flat $$run" $(HANDOFF_CHECKS)/$$run.log \
	    sta -no_splash -threads $(THREADS) -exit checks/handoff_flat.tcl || failed=1; \
	done; \
	exit $$failed

# The fast corner timed with the slow cells must differ from sign-off's by
# far, though every slack still meets
check-handoff-flat-bad:
	@if HANDOFF_MODE=func HANDOFF_CORNER=fast HANDOFF_LIBRARY_CORNER=SS HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_OUT=$(HANDOFF_CHECKS)/bad \
	    $(RUN_CHECK) "handoff flat func_fast" $(HANDOFF_CHECKS)/bad.log \
	    sta -no_splash -threads $(THREADS) -exit checks/handoff_flat.tcl > /dev/null; then \
	  echo "the hand-off check passed the fast corner timed with slow cells"; exit 1; fi
	@grep -q "^FAIL handoff flat setup func fast: .*differs by" $(HANDOFF_CHECKS)/bad.log \
	  || { echo "the hand-off check did not fail on the setup slack, see $(HANDOFF_CHECKS)/bad.log"; exit 1; }
	@echo "the hand-off check failed on the slow cells at the fast corner, as it must"

# The read-back of the block's abstract must fail on one without its M5
# obstruction and without the pin axi_arvalid
check-handoff-lef-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@awk '/^  PIN axi_arvalid$$/ { skip = 1 } skip { if ($$0 == "  END axi_arvalid") skip = 0; next } \
	  /^  OBS/ { obstruction = 1 } obstruction && $$0 == "    LAYER M5 ;" { getline; next } { print }' \
	  $(HANDOFF_DIR)/lef/srt.lef > $(HANDOFF_CHECKS)/lef_bad.lef
	@if BLOCK_LEF=$(HANDOFF_CHECKS)/lef_bad.lef BLOCK_PORTS=$(HANDOFF_LOGS)/srt_ports.tsv BLOCK_PINS=$(HANDOFF_CHECKS)/lef_bad_pins.tsv \
	  openroad -no_init -no_splash -exit flow/handoff/lef_pins.tcl > $(HANDOFF_CHECKS)/lef_bad.log 2>&1; then \
	  echo "the abstract's read-back passed an abstract without M5 obstruction"; exit 1; fi
	@for fault in "no obstruction covers the outline on M5" "port axi_arvalid has no pin"; do \
	  grep -q "^FAIL block abstract: $$fault" $(HANDOFF_CHECKS)/lef_bad.log \
	    || { echo "the abstract's read-back missed: $$fault"; exit 1; }; \
	done
	@echo "the abstract's read-back failed on the broken abstract, as it must"

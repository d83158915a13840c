# Shader resource table preload block: synthesis, slice layout and checks.
# Tool command lines come from tools/tools.mk.

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

SLICE := build/srt_slice
TOP := build/srt
SUMS := $(SLICE)/sums
LOGS := $(SLICE)/logs

RTL := rtl/srt_pkg.sv $(filter-out rtl/srt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_KIT := flow/slice/kit.tcl flow/slice/settings.tcl $(if $(SLICE_OUTLINE),flow/slice/outlines/$(SLICE_OUTLINE).tcl)
export SLICE_OUTLINE SLICE_SEED
SLICE_SDC := constraints/srt_slice_func.sdc

.PHONY: all test test-flow synth-slice synth-top floorplan taps pdn scan global-place place slice-place \
        cts slice-cts slice-global-route route slice-route gds slice-gds slice-picture slice-routed-views finish slice-finish \
        check-floorplan check-floorplan-bad check-guards-bad equiv-slice equiv-slice-synth equiv-slice-placed \
        equiv-top-synth early-slice early-top \
        model bench clean-slice FORCE

all: slice-place check-floorplan

# Stages rerun when the content of their inputs changes, not their dates:
# each keeps a sum of its inputs that is rewritten only when it differs.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
synth-slice: $(SLICE)/synth/srt_slice.v
synth-top: $(TOP)/synth/srt.v

$(SUMS)/synth_slice.sum: $(RTL) tools/synth.tcl $(SLICE_SDC)
$(SUMS)/synth_top.sum: $(RTL) tools/synth.tcl constraints/srt_func.sdc

$(SLICE)/synth/srt_slice.v: $(SUMS)/synth_slice.sum
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) srt_slice $(SLICE)/synth > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@grep "cell counts" $(LOGS)/synth.log

$(TOP)/synth/srt.v: $(SUMS)/synth_top.sum
	@mkdir -p $(TOP)/logs
	$(SYNTHESIZE) srt $(TOP)/synth > $(TOP)/logs/synth.log 2>&1 || (tail -20 $(TOP)/logs/synth.log; exit 1)
	@grep "cell counts" $(TOP)/logs/synth.log

# Slice layout, one database per stage
floorplan: $(SLICE)/1_floorplan.odb
taps: $(SLICE)/2_taps.odb
pdn: $(SLICE)/3_pdn.odb
scan: $(SLICE)/4_scan.odb
global-place: $(SLICE)/5_global_place.odb
place slice-place: $(SLICE)/6_place.odb

$(SUMS)/floorplan.sum: flow/slice/floorplan.tcl $(SLICE_KIT) $(SLICE_SDC) $(SLICE)/synth/srt_slice.v
$(SUMS)/taps.sum: flow/slice/taps.tcl $(SLICE_KIT) $(SLICE)/1_floorplan.odb
$(SUMS)/pdn.sum: flow/slice/pdn.tcl $(SLICE_KIT) $(SLICE)/2_taps.odb
$(SUMS)/scan_swap.sum: flow/slice/scan_swap.tcl $(SLICE_KIT) $(SLICE)/3_pdn.odb
$(SUMS)/global_place.sum: flow/slice/global_place.tcl $(SLICE_KIT) $(SLICE_SDC) $(SLICE)/4_scan.odb $(SLICE)/placement_seed.txt
$(SUMS)/place.sum: flow/slice/place.tcl $(SLICE_KIT) $(SLICE_SDC) $(SLICE)/5_global_place.odb

# The placement seed, in a file that changes only with it
$(SLICE)/placement_seed.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE_SEED)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE)/1_floorplan.odb: $(SUMS)/floorplan.sum
$(SLICE)/2_taps.odb: $(SUMS)/taps.sum
$(SLICE)/3_pdn.odb: $(SUMS)/pdn.sum
$(SLICE)/4_scan.odb: $(SUMS)/scan_swap.sum
$(SLICE)/5_global_place.odb: $(SUMS)/global_place.sum
$(SLICE)/6_place.odb: $(SUMS)/place.sum

# Slice clock tree, routing and the final views
SLICE_LATE_KIT := flow/slice/corners.tcl flow/slice/reports.tcl flow/slice/settings.tcl flow/slice/extract.tcl

cts slice-cts: $(SLICE)/7_cts.odb
route slice-route: $(SLICE)/final.odb
gds slice-gds: $(SLICE)/final.gds
slice-picture: $(SLICE)/final.png
finish slice-finish: $(SLICE)/final.gds $(SLICE)/final.png slice-routed-views

$(SUMS)/cts.sum: flow/slice/cts.tcl $(SLICE_LATE_KIT) $(SLICE_SDC) $(SLICE)/6_place.odb
$(SUMS)/route.sum: flow/slice/route.tcl $(SLICE_LATE_KIT) $(SLICE_SDC) $(SLICE)/7_cts.odb
$(SUMS)/gds.sum: flow/slice/gds.py $(SLICE)/final.def
$(SUMS)/picture.sum: flow/slice/picture.tcl $(SLICE)/final.def

$(SLICE)/7_cts.odb: $(SUMS)/cts.sum
$(SLICE)/final.odb: $(SUMS)/route.sum
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb

# The GDS is merged by KLayout, the picture drawn by OpenROAD's GUI on an
# offscreen display, since the router draws none
$(SLICE)/final.gds: $(SUMS)/gds.sum
	klayout -zz -rd def_file=$(SLICE)/final.def -rd gds_file=$@ -r flow/slice/gds.py > $(LOGS)/gds.log 2>&1 \
	  || (tail -20 $(LOGS)/gds.log; exit 1)
	@tail -2 $(LOGS)/gds.log

$(SLICE)/final.png: $(SUMS)/picture.sum
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/slice/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || (tail -20 $(LOGS)/picture.log; exit 1)

# Hand-off views of the routed slice: the abstract, and one timing model a
# corner from the routed wires, each corner in a session of its own. The
# placed views for CI and the top's first floorplans are built by slice-views.
ROUTED_VIEWS := $(SLICE)/routed_views
ROUTED_VIEW_CORNERS := SS TT FF

slice-routed-views: $(ROUTED_VIEWS)/srt_slice.lef $(foreach corner,$(ROUTED_VIEW_CORNERS),$(ROUTED_VIEWS)/srt_slice_$(corner).lib)

$(foreach corner,$(ROUTED_VIEW_CORNERS),$(SUMS)/routed_views_$(corner).sum): flow/slice/views.tcl $(SLICE_SDC) \
  $(SLICE)/final.odb $(SLICE)/final.spef

$(ROUTED_VIEWS)/srt_slice_%.lib: $(SUMS)/routed_views_%.sum
	VIEW_CORNER=$* VIEW_DB=$(SLICE)/final.odb VIEW_SPEF=$(SLICE)/final.spef VIEW_DIR=$(ROUTED_VIEWS) \
	  $(LAYOUT) flow/slice/views.tcl > $(LOGS)/routed_views_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/routed_views_$*.log; exit 1)

$(ROUTED_VIEWS)/srt_slice.lef: $(ROUTED_VIEWS)/srt_slice_SS.lib

$(SLICE)/%.odb:
	@mkdir -p $(LOGS)
	$(LAYOUT) flow/slice/$(basename $(notdir $<)).tcl > $(LOGS)/$(basename $(notdir $<)).log 2>&1 \
	  || (tail -20 $(LOGS)/$(basename $(notdir $<)).log; exit 1)

# Route stage up to its global-route database, and the router's estimate of
# what detailed routing will make of it, for judging floorplans. The script
# is cut ahead of the detailed-routing gate, so that a floorplan that fails
# the gate is still measured.
slice-global-route: $(SLICE)/7_cts.odb
	@mkdir -p $(LOGS)
	@grep -q "^# Detailed routing starts only" flow/slice/route.tcl \
	  || { echo "flow/slice/route.tcl has no detailed-routing gate to stop at"; exit 1; }
	sed '/^# Detailed routing starts only/,$$d' flow/slice/route.tcl > $(SLICE)/route_global.tcl
	echo "write_db build/srt_slice/8_global_route.odb" >> $(SLICE)/route_global.tcl
	$(LAYOUT) $(SLICE)/route_global.tcl > $(LOGS)/route_global.log 2>&1 || (tail -20 $(LOGS)/route_global.log; exit 1)
	$(ROUTABILITY) > $(LOGS)/routability.log 2>&1 || (tail -20 $(LOGS)/routability.log; exit 1)

# Checks of the placed slice
check-floorplan: $(SLICE)/6_place.odb
	FLOORPLAN_DEF=$(SLICE)/6_place.def FLOORPLAN_SETTINGS=flow/slice/settings.tcl \
	  openroad -exit -no_init checks/floorplan_check.tcl > $(LOGS)/floorplan_check.log 2>&1 \
	  || (grep -E "FAIL|check" $(LOGS)/floorplan_check.log; exit 1)
	@tail -2 $(LOGS)/floorplan_check.log

# The check must fail on a slice broken on purpose, with every fault named
check-floorplan-bad: $(SLICE)/6_place.odb
	@mkdir -p build/tests
	FLOORPLAN_DEF=$(SLICE)/6_place.def BAD_DEF=build/tests/floorplan_bad.def \
	  openroad -exit -no_init tests/cases/floorplan_bad.tcl > build/tests/floorplan_bad_make.log 2>&1
	if FLOORPLAN_DEF=build/tests/floorplan_bad.def FLOORPLAN_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  openroad -exit -no_init checks/floorplan_check.tcl > build/tests/floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a broken slice"; exit 1; fi
	@while read -r fault; do grep -qF -- "$$fault" build/tests/floorplan_bad.log \
	  || { echo "the floorplan check missed: $$fault"; exit 1; }; done < tests/cases/floorplan_bad.expected
	@echo "floorplan check failed on the broken slice, as it must"

# The flow's guards must stop on a name that matches nothing and on an
# endpoint left unconstrained
check-guards-bad: $(SLICE)/6_place.odb
	@mkdir -p build/tests
	$(LAYOUT) tests/cases/constraints_bad.tcl > build/tests/constraints_bad.log 2>&1 \
	  || (tail -5 build/tests/constraints_bad.log; exit 1)
	@grep "guard stopped" build/tests/constraints_bad.log

# Equivalence with the RTL: the synthesized netlist, and the last netlist of
# the flow that CI runs (global placement, scan stitched)
equiv-slice-synth: $(SLICE)/synth/srt_slice.v
	$(EQUIVALENCE) srt_slice $< $(SLICE)/equiv_synth

equiv-slice: $(SLICE)/5_global_place.odb
	$(EQUIVALENCE) srt_slice $(SLICE)/5_global_place.v $(SLICE)/equiv_global_place scan

equiv-slice-placed: $(SLICE)/6_place.odb
	$(EQUIVALENCE) srt_slice $(SLICE)/6_place.v $(SLICE)/equiv_place scan

equiv-top-synth: $(TOP)/synth/srt.v
	$(EQUIVALENCE) srt $< $(TOP)/equiv_synth

# Constraints and taps of each level before routing
early-slice: $(SLICE)/6_place.odb
	signoff run signoff/srt_slice.toml --early $(SLICE)/6_place.def

early-top: $(TOP)/synth/srt.v
	signoff run signoff/srt.toml --early $(TOP)/synth/srt.v

# Protocol models and the bench
model:
	sh model/run.sh

bench:
	sh tb/run.sh

# What CI runs on every landing, beside the sign-off command's own groups
test:
	bash tests/ci.sh

test-flow: equiv-slice check-floorplan check-floorplan-bad check-guards-bad early-slice

# Slice views and the top's layout
include flow/top/top.mk

# The project's own checks of the targets that sign-off does not measure
include checks/checks.mk

# Sign-off of every level from its sources: the slice and the top to GDS,
# the sign-off command on each, then the own checks. Every step runs even
# when one before it failed, and the target fails if any did.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) slice-finish || failed="$$failed slice-finish"; \
	$(MAKE) top-finish || failed="$$failed top-finish"; \
	signoff run signoff/srt_slice.toml -j $(THREADS) || failed="$$failed signoff-srt_slice"; \
	signoff run signoff/srt.toml -j $(THREADS) || failed="$$failed signoff-srt"; \
	$(MAKE) -k checks || failed="$$failed checks"; \
	$(MAKE) cell-counts || failed="$$failed cell-counts"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Cell counts of both levels and the block as synthesized, placed and routed,
# without fill, tap and decap cells, by kind, and the net groups of the
# repeaters that layout added
.PHONY: cell-counts
cell-counts:
	python3 flow/cell_counts.py

clean-slice:
	rm -rf $(SLICE)

include flow/handoff.mk

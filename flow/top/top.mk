# Slice views and the top's layout, for the Makefile.
# Uses SLICE, TOP, SUMS, LOGS, FORCE and LAYOUT from it and from tools/tools.mk.

# The top through placement reads the placed slice's views, which CI also
# builds. The stages from the clock tree on read the routed slice's views.
# Both abstracts come from the slice's floorplan and agree pin for pin.
VIEWS := $(SLICE)/views
TOP_SUMS := $(TOP)/sums
TOP_LOGS := $(TOP)/logs
TOP_KIT := flow/top/kit.tcl flow/top/abstract.tcl flow/top/constrained.tcl flow/top/settings.tcl flow/slice/kit.tcl $(VIEWS)/srt_slice.lef $(VIEWS)/srt_slice_SS.lib
TOP_SDC := constraints/srt_func.sdc
VIEW_CORNERS := SS TT FF

.PHONY: slice-views top-floorplan top-taps top-pdn top-scan top-global-place top-place top-picture top-routed-picture top-ir early-top-place \
        top-htree top-cts top-route top-eco top-finish

# Slice views: the abstract, and one timing model a corner, each corner in
# a session of its own
slice-views: $(VIEWS)/srt_slice.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/srt_slice_$(corner).lib)

$(foreach corner,$(VIEW_CORNERS),$(SUMS)/views_$(corner).sum): flow/slice/views.tcl constraints/srt_slice_func.sdc $(SLICE)/6_place.odb

$(VIEWS)/srt_slice_%.lib: $(SUMS)/views_%.sum
	@mkdir -p $(LOGS)
	VIEW_CORNER=$* $(LAYOUT) flow/slice/views.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/views_$*.log; exit 1)

$(VIEWS)/srt_slice.lef: $(VIEWS)/srt_slice_SS.lib

# Top layout, one database per stage, each rerun when its inputs' content changes
top-floorplan: $(TOP)/1_floorplan.odb
top-taps: $(TOP)/2_taps.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-global-place: $(TOP)/5_global_place.odb
top-place: $(TOP)/6_place.odb

$(TOP_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_SUMS)/floorplan.sum: flow/top/floorplan.tcl $(TOP_KIT) $(TOP_SDC) $(TOP)/synth/srt.v
$(TOP_SUMS)/taps.sum: flow/top/taps.tcl $(TOP_KIT) $(TOP)/1_floorplan.odb
$(TOP_SUMS)/pdn.sum: flow/top/pdn.tcl $(TOP_KIT) $(TOP)/2_taps.odb
$(TOP_SUMS)/scan_swap.sum: flow/top/scan_swap.tcl $(TOP_KIT) $(TOP)/3_pdn.odb
$(TOP_SUMS)/global_place.sum: flow/top/global_place.tcl $(TOP_KIT) $(TOP_SDC) $(TOP)/4_scan.odb
$(TOP_SUMS)/place.sum: flow/top/place.tcl $(TOP_KIT) $(TOP_SDC) $(TOP)/5_global_place.odb

$(TOP)/1_floorplan.odb: $(TOP_SUMS)/floorplan.sum
$(TOP)/2_taps.odb: $(TOP_SUMS)/taps.sum
$(TOP)/3_pdn.odb: $(TOP_SUMS)/pdn.sum
$(TOP)/4_scan.odb: $(TOP_SUMS)/scan_swap.sum
$(TOP)/5_global_place.odb: $(TOP_SUMS)/global_place.sum
$(TOP)/6_place.odb: $(TOP_SUMS)/place.sum

$(TOP)/%.odb:
	@mkdir -p $(TOP_LOGS)
	$(LAYOUT) flow/top/$(basename $(notdir $<)).tcl > $(TOP_LOGS)/$(basename $(notdir $<)).log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/$(basename $(notdir $<)).log; exit 1)

# Top clock tree, repair, routing, the ECO on the routes and GDS, at the slow and the fast corner
# against the routed slice's models of both
ROUTED_SLICE_VIEWS := $(SLICE)/routed_views
TOP_LATE_KIT := flow/top/corners.tcl flow/top/abstract.tcl flow/top/constrained.tcl flow/top/reports.tcl flow/top/settings.tcl flow/slice/corners.tcl flow/slice/extract.tcl \
  $(ROUTED_SLICE_VIEWS)/srt_slice.lef $(ROUTED_SLICE_VIEWS)/srt_slice_SS.lib $(ROUTED_SLICE_VIEWS)/srt_slice_FF.lib

top-htree: $(TOP)/7_htree.odb
top-cts: $(TOP)/8_repair.odb
top-route: $(TOP)/10_route.odb
top-eco: $(TOP)/final.odb
top-finish: $(TOP)/final.gds

$(TOP_SUMS)/htree.sum: flow/top/htree.tcl $(TOP_LATE_KIT) $(TOP_SDC) $(VIEWS)/srt_slice.lef $(TOP)/6_place.odb
$(TOP_SUMS)/repair.sum: flow/top/repair.tcl $(TOP_LATE_KIT) $(TOP_SDC) $(TOP)/7_htree.odb
$(TOP_SUMS)/route.sum: flow/top/route.tcl $(TOP_LATE_KIT) $(TOP_SDC) $(TOP)/8_repair.odb
$(TOP_SUMS)/eco.sum: flow/top/eco.tcl $(TOP_LATE_KIT) $(TOP_SDC) $(TOP)/10_route.odb
$(TOP_SUMS)/eco2.sum: flow/top/eco2.tcl flow/top/eco.tcl $(TOP_LATE_KIT) $(TOP_SDC) $(TOP)/11_eco.odb
$(TOP_SUMS)/gds.sum: flow/top/gds.py $(ROUTED_SLICE_VIEWS)/srt_slice.lef $(TOP)/final.def $(SLICE)/final.gds

$(TOP)/7_htree.odb: $(TOP_SUMS)/htree.sum
$(TOP)/8_repair.odb: $(TOP_SUMS)/repair.sum
$(TOP)/10_route.odb: $(TOP_SUMS)/route.sum
$(TOP)/11_eco.odb: $(TOP_SUMS)/eco.sum
$(TOP)/final.odb: $(TOP_SUMS)/eco2.sum
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# The GDS is merged by KLayout, with the slice's own GDS in each slice
$(TOP)/final.gds: $(TOP_SUMS)/gds.sum
	klayout -zz -rd def_file=$(TOP)/final.def -rd slice_gds=$(SLICE)/final.gds -rd gds_file=$@ -r flow/top/gds.py \
	  > $(TOP_LOGS)/gds.log 2>&1 || (tail -20 $(TOP_LOGS)/gds.log; exit 1)
	@tail -2 $(TOP_LOGS)/gds.log

# Picture of the placed top. The router draws none, so OpenROAD's GUI draws
# it on an offscreen display.
top-picture: $(TOP)/6_place.png

$(TOP)/6_place.png: $(TOP)/6_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture.log; exit 1)

# Pictures of the routed top
top-routed-picture: $(TOP)/final.png

$(TOP)/final.png: $(TOP)/final.def flow/top/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/top/picture_routed.tcl > $(TOP_LOGS)/picture_routed.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture_routed.log; exit 1)

# Hold at FF in shift mode from scan_en into the SE pins of the apb_clk chain
# on the routed top
.PHONY: top-port-hold
top-port-hold: $(TOP)/reports/port_hold_scan_en.rpt

$(TOP)/reports/port_hold_scan_en.rpt: $(TOP)/final.v $(TOP)/final.spef constraints/srt_shift.sdc flow/top/port_hold.tcl
	HOLD_PORT=scan_en HOLD_CLOCK=apb_clk HOLD_SDC=constraints/srt_shift.sdc HOLD_TOP=$(TOP)/final HOLD_OUT=$@ \
	  sta -exit flow/top/port_hold.tcl > $(TOP_LOGS)/port_hold.log 2>&1 || (tail -20 $(TOP_LOGS)/port_hold.log; exit 1)
	@grep -m1 "slack" $@

# The bad constraints cut the hold of scan_en at the apb_clk flops
.PHONY: top-port-hold-bad
top-port-hold-bad: $(TOP)/final.v $(TOP)/final.spef
	@if HOLD_PORT=scan_en HOLD_CLOCK=apb_clk HOLD_SDC=tests/cases/port_hold_bad.sdc HOLD_TOP=$(TOP)/final \
	  HOLD_OUT=$(TOP)/reports/port_hold_bad.rpt sta -exit flow/top/port_hold.tcl > $(TOP_LOGS)/port_hold_bad.log 2>&1; then \
	  echo "the port hold report passed constraints that time no hold into the apb_clk chain"; exit 1; fi
	@grep -q "^port hold: 0 of 86 scan enable pins timed" $(TOP_LOGS)/port_hold_bad.log \
	  || { echo "the port hold report failed for another cause, see $(TOP_LOGS)/port_hold_bad.log"; exit 1; }
	@echo "the port hold report failed on its bad constraints, as it must"

# Static drop of the placed top at the typical corner, fed at the bump points
top-ir: $(TOP)/reports/ir_summary.txt

$(TOP)/reports/ir_summary.txt: $(TOP)/6_place.odb flow/top/ir.tcl flow/top/settings.tcl $(VIEWS)/srt_slice.lef $(VIEWS)/srt_slice_TT.lib
	openroad -threads $(THREADS) -no_splash -exit flow/top/ir.tcl > $(TOP_LOGS)/ir.log 2>&1 || (tail -20 $(TOP_LOGS)/ir.log; exit 1)
	@grep "^Net" $@

# Constraints and taps of the placed top
early-top-place: $(TOP)/6_place.odb
	signoff run signoff/srt.toml --early $(TOP)/6_place.def -D slice_views=$(VIEWS)

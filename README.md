# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**The design is not signed off.** `make signoff` was run on a clean checkout: it rebuilt both
levels from the RTL to merged GDS and gave SIGNOFF PASS for the slice (build of 8145f4d,
runs/top_ir_clock.rst). The top's whole sign-off run of the same build, started by hand with
`--record` to renew runs/signoff.csv, passes 29 checks (timing in both modes at every corner,
slews, routing, LVS, gate-level simulation, levels, and the static drop at 1.27% and 1.33%
against its 2.0% share) and fails only DRC: 2,685 M4.W.3 markers on the slice's own M4 to M5
grid vias, which the slice's sampled DRC did not reach (see Open). The project's own flat
timing, clock, scan, reset, Vt, hold-buffer and IR split checks pass. The RTL is frozen at
0c0c2bc, with the outlines in the specification (doc/plan.rst, RTL freeze).

## Targets and results

Each figure names the commit and run that gave it (runs/README.rst holds the run table).
"Sign-off" figures come from the installed `signoff` command; "router" figures from the layout
tool's own timing. Figures that rest on the fakeram and fakeregfile models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +44.5 ps slack, sign-off | 8145f4d, slice whole sign-off (make signoff) |
| Hold at FF, slice | 0 ps slack | +9.1 ps, sign-off | 8145f4d, slice whole sign-off (make signoff) |
| Setup at SS, top | 909 ps | +13.0 ps slack, sign-off | 8145f4d, top whole sign-off |
| Hold at FF, top | 0 ps slack | +6.7 ps, sign-off | 8145f4d, top whole sign-off |
| Slew at SS, top | 320 ps | no pin over the limit, sign-off (electrical, 13 of 13) | 8145f4d, top whole sign-off |
| Flat timing, both levels | met at SS and FF | setup +7.5 ps at SS and +187.9 ps at FF, hold +21.2 ps at SS and +8.0 ps at FF; shift mode met | 8145f4d, own check |
| Handles compared per cycle | 8 | 8.000 | 159d3ac, bench workload |
| Descriptors filled per cycle | 1 | 1.000 | 159d3ac, bench workload |
| Descriptors returned per cycle | 2 | 2.000 | 159d3ac, bench workload |
| Lookup latency without contention | 10 cycles | 9 cycles | 159d3ac, bench workload |
| Cells | about 206,000 | 217,555 synthesized (8 x 23,996 + 25,587) | 0c0c2bc, synthesis |
| SRAMs | 48 | 48 | 0c0c2bc |
| Slice utilization at start | 56% | 55.3%, outline at its least size (open) | 85b5f32, own check |
| SLVT share | at most 35% | slice 3.4%, top 10.1%, flat 4.6% | 8145f4d, own check |
| H-tree tap arrival spread | 20 ps | 6.1 ps at SS, 4.2 ps at FF | 8145f4d, own check |
| Insertion delay, root to flop | 600 ps | 499.1 ps at SS, 331.8 ps at FF | 8145f4d, own check |
| Skew at flops, both levels | 100 ps | 95.8 ps at SS, 73.6 ps at FF, with 5% OCV in full | 8145f4d, own check |
| Hold buffers | at most 10% of cell area | top 9.57%, slice 2.29%, flat 3.82% | 8145f4d, own check |
| Static IR drop, slice + top | 3% per rail | 1.61% on VDD, 1.70% on VSS (slice 0.34% and 0.36%, top 1.27% and 1.33%) | 8145f4d, slice and top whole sign-off, own IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 | 8145f4d, slice and top whole sign-off (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100%, top 99.7% and 99.5% | 8145f4d, slice and top whole sign-off |

The design is 6% over the planned cell count with `N_ENTRIES` at 192, the smallest the
specification accepts. The top's notice FIFOs, burst table and relay registers make it larger than
planned (runs/n_entries.rst). No function was cut.

## Open

* DRC at the top: 2,685 M4.W.3 markers ("M4 vertical width may not be an even integer multiple
  of its minimum width") inside the slices, in the top's sign-off of 8145f4d. On the 0.216 um
  stripes the grid generator took the kit's wide power via rule between M4 and M5, whose M4
  pads are 96 nm tall. The slice's own sign-off sampled 36 of its 132 DRC windows and passed.
  The slice grid now leaves that via rule out (2d6bdd6). Its rebuild from a clean checkout
  routed clean at both levels, but the top then missed setup by 28.6 ps at SS in the router's
  own timing (15 endpoints, -126 ps in all), all on AXI read data inputs into
  `u_range.beat_data_q`: hold repair had made the port buffer a weak hold cell that drives the
  long wire to the register (289 ps of slew), and the port budget counts from a register whose
  late arrival is 65 ps after the capturing register's. That build has not been signed off.
* Slice utilization at start is 55.3%, not 56%: its outline is already at the least width and
  height that the macros and ring pins allow.
* Thin margins on the layout of 8145f4d: flat setup +7.5 ps at SS on the AXI read data inputs
  into `u_range.beat_data_q` (the same paths that miss on the rebuild above), top hold +6.7 ps
  at FF, skew at flops 4.2 ps under its limit, and
  the top's hold buffers at 9.57% of the cell area against 10%.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's function checks at both levels (bench, coverage and mutants), the
slice flow through placement with its equivalence check, the floorplan and guard checks, the
slice's placed views, the top through placement, and the early sign-off of both levels. Other
targets: `make synth-slice synth-top`, `make slice-finish` (slice to GDS and hand-off views),
`make top-finish` (top to merged GDS, through the route and the two ECO rounds on the routed top),
`make top-ir` (drop estimate of the placed top), `make top-routed-picture`, `make signoff` (every level, then the own checks),
`make checks` and `make checks-bad`, `make bench`, `make model` (protocol models; needs the
Debian package rumur).

The installed `signoff` command is a tool the project needs: it is the project's sign-off, and
`signoff/` holds its configuration for both levels. The synthesis, layout, simulation and
equivalence tools, their versions and which runs each step are in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels and the macro wrappers |
| tb/ | testbench, reference model and SRAM simulation models |
| model/ | protocol models of the messages and of the slice pipeline |
| constraints/ | SDC by level and mode |
| flow/ | layout stages of the slice and the top |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |
| tools/ | the tool layer |

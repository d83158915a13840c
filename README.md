# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**The design is not signed off.** The slice gives SIGNOFF PASS (whole run repeated at 85b5f32 on a
rebuilt machine, same figures). The top reaches a routed, merged GDS whose sign-off run at 45bd3a7
ends with SIGNOFF OPEN: it passes routing, DRC, LVS, timing in both modes at every corner, slews,
gate-level simulation and the levels check, and misses only the top's share of the static drop
(2.19% on VDD and 2.32% on VSS against 2.0%; with the slice's own drop 2.63% and 2.83%, under the
3% per rail). See Open. The project's own flat timing across both levels misses
setup by 5.3 ps at SS on one input port path, and the skew at flops across both levels is 123.7 ps
against 100 ps. The RTL is frozen at 0c0c2bc, with the outlines in
the specification (doc/plan.rst, RTL freeze).

## Targets and results

Each figure names the commit and run that gave it (runs/README.rst holds the run table).
"Sign-off" figures come from the installed `signoff` command; "router" figures from the layout
tool's own timing. Figures that rest on the fakeram and fakeregfile models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +46.6 ps slack, sign-off | 85b5f32, slice whole sign-off |
| Hold at FF, slice | 0 ps slack | +8.5 ps, sign-off | 85b5f32, slice whole sign-off |
| Setup at SS, top | 909 ps | +19.5 ps slack, sign-off | 45bd3a7, top whole sign-off |
| Hold at FF, top | 0 ps slack | +3.2 ps, sign-off | 45bd3a7, top whole sign-off |
| Slew at SS, top | 320 ps | no pin over the limit, sign-off (electrical, 13 of 13) | 45bd3a7, top whole sign-off |
| Flat timing, both levels | met at SS and FF | setup -5.3 ps at SS on the `cmd_valid` port path (open), hold +19.2 ps at SS and +4.8 ps at FF; shift mode met | 45bd3a7, own check |
| Handles compared per cycle | 8 | 8.000 | 159d3ac, bench workload |
| Descriptors filled per cycle | 1 | 1.000 | 159d3ac, bench workload |
| Descriptors returned per cycle | 2 | 2.000 | 159d3ac, bench workload |
| Lookup latency without contention | 10 cycles | 9 cycles | 159d3ac, bench workload |
| Cells | about 206,000 | 217,555 synthesized (8 x 23,996 + 25,587) | 0c0c2bc, synthesis |
| SRAMs | 48 | 48 | 0c0c2bc |
| Slice utilization at start | 56% | 55.3%, outline at its least size (open) | 85b5f32, own check |
| SLVT share | at most 35% | slice 3.7%, top 10.7%, flat 4.9% | 45bd3a7, own check |
| H-tree tap arrival spread | 20 ps | 8.1 ps at SS, 6.4 ps at FF | 45bd3a7, own check |
| Insertion delay, root to flop | 600 ps | 518.3 ps at SS, 340.7 ps at FF | 45bd3a7, own check |
| Skew at flops, both levels | 100 ps | 123.7 ps at SS (open), 86.4 ps at FF, with 5% OCV in full; 64.7 and 48.3 ps between midway arrivals | 45bd3a7, own check; top ECO (router) |
| Hold buffers | at most 10% of cell area | top 9.49%, slice 2.18%, flat 3.73% | 45bd3a7, own check |
| Static IR drop, slice + top | 3% per rail | 2.63% on VDD, 2.83% on VSS (slice 0.44% and 0.51%; top 2.19% and 2.32% against its 2.0% share, open) | 85b5f32 slice and 45bd3a7 top sign-off, own IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 | 45bd3a7, top whole sign-off; 09d2507, landing checks (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100%, top 99.7% and 99.5% | 45bd3a7, top whole sign-off; 09d2507, landing checks |

The design is 6% over the planned cell count with `N_ENTRIES` at 192, the smallest the
specification accepts. The top's notice FIFOs, burst table and relay registers make it larger than
planned (runs/n_entries.rst). No function was cut.

## Open

* Top static drop of 2.19% on VDD and 2.32% on VSS against the top's 2.0% share, with each slice at its own 50.8 mW
  (5.62% and 5.52% before this pass). The worst node of each rail is the single node by which the
  drop analysis draws a whole slice's 72.6 mA; the top's own cells read at most 0.65% in the
  placed-top estimate. The M8 straps are now 0.6 um wide at 3.24 um and the M9 straps 1.6 um at 5.4 um, at
  the least pitches that the kit's 1 um space between long M8 and M9 edges allows; no grid that
  the rules allow read under 2.0% in the placed-top estimate (runs/top_grid.rst).
* Flat timing across both levels misses setup by 5.3 ps at SS on the path from the `cmd_valid`
  port through two hold buffers into `u_cmd.ready_q`. The port budgets count from the mean clock
  arrival, which in the flat netlist takes in the slices' own registers and comes later (500.9 ps)
  than at the top's sign-off (454.4 ps), which passes.
* Skew at flops across both levels is 123.7 ps at SS against 100 ps, counted as the latest late
  minus the earliest early arrival with 5% OCV in full, as the specification's clocking budget
  counts it (86.4 ps at FF). Between midway arrivals the spread is 64.7 ps: the top's registers
  come at 423.0 to 462.8 ps and the slices' at 445.1 to 487.7 ps, so the slices' own spread of
  42.6 ps is already over the 30 ps that the plan gives it, and OCV on about 500 ps of insertion
  adds the rest. Tap spread (8.1 ps) and insertion (518.3 ps) meet their limits.
* Slice utilization at start is 55.3%, not 56%: its outline is already at the least width and
  height that the macros and ring pins allow.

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

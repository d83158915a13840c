# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Placed top: two rows of four slices with the strip between them](runs/top_placed.png)

**The design is not signed off.** The slice gives SIGNOFF PASS (whole run at 4d3a311). The top reaches a routed, merged
GDS, but its sign-off run fails on routing against the slice's abstract, static drop, two DRC
rules on M6 and V7, a hold miss of 2.2 ps, nine slews, one gate-level start state and a slice
report that predated the last assertion change (see Open). The RTL is frozen at
0c0c2bc, with the outlines in the specification (doc/plan.rst, RTL freeze).

## Targets and results

Each figure names the commit and run that gave it (runs/README.rst holds the run table).
"Sign-off" figures come from the installed `signoff` command; "router" figures from the layout
tool's own timing. Figures that rest on the fakeram and fakeregfile models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +46.6 ps slack, sign-off | abc46c2, slice whole sign-off |
| Hold at FF, slice | 0 ps slack | +8.5 ps, sign-off | abc46c2, slice whole sign-off |
| Setup at SS, top | 909 ps | +16.0 ps slack, sign-off | 26aec95, top whole sign-off |
| Hold at FF, top | 0 ps slack | -2.2 ps on 2 endpoints, sign-off (open) | 26aec95, top whole sign-off |
| Flat timing, both levels | met at SS and FF | setup +52.7 ps at SS, hold -12.0 ps at FF, with 28 drivers unextracted (open) | trial top layout before 26aec95, own check |
| Handles compared per cycle | 8 | 8.000 | 159d3ac, bench workload |
| Descriptors filled per cycle | 1 | 1.000 | 159d3ac, bench workload |
| Descriptors returned per cycle | 2 | 2.000 | 159d3ac, bench workload |
| Lookup latency without contention | 10 cycles | 9 cycles | 159d3ac, bench workload |
| Cells | about 206,000 | 217,555 synthesized (8 x 23,996 + 25,587) | 0c0c2bc, synthesis |
| SRAMs | 48 | 48 | 0c0c2bc |
| Slice utilization at start | 56% | 55.3%, outline at its least size (open) | 3620c73, own check |
| SLVT share | at most 35% | slice 3.7%, top 13.3%, flat 5.4% | slice 3620c73; top and flat on a trial top layout before 26aec95; own check |
| H-tree tap arrival spread | 20 ps | 7.6 ps at SS | 26aec95, top route (router) |
| Insertion delay, root to flop | 600 ps | 467 ps at SS | 26aec95, top route (router) |
| Skew at flops, both levels | 100 ps | 69.1 ps at SS, 42.2 ps at FF | 26aec95, top route (router) |
| Hold buffers | at most 10% of cell area | top 7.75%, slice 2.18% | 26aec95, 3620c73 |
| Static IR drop, slice + top | 3% per rail | slice 0.51%; top 5.62% VDD, 5.52% VSS against its 2.0% share (open) | abc46c2, 26aec95, sign-off |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 | 09d2507, landing checks (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100%, top 99.7% and 99.5% | 09d2507, landing checks |

The design is 6% over the planned cell count with `N_ENTRIES` at 192, the smallest the
specification accepts. The top's notice FIFOs, burst table and relay registers make it larger than
planned (runs/n_entries.rst). No function was cut.

## Open

* Top routing check: the top's router reads the slice's abstract with its obstructions trimmed to
  the outline, while the sign-off command reads the abstract as written, whose obstructions reach
  23 nm past the outline and cover the pins. It counts 3,576 M3 shorts and about 350 spacing
  faults at the slice edges. The abstract must keep the layout's own shapes instead.
* Top static drop of 5.6% against its 2.0% share, with each slice at its own 50.8 mW; the
  placement estimate had given 1.96%. The M8 and M9 mesh and the bump feed need more metal.
* Top hold at FF (-2.2 ps on two FIFO scan paths) and nine slews up to 0.350 ns at SS behind a
  setup-repair buffer: the next ECO round.
* Top gate-level run from one random start: a slice assertion fired before the reset arrived.
  The assertions now wait for a reset held four cycles (the commit after the run); the run was
  not repeated.
* Flat timing across both levels ran only on a trial top layout before 26aec95, whose H-tree nets
  shared their buffers' names and lost their parasitics (28 drivers). Hold at FF read -12.0 ps
  there. The nets are renamed, and the check was not repeated on the final top.
* Top DRC: 1,610 markers of M6.W.2 (M6 wider than 640 nm) and 245 of V7.M7.EN.1, which stock
  blocks do not have; the power via stacks and the trunk's wide rule are the suspects.
* The top's levels check read a slice report older than the slice units' last assertion change.
  The slice's run was repeated at 4d3a311 and passed; the top's run was not repeated.
* Slice utilization at start is 55.3%, not 56%: its outline is already at the least width and
  height that the macros and ring pins allow.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's function checks at both levels (bench, coverage and mutants), the
slice flow through placement with its equivalence check, the floorplan and guard checks, the
slice's placed views, the top through placement, and the early sign-off of both levels. Other
targets: `make synth-slice synth-top`, `make slice-finish` (slice to GDS and hand-off views),
`make top-finish` (top to merged GDS), `make signoff` (every level, then the own checks),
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

# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Placed top: two rows of four slices with the strip between them](runs/top_placed.png)

The design is **not signed off**. It has been synthesized and placed at full size at both
levels. Clock trees, routing, GDS and the sign-off command's full run are the next work.

## Targets and results

Figures come from the run named beside them (see runs/README.rst). Placement figures are the
router's own timing at SS with ideal clocks, scan flops, clock gates, 5% OCV and the
specification's uncertainty, not the sign-off command's. Figures that rest on the fakeram and
fakeregfile models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Core clock at SS, slice | 909 ps | WNS +55.7 ps, TNS 0, placed | f194980, slice placement |
| Core clock at SS, top | 909 ps | WNS +30.5 ps, TNS 0, placed | 449ff63, top placement |
| Hold at FF | 0 ps slack | not run (needs clock trees) | |
| Handles compared per cycle | 8 | 8.000 | ae92316, bench workload |
| Descriptors filled per cycle | 1 | 1.000 | ae92316, bench workload |
| Descriptors returned per cycle | 2 | 2.000 | ae92316, bench workload |
| Lookup latency without contention | 10 cycles | 9 cycles | ae92316, bench workload |
| Cells | about 206,000 | 217,839 synthesized (8 x 23,996 + 25,871) | f194980, synthesis |
| SRAMs | 48 | 48 | f194980, synthesis |
| Slice utilization at start | 56% | 56.7% | f194980, slice placement |
| SLVT share | at most 35% | slice 3.1% placed, top 0.8% synthesized | f194980 |
| H-tree tap arrival spread | 20 ps | not run | |
| Insertion delay, root to flop | 600 ps | not run | |
| Skew at flops | 100 ps | not run | |
| Hold buffers | at most 10% of cell area | not run | |
| Static IR drop, slice + top | 3% per rail | top estimate 2.56% VDD, 2.80% VSS against its 2.0% share (open) | 449ff63, top placement |

The design is 6% over the planned cell count with `N_ENTRIES` at 192, the smallest the
specification accepts. The top's notice FIFOs, burst table and relay registers make it larger than
planned (runs/n_entries.rst). No function was cut.

## Open

* Clock trees, routing, GDS and hand-off views at both levels; the sign-off command's full run.
* The top's IR estimate is over its share, and slice 0's `ring_in` path used 501.6 ps of its
  500 ps budget at the placed top.
* Mutants and coverage are not yet in CI.
* The project's own checks of the targets that the sign-off command doesn't measure (flat timing,
  scan shift, four-state simulation, clock tree targets, hold buffers, IR split).

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's function checks at both levels, the slice flow through placement
with its equivalence check, the floorplan and guard checks, the top through placement, and the
early sign-off of both levels. Other targets: `make synth-slice synth-top`, `make slice-place`,
`make top-place`, `make bench`, `make model`.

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
| signoff/ | sign-off configuration and the specification's limits |
| designs/ | design descriptions for the sign-off command |
| doc/ | specification, interface, design review |
| runs/ | run table, run records and layout pictures |
| tools/ | the tool layer |

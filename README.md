# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**Sign-off state (build of 444dba3).** Both levels give SIGNOFF PASS. The slice passed 28
checks (build of a418c80; no slice file has changed since). The top's whole run from the checkout
of 444dba3 passed 30 checks: timing in both modes at every corner, slews, routing, DRC, LVS,
gate-level simulation, static drop and levels. The top's DRC ran on 258 of its 1,288 windows. The
build was made in a clean clone of e4c29ac holding the build of a418c80, with the top's two ECO
stages and the GDS rebuilt after 444dba3 (content-hashed stages, same files as main). The project's
own checks pass except slice utilization (see Open). The RTL is frozen at 0c0c2bc (doc/plan.rst,
RTL freeze).

## Targets and results

Each figure names the commit and run that gave it (runs/README.rst holds the run table).
"Sign-off" figures come from the installed `signoff` command; "router" figures from the layout
tool's own timing. Figures that rest on the fakeram and fakeregfile models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +54.2 ps slack, sign-off | a418c80, slice whole sign-off |
| Hold at FF, slice | 0 ps slack | +9.0 ps, sign-off | a418c80, slice whole sign-off |
| Setup at SS, top | 909 ps | +19.9 ps slack, sign-off | 444dba3, top whole sign-off (PASS) |
| Hold at FF, top | 0 ps slack | +8.2 ps, sign-off | 444dba3, top whole sign-off (PASS) |
| Slew at SS, top | 320 ps | no pin over the limit, sign-off (electrical, 13 of 13) | 444dba3, top whole sign-off |
| Flat timing, both levels | met at SS and FF | setup +14.7 ps at SS and +179.1 ps at FF, hold +19.8 ps at SS and +8.3 ps at FF; shift mode met | 444dba3, own check |
| Handles compared per cycle | 8 | 8.000 | 159d3ac, bench workload |
| Descriptors filled per cycle | 1 | 1.000 | 159d3ac, bench workload |
| Descriptors returned per cycle | 2 | 2.000 | 159d3ac, bench workload |
| Lookup latency without contention | 10 cycles | 9 cycles | 159d3ac, bench workload |
| Cells | about 206,000 | 217,555 synthesized (8 x 23,996 + 25,587) | 0c0c2bc, synthesis |
| SRAMs | 48 | 48 | 0c0c2bc |
| Slice utilization at start | 56% | 55.3%, outline at its least size (open) | 85b5f32, own check |
| SLVT share | at most 35% | slice 6.7%, top 8.7%, flat 7.0% | 444dba3, own check |
| H-tree tap arrival spread | 20 ps | 7.5 ps at SS, 10.8 ps at FF | 444dba3, own check |
| Insertion delay, root to flop | 600 ps | 523.0 ps at SS, 348.1 ps at FF | 444dba3, own check |
| Skew at flops, both levels | 100 ps | 93.8 ps at SS, 72.7 ps at FF, with 5% OCV in full | 444dba3, own check |
| Hold buffers | at most 10% of cell area | top 9.57%, slice 3.09%, flat 4.49% | 444dba3, own check |
| Static IR drop, slice + top | 3% per rail | 1.66% on VDD, 1.70% on VSS (slice 0.38% and 0.36%, top 1.27% and 1.34%) | a418c80 slice and 444dba3 top whole sign-off, own IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 and 18, top 29 and 20 | a418c80 slice and 444dba3 top whole sign-off (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100%, top 99.7% and 99.5% | 8145f4d, slice and top whole sign-off |

The design is 6% over the planned cell count with `N_ENTRIES` at 192, the smallest the
specification accepts. The top's notice FIFOs, burst table and relay registers make it larger than
planned (runs/n_entries.rst). No function was cut.

## Open

* Slice utilization at start is 55.3%, not 56%: its outline is already at the least width and
  height that the macros and ring pins allow.
* Thin margins: top hold +8.2 ps at FF, flat hold +8.3 ps at FF, skew 93.8 ps at SS against 100,
  and the top's hold buffers at 9.57% of its cell area against 10%.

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

# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**Built and judged at commit e840e8e; not signed off in full.** One `make signoff` from an empty
build folder, at e840e8e in a clean clone beside the project's lock (`THREADS=8`), gave SIGNOFF PASS
at the slice (29 checks) and at the top (31 checks), the lock and the record compared. Since release
1.0 the range builder takes `DESC_BASE` and `MAX_BURST` once per burst (a burst formed before a base
write could cross 4 KB), `scan_en` keeps its hold check into the `apb_clk` chain, both levels
extract their routes as sign-off does, and the top's registers at each slice's ports hang on a leaf
tree beside that slice's tap (runs/burst_base_scan_en.rst, runs/top_leaf_clock.rst). Of the own
checks, three miss, which keep the design from being signed off in full: the slice starts at 51.40%
utilization against 56%, `u_slice4`'s responses miss their 45 ps hold budget at FF (-54.5 ps), and
skew at flops is 112.4 ps at SS against 100. They stand in `signoff/pending` with their causes;
every other own check passes. The port budget check could not read the new constraints in that run,
and its figures come from the same build with the check's reader mended at e9fadef. Every figure
below comes from that run unless the row says otherwise. Release 1.0 (4772598) is the last release,
with its views and limitations in doc/release.rst; no hand-off views were built from e840e8e.
Later commits add a testbench phase, a core reset among busy replays (d9d9194, runs/mutants.rst),
and change neither the RTL nor the layout.

## Targets and results

"Sign-off" figures come from the installed `signoff` command, the others from the project's own
checks (checks/README.rst). Figures marked (m) rest on the fakeram and fakeregfile models, which
have a typical view only, and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +26.5 ps slack (m) | slice sign-off |
| Hold at FF, slice | 0 ps slack | +7.0 ps (m) | slice sign-off |
| Setup at SS, top | 909 ps | +35.7 ps slack | top sign-off |
| Hold at FF, top | 0 ps slack | +5.4 ps | top sign-off |
| Slew at SS | 320 ps | no pin over the limit; worst 300.3 ps at the top, 220.9 ps in the slice | sign-off electrical |
| Flat timing, both levels, functional | met at SS and FF | setup +36.3 ps at SS and +195.9 ps at FF, hold +22.8 ps at SS and +5.4 ps at FF (m) | flat timing |
| Flat timing, shift mode | met at SS and FF | setup met, hold +26.7 ps at SS and +8.8 ps at FF (m) | flat timing |
| Slice port budgets, eight placements | the slice's budgets | met at SS (least margin 0.8 ps, ring into `u_slice4`); at FF the responses of `u_slice4` miss their 45 ps, -54.5 ps at `rsp_data[222]` (open); every other output and every input meets | port budget check, run again at e9fadef on the same build |
| Handles compared per cycle | 8 | 8.000 | top sign-off, bench |
| Descriptors filled per cycle | 1 | 1.000 | top sign-off, bench |
| Descriptors returned per cycle | 2 | 2.000 | top sign-off, bench |
| Lookup latency without contention | 10 cycles | 9 cycles | top sign-off, bench |
| Cells | about 206,000 as placed | 249,064 placed, 43,064 (20.9%) over; 284,252 routed, 78,252 (38.0%) over; the top 26,752 (191.1%) over its 14,000 placed | cell counts |
| SRAMs | 48 | 48 | top sign-off, macros |
| Slice utilization at start | 56% | 51.40% by the clipped measure (open; 1.0 read 55.3% with full keep-out rings) | utilization check |
| SLVT share | at most 35% | slice 2.2%, top 11.3%, flat 3.8% | Vt mix check |
| H-tree tap arrival spread | 20 ps | 4.4 ps at SS, 5.3 ps at FF | clock tree check |
| Insertion delay, root to flop | 600 ps | 517.1 ps at SS, 358.6 ps at FF | clock tree check |
| Skew at flops, both levels | 100 ps | 112.4 ps at SS (open), 94.4 ps at FF, with 5% OCV in full | clock tree check |
| Hold buffers | at most 10% of cell area | top 9.06%, slice 2.79%, flat 4.10% | hold buffer check |
| Static IR drop, slice + top | 3% per rail | 1.59% on VDD, 1.76% on VSS (slice 0.32% and 0.42%, top 1.27% and 1.34%) | sign-off ir, IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | sign-off mutants (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.7% and 99.5% | sign-off coverage |

| Level | Requirements | Synthesized | Placed | Routed | Over at placement |
|---|---|---|---|---|---|
| Slice | 24,000 | 23,881 | 26,039 | 29,169 | 2,039 (8.5%) |
| Top | 14,000 | 25,733 | 40,752 | 50,900 | 26,752 (191.1%) |
| Block (8 slices and the top) | 206,000 | 216,781 | 249,064 | 284,252 | 43,064 (20.9%) |

Cells. The block is 43,064 cells (20.9%) over the requirements' about 206,000 at placement, and
78,252 cells (38.0%) over once routed. The slice is 2,039 cells (8.5%) over its 24,000 at
placement, and the top 26,752 cells (191.1%) over its 14,000, so the top makes most of the overage.
`N_ENTRIES` is 192, the smallest the specification accepts. The top synthesizes to 25,733 cells
because its notice FIFOs, burst table and relay registers hold about 10,000 flops, and most flops
need an inverter beside them, since the library's flops have only an inverted output. Layout then
adds the repeaters of the strip's long nets (14,984 in the placed top), hold buffers (12,171 in the
routed top, 7,906 of them on chains that end only at scan pins), port buffers and the clock trees.
No function was cut, and the specification's planned sizes are corrected to such counts
(doc/plan.rst, Levels and sizes, with a figure for each cause, from the development build of
2f84c9e). The counts leave out fill, tap and decap cells and the macros (`make cell-counts`).

## Open

* Slice utilization at start is 51.40% by the clipped measure, not 56%. Eight smaller outlines
  were tried, three of them at 56% by this measure, and none is adopted (runs/slice_outline.rst).
* The responses' hold budget of 45 ps is not kept at FF in one placement, `u_slice4`, at -54.5 ps.
  Its capture registers are also the block's latest flops, and skew at flops is 112.4 ps at SS
  against 100 (runs/burst_base_scan_en.rst, runs/top_leaf_clock.rst).
* The hand-off SDCs still source the sign-off command's own script to resolve the port budgets'
  reference register, so a timer without it stops there.
* Thin margins: top hold +5.4 ps at FF, flat hold +5.4 ps at FF, slice hold +7.0 ps at FF (m).
* The east branch of the H-tree is detoured by the router through the congested east half of the
  strip; the ECO's tap balance mends its arrival (runs/closure.rst), but the route is not fixed.
* The top's DRC ran on 258 of its 1,288 windows and the slice's on 36 of 132, as the sign-off
  command samples them.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's function checks at both levels (bench, coverage and mutants), the
slice flow through placement with its equivalence check, the floorplan and guard checks, the
slice's placed views, the top through placement, and the early sign-off of both levels. Other
targets: `make synth-slice synth-top`, `make slice-finish` (slice to GDS and its routed views),
`make top-finish` (top to merged GDS, through the route and the two ECO rounds on the routed top),
`make top-ir` (drop estimate of the placed top), `make top-port-hold` (hold at FF in shift mode from `scan_en` into the `apb_clk` chain), `make top-routed-picture`, `make signoff` (every
level, then the own checks and the cell counts), `make checks` and `make checks-bad`,
`make cell-counts`, `make handoff` (the views for chip integration in build/handoff, with a
manifest; doc/integration.rst) and `make check-handoff-flat` (the delivered flat views timed
against the sign-off run's flat timing), `make bench`, `make model` (protocol models; needs the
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
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table, run records and layout pictures |
| tools/ | the tool layer |

# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**State: not signed off.** One `make signoff` from an empty build folder, at commit 5cdab3f, gave
SIGNOFF PASS at the slice (28 checks) and at the top (30 checks), and every own check passed but
three, which keep the design from being signed off: the slice starts at 55.3% utilization against
56%, the slice outputs' hold budget of -20 ps is not kept at FF in every placement (the flat timing
itself meets), and the H-tree's tap spread (35.9 ps against 20) and the skew at flops at SS
(113.1 ps against 100) are missed. The clock misses are new in this run: the first run from an
empty folder, of 5557da9, met them (7.5 and 93.8 ps), and the fix that lets shift mode time the
scan enable moved the slice's insertion delay, which the top's routed H-tree did not follow. All
three are listed in `signoff/pending` with their figures and causes. The runs are recorded in
runs/closure.rst, and every figure below comes from the run of 5cdab3f. The RTL is frozen at
0c0c2bc (doc/plan.rst, RTL freeze).

## Targets and results

"Sign-off" figures come from the installed `signoff` command, the others from the project's own
checks (checks/README.rst). Figures marked (m) rest on the fakeram and fakeregfile models, which
have a typical view only, and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +29.8 ps slack (m) | slice sign-off |
| Hold at FF, slice | 0 ps slack | +9.1 ps (m) | slice sign-off |
| Setup at SS, top | 909 ps | +33.2 ps slack | top sign-off |
| Hold at FF, top | 0 ps slack | +5.1 ps | top sign-off |
| Slew at SS, top | 320 ps | no pin over the limit | top sign-off |
| Flat timing, both levels, functional | met at SS and FF | setup +36.8 ps at SS and +182.9 ps at FF, hold +27.7 ps at SS and +6.8 ps at FF (m) | flat timing |
| Flat timing, shift mode | met at SS and FF | setup met, hold +28.7 ps at SS and +10.8 ps at FF (m) | flat timing |
| Slice port budgets, eight placements | the slice's budgets | met at SS (least margin 42.5 ps); at FF the outputs into the top's capture registers miss, worst -43.4 ps against -20 (open) | port budget check |
| Handles compared per cycle | 8 | 8.000 | top sign-off, bench |
| Descriptors filled per cycle | 1 | 1.000 | top sign-off, bench |
| Descriptors returned per cycle | 2 | 2.000 | top sign-off, bench |
| Lookup latency without contention | 10 cycles | 9 cycles | top sign-off, bench |
| Cells | about 206,000 | see the table below | cell counts |
| SRAMs | 48 | 48 | top sign-off, macros |
| Slice utilization at start | 56% | 55.3% (open) | utilization check |
| SLVT share | at most 35% | slice 3.4%, top 11.1%, flat 4.8% | Vt mix check |
| H-tree tap arrival spread | 20 ps | 35.9 ps at SS, 33.0 ps at FF (open) | clock tree check |
| Insertion delay, root to flop | 600 ps | 521.0 ps at SS, 349.7 ps at FF | clock tree check |
| Skew at flops, both levels | 100 ps | 113.1 ps at SS (open), 85.3 ps at FF, with 5% OCV in full | clock tree check |
| Hold buffers | at most 10% of cell area | top 9.55%, slice 2.61%, flat 4.08% | hold buffer check |
| Static IR drop, slice + top | 3% per rail | 1.62% on VDD, 1.81% on VSS (slice 0.35% and 0.48%, top 1.27% and 1.34%) | sign-off ir, IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | sign-off mutants (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.7% and 99.5% | sign-off coverage |

| Level | Planned | Synthesized | Placed | Routed |
|---|---|---|---|---|
| Slice | 24,000 | 23,996 | 26,060 | 29,167 |
| Top | 14,000 | 25,587 | 40,882 | 51,734 |
| Block (8 slices and the top) | 206,000 | 217,555 | 249,362 | 285,070 |

Cell counts leave out fill, tap and decap cells and the macros (`make cell-counts`). The design is
6% over the planned count at synthesis with `N_ENTRIES` at 192, the smallest the specification
accepts: the top's notice FIFOs, burst table and relay registers make it larger than planned
(runs/n_entries.rst), and placement adds repeaters on the strip's long nets (doc/plan.rst). No
function was cut.

## Open

* Slice utilization at start is 55.3%, not 56%. The best smaller outline starts at 56.04% and
  passes the slice's sign-off, but the top built on it failed slews and reached 9.95% hold
  buffers (runs/slice_outline.rst).
* The slice outputs' hold budget of -20 ps is not kept at FF: the top's capture registers take
  their clock up to 40 ps after each slice's reference. Flat hold meets, on the slices' own
  surplus and the top's hold buffers. The budget is to be derived from the measured arrivals.
* The H-tree's tap spread is 35.9 ps at SS and 33.0 ps at FF against 20, and the skew at flops
  113.1 ps at SS against 100. The H-tree stage balanced the taps to 6.8 ps at global route with a
  36.8 ps delay buffer ahead of the first split, but the routed tree left 33.4 ps, which the ECO's
  tap balance does not recover (runs/closure.rst).
* Thin margins: top hold +5.1 ps at FF, flat hold +6.8 ps at FF, and the top's hold buffers at
  9.55% of its cell area against 10%.
* The top's DRC ran on 258 of its 1,288 windows and the slice's on 36 of 132, as the sign-off
  command samples them.
* No release has been made: `signoff run --release` was not run, and the hand-off views
  (`make handoff`) are built and timed flat (runs/closure.rst) but not yet delivered as a release.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the sign-off command's function checks at both levels (bench, coverage and mutants), the
slice flow through placement with its equivalence check, the floorplan and guard checks, the
slice's placed views, the top through placement, and the early sign-off of both levels. Other
targets: `make synth-slice synth-top`, `make slice-finish` (slice to GDS and its routed views),
`make top-finish` (top to merged GDS, through the route and the two ECO rounds on the routed top),
`make top-ir` (drop estimate of the placed top), `make top-routed-picture`, `make signoff` (every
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
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
| tools/ | the tool layer |

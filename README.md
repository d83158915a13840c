# Polonaise-SRT

The shader resource table preload block of a tile-based mobile GPU front end, in ASAP7 at
1.1 GHz. The command processor streams bind tables into it on a 512-bit link. Eight copies of
one hardened slice (`srt_slice`, six SRAMs each, 48 in all) keep the slots, their version
chains and the descriptors. The top (`srt`) in the strip between the two rows of slices counts
tile references per epoch, fetches descriptors over a 256-bit AXI4 read master, carries them to
the slices on a registered ring and answers two tile-dispatcher ports.

![Routed top: two rows of four slices with the strip between them](runs/top_routed.png)

**Release 1.0, built and judged at commit 4772598; not signed off in full.** One `make signoff` from
an empty build folder, at commit 4772598 in a clean clone beside the project's lock, gave SIGNOFF
PASS at the slice (29 checks, the lock and the record compared) and at the top (31 checks), and
every own check passed but two, which keep the design from being signed off: the slice starts at
55.3% utilization against 56%, and the responses' hold budget of 45 ps out of the slice is not kept
at FF in four of the eight placements (worst -50.6 ps; the flat timing itself meets, +2.5 ps at FF).
Both are listed in `signoff/pending` with their figures and causes. The clock tree misses of the run
before (tap spread 35.9 ps, skew 113.1 ps) are mended: 9.3 ps and 99.1 ps at SS. `signoff run
--release` gave SIGNOFF PASS at both levels (29 and 31 checks), since the two misses are the
project's own checks. The release, its views and its known limitations are in doc/release.rst, the
runs in runs/closure.rst, and every figure below but the cell counts comes from the release run of
4772598. The RTL is frozen at 0c0c2bc (doc/plan.rst, RTL freeze).

**Since 1.0, not yet a release.** The top's registers at each slice's ports now hang on a leaf
tree beside that slice's tap, and the slice's port budgets come from that plan; the utilization
check now measures the free area as the die less the union of macros and keep-outs clipped to the
die, which puts the slice's start at 51.40%, not 55.3% (1.0's figure counted 518.4 um2 of keep-out
outside the die or on another macro). On the development build of b492b64 the top routes at +39.7
ps setup and +5.9 ps hold, flat timing meets, and the port budget check passes in every placement
at SS and in seven of eight at FF; u_slice3's leaf comes out late, which misses its responses' hold
budget (-54.0 ps) and puts skew at flops at 104.6 ps at SS against 100. The sign-off command gave
the slice of that build SIGNOFF PASS (+26.5 ps setup, +7.0 ps hold), but failed the top on slews
(16 pins over 320 ps at SS, worst 487 ps, behind route-stage hold buffers into `u_slice3`'s command
lane) and on hold in shift mode (-0.8 ps, `scan_in[35]` into the crossing registers), so the flow on
main does not sign off the top at present. These figures are in runs/top_leaf_clock.rst; the table below keeps the release run's, but for the utilization and cell
rows. No `make signoff` from an empty folder has been run on these changes.

## Targets and results

"Sign-off" figures come from the installed `signoff` command, the others from the project's own
checks (checks/README.rst). Figures marked (m) rest on the fakeram and fakeregfile models, which
have a typical view only, and are estimates.

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup at SS, slice | 909 ps | +20.1 ps slack (m) | slice sign-off |
| Hold at FF, slice | 0 ps slack | +1.9 ps (m) | slice sign-off |
| Setup at SS, top | 909 ps | +12.6 ps slack | top sign-off |
| Hold at FF, top | 0 ps slack | +2.0 ps | top sign-off |
| Slew at SS | 320 ps | no pin over the limit; worst 262.9 ps at the top, 245.1 ps in the slice | sign-off electrical |
| Flat timing, both levels, functional | met at SS and FF | setup +10.3 ps at SS and +196.9 ps at FF, hold +22.0 ps at SS and +2.5 ps at FF (m) | flat timing |
| Flat timing, shift mode | met at SS and FF | setup met, hold +22.0 ps at SS and +8.0 ps at FF (m) | flat timing |
| Slice port budgets, eight placements | the slice's budgets | met at SS (least margin 15.9 ps, ring out of `u_slice3`); at FF the responses miss their 45 ps in four placements, worst -50.6 ps at `rsp_data[215]` of `u_slice0` (open); every other output and every input meets | port budget check |
| Handles compared per cycle | 8 | 8.000 | top sign-off, bench |
| Descriptors filled per cycle | 1 | 1.000 | top sign-off, bench |
| Descriptors returned per cycle | 2 | 2.000 | top sign-off, bench |
| Lookup latency without contention | 10 cycles | 9 cycles | top sign-off, bench |
| Cells | about 206,000 as placed | 248,479 placed, 42,479 (20.6%) over; 289,651 routed, 83,651 (40.6%) over; the top 26,167 (186.9%) over its 14,000 placed (first development build of 24 December 2026, 2f84c9e) | cell counts |
| SRAMs | 48 | 48 | top sign-off, macros |
| Slice utilization at start | 56% | 51.40% by the clipped measure (open; 1.0 read 55.3% with full keep-out rings) | utilization check, development build |
| SLVT share | at most 35% | slice 2.6%, top 8.9%, flat 3.7% | Vt mix check |
| H-tree tap arrival spread | 20 ps | 9.3 ps at SS, 3.6 ps at FF | clock tree check |
| Insertion delay, root to flop | 600 ps | 526.6 ps at SS, 351.7 ps at FF | clock tree check |
| Skew at flops, both levels | 100 ps | 99.1 ps at SS, 81.9 ps at FF, with 5% OCV in full | clock tree check |
| Hold buffers | at most 10% of cell area | top 8.83%, slice 4.11%, flat 5.10% | hold buffer check |
| Static IR drop, slice + top | 3% per rail | 1.58% on VDD, 1.64% on VSS (slice 0.31% and 0.31%, top 1.27% and 1.34%) | sign-off ir, IR split check |
| Mutants caught | 26 of 30, 14 of 20 | slice 28 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | sign-off mutants (runs/mutants.rst) |
| Coverage, lines and branches | 90% | slice 100% and 100%, top 99.7% and 99.5% | sign-off coverage |

| Level | Requirements | Synthesized | Placed | Routed | Over at placement |
|---|---|---|---|---|---|
| Slice | 24,000 | 23,881 | 26,039 | 29,169 | 2,039 (8.5%) |
| Top | 14,000 | 25,587 | 40,167 | 56,299 | 26,167 (186.9%) |
| Block (8 slices and the top) | 206,000 | 216,635 | 248,479 | 289,651 | 42,479 (20.6%) |

Cells. The block is 42,479 cells (20.6%) over the requirements' about 206,000 at placement, and
83,651 cells (40.6%) over once routed. The slice is 2,039 cells (8.5%) over its 24,000 at
placement, and the top 26,167 cells (186.9%) over its 14,000, so the top makes most of the overage.
`N_ENTRIES` is 192, the smallest the specification accepts. The top synthesizes to 25,587 cells
because its notice FIFOs, burst table and relay registers hold about 10,000 flops, and most flops
need an inverter beside them, since the library's flops have only an inverted output. Layout then
adds the repeaters of the strip's long nets (14,551 in the placed top), hold buffers (12,957 in the
routed top, 8,658 of them on the scan chains), port buffers and the clock trees. No function was
cut, and the specification's planned sizes are corrected to these counts (doc/plan.rst, Levels and
sizes, with a figure for each cause). The counts leave out fill, tap and decap cells and the macros
(`make cell-counts`), and come from the first development build of 24 December 2026 (2f84c9e), the release flow
with a new leaf tree for the top's clock. The release run will refresh them.

## Open

* Slice utilization at start is 51.40% by the clipped measure, not 56%. Eight smaller outlines
  were tried, three of them at 56% by this measure, and none is adopted (runs/slice_outline.rst).
* The responses' hold budget of 45 ps is not kept at FF in the release run in four placements
  (worst -50.6 ps). With the leaf trees since then it misses in one, `u_slice3`, at -54.0 ps, whose
  leaf also puts skew at flops at 104.6 ps at SS against 100 (runs/top_leaf_clock.rst).
* The top of the development build of b492b64 fails sign-off on slews and on a shift-mode hold
  path (runs/top_leaf_clock.rst, Sign-off on the second build).
* The hand-off SDCs still source the sign-off command's own script to resolve the port budgets'
  reference register, so a timer without it stops there.
* Thin margins: slice hold +1.9 ps at FF into a RAM (m), top hold +2.0 ps at FF (shift mode,
  `scan_en` into the command lanes), flat hold +2.5 ps at FF, top setup +12.6 ps on the AXI read
  data, skew at flops 99.1 ps against 100.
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
| doc/ | specification, interface, integration notes, design review, release notes |
| runs/ | run table, run records and layout pictures |
| tools/ | the tool layer |

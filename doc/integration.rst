===============================
Polonaise-SRT integration notes
===============================

The shader resource table preload block ``srt`` is delivered as one hard block in ASAP7. It runs
on a core clock ``clk`` of 1.1 GHz (909 ps at SS, 0.63 V, 100 C) and an APB clock ``apb_clk`` of
100 MHz that is asynchronous to it. Inside it, eight placements of one hardened slice
(``srt_slice``, instances ``u_slice0`` to ``u_slice7``, six SRAMs each) stand in two rows, and the
top's own logic fills the strip between them. What the block does at its pins is specified in the
interface description (Polonaise-SRT interface), and the floorplan, clocking and power are derived
in the specification (Polonaise-SRT specification).

Every figure that a run produced is kept in the tables `Figures`_ and `Open items`_, each with the
commit and the run that gave it. They come from the release run of 1.0, one ``make signoff`` from
an empty build folder at 4772598 (runs/closure.rst, doc/release.rst), which gave SIGNOFF PASS at
both levels and missed two own checks, so the block is not signed off in full.


Outline and pins
================

The outline is 459.702 by 272.160 um (125,112.5 um\ :sup:`2`) and was fixed at RTL freeze
(specification, section RTL freeze). Row A of four slices lies north of the strip at R0, with slices
3, 2, 1 and 0 from west to east, and row B lies south of it at R180, with slices 4, 5, 6 and 7. A
slice is 102.924 by 113.400 um, the strip is 45.36 um high (y = 113.40 to 158.76 um), and the
channels between slices are under 10 um.

The top routes its signals on M2 to M7 and its clock nets on M4 to M7, with the clock trunk and the
strip's long buses on M6 and M7 over the slices. Slices route on M1 to M5. M8 and M9 carry only
the block's supply mesh, which covers the whole outline. The block's LEF therefore blocks M1 to M7
over the outline, gives the M8 straps as obstructions, and leaves M9 free but for the supply pins.

All signal pins are on the west and east edges, on the horizontal layers M4 and M6. The floorplan
script (``flow/top/floorplan.tcl``) gives each group of ports a span of its edge, and the pin
placer chooses each pin's place and layer within that span. The exact places are therefore held
only by the layout, the block's LEF and its pin table (`Hand-off views`_), and they can move
whenever the top is placed again. The north and south edges have no pins.

.. list-table::
   :header-rows: 1
   :widths: 17 33 7 15 16 12

   * - Group
     - Ports
     - Bits
     - Edge
     - Span (y, um)
     - Layers
   * - Core clock
     - ``clk``
     - 1
     - west
     - 136.08, the strip's middle
     - M6
   * - Dispatcher ports
     - ``disp0_*``, ``disp1_*``
     - 566
     - west, by row B
     - 1.00 to 112.40
     - M4, M6
   * - Control
     - ``rst_n``, ``cmd_valid``, ``cmd_ready``, ``cmd_row``, ``cmd_mask``, ``cmd_last``,
       ``cmd_epoch``, ``tile_*``, ``apb_clk`` and every ``apb_*`` port, ``scan_*``
     - 199
     - west, by the strip
     - 113.40 to 158.76
     - M4, M6
   * - Command link data
     - ``cmd_data``
     - 512
     - west, by row A
     - 159.76 to 271.16
     - M4, M6
   * - AXI4 read master
     - ``axi_*``
     - 332
     - east, by the strip
     - 103.40 to 168.76
     - M4, M6
   * - Supply
     - ``VDD``, ``VSS``
     - 
     - face of the block
     - whole outline
     - M9 (see `Power`_)

The bit counts follow the port widths of the interface description, 1,610 signal pins in all.


Clock
=====

``clk`` enters at the west pin. A scripted H-tree (``flow/top/htree.tcl``) starts at a root buffer
3 um inside the pin and runs east along the middle of the strip to a first split, which lies midway
between two branch points, each of them midway between its two columns of slices. Each branch
buffer drives the four taps of its two columns. A tap stands just outside each slice's clock pin,
which sits at the middle of the slice's strip edge. Every slice is thus reached through the same
chain of buffers (a BUFx16f root, feed repeaters at most 120 um apart, BUFx16f splits and
branches, and a BUFx12f tap) and the same length of wire. The trunk nets are routed on M6 and M7
at twice the usual width and spacing, and no later repair may move, resize or buffer them.

The top's own tap leaves the trunk at the first split, or just ahead of it where the top's tree is
the slower, and feeds a conventional tree in the strip. The two ECO rounds on the routed top
balance that tree against the slices on the extracted routes. They put a trim buffer ahead of the
top's tap and at the earliest leaves, and change the threshold flavour of clock buffers above the
top's earliest and latest registers. ``apb_clk`` has a small tree of its own from its pin, which
drives only the APB side of the crossing.

What the chip's clock must deliver
----------------------------------

The functional constraints define ``clk`` at its pin with no source latency and no clock
transition, and they drive every input, the clock included, from a BUFx4_ASAP7_75t_R. The chip
must drive the pin at least as strongly, and the block's 25 ps of setup uncertainty and 8 ps of
hold uncertainty must cover the jitter of the clock that it delivers.

The block's insertion delay from the pin to its flops is given in `Figures`_. Note that every port
budget of the block counts from the mean clock arrival at the block's registers, not from the pin
(the constraints take the reference with ``at_mean_arrival``). The chip's registers on the block's
ports must therefore see the clock edge when the block's registers do on average, so the chip
balances its own tree to the block's mean register latency, not to its pin. The records give the
latest arrival of the signed-off build, but neither its mean register latency nor the transition
at the pin (see `Open items`_).


Power
=====

The block takes VDD and VSS from bumps over its whole outline on its own mesh. M8 straps are
0.6 um wide at a 3.24 um pitch and run east to west, and M9 straps are 1.6 um wide at a 5.4 um
pitch and run north to south, VDD and VSS alternating. Via stacks run from M8 down to the strip's
M5 straps (0.12 um at 2.7 um) and to every slice's M5 supply pins (0.216 um at 4.32 um), and M6 and
M7 carry power only in those stacks. The M9 straps are the block's supply pins.

The grid and its drop figures assume this bump pattern:

* 16 um pads on a 25 um square grid, the first pad centred at (12.5, 12.5) um
* VDD and VSS alternating like a chessboard, with VDD at the south-west corner, so that each
  rail's pads lie 50 um apart along either axis
* 18 columns by 11 rows, 99 pads a rail
* each pad feeding every M9 strap of its own net under it, at five points over its height

The grid stage writes these feed points, and ``signoff/srt.power.toml`` holds the copy that the
sign-off command reads and compares with the build. A chip bump map that differs from this one
must be given to the block's drop analysis again.

The specification allows 3% of static drop on each rail. Because the drops of the two levels add,
1.0% goes to the slice (from its M5 pins to its cells) and 2.0% to the top (from the bumps to the
slice pins and the strip's cells). Each SRAM counts as 2.5 mW. The top's analysis sees each slice
only through its M5 pins and draws the slice's current there. The measured split is given in
`Figures`_. The budget starts at the bumps, so the drop in the package and in the chip's supply up
to the bumps is outside it, and it was not measured.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 44

   * - Reset
     - Clock
     - Applied
     - Resets
   * - ``rst_n``
     - ``clk``
     - low for at least 4 ``clk`` cycles
     - the core domain, except the AXI keeper and the configuration registers
   * - ``apb_rst_n``
     - ``apb_clk``
     - low for at least 4 ``apb_clk`` cycles
     - the APB side of the crossing. The configuration registers and counters keep their values
   * - both together
     - both
     - both low at once for at least 4 cycles of each clock
     - everything, the AXI keeper and the configuration registers included

Both resets are active low and may be asserted and released without regard to the clocks. Each
passes a two-flop synchronizer in its own domain, and ``apb_rst_n`` passes a second one in ``clk``
for the AXI keeper, so both clocks must run while a reset is applied. The block acts on a change
two or three cycles after it reaches the pin. The constraints still time each reset pin to its
synchronizer, ``rst_n`` with 364 ps outside the block and ``apb_rst_n`` with 5 ns of the
``apb_clk`` period, and they bound ``apb_rst_n`` into the core's synchronizer at 5,909 ps.

At power-up both resets must be applied together, because the AXI keeper and the configuration
registers (``DESC_BASE_LO``, ``DESC_BASE_HI``, ``MAX_BURST``) are reset only then. The L2 side must
be reset at the same time or have no read outstanding. The interface description sets no order for
the release of the two resets. The command processor's link logic, the dispatchers' ports and the
tile event source must be reset with ``rst_n``, since the block drops their transfers in flight
(interface description, section Resets). Inside the block, the top passes its synchronized core
reset to each slice through a register beside it, and the slice registers it again at its pin.


AXI4 read master
================

The block is a read-only AXI4 master of 256 bits on ``clk``, on the east edge. It has no write
channels and no ``ARLOCK``, ``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION`` or user ports, so the
interconnect must supply those. The constraints give the L2 side 500 ps of the period in each
direction, because the L2 sits across the GPU.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Value
   * - ``axi_arsize``
     - always ``3'b101`` (32 bytes)
   * - ``axi_arburst``
     - always ``2'b01`` (INCR)
   * - ``axi_araddr[4:0]``
     - always 0, since the descriptor base is 32-byte aligned
   * - ``axi_arlen``
     - 0 to 7, at most ``MAX_BURST`` beats less one, with bits 7:3 always 0
   * - ``axi_arid``
     - 4 bits. Never two bursts with one ID outstanding, and at most 16 in all, so at most 128
       beats are outstanding
   * - ``axi_rready``
     - high except while both resets are applied

A burst never crosses a 4 KB boundary. Beats of different IDs may interleave in any order, and the
beats of one ID must come in address order. A beat whose ``axi_rresp`` is not OKAY marks its
descriptor as failed. A beat for an ID with no burst outstanding breaks the protocol, and the
block's behaviour is then not specified.

The AXI keeper is not reset by a core reset alone. An AR that is valid but not yet taken keeps
``axi_arvalid`` and its fields until ``axi_arready``. During the core reset, and after it until
every burst taken has ended with ``axi_rlast``, ``axi_rready`` stays high, every beat is dropped
and the core is held in reset. ``cmd_ready`` and both ``dispN_req_ready`` then rise within 8
cycles of ``rst_n`` rising when no read was outstanding. While both resets are applied,
``axi_arvalid`` and ``axi_rready`` are low.


APB port and its crossing
=========================

The APB port follows APB3 on ``apb_clk`` with a 12-bit byte address and 32-bit data. It does not
read ``apb_penable``, and ``apb_pready`` is high within 8 ``apb_clk`` cycles of the start of the
access phase. The registers live in the core domain, so every access crosses to ``clk`` and back
through a toggle request and acknowledge, each through its own two-flop synchronizer. The address,
direction and write data are held from ``apb_psel`` until the acknowledge returns, and the core's
answer is held until the next request.

The constraints give the APB side 5 ns of its 10 ns period in each direction. Each crossing is
bounded by one core period (909 ps) without clock latencies. Its hold check is dropped, because the
clocks keep no phase relation, for every path from ``apb_clk`` and for the paths from the core
side's handshake registers, so a port timed on ``clk`` keeps its hold check into the ``apb_clk``
registers. The chip may take ``apb_clk`` from any source asynchronous to ``clk``.


Scan
====

Every flop is on a chain of its own clock domain, and ``scan_mode`` opens the test enable of every
clock gate. The chains are stitched by location after a first placement, so their order belongs to
each build. A scan flop has only an inverted output, so a chain inverts at every flop.
``make check-scan-shift`` prints the length and inversion of every chain of the build that it
reads, into ``build/checks/scan/chains.log``. The lengths below are those of the release run of
4772598, where chains 33, 35, 37 and 38 invert from end to end.

.. list-table::
   :header-rows: 1
   :widths: 22 26 24 28

   * - Chains
     - Clock
     - Ports
     - Length
   * - 32, chain ``c`` of slice ``s`` at bit ``4*s+c``
     - ``clk``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 1,472 flops each
   * - 7 of the top's own flops
     - ``clk``
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - 1,896 or 1,897 flops each
   * - 1 of the top's own flops
     - ``apb_clk``
     - ``scan_in[39]``, ``scan_out[39]``
     - 86 flops

In shift mode both clocks run at 10 ns, with ``scan_mode`` held high and ``scan_en`` free, so
that the scan enable tree is timed from its port into every scan flop and clock gate. Every port
then takes 40% of its clock (4 ns) outside the block, with a minimum of 0, against ``apb_clk`` for
the APB ports and chain 39, against both clocks for ``scan_en``, which also enables chain 39, and
against ``clk`` for all others. No chain mixes the two clocks, which
keep no phase relation in shift either. In functional mode ``scan_en`` and ``scan_mode`` are held
low and the paths from ``scan_in`` and to ``scan_out`` are cut. Shift mode with ``scan_en`` free
times the shift-to-capture change of the enable and the capture paths at the 10 ns shift clock, so
at-speed capture is not timed.


Modes and constraints
=====================

.. list-table::
   :header-rows: 1
   :widths: 10 12 36 12 12 18

   * - Mode
     - Level
     - Constraints
     - ``clk``
     - ``apb_clk``
     - ``scan_en``, ``scan_mode``
   * - func
     - ``srt``
     - ``constraints/srt_func.sdc``
     - 909 ps
     - 10 ns
     - 0, 0
   * - shift
     - ``srt``
     - ``constraints/srt_shift.sdc``
     - 10 ns
     - 10 ns
     - free, 1
   * - func
     - ``srt_slice``
     - ``constraints/srt_slice_func.sdc``
     - 909 ps
     - 
     - 0, 0
   * - shift
     - ``srt_slice``
     - ``constraints/srt_slice_shift.sdc``
     - 10 ns
     - 
     - free, 1

Every file sets 25 ps of setup and 8 ps of hold uncertainty, 5% of on-chip variation on cells and
nets, 10% on the SRAMs, a BUFx4_ASAP7_75t_R driving every input and 5 fF on every output. Setup is
closed at SS and hold at FF, and sign-off times both modes at every corner. The port budgets of
the functional mode, counted from the mean clock arrival at the block's registers, are these:

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Interface
     - Ports
     - Outside the block, max
     - Min
   * - Command link
     - ``cmd_*``
     - 400 ps
     - 0
   * - Dispatchers, tile events
     - ``disp0_*``, ``disp1_*``, ``tile_*``
     - 365 ps
     - 0
   * - AXI4
     - ``axi_*``
     - 500 ps
     - 0
   * - APB
     - ``apb_*``
     - 5 ns on ``apb_clk``
     - 0
   * - Core reset, scan
     - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[38:0]``, ``scan_out[38:0]``
     - 364 ps
     - 0
   * - Scan on ``apb_clk``
     - ``scan_in[39]``, ``scan_out[39]``
     - 4 ns on ``apb_clk``
     - 0

The slice's constraints hold one set of port budgets for all eight placements. In the functional
mode they give 500 ps outside the slice to every input and output but ``rsp_valid`` and
``rsp_status``, which get 600 ps. Every input may change 20 ps before the slice's mean clock. Every
output captured in the band beside the slice holds 45 ps after it, the ring's outputs hold 35 ps
and ``scan_out`` 20 ps. In shift mode every port gets 40% of the period, with the same minimums
(specification, section Slice port budgets). They matter only where the top is laid out again.


What rests on the SRAM models
=============================

Each slice holds two ``fakeregfile_128x64`` and four ``fakeram_256x64``, 48 in the block. These are
the kit's abstract memories, with a LEF and a Liberty view at the typical corner only and no
layout. The constraints derate them by 10% early and late at every corner, in place of the 5% of
on-chip variation. These figures rest on them and are estimates:

* every path through a memory, so the slice's setup and hold, the slice's Liberty at SS, TT and
  FF, whose memory arcs are the typical view derated, and the flat timing of the block
* the slice's power, and with it every drop figure, with each memory at 2.5 mW
* DRC and LVS, because the memory cells are empty in the GDS and the checks stop at their LEF
  pins

Real memories of the same size and pins must be placed in their stead, and the block must then be
timed, powered and checked again with their views.


Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Figure
     - Limit
     - Result
     - Commit, run
   * - Setup slack at SS, top
     - 0 ps
     - +12.6 ps (``axi_rdata[174]`` into ``u_range.beat_data_q[174]``)
     - 4772598, release run, top sign-off
   * - Hold slack at FF, top
     - 0 ps
     - +2.0 ps (shift mode, ``scan_en`` into the command lanes)
     - 4772598, release run, top sign-off
   * - Setup slack at SS, slice
     - 0 ps
     - +20.1 ps
     - 4772598, release run, slice sign-off
   * - Hold slack at FF, slice
     - 0 ps
     - +1.9 ps (into ``u_desc_ram2``, on the RAM model)
     - 4772598, release run, slice sign-off
   * - Flat timing, functional mode
     - 0 ps
     - setup +10.3 ps at SS and +196.9 ps at FF, hold +22.0 ps at SS and +2.5 ps at FF
     - 4772598, release run, flat timing check
   * - Flat timing, shift mode
     - 0 ps
     - setup met, hold +22.0 ps at SS and +8.0 ps at FF
     - 4772598, release run, flat timing check
   * - Insertion delay, ``clk`` pin to latest flop
     - 600 ps
     - 526.6 ps at SS, 351.7 ps at FF
     - 4772598, release run, clock tree check
   * - Tap arrival spread over the eight slices
     - 20 ps
     - 9.3 ps at SS, 3.6 ps at FF
     - 4772598, release run, clock tree check
   * - Skew at flops, both levels, 5% OCV in full
     - 100 ps
     - 99.1 ps at SS, 81.9 ps at FF
     - 4772598, release run, clock tree check
   * - H-tree trunk
     - 
     - y = 136.07 um, first split at x = 229.90 um, branch points at x = 117.15 and 342.65 um
     - 4fb2784, top clock tree stage
   * - Slew at SS, top
     - 320 ps
     - no pin over the limit, worst 262.9 ps
     - 4772598, release run, top sign-off
   * - Hold buffers, top's cell area
     - 10%
     - 8.83%
     - 4772598, release run, hold buffer check
   * - Static drop, slice
     - 1.0%
     - 0.31% on VDD, 0.31% on VSS
     - 4772598, release run, slice sign-off
   * - Static drop, top
     - 2.0%
     - 1.27% on VDD, 1.34% on VSS
     - 4772598, release run, top sign-off
   * - Static drop, slice and top added
     - 3%
     - 1.58% on VDD, 1.64% on VSS
     - 4772598, release run, IR split check
   * - Power, whole block, each slice at its own run's figure
     - 
     - 422.4 mW
     - 4772598, release run, top sign-off
   * - Power, one slice
     - 
     - 50.4 mW
     - 4772598, release run, slice sign-off
   * - Lookup latency without contention
     - 10 cycles
     - 9 cycles
     - 4772598, release run, top sign-off bench
   * - Scan chains
     - 
     - 40 chains: 32 of 1,472 flops in the slices, 7 of 1,896 or 1,897 and one of 86 at the top
     - 4772598, release run, scan shift check


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Item
     - State
     - Commit, run
   * - Slice utilization at start
     - 55.29% of the area that macros and full keep-out rings leave, against 56%; by the union of macros and keep-outs clipped to the die, as the check now measures, 51.40% (``signoff/pending``); no smaller outline is adopted (runs/slice_outline.rst)
     - 4772598, release run, utilization check
   * - Slice output hold budget
     - the responses miss their 45 ps at FF in four placements, worst -50.6 ps at ``rsp_data[215]`` of ``u_slice0``; flat hold meets (``signoff/pending``)
     - 4772598, release run, port budget check
   * - Thin margins
     - slice hold +1.9 ps, top hold +2.0 ps, flat hold +2.5 ps at FF, top setup +12.6 ps, skew at flops 99.1 ps against 100 (`Figures`_)
     - 4772598, release run
   * - H-tree east branch
     - the router detours it through the congested east half of the strip; the ECO's tap balance mends the arrival (runs/closure.rst)
     - 4772598, release run
   * - DRC coverage
     - the deck ran on 258 of the top's 1,288 windows and on 36 of the slice's 132
     - 4772598, release run, both sign-off runs
   * - SRAM models
     - every figure that rests on them is an estimate (`What rests on the SRAM models`_)
     - 
   * - Clock at the pin
     - the transition at the ``clk`` pin and the mean register latency of the signed-off build are not recorded, nor is the insertion delay of ``apb_clk``, which the clock checks leave out
     - not measured
   * - Scan capture
     - capture and at-speed test are constrained in no mode
     - not timed
   * - Supply above the block
     - current per bump, drop in the package and electromigration on M8 and M9
     - not measured


Hand-off views
==============

``make handoff`` collects every view into ``build/handoff/``, with a manifest
(``build/handoff/manifest.tsv``) that lists each file with its view, level, corner, mode, commit,
the make target that builds it, its source and its checksum. It refuses to run when a final file
is missing or when the inputs of any layout stage have changed since that stage ran. The target
column below is the one that the manifest names. The kit gives one set of extraction rules for
every corner, so each level has one SPEF.

.. list-table::
   :header-rows: 1
   :widths: 26 36 12 10 16

   * - File in ``build/handoff/``
     - View
     - Level
     - Corner, mode
     - Target
   * - ``gds/srt_slice.gds``
     - GDS of the routed slice, with its memory cells empty
     - ``srt_slice``
     - 
     - ``slice-gds``
   * - ``gds/srt.gds``
     - GDS of the routed top with the slice's GDS merged into each of the eight instances
     - ``srt``
     - 
     - ``top-finish``
   * - ``lef/srt_slice.lef``
     - LEF of the slice as the top reads it (``build/srt_slice/routed_views/srt_slice.lef``),
       pins on M3 and M4, supply pins on M5, M1 to M5 blocked over the outline
     - ``srt_slice``
     - 
     - ``slice-routed-views``
   * - ``lef/srt.lef``
     - LEF of the whole block, outline and pins, M1 to M7 blocked, the M8 straps, supply pins on M9
     - ``srt``
     - 
     - ``handoff``
   * - ``lef/srt_pins.tsv``
     - pins of ``lef/srt.lef`` by side and layer
     - ``srt``
     - 
     - ``handoff``
   * - ``lib/srt_slice_SS.lib``, ``lib/srt_slice_TT.lib``, ``lib/srt_slice_FF.lib``
     - Liberty of the routed, extracted slice, one corner a session, with the scan arcs
     - ``srt_slice``
     - SS, TT, FF, func and shift
     - ``slice-routed-views``
   * - ``netlist/srt_slice.v``
     - routed Verilog
     - ``srt_slice``
     - 
     - ``slice-route``
   * - ``netlist/srt.v``
     - routed Verilog, slices as instances
     - ``srt``
     - 
     - ``top-eco``
   * - ``netlist/srt_flat.v``
     - flat Verilog with every slice expanded
     - block
     - 
     - ``handoff``
   * - ``spef/srt_slice.spef``
     - routed parasitics
     - ``srt_slice``
     - every corner
     - ``slice-route``
   * - ``spef/srt.spef``
     - routed parasitics
     - ``srt``
     - every corner
     - ``top-eco``
   * - ``spef/instances.tsv``
     - the eight slice instances, their origins and orientations, and the path under which each
       reads ``spef/srt_slice.spef``
     - ``srt``
     - 
     - ``handoff``
   * - ``spef/srt_flat.spef``
     - parasitics for ``netlist/srt_flat.v``
     - block
     - every corner
     - ``handoff``
   * - ``sdc/srt_func.sdc``, ``sdc/srt_shift.sdc``
     - constraints of the top (`Modes and constraints`_)
     - ``srt``
     - SS, TT, FF, func and shift
     - ``handoff``
   * - ``sdc/srt_slice_func.sdc``, ``sdc/srt_slice_shift.sdc``
     - constraints of the slice, one set for all eight placements
     - ``srt_slice``
     - SS, TT, FF, func and shift
     - ``handoff``

Two views stay in the repository and the manifest names them by their own path: the H-tree script
``flow/top/htree.tcl``, and the per-slice budget table, which is the specification's section Slice
port budgets.

Note that every SDC sources the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, which sets the reference register of the port budgets. A timer without it
must be given the same reference. ``make check-handoff-flat`` times the delivered flat netlist,
SPEF and SDC in both modes at SS and FF, each in a session of its own, and compares them with the
flat run of sign-off. On the release run of 4772598 it gave sign-off's flat slacks to 0.01 ps in
all four runs (runs/closure.rst).

=============================
Polonaise-SRT specification
=============================

The shader resource table preload block keeps the bind tables of the GPU front end on chip. It is
built in ASAP7 with one core clock ``clk`` at 1.1 GHz (909 ps at SS, 0.63 V, 100 C) and an APB
clock ``apb_clk`` at 100 MHz that is asynchronous to it. Eight copies of one hardened slice hold
the slots, their version chains and the descriptors. The top between them splits the command
link into lanes, counts tile references per epoch, turns allocations into AXI reads, carries the
returned descriptors to the slices on a ring, and serves two dispatcher ports.

What is seen at the pins, the register map and every ordering rule are in the interface
description (Polonaise-SRT interface). Figures that rest on the fakeram and fakeregfile models are
estimates.


Levels and sizes
================

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Level
     - Instances
     - Planned cells, placed
     - SRAMs
   * - ``srt_slice``
     - 8, ``u_slice0`` to ``u_slice7``
     - 26,000 each
     - 2 ``fakeregfile_128x64``, 4 ``fakeram_256x64``
   * - ``srt``
     - 1
     - 40,200 of its own
     - none

The requirements estimate about 206,000 cells and 48 SRAMs as placed, with 24,000 cells a slice
and 14,000 for the top. The block is 248,479 cells at placement, 42,479 cells (20.6%) over that
figure, and 289,651 cells routed, 83,651 (40.6%) over. We corrected the estimate, not the design,
because every cause below serves a function, a timing budget or the scan test that this
specification states. The planned sizes above are the measured placed counts, rounded.

The slice takes no parameter override, so the top ties the 3-bit strap ``slice_id`` of each copy
to its ring position. The sizing parameter is ``N_ENTRIES``, the descriptor entries per slice, 256
planned and 192 to 256 accepted. The first synthesis at 256 entries gave a slice of 28,528 cells,
about 68 cells an entry, because each of the 13 flops of an entry needs an inverter beside it and
each entry has two 4-bit drain comparators. ``N_ENTRIES`` is therefore 192, the smallest accepted
value, and the block is still over the estimate:

=============  ============  ===========  ========  ========  ======================
Level          Requirements  Synthesized  Placed    Routed    Over at placement
=============  ============  ===========  ========  ========  ======================
``srt_slice``  24,000        23,881       26,039    29,169    2,039 (8.5%)
``srt``        14,000        25,587       40,167    56,299    26,167 (186.9%)
Block          206,000       216,635      248,479   289,651   42,479 (20.6%)
=============  ============  ===========  ========  ========  ======================

The counts leave out fill, tap and decap cells and the macros, and the block is eight slices plus
the top. Each cell is counted once, by kind, from its master and from the name that the flow's
stage gives it:

=====================================  =======  =======  =======  =======  =======  =======
Kind                                   Slice                      Top
-------------------------------------  -------------------------  -------------------------
\                                      Synth.   Placed   Routed   Synth.   Placed   Routed
=====================================  =======  =======  =======  =======  =======  =======
Logic as synthesized                   13,525   12,512   12,180   9,553    9,968    9,822
Flop polarity inverters                4,435    4,160    4,124    2,444    2,029    1,988
Logic rebuilt by timing repair         0        1,410    1,715    0        0        236
Flops                                  5,888    5,888    5,888    13,362   13,362   13,362
Clock gates                            27       27       27       203      203      203
Clock gates cloned by the clock tree   0        0        176      0        0        0
Tie cells                              6        141      141      25       39       39
Timing repair buffers                  0        1,832    1,822    0        13,318   13,145
Slew and length repair buffers         0        65       65       0        1,233    1,436
Port buffers                           0        4        1,023    0        8        1,110
Hold buffers                           0        0        1,747    0        7        12,957
Clock tree buffers and inverters       0        0        228      0        0        1,978
Clock delay and trim buffers           0        0        0        0        0        23
Clock gate enable buffers              0        0        33       0        0        0
Total                                  23,881   26,039   29,169   25,587   40,167   56,299
=====================================  =======  =======  =======  =======  =======  =======

The figures come from ``make cell-counts`` (build/reports/cell_counts.tsv, cell_kinds.tsv and
buffer_groups.tsv) on the first development build of 24 December 2026 (2f84c9e), which is the release flow with a
new leaf tree for the top's clock. The release run will refresh them. Placed counts are taken
after detailed placement and routed counts on the final database. No cell was left unclassified.

Flops and their inverters. The library's flops have only an inverted output, and synthesis keeps
the polarity of every register so that equivalence checking can follow it. Most flops therefore
get an inverter on their output, and a few on their data input: 4,435 beside the slice's 5,888
flops and 2,444 beside the top's 13,362. After placement a few hundred fewer are counted, since
timing repair rebuilds some of them and puts a buffer between others and their flop. The top's
flops are the main reason that it synthesizes to 25,587 cells against the 14,000 estimated. Its
notice FIFOs, burst table and the relay registers beside each slice hold about 10,000 of them,
against the 3,100 named flops that the estimate assumed, and each of them carries a rate or a
timing budget that this specification states.

Repeaters on the strip's long nets. The strip's buses run along the die, over the slice rows,
so the top's placement adds 13,318 timing repair and 1,233 slew and length repair buffers.
By the net that each chain starts from, they serve the crossbar (4,319), the top's unnamed logic
(3,813), the ring data out of the slices (1,573), the command lanes (1,488), the scan nets
(1,295), the command link inputs (771) and the ring registers (632), and 660 sit on other nets.
The slice's placement adds 1,832 timing repair and 65 slew repair buffers, 343 of them on the scan
nets, and rebuilds 1,410 cells of logic in place of synthesized ones.

Hold buffers. Hold is repaired at FF with 5% OCV against the port budgets (Slice port budgets), and
in shift mode on every scan chain. The top's 12,957 hold buffers are 8,658 on the scan chains,
whose flop-to-flop hops have no logic to slow them, 1,436 on the command link inputs, 885 on the
unnamed logic, 772 on the AXI read inputs, 568 on the responses out of the slices and 638
elsewhere. The slice's 1,747 are 744 on paths from its unnamed logic, 502 on the ring inputs, 280
on its scan chains, 169 on the bind lane inputs and 52 elsewhere. Of these, 451 end at an output
port, where the outputs' hold budgets of 35 to 50 ps must be met.

Port buffers. Every slice port gets a BUFx2 of its own (387 inputs, 632 outputs and 4 scan
outputs, 1,023 in all), so that each pin of the slice's timing model has one driver or one load,
the same in all eight placements. The top buffers its own ports too (1,110).

Scan. Flops are swapped for scan flops in place, which adds no cell. Scan costs the buffers of the
scan enable and of the chains (343 in the slice and 1,295 in the top at placement), one buffer on
each scan output, and the hold buffers of the chains above.

Clock tree. The slice's tree has 228 buffers, and it clones 176 clock gates next to their
registers, with 33 buffers on their enables. The top's clock, the H-tree included, has 1,978
buffers, and 23 delay and trim buffers balance its taps and leaf roots.

Tie cells. Placement copies a tie cell that holds too many pins or too much wire, which takes the
slice from 6 to 141 tie cells and the top from 25 to 39.


Slice
=====

A slice owns the 128 slots whose number ends in its ``slice_id``. It compares each lane word with
the slot's handle, builds the new version chain on a mismatch, answers lookups at a fixed latency,
writes fills from the ring into its descriptor RAMs, and frees entries as epochs drain.

=====================  ==========================================================================
Unit                   Job
=====================  ==========================================================================
``srt_bind``           bind pipeline B0 to B5, with its bypasses and holds
``srt_lookup``         lookup pipeline L0 to L4 and the response register
``srt_entry_table``    state and epochs of every descriptor entry, drain compare
``srt_free_list``      set of free entries and the encoder that hands one out each cycle
``srt_fill``           ring register, fill buffer and RAM writes
=====================  ==========================================================================

Memories
--------

===================================  ======================  =================================================
Instance                             Macro                   Contents
===================================  ======================  =================================================
``u_handle_rf``                      ``fakeregfile_128x64``  current handle of each slot, by row
``u_chain_rf``                       ``fakeregfile_128x64``  version chain of each slot, four 16-bit versions
                                                             {valid, start epoch[3:0], entry[7:0], 3 zero bits},
                                                             newest in bits 15:0
``u_desc_ram0`` to ``u_desc_ram3``   ``fakeram_256x64``      bits ``64b+63:64b`` of each 256-bit descriptor,
                                                             addressed by entry
===================================  ======================  =================================================

The regfiles have one read and one write port and return the old word when a row is read and
written on the same edge. The RAMs have a single port, used by both lookup reads and fill writes.

Flop tables
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Table
     - Size
     - Flops
   * - Entry table
     - 256 entries x 13 bits: state (free, fetching, filled, error) 2, release-pending 1, start epoch 4, settled 1, retire epoch 4, retired 1
     - 3,328
   * - Slot valid
     - 128 x 1, cleared by reset because the regfiles are not
     - 128
   * - Slot refetch
     - 128 x 1, set by a failed fill, cleared by the slot's next mismatch
     - 128
   * - Free list
     - 256 free bits, the first stage's registers, a queue of picked entries
     - about 300
   * - Lane FIFO (B0)
     - 8 words x 77 bits {mask, last, epoch, row, handle}, with pointers
     - 624
   * - Bind pipeline B1 to B5
     - word, compare result, read chain, held chain, new chain, write data
     - 670
   * - Fill buffer
     - 2 words x 273 bits {valid, entry, row, error, data}
     - 546
   * - Ring register
     - 276 bits, the ring word
     - 276
   * - Lookup pipeline L0 to L3
     - {row, epoch, port, tag} in each stage, chain and settled flags in L2, entry and status in L3
     - 147
   * - Response register (L4)
     - {valid, port, tag, status[2:0], data[255:0]}
     - 265
   * - Port registers
     - bind input 78, drain input and four copies 25, notice output 80, credit, done and fill pulses
     - 190
   * - Epoch state
     - next epoch to bind 4, bound epochs not drained 5, oldest live epoch 4, mismatch wait count 3, notice credits 4
     - 20
   * - Total
     - 
     - about 6,600

The slice keeps a count of bound epochs not yet drained (0 to 16) beside its next epoch to bind,
because with 16 epochs bound and live the two 4-bit epoch numbers are equal, as they are with none.

Bind pipeline
-------------

The bind pipeline takes one lane word per cycle.

=====  ========================================================================================
Stage  Work
=====  ========================================================================================
B0     lane FIFO. A ``bind_credit`` pulse goes back to the top as each word leaves it
B1     read ``u_handle_rf`` at the row
B2     compare the handle with the regfile output or the bypass. A mismatch, an invalid slot or a
       set refetch flop makes the word a mismatch, which requests the chain read port
B3     chain read data, or the chain forwarded from B4, B5 or the write landing on the read edge.
       The settled flags of its four entries are looked up and registered
B4     build the new chain: push {epoch, new entry}, or replace the newest version in place when
       it has the same epoch, and drop dead versions. Check chain full, free list empty and notice
       credit. Retire the old newest version's entry with retire epoch = epoch - 1
B5     write both regfiles, set the entry to fetching, clear the refetch flop, send the notice
       {row, entry, handle}, and pulse ``bind_done`` for a word with ``bind_last``
=====  ========================================================================================

A match passes B3 to B5 without writing anything. A word without a handle (``bind_mask`` 0) only
carries ``bind_last`` through.

Bypasses. The regfiles have no write-through, so a word in B2 must see every older mismatch of
the same row that has not yet written: those in B3, B4 and B5, and the one whose write landed on
the very edge of its own read. The handle compare takes the handle of the youngest of them. B3
takes the chain the same way, from B4, B5 or the write that landed on its read edge. Only when none
of them is for the row is the regfile output used. For example, with a beat for row 5 on every
cycle and every beat a mismatch, each word takes its handle from B3 and its chain from B4.

Holds. B4 holds its word while the chain is full (four versions that live epochs can see), the free
list is empty, or no notice credit is left. The held word keeps its chain in a register and its
compare result latched. B4 and B3 both watch the drain broadcast while they hold, so that settled
flags and dead versions stay current. A word held in B3 behind a held B4 of the same row takes the
chain that B4 builds when B4 moves on. A mismatch in B2 requests the chain port only in the cycle
in which it can move on to B3. It yields to a lookup in L1, but after four cycles of waiting it
takes the port, and that lookup is replayed.

Retire. The retired entry is freed at once when its retire epoch has already drained, or when it
was replaced in place within one draw. Otherwise it waits for the drain of its retire epoch. A
retire and a drain of the same epoch can meet in B4 and the entry table in one cycle, and the
entry table then treats the retire as drained, so the entry is freed exactly once. No entry goes
back to the free list while its fetch is outstanding. Release then sets release-pending, and the
fill frees it.

A version is dead once the epoch before its successor's start has drained. The newest version is
never dead.

Free list
---------

The free list is the 256-bit set of free entries. A two-stage find-first encoder hands out one
entry a cycle. The first stage registers a find-first within each group of entries, the second
picks one group and moves its entry into a small queue that B4 takes from. A picked entry is
cleared from the set when it enters the queue, so the encoder's latency never costs a bind cycle.

``N_ENTRIES`` must exceed the 128 slots of a slice. A new entry is taken before the version it
replaces is released, so with no more entries than slots the oldest live draw could wait in B4 for
an entry while every entry holds one of its own versions, and nothing would free one. The pipeline
model shows this deadlock with two rows and two entries. At 192 entries it cannot happen.

Lookup pipeline
---------------

A lookup sampled at edge ``E`` is answered with the response register loaded at ``E+4``. Lookups
have priority at the chain read port and at the descriptor RAMs.

=====  ========  ==========================================================================
Stage  Edge      Work
=====  ========  ==========================================================================
L0     E         lookup input register {row, epoch, port, tag}
L1     E+1       ``u_chain_rf`` read at the row (inside the macro)
L2     E+2       chain data. The settled flags of its four entries are looked up and registered
L3     E+3       pick the newest version whose start is not newer than the epoch, check the
                 entry state and the bound epochs, and address the four RAMs (inside the macros)
L4     E+4       RAM data, or zeros, into the response register {valid, port, tag, status, data}
=====  ========  ==========================================================================

In L3 a start epoch counts as not newer when it is settled (its epoch has drained), or when it lies
at or before the lookup's epoch counted from the oldest live epoch. The bound flag of the lookup's epoch is sampled in the L1 cycle, together with
the chain read, and carried to L3. A flag sampled in L3 could pair a chain read from before a
draw's last write with a bound flag set after it. The slice returns
``LK_REPLAY_BUSY`` when a bind wrote the chain row in the L1 cycle or took the chain port, or when a
full fill buffer took the RAMs in the L3 cycle. It returns ``LK_REPLAY_FETCH`` for an entry still
fetching, and ``LK_REPLAY_UNBOUND`` when its epoch is not yet among its bound epochs.

The settled-flag lookup sits in its own stage because a 256-to-1 selection for four entries, the
pick and the RAM address fan-out do not fit one cycle after the regfile's 240 ps (the typical view
derated by 10%). L4 then has the RAM's 240 ps, about 60 ps of wire to the response register near
the strip edge, and setup.

Fills and drains
----------------

The ring register takes ``ring_in_*`` every cycle. A word whose slice field equals ``slice_id``
enters the two-word fill buffer and leaves ``ring_out_valid`` low. The oldest buffered word is
written into the four RAMs in the first cycle that no lookup is in L3. When the buffer is full it
takes the RAMs anyway, and the lookup in L3 is replayed. The same cycle sets the entry to filled,
or to error and the slot's refetch flop (unless the entry was released), or frees a released entry.
``rsp_fill_done`` pulses in the next cycle.

A drain arrives as {valid, epoch}, is registered at the slice pins and copied into four registers
for fan-out. In the next cycle all 256 entries compare it: a retired entry whose retire epoch
matches is freed, and an entry whose start epoch matches is settled.


Top
===

The top's units lie in the strip between the two rows of slices.

===================  ===========================================================================
Unit                 Job
===================  ===========================================================================
``srt_cmd``          link input register, epoch of each draw, lane split, per-slice bind credits,
                     ``cmd_ready``
``srt_epoch``        16 reference counters, current and oldest live epoch, drains in epoch order
``srt_range``        per-lane notice FIFOs, ranges of consecutive handles turned into INCR bursts,
                     burst table by ARID, R beats onto the ring
AXI keeper           AR register, count of bursts outstanding, beat drop and core hold after a
                     core reset, reset only by both resets
``srt_ring``         injection register at the east end, crossing register at the west end, return
                     check at the east end
``srt_xbar``         a four-entry request queue per port, sent out of order to slices that the
                     other port does not take, replay table by tag, OR merge, output registers
``srt_apb``          APB side of the register access, the handshake into the core domain, and the
                     configuration registers and counters on the core side
Reset synchronizers  ``rst_n`` and ``apb_rst_n`` each in its own domain, and ``apb_rst_n`` also in
                     ``clk`` for the keeper's reset
===================  ===========================================================================

Top pipelines
-------------

Command path. A beat is taken into the link input register at edge ``t``. The lane registers,
placed by each slice, load at ``t+1``, and the slice's input register at ``t+2``. The credit comes
back through the slice's ``bind_credit`` register and a relay register by the slice to the
credit counter. The loop from a beat taken to its credit showing in ``cmd_ready`` must be at most 8
edges, or eight credits do not sustain one beat a cycle.

Notice path. Each lane's notice FIFO stands by its slice and takes ``alloc_*`` directly. The range
builder at the east end takes the FIFO heads in turn, extends the open burst while the next handle
is one more than the last and the burst stays within ``MAX_BURST`` beats and one 4 KB page, and
otherwise closes it into the AR register. A burst takes ``DESC_BASE`` and ``MAX_BURST`` once, as it
opens, and forms its address, its page check and its length from that copy. The notice credit loop
is at most 8 edges, so a slice can send one notice a cycle.

Read path. An R beat is registered at the east pins, its ID selects the burst table entry and the
beat count selects {slice, entry, row}, and the ring word enters the injection register in the next
cycle. The ring then takes one cycle for each slice and one for the crossing register, so slices
0 to 3 see the word ``k+1`` cycles after injection and slices 4 to 7 ``k+2`` cycles after it
(``k`` being the slice number).

Epoch path. Tile events are registered at the west pins, the counts update in the next cycle, the
drain decision is registered after that, and the drain register drives ``drain_*`` to relay
registers by each slice.
A drain reaches the slices' compare in fewer edges than a lane word of the next draw needs to
reach B4, or a lookup needs to reach L1. An epoch number can therefore be given to a new draw as
soon as it drains. The message model takes this order as given.

Lookup path. See the table in the next section. The replay table is indexed by tag, so every
outstanding lookup of a port has its own place. Each place holds {slot, epoch, cause, fill seen}.

Flop tables
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Table
     - Size
     - Flops
   * - Link input register
     - {valid, data 512, row 7, mask 8, last}
     - 529
   * - Lane registers
     - 8 x 78 {valid, mask, last, epoch, row, handle}
     - 624
   * - Bind credit counters
     - 8 x 4
     - 32
   * - Epoch table
     - 16 x 23 {tile count 12, draw reference, last beat taken, bound by slice 8, live}
     - 368
   * - Epoch pointers
     - current, oldest, live count, drain register, event input registers
     - 50
   * - Notice FIFOs
     - 8 lanes x 8 x 58 {row, entry, handle[42:0]}, with pointers
     - 3,776
   * - Range builder
     - open burst {address 48, length, 8 x {slice, entry, row}}
     - 200
   * - Burst table
     - 16 IDs x 149 {8 x 18 beat targets, beat count, valid}
     - 2,384
   * - AXI keeper
     - AR register 56, burst count 5
     - 61
   * - R input register
     - {valid, data 256, ID, response, last}
     - 264
   * - Ring registers
     - injection 276, crossing 276, return check 1
     - 553
   * - Request queues
     - 2 x 4 x 18 {slot, epoch, tag}, with pointers
     - 152
   * - Grant and route registers
     - 8 x 17 ``lk_*``
     - 136
   * - Replay table
     - 2 ports x 16 tags x 18
     - 576
   * - Not-live answer pipeline
     - 2 x 6 stages x {valid, tag, port}
     - 72
   * - Output registers
     - 2 x 263 {valid, tag, status, data}
     - 526
   * - Relay registers
     - by each slice: drain 5, alloc credit, bind credit, done and fill pulses
     - 104
   * - Configuration and counters
     - ``DESC_BASE`` 43, ``MAX_BURST`` 4, five 32-bit counters
     - 207
   * - APB crossing and synchronizers
     - request, response and handshake flops
     - 129
   * - Total
     - 
     - about 10,700


Lookup latency
==============

A lookup without contention takes nine cycles from the edge at which the port takes it to the
output register. Each cycle's work and its main timing load:

=====  ======================  =======================================================================
Edge   Register                Work in the cycle before, and its load
=====  ======================  =======================================================================
A      request queue           port input, 365 ps of the period outside the block
A+1    grant                   pick per port, the two ports never on one slice
A+2    route                   across up to 400 um of strip to the register beside the slice
A+3    slice L0                a few um from the route register to the slice pins
A+4    chain regfile read      row address into the macro
A+5    slice L2                regfile output (240 ps), settled-flag lookup
A+6    RAM read                version pick, entry state, RAM address fan-out
A+7    slice L4                RAM output (240 ps) into the response register
A+8    response capture        slice pins into the register beside the slice
A+9    port output             up to 450 um of strip and the OR merge of eight slices
=====  ======================  =======================================================================

The plan's seven cycles had neither the route register nor the capture register. Both were
added because every top-to-slice and slice-to-top signal is registered at the strip beside its
slice, which keeps each wire of the strip within one cycle at SS. This leaves one cycle of the
ten-cycle bound.


Sizes
=====

Slice outline
-------------

The slice's macros take 3,371 um\ :sup:`2`: two regfiles of 8.36 by 33.6 um (281 um\ :sup:`2`
each) and four RAMs of 16.72 by 42.0 um (702 um\ :sup:`2` each). Their pin channels take about
350 um\ :sup:`2` more. The first outline took about 4,670 scan flops at 0.364 um\ :sup:`2`
(1,700 um\ :sup:`2`) and the other 19,300 cells at 0.10 um\ :sup:`2`, which makes 3,630
um\ :sup:`2` of cells and 6,480 um\ :sup:`2` at 56% utilization. With the macros and channels
that is about 10,200 um\ :sup:`2`, a slice of about 108 by 95 um, and a die of about 480 by
230 um.

The flop table above counts about 6,600 flops. The same derivation then gives 2,400 um\ :sup:`2`
of flops and 1,740 of other cells, 7,400 um\ :sup:`2` at 56%, and about 11,100 um\ :sup:`2` in
all, near 112 by 99 um.

The outline actually used is 102.92 by 113.40 um. Its height is set by the ring. The RAMs sit
flush at the side edges and block M4 over their height, so the 276 ring pins of each side edge,
at two M4 tracks each, need a band of 28 um above the RAMs. The width then follows from 56%
utilization of the area that the macros and their keep-outs leave, as the sizing measured it
then with a full keep-out ring around each macro (6,930 um\ :sup:`2` free). The outline is fixed at
RTL freeze from that measure, which the section below corrects.

RTL freeze
----------

The RTL was frozen at commit 0c0c2bc, with ``N_ENTRIES`` at 192, and the outlines were fixed with
it. The range builder changed at 847c7c1, where a burst takes ``DESC_BASE`` and ``MAX_BURST`` as
it opens; the slice's RTL and both outlines are as frozen:

=============  =======================  ================
Level          Outline (um)             Area (um\ :sup:`2`)
=============  =======================  ================
``srt_slice``  102.924 x 113.400        11,671.6
``srt``        459.702 x 272.160        125,112.5
=============  =======================  ================

The slice's outline is the least that its macros and ring pins allow. The free area is the die
less the union of the macros and their 2 um keep-outs, clipped to the die: four macros stand flush
with the side edges and two RAMs back to back, so a full ring around each would count 518.4
um\ :sup:`2` outside the die or on another macro. By that measure the cells of the frozen RTL fill
51.40% of the free area at the start of placement (3,828.3 of 7,448.0 um\ :sup:`2`), short of the
56% that the specification starts from; 56% needs a die of 11,060.2 um\ :sup:`2`, about 5% less.
Eight smaller outlines were tried at placement and global route (runs/slice_outline.rst), five of
them sized by the full-ring measure, and none is adopted, so the frozen outline stands and this
remains an open item.
Later RTL changes need a reason from a report, a review or a failing test.

Die
---

The die is four slices wide with three channels of 9.99 um and about 9 um at each end, 4 x 102.92 +
3 x 9.99 + 2 x 9.03 = 459.70 um. It is two slices high with the strip between them, 2 x 113.40 +
45.36 = 272.160 um. The strip's height came from trial global routes of the placed top rather than
from its cell area: 1.0% of the die over capacity with a 36 um strip, 0.5% at 40.5 um and 0.1% at
45 um, so its height is set by the routes into the slices' strip-edge pins.


Floorplan
=========

Row A of four slices lies north of the strip at R0, and row B lies south of it at R180, so every
slice faces the strip with the same edge. From west to east row A holds slices 3, 2, 1 and 0, and
row B holds slices 4, 5, 6 and 7. Channels between slices are 10 um at most.

=================  =============================================================================
Region             Contents
=================  =============================================================================
Strip, west end    link input register, dispatcher queues and output registers, tile event
                   registers, epoch counters, APB, ring crossing register
Strip, by each     lane register, route register, relay registers and notice FIFO of that
slice              slice, within about 250 um of its pins
Strip, east end    range builder, burst table, AXI keeper and R input register, ring injection
                   and return check registers
=================  =============================================================================

The ring runs from the injection register at the east end west along row A through slices 0, 1, 2
and 3, down to the crossing register at the west end, east along row B through slices 4, 5, 6 and
7, and back to the return check at the east end. Each hop between neighbours is about 110 um of
wire (the slice pitch of 118 um), and the west crossing is split by its register.

Inside a slice at R0:

* the strip-edge band (south) holds the two regfiles flush with the side edges, their pin
  edges facing each other across the band, the bind and lookup pipelines, the response register and the strip-edge pins, with the
  clock pin at the middle of that edge
* the middle band holds the four descriptor RAMs in two facing pairs, the west RAM of each pair at
  MY and the east one at R0, so that each pair's pin edges (west at R0, M4) meet on a common
  channel
* the outer band (north) holds the ring register and the fill buffer, with ``ring_in_*`` on the
  east edge and ``ring_out_*`` on the west edge at the same heights, so that neighbouring slices
  connect straight across the channel

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Pins
     - Edge
     - Layers
   * - Command link, dispatchers, tile events, APB, clocks, reset, scan
     - die west
     - M4 and M6
   * - AXI4 read master
     - die east
     - M4 and M6
   * - Slice strip-edge pins (all but the ring)
     - slice south at R0
     - M3
   * - Slice ``ring_in_*``
     - slice east at R0
     - M4, outer half of the edge
   * - Slice ``ring_out_*``
     - slice west at R0
     - M4, outer half of the edge

A slice has about 470 strip-edge pins, which at two M3 tracks (0.072 um) need about 34 um of its
103 um edge, outside the stretches under the supply straps. They use M3 alone because row B
stands at R180. A rotated slice's pin lies on the top's track only if the slice's x offset suits
that layer's pitch and offset, and for M3 (36 nm pitch, 9 nm offset) and M5 (48 nm, 12 nm) no
offset suits both. An earlier layout with pins on both layers left 1,008 row B pins without
router access. Each ring edge has 276 pins, which at two M4
tracks (0.096 um) need about 27 um.

Slices route on M1 to M5. The top routes signals up to M7, with the clock tree and the strip's long
buses on M6 and M7 over the slice rows. M8 and M9 carry the top's power.


Clocking
========

A scripted H-tree on M6 (horizontal) and M7 (vertical) runs from the west clock pin to one tap at
each slice's clock pin and one tap for the top's own tree. The feed runs east along the strip to
the die's middle (x = 240 um), splits to x = 122 and 358 um, and splits again to the four column
centres at x = 63, 181, 299 and 417 um. At each column a vertical split reaches the clock pins of
the row A and row B slices at the strip edges, about 20 um either side. Every slice tap is thus
the same 197 um from the first split. The top's tap leaves the first split through a matched
buffer chain and feeds a conventional tree in the strip.

The tree stage balances the top's tree against the slices' on placement estimates, but the
routed trunk comes out slower to the slices than to the top's tap (by 23 ps at SS on the
layout of 45bd3a7). So the first ECO round on the routed top balances again on the extracted
routes: a trim buffer goes in ahead of the top's tap, of the size that brings the means of the
two levels nearest, and the slices' mean is their tap arrival plus the mean register latency
that the routed slice's views session measures. The same round gives a trim buffer to each leaf
of the top's tree whose registers come more than 10 ps before the top's mean, when the paths
they launch have the setup slack to spare. The skew at flops is counted from flat timing as
the latest late arrival less the earliest early one, with 5% OCV on both, so the spread of
midway arrivals must stay under about 30 ps. The slices' own registers take about 89 ps of that
at SS, so both ECO rounds then change the threshold flavour of the clock buffers above the top's
latest and earliest registers (faster or slower, no new wire), before the round's incremental
route opens, until the top's registers lie inside the slices' window with 2 ps to spare, the
top's mean moving by at most 2 ps.

=========================================  =========  =========================================
Target                                     Limit      Plan
=========================================  =========  =========================================
Tap arrival spread                         20 ps      equal wire and buffers from the first
                                                      split
Insertion delay, root to flop              600 ps     about 300 ps to the taps and about 200 ps
                                                      inside a slice
Skew at flops                              100 ps     20 ps between taps, up to 30 ps inside a
                                                      slice, 5% OCV on the rest
=========================================  =========  =========================================

``apb_clk`` drives only the APB side of the crossing, at the west end, with its own small tree.


Power
=====

Each slice carries its power on M1 and M2 rails and M5 stripes, 0.216 um wide in VDD and VSS pairs
at a 4.32 um pitch. The top puts M8 and M9 stripes over
the whole die, fed from bumps, with via stacks from M8 to the slices' M5 stripes and to the
strip's own rails. M6 and M7 carry power only in those via stacks. The M8 stripes are 0.6 um wide
at a 3.24 um pitch and the M9 stripes 1.6 um at 5.4 um: a 0.6 um stripe keeps the stacks' M6 pads
under M6's greatest width of 640 nm, and the pitches are the least that the kit's 1 um space
between long M8 or M9 edges allows. Bumps are 16 um pads on a 25 um grid, VDD and VSS alternating.

The static IR drop limit of 3% per rail is divided between the levels because their drops add:
1.0% inside a slice (from its M5 pins to the cells) and 2.0% at the top (from the bumps to the
slice pins and the strip's cells). The top gets the larger share because its grid carries the
whole die's current from the bumps, while a slice's grid carries only its own over short M5 and M2
runs. Each SRAM macro counts as 2.5 mW, 15 mW in a slice.

The top's drop analysis sees a slice only through its pins: it draws the slice's whole current
at the middle of each M5 pin stripe, so that a stripe's 3 mA runs through the stripe and the
nearest via stack to the M8 grid. That path, not the M8 and M9 grid, set the top's drop. With
0.12 um stripes it read 2.19% on VDD. At 0.216 um, the next width in M5's width table, the
stripe's resistance falls by almost half and each stack gets three columns of cuts instead of
one, and the top's drop fell to 1.27% on VDD and 1.33% on VSS (runs/top_ir_clock.rst). The
wider stripes cost the slice about 4.5% of its M5 tracks.


Scan
====

Every flop is on a scan chain of its own clock domain, and every clock gate's test enable is
``scan_mode``. In shift mode both clocks run at 10 ns with ``scan_mode`` held high and ``scan_en``
left free, so that the enable's tree is timed from its port and its hold is repaired at both
levels. ``scan_en`` is timed against both clocks, since it also enables the ``apb_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 10 40 30 20

   * - Level
     - Chains
     - Ports
     - Length
   * - Slice
     - 4, all ``clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - about 1,650 flops each
   * - Top
     - 32 passed through to the slices, ``scan_in[4*s+c]`` feeding chain ``c`` of slice ``s``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - as in the slice
   * - Top
     - 7 of the top's own ``clk`` flops
     - ``scan_in[38:32]``, ``scan_out[38:32]``
     - about 1,510 flops each
   * - Top
     - 1 of the ``apb_clk`` flops
     - ``scan_in[39]``, ``scan_out[39]``
     - about 130 flops

The RTL ties the scan outputs to 0, and the chains are stitched by location in the layout after a
first placement.


Slice port budgets
==================

One set of constraints serves all eight placements, so the budgets come from the worst placement
of each path. Delays are counted from the mean clock arrival at the slice's registers. The period
is 909 ps with 25 ps of setup uncertainty, which leaves 884 ps to share between the slice and the
path outside it.

Top to slice. A top port register by the slice drives up to about 250 um of strip wire to the slice
pin. At SS that costs about 55 ps of clock to output, 280 ps of repeated wire (450 ps for 400 um
on the strip), 17 ps of 5% derate and 35 ps of clock offset between two taps (20 ps of tap
spread and 15 ps of OCV on the tree below the first split), about 390 ps. The inputs are budgeted
at 500 ps, 55% of the period, which keeps about 110 ps of margin and leaves the slice 384 ps from
pin to register.

Slice to top. The same wire into a relay register needs about 280 + 14 + 25 (setup) + 35 = 354 ps,
so the outputs are budgeted at 500 ps too, and the slice has 384 ps from its register to the pin.
The response bus is the exception. Its data go only to the capture registers in the band
beside the slice and take the usual 500 ps, but ``rsp_valid`` and ``rsp_status`` also feed the
enable of the capture registers' clock gate, whose clock leads those registers by the gated
branch of the leaf tree, about 100 ps. Those two get 600 ps and leave the slice 284 ps. This
enable path is the kind that measured 527.7 ps outside on the layout of 5cdab3f; on the first
development build of runs/top_leaf_clock.rst it took at most 422.8 ps (``rsp_status[1]`` of
``u_slice5``).

Ring. A hop is register to ``ring_out`` pin, the channel, and ``ring_in`` pin to register. With the
budgets above, the upstream slice spends at most 384 ps and the downstream one at most 384 ps, and
with 15 ps of channel and 35 ps of offset the hop stays within 818 of the 884 ps. In the actual
placement a hop of about 110 um takes about 250 ps. The crossing, injection and return registers
lie within about 130 um of the ring pins they serve, inside the top-to-slice budget.

Hold. The earliest arrival at any slice input is the fastest upstream register at FF (about 15 ps
of clock to output), almost no wire across a 10 um channel, and a clock that is early by up to the
35 ps offset. Every slice input is budgeted for the earliest arrival of all eight placements: it
may change 20 ps before the mean clock, and the slice repairs hold on its input paths to cover
that, its hold uncertainty of 8 ps and the capturing flop's hold time.

The outputs' hold budgets come from the planned clock of the top's registers that capture them.
The capture, notice, bind-lane and ring crossing registers and their clock gates hang on a leaf
root beside their slice's tap, which the tree stage trims so that they see the clock 12 ps ahead
of the slice's registers on average. The latest of them then comes about 15 ps after the mean,
and at FF the 5% derate on the clock paths that the two levels do not share (about 300 ps of
them) adds about 16 ps, the capturing flop's hold time 5 ps and the hold uncertainty 8 ps. That
is about 32 ps, and each output group captured in a band holds 45 ps, which keeps about 13 ps for
a leaf that comes out later than planned. The ring keeps 35 ps, since its outputs go to the next
slice's inputs on the same kind of tap. A leaf can only be trimmed later, so a leaf tree that the
tree builder makes deeper than its slice's uses up that margin, and one that comes out late gets
the fastest threshold flavour on its buffers. Every port buffer of the slice is a BUFx2, the slew
and setup repairs leave the hold buffers (HB1xp67 to HB4xp67) to hold repair, and hold repair
keeps the buffers that drive output ports.

.. list-table::
   :header-rows: 1
   :widths: 52 8 22 18

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
   * - ``bind_*``, ``lk_*``, ``drain_*``, ``alloc_credit``
     - in
     - 500
     - -20
   * - ``ring_in_*``
     - in
     - 500
     - -20
   * - ``rst_n``, ``slice_id``
     - in
     - 500
     - -20
   * - ``bind_credit``, ``bind_done_*``
     - out
     - 500
     - -45
   * - ``alloc_*`` outputs
     - out
     - 500
     - -45
   * - ``rsp_port``, ``rsp_tag``, ``rsp_data``, ``rsp_fill_done``
     - out
     - 500
     - -45
   * - ``rsp_valid``, ``rsp_status``
     - out
     - 600
     - -45
   * - ``ring_out_*``
     - out
     - 500
     - -35
   * - ``scan_out`` (functional constraints)
     - out
     - 500
     - -20
   * - ``scan_in``, ``scan_en``, ``scan_mode`` (shift mode)
     - in
     - 4,000 (40% of 10 ns)
     - -20
   * - ``scan_out`` (shift mode)
     - out
     - 4,000 (40% of 10 ns)
     - -20
   * - functional outputs (shift mode)
     - out
     - 4,000 (40% of 10 ns)
     - as in the functional constraints

An output's minimum of -45 ps is the SDC's ``set_output_delay -min -45`` (ps), which asks that the
output does not change before 45 ps after the clock. An input's minimum of -20 ps says that it can
change 20 ps before the clock. ``rst_n`` is registered at the slice pin and its tree gets the whole
next cycle. ``slice_id`` is a constant strap and keeps the ordinary budget, so it needs no
exception.

Hold repair margin
------------------

Hold is repaired to 5 ps over the requirement, in the slice on its global routes and in the top
on its routed database. What the repair's own timing leaves out was measured on the slice
(runs/top_leaf_clock.rst, Hold repair margin): the re-legalization of the new buffers and the
global route after them, about 5 ps on the endpoints that the repair last moved; detailed
routing, up to 3 ps near the margin and up to 11 ps at macro inputs; and sign-off's extraction,
0.7 ps less than the router on the release slice. The macros' typical-only view adds an unknown
of about 3 ps, the largest amount by which the kit's flops need more hold at FF than at TT.
Together that is about 12 ps, but a repair margin of 14 ps on the global routes moved the routed
slice's worst hold by only 0.3 ps, because the endpoints it moves are the ones the later steps
disturb most. The slice therefore keeps 5 ps and gets its own hold repair on the routed
database, as the top has, which is still open; until then its routed hold is a measured figure
and not a derived one.

=========================
Polonaise-SRT interface
=========================

The shader resource table block keeps the GPU front end's bind tables on chip. The command
processor streams each draw's bind table over the command link, eight 64-bit descriptor handles a
beat. The block compares every handle with the one bound to that slot, fetches the 256-bit
descriptor from the L2 over an AXI4 read master when the handle has changed, and keeps older
versions for as long as a tile in flight can still see them. Two tile dispatchers read descriptors
by (slot, epoch) and get the version that was bound for that epoch. An APB port on its own clock
gives configuration and status.

Timing below counts rising edges of ``clk``. Cycle ``n`` is the clock period that begins at edge
``n``, and a transfer is taken at the edge at which its valid and ready are both sampled high.


Top-level ports
===============

Every port is synchronous to ``clk`` unless the table says otherwise. There are 1,024 slots. Slot
``s`` lives in slice ``s[2:0]`` at row ``s[9:3]``, so lane ``i`` of every beat belongs to slice
``i``.

=====================  =====  ===  =========  ===================================================
Port                   Width  Dir  Clock      Meaning
=====================  =====  ===  =========  ===================================================
``clk``                1      in              core clock, 1.1 GHz (909 ps)
``rst_n``              1      in   async      core reset, active low, synchronized inside
``cmd_valid``          1      in   clk        a beat is offered
``cmd_ready``          1      out  clk        the block can take a beat
``cmd_data``           512    in   clk        eight handles, lane ``i`` in bits ``64i+63:64i``
``cmd_row``            7      in   clk        row of the beat, lane ``i`` binds slot ``8*row+i``
``cmd_mask``           8      in   clk        bit ``i`` set when lane ``i`` carries a handle
``cmd_last``           1      in   clk        last beat of the draw
``cmd_epoch``          4      out  clk        epoch of the next beat taken (registered)
``disp0_req_valid``    1      in   clk        a lookup is offered on port 0
``disp0_req_ready``    1      out  clk        port 0 can take a lookup
``disp0_req_slot``     10     in   clk        slot to look up
``disp0_req_epoch``    4      in   clk        epoch of the tile that asks
``disp0_req_tag``      4      in   clk        tag, returned with the response
``disp0_rsp_valid``    1      out  clk        a response, valid for one cycle, with no ready
``disp0_rsp_tag``      4      out  clk        tag of the answered lookup
``disp0_rsp_status``   2      out  clk        0 OK, 1 ERROR, 2 RETRY (3 is never sent)
``disp0_rsp_data``     256    out  clk        descriptor when the status is OK, otherwise 0
``disp1_*``                        clk        port 1, the same nine signals as port 0
``tile_launch_valid``  1      in   clk        one tile of ``tile_launch_epoch`` is launched
``tile_launch_epoch``  4      in   clk        epoch of the launch event
``tile_launch_last``   1      in   clk        the draw of ``tile_launch_epoch`` launches no more tiles
``tile_retire_valid``  1      in   clk        one tile of ``tile_retire_epoch`` has retired
``tile_retire_epoch``  4      in   clk        epoch of the retire event
``apb_clk``            1      in              APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``          1      in   async      APB reset, active low, synchronized inside
``apb_psel``           1      in   apb_clk    APB select
``apb_penable``        1      in   apb_clk    APB access phase
``apb_pwrite``         1      in   apb_clk    write when high
``apb_paddr``          12     in   apb_clk    byte address
``apb_pwdata``         32     in   apb_clk    write data
``apb_prdata``         32     out  apb_clk    read data, 0 on an error
``apb_pready``         1      out  apb_clk    high in the last cycle of the access phase
``apb_pslverr``        1      out  apb_clk    error, valid while ``apb_pready`` is high
``axi_arvalid``        1      out  clk        read address valid
``axi_arready``        1      in   clk        read address taken
``axi_araddr``         48     out  clk        byte address of the first descriptor
``axi_arid``           4      out  clk        burst ID, 16 bursts outstanding at most
``axi_arlen``          8      out  clk        beats minus one, 0 to 7
``axi_arsize``         3      out  clk        always ``3'b101`` (32 bytes)
``axi_arburst``        2      out  clk        always ``2'b01`` (INCR)
``axi_rvalid``         1      in   clk        read data valid
``axi_rready``         1      out  clk        high except while both resets are applied
``axi_rdata``          256    in   clk        one descriptor
``axi_rid``            4      in   clk        burst ID of the beat
``axi_rresp``          2      in   clk        beat status, anything but OKAY is a read error
``axi_rlast``          1      in   clk        last beat of the burst
``scan_en``            1      in              scan shift enable
``scan_mode``          1      in              test mode, opens every clock gate's test enable
``scan_in``            40     in              chain inputs (see below)
``scan_out``           40     out             chain outputs, numbered as the inputs
=====================  =====  ===  =========  ===================================================

Scan chains are numbered so that ``scan_in[4*s+c]`` feeds chain ``c`` of slice ``s``,
``scan_in[38:32]`` are the top's own ``clk`` chains and ``scan_in[39]`` is the top's ``apb_clk``
chain. In shift mode both clocks run at 10 ns with ``scan_en`` high. The RTL ties the scan outputs
to 0, since the chains are stitched in the layout.

The external delays below are measured from the clock at the block's pins. Minimum delays are 0.

==================  ======================  ====  ===================================
Interface           Ports                   Edge  Input and output delay
==================  ======================  ====  ===================================
Command link        ``cmd_*``               west  400 ps
Tile dispatchers    ``disp0_*, disp1_*``    west  365 ps
Tile events         ``tile_*``              west  365 ps
APB                 ``apb_*``               west  5 ns of the 10 ns ``apb_clk`` period
AXI4 read master    ``axi_*``               east  500 ps
Scan, and every
port in shift mode  ``scan_*``              west  40% of the port's clock period
==================  ======================  ====  ===================================


Command link
============

A beat is taken at an edge where ``cmd_valid`` and ``cmd_ready`` are both high. Once the command
processor raises ``cmd_valid`` it holds it and the beat's fields stable until the beat is taken.
``cmd_ready`` never depends on ``cmd_valid`` in the same cycle.

Lane ``i`` of a beat binds handle ``cmd_data[64i+63:64i]`` to slot ``8*cmd_row+i`` when
``cmd_mask[i]`` is set. Lanes whose mask bit is clear are ignored. A draw is the sequence of beats
up to and including one with ``cmd_last`` set, and the first beat after a reset starts a draw. The
beats of a draw may come in any row order, may skip rows and may repeat a row, and they need not
be back to back. A beat with ``cmd_mask`` 0 is legal, so an empty draw is a single beat with mask 0
and ``cmd_last`` set.

A slot that a draw does not bind keeps its binding from earlier draws. A slot that has never been
bound since the last core reset is unbound.

Epochs
------

The block numbers the draws itself. The first draw after a core reset gets epoch 0 and the next
ones 1, 2, and so on modulo 16. ``cmd_epoch`` shows the epoch to which the next beat taken will
belong. It is 0 after reset and steps by one in the cycle after a beat with ``cmd_last`` is taken.
For example, with a two-beat draw followed by a one-beat draw, ``cmd_epoch`` reads 0 while both
beats of the first draw are taken, 1 while the second draw's beat is taken and 2 after that. The
command processor and the tile event source label the draw's tiles with this value.

An epoch is live from the edge at which the first beat of its draw is taken until it drains (see
`Tile events`_). At most 16 epochs are live.

When ``cmd_ready`` is low
-------------------------

``cmd_ready`` is low in any of these cases:

* a slice has no bind credit left, because its lane has not yet accepted eight earlier lane words
  (see `Slice ports`_)
* the next beat starts a draw and its epoch (``cmd_epoch``) is still live, which means that all 16
  epochs are live
* the core is in reset or is held in reset after it (see `Resets`_)

A slice holds a lane word while the slot's version chain is full (four live versions) or its free
list is empty, until a drain frees what it needs, and while its eight allocation notices all wait
in the top, until the top takes one into a burst. Bursts are issued on average at most one every
two cycles. Because lane words run on credits, a slice that holds a word stops the whole link after
at most twelve more words (eight in its lane FIFO and four in its pipeline).


Binding rules
-------------

A lane word compares its handle with the slot's current handle. It is a mismatch when the handles
differ, when the slot is unbound, or when a read for one of the slot's versions has failed since
the slot's last mismatch. A match changes nothing and
causes no read.

A mismatch creates a version that starts at the draw's epoch and allocates a descriptor entry for
it, which is then filled from the L2. If the slot's newest version was already bound in the same
draw, it is replaced instead of kept, and its entry is freed (after its read returns, if that read
is still outstanding). Versions that no live epoch can see any more are dropped. A slot can hold at
most four versions that live epochs can see. A fifth mismatch holds the lane until an older epoch
drains.

Each slice has ``N_ENTRIES`` descriptor entries (192 in this release, set between 192 and 256).
When they are all in use, a mismatch holds the lane until a drain frees one.


Tile events
===========

The tile event inputs keep one reference count for each epoch. The count is the number of tiles
launched and not yet retired, plus one for the draw itself until its ``tile_launch_last``. The
block keeps the tile count and the draw's own reference apart, so the rules below are exact.

======================================  ========================================================
Event in one cycle                      Effect
======================================  ========================================================
``tile_launch_valid``                   one tile of ``tile_launch_epoch`` counted
``tile_launch_last``                    the draw's own reference of ``tile_launch_epoch`` removed
both, same cycle                        the tile is counted, then the draw's reference removed
``tile_retire_valid``                   one tile of ``tile_retire_epoch`` removed
launch and retire of one epoch,         the launch is counted first, so the retire is legal
same cycle
======================================  ========================================================

``tile_launch_last`` with ``tile_launch_valid`` low is legal. A draw that launches no tile (a fully
culled draw) must still send one, or its epoch never drains. A launch and a retire can come in the
same cycle for different epochs.

These events are event errors. Each adds one to ``EVENT_ERROR_COUNT`` and changes no count:

* a retire of an epoch whose tile count is 0
* a second ``tile_launch_last`` for one epoch
* a launch of an epoch whose tile count is already 4,095, the largest that its 12-bit counter holds
* any event for an epoch that is not live

``tile_launch_valid`` and ``tile_launch_last`` are events of their own, so both in one cycle for an
epoch that is not live add two.

Events sampled while the core is in reset or held are ignored and not counted.

Drains
------

The oldest live epoch drains when all of these hold: its tile count is 0, its ``tile_launch_last``
has come, its draw's last beat has been taken, and every slice has written the last lane word of
its draw. Drains go in epoch order, at most one a cycle. After a drain the epoch is no longer live,
the entries that only it could see are freed, and its number can be given to a new draw. When no
beat is taken and no slice holds a lane word, an epoch drains within 64 cycles of the later of the
last of these conditions at the pins and the end of the last hold.


Lookups
=======

Each dispatcher port takes a lookup at an edge where ``req_valid`` and ``req_ready`` are both high.
A dispatcher holds ``req_valid`` and the request's fields stable until it is taken. It owns 16 tags
per port and never has two lookups with one tag outstanding on one port. Every lookup taken gets
exactly one response with its tag, until a core reset. Responses come in any order.

``rsp_valid`` is high for one cycle and there is no ready, so the dispatcher takes every response.
While ``rsp_valid`` is low, ``rsp_tag``, ``rsp_status`` and ``rsp_data`` are 0.

Each port has a four-entry request queue. ``req_ready`` is low when the queue is full, and while
the core is in reset or held. It never depends on ``req_valid`` in the same cycle.

Which version a lookup gets
---------------------------

Think of draws by their absolute number since the last core reset, without the wrap. A lookup of
epoch ``e`` names the single live draw whose epoch is ``e``. Among the versions bound to the slot,
it gets the one bound by the latest draw that is not later than that draw. Within a draw the last
handle bound to the slot counts. The response is then:

=========  ====================================================================================
Status     When
=========  ====================================================================================
OK         the version's descriptor was read without error. ``rsp_data`` is the data the L2
           returned for ``DESC_BASE + handle * 32`` when the block fetched it
ERROR      ``req_epoch`` is not live, no version is visible at that epoch (the slot was
           unbound then), or the read of the version's descriptor returned an error response.
           ``rsp_data`` is 0
RETRY      the slice that holds the slot has not yet written the last lane word of that epoch's
           draw. ``rsp_data`` is 0, and the tag is free again
=========  ====================================================================================

For example, slot 9 is bound to handle H1 in draw 3 and to H2 in draw 5, and epochs 3 to 6 are
live. Lookups of slot 9 at epochs 3 and 4 return H1's descriptor, at 5 and 6 H2's. At epoch 2,
which has drained, the lookup returns ERROR. If draw 5 bound slot 9 twice, to H2 and then H4, a
lookup at epoch 5 returns H4's descriptor.

A lookup is answered RETRY only while its epoch's draw is still being bound in that slice. A lookup
taken 64 or more cycles after the draw's last beat was taken is never answered RETRY, unless a
slice held a lane word in that time (see `When cmd_ready is low`_).

The epoch must stay live from the edge at which a lookup is taken until its response. A dispatcher
ensures this by looking up epoch ``e`` only for a tile of ``e`` that has launched and not retired
(or before the draw's ``tile_launch_last``), and by retiring a tile only after every lookup made for
it has been answered. A lookup that breaks this rule still gets exactly one response, but its
status and data are not specified.

What a dispatcher does on RETRY
-------------------------------

A RETRY means that the draw is still being bound, which can take long when a slice is held on a
full chain. The dispatcher sends the lookup again later, with any tag. While it has lookups of
older epochs waiting, it sends those first. This keeps tags from piling up behind a stalled draw,
because the oldest epoch's lookups are never starved and the oldest epoch can then drain and free
the chain that stalls the draw. How long to wait before sending again is free. The block counts
each RETRY in ``RETRY_COUNT``.

Latency
-------

A lookup without contention is answered nine cycles after the edge at which it was taken: taken at
edge ``A``, its response is valid in cycle ``A+9``. A testbench that samples both at rising edges
sees the handshake at edge ``A`` and ``rsp_valid`` at edge ``A+10``, and counts this as 9.

==========  ==============================================================
Edge        Register loaded
==========  ==============================================================
A           request queue at the port
A+1         grant register at the west end of the strip
A+2         route register beside the slice, which drives the slice's lookup input
A+3         slice lookup input register (L0)
A+4         chain regfile read at the slot's row (L1)
A+5         chain data and its four entries' settled flags (L2)
A+6         version picked, descriptor RAMs read at its entry (L3)
A+7         RAM data into the slice response register (L4)
A+8         response capture register beside the slice
A+9         port output register, ``rsp_valid`` high in cycle A+9
==========  ==============================================================

A lookup is without contention when it meets none of these:

* other requests ahead of it in its queue
* the other port taking the same slice in its grant cycle
* a bind writing the slot's chain row in the lookup's L1 cycle
* a bind or a fill that has waited its turn taking the slice's chain port or RAMs
* a replayed lookup that has the turn at its port
* an entry whose descriptor is still being fetched

Each of the first five costs the lookup one or more turns at its port, and the last adds the
L2's read time. The specification's bound for a lookup without contention is 10 cycles, so one
cycle is spare.

Lookups that meet contention are retried inside the block and never show as RETRY at the pins. A
lookup that finds its entry still being fetched waits for that slice's next fill and is answered
once the descriptor is written. Responses to ERROR on a not-live epoch take the same nine cycles.


L2 reads
========

Each handle that does not match its slot's handle (see `Binding rules`_) becomes one descriptor
read. The descriptor of handle ``h`` is at byte address ``DESC_BASE + h * 32``, modulo 2\ :sup:`48`.
Reads of handles that are consecutive (``h``, ``h+1``, ...) may be joined into one INCR burst of up
to ``MAX_BURST`` beats, which never crosses a 4 KB boundary. Which reads are joined, and the order
of the bursts, is free. Every mismatch is read exactly once, so the number of beats equals the
number of mismatches.

The AR channel follows the AXI4 rules. ``axi_arvalid`` stays high with its address, ID and length
stable until ``axi_arready``. ``axi_arsize`` is always 32 bytes and ``axi_arburst`` always INCR.
The block never has two bursts with one ID outstanding, and at most 16 in all. An ID is free again
from the edge after the one at which its beat with ``axi_rlast`` is taken.

``axi_rready`` is high whenever the core or the AXI keeper runs, because the fill ring never stalls.
It is low only while both resets are applied. Beats of different IDs may interleave in any order,
and the beats of one ID come in address order. A beat whose ``axi_rresp`` is not OKAY marks its
entry as failed and adds one to ``READ_ERROR_COUNT``. A beat for an ID with no burst outstanding
breaks the AXI rules, and the block's behaviour is then not specified.

A slot whose descriptor read failed is read again the next time it is bound, even to the same
handle.


APB registers
=============

The APB port follows APB3 (no ``PSTRB`` or ``PPROT``). A transfer has a setup phase (``psel``
high, ``penable`` low) and an access phase (``psel`` and ``penable`` high) that ends at the edge
where ``pready`` is high. ``pready`` is high only in the last cycle of an access. The registers
live in the core domain, so every access crosses to ``clk`` and back through a request and
acknowledge handshake. ``pready`` is high within 8 ``apb_clk`` cycles of the start of the access
phase. The block takes the address and data when ``psel`` rises and does not
read ``penable``. Because the handshake takes more than one cycle, ``pready`` always falls in the
access phase.

Addresses are byte addresses of 32-bit registers. An access gets ``pslverr`` high, no effect and
read data 0 in these cases:

* the address is not in the table below, or is not a multiple of 4
* a write to a read-only register
* the core is in reset or held in reset when the access reaches it

======  =====================  ====  ==========  ================================================
Offset  Register               Type  Reset       Contents
======  =====================  ====  ==========  ================================================
0x000   ``ID``                 RO    0x53525401  block identifier
0x008   ``DESC_BASE_LO``       RW    0           bits 31:5 of the descriptor base. Bits 4:0 read 0
                                                 and are ignored on a write
0x00C   ``DESC_BASE_HI``       RW    0           bits 15:0 are bits 47:32 of the base. Bits 31:16
                                                 read 0
0x010   ``MAX_BURST``          RW    8           bits 3:0, the longest burst in beats. A write of
                                                 0 stores 1, and a write whose 32-bit value is
                                                 above 8 stores 8
0x020   ``STATUS``             RO    0           bits 3:0 ``cmd_epoch``, bits 11:8 the oldest
                                                 live epoch (equal to bits 3:0 when none is
                                                 live), bits 20:16 the number of live epochs
0x024   ``FILL_COUNT``         RO    0           fills written into a slice, good or failed
0x028   ``READ_ERROR_COUNT``   RO    0           read beats with a response other than OKAY
0x02C   ``RING_ERROR_COUNT``   RO    0           fills that came back round the ring untaken
0x030   ``EVENT_ERROR_COUNT``  RO    0           tile event errors
0x034   ``RETRY_COUNT``        RO    0           RETRY responses at both ports
======  =====================  ====  ==========  ================================================

Unused bits read 0. The counters are 32 bits wide and wrap. A core reset clears them. The
configuration registers (``DESC_BASE_LO``, ``DESC_BASE_HI``, ``MAX_BURST``) keep their values
through a reset of either domain alone and return to their reset values only when both resets are
applied together. A write to ``DESC_BASE`` or ``MAX_BURST`` applies to the bursts formed after it,
so software should change them while no draw is being bound. The base is 32-byte aligned, so a
descriptor never straddles a burst beat.


Requests that meet
==================

These cases can meet on one slot, entry or resource. The outcome is fixed unless the table says
that the order is free.

================================  ==============================================================
Case                              Outcome
================================  ==============================================================
Same slot in consecutive beats    Handled as if the beats were processed one after the other.
of one draw (a rebind within      The last handle bound wins, and a lookup at that epoch sees
the draw)                         only it, since it gets RETRY until the draw is bound. A read
                                  already sent for the earlier handle still happens, and its
                                  data is dropped.
Same slot in the last beat of     Two versions, one for each draw, each with its own read when
one draw and the first of the     it mismatches. Lookups at the two epochs see their own version.
next
Same handle in two slots          The slots are independent. Each mismatch allocates its own
(in two lanes of one beat or      entry and makes its own read, so the L2 is read twice. Two
anywhere else)                    lanes of one beat are always two different slots.
Lookup against a bind of the      A bind changes only what epochs from its own draw on can see,
same slot                         and lookups of that draw get RETRY until it is bound, so the
                                  result does not depend on the order.
Lookup against the fill of its    The lookup waits inside the block and gets the new descriptor,
entry                             or ERROR if the read failed. It never gets stale data.
Fill of an entry against the      The top counts the slice's fill pulses from the cycle in which
replay of a lookup that found     it sent the lookup, so a fill written before the replay answer
it fetching                       reaches the top still wakes the lookup, which is sent again.
Fill against the release of its   The entry is freed only when its fill arrives, and the fill's
entry                             data is never visible. The fill counts in ``FILL_COUNT``.
Drain against the retire of an    The entry is freed exactly once, whatever the order.
entry whose last epoch drains
Both ports on one slice in one    One lookup goes to the slice and the other waits at least one cycle.
cycle                             Which one is free. Both are answered.
Two lookups of one slot and       Both get the same answer, in either order.
epoch, on one port or both
One tag value on both ports       The ports' tags are independent, and each response goes back
                                  to the port that took the lookup.
Lookup of an epoch against its    Outside the rules (see `Lookups`_). One response, status and
drain                             data not specified.
Bind of a slot against the        Whether the bind sees the failure is free. If it does, the bind
failed read of the slot's         is a mismatch and reads again. If not, it matches, and lookups
version                           that see the version get ERROR until a later bind reads again.
Lookup of a draw still being      RETRY. The tag is free again.
bound in that slice
APB access against either         See `Resets`_.
reset
Tile launch and launch_last in    The tile is counted, then the draw's reference is removed.
one cycle
Retire of an epoch with tile      Event error. The count stays 0.
count 0
Write to ``DESC_BASE`` or         Applies to bursts formed after it. Which reads in flight see
``MAX_BURST`` while reads are     the old or the new value is free.
being formed
================================  ==============================================================


Resets
======

``rst_n`` and ``apb_rst_n`` are each synchronized in their own clock domain by two flops, so the
block acts on a change two or three cycles after it appears at the pin. Each must be held low for
at least 4 cycles of its own clock, and both clocks run during reset. No port accepts a transfer
while the logic behind it is in reset.

Core reset alone
----------------

A core reset alone resets everything in the ``clk`` domain except the AXI keeper and the
configuration registers. After it, every slot is unbound, every entry is free, no epoch is live,
the next draw gets epoch 0, the request queues, fill ring and bind lanes are empty, and the
counters read 0. The command processor's link logic, the dispatchers' SRT ports and the tile event
source restart with the same reset. They drop the following, and the block drops them too:

=====================  ======================================================================
Side                   Dropped at a core reset
=====================  ======================================================================
Command processor      the beat being offered and the rest of the draw. The first beat after
                       the reset starts a new draw with epoch 0
Dispatchers            every outstanding tag, which gets no response. All 16 tags of each port
                       are free after the reset
Tile event source      every tile in flight and every epoch. No event is sent after the reset
                       for a tile launched before it
Block                  all epochs, versions, entries, queued and retried lookups, allocation
                       notices, the burst table and the fills on the ring
=====================  ======================================================================

In the two or three cycles between ``rst_n`` falling and the synchronized reset reaching the core,
the ports still work. The other sides are in reset by then and ignore whatever the block sends.

The AXI keeper is reset only when both resets are applied together. It lets the L2 finish the
reads that were started before the reset, so that none of their data reaches a slice afterwards:

* an AR that is valid but not yet taken keeps ``axi_arvalid`` and its address, ID and length until
  ``axi_arready``, and then counts as an outstanding burst
* the keeper counts the bursts taken and not yet finished with ``axi_rlast``
* during the core reset, and after it until no AR is pending and the count is 0, ``axi_rready`` is
  high and every beat is dropped, and the core is held in reset

``cmd_ready`` and ``dispN_req_ready`` are low until the reset has passed the synchronizer and the
AXI drain is done. An access offered in that time waits, and the first access taken is handled
normally. With no read outstanding, both are high again within 8 cycles of ``rst_n`` rising. A
read started after the reset may use any ID, including one the old bursts used.

APB reset alone
---------------

An APB reset alone resets the APB side of the crossing. The configuration registers and the
counters are in the core domain and keep their values, and the core runs on. An access in progress
when ``apb_rst_n`` falls is abandoned, and it may or may not take effect in the core. ``pready``
stays low until the synchronized reset has ended and the crossing is idle. An access offered in
that time waits, and the first access taken is handled normally.

Both resets
-----------

Both resets are applied together when both are low at once for at least 4 cycles of each clock.
They reset everything, the AXI keeper and the configuration registers included.
``axi_arvalid`` and ``axi_rready`` are low while they are applied. The L2 side must be reset at the
same time, or have no read outstanding, because the keeper no longer knows about earlier bursts.

APB access against a core reset
-------------------------------

Each access is performed in the core in a single cycle, or refused there. An access that reaches
the core while it is in reset or held gets ``pslverr`` and has no effect. An access that the core
performed before its reset came completes normally. So ``pslverr`` low always means that the access
took effect, and ``pslverr`` high means that it did not. The first access after the core reset ends
is handled normally.


Slice ports
===========

The slice is hardened once and placed eight times, so its ports are an interface too, with the
budgets given in the specification, section Slice port budgets. Every port is synchronous to
``clk``. The slice registers every input but the strap at its pins and drives every output from a
register. Because ``rst_n`` is registered too, the slice leaves reset one cycle after its pin does, and
the top sends it nothing in that cycle.

=======================  =====  ===  =======================================================
Port                     Width  Dir  Meaning
=======================  =====  ===  =======================================================
``clk``                  1      in   core clock, one H-tree tap
``rst_n``                1      in   the top's synchronized core reset, registered at the pin
``slice_id``             3      in   strap, the slice's position on the ring (0 to 7)
``bind_valid``           1      in   a lane word is sent this cycle
``bind_mask``            1      in   the word carries a handle (``cmd_mask[i]``)
``bind_last``            1      in   the word comes from the draw's last beat
``bind_epoch``           4      in   epoch of the draw
``bind_row``             7      in   row of the slot
``bind_handle``          64     in   the handle
``bind_credit``          1      out  one pulse for each word that leaves the lane FIFO
``bind_done_valid``      1      out  the last lane word of a draw has been written
``bind_done_epoch``      4      out  epoch of that draw
``alloc_valid``          1      out  allocation notice, one for each mismatch
``alloc_row``            7      out  row of the slot
``alloc_entry``          8      out  descriptor entry to fill
``alloc_handle``         64     out  handle to read
``alloc_credit``         1      in   one pulse for each notice that leaves the top's FIFO
``lk_valid``             1      in   a lookup is sent to this slice
``lk_row``               7      in   row of the slot
``lk_epoch``             4      in   epoch of the lookup, always live
``lk_port``              1      in   dispatcher port, returned with the response
``lk_tag``               4      in   tag, returned with the response
``rsp_valid``            1      out  response, four edges after the lookup input
``rsp_port``             1      out  port of the lookup
``rsp_tag``              4      out  tag of the lookup
``rsp_status``           3      out  slice status, see below
``rsp_data``             256    out  descriptor when the status is OK, otherwise 0
``rsp_fill_done``        1      out  a fill has been written and its entry updated
``drain_valid``          1      in   an epoch drains
``drain_epoch``          4      in   the epoch that drains
``ring_in_valid``        1      in   a fill word arrives on the ring
``ring_in_slice``        3      in   slice the fill is for
``ring_in_entry``        8      in   entry the fill is for
``ring_in_row``          7      in   row of the slot that allocated the entry
``ring_in_error``        1      in   the read failed
``ring_in_data``         256    in   the descriptor
``ring_out_*``                  out  the same six fields, one cycle later
``scan_en``              1      in   scan shift enable
``scan_mode``            1      in   test mode
``scan_in``              4      in   chain inputs
``scan_out``             4      out  chain outputs (0 in the RTL)
=======================  =====  ===  =======================================================

Bind lane
---------

The top sends slice ``i`` a lane word, with ``bind_valid`` high, for every beat taken in which
``cmd_mask[i]`` or ``cmd_last`` is set. A word with ``bind_mask`` 0 and ``bind_last`` 1 only marks
the end of the draw for that slice. The slice's lane FIFO holds 8 words. The top starts with 8
credits for each slice after reset, spends one for each word it sends and gets one back for each
``bind_credit`` pulse. It never sends a word without a credit. The credit loop is at most 8 cycles
long, so a lane can take a word every cycle.

``bind_done_valid`` pulses once for every draw, in epoch order, when the slice has written (or
passed, for a match or a word without a handle) the word with ``bind_last``. Every lane word of
that draw is then written in this slice.

Allocation notices
------------------

Each mismatch sends one notice when its pipeline writes the regfiles. The top holds 8 notices for
each slice and the slice starts with 8 ``alloc_credit`` after reset. A slice with no credit holds
its mismatch until one comes. The top pulses ``alloc_credit`` as each notice leaves its FIFO.

Lookups and responses
---------------------

The slice takes a lookup whenever ``lk_valid`` is high, at most one a cycle, with no ready. A
lookup sampled at edge ``E`` is answered with ``rsp_valid`` high in the cycle after edge ``E+4``,
always, so two slices never answer one port in the same cycle. Every ``rsp_*`` field is 0 while
``rsp_valid`` is low, and ``rsp_data`` is 0 unless the status is ``LK_OK``, so the top can merge
the eight slices with an OR.

==============================  =====  =============================================================
Status                          Code   Meaning
==============================  =====  =============================================================
``LK_OK``                       0      ``rsp_data`` holds the descriptor
``LK_ERROR``                    1      no version visible at the epoch, or the read failed
``LK_REPLAY_BUSY``              4      the chain row was written in the lookup's L1 cycle, or a
                                       waited bind or a full fill buffer took the chain port or RAMs
``LK_REPLAY_FETCH``             5      the entry is still being fetched
``LK_REPLAY_UNBOUND``           6      the slice has not yet written the last lane word of the
                                       epoch's draw
==============================  =====  =============================================================

The top turns ``LK_REPLAY_UNBOUND`` into RETRY at the port and frees the tag. It sends a
``LK_REPLAY_BUSY`` lookup again as soon as the port's turn allows. It sends a ``LK_REPLAY_FETCH``
lookup again once the slice has pulsed ``rsp_fill_done`` on or after the cycle in which that
lookup was last sent to it, and if such a pulse has already come, it sends it again at once. Retried and
new lookups take turns at each port. A lookup of an epoch that is not live is never sent to a
slice, since the top answers it with ERROR itself.

``rsp_fill_done`` pulses for one cycle after a fill has been written into the RAMs and its entry's
state updated, so a lookup sent after the pulse sees the new state.

Drain broadcast
---------------

``drain_valid`` pulses once for each drain with the epoch in ``drain_epoch``, to all eight slices
in the same cycle. The slice frees the entries retired at that epoch and marks as settled the
entries whose versions started at it. A drain never comes before every slice has reported
``bind_done`` for its epoch.

Fill ring
---------

The ring moves every cycle and never stalls. Each slice registers ``ring_in_*`` at every edge and
drives it on ``ring_out_*``. When ``ring_in_valid`` is set and ``ring_in_slice`` equals
``slice_id``, the slice takes the word into its two-word fill buffer and drives ``ring_out_valid``
low in its place. The ring runs from the top's injection register through slices 0 to 3, a
crossing register at the west end of the strip, slices 4 to 7 and back to the top, where a word
that is still valid adds one to ``RING_ERROR_COUNT``. A failed fill (``ring_in_error``) marks the
entry as failed and makes the slot at ``ring_in_row`` read again at its next bind, unless the entry
was already released.


Throughput figures
==================

The testbench prints each figure as a line ``FIGURE name value`` from its ``workload`` run. The
stated rates are the block's peak, so they are measured together in a window whose traffic lets
all three reach it at once. The specification's limits are at least 8 handles, 1 fill and 2 returns
per cycle, and a latency of at most 10 cycles.

==========================  ===================================================================
Figure                      Definition, over the window
==========================  ===================================================================
``handles_per_cycle``       handles in the beats taken (set bits of ``cmd_mask``), divided by the
                            window's cycles
``fills_per_cycle``         R beats taken on the AXI port, divided by the window's cycles (each
                            becomes one fill written into a slice)
``returns_per_cycle``       OK responses at both ports, divided by the window's cycles
``lookup_latency_cycles``   the longest time from the edge at which a lookup was taken to its
                            response cycle, over the window's lookups, counted as in `Latency`_
==========================  ===================================================================

Workload traffic
----------------

Before the window, draw 0 (epoch 0) binds rows 0 to 31 in lanes 1 to 7 (``cmd_mask`` 0xFE) to
distinct handles. The bench launches one tile of epoch 0, sends ``tile_launch_last`` for it and
keeps the tile until the window has ended, so that epoch 0 stays live. It waits until all 224 fills
have arrived.

Draw 1 (epoch 1) is then one long draw of 2,400 full beats (``cmd_mask`` 0xFF), back to back, with
rows 0 to 31 in turn. In every beat lanes 1 to 7 carry the handle their slot already holds, and
lane 0 carries a new handle, one more than in the beat before. Every lane's handle thus differs
from the one it carried in the beat before, seven handles match and one mismatches, and the block
reads one descriptor a beat. The mismatches all go to slice 0, so that they never meet a lookup.

During the draw, port 0 sends a lookup every cycle to slices 2, 4 and 6 in turn, and port 1 to
slices 1, 3, 5 and 7 in turn, all at epoch 0 and for slots that draw 0 bound. No two lookups ever
meet on one slice, and no slice that takes lookups writes a chain row or takes a fill, so every
lookup in the window is without contention and is answered OK.

The L2 model takes every AR at once and returns the bursts in the order of their ARs, one beat a
cycle and no earlier than 8 cycles after the AR was taken, with OKAY. Its data for address ``a`` is a function of ``a`` that
the bench can recompute.

The window starts 200 cycles after the first beat of draw 1 is taken, when every pipeline has
filled, and lasts 2,000 cycles. After it the bench lets the draw and the lookups end, retires the
tile, and checks that both epochs drain.

The bench also runs random traffic after the window, in which both ports can want one slice and
binds and fills meet lookups, and prints what it achieves as ``random_handles_per_cycle``,
``random_fills_per_cycle``, ``random_returns_per_cycle`` and ``random_lookup_latency_cycles``.
These have no limit.

=============
Design review
=============

The plan went through a design review against the requirements before any design work, in which
concrete cases were worked through it and its budgets recomputed. That review found the eleven
faults in rows 1 to 11. A second reading of the amended plan found the four cases in rows 12 to 15,
all about waiting and reset. Every fix below is part of the specification and of the interface
description, and no requirement was eased.

The last column names the test or run that covers each case: a run of the top-level testbench
(``srt_tb +test=NAME``), the message and pipeline models (``make model``), timing of the placed
slice, or cell counts. The table lists coverage, not results. Results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Draws 6 and 7 each rebind slot 0, to H2 and then H3, on consecutive beats. Draw 7 reads the
       chain before draw 6's write lands, gets only the handle forwarded and builds {7:E3, 5:E1}.
       Version 6 is lost and its entry E2 is never freed. The handle bypass was also one beat
       short, since the write lands on the edge at which the beat three behind reads.
     - high
     - Handle and chain bypass from every stage ahead of the write, the write on the read edge
       included. A held stage keeps its compare result. A lookup whose chain row is written in its
       L1 cycle is replayed.
     - ``srt_tb +test=rebind``, pipeline model
   * - 2
     - Slice 3 holds draw 10's last word on a full chain while the link moves on and epoch 10's
       tiles retire. Epoch 10 drains, and slice 3 then allocates entries that start at 10 and are
       never settled. After the epoch number wraps, a lookup ranks them newest and returns a freed
       entry's data.
     - high
     - An epoch drains only after all eight slices report that they wrote the last lane word of its
       draw (``bind_done``).
     - message model, ``srt_tb +test=chain_full``, ``srt_tb +test=epoch_wrap``
   * - 3
     - A stage held on a full chain waits for epoch 6 to drain, and the next mismatch, waiting in
       B2, wins the chain port in every cycle. Every epoch 6 lookup to that slice replays, so epoch
       6 never drains and the link stops.
     - high
     - The mismatch claims the chain port only in the cycle it moves on. A held stage keeps the
       chain it read in a register.
     - ``srt_tb +test=chain_full``, pipeline model (deadlock)
   * - 4
     - Lane 0 holds until epoch 0 drains. Five epoch 4 lookups to slice 0 replay again and again and
       take every turn of their port, so that port's one epoch 0 lookup is never sent.
     - high
     - Replays wait at the top until their cause clears, and replays and new requests take turns.
       Lookups of a draw not yet bound now return RETRY (row 13).
     - ``srt_tb +test=replay``
   * - 5
     - ARID 0 (four beats for slice 2) is taken, then a core reset empties the burst table. The first
       burst after the reset reuses ARID 0 for slice 5, the old beats arrive first, and slice 5 gets
       slice 2's descriptors with an OK status.
     - high
     - A keeper, cleared only by both resets, counts bursts taken and not finished. During and after
       a core reset alone it holds RREADY high and drops beats, and the core stays in reset until
       the count is 0.
     - ``srt_tb +test=reset_axi``
   * - 6
     - Port 0 has all 16 tags out at a core reset and none is ever answered, so the port is dead.
       Tiles of epoch 3 launched before the reset retire after it and free the new epoch 3's entries
       early or underflow its count.
     - high
     - A core reset alone resets the whole SRT subsystem. The link logic, the dispatchers' ports
       and the tile event source restart with it. The interface description (section Resets)
       lists what each side drops.
     - ``srt_tb +test=resets``
   * - 7
     - The read for handle H in slot 8 returns SLVERR. Later draws bind H again, the compare matches
       and nothing is fetched, so every lookup returns ERROR until a reset.
     - medium
     - A refetch flop for each slot, set by the failed fill (the ring word carries the row), makes
       the next bind a mismatch.
     - ``srt_tb +test=axi_error``
   * - 8
     - At one fill and one mismatch a cycle, each slice loses its chain port and its RAMs in one
       cycle in eight. A lookup succeeds first time with probability (7/8)^2 = 0.77, every replay
       wastes a turn, and the ports meet on one slice in one cycle in eight. That gives 1.4
       to 1.53 returns a cycle, not 2.
     - high
     - Lookups have priority at the chain port and RAMs. Fills wait in a two-word buffer and
       mismatches up to four cycles. Each port has a four-entry queue sent out of order around
       the slice the other port takes.
     - ``srt_tb +test=workload`` (all three rates in one window), ``srt_tb
       +test=lookup_contention``
   * - 9
     - After the regfile's 240 ps (typical view derated by 10%), RAM setup, uncertainty and derate
       leave about 590 ps. The settled-flag reduction over 256 entries, the pick and the address
       fanout need about 550 ps at SLVT and miss by about 100 ps at LVT.
     - medium
     - The settled flags are looked up and registered in their own stage (L2 and B3). A lookup
       takes nine cycles of the ten allowed, with a route and a capture register beside each slice.
     - placed slice timing at SS, ``lookup_latency_cycles`` from ``srt_tb +test=workload``
   * - 10
     - Macros take 3,371 um\ :sup:`2` and pin channels about 350 of a 100 by 95 um slice, leaving
       3,235 um\ :sup:`2` for cells at 56%. After about 4,670 scan flops the other 19,300 cells
       would get 0.079 um\ :sup:`2` each, less than a NAND2.
     - medium
     - The first outline is derived as macros plus channels plus cell area at 56%, about 108 by
       95 um and a die of about 480 by 230 um. The outline is fixed at RTL freeze from the
       measured cell area.
     - utilization of the first placed slice
   * - 11
     - Named registers (about 3,100 flops), port buffers (1,500), the merge (2,100) and strip
       repeaters (3,400) already make about 10,100 cells before the control units, so the top is
       near 16,000, not 14,000. ``N_ENTRIES`` set from synthesis alone misses the placed total,
       because buffers and repair appear only at placement.
     - medium
     - The top is expected at 16,000 to 17,000 cells until measured. ``N_ENTRIES`` is set from a
       placed count, or from synthesis plus a measured placement allowance.
     - cell counts of the first synthesis and placement of both levels
   * - 12
     - A lookup finds its entry still fetching. The fill is written before the REPLAY_FETCH answer
       reaches the top, so the top parks the lookup to wait for a fill that has already come. If
       no later fill reaches that slice, the tag is never answered.
     - high
     - Each slice pulses ``rsp_fill_done`` after every fill. The top notes a pulse from the slice
       that arrives on or after the cycle in which the lookup was sent, and sends a fetch replay again at once
       when one has come.
     - pipeline model, ``srt_tb +test=replay``
   * - 13
     - Draw 9 is held in one slice on a full chain. Its tiles' lookups replay at the top and hold
       their tags. Once they hold all 16 tags of a port, no lookup of the oldest epoch can be sent,
       that epoch never drains, and the chain stays full.
     - high
     - A lookup of a draw not yet bound in its slice is answered RETRY at the port, which frees the
       tag. Dispatchers send lookups of older epochs first.
     - ``srt_tb +test=chain_full``, message model
   * - 14
     - A draw whose tiles are all culled sends no launch event. Its draw reference is never
       removed, the epoch never drains, and the link stops 15 draws later.
     - high
     - ``tile_launch_last`` with ``tile_launch_valid`` low is legal and removes the draw's
       reference.
     - ``srt_tb +test=culled_draw``
   * - 15
     - A core reset comes while ``axi_arvalid`` is high and ``axi_arready`` low. Resetting the range
       builder drops ``axi_arvalid`` before the address is taken, which the AXI rules forbid, and a
       burst that the L2 takes anyway is not in the keeper's count.
     - high
     - The keeper holds ``axi_arvalid`` and the address until ``axi_arready``, then counts the
       burst. The core stays in reset until no address is pending and the count is 0.
     - ``srt_tb +test=reset_axi``

Cases that were worked through and found sound include the link stall with 16 epochs live, the
settled flags in the 4-bit epoch compare (given rows 2 and 3), the chain-full and free-list-empty
stalls, release-pending ordering of fills, the ring order and return check, ring hold at FF (about
55 ps needed against about 70 ps of minimum data delay), the B2 compare path (about 540 ps), strip
paths (about 450 ps for 400 um), clock insertion (about 500 ps), the IR split, M6 demand along the
rows (1,200 to 2,300 wires against about 3,600 tracks), and the scan and clock-gate test enables.

Findings on the frozen layout
=============================

Six possible faults were raised from the files of 02bf400, before any run was made for them. Each
was then tried on the build of 5557da9 (the first build from an empty folder) or on trial builds
beside it, and rows 16 to 21 give what the runs showed. Rows 22 to 24 were found while closing the
third run (runs/closure.rst). A finding that a run did not bear out is
marked so, and the design was left alone there.

.. list-table::
   :header-rows: 1
   :widths: 4 42 8 30 16

   * - #
     - Finding
     - Severity
     - What the runs showed, and the fix
     - Shown by
   * - 16
     - The slices' -20 ps hold budgets come from a 35 ps offset between two slice taps, but the
       capture, relay, crossing and injection registers beside each slice hang on the top's own
       tree, which spreads from about 424 to 533 ps. Such paths may meet hold only through the
       top's hold buffers.
     - medium
     - Borne out for the slice outputs, not for the inputs. The new port budget check measures, in
       all eight placements, the part of each slice port path outside the slice against the
       slice's reference register. At SS every port keeps its budget (least margin 25.9 ps, ring
       out of ``u_slice3``). At FF every input keeps its -20 ps, the ring heads and crossings with
       32 ps or more, but the outputs into the top's capture registers do not: their clocks come
       up to 40 ps after the reference, and ``alloc_handle`` out of ``u_slice7`` asks for 40.2 ps
       against the 20 ps that the budget allows (216 port instances in all, build of 5557da9).
       Flat hold meets by 35 to 65 ps, on the slices' own surplus and, for ``rsp_*``, on the top's
       hold buffers. Fixed in part: the outputs' budgets now come from the arrivals measured in
       the flat timing of 5cdab3f (worst -43.4 ps), with about 7 ps of margin (-50, -45, -37 and
       -35 ps by group, 3084671), and the top's hold buffers fell from 9.55% to 8.83%. On the new
       build the top's tree reached the response capture registers up to 13 ps later than
       before, and the responses miss their -45 ps in four placements (worst -50.6 ps,
       ``rsp_data[215]`` of ``u_slice0``, runs/closure.rst, third run); the row stays pending.
     - ``make check-port-budgets``
   * - 17
     - The top's ECO reads one SPEF for the slow and the fast corner, while sign-off times slow
       with maximum RC and fast with minimum RC, so hold repair may pass paths that sign-off fails.
     - medium
     - Not borne out. The kit has one set of extraction rules, and sign-off's SS, TT and FF SPEFs
       of both levels are the same file byte for byte (59,327,877 bytes at the slice, 187,737,929
       at the top, build of 5557da9), so the ECO's one extraction is what sign-off times. The
       differences between the router and sign-off come from the two corners loaded in one
       session: the port budgets then count from one register chosen for both corners, where
       sign-off takes the register nearest the mean of each. The ECO keeps its hold margin of
       5 ps and 15 ps of setup in hand for this.
     - ``cmp`` of ``parasitics/SS.spef`` and ``FF.spef`` in both sign-off runs of 5557da9
   * - 18
     - Functional mode holds ``scan_en`` at 0 and shift mode at 1, so the scan enable tree is
       timed in no mode.
     - high
     - Borne out. With ``scan_en`` free in shift mode the slice failed sign-off twice: its
       ``scan_en`` port had no buffer (the port buffer pass skips a port held constant) and
       ``u_bind.b6_chain_q[12]/SE`` missed hold by 56.5 ps at SS and 42.4 ps at FF from the port.
       Both shift SDCs now leave ``scan_en`` free and hold ``scan_mode`` at 1; the slice lifts the
       case analysis before buffering its ports and repairs hold with ``scan_en`` free (f28696d).
       Slice and top then pass slack and slews in shift mode.
     - sign-off slack and electrical in shift mode at both levels
   * - 19
     - The worst setup paths run from ``axi_rdata[*]`` into ``u_range.beat_data_q[*]``, whose
       clock comes about 65 ps earlier than the register that the port budget counts from.
     - medium
     - Partly borne out. The registers already stand at the east pins (x of 454 to 458 um on a die
       459.7 um wide), and the clock reaches them 64 ps before the reference register at SS, as
       found. But ``axi_rdata[19]`` crossed three hold buffers (224 ps at SS) and kept 52 ps of
       hold at FF, so the margin was lost to hold padding. The ECO now trims padding on every
       path under 40 ps of setup, not 15 (9c8cc77); on the trial build the AXI paths left the
       worst list and setup at SS went from +19.9 to +26.5 ps. No placement region was added. On
       the build with the new slice budgets (third run) the AXI paths are the worst again, at
       +12.6 ps (``axi_rdata[174]`` into ``u_range.beat_data_q[174]``), still met.
     - sign-off setup at SS, ``runs/closure.rst``
   * - 20
     - Several README figures had no record behind them (flat +179.1 and +19.8 ps, the slice's
       +54.2 and +9.0 ps, the bench figures at 159d3ac, 217,555 cells against 217,839, and two
       commits named for utilization).
     - low
     - Borne out. Every figure of the README, the run table and ``runs/signoff.csv`` now comes
       from the run recorded in ``runs/closure.rst``, each naming that commit. The figures that
       rest on the fakeram and fakeregfile models are marked.
     - ``runs/closure.rst``
   * - 21
     - The README said that both levels give SIGNOFF PASS, though the passes came from separate
       builds and ``make signoff`` could not pass while the utilization check failed.
     - low
     - Borne out. The README now opens with the state of one ``make signoff`` from an empty build
       folder, and says plainly what keeps the design from being signed off.
     - ``runs/closure.rst``
   * - 22
     - The ECO's tap balance changes one buffer's flavour at a time while the tap spread falls;
       taps that come late in mirrored pairs can't be mended that way.
     - medium
     - Found on the second run's layout, where the balance stopped at 33.2 ps against 20 on an
       east branch that the router had detoured. The balance also takes changes that keep the
       spread and bring the taps closer to their mean (87da06e); the third run's tap spread is
       9.3 ps at SS. The detour itself, in the congested east half of the strip, is not removed.
     - own clock tree check, third run
   * - 23
     - The port buffers were left to the port buffer pass and to setup repair's sizing of every
       cell, which may pick the hold buffers HB1xp67 to HB4xp67 as buffers.
     - medium
     - Borne out once the output hold budgets grew: response port buffers became HB1xp67, drove
       the port load at 121 to 125 ps of slew and missed slice setup by up to 16 ps after routing.
       Port buffers are BUFx2, and only hold repair uses the hold buffers (3084671).
     - router's route reports of the trial slices, runs/closure.rst
   * - 24
     - The slice's sign-off configuration kept the old port budgets (650 ps outside for the
       responses, -20 ps on every output) after the constraints changed.
     - low
     - Borne out: the sign-off command's SDC check failed the responses' 600 ps against the
       configured 650. The configuration now gives each output group its budget (ea9017a).
     - sign-off ``sdc`` check of the slice
   * - 25
     - The utilization check and the outline sizing subtract a full keep-out ring around each
       macro, though four stand flush with the die's side edges and two back to back, so the
       slice starts near 51.4%, not 55.3%.
     - high
     - Borne out: 518.4 um\ :sup:`2` of the rings lay outside the die or on another macro. Both now
       take the union of the macros and keep-outs clipped to the die, and the check reads 51.40%.
       A bad input of macros packed against each other and the die's edges must print its
       hand-computed free area, and fails with either fault put back. Three outlines at 56% by
       the new measure were judged at global route and none adopted (runs/slice_outline.rst).
     - own utilization check and its bad input
   * - 26
     - The top built on outline C grew from 51,734 to 58,199 cells on a narrower die, and why was
       not analysed.
     - medium
     - Not looked at: no top was built on a smaller outline this time.
     - none
   * - 27
     - Every register of the top hangs from one tap, so those at each slice's ports see the clock
       up to 51 ps after the slice's registers, and the responses miss their hold budget.
     - high
     - Borne out and changed: each slice's band registers and clock gates hang on a leaf root
       beside its tap, trimmed to lead the slice's registers by 12 ps. The response misses went
       from four placements to one, but the tree builder made two leaves deeper than their
       slices' trees, which trims can't undo (runs/top_leaf_clock.rst).
     - own port budget and clock tree checks on the development builds
   * - 28
     - The H-tree trunk is left to the global router, which detoured the east branch.
     - medium
     - Open. The trunk keeps its non-default rule on M6 and M7, and its tap spread is mended by
       the ECO's balance (6.1 ps at SS on the first development build). Fixed wires drawn by
       the script are known to stall the router as installed and were not tried.
     - own clock tree check
   * - 29
     - The responses' 600 ps setup budget rests on a 527.7 ps path that the RTL no longer has.
     - medium
     - Partly borne out. The response data go only to capture registers beside the slice and now
       get 500 ps, but ``rsp_valid`` and ``rsp_status`` feed the capture clock gate's enable,
       whose clock leads the capture registers by about 100 ps; that is the kind of path that
       took 527.7 ps, and those two keep 600 ps.
     - own port budget check, worst response setup paths
   * - 30
     - Port hold budgets taken from one layout with 7 ps to spare are thin.
     - medium
     - Borne out. The budgets now come from the planned clock of the band registers (45 ps for
       every output captured in a band), with the margin derived in the specification.
     - specification, Slice port budgets
   * - 31
     - A hold repair margin of 8 ps read the same routed hold as 5 ps, and no cause was found.
     - medium
     - Cause found: the repair stage re-legalizes its buffers and routes globally again, which
       took about 5 ps from the endpoints the repair last moved; a 14 ps margin gained 0.3 ps of
       routed hold. The margin stays at 5 ps, and a routed hold repair in the slice is open.
     - ``flow/slice/hold_endpoints.tcl``, runs/top_leaf_clock.rst
   * - 32
     - The hand-off SDCs source the sign-off command's own script, which an integrator's timer
       can't reach.
     - high
     - Open. Resolving each reference into plain SDC was tried but is not part of the hand-off.
     - none
   * - 33
     - The specification's size table did not give a corrected size with its causes.
     - medium
     - Borne out. The table now gives the sizes placed and routed with cells by kind, from
       ``make cell-counts`` on a development build, and the README states the overage.
     - ``make cell-counts``

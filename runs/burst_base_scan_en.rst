A burst across 4 KB after a DESC_BASE write, and the scan enable's hold into the apb_clk chain
================================================================================================

Two faults of the laid-out design, mended by a new run through both levels rather than an ECO,
since the range builder's change adds registers: the RTL change is 847c7c1, the constraints
4780986, and the extraction change that the new layout needed to pass sign-off e9ccca6.

Burst across 4 KB
-----------------

The range builder compared each notice that joined the open burst with the page end of
``DESC_BASE[11:5]`` as it stood then, but added ``DESC_BASE`` to the burst's first handle only
when the burst left the burst register for the AR register, which can be many cycles later while
the AR register and its skid register are full. A base write in between gave one burst two bases.
The testbench's ``page_base`` test (d8ea931) drives the case: ten beats in lane 0 with handles
0x1000, 0x2003 and 0x78 to 0x7F, ``axi_arready`` held low, a write of 0x60 to ``DESC_BASE_LO``
once every word is bound, then ``axi_arready`` high. On the RTL of fde73d6 (Verilator, seed 1)::

  [142] lane 0: DESC_BASE 000000000000 to 000000000060 with 10 reads waiting
  [211] ERROR burst at 000000000f60 of 8 beats crosses a 4 KB boundary
  [666] lane 7: DESC_BASE f8824839b900 to f8824839a940 with 6 reads waiting
  [728] ERROR burst at 4c0e1d1c4fc0 of 4 beats crosses a 4 KB boundary
  ...
  7 errors
  BENCH FAIL

The same seven crossings came out in the simulator of tools/ and with seeds 2 to 8. The
sign-off bench takes twelve runs at most, so these cases run inside the ``apb`` run, after the
register test (759d921), where the range builder of fde73d6 fails them in the same way (burst at
0xF60 of 8 beats, and three of the random cases). Now the
open burst registers its address (``DESC_BASE`` plus the handle), the base's page bits and
``MAX_BURST`` as it opens, and its later page-end compares, its length limit and its AR address
use that copy. ``page_base`` then passes (the first case issues 0xF00 with ARLEN 7, on the old
base), and so does every other test of ``tb/run.sh``, in Verilator and, for ``page_base``, in
the simulator of tools/.

Hold of scan_en into the apb_clk chain
--------------------------------------

``scan_en`` drives the SE pins of the 86 ``apb_clk`` flops of chain 39, but its input delay was
on ``clk`` alone and both modes cut every hold check from ``clk`` to ``apb_clk``, so no run timed
that path. ``scan_en`` is now also timed from ``apb_clk``, and the hold cut into ``apb_clk``
names the core side's handshake registers. ``make top-port-hold`` reports the path at FF in
shift mode with the fast corner alone (flow/top/port_hold.tcl). On the routed top of fde73d6,
built before the change, with the old and the new shift constraints::

  old: No paths found.
  new: u_apb.wdata_q[29]$_DFF_P_/SE   required 97.5  actual 148.5   51.0 (MET), 86 of 86 pins timed

On the first layout built with the new constraints (847c7c1 and 4780986) the worst was +89.4 ps
at ``u_apb.addr_q[0]``, and on the layout of e9ccca6 +71.2 ps at ``u_apb.wdata_q[2]``. The
report fails on ``tests/cases/port_hold_bad.sdc``, which cuts that hold again (``make
top-port-hold-bad``).

Sign-off of the new layout, and the extraction
----------------------------------------------

The sign-off command's slack and electrical checks (``--only slack,electrical``) on the first
layout with both changes passed the slews that had failed on b492b64 (16 pins up to 487 ps) and
failed one hold path::

  FAIL  slack        35 of 36 items passed
        fail hold/shift/FF: -0.003106 ns (at least 0), scan_en to u_ring.cross_data[182]$_DFF_P_/SE

The flow's ECO had read +12.6 ps on the same path. The router's extractor gives each wire an RC
tree of its own, with the same totals as OpenROAD's but split otherwise (``clock_split_net``: 79
resistors against 41), and at FF the far ends of the clock trunk came out earlier than with
sign-off's SPEF: ``clock_split`` 46.8 against 54.1 ps and ``clock_branch_west`` 53.3 against
59.9 ps. OpenSTA on sign-off's own SPEF gave its figures, and OpenROAD's extraction of the flow's
DEF, with the kit's cut resistances, gives that SPEF net for net. Both levels now extract in
OpenROAD from the DEF that the stage has just written (flow/slice/extract.tcl).

=========================================  ==================  ==================
Figure                                     847c7c1, 4780986    e9ccca6
=========================================  ==================  ==================
Top, ECO's own setup at SS / hold at FF    +39.7 / +6.1 ps     +37.6 / +5.4 ps
Top, sign-off slack, setup / hold          +51.7 / -3.1 ps     +35.7 / +5.4 ps
Top, sign-off electrical                   pass                pass
Slice, sign-off slack, setup / hold        not run             +26.5 / +7.0 ps
=========================================  ==================  ==================

These are development builds (``make THREADS=8 top-finish`` in a build folder kept from the
build before). The runs from an empty folder are in the section below.

Make signoff from an empty folder
---------------------------------

``make signoff THREADS=8`` ran in a clean clone beside the project's lock, with ``build`` a link to
an empty folder under /var/cache. The first run, at 759d921, gave SIGNOFF PASS at the slice and
failed the top::

  FAIL  parasitics   0 of 3 items passed
        fail SS: 2 of 56509 loaded nets have no or partial parasitics (unrouted or open?): cmd_mask[4], port_net_cmd_mask[4]
  ERROR power        error run: the parasitics do not fit the layout (instance port_buffer_cmd_mask\[4\]:A not found)
  FAIL  record       fail setup_slack_ns: 0.035684, recorded as 0.012607 (within 0.0182)

The second ECO round had given the port ``cmd_mask[4]`` a buffer whose name and net kept the bit's
brackets, which the SPEF writes as a bus bit (45d66fa names them with underscores), and the top's
figures had moved with the changes above. The record was renewed from the development build of
45d66fa (e840e8e; its power figure was kept, since that build folder held no slice sign-off
report, which the top's power reads for the slices), and that run was stopped in its own checks.

The second run, at e840e8e, gave::

  SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS srt: 31 passed; not applicable: frozen, antenna, faults
  FAIL port budget slow: constraints/srt_func.sdc: the check does not read 'get_cells'
  FAIL clock skew slow: 112.4 ps from the earliest to the latest of 60391 flops, with 5% OCV, at most 100 ps
  FAIL utilization: 51.40% at the start, 3828.3 um2 of cells in 7448.0 um2 free of 11671.6 um2, target 56% within 0.5 points

with every other own check passing (flat timing, clock tap spread and insertion, scan chains and
shift, reset checks, Vt mix, hold buffers, IR split) and the cell counts written. The top read
+35.7 ps of setup and +5.4 ps of hold, 423.6 mW and 1.34% of drop, and the slice +26.5 ps and
+7.0 ps. The port budget check could not read the new named hold cut, so it failed without a
verdict. Run again on the same build with the reader mended (e9fadef), it passes at SS (least
margin 0.8 ps, ``ring_in_data[27]`` into ``u_slice4``) and fails one output at FF::

  FAIL port budget fast min rsp_out u_slice4: outside -54.5 ps at rsp_data[222], budget -45 ps, margin -9.5 ps

which is open in ``signoff/pending``, as on b492b64, where ``u_slice3`` missed by the same
amount. The skew at flops runs from ``u_xbar.g_capture[2]`` (404.8 ps early at SS)
to ``u_xbar.g_capture[4]`` (517.1 ps late), both band registers on leaf trees, and is open in
``signoff/pending``. ``top_routed.png`` is the routed top of this run (``make top-routed-picture``).

First clock tree and route of the slice
=======================================

These runs took the slice from its placed database (``N_ENTRIES`` 192, 102.9 by 113.4 um) through
the clock tree, global and detailed routing on M2 to M5, fill and the GDS. Each run rebuilt the
stages that its change touched, with ``make THREADS=6 slice-finish`` or ``slice-route``. The
router's figures are its own timing on global routes or on its extraction. The sign-off figures
come from ``signoff run signoff/srt_slice.toml --only slack,electrical,clocks`` on the routed DEF.
Every path that touches a RAM or regfile is an estimate, since the macros have a typical view only.

Clock tree
----------

The clock pin sits at the middle of the strip edge. The tree builder gets the registers and clock
gates only. The eight SRAM clock pins are taken off the clock net before the tree is built and are
then hung on the register tree, each through its own buffer fed from the net above the nearest
ungated leaf buffer. After the tree the functional constraints are read again, so that the port
budgets count from the mean clock arrival at the registers. Setup is then repaired at SS and hold at
FF in one session with both corners loaded.

In the last run the tree has 288 buffers, 245 of them leaf buffers, and the tree builder counted
223 to 229 ps of latency at SS. On the routed wires the SRAM clock pins arrive within 15 ps of the
registers' mean arrival at both corners.

Run 1: violations at fixed shapes
---------------------------------

Global routing had no overflow. Setup at SS was -18.8 ps on the first global route and +13.9 ps
after repair on it. Detailed routing ended with nine violations, and extraction then refused the
layout, so no routed timing came out of this run::

  violation type: Metal Spacing
      srcs: net:rsp_data[17] net:VSS
      bbox = (15.0000, 0.0000) - (15.0600, 0.0840) on Layer M5
  violation type: Short
      srcs: net:_05894_ net:VSS
      bbox = (94.6120, 5.0880) - (94.6330, 5.1120) on Layer M4
  [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Six were M5 pins on the strip edge 0.060 um from a VSS strap. A strap is 0.12 um wide, and M5 wants
0.072 um next to metal that wide. The floorplan kept pins out of a stretch measured from the strap's
offset, which is its centre, so only 0.04 um was kept clear on the left. The floorplan now measures
from the strap's edge and keeps 0.15 um clear on both sides of each strap pair.

The other three were at a read data pin of the chain regfile. The fakeram and fakeregfile pins lie
on M4 at the macro's edge, some in line with a supply rail of the macro that starts 0.024 um
further in. The router dropped such a pin straight to M5 and patched the M4 landing towards the
rail.

Run 2: strap clearance
----------------------

The six pin violations were gone. Three remained at ``rdata_out[51]`` of the chain regfile, in the
same pattern as before. Taking that net's wires away and routing it again gave the same three
markers, and the router's own clean-up left them too.

Run 3: macro pins reached on M4
-------------------------------

We now put a 0.1 um M5 blockage over the pin column of every macro before global routing and take
it off once detailed routing is done. The pins are then reached on M4 from the channel, and the
route closed with no violations. Sign-off passed every slack and limit, but the worst slew in either
mode was within 3% of its limit, at a scan enable pin::

  slew/func/SS 0 pins over; worst u_entry_table.settled_q[17]$_SDFF_PP0_/SE 0.312 ns (at most 0.32)

Runs 4 and 5: scan enable slews
-------------------------------

A slew margin of 10% on the repair that builds the scan enable tree (run 4) changed little, to
0.309 ns. The cause is the functional constraints, which hold ``scan_en`` and ``scan_mode`` at 0.
Under that case analysis the router's timer read 13 to 16 ps at that pin on the routed wires, where
sign-off reads 309 ps, so no repair saw it. The inverter that drives the pin carries 17 scan enable
pins, up to 19 fF. From run 5 on, the flow lifts the case analysis for the slew repair at the clock
tree and after global routing, with 10% of each limit in hand, and sets it again for timing repair.
The worst slew fell to 0.240 ns.

Results
-------

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Run 1       Run 2       Run 3       Run 4       Run 5
=============================  ==========  ==========  ==========  ==========  ==========
Global route overflow          0           0           0           0           0
Setup WNS at SS, global route  +13.9 ps    +17.9 ps    see note    not kept    +22.8 ps
Router violations              9           3           0           0           0
Setup WNS at SS, router        none        none        +19.2 ps    +28.1 ps    +29.2 ps
Hold WNS at FF, router         none        none        +8.4 ps     +10.7 ps    +10.5 ps
Setup WNS at SS, sign-off      not run     not run     +45.5 ps    +45.3 ps    +48.0 ps
Hold WNS at FF, sign-off       not run     not run     +9.1 ps     +10.0 ps    +10.5 ps
Hold WNS at SS, sign-off       not run     not run     +27.7 ps    +26.4 ps    +26.4 ps
TNS, setup and hold            not run     not run     0           0           0
Worst slew (limit 0.320 ns)    not run     not run     0.312 ns    0.309 ns    0.240 ns
Clock skew at flops            not run     not run     17.1 ps     not kept    18.0 ps
Port register skew             not run     not run     9.2 ps      not kept    8.8 ps
Clock latency at SS            not run     not run     193 ps      not kept    203 ps
Cells                          not kept    not kept    28,927      28,983      28,980
Cell area (um2)                not kept    not kept    4,242       4,264       4,264
Utilization                    not kept    not kept    65.6%       not kept    65.8%
SLVT cells                     not kept    not kept    6.0%        4.8%        4.7%
Hold buffers, share of area    not kept    not kept    2.93%       2.98%       2.97%
Routed wire length (um)        234,547     236,525     235,513     not kept    234,875
=============================  ==========  ==========  ==========  ==========  ==========

The global route row gives setup after the repair on global routes. Run 3 reused the tree of run
2, and its global route figures were overwritten before they were read. "Not kept" marks figures
that later runs overwrote. Setup at SS on the first global route of
run 5, before repair, was -21.7 ps with -1,765 ps of TNS.

In run 5 the cells are 2,568 LVT, 25,042 RVT and 1,370 SLVT, and the 1,858 hold buffers take
126.5 um\ :sup:`2`. The tightest setup path at SS is a response output (+48.0 ps, from
``rsp_data_q[253]`` to its pin against the 650 ps budget), then the chain regfile's read data
into the bind queue flags (+65.6 ps). The tightest hold at FF is a scan input between two
pipeline registers (+10.5 ps). Clock slew at the registers is 28 ps at TT against 60 ps.

Run 5 also passed the sign-off command's placement, macros, grid, routing, drc, lvs and equiv
checks, each run with ``--only``. The drc check ran its deck on 36 of the die's 132 windows and
judged no marker. The equivalence check compared the routed netlist with scan held off. The antenna
check does not apply to ASAP7. The power and drop checks were started with ``--only power,ir`` and
failed without a figure, because the bench's gate-level workload did not compile: the C++ that the
simulator wrote for the bench task ``release_stream`` defines one symbol twice. The static drop
against the slice's 1.0% is therefore not known yet. The function checks and a whole sign-off run
were not run on these layouts.

Run 6: strip-edge pins on M3 alone
----------------------------------

The top's detailed route stopped on the row B slices, which stand at R180 (DRT-0073, 1,008 pins
with no access point). A rotated slice's pin lies on the top's track only when the slice's x
offset suits that layer, and no offset suits both M3 (36 nm pitch, 9 nm offset) and M5 (48 nm,
12 nm). We moved every strip-edge pin, the clock pin included, to M3 and kept the stretches under
the supply straps free, because the straps' via stacks land on M3 over the edge row's rail. A
first try without those exclusions left eight M3 spacing faults against VSS at the edge.

Sign-off then failed one slew, a hold buffer driving 15 fF::

  fail slew/func/SS: 1 pins over; worst rebuffer1116/Y 0.3437 ns (at most 0.32)

Hold repair adds its buffers after the slew repair, and the global routes' estimate put that net
well under the limit. A second slew repair after hold repair, with 25% of the limit in hand, upsized
six cells and added one buffer. With ``--only slack,electrical,clocks`` the command then passed:

=============================  ==========  ==========
Figure                         Run 5       Run 6
=============================  ==========  ==========
Setup at SS (sign-off)         +48.0 ps    +46.6 ps
Hold at FF (sign-off)          +10.5 ps    +8.5 ps
Clock skew at flops            18.0 ps     13.0 ps
Clock latency at SS            203 ps      188 ps
Cells                          28,980      28,744
SLVT cells                     4.7%        3.7%
Hold buffers, share of area    2.97%       2.18%
Router violations              0           0
=============================  ==========  ==========

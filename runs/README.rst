Runs
====

The table keeps every run that decided something. Figures of placement runs are from the
router's own timing at SS with ideal clocks, scan flops, clock gates, 5% OCV and the
specification's uncertainty, not from the sign-off command. Runs marked "RTL in progress" used the
RTL as it stood during that commit's work, which later commits changed.

=====================  ========  ==============  =========  ======  =====  ========  ===  ==============
Run                    Commit    Stage reached   WNS (ps)   TNS     Hold   Overflow  DRC  Cells / area
=====================  ========  ==============  =========  ======  =====  ========  ===  ==============
slice synthesis 256    525e218   synthesis       +1 (est.)  0       n/a    n/a       n/a  28,528
slice synthesis 192    525e218   synthesis       +1 (est.)  0       n/a    n/a       n/a  23,752
slice placement        75125ff   detailed place  +59.5      0       -27    n/a       n/a  25,791, 56.7%
slice placement        f194980   detailed place  +55.7      0       -27    n/a       n/a  25,768, 56.7%
slice route            aec5209   GDS             +48.0 (s)  0       +10.5  0         0    28,980, 65.8%
slice route, M3 pins   3620c73   GDS, sign-off   +46.6 (s)  0       +8.5   0         0    28,744, 65.6%
top placement          449ff63   detailed place  +30.5      0       -9.4   0.8% die  n/a  42,801
top route              26aec95   merged GDS      +16.0 (s)  0       -2.2   0         0    53,501
top grid estimates     505cf7e   power grid      n/a        n/a     n/a    n/a       n/a  n/a
top route, ECO         408c6f5   merged GDS      +19.5 (s)  0       +3.2   0         0    50,578
top route, ECO 2       45bd3a7   merged GDS      +19.5 (s)  0       +3.2   0         0    50,596
slice, 0.216 stripes   b7fd1ec   GDS, sign-off   +44.5 (s)  0       +9.1   0         0    28,897, 65.7%
top trial, balance     a4f1c80   merged GDS      +6.4       0       +8.0   0         n/a  50,702
top, clean checkout    9d4aa48   sign-off FAIL   -6.2 (s)   -7.5    +6.7   0         2    50,702
top, clean checkout    8145f4d   sign-off FAIL   +13.0 (s)  0       +6.7   0         1    50,704
top, clean checkout    a418c80   sign-off FAIL   +17.6 (s)  0       +5.6   0         1    50,684
top, same build        e4c29ac   sign-off PASS   +17.6 (s)  0       +5.6   0         0    50,684
top, leaf flavours     444dba3   sign-off PASS   +19.9 (s)  0       +8.2   0         0    51,888
bench workload         ae92316   RTL simulation  n/a        n/a     n/a    n/a       n/a  n/a
both levels, clean     5557da9   make signoff    +19.9 (s)  0       +8.2   0         0    51,888
slice outline C        trial     top timing      +39.1 (s)  0       +3.7   0         n/a  58,199
both levels, clean     5cdab3f   make signoff    +33.2 (s)  0       +5.1   0         0    51,734
release run 1.0        4772598   make signoff    +12.6 (s)  0       +2.0   0         0    50,941
top leaf trees         2f84c9e   ECO 2, checks   +23.5      0       +7.1   0         0    56,299
top leaf flavours      b492b64   ECO 2, checks   +39.7      0       +5.9   0         0    47,704
top, base and scan_en  4780986   sign-off slack  +51.7 (s)  0       -3.1   0         n/a  n/a
top, OpenROAD RC       e9ccca6   sign-off slack  +35.7 (s)  0       +5.4   0         n/a  50,900
both levels, clean     759d921   sign-off FAIL   +35.7 (s)  0       +5.4   0         0    50,900
both levels, clean     e840e8e   make signoff    +35.7 (s)  0       +5.4   0         0    50,900
=====================  ========  ==============  =========  ======  =====  ========  ===  ==============

Records
-------

``n_entries.rst``, ``throughput.rst``, ``placement.rst``, ``slice_route.rst``, ``signoff_slice.rst``
and ``mutants.rst`` hold the runs that set ``N_ENTRIES``,
the range builder's credit fix, the first placements of both levels and the first route of the slice. Figures marked (s)
come from the sign-off command; hold is at FF. ``slice_routed.png`` is the routed slice.
``signoff.csv`` is written by the sign-off command's ``--record`` option and holds the figures
that its record check compares later runs with. The ``top_*.rst`` records cover the top's clock
tree, routing, ring input path and static drop; ``top_grid.rst`` the power grid's DRC and drop
estimates, and ``top_route3.rst`` the route on the slice's own abstract and the ECO stages.
``top_ir_clock.rst`` covers the wider slice stripes for the top's drop, the clock balance and
leaf trims and the leaf flavour balance on the routed top, and the whole sign-off runs of clean checkouts; the DRC
column of the two clean-checkout rows counts failed rules, not markers. ``top_routed_power.png`` and ``slice_routed.png`` are the layout of the
release run of 4772598 (the top's two pictures drawn by ``make top-routed-picture`` on that build).

``closure.rst`` holds the three runs of ``make signoff`` from an empty build folder, the last of
them the release run of 1.0, and the trials between them, and ``slice_outline.rst`` the attempts at a smaller slice outline.

``burst_base_scan_en.rst`` holds the range builder's 4 KB fix, the scan enable's hold into the
``apb_clk`` chain, the move of extraction to OpenROAD and the two runs of ``make signoff`` from an
empty folder that followed (759d921 and e840e8e); ``top_routed.png`` is now the routed top of the
run of e840e8e.

``top_leaf_clock.rst`` holds the two development builds with a leaf tree per slice for the top's
registers at the slice ports (their rows above are the router's figures; hold is at FF), the
slice's hold repair margin measured from global route to routed, and the corrected utilization
measure.

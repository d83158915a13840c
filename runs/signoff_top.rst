First whole sign-off run of the top
===================================

We ran ``signoff run signoff/srt.toml -j 8 --record`` on the routed top of 26aec95 with the
routed slice of 3620c73 merged in, from a second checkout of the same files beside the project.
That checkout had no locked limits beside it, so the lock check was not compared in this run. The
run took over half an hour. Its lines, as printed before the DRC check ended (the run then ended with SIGNOFF FAIL, 19 passed)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  PASS  size         2 of 2 items passed, 30 s
  FAIL  structure    4 of 6 items passed, 34 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        16 of 16 items passed, 82 s
  PASS  placement    4 of 4 items passed, 82 s
  PASS  design       14 of 14 items passed, 88 s
  FAIL  crossings    1 of 2 items passed, 89 s
  PASS  equiv        6 of 6 items passed, 97 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  rtl          6 of 6 items passed, 292 s
  PASS  grid         7 of 7 items passed, 328 s
  PASS  macros       7 of 7 items passed, 350 s
  FAIL  gatesim      12 of 24 items passed, 356 s
  PASS  mutants      3 of 3 items passed, 389 s
  PASS  parasitics   3 of 3 items passed, 389 s
  FAIL  electrical   7 of 13 items passed, 390 s
  FAIL  slack        34 of 36 items passed, 393 s
  PASS  corners      11 of 11 items passed, 398 s
  PASS  power        4 of 4 items passed, 574 s
  PASS  lvs          7 of 7 items passed, 622 s
  FAIL  ir           0 of 2 items passed, 932 s
  PASS  exceptions   3 of 3 items passed, 1045 s
  PASS  clocks       16 of 16 items passed, 1046 s
  PASS  constrained  19 of 19 items passed, 1046 s
  PASS  sdc          21 of 21 items passed, 1047 s
  FAIL  routing      5 of 11 items passed, 1210 s

Most of the layout checks pass: placement, grid, macros, parasitics, corners, LVS (metal traced to
the cells' pins) and the clocks, with every port budget met. Setup is met at every corner. The
misses and what follows from each:

* structure and crossings. The fixed AXI fields (address bits 4 to 0, the upper burst length
  bits, size and burst type) and the unread ``apb_penable`` were not listed, nor were the APB
  handshake's crossings. The next commit lists them with their reasons, and a rerun of both
  checks with ``--only structure,crossings`` passed, 7 of 7 items each.
* gatesim. From the third random start the final netlist fired ``fill_only_fetching`` in slice 2
  at the first clock edge, before the reset had reached the slice. The slice's reset register had
  pulsed low while the ring still carried garbage. The assertions now wait for a reset held for
  four cycles. The slice netlist did not change, and the gate-level runs were not repeated.
* slack. Hold at FF missed by 2.2 ps on two scan paths between FIFO words of the range builder.
* electrical. Nine pins at SS reach up to 0.350 ns against 0.32 ns, behind a buffer that setup
  repair added on the path to ``u_range.beat_data_q``.
* ir. The static drop is 5.62% on VDD and 5.52% on VSS, at a slice, against the top's 2.0%. The
  placement estimate had given 1.96%, with each slice counted at an estimated 45 mW. Here each
  slice counts with the 50.8 mW of its own run, and the drop sits inside the slices' area, so the
  M8 and M9 mesh over the rows needs more metal.
* routing. 3,576 M3 shorts and about 350 spacing faults lie where top wires meet the slices'
  strip edges. The slice abstract covers every layer 23 nm past the outline, pins included. The
  top's router reads a copy with the obstructions trimmed to the outline, so that it can reach the
  pins, but the sign-off command reads the abstract as written. The edge row's via pads reach
  17 nm past the outline in the layout itself, so a trimmed copy is not enough either. The
  abstract must keep the layout's own shapes, and the top must be placed and routed on it again.

* drc. The deck ran on 258 of the die's 1,288 windows and found 1,610 markers of M6.W.2 (M6 wider
  than 640 nm) in the strip and 245 of V7.M7.EN.1 (enclosure of V7 by M7), which stock blocks do
  not have. The M6 and M7 shapes of the power via stacks and of the trunk's wide rule are the
  suspects. We have not read them yet.
* levels. The slice's passing report predates the assertion-only changes to the slice units, so
  the slice's whole run must be repeated on the current RTL, although its netlist is unchanged.

Setup slack at SS was +16.0 ps, power 427 mW. The run wrote the top's figures into
runs/signoff.csv. Each miss stands in signoff/pending with its figure. Nothing here is signed off.

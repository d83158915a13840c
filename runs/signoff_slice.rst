First whole sign-off run of the slice
=====================================

We ran ``signoff run signoff/srt_slice.toml -j 5`` on the routed slice of commit 45597f3 (the
layout of aec5209), from a second checkout of that commit beside the project. That checkout had
no locked limits beside it, so the lock check was not applicable in this run and was not compared.
The run took about 19 minutes.

The verdict was SIGNOFF FAIL with 25 checks passed and two failed::

  FAIL  mutants      0 of 2 items passed, 1129 s
          fail all: 50 % (at least 85), 15 of 30 caught (2 others proved equivalent)
          fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for srt_slice: run once with --record, and commit it

Every layout, timing and electrical check passed. The main figures:

===============================  =================
Figure                           Value
===============================  =================
Setup slack, SS (func)           +48.0 ps
Hold slack, FF (func)            +10.5 ps
Hold slack, SS (func)            +26.4 ps
Clock latency, SS                203 ps
Clock skew, SS                   18.0 ps
Port register skew               8.8 ps
Cells placed                     28,980
Utilization of the free area     65.8% after routing
Router violations, DRC           0, 0
Static IR drop (TT, estimate)    0.33% on VDD and VSS
Power (workload, estimate)       50.6 mW, 39.5 of it the macros
Line and branch coverage         99.1%, 98.3%
===============================  =================

The mutant failure came from the testbench of that commit. Two things changed after the run. The
testbench gained an entry rotation, a release stream and sharper checks (159d3ac). An RTL fix then
made every run pass (0c0c2bc). With these, ``--only lock,design,bench,coverage,mutants`` passed
at the slice: 100% of lines and branches, and both mutant bars (see the landing checks).
The record check needs a run with ``--record``, which is made with the last whole run.

The DRC check ran the kit's deck on 36 of the die's 132 windows, as the command chooses. The
fake RAMs and regfiles have no layout and were taken as their LEF pins. Their power and every path
through them rest on typical-only views, so those figures are estimates.

Whole run at abc46c2: SIGNOFF PASS
----------------------------------

After the pins moved to M3 and the slew fix (3620c73), we ran signoff run
signoff/srt_slice.toml -j 5 --record on the routed slice of abc46c2, again from a second
checkout with no locked limits beside it, so the lock check was not compared in this run. It is
compared by every landing run in the project's own tree. The run took about 18 minutes and wrote
runs/signoff.csv, which the record check compares with later runs::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  grid         7 of 7 items passed, 25 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    6 of 6 items passed, 30 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  lvs          7 of 7 items passed, 91 s
  PASS  routing      6 of 6 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 224 s
  PASS  crossings    2 of 2 items passed, 287 s
  PASS  macros       11 of 11 items passed, 427 s
  PASS  bench        15 of 15 items passed, 651 s
  PASS  power        3 of 3 items passed, 652 s
  PASS  rtl          6 of 6 items passed, 655 s
  PASS  coverage     3 of 3 items passed, 661 s
  PASS  parasitics   3 of 3 items passed, 713 s
  PASS  electrical   13 of 13 items passed, 713 s
  PASS  slack        36 of 36 items passed, 715 s
  PASS  ir           2 of 2 items passed, 715 s
  PASS  corners      11 of 11 items passed, 715 s
  PASS  drc          3 of 3 items passed, 726 s
  PASS  gatesim      24 of 24 items passed, 829 s
  PASS  exceptions   3 of 3 items passed, 991 s
  PASS  clocks       10 of 10 items passed, 991 s
  PASS  constrained  19 of 19 items passed, 991 s
  PASS  sdc          20 of 20 items passed, 992 s
  PASS  mutants      2 of 2 items passed, 1070 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS srt_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack at SS was +46.6 ps and hold slack at FF +8.5 ps, with 28,744 cells and 0.51% of
static drop. The mutant check of this run used the testbench before its last three directed
sequences and caught 27 of 30 and 17 of 20.

Whole run at 4d3a311: SIGNOFF PASS
----------------------------------

The slice units' assertions changed twice after abc46c2 (they now wait for a reset held four
cycles), which left the netlist unchanged, byte for byte. We repeated the whole run with
``--record`` on the same layout at 4d3a311, from a second checkout as before. It passed again,
26 checks, with the same timing and drop figures, and mutants at 28 of 30 and 18 of 20.

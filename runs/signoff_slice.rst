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

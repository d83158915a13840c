Workload throughput: notice credits
===================================

The first bench run of the workload window measured 7.26 handles, 0.908 fills and 2.000 returns a
cycle against 8, 1 and 2. ``cmd_ready`` was low in 185 of the 2,000 cycles, every time because slice
0 held its mismatch in B4 with no notice credit left.

The range builder popped notices from a lane's FIFO only when it could send an AR, at most two every
four cycles, and returned the later credits of a burst one a cycle from a count. A credit came back
after 7 to 10 cycles, about 9 on average, and eight credits sustain a loop of 8 only.

The builder now takes one FIFO head a cycle into a register and returns its credit as it leaves,
then extends or closes the open burst in the next stage. Every credit returns after a fixed 7 cycles.

=========================================  =====================  =====================
Workload window (``tb/run.sh workload``)   Before (3ee382b)       After (415a8c6)
=========================================  =====================  =====================
handles / fills / returns per cycle        7.260 / 0.908 / 2.000  8.000 / 1.000 / 2.000
cycles with ``cmd_ready`` low              185                    0
longest uncontended lookup                 9                      9
=========================================  =====================  =====================

Random traffic, where both ports meet on slices, reached 0.677 handles, 0.487 fills and 0.152
returns a cycle after the fix (0.674, 0.486, 0.170 before). Why the random returns fell was not
investigated.

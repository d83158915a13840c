Setting N_ENTRIES from the first synthesis
==========================================

The first synthesis of the slice at 256 entries gave 28,528 cells (6,779 registers), against the
planned 24,000. The entry table alone was about 17,300 cells, about 68 cells an entry, because each
of its 13 flops an entry needs an inverter (the library's flops have only an inverted output and
synthesis keeps register polarity) and each entry has two 4-bit drain comparators.

At 192 entries, the smallest the specification accepts, the slice came to 23,752 cells (5,883
registers, 4.7% SLVT). With the top's own 27,050 cells the design synthesized to about 217,000
cells, 5% above the planned 206,000 at synthesis. The top is larger than planned because its
notice FIFOs, burst table and the registers beside each slice take about 10,000 flops. No function
was cut.

The requirements count cells as placed, though, and there the block is about 20% over, because
layout adds repeaters on the strip's long nets, hold buffers, port buffers and the clock trees.
The release run of 4772598 placed 247,339 cells (41,339, 20.1%, over), and the development build
of 24 December 2026 placed 248,479 (42,479, 20.6%, over), where the top alone is 26,167 cells over
its 14,000. Even 192 entries therefore leave the block well above its estimate. The specification
(Levels and sizes) gives the corrected planned sizes with a figure for each cause.

===========  =========  =========  =====
N_ENTRIES    Cells      Registers  SLVT
===========  =========  =========  =====
256          28,528     6,779      4.4%
192          23,752     5,883      4.7%
===========  =========  =========  =====

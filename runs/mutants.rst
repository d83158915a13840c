Mutants and coverage
====================

The sign-off command's mutant and coverage checks run in the landing checks at both levels,
with ``--only lock,design,bench,coverage,mutants``. The slice's mutants are drawn at its own level
and caught by the top-level testbench, which tests the slice where it stands. At the top the slice
is kept, so that the top's draw falls on the top's own logic.

The first runs on the testbench of ae92316 caught 15 of 30 mutants at the slice (12 of 20 in
control logic). Most survivors sat in the entry table's retire, drain and release logic, which the
testbench did not drive hard enough to show an entry freed early or late. The testbench then gained
an entry rotation, a release stream, a sweep of fill pulses against fetch replays and RETRY
beyond 16 tags (159d3ac). That work also found a design fault. A 4,096th tile launch of one epoch
was counted instead of refused, so the epoch never drained. The RTL was fixed in 0c0c2bc.
Three more directed sequences (a drain against replaced entries, a rebind behind a word waiting
for an entry, and a new lookup among replays) followed in the next testbench commit.

======================  ===========  ===========  ==============  ==============
Level                   All modules  Control      Lines           Branches
======================  ===========  ===========  ==============  ==============
``srt_slice``           28 of 30     18 of 20     100%            100%
``srt``                 29 of 30     20 of 20     99.7%           99.5%
Bar                     26 of 30     14 of 20     90%             90%
======================  ===========  ===========  ==============  ==============

Survivors
---------

The survivors left cannot be seen at the block's pins. We list them with the reason.

* Slice 20, 101 and 109 keep one entry's state through a core reset. Every reader of that state
  is gated by something that only an allocation since the reset sets, and an allocation
  overwrites the state. The design's ``alloc_only_free`` assertion catches them in simulation, but
  mutants are judged without assertions.
* Slice 30 sets a bit of the slice's response tag while no response is valid. The crossbar takes
  the tag only while that slice's registered response valid is high, so the top's pins never show
  it. A testbench of ``srt_slice`` alone would catch it. We have not written one, and this stays a
  weakness of the verification.
* Top 11 inverts bit 11 where epoch 0's tile count is read. Every start writes 0 and every launch
  or retire keeps the inverted reading consistent, so the limit and zero tests give the same
  answers as the correct design, and no output changes.

The coverage misses at the top are four lines and two branches of ``srt_apb`` that count ring
errors, which no correct run reaches. No exclusion is used.

Faults seeded by hand
---------------------

These one-line faults come from outside the sign-off command's draw. Each one passed every landing
check when it was found, and the testbench gained the test it lacked.

* ``srt_xbar``, the reset term of a tag's busy-replay flag (``wait_busy_q[tag] <= 1'b0``) removed.
  A lookup that a slice answered busy just before a core reset is sent again after it, and its
  answer reaches the port for a tag with no lookup outstanding. No earlier run reset the core
  while a flag was set. ``test_reset_replays`` (d9d9194, in the resets run) floods one slice from
  both ports while a single-lane draw streams its fills in, resets the core in that stream and
  offers nothing for 200 cycles after it. With the fault, the resets run fails in Verilator with
  10 such answers, and the phase alone fails at seeds 1 to 7 with 9 to 13. The simulator of tools/
  starts its registers unknown, and the resets run fails there too, with 4 errors, the first a
  lookup unanswered after the run's first reset. The correct RTL passes all twelve runs in
  Verilator and the resets run in that simulator. The top's function checks at d9d9194 gave the
  same figures as the table above: 29 of 30 mutants caught, 20 of 20 in control logic, lines
  99.7% and branches 99.5%.

==========================
Polonaise-SRT release 1.0
==========================

Release 1.0 delivers the block ``srt`` (eight placements of the hardened slice ``srt_slice`` and
the top between them) to chip integration. This page lists what the release holds, how it was
built and judged, the tools it was built with and what it leaves open. The integration notes
(Polonaise-SRT integration notes) describe the block at its pins.

Release commit and run
======================

The release run is recorded in runs/closure.rst (section Third run, the release run). It ran in a
fresh clone of commit 4772598 placed where the lock check finds the locked limits, with ``build`` a
link to an empty folder under /var/cache, in this order:

#. ``make signoff`` (``THREADS=8``): both levels from RTL to GDS, the sign-off command at the slice
   and at the top, the project's own checks and the cell counts. Wall time 95 min 21 s.
#. ``make handoff``: every hand-off view from the final databases into ``build/handoff/``, with
   its manifest.
#. ``make check-handoff-flat``: the delivered flat netlist, SPEF and SDC timed at SS and FF in
   both modes against the sign-off run's flat timing.
#. ``signoff run signoff/srt_slice.toml --release`` and ``signoff run signoff/srt.toml --release``,
   each with its own output folder.

The commit after 4772598 that tags the release changes only records and documents (this page,
the README, runs/, doc/), none of which a build stage or a sign-off check reads but
``runs/signoff.csv``, which that commit leaves as it was.

Verdicts
========

================================================  ==============================================
Step                                              Verdict
================================================  ==============================================
``make signoff``: slice sign-off                  SIGNOFF PASS srt_slice: 29 passed; not
                                                  applicable: frozen, antenna, rebuilt, levels,
                                                  faults
``make signoff``: top sign-off                    SIGNOFF PASS srt: 31 passed; not applicable:
                                                  frozen, antenna, faults
``make signoff``: own checks                      all pass but two: slice utilization 55.29%
                                                  (56% asked), and the responses' hold budget at
                                                  FF in four placements (worst -50.6 ps against
                                                  -45); "make signoff: failed: checks"
``make check-handoff-flat``                       the delivered views give sign-off's flat slacks
                                                  to 0.01 ps in all four runs
``signoff run signoff/srt_slice.toml --release``  SIGNOFF PASS srt_slice: 29 passed (16 min 55 s)
``signoff run signoff/srt.toml --release``        SIGNOFF PASS srt: 31 passed (44 min 40 s)
================================================  ==============================================

Release 1.0 is therefore signed off by the sign-off command at both levels, with and without its
release bars, and not in full by the project's own checks: the two misses above stay open in
``signoff/pending`` with their causes, and the README opens with them.

Contents
========

Sources, all in the repository:

* ``rtl/``: SystemVerilog of both levels and the wrappers of the 48 SRAMs; the RTL is frozen at
  0c0c2bc (Polonaise-SRT specification, section RTL freeze).
* ``constraints/``: the SDC of each level and mode, with the slice's port budgets.
* ``flow/``: the layout stages of both levels and the hand-off views (``flow/handoff.mk``).
* ``checks/``: the project's own checks (checks/README.rst).
* ``signoff/``: the sign-off configuration, the specification's limits and the pending list.
* ``tb/``, ``model/``, ``tests/``: the bench, the protocol models and the landing checks.
* ``doc/``: interface, specification, integration notes, design review and this page.

Views, built by ``make handoff`` after ``make signoff`` and not committed (the manifest
``build/handoff/manifest.tsv`` names each file's view, level, corner, mode, commit, make target and
SHA-256):

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - File
     - View
     - Make target
   * - ``gds/srt_slice.gds``, ``gds/srt.gds``
     - GDS of the routed slice, and of the top with the eight slices merged
     - ``slice-gds``, ``top-finish``
   * - ``lef/srt_slice.lef``
     - the slice's abstract, as the top reads it
     - ``slice-routed-views``
   * - ``lef/srt.lef``, ``lef/srt_pins.tsv``
     - the block's abstract (outline, pins by side and layer, M1 to M7 blocked, supply pins on M9)
       and its pin table
     - ``handoff``
   * - ``lib/srt_slice_{SS,TT,FF}.lib``
     - the slice's timing models, each written in a session with one corner loaded, from the
       routed and extracted slice
     - ``slice-routed-views``
   * - ``netlist/srt_slice.v``, ``netlist/srt.v``, ``netlist/srt_flat.v``
     - routed netlists of both levels, and the flat netlist with every slice expanded
     - ``slice-route``, ``top-eco``, ``handoff``
   * - ``spef/srt_slice.spef``, ``spef/srt.spef``, ``spef/srt_flat.spef``, ``spef/instances.tsv``
     - parasitics of both levels (one extraction serves every corner in this kit), the flat SPEF,
       and the instance paths under which the slice's SPEF is read
     - ``slice-route``, ``top-eco``, ``handoff``
   * - ``sdc/srt_slice_{func,shift}.sdc``, ``sdc/srt_{func,shift}.sdc``
     - the constraints of each level and mode, as the sign-off runs read them
     - ``handoff``
   * - ``flow/top/htree.tcl``, ``doc/plan.rst``
     - the H-tree script and the per-slice budget table (section Slice port budgets), named by
       their paths in the repository
     - committed

Tools
=====

==============================  ====================  ==============================================
Tool                            Version               Used for
==============================  ====================  ==============================================
``signoff``                     1.6d                  sign-off of both levels
OpenROAD                        26Q2                  floorplan check, drop estimate, block LEF pins,
                                                      pictures
OpenSTA (``sta``)               3.1.0                 flat timing, port budgets, hand-off flat run
KLayout                         0.30.8                GDS merge
Yosys                           0.69+post             the flat netlist of the hand-off
ASAP7 kit                       as installed under    cells, macros' abstract views, extraction rules
                                ``$FLOW_HOME``
==============================  ====================  ==============================================

The team's synthesis, layout, simulation and equivalence tools, their versions and which of them
runs each step are listed in tools/README.rst.

Known limitations
=================

Each is written down with its figure from the release run; the first two are rows of
``signoff/pending`` and make ``make signoff`` end with "failed: checks".

* **Slice utilization at start**: 55.29% of the area that macros and keep-outs leave, against 56%
  within 0.5 points. The best smaller outline (56.04%) fails at the top (runs/slice_outline.rst).
  Correction after the release: the check then subtracted a full 2 um ring around every macro,
  though four stand flush with the die's side edges and two RAMs back to back, so 518.4
  um\ :sup:`2` of the rings lay outside the die or on another macro. By the union of the macros
  and their keep-outs clipped to the die, the release's slice starts at 51.40%; the outline
  given as 56.04% was not measured again (runs/top_leaf_clock.rst, Starting utilization).
* **Slice output hold budgets**: the responses must hold 45 ps after the slice's reference and,
  at FF, the top's capture registers ask for up to 50.6 ps in four placements (``rsp_data[215]``
  of ``u_slice0``). The flat timing meets, so the block as delivered holds; the budget matters
  where the top is laid out again.
* **Thin margins**: slice hold +1.9 ps at FF (into ``u_desc_ram2``, on the RAM's model), top hold
  +2.0 ps at FF (shift mode, from ``scan_en``), flat hold +2.5 ps at FF, top setup +12.6 ps at SS
  (``axi_rdata[174]``), skew at flops 99.1 ps against 100.
* **H-tree east branch**: the router detours it through the congested east half of the strip,
  and the ECO's tap balance mends the tap arrival; the route is not fixed at its cause.
* **SRAM models**: the 48 SRAMs are the kit's abstract fakeram and fakeregfile views with a
  typical corner only and no layout; every figure on a path through them is an estimate, and the
  GDS holds no memory layout (integration notes, What rests on the SRAM models).
* **DRC coverage**: the sign-off command's deck ran on 258 of the top's 1,288 windows and on 36 of
  the slice's 132.
* **Not measured or not timed**: the transition at the ``clk`` pin, the insertion of
  ``apb_clk``, at-speed scan capture, current per bump, drop in the package and electromigration
  on M8 and M9 (integration notes, Open items).


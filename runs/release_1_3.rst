Release 1.3
===========

Release 1.3 is commit aa88a44 (tag v1.3). It is not signed off: its sign-off
with the release bars ended ``SIGNOFF FAIL`` on one check, equiv, whose
undecided points are the item that ``signoff/pending`` lists as a fault of the
tool. Every other check of release 1.3 passed, releases 1.0, 1.1 and 1.2
ended ``SIGNOFF PASS``, and every own check passed on all four layouts.

The release run rebuilt all four releases from a fresh clone of commit
aa88a44, with an empty ``build`` folder (a link to a new folder under
``/var/cache``) and the specification's locked files beside the clone, so
that sign-off's lock check compared them, with::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_RELEASES="1.3 1.2 1.1 1.0"

The order of the list only sets which sign-offs start first. The run built
synthesis and the layout of release 1.0 at 8 threads to GDS and views, the
patched copy of release 1.1 with its synthesis, change and views, the spare
stage of release 1.2 and its views, the copy of release 1.3 with its
synthesis, change and views, and the power feed points. It then ran the whole
sign-off of each release with the release bars at 4 jobs, two at a time, each
followed by its own checks and, for releases 1.1 to 1.3, the equivalence of
its change. This is the run of four that the plan of the release asks for;
nothing was shown unchanged by digest instead.

The run began at 18:37:30. The builds took 7 minutes, and the sign-offs of
releases 1.3 and 1.2 started at 18:44. Release 1.2's sign-off took 4,213 s
and its branch ended at 20:14, when release 1.1's began. Release 1.3's
sign-off took 10,031 s and ended at 21:33, its mutants check last. Its
checks that simulate compile the design with each bench one at a time; one
such compile, of the main bench on the final netlist, was seen to run for over
14 minutes on one core. Its branch ended at 21:54.
Release 1.1's sign-off took 3,838 s and its branch ended at 21:34. Release
1.0's sign-off began at 21:39, took 2,388 s, and its own checks ended the run
at 22:29:40 (3 hours 52 minutes in all). ``make`` ended with exit code 2,
from release 1.3's sign-off (``signoff-1.3`` Error 1), and with no other
error line. Beside the run, sign-off's mutants check ran four further draws of release 1.3 at 2 cores each, from 18:45 to
20:39 (Verification plan, Release 1.3). The memory in use, logged every 30 s,
peaked at 36.8 GB of 47 GB at 19:36.

Verdict
-------

::

  SIGNOFF FAIL htf_sector_eco3 (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels
  SIGNOFF PASS htf_sector_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS htf_sector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS htf_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3's equiv::

  ERROR equiv        5 of 6 items passed, 7876 s
          error registers: 16 of 14220 registers' next states are undecided: g_bank[2].u_bank_queue.u_drop_counter.count[0], g_bank[2].u_bank_queue.u_drop_counter.count[10], ...

These are the bits of bank 2's drop counter that sign-off's equiv left
undecided in every run of release 1.3 since its change was first made: 16 at
the time-out, 4 at its conflict limit with patience 4 and 10, 4 to 19 with
eight other syntheses of the same RTL. That counter's logic in the routed
netlist is release 1.2's, gate for gate, and release 1.2's equiv passed in
the same run. With ``--release`` a listed item fails the run, so release 1.3
cannot end ``SIGNOFF PASS`` until the tool decides it. The project's checks
that stand in passed in the same run: the equivalence checker on release 1.3's
RTL against its synthesis, and the open-tool pairing of the routed netlist
against that synthesis, with the taken spare flops paired to their registers
by the change's map, and its bad case (a swapped pair) refused.

Release 1.3's faults check planted both faults of release 1.1's link unit
and each turned the probe bench from passing to failing (2 of 2 items).

Figures
-------

Every figure is from this run's sign-off reports or its own checks.

====================================  ===============  ================  ================  ================  ================
Figure                                Limit            Release 1.0       Release 1.1       Release 1.2       Release 1.3
====================================  ===============  ================  ================  ================  ================
verdict, checks passed                PASS             PASS, 29          PASS, 30          PASS, 30          FAIL, 30 (equiv)
setup slack, SS (func)                0 or more        +23.6 ps          +23.5 ps          +23.4 ps          +22.1 ps
hold slack, FF (func and shift)       0 or more        +4.3 ps           +2.9 ps           +2.9 ps           +2.9 ps
static IR drop, VDD / VSS             3% at most       1.68% / 1.90%     1.68% / 1.90%     1.68% / 1.90%     1.68% / 1.90%
power at the workload (TT)            no limit         87.7 mW           87.7 mW           87.7 mW           87.8 mW
synthesized cells                     148,000 at most  73,714            73,436            73,436            72,431
placed cells, utilization             no limit         91,736, 64.2%     91,837, 64.2%     93,325, 64.8%     93,325, 64.8%
wire length                           no limit         649,441 um        651,616 um        652,700 um        657,799 um
DRC violations / stock-class markers  0 / not judged   0 / 52,448        0 / 52,557        0 / 52,143        0 / 52,288
router violations                     0                0                 0                 0                 0
clock insertion, ``clk``, SS          250 to 380 ps    296.6 to 324.3    296.6 to 324.5    296.6 to 324.5    296.7 to 324.6
clock insertion, ``axi_clk``, SS      250 to 380 ps    291.2 to 293.9    291.6 to 295.4    291.6 to 295.5    291.6 to 298.5
clock skew, ``clk`` / ``axi_clk``     60 ps at most    27.7 / 2.7 ps     27.9 / 3.8 ps     27.9 / 3.8 ps     27.9 / 6.9 ps
coverage, lines / branches            90% at least     100% / 100%       100% / 100%       100% / 100%       100% / 100%
mutants, all / control                85% / 70%        100% / 90%        100% / 90%        100% / 90%        100% / 90%
cells added / removed                 see below        n/a               101 / 0           1,488 / 0         0 / 0
cells moved / resized                 see below        n/a               0 / 0             0 / 0             0 / 0
nets rerouted                         see below        n/a               235               349               278
frozen                                no change        n/a               passed, 7 of 7    passed, 8 of 8    passed, 11 of 11
====================================  ===============  ================  ================  ================  ================

The limits of cells added, removed, moved and resized and of nets rerouted
are each release's goals: 150 / 0 / 0 / 20 and 400 for release 1.1, 1,488 /
0 / 0 / 0 and 500 for release 1.2, and 0 / 0 / 0 / 0 and 400 for release
1.3. Every goal passed. The clock figures are those of the project's clock
tree check, from the extracted wires at SS, over every sink that a clock
reaches; release 1.3's ``clk`` has 13,743 sinks, the twelve spare flops that
it takes among them.

Own checks
----------

Each release's own checks passed and each bad case was refused:

* release 1.0: the floorplan and scan targets, the clock tree (``clk``
  13,733 sinks, ``axi_clk`` 147), cells, clones, the stage report, the timing
  models against flat timing (every figure within 5 ps), scan shift through
  16 chains in both simulators, the transform latency (10 cycles), the
  four-state reset test, and the bad case of each, ending ``every check
  failed on its bad input``.
* release 1.1: the change's own checks and its equivalence, with the
  floorplan, clock tree, cells, clones, views (every figure within 5 ps), scan
  shift through 16 chains in both simulators, the transform latency (10
  cycles) and the four-state reset test.
* release 1.2: the same checks on its layout, the spare check (0 failures)
  and the equivalence of the spare stage (233 s), with its 184 spare flops
  left out by connectivity.
* release 1.3: the same checks on its layout, the spare check of a release
  that takes spares (each taken spare against the change record, the count
  of each kind equal to taken and free, the reach to the nearest free spare)
  and its bad case, the layer comparison against release 1.2 (no kept layer
  differs: only M2 to M7 and V1 to V6) and its bad case (release 1.2 against
  release 1.1, 25 of 43 layers differ, nine of them kept), the probe bench
  with both seeds, and the equivalence checker and open-tool pairing above.

The release run of commit efe03dc
---------------------------------

An earlier release run, on commit efe03dc from 14:08:56 on the same machine,
took the shorter form (releases 1.2 and 1.3 signed off, releases 1.0 and 1.1
shown equal to the digests of release 1.2's release run,
``runs/release_1_2_digests.txt``). Release 1.2 ended ``SIGNOFF PASS`` (29
passed, the lock not applicable in that clone), the digests of releases 1.0
and 1.1 were equal and their own checks passed, and release 1.3's own checks
and equivalence passed. Release 1.3's first sign-off stopped writing at 14:22,
while the memory in use stood at 42 GB with CI's function step beside it, and
was ended at 15:51. Its second, alone, had not ended when its runs were stopped,
and left no verdict.

CI on commit efe03dc then failed: sign-off's mutants check simulates the RTL as
synthesis reads it, in which the probe bench, then an extra bench, finds no
link unit to bind to, so its runs failed with no mutant on. Commit aa88a44
takes the probe bench off the extra benches and changes nothing else; the
layout of release 1.3 is the same (the same routed DEF).

Not run
-------

* CI on the release commit itself was not rehearsed. A rehearsal on commit
  9b07e2b stopped when the machine's disk filled with the build folders of
  earlier runs. CI then passed on commit 3996295 (the release commit with
  documents, the layout picture and its target) in 4,250 s in a fresh clone
  (``tools/README.rst``).
* The clock-gate bench's later checks, written after commit efe03dc, are not
  in the release.

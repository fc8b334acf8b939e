Release 1.2
===========

Release 1.2 is commit d1cf1ce (tag v1.2). The release run rebuilt all three
releases from a fresh clone of that commit, with the locked limits that the
repository holds and an empty ``build`` folder (a link to a new folder under
``/var/cache``), with ``make signoff SIGNOFF_ARGS=--release``: synthesis and
the layout of release 1.0 at 8 threads to GDS and views, the patched copy of
release 1.1, its synthesis, its change and views, the spare stage of release
1.2 and its views, and the power feed points. It then ran the whole sign-off
of each configuration with the release bars at 4 jobs, each followed by its
own checks (and, for releases 1.1 and 1.2, the equivalence of the change),
two configurations at a time.

The run began at 01:09:40 and ended at 03:57:26 (168 minutes). The builds
took 7 minutes. The sign-offs of releases 1.0 and 1.1 then started side by
side: that of release 1.0 took 3,192 s and its own checks ended at 02:29; that
of release 1.1 took 5,217 s, and its own checks and equivalence (304 s) ended
at 03:04. The sign-off of release 1.2 started at 02:29, when release 1.0's
branch ended, took 4,348 s, and its own checks and equivalence (261 s) ended
the run. The log holds no error line from ``make``; its exit code was not
kept. The machine's memory in use, logged every 30 s, peaked at 31.3 GB of
47 GB.

An earlier release run, on commit c07f752, ran the three sign-offs at once:
the sign-off of release 1.1 was then killed by the kernel's out-of-memory
handler after 1,734 s (exit 137). Commit d1cf1ce runs two at a time. A first
release run of commit d1cf1ce ended with its machine before it was done, and
left no record; the run recorded here is the one after it.

Verdict
-------

::

  SIGNOFF PASS htf_sector: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS htf_sector_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS htf_sector_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
  equivalence (release 1.1): PASS in 304 s
  equivalence (release 1.2): 184 spare registers with a tied clock and no reader left out; PASS in 261 s
  spare check passed: 0 failures

The lock check compared the locked limits in each configuration. Every own
check passed on all three layouts, and every bad case was refused: floorplan
and scan targets, scan shift through every chain in both simulators, clock
insertion and skew, cells and SLVT share, the clone record, the timing models
against flat timing (every figure within 5 ps), the stage report, the
transform latency (10 cycles) and four-state reset tests, and on release 1.2
the spare check. The equivalence checker proved the patched RTL equal to its
synthesis, and the open-tool check proved the routed netlists of releases
1.1 and 1.2 equal to that synthesis, with the 184 spare registers of release
1.2 left out by connectivity.

The checks of release 1.2's sign-off, as the log gives them (times are from
the start of the sign-off)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 67 s
  PASS  placement    4 of 4 items passed, 72 s
  PASS  structure    7 of 7 items passed, 87 s
  PASS  grid         7 of 7 items passed, 106 s
  PASS  design       14 of 14 items passed, 155 s
  PASS  frozen       8 of 8 items passed, 289 s
  PASS  lvs          7 of 7 items passed, 385 s
  PASS  macros       7 of 7 items passed, 1268 s
  PASS  crossings    7 of 7 items passed, 1448 s
  PASS  parasitics   3 of 3 items passed, 1609 s
  PASS  electrical   13 of 13 items passed, 1609 s
  PASS  slack        42 of 42 items passed, 1614 s
  PASS  corners      11 of 11 items passed, 1614 s
  PASS  equiv        6 of 6 items passed, 2764 s
  PASS  bench        16 of 16 items passed, 3412 s
  PASS  routing      6 of 6 items passed, 3560 s
  PASS  rtl          7 of 7 items passed, 3569 s
  PASS  coverage     3 of 3 items passed, 3575 s
  PASS  exceptions   3 of 3 items passed, 3600 s
  PASS  constrained  19 of 19 items passed, 3600 s
  PASS  clocks       16 of 16 items passed, 3600 s
  PASS  sdc          21 of 21 items passed, 3601 s
  PASS  power        4 of 4 items passed, 3629 s
  PASS  ir           2 of 2 items passed, 3852 s
  PASS  gatesim      24 of 24 items passed, 4086 s
  PASS  drc          3 of 3 items passed, 4249 s
  PASS  mutants      2 of 2 items passed, 4348 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s

Spares of release 1.2, by kind, from the spare check on the routed DEF of
the run (84 groups, all complete, none taken; worst reach 22.0 um against
25 um, from a hold buffer to group g04; worst spread 5.1 um, group g11)::

  SDFHx1 L 168, SDFHx2 SL 16
  INVx2 L 168, INVx2 SL 32, BUFx4 L 84, BUFx4 SL 16, HB1xp67 L 100
  NAND2x1 L 168, NOR2x1 L 168, NOR2x2 SL 32
  AOI22x1 L 84, OAI22x1 L 84, AO221x1 L 84, AO221x2 SL 32, XOR2x1 L 84
  TIELOx1 L 84, TIEHIx1 L 84

Figures
-------

====================================  ===============  ================  ==============  ===============
Figure                                Limit            Release 1.0       Release 1.1     Release 1.2
====================================  ===============  ================  ==============  ===============
setup slack, SS (func)                0 or more        +23.6 ps          +23.5 ps        +23.4 ps
hold slack, FF (func and shift)       0 or more        +4.3 ps           +2.9 ps         +2.9 ps
static IR drop, VDD / VSS             3% at most       1.68% / 1.90%     1.68% / 1.90%   1.68% / 1.90%
power at the workload (TT)            no limit         87.7 mW           87.7 mW         87.7 mW
synthesized cells                     148,000 at most  73,714            73,436          73,436
placed cells, utilization             no limit         91,736, 64.2%     91,837, 64.2%   93,325, 64.8%
DRC violations / stock-class markers  0 / not judged   0 / 52,448        0 / 52,557      0 / 52,143
router violations                     0                0                 0               0
scan chains, ``clk`` / ``axi_clk``    within one       912 to 913 / 143  913 / 147       913 / 147
clock insertion, ``clk``, SS          250 to 380 ps    296.6 to 324.3    296.6 to 324.5  296.6 to 324.5
clock insertion, ``axi_clk``, SS      250 to 380 ps    291.2 to 293.9    291.6 to 295.4  291.6 to 295.5
clock skew, ``clk`` / ``axi_clk``     60 ps at most    27.7 / 2.7 ps     27.9 / 3.8 ps   27.9 / 3.8 ps
coverage, lines / branches            90% at least     100% / 100%       100% / 100%     100% / 100%
mutants, all / control                85% / 70%        100% / 90%        100% / 90%      100% / 90%
frozen: ports, pins, outline          no change        n/a               no change       no change
frozen: placement, clock tree         no change        n/a               no change (1)   no change (1)
frozen: logic                         no change        n/a               not frozen      spares only (2)
cells added / removed                 see below        n/a               101 / 0         1,488 / 0
cells moved / resized                 see below        n/a               0 / 0           0 / 0
nets rerouted                         see below        n/a               235             349
spare groups, complete / reach        25 um at most    n/a               n/a             84 / 22.0 um
====================================  ===============  ================  ==============  ===============

(1) The frozen clock tree of release 1.1 lists its eight new registers as new
sinks under ``frozen.except``, and that of release 1.2 its 184 spare flops,
whose clocks are tied. (2) The logic of release 1.2 is frozen against release
1.1 with the spare cells as its one exception, with its reason; sign-off
counts 184 excepted changes there, the spare flops, and its frozen check
passed 8 of 8 items.

Chains hold 913 flops on ``clk`` (15 chains; 912 to 913 in release 1.0) and
147 on ``axi_clk``, every one shifted in both simulators. The spare flops are
on no chain.

The goals of release 1.1 are 150 cells added, none removed or moved, 20
resized and 400 nets rerouted at most; those of release 1.2 are exactly
1,488 cells added, none removed, moved or resized, and 500 nets rerouted at
most. The power and the drop count each register file at the
specification's 3 mW, and paths through a register file rest on its
typical-only view, so those figures are estimates.

Not run
-------

The trial of the spare mix (``spare_trial.rst``) is a record and not part of
the release run, and it misses setup by 19.9 ps at SS.

CI was rehearsed after the release run, one at a time with it: ``.ci/run``
with an empty home folder in another fresh clone of commit d1cf1ce, with its
build folder new under ``/var/cache``. It passed every step in 1,649 s with
the package installation, 1,645 s for ``make ci``, under the aim of 30
minutes; the step times are in ``tools/README.rst``. The routed DEFs of
releases 1.0, 1.1 and 1.2 from that CI build are the same, byte for byte, as
those of the release run.

Release 1.1
===========

Release 1.1 is commit 121e383 (tag v1.1). The release run rebuilt both
releases from a fresh clone with an empty ``build`` folder, with
``make signoff SIGNOFF_ARGS=--release``: synthesis and the layout of release
1.0 at 8 threads to GDS and views, the patched copy, its synthesis, the change
on the routed layout of release 1.0 and its views, the whole sign-off of each
configuration with the release bars, the own checks on both layouts and the
change's equivalence. It took 112 minutes, and ``make`` ended with exit 0.
Both routed DEFs are the same, byte for byte, as those of the working tree's
build, from which the change record and the recorded sign-off of the change
come.

Verdict
-------

::

  SIGNOFF PASS htf_sector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  frozen       7 of 7 items passed, 218 s
  SIGNOFF PASS htf_sector_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  equivalence: PASS in 279 s

The lock check has nothing to compare in a clone without the locked limits
beside it, and the working tree passes ``signoff run --only lock`` on both
configurations. Every own check passed on both layouts and refused its bad
case: floorplan and scan targets (without the placement's utilization target
on the changed layout), clock insertion and skew, cells and SLVT share, the
clone record, the timing models against flat timing, scan shift through every
chain in both simulators, and the stage report. The equivalence checker proved
the patched RTL equal to its synthesis (exit 0), and the open-tool check the
changed routed netlist equal to that synthesis.

Figures
-------

=====================================  ================  ==================  ==================
Figure                                 Limit             Release 1.0         Release 1.1
=====================================  ================  ==================  ==================
setup slack, SS (func)                 0 or more         +23.6 ps            +23.5 ps
hold slack, FF (func and shift)        0 or more         +4.3 ps             +2.9 ps
static IR drop, VDD / VSS              3% at most        1.68% / 1.90%       1.68% / 1.90%
power at the workload (TT)             no limit          87.7 mW             87.7 mW
synthesized cells                      148,000 at most   73,714              73,436
DRC violations / stock-class markers   0 / not judged    0 / 52,448          0 / 52,557
router violations                      0                 0                   0
scan chains, ``clk`` / ``axi_clk``     within one        912 to 913 / 143    913 / 147
clock insertion, ``clk``, SS           250 to 380 ps     296.6 to 324.3      296.6 to 324.5
clock skew, ``clk`` / ``axi_clk``      60 ps at most     27.7 / 2.7 ps       27.9 / 3.8 ps
coverage, lines / branches             90% at least      100% / 100%         100% / 100%
mutants, all / control                 85% / 70%         100% / 90%          100% / 90%
frozen: ports, pins, outline           no change         n/a                 no change
frozen: placement, clock tree          no change         n/a                 no change (1)
cells added / removed                  150 / 0 at most   n/a                 101 / 0
cells moved / resized                  0 / 20 at most    n/a                 0 / 0
nets rerouted                          400 at most       n/a                 235
=====================================  ================  ==================  ==================

(1) The eight new registers are new sinks of the clock tree, listed under
``frozen.except``.

The power and the drop count each register file at the specification's 3 mW,
and paths through a register file rest on its typical-only view, so those
figures are estimates. Sign-off counts 235 rerouted nets, the change's own
record 217 with wire of another length, since the two count nets whose pins
moved differently. Hold at FF fell from +4.3 to +2.9 ps on a scan input whose
leaf gained a sink. The setup slack of the paths that the change moved is in
``eco_link_enable.rst``.

Not run
-------

The transform latency and four-state reset tests ran on the patched RTL by
hand on the same commit (10 cycles, pass), and joined ``make eco-own-checks``
after the release. CI was not rehearsed in a fresh clone after the change's
branch was added, so its time against the aim of 30 minutes is not measured.

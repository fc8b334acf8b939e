Closure under the frozen limits
===============================

This run rebuilt the block after the changes that followed the last recorded
sign-off (commit 500008e): the locked limits with the corrected size ceiling
and the frozen outline as a goal, the shift mode that times the capture cycle,
the power grid with 0.288 um M7 straps and sparser M7 to M8 cuts, and the
layout pinned at 8 threads.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit d07b80f with
an empty ``build`` folder: synthesis, layout to GDS, views, the whole
sign-off at ``-j 8`` and the project's own checks, 45 minutes of wall time.
The clone has no copy of the locked limits beside it, so the lock check had
nothing to compare there. The same limits pass ``signoff run --only lock`` in
the working tree.

::

  SIGNOFF PASS htf_sector: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 1657 s
        note: 52448 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1751 s
  PASS  mutants      2 of 2 items passed, 1715 s
        note: control: 90.0% by the design's own bench alone, which is what binds at a release

Every own check passed, and each refused its bad case: floorplan and scan
targets, clock tree, cells and SLVT share, clones, the stage report, the
timing models against flat timing, scan shift through every chain, latency
and the four-state reset test.

Figures
-------

=============================  ==================  ==================
Figure                         500008e (recorded)  d07b80f (this run)
=============================  ==================  ==================
verdict                        SIGNOFF PASS        SIGNOFF PASS
setup slack, SS                +12.1 ps            +23.6 ps
hold slack, FF                 +4.9 ps             +4.3 ps
timed endpoints                60,728              74,602
static IR drop, VDD / VSS      1.58% / 1.95%       1.68% / 1.90%
stock-class DRC markers        85,247              52,448
power at the workload (TT)     85.8 mW             87.7 mW
cell area                      13,456 um2          13,417 um2
clone sinks after routing      22                  23
clock skew, clk / axi_clk      24.8 / 2.0 ps       27.7 / 2.7 ps
SLVT share                     17.1%               17.5%
=============================  ==================  ==================

The timed endpoints grew by the 13,834 scan-enable pins and the 40
register-file enables that the shift mode now times. The drop and the DRC
markers follow the grid change (record *Power grid rework*). The worst hold
path is a shift path into ``SI`` at FF, and the worst setup path runs from the
column units into a bank's occupancy flags at SS. Paths that touch a register
file, and the power and drop, rest on the register file's typical-only view
and the specification's 3 mW estimate, and are estimates.

Release 1.0
===========

Release 1.0 is commit 42628ab. The release run rebuilt it from a fresh clone
with an empty ``build`` folder and applied sign-off's release bars, with
``make signoff SIGNOFF_ARGS=--release``: synthesis, the layout at 8 threads to
GDS, the hand-off views, the whole sign-off at ``-j 8`` and the project's own
checks. The routed DEF is the same, byte for byte, as that of the recorded run
of commit d07b80f.

Verdict
-------

::

  PASS  slack        42 of 42 items passed, 868 s
  PASS  drc          3 of 3 items passed, 1556 s
        note: 52448 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
        all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
        control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS htf_sector: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone without the locked limits
beside it, and the working tree passes ``signoff run --only lock`` with the
same limits. Every own check passed and refused its bad case. At a release only
the main testbench counts for mutants, and two control mutants of clock gate
enables survive it (``rtl/htf_transform.sv`` line 129 and
``rtl/htf_bank_queue.sv`` line 269, both stuck at 1). The clock gate bench
catches both.

Figures
-------

=================================  =================  ======================
Figure                             Limit              Release run
=================================  =================  ======================
setup slack, SS (func)             0 or more          +23.6 ps
hold slack, FF (func and shift)    0 or more          +4.3 ps
static IR drop, VDD / VSS          3% at most         1.68% / 1.90%
DRC and router violations          0                  0 / 0
synthesized cells                  148,000 at most    73,714
die area (um2)                     31,656 at most     31,655
readout cycles (workload)          630 at most        399
coverage, lines / branches         90% at least       100% / 100%
mutants, all / control             85% / 70%          100% / 90%
power at the workload (TT)         no limit           87.7 mW (estimate)
=================================  =================  ======================

The power and the drop count each register file at the specification's 3 mW,
the stub stores too, and paths through a register file rest on its
typical-only view, so those figures are estimates.

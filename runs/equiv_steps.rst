Equivalence by layout stage
===========================

The equivalence checker proves the synthesized netlist equal to the RTL, but
gives no answer on the routed netlist, against the RTL or against the
synthesized netlist. To find the stage that it cannot follow, the netlist of
every saved layout database was written out and each stage was checked
against the one before it, the earlier netlist as the reference.

The netlists were written by ``make equiv-steps-netlists`` from the
databases in ``build/layout``, built by ``make layout`` at commit d07b80f
(layout at 8 threads), and the synthesized netlist is the one those databases
were built from. The netlist of the ECO stage is byte for byte the routed
netlist ``htf_sector.final.v``. The search for what limits the clone step ran
earlier on the databases of commit e9cca7f, which had the same stages with
the previous power grid.

Setup
-----

Every step compares the two netlists in functional mode, with ``scan_en`` and
``test_mode`` held at 0, and with ``scan_out`` taken off both sides, because
stitching drives the outputs that were tied low before it. Registers keep
their names through every stage but cloning, so every other step pairs them
one to one by name, which is the strictest claim that the checker makes.
Fill and tap cells carry no logic, and the checker drops them.

From the scan swap to the scan stitch, the scan flops have no connection on
``SI``, and the checker refuses an open input that reaches a compared point
(exit 3). The copies that the checker reads therefore have
every open ``SI`` tied low. With ``scan_en`` held at 0 the value on ``SI`` is
not seen, so the tie hides nothing, but it is a change to the netlists under
check.

Before each step the two netlists are compared cell by cell. A step whose
logic cells and connections are unchanged is recorded as unchanged and not
given to the checker. Two steps are of this kind in this build: detailed routing adds 325,504 fill
cells and changes nothing else, and the ECO stage had no repair to make.

Results
-------

Each step was run by ``make equiv-steps``, one at a time on 4 threads, with a
wall budget of 600 s. "Changed" counts the logic cells added, removed, resized
or reconnected.

=================  ====================  ====================  =======  ================  ======
Step               Reference             Implementation        Changed  Outcome (exit)    Wall s
=================  ====================  ====================  =======  ================  ======
scan_swap          htf_sector.synth.v    3_scan_swap.v         13,522   proved (0)        2
global_place       3_scan_swap.v         4_global_place.v      54,739   proved (0)        2
clone              4_global_place.v      5_clone.v             7,161    no answer (2)     40
scan_stitch        5_clone.v             6_scan_stitch.v       13,850   proved (0)        2
detail_place       6_scan_stitch.v       7_detail_place.v      37,348   proved (0)        2
clock_tree         7_detail_place.v      8_clock_tree.v        48,741   proved (0)        3
global_route       8_clock_tree.v        9_global_route.v      28,232   proved (0)        2
detail_route       9_global_route.v      10_detail_route.v     0        unchanged         0
eco                10_detail_route.v     11_eco.v              0        unchanged         0
clone_trees        4_global_place.v      5_clone_uncloned.v    7,161    proved (0)        1
clone_registers    5_clone_uncloned.v    5_clone.v             332      no answer (2)     48
=================  ====================  ====================  =======  ================  ======

The table above is the run of d07b80f. Release 1.1 proves the clone step as
well (below), so ``make equiv-steps`` now passes. Before that, it failed
because the clone step was not proved. In CI,
``equiv-steps-listed`` accepts that failure only where the clone step and its
second half are the only steps left, both with no answer (exit 2), and the
miss is listed in ``signoff/pending``. On the databases of commit e9cca7f the
detailed routing step was also given to the checker once and was proved in
2 s, and the ECO stage, which then added 3,197 cells, was proved in 4 s.

``make equiv-steps-bad`` swaps the inputs ``A1`` and ``B`` of the first
``AO21x1`` in a copy of the ECO netlist. The cell comparison sees exactly one
reconnected cell, and the checker refuses the copy against the detailed
routing netlist with a difference (exit 1) in 3 s, naming that gate as the
suspect, as the target requires.

The second half of the clone step, which adds the 332 register copies and
nothing else, is proved by the open-tool check that stands in for the routed
proof (``make equiv-clone-registers``, ``scripts/register_equiv.py`` with
Yosys and ABC), on copies of both netlists with the open ``SI`` pins tied low:

::

  Networks are equivalent after structural hashing.  Time =     0.39 sec
  equivalence: PASS in 186 s

With it the chain from the RTL to the routed netlist is closed: the
equivalence checker proves the synthesized netlist against the RTL and every
stage but the register copies, and the open-tool check proves the copies.

The clone step
--------------

The clone stage removes the repeater trees of 145 registers of the transform
units and the event control, adds 332 copies of them (``_clone<N>``), and
drives each group of sinks from one copy, through an inverter where the sinks
saw the register inverted. Paired by name, 332 registers of the
implementation have no partner and 3,344 compared points rest on them, so
the check must let registers go free, and with free registers no relation
between the two designs was found.

To tell the two parts of that change apart, the stage was split at a middle
netlist in which every copy is a buffer from its source register. The first
half, which holds every change to the repeater trees and the inverters, is
proved in 2 s with registers paired. The second half adds nothing but the
332 copies, each loaded from the same ``D`` net and clock as its source, and
gives no answer.

The same holds for a single copy: with 331 of the copies turned back into
buffers, the check still gives no answer in 48 s, and its list of open points
holds exactly the 16 registers of columns 16 to 31 that the copy drives (57,406
of 57,422 goals proved). The middle netlist against itself is proved in 2 s,
and a four-cell case of a flop and its copy with feedback is proved at once.
What limits the step is therefore the search for a relation that pairs a copy
with its source in a design of about 14,000 registers, and not the number of
copies or the restructured logic around them.

Three modes of the checker that free the registers, equal after a few
ticks, one way from the first tick, and from reset, were tried on the clone
step or on the single copy, and none gave an answer. The attempts, with their
job lines and log lines, are kept with the tool notes in
``tools/equiv_steps_attempts.txt``. Checked from reset, the search for a
relation used up its share of the budget every time, for the whole step at
466 s of 600 s and at 951 s of 1,800 s, and for the single copy at 957 s of
1,800 s, with the registers that the reset leaves unset chosen after it
(954 s and 942 s of 1,500 s without that choice). The checker's
hint files can pair a copy with its source, but the pages that describe their
language are not installed, and no pairing line that was written was taken.

Weaknesses and what was not tried
---------------------------------

* The equivalence checker's chain is broken at the register copies of the
  clone stage, which only the open-tool check proves. The open-tool proof of
  the whole routed netlist against the synthesized one stands as before.
* Each step is proved with ``scan_en`` and ``test_mode`` at 0. Scan mode is
  covered by the scan shift check alone.
* ``SI`` pins left open between the scan swap and the scan stitch are tied low
  in the checked copies.
* The middle netlist of the split clone step is made by a project script. A
  mistake in it could only make a half fail, not pass, because both halves
  are checked, but the second half gives no answer.
* Two runs of the search ended with exit 0 from the checker's process and an
  empty output, while its own report gave exit 2. The step script now takes a
  pass only when the report agrees. Both runs were started from a shell
  that was restarted while they ran, which may explain it, but the cause was
  not confirmed.
* Not tried: hint files with pairing lines in a language that the checker
  takes, the two-way mode from reset, a larger share of the budget for the
  search than the budget itself gives, and budgets over 1,800 s.

The clone step, proved
----------------------

The clone step proves once the golden is the cloned netlist and the
candidate the netlist before the copies, in mode replace, with a hints file
that pairs each of the 332 copies with its source from the clone stage's
record (``tools/equiv_clone_hints.py``). In that direction every run of the
netlist without copies is a run of the cloned one in which each copy powers
up like its source, which is what the open-tool check assumes too. With the
golden the other way round every mode still gives no answer, with or without
the hints (``tools/equiv_steps_attempts.txt``). The checker takes the hints as
data only, and proves the step without them as well. ``make equiv-steps`` at
commit bc28577 (layout unchanged since d07b80f):

::

  clone_hinted     5_clone.v                  4_global_place.v               7161 exit 0          2 s
  clone_trees      4_global_place.v           5_clone_uncloned.v             7161 exit 0          3 s
  clone_registers_hinted 5_clone.v            5_clone_uncloned.v              332 exit 0          3 s
  equiv-steps: every step proved or unchanged

``make equiv-clone-hinted-bad`` wires the first copy's ``D`` to another
register's input and must see the step refused (exit 1), with the copy named
as the suspect in the split. A hints file with a wrong source is not refused,
because the checker believes nothing in it, so the bad case changes the
netlist. With this proof the chain from the RTL to the routed netlist is
closed by the equivalence checker alone, and the listed miss of release 1.0
is closed. The whole routed netlist against the RTL in one run still gives no
answer.


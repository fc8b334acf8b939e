Clean build of release 1.5
==========================

Release 1.5's layout and views must build from a checkout with an empty
build folder. ``make signoff`` and CI build the releases in order from a
clean tree, so they did not meet the two faults below, which stopped ``make
axi-reset``, ``make reset`` and ``make layer`` when these were run alone.

Cause and fix
-------------

The final database rules of releases 1.3, 1.4 and 1.5 copy the clone record
and floorplan figures (and, from release 1.4 on, release 1.3's register map)
from the layout folder of the release before. Only that release's own final
database rule puts them there, and it was no prerequisite. Each rule also
laid its ``11_eco.odb`` link ahead of the copy, so a failed copy left a link
that make took as built::

  change stage axi_reset_entry in build/eco5/layout
  ln -sfn 15_axi_reset_entry.odb build/eco5/layout/11_eco.odb
  cp: cannot stat 'build/eco4/layout/clone_record.txt': No such file or directory
  make: *** [eco/eco5.mk:74: build/eco5/layout/11_eco.odb] Error 1

The fix makes the final database of each release from 1.2 to 1.5 depend on
that of the release before, and lays the link after the copy. Release 1.1's
link and copy move out of its last stage into a rule of their own. The layer
stage names its register map as a target, and the open-tool equivalence
targets of releases 1.3 to 1.5 depend on the map that they read.

With that fix alone, a fresh clone then stopped earlier, in ``make
axi-reset``'s register naming, which reaches release 1.4's change stage
through its routed netlist::

  Error: reset_entry.tcl, 13 can't read "::env(RESET_START_DB)": no such element in array
  make[1]: *** [eco/eco4.mk:81: build/eco4/layout/htf_sector.final.v] Error 1

The start database of each change stage was exported on the stage's database
alone, and make gives a rule the variables of the target through which it
was reached. The start is now exported on every target of the spare, layer,
reset and AXI reset stages. Both fixes are in commit b387e1e.

Runs
----

Every run was made on this machine in a fresh clone with an empty build
folder, one at a time. The "after" runs are of b387e1e.

===========================================  ============================  ======  ==========
Command                                      Before                        After   Time after
===========================================  ============================  ======  ==========
``make axi-reset``                           start database (copy fixed)   passes  324 s
``make axi-reset-src axi-reset-layout``      copy (c6f4222)                passes  339 s
``make layer``                               copy (c6f4222)                passes  401 s
``make reset``                               start database (c6f4222)      passes  409 s
===========================================  ============================  ======  ==========

"Before" names the fault that stopped the same command in a fresh clone of
c6f4222, or with the copy fixed alone. On c6f4222, ``make reset`` stopped in
release 1.3's stage, reached through its routed netlist (``can't read
"::env(LAYER_START_DB)"``), ahead of the copy. The six routed DEFs of ``make
axi-reset`` (releases 1.0 to 1.5) and release 1.5's views (LEF, netlist,
Liberty, SPEF and SDC of both corners and modes, and GDS) equal those of the
working build byte for byte.

The failed copy was then made again on purpose in the clone of ``make
axi-reset``: with release 1.5's link and release 1.4's clone record removed,
``make axi-reset-layout`` stopped at the copy and left no link. With release
1.4's link also removed, the next run copied release 1.3's files, laid
release 1.4's link, copied again and laid release 1.5's link.

``make eco`` (316 s) and ``make spare`` (328 s) also passed in fresh clones
of 1fc5669, whose make rules are those of b387e1e. The own checks of each
release were not run in a fresh clone alone. CI builds the layouts of
releases 1.1 to 1.5 in order from a clean tree.

Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at SS and hold the worst at FF, from the flow's own reports (the
placement rows at SS with ideal clocks). Overflow is what global routing left
over the adjusted capacity after its last repair, in tracks on gcell edges,
every such edge with free tracks under the unadjusted capacity. DRC is the
router's count after detailed routing. Area is the cell area with the
register files.

===============  =======  ========  =========  ========  ======  ==========  ========  ===  ========
Run              Commit   Columns   Stage      Setup ps  TNS ps  Hold ps     Overflow  DRC  Area um2
===============  =======  ========  =========  ========  ======  ==========  ========  ===  ========
size sweep       e6c4191  14 to 32  synthesis  n/a       n/a     n/a         n/a       n/a  see record
first placement  30e7a13  28        placement  +17.9     0       -11.3 (SS)  n/a       n/a  not kept
first route      80f5280  32        GDS        +4.9      0       +3.8        19 on 18  0    19,079
clone limit      09e69d9  32        GDS        +7.5      0       +4.4        22 on 19  0    19,073
power grid       4b4b114  32        GDS        +8.4      0       +4.8        22 on 17  0    19,128
clone repair     500008e  32        GDS        +5.7      0       +5.0        15 on 20  0    19,199
8 threads        e9cca7f  32        GDS        +5.7      0       +5.0        23 on 23  0    19,259
closure          d07b80f  32        GDS        +16.6     0       +4.8        29 on 28  0    19,221
release 1.0      42628ab  32        GDS        +16.6     0       +4.8        29 on 28  0    19,221
change trial     none     32        change     -96.3     -2,389  +5.7        none      0    not kept
change           121e383  32        change     +15.1     0       +4.8        none      0    19,171
spare trial      308120f  32        spares     -19.9     -27.5   +6.6        none      0    not kept
spares           308120f  32        spares     +15.1     0       +4.8        none      0    19,364
layer trial      none     32        change     -18.6     -18.6   +4.8        none      0    not kept
layer enable     b14428a  32        change     +12.2     0       +4.8        none      0    19,364
release 1.3      aa88a44  32        change     +12.2     0       +4.8        none      0    19,364
reset entry      e2687d1  32        change     +12.2     0       +4.8        none      0    19,366
axi reset entry  ed99937  32        change     +12.2     0       +4.8        none      0    19,365
clean build      b387e1e  32        views      +12.2     0       +4.8        none      0    19,365
===============  =======  ========  =========  ========  ======  ==========  ========  ===  ========

Detailed routing left no violation after any of the routed runs. The change
rows are the change's stages on the routed layout of release 1.0, whose
incremental global route adds no overflow. The change trial formed the accept
once beside the event control, before the change's scripts were committed,
and its repair stopped short (``eco_link_enable.rst``). The flow reports
19,160 um2 for release 1.0 in the same measure as the change's 19,171. The
spare rows are the spare stage on release 1.1 and its trial on release 1.0,
whose setup and hold are those of the moved endpoints of the change made
again from spares (``spare_trial.rst``). The layer rows are release 1.3's change from the
spares of release 1.2: the best run of the plan's form, and the change as
made (``eco_layer_enable.rst``); it adds no cell, so the area is release
1.2's. The release 1.3 row is the release commit, whose layout is the same
(the same routed DEF). The reset entry row is release 1.4's change on the routed
layout of release 1.3 (``release_1_4.rst``), with the flow's figures of the
change's stage, and the AXI reset entry row is release 1.5's change on that of
release 1.4 (``release_1_5.rst``). The clean build row is ``make axi-reset``
in a fresh clone, whose six routed DEFs equal those of the build before it
byte for byte, so its figures are the AXI reset entry row's
(``clean_build.rst``).

Records:

* ``size_sweep.rst``: the cell counts that set ``NUM_COLUMNS`` to 32.
* ``first_route.rst``: the first run to GDS at 32 columns.
* ``clone_limit.rst``: the clone check's failure after routing and its fix.
* ``first_signoff.rst``: the first whole sign-off run.
* ``power_grid.rst``: the IR-drop miss, its causes, the new grid, the
  DRC markers in the stock classes and the narrower M7 straps.
* ``scan_capture.rst``: the capture cycle timed in the shift mode.
* ``equiv_steps.rst``: the equivalence checker along the layout stages.
* ``closure.rst``: the recorded sign-off pass under the frozen limits.
* ``release.rst``: the release run of release 1.0.
* ``eco_link_enable.rst``: the change of release 1.1 on the routed layout,
  its cells, wires, moved paths and changed layers.
* ``release_1_1.rst``: the release run of release 1.1, with both releases.
* ``stage_report.rst``: the share of the period of each arithmetic stage.
* ``clone_record.rst``: the cloned registers, their sinks and their proofs.
* ``power_estimate.rst``: power and drop at the kit view's own power.
* ``spare_trial.rst``: release 1.1's change made again from spare cells on
  release 1.0, its attempts and the mix that they set.
* ``spare_cells.rst``: the spare cells of release 1.2 on the routed layout,
  their counts and reach, timing and layers, and its recorded sign-off.
* ``release_1_2.rst``: the release run of release 1.2, with the three
  releases side by side.
* ``eco_layer_enable.rst``: the change of release 1.3 from spare cells, its
  attempts, cells, clocks, timing, layers and equivalence.
* ``release_1_3.rst``: the release run of release 1.3, with the four
  releases side by side, and the earlier run of commit efe03dc.
* ``release_1_4.rst``: release 1.4's change of the reset entry, its stage,
  its checks and its sign-off.
* ``release_1_5.rst``: release 1.5's change of the AXI side's reset entry,
  its stage, settling time, checks and sign-off.
* ``clean_build.rst``: release 1.5's layout and views built from a fresh
  clone, the two faults of the make rules that stopped it, and their fix.
* ``release_1_2_digests.txt``: the routed DEF and GDS digests of releases 1.0
  to 1.2 from release 1.2's release run (generated by
  ``scripts/layout_digest.py``).

Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below was shown with a
failing case, and the plan was changed before the RTL was written. A second
set of cases (S1 to S3) came from a later reading of the plan and the
requirements, and S4 to S6 from the sign-off runs of the routed block, where
the layout or the constraints changed in place of the plan. The last column names the test or run that covers the finding,
from the verification plan (*Verification plan*) or the layout flow.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With per-bank FIFOs of two to four entries and a merge in column
       order, three candidates at rows 0 to 2 of the even column of every
       bank stall each scanner, and the trailer leaves about 890 cycles after
       the close. An event with several hundred candidates also overruns,
       because every excess candidate passes the merge. The next event then
       clears the half that is still being read.
     - high
     - Two-pass readout. Every scanner reads its 64 cells without stopping
       into a flag register, the walk rereads each flagged word, and the
       walk stops after 48. The bound is stated in the interface (464
       cycles).
     - Run ``readout`` (3 candidates in every bank, 5 in banks 1 to the
       last, over 900 candidates, 48 in the last bank), with the bound
       asserted on every event of every run. The longest readout measured
       is 445 cycles.
   * - R2
     - Clones made after scan stitching have their scan input tied or
       shared, and no chain reads them, while a shift simulation of the
       existing chains still passes.
     - high
     - The layout stages run global placement, cloning, scan stitching and
       detailed placement in that order, and the chain check counts every
       scan flop against the chains.
     - Scan shift simulation through all 16 chains on the routed netlist, and
       the chain count of the floorplan and scan check.
   * - R3
     - A stage holding only the field decode, the subtraction of the
       reference radius and the constant select uses about 37% of the period,
       below the 55% floor.
     - high
     - The reference radius is folded into the step product as a constant
       term, the decode stage is removed, and the stages are balanced from
       trial synthesis.
     - Stage report on the placed database, and on the routed database for
       the hand-off.
   * - R4
     - Sync N copies threshold 4, software writes 6 during event N, and the
       readout of event N tests its cells against the 6 copied at sync N+1.
     - medium
     - Two configuration copies selected by event parity. The readout uses
       the copy of its own event.
     - Run ``config``: threshold writes between two syncs, checked against
       the model, which applies each event's own values.
   * - R5
     - After a 64-stub event, a sync and a stub arrive in one cycle. The stub
       takes index 64 of the old event and is dropped.
     - medium
     - A stub presented with an accepted sync belongs to the new event: new
       parity, index 0 and the new constants, with the constants bypassed
       from the configuration registers in the accept cycle.
     - Run ``config``: a sync and a stub in one cycle after a 64-stub event,
       with and without a configuration change between the events.
   * - R6
     - A clear held for one ``axi_clk`` cycle is seen at two ``clk`` edges,
       so a drop counted at the second edge is cleared.
     - medium
     - The counter acts on the rising edge of the clear strobe only (see S2
       for why a toggle is not used).
     - Run ``counters``: counts on every edge around the clear, and clears
       in both ``clk`` phases.
   * - R7
     - After both resets and no configuration write, the first sync copies
       unknown values and ``trk_valid`` is unknown in a four-state
       simulation. A threshold of 7 passes no cell.
     - medium
     - The configuration registers reset to stated values, and a threshold
       write outside 4 to 6 answers SLVERR and changes nothing.
     - The four-state test ``htf_xprop_tb``, and writes of 3 and 7 in run
       ``config``.
   * - R8
     - A 15 um gap beside each 8.36 um bank needs a 23.4 um pitch, which
       leaves 36 um for the west band and the east end.
     - medium
     - The kit's end cap is its tap cell, so narrow gaps keep tapped rows.
       Gaps are sized for the queue logic, and the specification gives the
       macro pitch for 14, 28 and 32 columns.
     - Tap rule of the early sign-off run on the placed DEF, and the
       floorplan check.
   * - R9
     - The latency table kept two spare cycles while saying that no stage
       could be added for the broadcast wire.
     - medium
     - The broadcast registers are the output of the window stage, the wire
       is budgeted in the column edge stage with clones at their sinks, and
       no wire-only stage is added.
     - Placed and routed timing of the ``c1_`` stage, the stage report, and
       the latency test ``htf_latency_tb`` (10 cycles).
   * - R10
     - The unit estimate picks 26 columns (17 memories), while the floorplan
       named 14 banks and the outline was sized for 18 macros.
     - medium
     - The floorplan, the macro count and the outline are derived from the
       chosen ``NUM_COLUMNS``, which follows the synthesized cell count.
     - Floorplan check on the full-size placed design at the chosen value.
   * - R11
     - Swapping about 8,900 flops for scan flops after the core was sized at
       58% gives 60.6%.
     - medium
     - The core is sized from the cell area after the scan swap.
     - Utilization figure of the floorplan check.
   * - S1
     - The port delays were referenced to the clock at its port. With a
       300 ps tree, a stub launched by the router 285 ps after its own
       (equally late) clock is timed as if 703 ps remained, where only 403 ps
       do, and a slow input path signs off.
     - high
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival``), and the tree has a target range of 300 to
       380 ps, which matches the neighbours on the same chip tree.
     - Sign-off timing and port skew on the routed design, and the clock
       insertion check.
   * - S2
     - With a toggle for the counter clear, a reset of the AXI side alone
       returns the toggle to 0, the ``clk`` side sees a change and clears a
       counter that had counted 200 drops. After an even number of clears
       the fault is hidden.
     - medium
     - The clear is a strobe that resets to 0 and acts on its rising edge in
       ``clk``, so an AXI reset clears nothing.
     - Run ``axi_reset``: an AXI reset alone after one and after three
       clears of a counter that holds counts.
   * - S3
     - The pointer bits of layers that a cell never received were left
       undefined. A cell whose first writer was stub X (row 4 only) and its
       neighbour whose first writer was stub Y hold the same stubs but
       different words, so a duplicate is sent.
     - medium
     - The first write of a cell stores zero in every field except its own
       layer's, pointer bits included.
     - Run ``events``: the overwrite case at rows 4 and 5, 0 and 1, and 30
       and 31, in which the upper cell must be dropped as a duplicate.
   * - S4
     - The first whole sign-off read 14.1% static drop on VDD and 25.8% on
       VSS. Each register file counted 10.7 mW (the kit view's 7.6 mW of
       clock-pin energy plus the 3 mW estimate), and the 1.6 um M8 and M9
       straps on a 21.6 um pitch could not spread a bump's current. VSS had
       8 bumps over the block against 15 for VDD, none within 50 um of the
       west edge.
     - high
     - Sign-off reads the register file's view without its power tables, so
       each macro counts the 3 mW estimate. The mesh uses 1.8 um M8 lines on
       a 5.6 um pitch and bundles of five M9 lines under the bump columns,
       with M5 and M7 straps at half their former pitch. The block sits a
       quarter bump pitch from the bump array, so each rail has 12 or more
       bumps and a column within 37.5 um of every edge.
     - Static IR drop of the whole sign-off run on the routed design.
   * - S5
     - The shift mode held ``scan_en`` at 1, so the scan-enable pins of the
       flops and the register-file enables went untimed with ``test_mode``
       high, and a hold miss in the capture cycle of a test could pass.
     - medium
     - The shift mode leaves ``scan_en`` free and times the shift and the
       capture at 100 MHz. No layout change was needed.
     - Hold at FF and setup at SS of the shift mode in the whole sign-off
       run, over 44,090 endpoints in place of 30,216.
   * - S6
     - The markers in the DRC rules that stock blocks also break doubled
       with the new grid, most of them on the V6 and V7 arrays, which a
       stock grid does not have.
     - low
     - The M7 straps are as wide as the M6 straps, so that they take the
       kit's bar vias, and the M7 to M8 cuts are sparser. The markers fell
       from 84,955 to 52,448 with the drop still under 3%.
     - The stock-class marker count and the static drop of the whole
       sign-off run.

Release 1.1
-----------

Release 1.1 adds ``LINK_ENABLE`` as a change on the routed database of
release 1.0. Its rows were added before the change's stages first ran. The
first four are the cases that a late change of this kind most often gets
wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A write of ``LINK_ENABLE`` whose handshake completes at the edge at
       which a sync is sampled. If the link units read the register through
       a copy that is loaded one cycle late, or take the copy for the stub
       that comes with the sync, that stub follows the old value while the
       rest of the event follows the new one.
     - high
     - Each link unit takes the register itself in the cycle of the
       accepted sync and its own copy after it, as ``htf_event_ctl`` does
       for the bend constants.
     - Run ``link_boundary``: writes one ``axi_clk`` edge before, at and
       after the sampling edge, with the sync in both phases of ``axi_clk``
       and a stub on the changed link in the sync's cycle, in both
       directions.
   * - E2
     - A test that sweeps the register map with random words leaves links
       disabled, so its later checks see fewer stubs, and a bench written for
       release 1.0 passes for the wrong reason or fails.
     - medium
     - The sweep in ``random`` writes 0xF to ``LINK_ENABLE`` once after it.
       Every other test of release 1.0 runs unchanged.
     - Run ``random``, and every test of release 1.0 on the patched design.
   * - E3
     - A new register clocked from a leaf behind a unit's clock gate stops
       whenever that unit is idle, so the event's link enable is lost
       between events.
     - high
     - The change's stage joins each new register to the nearest leaf of
       its own clock's tree, traced to the clock port through buffers
       alone: ``clk`` for the link units' copies and ``axi_clk`` for the
       register.
     - The change's stage log names each leaf, and sign-off's equiv check
       compares each register's clock with the RTL's.
   * - E4
     - Old endpoints move. A clock leaf that gains sinks slows its other
       sinks, and a driver that gains loads (the sync and gap flops, the
       port valid flops, the AXI address inputs) slows every path through
       it, so a path that the change did not touch can fail.
     - high
     - The stage lists every endpoint after a new cell, after a driver that
       gained loads and on a leaf that gained sinks, and times them at SS
       and FF before the change, after it and after the repair.
     - The change record in the run records, and setup and hold of the
       whole sign-off run of the change.
   * - E5
     - The gated port valid sits in front of the stub valid and the
       overflow counter, whose paths had about 90 ps to spare. Gating it
       with a shared accept signal from ``htf_event_ctl`` cost 135 ps at
       SS in a trial of the change.
     - medium
     - The accept is formed again at each link from the two flops, and the
       gate on the valid sits beside the port register, so the accept
       reaches it through one gate.
     - Setup at SS of the change's stage and of its sign-off run.
   * - E6
     - Four new ``clk`` flops on chains that are already one flop apart in
       length leave the chains two flops apart.
     - low
     - Each new flop joins the shortest chain of its clock, ahead of that
       chain's nearest flop, so the ``clk`` chains end equal at 913.
     - The chain record of the change and the scan shift simulation of its
       netlist.
   * - E7
     - A register written at the release 1.0 address 0x014 answered SLVERR.
       Software written for release 1.0 that probes it now sees OKAY.
     - low
     - None: the register is new, and the interface document states that
       release 1.0 answers SLVERR there.
     - Run ``config`` on release 1.0 and ``link_alone`` on release 1.1.

Release 1.2
-----------

Release 1.2 places spare cells into the routed layout of release 1.1, so
that a later change can be made on V0 and the layers above alone. The plan
was read against the requirements, the change record of release 1.1, the
project's own checks and the sign-off configurations before the spare stage
first ran, and its five findings are rows P1 to P5 (the ids S1 to S6 are
taken above).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A spare flop has its clock pin tied low. The clock tree check lists
       every register clock pin and fails on one that neither clock
       reaches, so about 150 spare flops stop CI and the release run.
       Sign-off's constrained check may also read them as unclocked
       endpoints.
     - high
     - The clock tree check leaves out a flop whose clock pin is on a tie
       net and whose output is read by nothing, and fails on a flop with a
       tied clock that drives logic. Sign-off's timing, constrained and
       equiv checks run on a trial database of the spare stage before the
       goals are set. If they refuse a tied clock, the spare clocks go to
       the nearest ungated leaf, with the hold and skew cost recorded.
     - ``check-clock`` on the layout of release 1.2,
       ``check-clock-spare-bad``, and the trial sign-off of the spare
       stage in the spare record.
   * - P2
     - The floorplan check takes every scan flop cell as a chain member, and
       the chain record fails on a scan flop that is on no chain, so every
       spare flop fails both. An exemption by name would also let a spare
       that a later change puts to use stay off every chain.
     - high
     - The exemption is by connectivity (tied clock, unread output), so a
       spare put to use must join a leaf and a chain.
     - ``check-floorplan`` and ``check-scan`` on the layout of release 1.2,
       ``check-floorplan-spare-bad`` and ``check-scan-spare-bad``.
   * - P3
     - The register pairing of the routed netlist against synthesis wants a
       partner for every register, so each spare flop ends the equivalence
       step with an unpaired register.
     - medium
     - A register whose clock is on a tie net and whose output is read by
       nothing is left out of the pairing. A spare whose output is read
       still fails.
     - ``equiv-routed`` on the layout of release 1.2,
       ``equiv-routed-spare-bad``, and sign-off's equiv check.
   * - P4
     - On a 20 um grid at most 65 points fall clear of the register files
       and their halos, and a cell in the north gap between two banks lies
       28.5 um from the nearest point, over the 25 um reach. The listed
       kinds make 13 cells, not the 14 counted.
     - medium
     - An 18 um grid with a group in each macro-row gap wide enough for
       one, and ``cells_added`` set from the counted plan before the stage
       runs.
     - ``check-spares`` (count by kind, reach of every placed cell, spread
       of every group) and ``check-spares-bad`` (a group taken out).
   * - P5
     - The mix cannot repeat the kind of change that release 1.1 made. That
       change needed SLVT x2 gates on each link's accept path and 38 repair
       buffers to close a 62.5 ps miss. A metal-only change can swap no
       threshold and add no buffer, and near a link's port register lie
       only LVT gates and a few buffers.
     - high
     - Groups in the west band and beside the register block also carry
       SLVT x2 forms of NOR2, INV and AO221 and a second buffer, every group
       has a hold buffer, and the mix is accepted only when release 1.1's
       change, made again on release 1.0 with the spares and nothing else,
       closes setup at SS and hold at FF.
     - The trial of the mix (``make spare-trial``) and its run record. It
       misses setup by 19.9 ps on the accept path, which is listed as open.

Release 1.3
-----------

Release 1.3 adds ``LAYER_ENABLE`` as a change on the routed database of
release 1.2, made from its spare cells alone. The plan was read against the
requirements, the records of releases 1.1 and 1.2 and of the trial of the
spare mix, the change procedures, the own checks and the sign-off
configurations before the change's recorded runs, and its five findings are
rows M1 to M5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The recode on the stub's layer field ahead of the transform's first
       register also sits on the constant select by layer, whose bend
       products end in stage ``t1_``, the tightest (96.5 to 97.4% of the
       period). Two or three spare levels there miss setup at SS.
     - high
     - The recode sits on the D pins of ``t1_layer``, which take the field
       by a bare wire and feed only the no-vote decode and ``t2_layer``.
       Each field bit reaches the new select through one spare buffer, so
       the ``t1_`` path gains one pin per bit.
     - The stage report on the layout of release 1.3 (``t1_`` rows), and the
       change's record of the field nets.
   * - M2
     - A sync and a layer-0 stub sampled at one edge, with ``LAYER_ENABLE``
       written at that edge. A copy loaded on the accept is ready a cycle
       late, so that stub would be judged by the previous event's mask. The
       copy's load enable is the accept too, so the accept net gains loads,
       and its driver is where the trial of the mix missed.
     - high
     - The mask is ``evt_accept ? LAYER_ENABLE : copy``, fed from one spare
       buffer on the accept net. The plan put the accept at the last gate;
       that form missed setup at SS in the first attempt, and the change
       as made takes the accept into the copy's next-state gate, whose
       output is the mask (run record of the change). The accept endpoints
       at SS are timed in every attempt.
     - The bench's layer tests with a write at the sync's sampling edge and
       one ``axi_clk`` edge later, with a stub of the written layer in the
       cycle of the sync, and the change's timing of the moved endpoints.
   * - M3
     - The spare check measures reach only to complete groups. The change
       takes 12 flops and over a hundred gates, so a dozen groups stop
       being complete and cells between two emptied groups lie beyond the
       25 um reach, failing a correct metal-only change.
     - medium
     - The reach rule belongs to the release that places the spares. On a
       release that takes spares the check holds each taken spare and the
       counts by kind against the change record, and records the reach of
       each kind to its nearest free spare.
     - ``check-spares-taken`` on release 1.3 and its bad case
       ``check-spares-taken-bad``.
   * - M4
     - The change branches of CI run in series and ended about 1,190 s
       after the start in a fresh clone, and the function checks took
       1,499 s, so a fourth release adds about 500 s, near the 1,800 s aim.
     - medium
     - Each change stage starts from the previous release's routed layout
       and runs in series, and the equivalence, frozen and own checks run
       side by side after them. The function checks with release 1.3's
       bench are timed before the chain joins CI.
     - CI rehearsed in a fresh clone, with each step's time in the tools
       notes.
   * - M5
     - The stitch procedure puts a taken flop ahead of the nearest flop of
       its clock and never looks at lengths. The six event copies stand
       together, so they would land on three chains or fewer and make them
       915 to 919 flops against 913 on the others.
     - low
     - The six copies join six different ``clk`` chains, each the shortest
       when it is stitched, so the chains stay within one flop.
     - The change's chain record and ``check-scan`` on release 1.3.

Release 1.4
-----------

Release 1.4 moves the entry into reset onto a clock edge, as a change on the
routed database of release 1.3. Its plan was worked through case by case
against the fault, Interface, Resets, and the layout of release 1.3 before the
change's stage ran, which gave rows E1 to E4. Row E5 came from the first run
of the stage.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``axi_rst_n`` falls tens of ps before an ``axi_clk`` edge while a
       sync is sampled at the ``clk`` edge before it. The cleared stage of
       the synchronizer drives every configuration register's D pin through
       its own wire, so at that edge some bits take their reset values and
       others keep the old ones, and the event keeps that mix to its
       trailer. A counter read at the edge after ``rst_n`` falls can
       likewise answer OKAY with part of the count cleared.
     - high
     - Two clocked stages follow the two cleared ones in each
       synchronizer, and only the last drives the domain's registers and
       the readies, so every register of a domain enters reset at one edge.
     - ``check-reset-entry`` on the routed netlist (3,548 loads of the
       cleared stages on release 1.3, none on release 1.4) and its bad
       case ``check-reset-entry-bad``.
   * - E2
     - With one clocked stage, the flop that samples the falling cleared
       stage can be metastable and still be resolving when the reset tree
       reaches thousands of D pins within the same cycle.
     - medium
     - Two clocked stages, so the stage that drives the tree has a full
       cycle to resolve, as in the release path. The domain enters reset
       at the third edge after the fall.
     - Sign-off's crossings check on release 1.4 and the testbench's
       boundary cases of Interface, Resets. No test shows metastability.
   * - E3
     - The readies masked by the cleared stage, as the fault's report
       suggests, fall before the edge, so the master sees no handshake,
       while the slave's clocked logic, which cannot see the fall before
       that edge, takes the write. A register then changes with no
       accepted transfer.
     - medium
     - The readies are masked by the last clocked stage, the same signal
       that resets the slave, so the port and the slave agree on every
       handshake. A transfer at the first or second edge after the fall is
       carried out.
     - The testbench's AXI reset cases with handshakes at the first and
       second edges after ``axi_rst_n`` falls.
   * - E4
     - A separate synchronizer of ``rst_n`` on ``axi_clk``, or the core
       status taken from the core's last stage, can let a counter read at an
       ``axi_clk`` edge after the counters were reset answer OKAY with zero.
     - medium
     - The status register on ``axi_clk`` samples the core synchronizer's
       first clocked stage, so counter accesses answer SLVERR from before
       the counters take their reset values, at either phase of the
       reset against ``axi_clk``.
     - The testbench's counter accesses around the SLVERR window, at both
       phases of ``rst_n`` against ``axi_clk``.
   * - E5
     - The stitch puts the core synchronizer's last stage ahead of a flop on
       a later leaf of ``clk``, and that scan link had 1.1 ps of hold slack
       at FF in the flow's timing.
     - low
     - A hold buffer on each scan link out of a new register, by the flop
       that it feeds: 4.8 ps at FF, the figure of release 1.3.
     - The change's timing report and sign-off's slack check on release
       1.4.

Release 1.5
-----------

Release 1.5 takes the AXI side into reset at the second ``axi_clk`` edge
after ``axi_rst_n`` falls, as a change on the routed database of release
1.4. Row A1 is the fault that it mends. Rows A2 and A3 came from working the
change through against row E2 of release 1.4 and the scan chain of release
1.4 before the change's stage ran.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - A read handshake at one edge, ``s_axi_rready`` held low, and
       ``axi_rst_n`` low for 2 cycles from 487 ps before the next edge.
       The slave enters reset at the third edge after the fall, after the
       reset has ended, so ``s_axi_rvalid`` is still high at the first
       edge after the reset, and a master that has just left reset sees a
       response to a request that it no longer has. AXI asks for
       ``s_axi_rvalid`` and ``s_axi_bvalid`` low during reset.
     - high
     - The AXI synchronizer has one clocked stage, which drives every
       register of the AXI side and the masks of its readies, so the
       valids fall at the second edge after the fall and the readies are
       low from the first.
     - The held-response test of the ``axi_reset`` run (80 resets at ten
       phases), which fails on release 1.4 and passes on release 1.5.
   * - A2
     - With one clocked stage, the flop that samples the asynchronous
       fall of the cleared stage can be metastable while the AXI reset
       tree reaches its D pins (row E2 of release 1.4).
     - medium
     - The stage drives only the AXI side, whose period is 1418 ps. At SS
       it has 532.2 ps to settle before a register samples it and 372.4 ps
       before ``s_axi_arready`` meets its output budget, more than the
       328.2 ps of the core's first clocked stage before the core status
       register, which has sampled it since release 1.4. The core keeps
       two clocked stages.
     - ``make axi-reset-settle`` on release 1.5 and sign-off's crossings
       check. No test shows metastability.
   * - A3
     - Removing the AXI synchronizer's second clocked stage breaks the
       ``axi_clk`` scan chain, and a new link straight into the first
       stage would skip the hold buffer that release 1.4 put by it.
     - low
     - The link into the removed flop feeds that hold buffer, so the chain
       is one flop shorter and keeps its hold margin.
     - The change's chain record, ``check-scan`` on release 1.5 and
       sign-off's slack check.

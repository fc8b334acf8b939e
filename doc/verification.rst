Verification plan
=================

The sector processor is verified at its ports by the self-checking testbench
``htf_tb``, which drives ``htf_sector`` at its default parameters and compares
every output in every cycle with a reference model. The model and the
testbench are written from the interface document (*Interface of the HTF
sector processor*) alone and do not look inside the design. Two unit-level
tests complete the plan: a transform latency test that watches the bank write
ports, and a short four-state simulation that looks for unknown outputs after
reset.

Reference model
---------------

The model is the package ``htf_model_pkg``. It runs in step with the
testbench, one call for each rising edge of ``clk`` and of ``axi_clk``, on the
values sampled at that edge. It keeps the state that the interface describes,
and no internal timing of the design except the counting points.

=====================  ==============================================================
Part                   Behaviour modelled
=====================  ==============================================================
Transform              floored phi step, edge phi, row bins, window centre, clipping,
                       empty windows, rows outside 0 to 31 (no request), layers 6 and 7
Events                 first sync after reset, 630-cycle rule, stub in the sync cycle,
                       stub index, 64-stub limit, stubs with no open event, event number
Configuration          registers on ``axi_clk``, copied at each accepted sync, reset by
                       ``axi_rst_n``
Bank queues            requests of one cycle ordered by link, column and row, accept up
                       to ``QUEUE_DEPTH - m``, one write a cycle from the head
Cells                  first write of an event clears the word, later writes replace
                       their own layer field, in queue order
Readout                threshold of the event, duplicate rule, column and row order,
                       48-candidate limit, header, stub and trailer words and flags
Counters               increment at the stated edges, clear at the ``clk`` edge after
                       the handshake, saturation, reset by ``rst_n`` only
AXI slave              responses, read data, SLVERR cases, counter access in core reset
=====================  ==============================================================

Readout words are released to the checker ``DRAIN_CYCLES`` after the close.
The increment of ``CAND_OVERFLOW`` has no fixed edge, so the model accepts
either value of that counter from the readout start to the edge of the trailer,
including every order of that increment against a clear in the same window.

Checks
------

==================  =============================================================
Check               Rule
==================  =============================================================
fitter words        every word equal to the model's next word, in order, with
                    ``trk_valid`` free to drop between words
fitter idle         ``trk_data`` zero while ``trk_valid`` is low
readout bound       trailer of each event at most 464 cycles after the cycle of
                    its closing sync, asserted on every event of every run
write channel       ``awready`` equal to ``wready``, and high only with both
                    valids and ``bvalid`` low
write response      ``bvalid`` exactly as the handshakes give it, ``bresp`` as the
                    model, zero while ``bvalid`` is low
read channel        ``arready`` equal to not ``rvalid`` in every cycle outside
                    reset, ``rvalid`` exactly as the handshakes give it
read data           ``rdata`` and ``rresp`` as the model, zero while ``rvalid``
                    is low
liveness            every write and read accepted and answered within 64 cycles
end of run          no word left unsent and no event left without a trailer
==================  =============================================================

Every output is compared as a four-state value, so an unknown output fails the
check that reads it. Outputs are judged from the second edge in reset on,
because the register files and the flops may start in any state.

Stimulus
--------

``clk`` takes its period from ``+period_ns``, and ``axi_clk`` toggles with every
rising edge of ``clk`` in the same process, so that both clocks rise in the same
time step. The testbench drives every input at a falling edge of ``clk``, so
that it is stable at the next rising edge, and samples at the rising edge. It
keeps its own copies of the three two-flop reset synchronizers to know, for each
edge, whether each domain is in reset. Stub and sync stimulus runs in the test
process, and the AXI master runs writes and reads in their own processes. The
master can present the write data before, with or after the address, and can
hold ``bready`` or ``rready`` low for a few cycles. All random choices come from
``$urandom`` seeded by ``+seed`` (default 1).

In the workload, link ``i`` presents stub ``j`` of an event no earlier than
cycle ``9j + 2i`` of the event, which ends the 64th stub in cycle 574 of 630.
Each event holds 8 to 10 straight tracks of six layers, spread over the links,
and random stubs to 64 on every link, in random order. A stub is held back a
cycle while the model reports that its requests would overflow a bank queue.
With the reset constants no stub has had to wait, and the run fails if any
request is dropped or any stub overflows.

Runs
----

The runs are selected by ``+test=NAME`` and each has a watchdog on its cycle
count. The times are for the two-state simulator on this machine.

============  ======================================================  =====================  ========
Run           Stimulus                                                Finding or rule        Time (s)
============  ======================================================  =====================  ========
workload      16 events of 630 cycles with 64 stubs on every link,    event rate, activity   0.2
              counter reads, prints ``FIGURE readout_cycles``         for power
readout       five events: 3 candidates in rows 0 to 2 of every       R1, 48-candidate       1.2
              even column (48), 5 in rows 27 to 31 of the odd         limit, windows
              column of banks 1 to 15 (75), every cell of columns     clipped at both
              0 to 28 (928), 48 six-layer candidates in bank 15,      edges, saturation of
              and 49 with one in column 0, then a clear of            ``CAND_OVERFLOW``
              ``CAND_OVERFLOW``, then 77 more events of 928
              candidates (880 not sent), with ``CAND_OVERFLOW``
              read after each trailer, at 65,120 and then twice at
              65535, a clear and one more such event
config        reset values, ``THRESHOLD`` writes of 3, 7 and six      R4, R5, R7, register   0.2
              other values, a read and a write of ``THRESHOLD`` at    map, strobes
              one edge, every partial strobe, a read and a write of
              every word address, threshold and constants changed
              between syncs with the handshake one edge before, at
              and after a sync, a 65th stub before and a stub with
              a sync after a 64-stub event, with new constants
counters      clears while a counter counts on every edge (stub       R6, counting points,   0.1
              overflow before the first sync, drops in banks 6 and    drop counts past 256
              7 from all links, a sync in every cycle), clears
              started in both ``clk`` phases and back to back, a
              clear and a read at one edge, every ``DROP_COUNT``
              cleared and then read every 8 cycles over two events
              of 64 cycles of drops in every bank, so that each is
              read between 128 and 255 and ends above 256,
              ``CAND_OVERFLOW`` read during a readout
saturation    a sync and a stub on every link in every cycle until    saturation at 65535    2.0
              every ``DROP_COUNT``, ``STUB_OVERFLOW`` and             and hold, clear
              ``SYNC_ERRORS`` has held 65535 for a whole event
              (about 132,000 cycles), the 64 stubs of each event
              on windows of 15 columns so that every bank drops
              314 or 442 requests an event, then clears of banks
              0 and 15 during drops and of link 2 and
              ``SYNC_ERRORS`` while they count, and a clear of
              every ``DROP_COUNT`` followed by one event of drops
events        stubs before the first sync, early syncs with stubs,    event rules, cell      0.1
              syncs 629 and 630 cycles after, 65 and 70 stubs on a    word rule, duplicate
              link, layers 6 and 7, the overwrite case (rows 4 and    rule, windows, drops,
              5, rows 0 and 1, rows 30 and 31), two stubs of one      rows leaving the
              layer on one cell in one cycle, a late sync, windows    array in a column
              beyond both edges and rows below 0 and above 31, a
              2000-cycle event, full queues with drops from all
              links, drops across an event boundary, three events
              with random constants, two events in which every
              column gets a four-layer candidate in row 31 and
              then in row 0 from all four links, each stub's other
              column edge lying beyond that row (negative step for
              row 31 in columns 0 to 15 and for row 0 in columns
              16 to 31, positive otherwise)
core_reset    a reset in the middle of a 337-word readout, then 8     core reset, counter    0.2
              resets of the core alone for 2 to 16 cycles at          access in reset
              random points, counter and configuration accesses
              during reset, sync or stub in the first cycle after
axi_reset     10 resets of the AXI side alone during a write or       AXI reset, transfer    0.1
              read, a transfer in the first cycle after, valids       in the first cycle,
              held during a reset, resets with a write and with a     no transfer and no
              read response held, an event accepted during the        clear by reset
              reset, a reset after 1 and after 3 clears of
              ``SYNC_ERRORS``
reset_both    8 rounds of random traffic then both resets at their    minimum lengths,       0.1
              minimum length 0 to 3 cycles apart, a reset of each     reset of a transfer
              domain in each of 10 cycles of a counter clear, the     between the clocks
              core reset released at 8 offsets against a clear
random        30 rounds of random stubs, syncs, constants and AXI     all                    0.3
              accesses with partial strobes and backpressure
============  ======================================================  =====================  ========

All ten runs take about 5.5 s together in the two-state simulator and about
10 s in the four-state simulator, most of it in the saturation and readout
runs. The directed runs also check that their stimulus still reaches its cases
(empty and clipped windows, rows out of range, duplicates, events over 48
candidates, a read and a write at one edge, every counter at 65535, counting
again after a clear, a read of ``CAND_OVERFLOW`` within one event of 65535,
drop counts read between 128 and 255 and above 256 in every bank, four-layer
cells in rows 0 and 31 of every column from stubs that leave the array inside
the column, resets during a readout and during a response), and fail if it does
not. The readout and saturation runs in their present form have passed with
seeds 1 to 40 in the two-state simulator and seeds 1 to 5 in the four-state
simulator. The other runs have passed with seeds 1 to 220 and 1 to 9.

A counter that stops at 65535 when it counts one at a time can still wrap when
a larger count carries it past 65535. ``DROP_COUNT`` (up to 15 at one edge) and
``CAND_OVERFLOW`` (880 at once in the readout run, from 65,120) cross 65535 in
one step, so the saturation and readout runs fail on such a counter, which the
stub overflow and sync error counters cannot show.

Release 1.1 runs
----------------

The model of release 1.1 holds ``LINK_ENABLE``, copies it into each event at
the accepted sync and ignores a stub on a link that the event disabled. The
patch of release 1.1 (``eco/link_enable.patch``) adds five runs and changes
one line of the release 1.0 runs: ``config`` writes 0xF to ``LINK_ENABLE``
once after its sweep of the register map, so that its later checks see every
link. Sign-off takes at most twelve bench runs, so its bench runs the five
together as ``links``, with both resets between them. Each can still be run
alone.

=============  ======================================================  =======================
Run            Stimulus                                                Finding or rule
=============  ======================================================  =======================
link_alone     reset value, data and strobe rules, address bits 1:0,   each link disabled,
               a read and a write at one edge, then each link          register map
               disabled alone for an event with traffic on all links
               (70 stubs on the disabled link, 16 of them flooding
               bank 8), then an event with every link enabled
link_boundary  a write with its handshake one ``axi_clk`` edge         E1, the boundary of
               before, at and after the edge that samples a sync, in   the event rule
               both phases of ``axi_clk`` and both directions, with
               the changed link's stubs in the cycle before the sync,
               in its own cycle and 6 cycles later
link_overflow  link 2 disabled by a write whose handshake is at the    the event keeps its
               edge that samples its 65th stub, so stubs 65 to 70      value to its trailer
               still overflow, count and flag, then an event with
               link 2 off
link_all_off   stubs before the first sync counted with every link     E2, all links off
               off, two events with every link off and full traffic,
               the same after a core reset
link_reenable  a link re-enabled during an event (which keeps it off   re-enable, AXI reset
               to its trailer), used again from index 0 with an
               overflow after 64, then an AXI reset that restores
               0xF and an event accepted during it
=============  ======================================================  =======================

The patch also adds the run ``banks``, the twelfth and last that sign-off
takes. Two draws of sign-off's mutants with other seeds (2 and 3) left 14
mutants of release 1.0 logic alive, and ``banks`` was written against them:
one drop alone in an event for every bank, link, column and half of the
event, early drops from every link after an event without drops, stubs that
make four writes to one bank with 0 to 4 writes of lower links in the same
cycle, duplicate pairs in rows 0 and 1 of every bank, equal words in row 31 of
an odd column and row 0 of the next even column in the next event, and a
clear of every drop and overflow counter at an edge at which it counts. It
catches eight of the 14. Of the other six, four cannot change any output
(``htf_bank_queue.sv`` line 184 and the ``|occupied`` term of line 241,
``htf_readout.sv`` lines 339 and 353), one acts only on the scan path
(``htf_rf128x64.sv`` line 20, ``scan_en`` held at 0), and one shows only from
a power-up head that is not one-hot, which no run can set
(``htf_bank_queue.sv`` line 241, ``~rst_n``). With ``banks`` the draws of
seeds 2 and 3 catch 28 and 29 of 30.

Every run of release 1.0 and the six new ones pass in both simulators. The
five new runs, ``links`` and ``config`` have passed with seeds 1 to 40 in the
two-state simulator, and the five new runs with seeds 1 to 5 in the
four-state simulator. Nineteen copies of the RTL, each with one fault in the
new logic, were run through every run in the four-state simulator. Seventeen
were caught. Two cannot be seen at the ports and were not caught: disabled
stubs written to the stub store (no cell of that event points to them, and a
later event rewrites each entry first), and disabled stubs counted into the
stub index while the count and the flag stay gated (the index restarts at the
next sync).

Release 1.2
-----------

Release 1.2 adds spare cells and no function, so its bench, its runs and its
seeds are those of release 1.1 on the patched copy, and CI runs that bench as
the bench of the release in hand. The new checks are the project's own and
run on the layout: the spare check (count by kind, the reach of every placed
cell and the spread of every group) and the tests by which the clock tree,
floorplan, chain table and routed pairing checks tell a spare flop from a
design flop. Each has a bad case that it must refuse (``check-spares-bad``,
``check-clock-spare-bad``, ``check-floorplan-spare-bad``,
``check-scan-spare-bad``, ``equiv-routed-spare-bad``). The scan shift through
every chain and the clock tree check ran on the layout of release 1.2 with
its 184 spare flops left out by connectivity.

Release 1.3
-----------

The model of release 1.3 holds ``LAYER_ENABLE``, copies it into each event
after the AXI write of the edge that samples the accepted sync, and lets a stub
of a disabled layer cast no vote while it is still stored, indexed and counted
when it overflows. Each expected stub word carries its layer, link and index,
so a wrong pointer is named by the check ``stub_pointer``. The patch of release
1.3 (``eco/layer_enable.patch``) changes one line of the release 1.0 runs:
``config`` writes 0x3F to ``LAYER_ENABLE`` after its sweep of the register
map. The other nine runs of release 1.0 are unchanged and run at the reset
value. Within sign-off's twelve runs, ``banks`` and ``links`` of release 1.1
run together as ``banks_links`` (banks first, since its drop totals count from
the start of the run), and the new parts together as ``layers``. Each part can
still run alone.

==============  =====================================================  =======================
Part            Stimulus                                               Finding or rule
==============  =====================================================  =======================
layer_alone     reset value, data bits, every partial strobe,          a layer disabled,
                address bits 1:0, a read and a write at one edge;      register map
                each layer disabled alone for an event at thresholds
                4, 5 and 6, then layer 2 alone, no layer and every
                layer, with cells of 3 to 6 layers, a duplicate pair
                that a later stub of the layer breaks, stubs of the
                layer ahead of others on one link, a flood of bank 8
                that drops exactly when the layer votes, and 70
                stubs on one link
layer_boundary  21 events with a write 2 edges before, at and 2 edges  M2, the sync-edge rule
                after a sync on an ``axi_clk`` edge, and 3 or 1 edges
                either side of a sync between them, both directions
                and random masks, with a stub of the written layer in
                the cycle before the sync, with it and 6 cycles later
layer_overflow  a disabled stub as the 64th on a link, a voting 65th   overflow, re-enable,
                that is dropped, five disabled stubs after it, a       layers 6 and 7
                re-enable during an event, link 3 off with layers 1
                and 4, and layers 6 and 7 with the register at all
                ones and at zero
layer_random    12 events with random masks (0, a single layer and     random
                0x3F among them), thresholds and bend constants, the
                next event's registers written during each event, and
                every counter read after each event
layer_reset     an AXI reset during an event with a mask in place, an  AXI and core resets
                event accepted during an AXI reset, and a core reset
                that leaves the register as it stands
==============  =====================================================  =======================

The twelve runs take 8.1 s of simulation together and pass in both
simulators; ``layers``, ``config`` and ``random`` pass with seeds 1 to 40 in the
two-state simulator. Copies of the RTL with one fault each in the new logic
(the copy used in the cycle of the sync, the register used after it, the copy
loaded one or two cycles late, no AXI reset, a wrong recode, the last layer not
decoded, a wrong write or read field) all fail ``layers``. Two further faults
change nothing at the ports and were not caught.

The clock-gate bench checks that each gate opens whenever its unit has work:
a transform gate at the two or three edges after a stub, a column gate at a
vote or a request, a queue gate when requests arrive or entries are held, a
free entry at every edge with requests, and every gate through the core reset.
The two control mutants of the clock-gate enables that the main bench leaves
alive hold a gate open (``htf_transform.sv`` line 144 and
``htf_bank_queue.sv`` line 269, each stuck at 1), so the bench's older checks
that a gate stops when its unit is idle catch them, and the new checks catch
further mutants of the gate enables in other draws that the stop checks
missed. Sign-off's mutants were run on these benches only with the ``config``
run of release 1.1, before the bench of release 1.3; the draws with the bench
of release 1.3 were not run separately, apart from CI's default draw (30 of 30
and 20 of 20 with the extra benches, CI on commit 78ead07).

Over sign-off's default draw and eleven further draws (seeds 1 to 11), eleven
mutants fell in the logic of ``LAYER_ENABLE``. Against the bench of release
1.1 with its ``config`` run left out, five of them survived: bit 5 of the
event copy stuck at 1 (default draw), bit 2 of the layer constant inverted in
the compare of links 2 and 3 (seeds 2 and 4), the write condition of the
register inverted (seed 7) and the accept stuck at 1 as the condition of the
event copy (seed 10). In CI's default draw with the bench of release 1.3
(commit 78ead07), the first of them was caught by ``layers``. The draws with
seeds 2, 4, 7 and 10 were then run with the bench of release 1.3
(``signoff run signoff/htf_sector_eco3.toml --only mutants --seed N``, on
commit aa88a44), and ``layers`` caught each of the other four. Those runs
passed the bars:

====  =========  =========  ======================  ===========================
Seed  All        Control    main bench alone (all,  new-logic mutant, caught by
                            control)
====  =========  =========  ======================  ===========================
2     96.7%      95.0%      90.0%, 90.0%            link 2 layer compare,
                                                    ``layers``
4     90.0%      95.0%      86.7%, 90.0%            link 3 layer compare,
                                                    ``layers``
7     96.7%      90.0%      93.3%, 80.0%            write condition,
                                                    ``layers``
10    93.3%      95.0%      93.3%, 75.0%            accept of the event copy,
                                                    ``layers``
====  =========  =========  ======================  ===========================

The twelve survivors of these draws lie in the logic of release 1.0 (the
readout, the bank queues, a register file wrapper's read enable and one
column's phi bound) and were not studied here.

The two faults of release 1.1 that no port shows (a stub on a disabled link
written to the stub store, and one counted into the stub index) are patches
in ``tests/faults``. With either planted, the main bench passes: the link
enable holds for the whole event, so no cell of that event points to the
stored stub, a later event writes each entry before it is read, and the index
restarts at the next sync. The main bench may not look inside the design, so a
second bench (``htf_link_tb``) binds a probe into each link unit. Each probe
keeps its own copy of the port valid and of the event's link enable, and
asserts that the stub store is written only at the edge after an accepted
stub, never after a stub on a disabled link, and that such a stub leaves the
stub index where it was. Four events with the masks 0101, 1010 (rewritten to
0101 while open), 0000 and 1111 carry stubs on every link from the sync cycle
on. It passes on the RTL and fails with each fault planted (420 and 208
errors), and sign-off plants both as faults of the release 1.3
configuration. Like the clock-gate bench it runs on the RTL alone, since its
probes do not attach to a flat netlist. Unlike the clock-gate bench it is not
an extra bench of sign-off: the mutants check simulates the RTL as synthesis
reads it, in which no probe attaches, so with the probe bench listed the check
failed with no mutant on (``no probe in link 0``, CI on commit efe03dc). It
runs as an own check (``make layer-link-bench``) and as the command by which
sign-off's faults check plants both faults.

Release 1.4
-----------

Release 1.4 changes only when a reset takes effect (Interface, Resets). The
model holds each reset input in a replica of its synchronizer, sampled at
every rising edge of the domain's clock: the domain takes its reset values at
every edge two to four edges after one that saw the input low, which is the
third edge after the fall through the fourth after the rise. The bench judges
every output, handshake, configuration copy and counter access by these
replicas, and a counter access reads the core's replica at the ``clk`` edge
before its handshake, which gives the SLVERR window of the interface. The
four-state test and the clock-gate bench count their edges from the same
rules. The patch of release 1.4 (``eco/reset_entry.patch``) changes the
bench, the model, the four-state test and the clock-gate bench, and adds
directed cases at each boundary that the interface states to the reset runs:

==============  ==========================================================
Run             Directed cases of release 1.4
==============  ==========================================================
``core_reset``  counter reads and clears whose ``axi_clk`` edge before the
                handshake lies just before, at the start of, at the end of
                and just after the SLVERR window, with ``rst_n`` falling
                before an ``axi_clk`` edge and before an edge between two,
                held for 2 and 3 cycles; syncs and stubs at the first and
                second ``clk`` edge after the fall, which are taken and
                then leave no count, no candidate and event numbers from 0
``axi_reset``   for both phases of the fall, a write and a read at the
                first and second ``axi_clk`` edge with their responses
                held to the third; syncs at the ``clk`` edge before the
                third edge, at the second and at the third, after all five
                configuration registers were written, whose events find
                1, 2 or 6 candidates by the values that they took; a write
                first presented at the second edge, which is not taken;
                a read in the first cycle after the reset
``reset_both``  both resets at the shortest length, together and 2 cycles
                apart, with a sync or stubs and a counter read in the
                first cycle after each ends
==============  ==========================================================

The readies must be low in every cycle of an AXI reset, and ``trk_valid``
low after a core reset edge. On the RTL of release 1.3 every run of the
bench fails, at start-up because ``s_axi_arready`` is high at the third and
fourth ``axi_clk`` edges after the rise, and the three reset runs also at
their directed cases (116, 382 and 170 errors), as does the clock-gate bench.
The four-state test passes there, since it looks only for unknown values.

The reset entry check (``make check-reset-entry``) holds the netlist to the
structure that the timing rests on: the output of a flop whose clear or
preset is in use may reach, through gates, only the D pin of the next flop of
its own synchronizer. It fails on the routed netlists of releases 1.0 and 1.3
(3,534 and 3,548 loads) and passes on release 1.4's synthesis and routed
netlist, and its bad case (``check-reset-entry-bad``) must fail with three
named loads and pass once mended. A simulation without delays cannot show a
reset that reaches registers within a cycle, so that hazard itself is left
to this check and is not simulated.

Each run of release 1.4's bench is an initial block of its own, which starts
once the setup block has checked the run's name, so that the two-state
simulator builds each run's task calls into a function of its own and the
bench compiles in minutes.

Release 1.5
-----------

Release 1.5 takes the AXI side into reset one ``axi_clk`` edge sooner
(Interface, Resets). Each replica of the model takes the edge at which its
domain takes its reset values, the third on ``clk`` and the second on
``axi_clk``, and the domain is in reset from that edge after the fall
through the edge after the rise that is one later. The patch of release 1.5
(``eco/axi_reset_entry.patch``) moves the bench's AXI cases one ``axi_clk``
edge: handshakes at the last edge before the fall and the first after it,
syncs at the ``clk`` edge before the second ``axi_clk`` edge, at it and at
the first, the link and layer runs' sync at the second edge, and the first
cycle after the reset at the fourth edge after the rise. The four-state test
judges from the third ``clk`` edge (the second of ``axi_clk``).

The ``axi_reset`` run starts with a directed test of responses held through
the shortest AXI reset. A write, a read or both complete their handshakes one
or two ``axi_clk`` edges before the fall, and the master then holds
``s_axi_bready`` and ``s_axi_rready`` low. ``axi_rst_n`` falls at ten phases
of the ``axi_clk`` cycle (1 ps after an edge, 1 ps before the next, 1 ps on
either side of the ``clk`` edge between and at six points between) and rises
exactly 2836 ps later, 80 resets in all. At every ``axi_clk`` edge the
pending valid must be high at the first and second edge after the fall, and
both valids must be low from the third edge to the first edge after the
reset. On the RTL of release 1.4 all 80 resets fail it::

  ERROR cycle 39: held response kept through a minimum AXI reset: rvalid not
    low at axi_clk edge 3 after axi_rst_n fell, 1 after it rose (write 0 and
    read 1 axi_clk edges before a fall 1 ps after an edge)
  NOTE cycle 1941: held responses: 80 minimum AXI resets at 10 phases, 80
    with a valid high from the third edge after the fall

and on release 1.5 none does, in the two-state and the four-state simulator.
With the patch of commit b9514b3 the twelve runs passed in both simulators,
and the latency, four-state, clock-gate and link benches passed.

Sign-off's mutant draw on release 1.5's RTL left one mutant alive in the
recorded sign-off of commit b9514b3 (29 of 30): in bank 11's queue the rank
ahead of link 2 held at offset 3 (``links_ahead``, a term of ``rank_sum``
stuck at 1), which gives a request of link 2 a second queue entry. The
``banks`` run now sends each bank every count of requests ahead of links 1
to 3 in one cycle, with every count of link 2 and every split of the count
ahead of it between links 0 and 1, and fills the rest of the queue in the
next cycle, so that a request given a second entry causes a drop and one
given none is dropped at once. Band cells (rows with two set bits) under
three background layers catch a request merged into the entry of an earlier
link, since the band cell then falls below the threshold. The run grows from
213,849 to 223,779 cycles.

Faults planted by hand in copies of the RTL each make ``banks_links`` fail
in both simulators. The survivor is read as one term of ``rank_sum`` held at
1, where ``links_ahead[2][3]`` of bank 11 feeds the rank ahead of link 3 when
link 2 sends three or four requests; both such copies passed the former
bench. The whole bit ``links_ahead[2][3]`` stuck at 1 in bank 11, and
``links_ahead[1][1]`` and ``links_ahead[3][5]`` stuck at 1 and
``links_ahead[3][0]`` stuck at 0 in every bank, fail as well, but the former
bench already caught them. A sweep in the two-state simulator of every such
bit stuck at 0 or 1 that can change an output, in one bank or all, found all
901 caught, against 114 of 848 single-bank faults alive before. The release
bars of commit e11e7e9 drew the same mutants and caught 30 of 30. The stuck
bits where they feed the rank of one request alone are not all caught: in
bank 11, 69 of 470 still pass all twelve runs (115 before).

Two things are not checked. A response whose ready is high at the second
edge after the fall completes its handshake at the edge at which the slave
takes its reset values, and the bench counts it as abandoned without judging
which the master should see. The four-state test passes on release 1.4 as
well, since both releases have every AXI output known by the third ``clk``
edge.

Unit tests
----------

The transform latency test (``htf_latency_tb``) opens an event and then
presents one stub (layer 0, bend 0, r 4095, phi -1 with the reset constants)
that writes rows 15 and 16 of column ``NUM_COLUMNS/2`` and rows 16 and 17 of
the next column, four writes to bank ``NUM_BANKS/2`` (bank 8 at 32 columns). It watches the write enable of every bank wrapper and counts
the edges from the one that samples the stub to the one at which the bank stores
its last write, both included. It checks the number of writes to each bank and
the four addresses, prints ``FIGURE transform_latency_cycles``, and fails above
15 cycles or the limit given by ``+max_latency``. It measures 10 cycles. This
is the unit-level test of finding R9.

The x-propagation test (``htf_xprop_tb``) runs in the four-state simulator with
the register files uninitialized. It holds both resets for 8 cycles, then runs
AXI reads and writes, one event with a six-layer cell and a closing sync, and
checks at every falling edge of ``clk`` from the third edge in reset on (the
second edge of ``axi_clk``, at which the AXI side takes its reset values) that
no control output is unknown, nor ``trk_data``, ``s_axi_rdata`` or
``s_axi_bresp`` while its valid is high. With ``+skip_reset`` it must fail.
This covers the four-state part of finding R7.

The clock gate test (``htf_clock_gate_tb``) is a second bench of the same top,
run by sign-off for coverage and mutants with seeds 1 and 2. It binds a probe
into every clock gate cell and every bank register file, because the main bench
also runs on flat netlists, where no inner name survives. It sends 24 random
stubs on each link and then two cycles of four stubs into each bank in turn,
and keeps its own copy of every bank queue from the ports, checked against the
stores seen at each register file. It fails when a transform's gated clock
rises with no valid stub sampled on its link in the three edges before, or
when a queue entry's gated clock rises while the entry is occupied. It also
fails when an entry is never occupied, when a transform is never seen idle and
running, or when a probe is missing, and it checks that the transform,
column and queue gates pass every edge of the core's reset, from the third
edge after the fall to the fourth after the rise. It takes about 0.01 s a
seed. It catches two mutants that
hold a clock gate open (a transform's pipeline enable and a queue entry's
enable), which change no output of the block.

Running
-------

The targets are in the simulation make include under ``tools/``, and run from
the repository root into ``build/bench/``.

======================  =============================================================
Target                  Action
======================  =============================================================
``bench``               builds the testbench in the two-state simulator and runs all runs
``bench-four-state``    the same runs in the four-state simulator
``latency``             the transform latency test
``xprop``               the x-propagation test
``sim-selftest``        an unknown run, a latency limit of 9 and a missing reset, each
                        of which must fail
======================  =============================================================

A target fails when its simulator is missing or when a run does not end with
its pass line (``BENCH PASS``, or ``TEST PASS`` for the unit tests).

Choices where the interface is open
-----------------------------------

The testbench settles these points as follows until the interface states them.

* A write request for a row outside 0 to 31 is not made, so it takes no queue
  entry and is never counted as a drop.
* Outside one directed case, the master drives no valid while the AXI side is
  in reset. In that case the valids are dropped before the reset ends, and the
  testbench checks that no response follows and no register changes.
* ``CAND_OVERFLOW`` may change at any edge from ``DRAIN_CYCLES`` after the close
  to the edge of the trailer.

Not yet checked
---------------

* The event number is not taken past 65535, so its wrap is not seen.
* Test mode, scan shift and ``scan_out`` are outside the testbench.
* The testbench runs on the synthesized and the routed netlist only in
  sign-off's gate simulation, without cell delays. No run with back-annotated
  delays was made.

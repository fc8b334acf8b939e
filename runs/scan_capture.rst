Scan capture timing
===================

The shift mode held ``scan_en`` at 1 by case analysis, so sign-off timed the
shift of a stuck-at test with ``test_mode`` high but not the capture cycle, in
which ``scan_en`` falls for one clock. The scan flops keep their own setup and
hold checks on ``D`` whatever the enable, so the paths into ``D`` were already
timed in that mode. What went untimed was the enable itself: the ``SE`` pin
of every scan flop, and the read and write enables of the 20 register files,
which ``scan_en`` forces low during a shift.

Fix
---

The shift mode's constraints leave ``scan_en`` free, so that the 100 MHz test
mode times both the shift and the capture with ``test_mode`` at 1. The func
mode still holds ``scan_en`` at 0 in sign-off. No layout change was needed,
because the layout flow already times and repairs the ``scan_en`` paths under
the functional constraints, where the enable is free too.

Runs
----

Both runs read the same routed layout, built by ``make layout views`` at
commit e9cca7f (layout at 8 threads), with
``signoff run signoff/htf_sector.toml --only slack,constrained,sdc,exceptions,clocks,electrical -j 4``.
The first used the constraints of that commit, the second the changed
shift-mode file. Both passed every item of the six checks. The endpoint
counts and worst slacks are read from the shift mode's ``sta.tsv`` at each
corner.

=================================  ==============  ==============
Shift mode                         Before          After
=================================  ==============  ==============
endpoints timed (setup and hold)   30,216          44,090
``SE`` pins timed                  0               13,834
register-file enables timed        0 of 40         40 of 40
worst setup, SS                    +6,682 ps       +6,591 ps
worst setup on ``SE``, SS          not timed       +6,592 ps
worst hold, FF                     +4.9 ps         +4.9 ps
worst hold on ``SE``, FF           not timed       +44.4 ps
worst hold on an enable, FF        not timed       +18.5 ps
=================================  ==============  ==============

The worst setup in the mode is now ``scan_en`` to the write enable of
``g_bank[7]``'s register file, which the port's budget of 3 ns leaves 6.6 ns
of slack. The worst hold at FF is unchanged, a shift path into ``SI`` in
``g_bank[5]``, and the worst new hold is the read enable of ``g_bank[14]``'s
register file from ``u_readout.bank_rd_en[14]``:

::

  pass setup/shift/SS: 6.5911 ns (at least 0), scan_en to g_bank[7].u_bank_ram.u_macro/wen_in
  pass hold/shift/FF: 0.004885 ns (at least 0), g_bank[5].u_bank_queue.occupied[3]$_SDFF_PP0_/QN to g_bank[5].u_bank_queue.head[7]$_SDFFE_PP0P_/SI

The 40 register-file enables (``ren_in`` and ``wen_in``) and the ``SE`` pins
make up the 13,874 new endpoints. Paths that touch a register file rest on
its typical-only view and are estimates.

Not covered: the capture cycle is timed at the 100 MHz test clock only.
At-speed capture at the functional period with ``test_mode`` high is not a
mode of the block and was not timed.

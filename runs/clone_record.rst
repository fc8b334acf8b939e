Clone record
============

The broadcast registers ``t2_`` of the four transform units drive the column
units across the width of the core. The clone stage (``flow/clone.tcl``) runs on the
globally placed database ``4_global_place.odb``, with parasitics estimated
from placement. It looks at every register of the transform units and of
event control, counts its sinks through buffers and inverters, and copies
each register with more than 21 sinks (the limit of 24 less a margin of 3
for the scan link and for repair). The sinks are split west to east into
groups of at most 21, each copy is placed at its group's centre, and the
copies are named after their register with ``_clone1``, ``_clone2`` and so on.

The decision rests on the sink count alone. The stage records each
register's setup slack at its output at placement, which every copy shares,
but it does not clone on slack. Every cloned register had a positive placed
slack, 5.2 to 299.2 ps.

Run
---

The figures come from the current build at commit ``e9cca7f``:

* the clone stage's record ``build/layout/clone_record.txt``, which holds the
  sinks at placement, the number of copies, the placed slack and the most
  sinks on the register or a copy right after cloning. The record of the flow
  already holds the placed slack and the sinks at placement, so
  ``flow/clone.tcl`` was left as it is. The stage's inputs (``clone.inputs``)
  match the current scripts and constraints.
* the clone check, ``scripts/check_clones.tcl``, on the routed database
  ``build/layout/11_eco.odb`` against that record, run as the rule
  ``make check-clones CLONES_DB=build/layout/11_eco.odb`` runs it, on 4
  threads, with its log in ``build/records/checks``. It counts a scan input as
  a sink.

The clone stage looked at 807 registers, cloned 145 of them and made 332
copies: 144 ``t2_`` registers of the transform units and
``u_event_ctl.rd_parity``. No other event-control register had more than 21
sinks.

=========================================  =====================
Figure                                     Value
=========================================  =====================
registers looked at                        807
registers cloned                           145
copies made                                332
most sinks at placement                    744 (``g_link[2].u_transform.t2_step[11]``)
most sinks after cloning                   21
most sinks after routing                   22 (limit 24)
registers and copies in the routed check   1,139
=========================================  =====================

The check ended ``clone check passed: no register drives more than 24 sinks,
and every clone is recorded``. Its bad case (``make check-clones-bad``, run
into ``build/records/checks``) was refused as expected, with a register of 30
sinks, a copy missing from the record and a recorded copy missing from the
database.

Equivalence
-----------

The copies change the netlist, so the proof that covers them is the chain
from the RTL to the routed netlist. For this build:

=============================================  ======================================================
Proof                                          Outcome in this build
=============================================  ======================================================
synthesized netlist against the RTL,           not run: ``build/synth/equiv`` is absent, and it was
equivalence checker (``make equiv``)           not run for this record
routed netlist against the synthesized one,    not run by the build (``build/equiv_routed`` is
``scripts/register_equiv.py`` with Yosys and   absent); run for this record with the arguments of
ABC (``make equiv-routed``)                    ``make equiv-routed``: pass in 203 s
routed netlist against the RTL,                not run in this build (``build/synth/equiv_final`` is
equivalence checker                            absent); a listed miss (``equiv_routed`` in
                                               ``signoff/pending``), no answer in earlier runs
=============================================  ======================================================

The proof of the routed netlist ``build/layout/htf_sector.final.v`` against
``build/synth/htf_sector.synth.v`` ran in ``build/records/equiv_routed`` and
ended:

::

  equivalence: 13508 registers and 201 clock gates and macros paired by name, 332 clones read their source, 0 and 325977 cells without pins left out
  Networks are equivalent.  Time =    16.65 sec
  equivalence: PASS in 203 s

It pairs every copy with its source register, so all 332 copies are covered
against the synthesized netlist. The link from the synthesized netlist to the
RTL has no run in this build, so the chain is not closed here.

Registers
---------

The table was written by ``scripts/clone_record_table.py`` from the clone
stage's record and the table of the routed clone check. The last column gives
the fewest and most sinks over the copies.

===============================================  ============  ======  ===============  ==================  ============  ======================
Register                                         Placed sinks  Clones  Placed slack ps  Most after cloning  Routed sinks  Routed sinks of clones
===============================================  ============  ======  ===============  ==================  ============  ======================
``g_link[0].u_transform.t2_layer[0]$_DFF_P_``    32            1       223.8            16                  17            17
``g_link[0].u_transform.t2_layer[1]$_DFF_P_``    32            1       169.9            16                  17            17
``g_link[0].u_transform.t2_layer[2]$_DFF_P_``    32            1       288.0            16                  17            17
``g_link[0].u_transform.t2_parity$_DFF_P_``      32            1       242.0            16                  17            17
``g_link[0].u_transform.t2_phi[10]$_DFF_P_``     22            1       31.0             11                  13            12
``g_link[0].u_transform.t2_phi[11]$_DFF_P_``     47            2       54.4             16                  17            16 to 17
``g_link[0].u_transform.t2_phi[12]$_DFF_P_``     52            2       93.5             18                  19            17 to 19
``g_link[0].u_transform.t2_phi[13]$_DFF_P_``     40            1       70.7             20                  21            21
``g_link[0].u_transform.t2_phi[14]$_DFF_P_``     41            1       88.9             21                  22            21
``g_link[0].u_transform.t2_phi[15]$_DFF_P_``     68            3       87.7             17                  18            18 to 18
``g_link[0].u_transform.t2_phi[4]$_DFF_P_``      23            1       30.4             12                  13            12
``g_link[0].u_transform.t2_phi[5]$_DFF_P_``      26            1       32.6             13                  14            14
``g_link[0].u_transform.t2_phi[6]$_DFF_P_``      28            1       17.5             14                  15            15
``g_link[0].u_transform.t2_phi[7]$_DFF_P_``      30            1       52.6             15                  16            16
``g_link[0].u_transform.t2_phi[8]$_DFF_P_``      30            1       35.7             15                  16            16
``g_link[0].u_transform.t2_phi[9]$_DFF_P_``      34            1       41.2             17                  18            18
``g_link[0].u_transform.t2_pointer[0]$_DFF_P_``  32            1       296.6            16                  17            17
``g_link[0].u_transform.t2_pointer[1]$_DFF_P_``  32            1       279.5            16                  17            17
``g_link[0].u_transform.t2_pointer[2]$_DFF_P_``  32            1       204.3            16                  17            17
``g_link[0].u_transform.t2_pointer[3]$_DFF_P_``  32            1       260.9            16                  17            17
``g_link[0].u_transform.t2_pointer[4]$_DFF_P_``  32            1       282.2            16                  17            17
``g_link[0].u_transform.t2_pointer[5]$_DFF_P_``  32            1       200.2            16                  17            17
``g_link[0].u_transform.t2_pointer[6]$_DFF_P_``  32            1       187.8            16                  17            17
``g_link[0].u_transform.t2_pointer[7]$_DFF_P_``  32            1       263.0            16                  17            17
``g_link[0].u_transform.t2_step[0]$_DFF_P_``     36            1       58.3             18                  19            19
``g_link[0].u_transform.t2_step[10]$_DFF_P_``    36            1       30.8             18                  20            19
``g_link[0].u_transform.t2_step[11]$_DFF_P_``    677           32      46.4             21                  22            6 to 22
``g_link[0].u_transform.t2_step[1]$_DFF_P_``     51            2       17.8             17                  18            18 to 18
``g_link[0].u_transform.t2_step[2]$_DFF_P_``     63            2       28.3             21                  21            22 to 22
``g_link[0].u_transform.t2_step[3]$_DFF_P_``     57            2       29.3             19                  20            20 to 20
``g_link[0].u_transform.t2_step[4]$_DFF_P_``     55            2       10.5             19                  20            18 to 20
``g_link[0].u_transform.t2_step[5]$_DFF_P_``     55            2       13.6             19                  20            18 to 20
``g_link[0].u_transform.t2_step[6]$_DFF_P_``     51            2       38.9             17                  18            18 to 18
``g_link[0].u_transform.t2_step[7]$_DFF_P_``     54            2       35.3             18                  19            19 to 19
``g_link[0].u_transform.t2_step[8]$_DFF_P_``     44            2       19.2             15                  16            15 to 16
``g_link[0].u_transform.t2_step[9]$_DFF_P_``     44            2       34.4             15                  16            15 to 16
``g_link[1].u_transform.t2_layer[0]$_DFF_P_``    32            1       219.4            16                  17            17
``g_link[1].u_transform.t2_layer[1]$_DFF_P_``    32            1       236.1            16                  17            17
``g_link[1].u_transform.t2_layer[2]$_DFF_P_``    32            1       203.4            16                  17            17
``g_link[1].u_transform.t2_parity$_DFF_P_``      32            1       231.3            16                  17            17
``g_link[1].u_transform.t2_phi[10]$_DFF_P_``     23            1       44.8             12                  14            13
``g_link[1].u_transform.t2_phi[11]$_DFF_P_``     45            2       57.4             15                  16            16 to 16
``g_link[1].u_transform.t2_phi[12]$_DFF_P_``     48            2       37.3             16                  17            17 to 17
``g_link[1].u_transform.t2_phi[13]$_DFF_P_``     39            1       81.0             20                  21            20
``g_link[1].u_transform.t2_phi[14]$_DFF_P_``     43            2       88.1             15                  16            14 to 16
``g_link[1].u_transform.t2_phi[15]$_DFF_P_``     73            3       132.9            19                  20            17 to 20
``g_link[1].u_transform.t2_phi[4]$_DFF_P_``      23            1       42.2             12                  13            12
``g_link[1].u_transform.t2_phi[5]$_DFF_P_``      28            1       23.3             14                  15            15
``g_link[1].u_transform.t2_phi[6]$_DFF_P_``      33            1       34.2             17                  18            17
``g_link[1].u_transform.t2_phi[7]$_DFF_P_``      26            1       24.9             13                  14            15
``g_link[1].u_transform.t2_phi[8]$_DFF_P_``      30            1       42.0             15                  16            16
``g_link[1].u_transform.t2_phi[9]$_DFF_P_``      29            1       39.7             15                  16            16
``g_link[1].u_transform.t2_pointer[0]$_DFF_P_``  32            1       226.6            16                  17            17
``g_link[1].u_transform.t2_pointer[1]$_DFF_P_``  32            1       239.7            16                  17            17
``g_link[1].u_transform.t2_pointer[2]$_DFF_P_``  32            1       231.8            16                  17            17
``g_link[1].u_transform.t2_pointer[3]$_DFF_P_``  32            1       210.1            16                  17            17
``g_link[1].u_transform.t2_pointer[4]$_DFF_P_``  32            1       215.8            16                  17            17
``g_link[1].u_transform.t2_pointer[5]$_DFF_P_``  32            1       281.9            16                  17            17
``g_link[1].u_transform.t2_pointer[6]$_DFF_P_``  32            1       257.0            16                  17            17
``g_link[1].u_transform.t2_pointer[7]$_DFF_P_``  32            1       220.3            16                  17            17
``g_link[1].u_transform.t2_step[0]$_DFF_P_``     36            1       44.2             18                  19            19
``g_link[1].u_transform.t2_step[10]$_DFF_P_``    40            1       47.6             20                  22            21
``g_link[1].u_transform.t2_step[11]$_DFF_P_``    700           33      33.3             21                  22            8 to 22
``g_link[1].u_transform.t2_step[1]$_DFF_P_``     48            2       50.9             16                  17            15 to 17
``g_link[1].u_transform.t2_step[2]$_DFF_P_``     59            2       36.5             20                  21            20 to 21
``g_link[1].u_transform.t2_step[3]$_DFF_P_``     58            2       29.7             20                  21            19 to 21
``g_link[1].u_transform.t2_step[4]$_DFF_P_``     58            2       28.4             20                  21            19 to 21
``g_link[1].u_transform.t2_step[5]$_DFF_P_``     60            2       25.6             20                  21            21 to 21
``g_link[1].u_transform.t2_step[6]$_DFF_P_``     58            2       34.9             20                  21            17 to 21
``g_link[1].u_transform.t2_step[7]$_DFF_P_``     53            2       37.1             18                  19            18 to 20
``g_link[1].u_transform.t2_step[8]$_DFF_P_``     49            2       39.2             17                  18            17 to 18
``g_link[1].u_transform.t2_step[9]$_DFF_P_``     43            2       34.6             15                  17            14 to 17
``g_link[2].u_transform.t2_layer[0]$_DFF_P_``    32            1       189.1            16                  17            17
``g_link[2].u_transform.t2_layer[1]$_DFF_P_``    32            1       183.5            16                  17            17
``g_link[2].u_transform.t2_layer[2]$_DFF_P_``    32            1       204.9            16                  17            17
``g_link[2].u_transform.t2_parity$_DFF_P_``      32            1       253.8            16                  17            17
``g_link[2].u_transform.t2_phi[10]$_DFF_P_``     31            1       68.6             16                  17            16
``g_link[2].u_transform.t2_phi[11]$_DFF_P_``     49            2       90.3             17                  18            16 to 18
``g_link[2].u_transform.t2_phi[12]$_DFF_P_``     51            2       87.8             17                  18            18 to 18
``g_link[2].u_transform.t2_phi[13]$_DFF_P_``     39            1       77.2             20                  21            20
``g_link[2].u_transform.t2_phi[14]$_DFF_P_``     43            2       98.0             15                  16            14 to 16
``g_link[2].u_transform.t2_phi[15]$_DFF_P_``     78            3       61.0             20                  21            19 to 21
``g_link[2].u_transform.t2_phi[4]$_DFF_P_``      22            1       49.6             11                  12            12
``g_link[2].u_transform.t2_phi[5]$_DFF_P_``      29            1       52.5             15                  16            15
``g_link[2].u_transform.t2_phi[6]$_DFF_P_``      33            1       46.3             17                  18            17
``g_link[2].u_transform.t2_phi[7]$_DFF_P_``      28            1       37.8             14                  15            16
``g_link[2].u_transform.t2_phi[8]$_DFF_P_``      27            1       66.2             14                  15            14
``g_link[2].u_transform.t2_phi[9]$_DFF_P_``      31            1       59.7             16                  17            16
``g_link[2].u_transform.t2_pointer[0]$_DFF_P_``  32            1       213.5            16                  17            17
``g_link[2].u_transform.t2_pointer[1]$_DFF_P_``  32            1       275.2            16                  17            17
``g_link[2].u_transform.t2_pointer[2]$_DFF_P_``  32            1       191.7            16                  17            17
``g_link[2].u_transform.t2_pointer[3]$_DFF_P_``  32            1       162.8            16                  17            17
``g_link[2].u_transform.t2_pointer[4]$_DFF_P_``  32            1       142.5            16                  17            17
``g_link[2].u_transform.t2_pointer[5]$_DFF_P_``  32            1       193.5            16                  17            17
``g_link[2].u_transform.t2_pointer[6]$_DFF_P_``  32            1       222.2            16                  17            17
``g_link[2].u_transform.t2_pointer[7]$_DFF_P_``  32            1       217.4            16                  17            17
``g_link[2].u_transform.t2_step[0]$_DFF_P_``     37            1       50.1             19                  20            19
``g_link[2].u_transform.t2_step[10]$_DFF_P_``    40            1       42.1             20                  21            21
``g_link[2].u_transform.t2_step[11]$_DFF_P_``    744           35      43.4             21                  22            10 to 22
``g_link[2].u_transform.t2_step[1]$_DFF_P_``     46            2       63.8             16                  17            15 to 17
``g_link[2].u_transform.t2_step[2]$_DFF_P_``     61            2       58.5             21                  21            20 to 22
``g_link[2].u_transform.t2_step[3]$_DFF_P_``     54            2       50.3             18                  19            19 to 19
``g_link[2].u_transform.t2_step[4]$_DFF_P_``     52            2       43.1             18                  19            17 to 19
``g_link[2].u_transform.t2_step[5]$_DFF_P_``     61            2       38.5             21                  22            20 to 22
``g_link[2].u_transform.t2_step[6]$_DFF_P_``     53            2       49.1             18                  19            18 to 20
``g_link[2].u_transform.t2_step[7]$_DFF_P_``     49            2       43.8             17                  18            16 to 18
``g_link[2].u_transform.t2_step[8]$_DFF_P_``     44            2       63.7             15                  16            15 to 16
``g_link[2].u_transform.t2_step[9]$_DFF_P_``     42            1       55.3             21                  22            22
``g_link[3].u_transform.t2_layer[0]$_DFF_P_``    32            1       243.5            16                  17            17
``g_link[3].u_transform.t2_layer[1]$_DFF_P_``    32            1       240.5            16                  17            17
``g_link[3].u_transform.t2_layer[2]$_DFF_P_``    32            1       268.0            16                  17            17
``g_link[3].u_transform.t2_parity$_DFF_P_``      32            1       299.2            16                  17            17
``g_link[3].u_transform.t2_phi[10]$_DFF_P_``     29            1       5.3              15                  16            15
``g_link[3].u_transform.t2_phi[11]$_DFF_P_``     52            2       54.1             18                  19            17 to 19
``g_link[3].u_transform.t2_phi[12]$_DFF_P_``     51            2       80.9             17                  18            18 to 18
``g_link[3].u_transform.t2_phi[13]$_DFF_P_``     33            1       55.8             17                  18            17
``g_link[3].u_transform.t2_phi[14]$_DFF_P_``     51            2       60.0             17                  18            18 to 18
``g_link[3].u_transform.t2_phi[15]$_DFF_P_``     81            3       74.4             21                  22            19 to 22
``g_link[3].u_transform.t2_phi[4]$_DFF_P_``      25            1       48.7             13                  14            13
``g_link[3].u_transform.t2_phi[5]$_DFF_P_``      33            1       26.0             17                  17            17
``g_link[3].u_transform.t2_phi[6]$_DFF_P_``      39            1       38.2             20                  21            20
``g_link[3].u_transform.t2_phi[7]$_DFF_P_``      31            1       27.2             16                  17            16
``g_link[3].u_transform.t2_phi[8]$_DFF_P_``      37            1       23.4             19                  20            19
``g_link[3].u_transform.t2_phi[9]$_DFF_P_``      29            1       23.5             15                  16            15
``g_link[3].u_transform.t2_pointer[0]$_DFF_P_``  32            1       204.1            16                  17            17
``g_link[3].u_transform.t2_pointer[1]$_DFF_P_``  32            1       215.1            16                  17            17
``g_link[3].u_transform.t2_pointer[2]$_DFF_P_``  32            1       238.4            16                  17            17
``g_link[3].u_transform.t2_pointer[3]$_DFF_P_``  32            1       234.9            16                  17            17
``g_link[3].u_transform.t2_pointer[4]$_DFF_P_``  32            1       160.0            16                  17            17
``g_link[3].u_transform.t2_pointer[5]$_DFF_P_``  32            1       240.9            16                  17            17
``g_link[3].u_transform.t2_pointer[6]$_DFF_P_``  32            1       182.2            16                  17            17
``g_link[3].u_transform.t2_pointer[7]$_DFF_P_``  32            1       244.0            16                  17            17
``g_link[3].u_transform.t2_step[0]$_DFF_P_``     39            1       11.2             20                  21            20
``g_link[3].u_transform.t2_step[10]$_DFF_P_``    45            2       36.1             15                  16            16 to 16
``g_link[3].u_transform.t2_step[11]$_DFF_P_``    737           35      57.1             21                  22            3 to 22
``g_link[3].u_transform.t2_step[1]$_DFF_P_``     46            2       26.1             16                  17            15 to 17
``g_link[3].u_transform.t2_step[2]$_DFF_P_``     50            2       25.3             17                  18            17 to 18
``g_link[3].u_transform.t2_step[3]$_DFF_P_``     60            2       14.2             20                  21            21 to 21
``g_link[3].u_transform.t2_step[4]$_DFF_P_``     55            2       31.7             19                  20            18 to 20
``g_link[3].u_transform.t2_step[5]$_DFF_P_``     67            3       23.1             17                  18            16 to 18
``g_link[3].u_transform.t2_step[6]$_DFF_P_``     56            2       31.5             19                  20            19 to 20
``g_link[3].u_transform.t2_step[7]$_DFF_P_``     52            2       29.2             18                  19            17 to 19
``g_link[3].u_transform.t2_step[8]$_DFF_P_``     48            2       5.2              16                  17            17 to 17
``g_link[3].u_transform.t2_step[9]$_DFF_P_``     45            2       18.8             15                  16            16 to 16
``u_event_ctl.rd_parity$_DFFE_PP_``              38            1       97.2             19                  20            20
===============================================  ============  ======  ===============  ==================  ============  ======================

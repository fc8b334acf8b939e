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
slack, 4.8 to 298.8 ps.

Run
---

The figures come from the build of commit d07b80f, the layout of the recorded
sign-off (record *Closure under the frozen limits*):

* the clone stage's record ``build/layout/clone_record.txt``, which holds the
  sinks at placement, the number of copies, the placed slack and the most
  sinks on the register or a copy right after cloning. The record of the flow
  already holds the placed slack and the sinks at placement, so
  ``flow/clone.tcl`` was left as it is. The stage's inputs (``clone.inputs``)
  match the current scripts and constraints.
* the clone check, ``scripts/check_clones.tcl``, on the routed database
  ``build/layout/11_eco.odb`` against that record, run as the rule
  ``make check-clones CLONES_DB=build/layout/11_eco.odb`` runs it, on 4
  threads, with its log in ``build/checks``. It counts a scan input as a
  sink.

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
most sinks after routing                   23 (limit 24)
registers and copies in the routed check   1,139
=========================================  =====================

The check ended ``clone check passed: no register drives more than 24 sinks,
and every clone is recorded``. Its bad case (``make check-clones-bad``) was refused as expected, with a register of 30
sinks, a copy missing from the record and a recorded copy missing from the
database.

Equivalence
-----------

The copies change the netlist, so the proof that covers them is the chain
from the RTL to the routed netlist. Each proof below ran on this build.

==============================================  =====================================
Proof                                           Outcome
==============================================  =====================================
synthesized netlist against the RTL,            proved (exit 0) in 87 s
equivalence checker (``make equiv``)
each layout stage against the one before,       proved, but for the 332 register
equivalence checker (``make equiv-steps``)      copies of the clone stage, which give
                                                no answer (exit 2), a listed miss
the register copies alone, open-tool check      proved in 186 s
(``make equiv-clone-registers``)
routed netlist against the synthesized one,     proved in 201 s
open-tool check (``make equiv-routed``)
==============================================  =====================================

The open-tool check is ``scripts/register_equiv.py`` with Yosys and ABC. It
pairs every copy with its source register, so all 332 copies are covered,
both in the clone stage alone and in the routed netlist:

::

  equivalence: 13508 registers and 201 clock gates and macros paired by name, 332 clones read their source, 0 and 327259 cells without pins left out
  Networks are equivalent.  Time =    27.12 sec
  equivalence: PASS in 201 s

The record *Equivalence by layout stage* gives the steps and what limits the
equivalence checker on the copies.

Registers
---------

The table was written by ``scripts/clone_record_table.py`` from the clone
stage's record and the table of the routed clone check. The last column gives
the fewest and most sinks over the copies.

===============================================  ============  ======  ===============  ==================  ============  ======================
Register                                         Placed sinks  Clones  Placed slack ps  Most after cloning  Routed sinks  Routed sinks of clones
===============================================  ============  ======  ===============  ==================  ============  ======================
``g_link[0].u_transform.t2_layer[0]$_DFF_P_``    32            1       226.8            16                  17            17
``g_link[0].u_transform.t2_layer[1]$_DFF_P_``    32            1       169.7            16                  17            17
``g_link[0].u_transform.t2_layer[2]$_DFF_P_``    32            1       290.3            16                  17            17
``g_link[0].u_transform.t2_parity$_DFF_P_``      32            1       242.0            16                  17            17
``g_link[0].u_transform.t2_phi[10]$_DFF_P_``     22            1       30.9             11                  13            12
``g_link[0].u_transform.t2_phi[11]$_DFF_P_``     47            2       54.0             16                  17            16 to 17
``g_link[0].u_transform.t2_phi[12]$_DFF_P_``     52            2       93.8             18                  19            17 to 19
``g_link[0].u_transform.t2_phi[13]$_DFF_P_``     40            1       69.1             20                  21            21
``g_link[0].u_transform.t2_phi[14]$_DFF_P_``     41            1       89.5             21                  22            21
``g_link[0].u_transform.t2_phi[15]$_DFF_P_``     68            3       87.0             17                  18            18 to 18
``g_link[0].u_transform.t2_phi[4]$_DFF_P_``      23            1       29.4             12                  13            12
``g_link[0].u_transform.t2_phi[5]$_DFF_P_``      26            1       32.7             13                  14            14
``g_link[0].u_transform.t2_phi[6]$_DFF_P_``      28            1       17.8             14                  16            15
``g_link[0].u_transform.t2_phi[7]$_DFF_P_``      30            1       52.1             15                  17            16
``g_link[0].u_transform.t2_phi[8]$_DFF_P_``      30            1       35.3             15                  16            16
``g_link[0].u_transform.t2_phi[9]$_DFF_P_``      34            1       40.6             17                  18            18
``g_link[0].u_transform.t2_pointer[0]$_DFF_P_``  32            1       298.2            16                  17            17
``g_link[0].u_transform.t2_pointer[1]$_DFF_P_``  32            1       276.5            16                  17            17
``g_link[0].u_transform.t2_pointer[2]$_DFF_P_``  32            1       205.6            16                  17            17
``g_link[0].u_transform.t2_pointer[3]$_DFF_P_``  32            1       262.1            16                  17            17
``g_link[0].u_transform.t2_pointer[4]$_DFF_P_``  32            1       285.0            16                  17            17
``g_link[0].u_transform.t2_pointer[5]$_DFF_P_``  32            1       196.4            16                  17            17
``g_link[0].u_transform.t2_pointer[6]$_DFF_P_``  32            1       190.5            16                  17            17
``g_link[0].u_transform.t2_pointer[7]$_DFF_P_``  32            1       266.7            16                  17            17
``g_link[0].u_transform.t2_step[0]$_DFF_P_``     36            1       59.1             18                  19            19
``g_link[0].u_transform.t2_step[10]$_DFF_P_``    36            1       30.5             18                  20            19
``g_link[0].u_transform.t2_step[11]$_DFF_P_``    677           32      48.2             21                  22            6 to 22
``g_link[0].u_transform.t2_step[1]$_DFF_P_``     51            2       17.9             17                  18            18 to 18
``g_link[0].u_transform.t2_step[2]$_DFF_P_``     63            2       28.1             21                  21            22 to 22
``g_link[0].u_transform.t2_step[3]$_DFF_P_``     57            2       28.5             19                  20            20 to 20
``g_link[0].u_transform.t2_step[4]$_DFF_P_``     55            2       11.4             19                  20            18 to 20
``g_link[0].u_transform.t2_step[5]$_DFF_P_``     55            2       14.4             19                  21            18 to 20
``g_link[0].u_transform.t2_step[6]$_DFF_P_``     51            2       39.6             17                  18            18 to 18
``g_link[0].u_transform.t2_step[7]$_DFF_P_``     54            2       35.5             18                  19            20 to 20
``g_link[0].u_transform.t2_step[8]$_DFF_P_``     44            2       19.1             15                  16            15 to 16
``g_link[0].u_transform.t2_step[9]$_DFF_P_``     44            2       34.2             15                  16            15 to 16
``g_link[1].u_transform.t2_layer[0]$_DFF_P_``    32            1       224.9            16                  17            17
``g_link[1].u_transform.t2_layer[1]$_DFF_P_``    32            1       237.2            16                  17            17
``g_link[1].u_transform.t2_layer[2]$_DFF_P_``    32            1       201.5            16                  17            17
``g_link[1].u_transform.t2_parity$_DFF_P_``      32            1       230.8            16                  17            17
``g_link[1].u_transform.t2_phi[10]$_DFF_P_``     23            1       44.2             12                  14            13
``g_link[1].u_transform.t2_phi[11]$_DFF_P_``     45            2       57.4             15                  16            16 to 16
``g_link[1].u_transform.t2_phi[12]$_DFF_P_``     48            2       29.6             16                  17            17 to 17
``g_link[1].u_transform.t2_phi[13]$_DFF_P_``     39            1       80.3             20                  21            20
``g_link[1].u_transform.t2_phi[14]$_DFF_P_``     43            2       87.3             15                  17            14 to 16
``g_link[1].u_transform.t2_phi[15]$_DFF_P_``     73            3       132.6            19                  20            17 to 20
``g_link[1].u_transform.t2_phi[4]$_DFF_P_``      23            1       42.1             12                  14            12
``g_link[1].u_transform.t2_phi[5]$_DFF_P_``      28            1       23.1             14                  15            15
``g_link[1].u_transform.t2_phi[6]$_DFF_P_``      33            1       35.1             17                  18            17
``g_link[1].u_transform.t2_phi[7]$_DFF_P_``      26            1       24.9             13                  14            15
``g_link[1].u_transform.t2_phi[8]$_DFF_P_``      30            1       41.9             15                  16            16
``g_link[1].u_transform.t2_phi[9]$_DFF_P_``      29            1       39.1             15                  16            16
``g_link[1].u_transform.t2_pointer[0]$_DFF_P_``  32            1       225.2            16                  17            17
``g_link[1].u_transform.t2_pointer[1]$_DFF_P_``  32            1       237.1            16                  17            17
``g_link[1].u_transform.t2_pointer[2]$_DFF_P_``  32            1       228.7            16                  17            17
``g_link[1].u_transform.t2_pointer[3]$_DFF_P_``  32            1       209.7            16                  17            17
``g_link[1].u_transform.t2_pointer[4]$_DFF_P_``  32            1       215.3            16                  17            17
``g_link[1].u_transform.t2_pointer[5]$_DFF_P_``  32            1       279.8            16                  17            17
``g_link[1].u_transform.t2_pointer[6]$_DFF_P_``  32            1       257.5            16                  17            17
``g_link[1].u_transform.t2_pointer[7]$_DFF_P_``  32            1       219.0            16                  17            17
``g_link[1].u_transform.t2_step[0]$_DFF_P_``     36            1       45.3             18                  19            19
``g_link[1].u_transform.t2_step[10]$_DFF_P_``    40            1       47.0             20                  23            21
``g_link[1].u_transform.t2_step[11]$_DFF_P_``    700           33      31.9             21                  22            8 to 23
``g_link[1].u_transform.t2_step[1]$_DFF_P_``     48            2       50.5             16                  17            17 to 17
``g_link[1].u_transform.t2_step[2]$_DFF_P_``     59            2       36.7             20                  21            20 to 21
``g_link[1].u_transform.t2_step[3]$_DFF_P_``     58            2       29.5             20                  21            19 to 21
``g_link[1].u_transform.t2_step[4]$_DFF_P_``     58            2       28.4             20                  21            19 to 22
``g_link[1].u_transform.t2_step[5]$_DFF_P_``     60            2       25.7             20                  21            21 to 21
``g_link[1].u_transform.t2_step[6]$_DFF_P_``     58            2       34.5             20                  21            19 to 21
``g_link[1].u_transform.t2_step[7]$_DFF_P_``     53            2       36.9             18                  19            18 to 20
``g_link[1].u_transform.t2_step[8]$_DFF_P_``     49            2       38.0             17                  18            17 to 18
``g_link[1].u_transform.t2_step[9]$_DFF_P_``     43            2       33.9             15                  17            14 to 17
``g_link[2].u_transform.t2_layer[0]$_DFF_P_``    32            1       194.9            16                  17            17
``g_link[2].u_transform.t2_layer[1]$_DFF_P_``    32            1       183.1            16                  17            17
``g_link[2].u_transform.t2_layer[2]$_DFF_P_``    32            1       204.8            16                  17            17
``g_link[2].u_transform.t2_parity$_DFF_P_``      32            1       257.7            16                  17            17
``g_link[2].u_transform.t2_phi[10]$_DFF_P_``     31            1       67.0             16                  17            16
``g_link[2].u_transform.t2_phi[11]$_DFF_P_``     49            2       90.0             17                  18            16 to 18
``g_link[2].u_transform.t2_phi[12]$_DFF_P_``     51            2       85.9             17                  18            18 to 18
``g_link[2].u_transform.t2_phi[13]$_DFF_P_``     39            1       77.4             20                  21            20
``g_link[2].u_transform.t2_phi[14]$_DFF_P_``     43            2       84.5             15                  16            14 to 16
``g_link[2].u_transform.t2_phi[15]$_DFF_P_``     78            3       61.6             20                  21            19 to 21
``g_link[2].u_transform.t2_phi[4]$_DFF_P_``      22            1       48.2             11                  12            12
``g_link[2].u_transform.t2_phi[5]$_DFF_P_``      29            1       50.4             15                  16            15
``g_link[2].u_transform.t2_phi[6]$_DFF_P_``      33            1       46.7             17                  18            17
``g_link[2].u_transform.t2_phi[7]$_DFF_P_``      28            1       38.8             14                  15            15
``g_link[2].u_transform.t2_phi[8]$_DFF_P_``      27            1       67.8             14                  15            14
``g_link[2].u_transform.t2_phi[9]$_DFF_P_``      31            1       60.9             16                  18            16
``g_link[2].u_transform.t2_pointer[0]$_DFF_P_``  32            1       212.3            16                  17            17
``g_link[2].u_transform.t2_pointer[1]$_DFF_P_``  32            1       275.0            16                  17            17
``g_link[2].u_transform.t2_pointer[2]$_DFF_P_``  32            1       189.7            16                  17            17
``g_link[2].u_transform.t2_pointer[3]$_DFF_P_``  32            1       164.5            16                  17            17
``g_link[2].u_transform.t2_pointer[4]$_DFF_P_``  32            1       141.5            16                  17            17
``g_link[2].u_transform.t2_pointer[5]$_DFF_P_``  32            1       193.2            16                  17            17
``g_link[2].u_transform.t2_pointer[6]$_DFF_P_``  32            1       221.9            16                  17            17
``g_link[2].u_transform.t2_pointer[7]$_DFF_P_``  32            1       217.4            16                  17            17
``g_link[2].u_transform.t2_step[0]$_DFF_P_``     37            1       51.0             19                  20            19
``g_link[2].u_transform.t2_step[10]$_DFF_P_``    40            1       43.4             20                  21            21
``g_link[2].u_transform.t2_step[11]$_DFF_P_``    744           35      48.1             21                  22            10 to 22
``g_link[2].u_transform.t2_step[1]$_DFF_P_``     46            2       61.2             16                  17            15 to 18
``g_link[2].u_transform.t2_step[2]$_DFF_P_``     61            2       58.8             21                  22            20 to 22
``g_link[2].u_transform.t2_step[3]$_DFF_P_``     54            2       49.5             18                  19            19 to 19
``g_link[2].u_transform.t2_step[4]$_DFF_P_``     52            2       44.0             18                  19            17 to 19
``g_link[2].u_transform.t2_step[5]$_DFF_P_``     61            2       39.3             21                  22            20 to 22
``g_link[2].u_transform.t2_step[6]$_DFF_P_``     53            2       50.5             18                  19            18 to 19
``g_link[2].u_transform.t2_step[7]$_DFF_P_``     49            2       44.8             17                  18            16 to 18
``g_link[2].u_transform.t2_step[8]$_DFF_P_``     44            2       63.8             15                  16            15 to 16
``g_link[2].u_transform.t2_step[9]$_DFF_P_``     42            1       54.6             21                  23            22
``g_link[3].u_transform.t2_layer[0]$_DFF_P_``    32            1       242.5            16                  17            17
``g_link[3].u_transform.t2_layer[1]$_DFF_P_``    32            1       239.8            16                  17            17
``g_link[3].u_transform.t2_layer[2]$_DFF_P_``    32            1       268.5            16                  17            17
``g_link[3].u_transform.t2_parity$_DFF_P_``      32            1       298.8            16                  17            17
``g_link[3].u_transform.t2_phi[10]$_DFF_P_``     29            1       4.9              15                  16            15
``g_link[3].u_transform.t2_phi[11]$_DFF_P_``     52            2       53.8             18                  19            17 to 19
``g_link[3].u_transform.t2_phi[12]$_DFF_P_``     51            2       80.5             17                  18            18 to 18
``g_link[3].u_transform.t2_phi[13]$_DFF_P_``     33            1       55.5             17                  18            17
``g_link[3].u_transform.t2_phi[14]$_DFF_P_``     51            2       59.1             17                  18            18 to 18
``g_link[3].u_transform.t2_phi[15]$_DFF_P_``     81            3       74.4             21                  22            19 to 22
``g_link[3].u_transform.t2_phi[4]$_DFF_P_``      25            1       48.1             13                  14            13
``g_link[3].u_transform.t2_phi[5]$_DFF_P_``      33            1       25.6             17                  17            17
``g_link[3].u_transform.t2_phi[6]$_DFF_P_``      39            1       38.0             20                  21            20
``g_link[3].u_transform.t2_phi[7]$_DFF_P_``      31            1       27.4             16                  17            16
``g_link[3].u_transform.t2_phi[8]$_DFF_P_``      37            1       23.1             19                  20            19
``g_link[3].u_transform.t2_phi[9]$_DFF_P_``      29            1       23.4             15                  16            15
``g_link[3].u_transform.t2_pointer[0]$_DFF_P_``  32            1       204.8            16                  17            17
``g_link[3].u_transform.t2_pointer[1]$_DFF_P_``  32            1       216.1            16                  17            17
``g_link[3].u_transform.t2_pointer[2]$_DFF_P_``  32            1       237.8            16                  17            17
``g_link[3].u_transform.t2_pointer[3]$_DFF_P_``  32            1       235.8            16                  17            17
``g_link[3].u_transform.t2_pointer[4]$_DFF_P_``  32            1       160.9            16                  17            17
``g_link[3].u_transform.t2_pointer[5]$_DFF_P_``  32            1       241.2            16                  17            17
``g_link[3].u_transform.t2_pointer[6]$_DFF_P_``  32            1       184.3            16                  17            17
``g_link[3].u_transform.t2_pointer[7]$_DFF_P_``  32            1       243.1            16                  17            17
``g_link[3].u_transform.t2_step[0]$_DFF_P_``     39            1       10.7             20                  21            20
``g_link[3].u_transform.t2_step[10]$_DFF_P_``    45            2       35.4             15                  16            16 to 16
``g_link[3].u_transform.t2_step[11]$_DFF_P_``    737           35      56.6             21                  22            3 to 22
``g_link[3].u_transform.t2_step[1]$_DFF_P_``     46            2       26.3             16                  17            15 to 17
``g_link[3].u_transform.t2_step[2]$_DFF_P_``     50            2       24.9             17                  18            17 to 18
``g_link[3].u_transform.t2_step[3]$_DFF_P_``     60            2       14.1             20                  21            21 to 21
``g_link[3].u_transform.t2_step[4]$_DFF_P_``     55            2       31.5             19                  20            18 to 20
``g_link[3].u_transform.t2_step[5]$_DFF_P_``     67            3       23.1             17                  18            16 to 18
``g_link[3].u_transform.t2_step[6]$_DFF_P_``     56            2       31.8             19                  20            19 to 20
``g_link[3].u_transform.t2_step[7]$_DFF_P_``     52            2       29.0             18                  19            17 to 19
``g_link[3].u_transform.t2_step[8]$_DFF_P_``     48            2       4.8              16                  17            17 to 17
``g_link[3].u_transform.t2_step[9]$_DFF_P_``     45            2       18.9             15                  16            16 to 16
``u_event_ctl.rd_parity$_DFFE_PP_``              38            1       95.1             19                  20            20
===============================================  ============  ======  ===============  ==================  ============  ======================

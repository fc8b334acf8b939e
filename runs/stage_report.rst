Stage report
============

The arithmetic stages of the transform are ``t1_`` and ``t2_`` in each of the
four transform units and ``c1_`` in each of the 32 column units. The
specification (section Pipeline) asks that the worst path into each stage use between
55% and 100% of the period, counted as the period minus the worst slack, over
the period. The stage report times a saved database at SS (0.63 V, 100 C) and
gives the worst path into the registers of each stage, one line for each link
or column.

Run
---

The figures come from the routed database ``build/layout/11_eco.odb`` of the
build of commit d07b80f, the layout of the recorded sign-off (record *Closure
under the frozen limits*), by ``make stage-report STAGE_DB=11_eco
CLOCK_TREE_BUILT=1``, which runs ``scripts/stage_report.tcl`` in the layout
tool at the layout's 8 threads.

It read the SS Liberty files of the LVT, RVT and SLVT cells and the register
file's one view, the functional constraints with propagated clocks, and
parasitics extracted from the routed wires with the platform's
``rcx_patterns.rules``, written to SPEF and read back. The report checks that
every driver on each reported path has extracted parasitics (223 drivers in
the design have none, none of them on a reported path). It ended with
``stage report passed``.

Results
-------

=======  ==========  ===========  ===================  ================
Stage    Units       Worst share  Worst unit (slack)   Range over units
=======  ==========  ===========  ===================  ================
``t1_``  4 links     97.4%        link 1 (18.6 ps)     96.5% to 97.4%
``t2_``  4 links     96.2%        link 2 (26.6 ps)     93.8% to 96.2%
``c1_``  32 columns  97.0%        column 5 (21.5 ps)   90.6% to 97.0%
=======  ==========  ===========  ===================  ================

Every stage of every link and column is within the limit. The arrival is the
data arrival at the endpoint, counted from the clock edge at the source, so it
holds the launch clock's insertion delay (about 300 ps) and is larger than
the period. The share is taken from the slack as the specification defines it.
The full report follows as it was written (``build/layout/stage_report.txt``):

::

  Stage report of 11_eco, written by scripts/stage_report.tcl

  Libraries at SS (0.63 V, 100 C), the register file at its typical view; parasitics extracted from the routed wires (rcx_patterns.rules, 223 drivers without parasitics); clocks propagated; limits 55% to 100% of the period.

  ===== ========== ========= ============================================================ ==================================================== ========== ========= ========= ======= ======= =======
  stage unit       registers startpoint                                                   endpoint                                             arrival_ps  slack_ps period_ps   share regfile verdict
  ===== ========== ========= ============================================================ ==================================================== ========== ========= ========= ======= ======= =======
  t1_   link 0            92 g_link[0].u_link_in.port_data[9]$_DFF_P_/QN                  g_link[0].u_transform.t1_r205[6]$_DFF_P_/D                937.1      23.6     709.0   96.7%      no    pass
  t1_   link 1            92 g_link[1].u_link_in.port_data[13]$_DFF_P_/QN                 g_link[1].u_transform.t1_r205[8]$_DFF_P_/D                942.6      18.6     709.0   97.4%      no    pass
  t1_   link 2            92 g_link[2].u_link_in.port_data[11]$_DFF_P_/QN                 g_link[2].u_transform.t1_r205[8]$_DFF_P_/D                939.5      25.2     709.0   96.5%      no    pass
  t1_   link 3            92 g_link[3].u_link_in.port_data[11]$_DFF_P_/QN                 g_link[3].u_transform.t1_r205[6]$_DFF_P_/D                923.9      24.0     709.0   96.6%      no    pass
  t2_   link 0           131 g_link[0].u_transform.t1_bend_partial[17]$_DFF_P_/QN         g_link[0].u_transform.t2_first[0]$_DFF_P_/D               946.7      36.8     709.0   94.8%      no    pass
  t2_   link 1           133 g_link[1].u_transform.t1_bend_partial[16]$_DFF_P_/QN         g_link[1].u_transform.t2_last[0]$_DFF_P_/D                938.0      43.9     709.0   93.8%      no    pass
  t2_   link 2           134 g_link[2].u_transform.t1_bend_partial[18]$_DFF_P_/QN         g_link[2].u_transform.t2_last[4]$_DFF_P_/D                973.7      26.6     709.0   96.2%      no    pass
  t2_   link 3           137 g_link[3].u_transform.t1_bend_partial[23]$_DFF_P_/QN         g_link[3].u_transform.t2_last[1]$_DFF_P_/D                943.0      34.7     709.0   95.1%      no    pass
  c1_   column 0          96 g_link[2].u_transform.t2_step[0]$_DFF_P_/QN                  g_column[0].u_column.c1_lo_valid[2]$_SDFF_PP0_/D          933.0      42.0     709.0   94.1%      no    pass
  c1_   column 1          96 g_link[2].u_transform.t2_step[3]$_DFF_P__clone1/QN           g_column[1].u_column.c1_hi_valid[2]$_SDFF_PP0_/D          938.2      37.9     709.0   94.7%      no    pass
  c1_   column 2          96 g_link[2].u_transform.t2_step[3]$_DFF_P__clone1/QN           g_column[2].u_column.c1_lo_valid[2]$_SDFF_PP0_/D          944.7      34.4     709.0   95.1%      no    pass
  c1_   column 3          96 g_link[1].u_transform.t2_step[3]$_DFF_P_/QN                  g_column[3].u_column.c1_row_lo[9]$_DFF_P_/D               933.7      36.2     709.0   94.9%      no    pass
  c1_   column 4          96 g_link[1].u_transform.t2_phi[3]$_DFF_P_/QN                   g_column[4].u_column.c1_row_hi[9]$_DFF_P_/D               941.7      23.1     709.0   96.7%      no    pass
  c1_   column 5          96 g_link[1].u_transform.t2_phi[3]$_DFF_P_/QN                   g_column[5].u_column.c1_row_lo[9]$_DFF_P_/D               947.8      21.5     709.0   97.0%      no    pass
  c1_   column 6          96 g_link[0].u_transform.t2_phi[4]$_DFF_P_/QN                   g_column[6].u_column.c1_hi_valid[0]$_SDFF_PP0_/D          938.6      23.9     709.0   96.6%      no    pass
  c1_   column 7          96 g_link[0].u_transform.t2_step[4]$_DFF_P__clone1/QN           g_column[7].u_column.c1_hi_valid[0]$_SDFF_PP0_/D          924.8      35.5     709.0   95.0%      no    pass
  c1_   column 8          96 g_link[2].u_transform.t2_step[3]$_DFF_P__clone1/QN           g_column[8].u_column.c1_hi_valid[2]$_SDFF_PP0_/D          927.2      37.4     709.0   94.7%      no    pass
  c1_   column 9          96 g_link[0].u_transform.t2_step[4]$_DFF_P__clone1/QN           g_column[9].u_column.c1_hi_valid[0]$_SDFF_PP0_/D          927.2      37.2     709.0   94.8%      no    pass
  c1_   column 10         96 g_link[0].u_transform.t2_phi[4]$_DFF_P_/QN                   g_column[10].u_column.c1_hi_valid[0]$_SDFF_PP0_/D         933.3      27.8     709.0   96.1%      no    pass
  c1_   column 11         96 g_link[0].u_transform.t2_phi[5]$_DFF_P__clone1/QN            g_column[11].u_column.c1_hi_valid[0]$_SDFF_PP0_/D         920.1      42.1     709.0   94.1%      no    pass
  c1_   column 12         96 g_link[1].u_transform.t2_step[4]$_DFF_P__clone1/QN           g_column[12].u_column.c1_hi_valid[1]$_SDFF_PP0_/D         919.1      49.5     709.0   93.0%      no    pass
  c1_   column 13         96 g_link[1].u_transform.t2_step[4]$_DFF_P__clone1/QN           g_column[13].u_column.c1_lo_valid[1]$_SDFF_PP0_/D         918.5      46.7     709.0   93.4%      no    pass
  c1_   column 14         96 g_link[0].u_transform.t2_phi[0]$_DFF_P_/QN                   g_column[14].u_column.c1_lo_valid[0]$_SDFF_PP0_/D         913.5      49.6     709.0   93.0%      no    pass
  c1_   column 15         96 g_link[3].u_transform.t2_phi[5]$_DFF_P_/QN                   g_column[15].u_column.c1_hi_valid[3]$_SDFF_PP0_/D         918.8      57.2     709.0   91.9%      no    pass
  c1_   column 16         96 g_link[0].u_transform.t2_phi[0]$_DFF_P_/QN                   g_column[16].u_column.c1_row_lo[4]$_DFF_P_/D              884.8      67.0     709.0   90.6%      no    pass
  c1_   column 17         96 g_link[1].u_transform.t2_step[1]$_DFF_P__clone1/QN           g_column[17].u_column.c1_hi_valid[1]$_SDFF_PP0_/D         912.6      52.6     709.0   92.6%      no    pass
  c1_   column 18         96 g_link[0].u_transform.t2_step[3]$_DFF_P__clone1/QN           g_column[18].u_column.c1_lo_valid[0]$_SDFF_PP0_/D         904.6      55.9     709.0   92.1%      no    pass
  c1_   column 19         96 g_link[1].u_transform.t2_step[8]$_DFF_P_/QN                  g_column[19].u_column.c1_row_hi[6]$_DFF_P_/D              896.2      50.9     709.0   92.8%      no    pass
  c1_   column 20         96 g_link[3].u_transform.t2_phi[10]$_DFF_P_/QN                  g_column[20].u_column.c1_row_hi[19]$_DFF_P_/D             902.7      47.9     709.0   93.2%      no    pass
  c1_   column 21         96 g_link[0].u_transform.t2_phi[5]$_DFF_P__clone1/QN            g_column[21].u_column.c1_lo_valid[0]$_SDFF_PP0_/D         922.0      41.9     709.0   94.1%      no    pass
  c1_   column 22         96 g_link[1].u_transform.t2_phi[6]$_DFF_P__clone1/QN            g_column[22].u_column.c1_lo_valid[1]$_SDFF_PP0_/D         925.5      42.6     709.0   94.0%      no    pass
  c1_   column 23         96 g_link[0].u_transform.t2_phi[0]$_DFF_P_/QN                   g_column[23].u_column.c1_lo_valid[0]$_SDFF_PP0_/D         914.5      48.0     709.0   93.2%      no    pass
  c1_   column 24         96 g_link[1].u_transform.t2_step[1]$_DFF_P__clone1/QN           g_column[24].u_column.c1_row_hi[8]$_DFF_P_/D              916.0      36.9     709.0   94.8%      no    pass
  c1_   column 25         96 g_link[0].u_transform.t2_phi[4]$_DFF_P_/QN                   g_column[25].u_column.c1_hi_valid[0]$_SDFF_PP0_/D         922.8      42.0     709.0   94.1%      no    pass
  c1_   column 26         96 g_link[0].u_transform.t2_phi[4]$_DFF_P_/QN                   g_column[26].u_column.c1_row_lo[4]$_DFF_P_/D              912.4      39.1     709.0   94.5%      no    pass
  c1_   column 27         96 g_link[0].u_transform.t2_step[4]$_DFF_P__clone1/QN           g_column[27].u_column.c1_row_lo[4]$_DFF_P_/D              903.3      42.9     709.0   93.9%      no    pass
  c1_   column 28         96 g_link[1].u_transform.t2_phi[5]$_DFF_P_/QN                   g_column[28].u_column.c1_row_hi[9]$_DFF_P_/D              909.3      47.2     709.0   93.3%      no    pass
  c1_   column 29         96 g_link[2].u_transform.t2_phi[7]$_DFF_P__clone1/QN            g_column[29].u_column.c1_lo_valid[2]$_SDFF_PP0_/D         924.8      40.9     709.0   94.2%      no    pass
  c1_   column 30         96 g_link[2].u_transform.t2_step[7]$_DFF_P_/QN                  g_column[30].u_column.c1_row_lo[13]$_DFF_P_/D             924.4      36.4     709.0   94.9%      no    pass
  c1_   column 31         96 g_link[2].u_transform.t2_step[7]$_DFF_P_/QN                  g_column[31].u_column.c1_lo_valid[2]$_SDFF_PP0_/D         930.8      32.6     709.0   95.4%      no    pass
  ===== ========== ========= ============================================================ ==================================================== ========== ========= ========= ======= ======= =======

  t1_: 0 register-file output pins among the startpoints of its paths
  t2_: 0 register-file output pins among the startpoints of its paths
  c1_: 0 register-file output pins among the startpoints of its paths
  regfile: start where the worst path starts at a register file, load where a register-file pin loads a net on it, no where it does neither

Register files
--------------

The register file ``fakeregfile_128x64`` has a typical Liberty view only,
which the constraints derate by 10% either way. No stage rests on it here: no
register-file output is among the startpoints of any path into ``t1_``, ``t2_``
or ``c1_`` (the count in the report is 0 for each stage), and no register-file
pin loads a net on any of the 40 worst paths (column ``regfile``). The figures
rest on the SS cell libraries alone.

Changes to the script
---------------------

The script of commit ``e9cca7f`` already read the SS libraries and timed
extracted parasitics, but through the layout tool's own option for handing the
extraction to the timer, which OpenROAD lacks. It gave one line for each
stage, the worst over all links or columns, and a stage whose registers had
no timed path stopped it with a Tcl error instead of a finding. Run on the same
database (commit e9cca7f), it gave the same worst slacks as the new script:

=======  =====================  ==========================
Stage    Script of ``e9cca7f``  Changed script, worst unit
=======  =====================  ==========================
``t1_``  14.8 ps, 97.9%         14.8 ps, 97.9%
``t2_``  16.5 ps, 97.7%         16.5 ps, 97.7%
``c1_``  12.9 ps, 98.2%         12.9 ps, 98.2%
=======  =====================  ==========================

The changed script writes the extraction to SPEF and reads it back, checks
the annotation of every reported path, refuses a library that is not an SS
view, reports each link and column with startpoint, endpoint, arrival, slack
and share, and fails on a share outside the limit, on a link or column without
registers of a stage and on registers without a timed path. It also reads a
DEF, for a bad case, and writes its report into ``STAGE_REPORT_DIR`` where
that is set.

Bad case
--------

A small DEF of two links' worth of registers was reported against a 709 ps
clock. It holds a ``t1_`` register one buffer behind a port register, a ``t2_``
and a ``c1_`` register with a floating data input, and a column without a
``c1_`` register. The report failed with exit 1 and these lines:

::

  FAIL t1_, link 0: 22.4% of the period
  FAIL t2_, link 0: no timed path into its 1 registers
  FAIL c1_, column 0: no timed path into its 1 registers
  FAIL c1_, column 1: no registers

The bad case is ``tests/cases/stage_bad.def`` with its constraints, and
``make stage-report-bad`` runs it among the own checks, in CI and in
``make signoff``.

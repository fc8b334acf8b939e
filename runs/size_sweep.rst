Size sweep
==========

The full RTL was synthesized at every even ``NUM_COLUMNS`` from 14 to 32, each
in a run of its own with the production synthesis settings, on the RTL of the
first complete draft. Logic cells are counted as sign-off counts them
(without macros, buffers and ties), and sign-off's size figure equalled the
count at 28 columns.

=======  ===========  ======  ============  =========
Columns  Logic cells  Flops   Area um2      SLVT
=======  ===========  ======  ============  =========
14       35,051       7,152   8,176         9.8%
16       39,790       7,859   9,118         17.1%
18       44,021       8,565   10,024        16.4%
20       47,961       9,271   10,853        14.3%
22       52,028       9,977   11,744        16.4%
24       55,993       10,683  12,592        14.1%
26       60,531       11,389  13,523        13.5%
28       65,090       12,095  14,396        14.4%
30       67,839       12,801  15,140        11.7%
32       72,940       13,508  16,087        14.8%
=======  ===========  ======  ============  =========

Area includes the register files. The count grows by about 2,100 cells a
column pair, the bank queue being the largest share (about 2,800 cells a
bank). Even 32 columns stay 12,060 cells below the planned 85,000, and 30 are
17,161 below, so 32 is nearest and was chosen. The choice would change only
if the RTL grew by about 14%. The flows at 14, 28 and 32 columns all placed
with positive slack on these netlists.

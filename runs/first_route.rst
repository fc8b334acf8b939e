First route at 32 columns
=========================

The first run of the whole flow at the chosen size, from synthesis to the
merged GDS and the views, at commit 80f5280 with 8 threads. Every stage ran
in under a minute (clock tree 32 s, global route 16 s, detailed route 15 s).

=========================  =================  =================
Figure                     SS                 FF
=========================  =================  =================
setup WNS                  +4.9 ps            +159.5 ps
hold WNS                   +13.6 ps           +3.8 ps
``clk`` insertion (sinks)  290.0 to 309.2 ps  167.6 to 185.8 ps
``clk`` skew               19.1 ps            18.2 ps
``axi_clk`` insertion      300.1 to 302.1 ps  165.9 to 167.7 ps
=========================  =================  =================

Global routing ended with 19 tracks over the adjusted capacity on 18 gcell
edges, all with free tracks (tightest spot at 105% of what the router can
fill, 0.1% of the die above 100%), and detailed routing left no violation.
The die is 222.05 x 142.56 um, the core 217.73 x 137.16 um, and the
standard cells fill 64% of it after the tree and the repairs (57.5% at the
floorplan, with the scan flops counted).

The stage report on the routed database gave 92.4% (``t1_``), 92.9% (``t2_``)
and 90.6% (``c1_``) of the period, all within 55% to 100%.

The clone check failed on this run: two transform registers drove 25 and 26
sinks (see ``clone_limit.rst``). The scan shift, clock tree, cell and
floorplan checks passed.

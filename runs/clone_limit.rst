Clone limit
===========

The clone check on the first routed layout failed with two findings:

::

  g_link[1].u_transform.t2_phi[10]$_DFF_P_ drives 26 sinks, 1 of them scan inputs
  g_link[1].u_transform.t2_phi[4]$_DFF_P_ drives 25 sinks, 1 of them scan inputs
  Error: check_clones.tcl, 151 clone check failed: 2 findings

Neither register was in the clone record: each had 23 sinks or fewer at
global placement, so the clone stage left it alone. Scan stitching then gave
each one a scan input as a further sink, and timing repair split a sink gate
on the way to the columns, which added one more.

The clone stage now clones every register over 21 sinks and fills each copy
with at most 21, leaving room for the scan link and for two sinks added by
repair (``clone_margin`` in the flow settings). The rerun from the clone stage
on (commit 09e69d9) gave:

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
registers recorded                    142         145
most sinks on a register or clone     26          23
clone check                           2 findings  pass
setup WNS at SS                       +4.9 ps     +7.5 ps
hold WNS at FF                        +3.8 ps     +4.4 ps
router violations                     0           0
====================================  ==========  ==========

Power and drop estimates
========================

The register files have no power model of their own. Sign-off counts each of
the 20 at the specification's estimate of 3 mW, from a copy of the kit's
Liberty view with its power tables removed (``power.macro_mw`` in the
sign-off configuration). Sign-off takes one figure for each macro type, so
the four stub stores are also counted at 3 mW, above the specification's
2 mW for them, and the total is 4 mW high on that account. The kit's view
carries clock-pin energies of its own, which give each register file about
7.7 mW at the workload. Both figures rest on a fake macro and are estimates.

Runs
----

Both runs read the routed layout of commit d07b80f (layout at 8 threads), with
the activity of the workload test at TT and the bump points of
``signoff/htf_sector.sources.toml``.

* Specification's estimate: the whole sign-off of that layout, recorded in
  ``runs/signoff.csv`` (record *Closure under the frozen limits*).
* Kit view's own power:
  ``signoff run signoff/htf_sector.kit_power.toml --only power,ir -j 4``,
  a configuration that reads the kit's Liberty view of the register file as
  it is and adds no estimate.

=====================================  ============  ===========  ================
Register files at                      Power (TT)    Macros       Drop VDD / VSS
=====================================  ============  ===========  ================
3 mW each (sign-off)                   87.7 mW       60.1 mW      1.68% / 1.90%
the kit view's own power               182.1 mW      154.5 mW     2.98% / 4.34%
=====================================  ============  ===========  ================

The limit is 3% on each rail. At the specification's estimate the margin is
1.32 points on ``VDD`` and 1.10 points on ``VSS``. At the kit view's own
power ``VDD`` keeps 0.02 points and ``VSS`` exceeds the limit by 1.34
points, at the west stub store of link 2:

::

  pass drop/VDD: 2.9807 % (at most 3), 20.9 mV at clkbuf_leaf_0_clk_macro_net10125 (55.188, 139.05)
  fail drop/VSS: 4.3354 % (at most 3), 30.3 mV at g_link[2].u_stub_ram.u_macro (11.47, 20.28)

The same estimate on the grid before the M7 straps were narrowed (commit
e9cca7f) gave 180.2 mW and 2.60% / 3.89%. The kit's clock-pin energies are
not a statement about a real register file of this size, and the
specification sets 3 mW, so the first row is the one signed off. Should a
real macro draw the kit view's figure, the ``VSS`` grid at the west edge would
need more straps or bumps.

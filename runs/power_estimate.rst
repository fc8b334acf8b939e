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

Both runs read the routed layout built by ``make layout views`` at commit
e9cca7f, with the activity of the workload test at TT and the bump points of
``signoff/htf_sector.sources.toml``.

* Specification's estimate: the whole sign-off of the same layout, recorded
  in ``runs/signoff.csv``.
* Kit view's own power:
  ``signoff run signoff/htf_sector.kit_power.toml --only power,ir -j 2``,
  a configuration that reads the kit's Liberty view of the register file as
  it is and adds no estimate.

=====================================  ============  ===========  ================
Register files at                      Power (TT)    Macros       Drop VDD / VSS
=====================================  ============  ===========  ================
3 mW each (sign-off)                   85.8 mW       60.1 mW      1.58% / 1.95%
the kit view's own power               180.2 mW      154.5 mW     2.60% / 3.89%
=====================================  ============  ===========  ================

The limit is 3% on each rail. At the specification's estimate the margin is
1.42 points on ``VDD`` and 1.05 points on ``VSS``. At the kit view's own
power ``VDD`` keeps 0.40 points and ``VSS`` exceeds the limit by 0.89
points, at the west stub store of link 2:

::

  pass drop/VDD: 2.5997 % (at most 3), 18.2 mV at clkbuf_5_1__f_clk (55.08, 138.51)
  fail drop/VSS: 3.8933 % (at most 3), 27.3 mV at g_link[2].u_stub_ram.u_macro (11.47, 20.28)

The kit's clock-pin energies are not a statement about a real register file
of this size, and the specification sets 3 mW, so the first row is the one
signed off. Should a real macro draw the kit view's figure, the ``VSS`` grid
at the west edge would need more straps or bumps. The first row's figures
are those of the recorded sign-off run, which are renewed with each record.

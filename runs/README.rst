Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at SS and hold the worst at FF, from the flow's own reports (the
placement rows at SS with ideal clocks). Overflow is what global routing left
over the adjusted capacity, and DRC the router's count after detailed routing.
Area is the standard-cell area.

===============  =======  ========  =========  ==========  ======  ==========  ===  ========
Run              Commit   Columns   Stage      Setup ps    TNS ps  Hold ps     DRC  Area um2
===============  =======  ========  =========  ==========  ======  ==========  ===  ========
size sweep       e6c4191  14 to 32  synthesis  see record
first placement  30e7a13  28        placement  +17.9       0       -11.3 (SS)  n/a  not kept
first route      80f5280  32        GDS        +4.9        0       +3.8        0    19,079
clone limit      09e69d9  32        GDS        +7.5        0       +4.4        0    19,073
power grid       4b4b114  32        GDS        +8.4        0       +4.8        0    19,128
clone repair     500008e  32        GDS        +5.7        0       +5.0        0    19,199
===============  =======  ========  =========  ==========  ======  ==========  ===  ========

Overflow at global route: 19 tracks on 18 gcell edges in the first route and
22 tracks on 19 edges in the clone limit run (22 on 17 with the new power grid, 15 on 20 with the clone repair), all on edges with free tracks
under the unadjusted capacity, and detailed routing left no violation in
either.

Records:

* ``size_sweep.rst``: the cell counts that set ``NUM_COLUMNS`` to 32.
* ``first_route.rst``: the first run to GDS at 32 columns.
* ``clone_limit.rst``: the clone check's failure after routing and its fix.
* ``first_signoff.rst``: the first whole sign-off run.
* ``power_grid.rst``: the IR-drop miss, its causes, the new grid and the
  recorded sign-off pass.

Detailed routing of run p
=========================

Run p (commit 55c296c, the frozen RTL) went from the clock tree through the project's own
global route stage, which keeps FastRoute's Metal5 overflow over the turned SRAMs, into the
flow's detailed router on twelve threads. The router, which sees the real tracks between the
stacked supply vias, cleared nearly all of that overflow within a few iterations:

=========  ==========  ============
iteration  violations  elapsed
=========  ==========  ============
0          35,424      13 min
1          15,410      11 min
2          14,253      12 min
3          612         5 min
4          87          1 min
5 to 10    44 to 11    seconds to 4 min each
11 to 16   10 to 7     seconds to 6 min each
=========  ==========  ============

The last violations did not clear. From iteration 11 on, most iterations took seconds and
some took several minutes, and the flow's stage would have gone on to its 64th iteration and
then repeated the route after each antenna repair, so run p's stage was stopped at
iteration 17 with seven violations. A second detailed route of the same global route, bounded
at ten iterations and without antenna repair (run x), was started to give a routed database
in the time left; its result is below.

Run x routed every net after ten iterations (57 minutes on ten threads) and left 11 of the
router's own markers: eight shorts and three spacing faults, five on Metal2 and six on
Metal5 (``5_route_drc.rpt`` of the router). Its database is the routed layout in
``runs/layout.png``. Fill cells, the final report, the GDS, the seal ring and fill, and the
sign-off run on it had not run when this record was written.

What follows from this for the next pass: bound the detailed route's iterations
(``DETAILED_ROUTE_END_ITERATION``), read the remaining markers from the router's report, and
clear them and the antenna violations with a scripted ECO on the routed database, rather
than with the flow's open-ended loop.

Not run: extraction and timing on the routed database, the antenna check, DRC and LVS on the
GDS.

Wire estimates against extraction
=================================

Setup got worse at every stage of the clean run (runs place_9 to eco_5): +0.4 ps after the tree, -221.7 ps
at global route and -329.0 ps on the extraction after detailed routing. The repairs before routing work on
the placement estimate, and the ones at global route on the router's estimate, so each repair saw less
than the extraction showed later. This record measures the gap and sets the flow's estimates from it.

Method
------

You can repeat the comparison with ``scripts/endpoint_slack.tcl`` and ``scripts/compare_estimates.py``. The
first times endpoints at the slow corner under the flow's constraints, on one database and one estimate,
and writes slack, arrival, required time and capture clock delay. The 300 worst endpoints of run route_10,
read with its own extraction (``9_route.spef``), are the reference. The same endpoints were then timed on
the same databases under each estimate:

- the placement estimate, on route_10's database, whose placement equals the tree stage's (run cts_7),
- the global-route estimate, on run route_9's database.

The extracted slack minus the estimated slack is the loss. A negative loss means that the estimate was
optimistic.

Results
-------

========================================================  =====  ===========  =======  =============  ==============
Estimate                                                  Paths  Loss (mean)  Loss SD  Arrival later  Capture later
========================================================  =====  ===========  =======  =============  ==============
placement, platform signal (32 ohm/um, 0.173 fF/um)         300  -225.8 ps    56.2 ps  +173.4 ps      -48.0 ps
placement, signal 55 ohm/um and 0.200 fF/um                 300  -46.0 ps     45.8 ps  +56.3 ps       +12.4 ps
placement, signal 60 ohm/um and 0.205 fF/um                 300  -9.7 ps      49.4 ps  +20.0 ps       +12.2 ps
placement, signal 65 ohm/um and 0.208 fF/um                 300  +21.3 ps     53.7 ps  -10.8 ps       +12.0 ps
global route, platform layer values                         300  -82.1 ps     23.6 ps  +47.8 ps       -32.5 ps
global route, signal layer capacitance x1.2                 300  -15.1 ps     26.9 ps  -50.9 ps       -65.2 ps
global route, signal layer capacitance x1.3                 300  +17.8 ps     29.9 ps  -99.6 ps       -81.6 ps
========================================================  =====  ===========  =======  =============  ==============

The table is the output of ``compare_estimates.py`` on the tables that ``endpoint_slack.tcl`` wrote with
``WIRE_RC`` for the placement rows and ``CAP_SCALE`` for the scaled global-route rows. The first row
estimates clock wires at the platform's 51 ohm/um, and the other placement rows on M5, as the tree stage
does. The placement estimate missed 226 ps on these paths, almost all of it in the data
path. The global-route estimate missed 82 ps, and there the clock came out faster on the extraction than
estimated while the data came out slower. Scaling the layer capacitance therefore closes the mean but
makes the clock estimate slower still, which the hold and port-skew figures must not see.

What the flow now does
----------------------

- Every stage that times on the placement estimate takes signal wires at 60 ohm/um and 0.205 fF/um
  (``flow/wire_rc.tcl``). Clock wires stay on M5 from the tree stage on.
- The global-route stage repairs setup on signal layers whose capacitance is scaled by 1.2, with a
  margin of 10 ps, then repairs hold on the platform's values, legalizes and routes the changes
  incrementally. It reports setup on both estimates.

The runs that first used these settings are in the clock tree record (runs cts_9 and later) and the
routing record.

What was not checked
--------------------

The calibration rests on one database, routed with the old clock tree, and on the 300 worst endpoints
only. It was not repeated on a database routed with the rebuilt tree, and it says nothing about hold.

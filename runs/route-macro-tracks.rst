Macro pins off the routing tracks
=================================

Run 10 reached global routing without overflow and with 72.5 ps of setup
slack at the slow corner after repair, but detailed routing stopped before
its first pass: the router found no way into any of the 1,042 signal pins of
the nine macros. The layout tool's message is kept in the tools folder
(``logs/route-macro-tracks.txt``).

The macros' pins are 24 nm squares on M4 at their west edge, which the
mirrored macros turn east toward the logic. M4 runs horizontally on tracks
0.048 um apart from 0.012 um. Both macros have every pin centre 0.012 um above
a multiple of 0.048 um in their own frame, so a pin lies on a track only if
the macro stands on a multiple of 0.048 um in y. The floorplan placed the
macros at exact positions from the column's arithmetic (the first backlog
macro of bank 0 at 223.500 um, 4656.25 pitches), so every pin lay between two
tracks.

The floorplan now rounds each macro's y down to a multiple of 0.048 um before
placing it. The column moves by less than one pitch, and the mid-height gap
and every keep-out stay as they were. Run 11 routed with no violation left:

====================================  ============  ============
figure                                run 10        run 11
====================================  ============  ============
placed setup WNS, slow (ps)           +77.5         +52.5
setup WNS after clock tree (ps)       +46.9         +45.6
global route overflow                 0             0
die over detailed routing's capacity  0.0%          0.2%
setup WNS after global route (ps)     +72.5         +11.1
detailed routing                      stopped       0 violations
detailed routing time (s)             \-            29
====================================  ============  ============

The placer's result moved with the macros: the placed slack fell from 77.5 to
52.5 ps with the same seed and settings, well inside the 62 ps that the plan
allows before routing, and the slack after the clock tree hardly moved. Run
11's setup slack after global route is the figure after hold repair on the
global routes, and its extracted slack after detailed routing was +24.2 ps.

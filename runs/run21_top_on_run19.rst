run21: top on run19's partition with the floorplan stage fixed, stopped in detailed routing
===========================================================================================

run20 had laid the top out around run16's partition outline, since its synthesized database still held the old
abstract. With the floorplan stage writing that database again (9952cb2), the top ran from its floorplan on
run19's views with the flow of b59a79f (four threads, ``make DESIGN=sdi_gateway final``). Synthesis was taken
over unchanged (same stage hash).

From the flow's ``timing_summary.txt``::

    cts          slow   setup WNS   0.759 TNS     0.000 (0 failing)  hold WNS  -0.044 TNS    -0.215 (9 failing)
    cts          fast   setup WNS   3.180 TNS     0.000 (0 failing)  hold WNS  -0.048 TNS    -0.728 (25 failing)
    hold         slow   setup WNS   0.287 TNS     0.000 (0 failing)  hold WNS   0.293 TNS     0.000 (0 failing)
    hold         fast   setup WNS   3.022 TNS     0.000 (0 failing)  hold WNS   0.053 TNS     0.000 (0 failing)
    grt          slow   setup WNS   0.799 TNS     0.000 (0 failing)  hold WNS   0.308 TNS     0.000 (0 failing)
    grt          fast   setup WNS   3.206 TNS     0.000 (0 failing)  hold WNS   0.056 TNS     0.000 (0 failing)

* The shift pass of the hold stage inserted 406 hold buffers, two on each SDI output, as in run18 (see the
  README's known items), and took setup from +0.759 to +0.287 ns. The repair after global routing brought it
  back to +0.799 ns, one picosecond short of its 0.8 ns margin: the repair stopped at its own target.
* Global routing ended without overflow. Antenna repair on the global routes (diodes only, 30% ratio margin)
  found 444 nets and inserted 989 diodes in two rounds, leaving none on the guides.
* The first detailed route ended clean, with 180 nets over the antenna rule. The repair round after it inserted
  323 diodes, and its detailed route then stopped progressing: in its fourth "guides tiles" round it sat at 70%
  with 54 violations on one thread from about 11:40 to 12:10, when the run was stopped. The same round had
  stalled in run12, run13 and run17, and finished in 20 minutes in run18.

What it decided:

* The top's setup margin goes to 1.0 ns, since the repair reaches its margin and no more, and the sign-off
  figure was 0.7 to 0.8 ns below the flow's in run13, run17 and run18 (run23).
* Antennas are repaired on the global routes with a 70% ratio margin, and the repair round after detailed
  routing leaves the route stage's session (run23). In run23 the larger margin placed about as many diodes as
  before (1,000), and 173 nets broke the rule after detailed routing. The round then came back as a stage of its
  own that reads the routed database under a time limit (run24).

The release run from a clean checkout of b59a79f (run25) built the same top again and stalled at the same point:
fourth "guides tiles" round, 70%, 54 violations.

Not run: GDS, sign-off and the own checks on this top.

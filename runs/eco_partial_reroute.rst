==========================================
Repair stage with a reroute of changed nets
==========================================

1 Cause
=======

The repair stage after routing, which also serves as each ECO round, takes
the wires off every signal net once it has changed anything
(``FIX_REROUTE`` = ``all``). A reroute of the changed nets alone had
stopped on the top after 22 minutes with DRT-1231, an unchanged register's
scan input without an access point. Release 1.0's top round changed 42
instances (38 added, 4 resized) and so rerouted 12,254 nets, which re-timed
the whole block and moved its hold by about 6 ps.

2 Trial
=======

A version of ``fix_routed.tcl`` that takes the wires off only the nets
whose pins changed and the nets with a pin on an added, resized or moved
cell, and keeps every other net's wires, was tried on the partition's
routed database of release 1.0 (commit 2aa583d, four threads). The
partition's own round finds nothing to repair, so a test copy of its ECO
constraints with 21 ps of hold uncertainty in place of 8 ps gave hold
misses to repair. The following table gives the two runs.

=====  ===========  =============================  ==================  =====================================
Run    Hold margin  Changes                        Nets without wires  Detailed routing
=====  ===========  =============================  ==================  =====================================
p1     10 ps        786 added, 1 resized, 1 moved  1,573 of 27,401     iteration 0 ended with 1,549
                    (2.73%)                                            violations, stopped by hand
p2     2 ps         16 added, 1 resized, 1 moved   37 (31 pins         347 violations after iteration 0,
                    (0.06%)                        changed, 6 cell     63 after iteration 1, the session
                                                   changed or moved)   ended during iteration 2
=====  ===========  =============================  ==================  =====================================

Neither run stopped on DRT-1231. In p1, 497 unchanged cells abutted new
ones (141 of them scan flops), and the first routing pass found access
points for all of them, so abutment alone does not explain the release
1.0 stop. Its cause was not found, and the top's round was not run with the
partial reroute, because no routed top database of release 1.0 was at hand
in time.

3 Result
========

The change was not adopted. Neither run finished routing, so it is not
shown that a reroute of the changed nets routes clean, and the stage keeps
``FIX_REROUTE`` = ``all``. Release 1.0's count of 12,254 rerouted nets
therefore stands for the top's ECO round, against 37 nets in the partition
trial of the same size of change. Sign-off's frozen ``nets_rerouted``
figure was not read for either trial.

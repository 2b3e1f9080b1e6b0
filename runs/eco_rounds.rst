=============================
Timing ECO rounds to 1.100 GHz
=============================

1 Round
=======

Each level's round is the repair stage after routing
(flow/common/fix_routed.tcl), run by ``make partition-eco`` and ``make
top-eco`` on a copy of the level's routed base database. It reads the ECO
flow constraints (clk at 0.909 ns, scan_en and test_mode free), extracts
the database as sign-off does, and repairs only where sign-off's limits
fail: slews, capacitance and fanout, setup to 10 ps beyond 0.909 ns by Vt
swaps first, then sizing, then buffering, and hold to 10 ps. Only new and
resized cells may move. Every signal net is then routed again from its
guides, fill and supplies are put back, and the stock finishing steps
write the revision's database and GDS into build/gbdt_partition_eco and
build/gbdt_cluster_eco. The base stays as it is. The top's round reads the
ECO partition's views. The stage stops if a clock net changes or more
than 3% of the base's instances change.

2 Results
=========

PLACEHOLDER

3 Cause and fix
===============

PLACEHOLDER

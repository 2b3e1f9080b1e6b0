==============================
Timing ECO rounds to 1.100 GHz
==============================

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

2 Trial round
=============

The round was first tried on the routed bases at commits aadf564
(partition) and a9173d2 (top), with the scripts of commit af9a4dc, outside
make and with the same settings. The top's round ran on 6 threads instead
of make's 8. Figures are sign-off's at the ECO clock unless marked as the
stage's own, which reads the flow constraints, where the ``scan_in`` paths
have no multicycle.

==========  ===============================  ==================================  ==================
Level       Before the round (stage's own)   Changes                             Sign-off at 0.909
==========  ===============================  ==================================  ==================
partition   setup +38.9 ps SS,               none: no miss at sign-off's         setup +99.5 ps SS,
            hold +12.0 ps FF                 limits, database kept byte for      hold +12.0 ps FF
                                             byte
top         setup -15.7 ps SS (one           11 Vt swaps, 1 upsize, 44 hold      setup +9.7 ps SS,
            ``scan_in`` path into            buffers: 56 of 26,026 instances     hold +9.6 ps FF
            u_partition0), hold -0.7 ps FF   (0.22%), 12,121 nets rerouted
==========  ===============================  ==================================  ==================

The top's setup repair worked on the stream input registers
(``u_stream_in.issue_data``), which have 300 ps of port budget and were
within 10 ps of 0.909 ns. Its hold repair mended the base's last endpoint
(``u_stream_in.issue_data[167]``, -0.7 ps). Sign-off of the top's trial
failed two checks: exceptions, because the three bounds that the ECO's
functional constraints re-issue at 909 ps had no written reason (each has
one since commit 5c3c6ca, and the check then passed on the same build), and
routing, with one of the base's two M4 markers at the keep-out's west edge.
Sign-off of the partition's trial failed frozen, which stops when the start
and the final database are the same file, and record, which had no row
for the revision yet.

3 Final rounds
==============

The rounds on the bases of the clean rebuild follow in this record once
they have run.

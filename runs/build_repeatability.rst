==================
Build repeatability
==================

1 Runs
======

Two builds of commit 2aa583d (release 1.0) were made on this machine, each
in a clone of its own with an empty build folder. Build A ran ``make
partition-final partition-views`` and then ``make top-final top-views``
with nothing else of its own beside it. Build B started as ``make signoff``
and was stopped during the partition's detailed routing. Its top was then
built with ``make top-global-route`` on a copy of build A's partition
(whose stage keys it accepted unchanged), beside build A's top. The thread
counts are pinned by the project (four for every stage, eight for detailed
routing and the repairs after it), and both builds ran with other jobs on
the machine.

``scripts/checks/compare_builds.sh`` writes each stage database of both
builds as DEF and compares them. The ``.odb`` files are not compared byte
for byte, because they differ between identical runs from the clock-tree
stage on while their DEF is equal. A DEF that differs only in the order of
the pins listed on a net is reported as the same content in another order.
The script exits with 1 at the first stage whose content differs (seen on
two partition builds with different clock-tree scripts) and with 2 when a
stage or a DEF is missing.

2 Results
=========

The following table gives the comparison of build A against build B.

================  =============================  =============================
Stage             gbdt_partition                 gbdt_cluster
================  =============================  =============================
1_synth           same                           same
2_floorplan       same                           same
3_3_place_gp      same                           same
3_place           same                           same
4_cts             same (.odb bytes differ)       same (.odb bytes differ)
5_1_grt           same content, another order    same content, another order
5_2_route         not compared                   not compared
6_final           not compared                   not compared
================  =============================  =============================

At ``5_1_grt`` both levels list the cells on the VDD and VSS special nets
in another order, with the same cells and the same geometry. The order
comes from ``global_connect`` and does not change any cell, wire or
connection.

3 Findings
==========

Two builds of one commit on this machine give the same databases through
global routing at both levels, so neither a thread count nor a step run
beside another changes them there. The top's detailed routing and later
stages were not compared, because build A's top was stopped during
detailed routing to give its cores to the release 1.1 build, and build B
was taken only to global routing. The first top stage that differed
between the clean build on another machine (setup +4.0 ps, hold +3.9 ps,
129,654 routed cells) and the builds here (+2.6 and +2.2 ps, 129,646
cells) is therefore not found, and nothing was pinned. The partition
matched on both machines.

Every OpenROAD session of the flow runs with a pinned thread count,
Yosys runs ABC in one process, and the extraction that the repair stage
starts runs on one thread. The figures of the README hold from build to
build on this machine. They do not hold exactly from machine to machine
for the top, by about 1.5 ps of setup and hold and 8 routed cells, for a
reason not yet known.

4 Release 1.1 top, to detailed routing
======================================

Two builds of the release 1.1 top at commit d680391 were made side by side
from synthesis, each in a clone of its own on a copy of the same release
1.1 partition and its views. Build A was ``make signoff`` and build B
``make top-final``. ``compare_builds.sh`` found the same content through
global routing again, with the supply pins in another order at
``5_1_grt``, and the two ``route.guide`` files compare equal:

.. code-block:: text

   1_synth: same
   2_floorplan: same
   3_3_place_gp: same
   3_place: same
   4_cts: same
   5_1_grt: same content, in another order

Detailed routing then parted at its track assignment, ahead of the first
search and repair pass, and the two routes never met again:

.. code-block:: text

   A  [INFO DRT-0186] Done with 11724 vertical wires in 8 frboxes and 20282 horizontal wires in 15 frboxes.
   B  [INFO DRT-0186] Done with 11722 vertical wires in 8 frboxes and 20264 horizontal wires in 15 frboxes.
   A  [INFO DRT-0199]   Number of violations = 6545.
   B  [INFO DRT-0199]   Number of violations = 6727.

The router was run again on each build's ``5_1_grt.odb`` in sessions of
their own (two threads, stopped after the track assignment). Build A's
database gave A's line twice, at two threads as at the flow's eight, so
the track assignment repeats on one database whatever the thread count
or the load. Build B's database gave B's line. With the supply pins of
both databases connected again in name order, their DEF files compared
byte for byte, and the router still gave A's line on A's database and
B's on B's. The difference therefore lies in database content that DEF
does not show, such as the order of objects in the database or the pin
access data that the global-routing stage stores, and the supply pins'
order is not the cause.

The first top stage that differs between two clean builds is the global
routing stage's database, seen only through the router. What makes it
differ within that stage was not found, and nothing was pinned. Build B
was stopped in its repair stage, and its later stages were not compared.
The release 1.1 figures of the README are those of build A, and they are
not expected to repeat exactly, on this machine or another.

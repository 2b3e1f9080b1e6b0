===========
Release 1.0
===========

1 Two-revision build
====================

``make signoff`` ran as a whole at commit 82b648c, in a fresh checkout
with an empty build/ and HOME. It rebuilt both levels of the base revision
from the frozen RTL (commit 2bff161), ran the ECO round of each level on a
copy of its routed base, wrote the views of all four, ran ``signoff run``
on the four configurations and then the own checks of both revisions. It
exited 0 after 2 h 40 min. Each step and its time, from build/make-logs:

=============================  ===========  ==============================
Step                           Time (min)   Result
=============================  ===========  ==============================
partition, build and views     35           exit 0
partition ECO round and views  3            nothing to repair
signoff, gbdt_partition        4            SIGNOFF PASS
signoff, gbdt_partition_eco    4            SIGNOFF OPEN (frozen)
top, build and views           74           exit 0
signoff, gbdt_cluster          14           SIGNOFF PASS
own checks, base               10           all pass
top ECO round and views        39           42 instances changed
signoff, gbdt_cluster_eco      9            SIGNOFF OPEN (levels)
own checks, ECO                2            all pass
=============================  ===========  ==============================

The partition's steps ran before the rest, the top's build beside the
partition's ECO round and sign-off runs, and the top's ECO round beside
the base top's sign-off and own checks. The sign-off figures are those of
the runs before it (base at a483d29, ECO rounds at 0dcb341):

==================  ========  ===============  ==============  ==========  ===========
Configuration       Period    Setup WNS (SS)   Hold WNS (FF)   Drop        Verdict
==================  ========  ===============  ==============  ==========  ===========
gbdt_partition      0.937 ns  +127.5 ps        +12.0 ps        0.44%       PASS
gbdt_cluster        0.937 ns  +2.6 ps          +2.2 ps         1.85%       PASS
gbdt_partition_eco  0.909 ns  +99.5 ps         +12.0 ps        0.45%       OPEN
gbdt_cluster_eco    0.909 ns  +14.8 ps         +7.7 ps         1.90%       OPEN
==================  ========  ===============  ==============  ==========  ===========

The partition's ECO round found nothing to repair, so its database is the
base's byte for byte (``cmp`` of the two 6_final.odb). signoff 1.6d stops
its frozen check with the same message as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 46 s
           error run: frozen.start is the final layout itself [open: tool: ...]

2 Release run
=============

``signoff run --release`` then ran on each configuration on that build,
in the same checkout at commit 9035afa, each with its own output folder.
The verdict lines and the items that failed:

.. code-block:: text

   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself [open: tool: the ECO round finds nothing to repair ...]
   SIGNOFF FAIL gbdt_partition_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail gbdt_partition: .../signoff/release_gbdt_partition_eco/report.json says FAIL
   SIGNOFF FAIL gbdt_cluster_eco (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults

The base revision passes the release bars at both levels, so release 1.0
is the base revision at 1.067 GHz. The ECO revision does not pass: under
the release bars an open item fails, so the partition's frozen row fails
it, and the top's levels check fails on the partition's verdict. Lock
reads not applicable because the checkout lay away from the lock's
folder.

3 Views
=======

The top's views of both revisions were written again on that build at
commit 9035afa (``make top-views top-eco-views``), for the abstract that
leaves M8 open over the monitor keep-out with the straps there as supply
pin shapes. ``make handoff-sdc`` then wrote the functional and shift SDCs
of all four view folders and read each back alone, and
``make handoff-sdc-selftest`` saw the comparison refuse an altered copy.
No flow stage ran again for either.

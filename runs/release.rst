===========
Release 1.0
===========

``signoff run --release`` ran on each of the four configurations, on the
build of runs/eco_rounds.rst (the base from ``make signoff`` at commit
a483d29, the ECO rounds from commit 0dcb341), in a fresh checkout at commit
010f2bd, each with its own output folder. The verdict lines and the items
that failed:

.. code-block:: text

   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gbdt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

   ERROR frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself [open: tool: the ECO round finds nothing to repair ...]
   SIGNOFF FAIL gbdt_partition_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, antenna, rebuilt, levels, faults

   FAIL  levels       0 of 1 items passed, 0 s
           fail gbdt_partition: .../signoff/release_gbdt_partition_eco/report.json says FAIL
   SIGNOFF FAIL gbdt_cluster_eco (not signed off): 29 passed; failed: levels; not applicable: lock, antenna, rebuilt, faults

The base revision passes the release bars at both levels. The ECO
revision does not: under the release bars an open item fails, so the
partition's frozen row fails it, and the top's levels check fails on the
partition's verdict. Lock reads not applicable because the checkout lay
away from the lock's folder.

A whole ``make signoff`` followed in the same checkout at commit 26d2725,
with every stage up to date. It exited 0, with the verdicts SIGNOFF PASS for
both base configurations, SIGNOFF OPEN for ``gbdt_partition_eco``
(frozen) and ``gbdt_cluster_eco`` (levels), and every own check of both
revisions passing.

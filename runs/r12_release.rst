.. ============================================================================
.. r12_release.rst
.. Release run of commit 4454371 from a clean checkout
.. ============================================================================

==================================
R12: release run of commit 4454371
==================================

R12 is ``make signoff`` on a clean clone of commit 4454371 with an empty
``build/``. It rebuilt both levels from synthesis to GDS, ECO rounds
included, ran the ``signoff`` command at the partition and at the top, and
then the project's own checks. It started at 03:28 and ended at 05:02 UTC
(1 h 34 min, beside other runs on the same machine).

1. Verdicts
===========

Every step passed, as the script printed it.

.. code-block:: text

   PASS  phlox_part              531 s  SIGNOFF PASS phlox_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  phlox_top              1015 s  SIGNOFF PASS phlox_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  scan-shift              142 s  SCAN_SHIFT PASS: 36 chains
   PASS  reset-sim                 1 s  RESET_SIM PASS
   PASS  reset-final              32 s  RESET_SIM PASS
   PASS  bin-latency              10 s  BIN_LATENCY PASS: group 0 3, group 1 3, group 2 3, group 3 3 (cycles, 3 required)
   PASS  flat-timing              59 s  FLAT_TIMING DONE: 4 sessions in 59 s, 0 port group misses
   PASS  floorplan                 3 s  PASS  0 failed

   all steps passed

``signoff run signoff/<level>.toml --release`` on the same build followed,
at both levels:

.. code-block:: text

   SIGNOFF PASS phlox_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS phlox_top: 31 passed; not applicable: frozen, rebuilt, faults

At a release the partition's mutant draw counts the main bench alone, which
leaves survivor 7 (86.7%, bar 85%), and DRC leaves out the kit's extra
rules above 10,000 cells. Density was not checked.

2. Agreement with the closure runs
==================================

The flow repeats exactly with its pinned thread counts. The final netlists
of both levels and the top's DEF were byte for byte those of runs R09 and
R11, the final reports gave the same slack, and every sign-off figure was
equal, except the partition's mutant score. That one was 90.0% in R12 against
86.7% in R09, because the partition's extra bench was added after R09. The
flat timing data of the fast corner were identical. The README's figures
therefore stand as measured in R09 and R11 and repeated here.

The table below gives the main figures of R12.

============================== ============ ============
Figure                         phlox_part   phlox_top
============================== ============ ============
Setup slack, sign-off (ns)     +0.225       +0.362
Hold slack, sign-off (ns)      +0.051       +0.053
Static IR drop                 0.101%       0.176%
Power (mW)                     18.30        94.74
Mutants caught (all draw)      90.0%        93.3%
============================== ============ ============

Flat timing of both levels read setup +0.362 ns and hold +0.047 ns, with no
port group outside budgets version 2.

.. ============================================================================
.. r10_top_closure.rst
.. Top on the restructured estimator and the R09 partition
.. ============================================================================

============================================================
R10: top on the restructured estimator and the R09 partition
============================================================

R10 rebuilt the top from synthesis on the partition views of R09, with the
restructured ratio estimator and the flow that times every repair at
sign-off's corners. The run is ``make top`` at commit 1500991 (the flow of
2aa6f1c), followed by ``signoff run signoff/phlox_top.toml --record`` and
``scripts/flat_timing.sh``. Setup closed. Sign-off failed only because the
setup row of R07 was still pending, and flat timing found one hold budget
miss.

1. Causes and changes
=====================

R07 missed setup by 0.407 ns at sign-off on the estimator's divider, where
the flow's nominal extraction read +0.08 ns. Three changes followed:

- The estimator registers the magnitude of the numerator and the divisor
  one cycle ahead of the divider load, and picks each radix-4 digit from a
  carry tree rather than the sign of a full subtraction. Latency stays at 33
  cycles. At placement, on the R07 flow, worst setup went from -0.161 to
  +0.067 ns.
- Every repair and ECO times at sign-off's corners (``runs/r09_partition_v2.rst``).
- The top repairs every net to 1.0 ns of slew. In R07 the scan wires to the
  partitions ran on one ``sg13g2_buf_1`` each at 1.8 ns of slew.

2. Flow against sign-off
========================

The table below sets the flow's final report beside sign-off's slack check
on the same database.

========================= ============ =========== ==========
Figure                    Flow (ns)    Sign-off    Gap (ps)
                                       (ns)
========================= ============ =========== ==========
Setup, slow corner        +0.368       +0.368      0
Hold, fast corner         +0.041       +0.053      12
========================= ============ =========== ==========

The flow reads hold 12 ps worse than sign-off, because it loads both
corners in one session. Both gaps are within 50 ps, so the top's ECO keeps
10% of slew and capacitance margin and a setup margin of 0.1 ns for the
long spine wires that each round reroutes.

3. Sign-off
===========

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 311 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           phlox_top:slack:setup/func/slow_1p08V_125C: remove the row
   PASS  drc          3 of 3 items passed, 1121 s
   SIGNOFF FAIL phlox_top (not signed off): 29 passed; failed: slack

The row was removed (commit e316d3b). The worst setup path is now inside
the divider step (``divisor_triple[2]`` to ``g_divider[0].shifted[22]``,
+0.368 ns), and the worst hold path is the first bin stage of group 2
(+0.053 ns at the fast corner).

4. Flat timing
==============

Flat timing met setup and hold in every session, and every port group met
budgets version 2 except one.

.. code-block:: text

   u_part2  bin_*   30  0  +7.622  +0.104  +3.707  -0.025  MISS

At the fast corner the earliest data into ``u_part2``'s bin inputs arrives
25 ps before the mean clock at the partition's registers, against a minimum
input delay of 0 ns. The flat hold of those paths is +0.104 ns, so the miss
is in the share of the budget and not in the path. The top's hold repair
sees the partition through its Liberty view, which carries the inside hold
requirement but not the budget. The top's ECO now asks 0.15 ns more hold at
the partition clock pins (``flow/phlox_top/eco.tcl``), which moves the
outside share of the tightest group (flat hold less budget figure, about
0.13 ns) past the budget. Run R11 follows.

5. Figures
==========

The table below compares R10 with R07.

============================== ============ ============
Figure                         R07          R10
============================== ============ ============
Setup, sign-off (ns)           -0.407       +0.368
Hold, sign-off (ns)            +0.049       +0.053
Static IR drop                 0.117%       0.176%
Power (mW)                     95.5         94.7
Cells only (um2)               364,580      379,747
Utilization (plan's measure)   39.0%        40.1%
Logic cells (plan's count)     19,378       19,705
DRC, LVS, antennas             clean        clean
============================== ============ ============

The cell area grew by 15,167 um2, mostly buffers of the 1.0 ns slew repair.

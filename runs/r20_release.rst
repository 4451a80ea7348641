.. ============================================================================
.. r20_release.rst
.. Release run of release 1.3
.. ============================================================================

=======================================
R20: release run of release 1.3
=======================================

R20 is ``make release RUN=R20`` on a clean clone of commit 2b91dff with an
empty ``build/``. It ran in one pass from 14:24 to 18:10 UTC (3 h 46 min),
exited with status 0, and the checkout was not changed during the run. The
one file of the checkout that the run writes, the generated
``runs/flat_timing.rst``, differs from the committed copy only in the
commit named in its header, and is committed with this record.

============ ========================================================
Time (UTC)   Steps
============ ========================================================
14:24-15:15  Partition: synthesis to GDS, its views and abstract
15:15-16:42  Top: synthesis to the routed ``6_final.odb``, with the
             partition's sign-off phase (four threads a side) from
             about 15:15
16:42-17:06  The ECO's top (``6_1_function`` at 16:55), its GDS and
             views, the hand-off files
16:05-16:49  Partition phase ends: ``phlox_part`` at 16:05,
             ``phlox_part_eco`` at 16:11, and ``signoff run --release``
             of ``phlox_part_eco`` at 16:49
17:06-17:45  Top phase: ``phlox_top`` and ``phlox_top_eco``, then the
             reference check
17:44-18:10  Own checks, and ``signoff run --release`` of
             ``phlox_top_eco`` beside them
============ ========================================================

Every sign-off figure of R20 equals that of the development run R19
(``runs/r19_clock_power.rst``), which built the same stage inputs on R18's
build: a comparison of the ``report.json`` figures of all four
configurations differs only in the bench's run time.

1. Verdicts
===========

``scripts/signoff_all.sh`` printed, in its partition and top phases:

.. code-block:: text

   PASS  phlox_part_eco         3323 s  SIGNOFF PASS phlox_part_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  phlox_part             2992 s  SIGNOFF OPEN phlox_part (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   PASS  release-part           2297 s  SIGNOFF PASS phlox_part_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
   all steps passed
   PASS  phlox_top_eco          2306 s  SIGNOFF PASS phlox_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  phlox_top              2120 s  SIGNOFF OPEN phlox_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
   PASS  reference                77 s  REFERENCE PASS
   PASS  scan-shift              286 s  SCAN_SHIFT PASS: 36 chains
   PASS  reset-sim                 1 s  RESET_SIM PASS
   PASS  reset-final              77 s  RESET_SIM PASS
   PASS  bin-latency              15 s  BIN_LATENCY PASS: group 0 3, group 1 3, group 2 3, group 3 3 (cycles, 3 required)
   PASS  models-func             151 s  SHIFT_MODELS PASS: 12 sessions in 151 s
   PASS  models-shift            147 s  SHIFT_MODELS PASS: 12 sessions in 147 s
   PASS  flat-timing             115 s  FLAT_TIMING DONE: 4 sessions in 115 s, 0 port group misses
   PASS  floorplan                30 s  PASS  0 failed
   PASS  antenna-strict            0 s  ANTENNA_STRICT: PASS 0 markers
   PASS  release-top            1534 s  SIGNOFF PASS phlox_top_eco: 32 passed; not applicable: rebuilt, faults
   all steps passed

The frozen configurations end OPEN on the rows of ``signoff/pending`` for
the estimate run's fault of the frozen RTL, and pass as ``make signoff``
requires (``doc/checks.rst``, section 9.2). The top's ``levels`` check
passed in both ``phlox_top_eco`` runs, which read the partition's report of
the same patched copy. The ECO's frozen check counted 2 cells added, 0
removed, resized or moved, and 24 nets routed again. Every check of the
``record`` step passed against ``runs/signoff.csv``, which holds R19's
figures, and no ``--record`` run was made.

The reference check's 24 rows lie within 0.96 ps of sign-off's mean
arrival. An excerpt of ``build/handoff/phlox_top/phlox_top.reference.txt``:

.. code-block:: text

   Level       Mode   Clock     Corner Registers  Mean (ns)  Arrival (ns)  Residual (ps)  Result  Register
   phlox_top   func   clk       slow        2196   3.151532      3.151554          +0.02  pass    u_ratio_estimator.g_lags.energy[33]$_DFFE_PN0P_/CLK
   phlox_top   func   clk       typ         2196   1.963805      1.963791          -0.01  pass    u_ratio_estimator.g_lags.setup_energy[26]$_DFFE_PN0P_/CLK
   phlox_top   func   clk       fast        2196   1.318012      1.318023          +0.01  pass    u_ratio_estimator.g_lags.op_positive[19]$_DFFE_PN0P_/CLK
   phlox_top   func   ring_clk  slow          87   1.303760      1.303791          +0.03  pass    u_ring_node.reply_data[12]$_DFFE_PP_/CLK

The floorplan check's utilization lines:

.. code-block:: text

   PASS  phlox_part utilization    50.8% (target 52% +/- 2), cells 327,000 um2 and SRAMs 159,440 um2 over 957,677 um2
   MISS  phlox_top  utilization    39.1% (target 52% +/- 2), cells 365,966 um2 and SRAMs 142,669 um2 over 1,301,620 um2

2. Figures
==========

The table gives the sign-off figures of R20 (``report.json`` of each run,
worst over both modes and the slow and fast corners; power on the bench's
workload at the typical corner) beside those of the release run R18 of
release 1.2.

================================ ============ ============ ============ ============
Figure (sign-off)                phlox_part   phlox_part   phlox_top    phlox_top
                                 ECO R18      ECO R20      ECO R18      ECO R20
================================ ============ ============ ============ ============
Setup slack (ns)                 +0.225       +0.066       +0.134       +0.248
Hold slack (ns)                  +0.051       +0.048       +0.052       +0.051
Power (mW)                       18.30        15.21        94.84        78.59
Clock power (mW)                 7.06         4.02         10.43        6.66
Static IR drop, VDD              0.101%       0.076%       0.178%       0.148%
Cell area (um2)                  338,968      327,000      374,467      365,966
Logic cells                      17,383       17,383       19,845       19,845
Mutants caught (all draw)        90.0%        90.0%        93.3%        93.3%
Mutants caught (control draw)    100%         100%         95.0%        95.0%
Line and branch coverage         100%, 100%   100%, 100%   100%, 100%   100%, 100%
================================ ============ ============ ============ ============

The top's power is that of the top with its four partitions. It is 17.1%
below R18's, against the limit of 85.3 mW (10% below). The frozen
``phlox_top`` run gave setup +0.248 ns, hold +0.051 ns and 78.59 mW on the
frozen top's layout. The bench gave 2,048 cycles per dwell and a correction
latency of 33 cycles at both levels.

The partition's release run counts the design's own bench alone: 86.7%
(survivors 7, 16, 17 and 22). The partition's sign-off draw, with the extra
partition reset bench, catches 7 (survivors 16, 17 and 22). The top's
survivors are 15 and 21 (all draw) and 105 (control draw), as in R18.

Flat timing (``runs/flat_timing.rst``, regenerated by R20) gives setup
+0.248 ns (slow, ``func``) and +2.965 ns (slow, ``shift``), hold +0.035 ns
(fast), and no port group misses its budget. The least budget slack of each
instance, setup / hold, is +1.246 / +0.109 ns (``u_part0``), +1.302 /
+0.067 ns (``u_part1``), +0.391 / +0.119 ns (``u_part2``) and +1.061 /
+0.103 ns (``u_part3``).

3. Layout
=========

The picture shows the ECO's routed top of R20
(``runs/images/phlox_top_r20.png``, ``scripts/layout_picture.py`` on
``build/phlox_top_eco/6_final.def`` with the partition's abstract). The
smaller tree buffers and the two ECO cells cannot be told apart at this
scale.

.. image:: images/phlox_top_r20.png
   :width: 450

4. Not run
==========

The frozen configurations end OPEN on the rows of ``signoff/pending``, so
``signoff run --release`` was not run on them. The strict antenna check
read the ECO's flat GDS only, not the frozen top's.

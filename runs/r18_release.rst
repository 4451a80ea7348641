.. ============================================================================
.. r18_release.rst
.. Release run of release 1.2
.. ============================================================================

=======================================
R18: release run of release 1.2
=======================================

R18 is ``make signoff RUN=R18`` on a clean clone of commit 5bbf2da with an
empty ``build/``. It rebuilt both levels from synthesis to GDS, the top's
ECO rounds and antenna stage included, and the functional ECO of ``eco/``
on the routed top, and wrote every hand-off view. It stopped twice on
faults of the build's own steps. Each was fixed on the main branch, the
same checkout was moved to the fix, and ``make signoff RUN=R18`` went on
from the same build:

============ ========= ====================================================
Time (UTC)   Commit    Steps
============ ========= ====================================================
02:59-05:26  5bbf2da   Partition (02:59 to 03:44, views included), top
                       (03:45 to 05:15, views included), the ECO's
                       ``6_1_function`` (to 05:25); stopped in the ECO's
                       final stage, whose extraction runs ``signoff`` on the
                       ECO's configuration and found no patched design file
05:31-05:43  f3f7345   The ECO's final stage (now with the patched copy as
                       an order-only prerequisite), its extraction, GDS and
                       views, then ``make handoff``, which stopped in
                       ``scripts/check_reference.sh``: the top's ``clk``
                       register lay +5.17 ps from the mean at the typical
                       corner, against 5 ps (run H6 of ``doc/checks.rst``)
05:53-07:41  a4e6803   The hand-off's files, and ``scripts/signoff_all.sh``
                       with the reference check as one of its steps
07:46-07:50  9fa11a1   ``make handoff``: resolved SDC files for each corner
                       and the reference check
============ ========= ====================================================

Every stage compares a checksum of its inputs, and the fixes changed no
input of a stage: the first changed a prerequisite of ``make`` alone, the
second and third the hand-off and the script around the sign-off runs. No
stage of the partition or the unpatched top ran twice. The ECO's final
stage did, since ``make`` deleted its database when the extraction after
it failed, and the correction of the ECO top's timing models, a rule that
``make`` judges by file dates, ran again in each resumption and wrote the
same files. Against the development run R17, built at the same content on
R16's build, the partition's and both tops' netlists (``6_final.v``), DEF
files, the top's ``5_4_eco.odb``, the ECO's ``6_1_function.odb``, the LEF
abstracts and every corrected timing model of both levels are byte for
byte equal. The synthesized netlists differ only in the source paths of
their attributes. The partition's GDS and the ECO's flat top GDS differ
from R17's only in the date fields of the library and structure records
(206 and 328 structures).

``signoff run signoff/<level>.toml --release`` judged the same build at
``phlox_part_eco`` (from 06:01 to 06:58, beside the sign-off runs) and
at ``phlox_top_eco`` (from 07:25, after the top's sign-off runs, to
07:53), in the checkout of a4e6803, whose files read by ``signoff`` are
those of 9fa11a1.

1. Verdicts
===========

``scripts/signoff_all.sh`` printed:

.. code-block:: text

   PASS  phlox_part_eco         2574 s  SIGNOFF PASS phlox_part_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  phlox_part             2347 s  SIGNOFF OPEN phlox_part (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   PASS  phlox_top_eco          2672 s  SIGNOFF PASS phlox_top_eco: 32 passed; not applicable: rebuilt, faults
   PASS  phlox_top              2674 s  SIGNOFF OPEN phlox_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
   FAIL  reference                65 s  REFERENCE FAIL: see the tables in /work/r18/build/handoff/*/*.reference.txt
   PASS  scan-shift              303 s  SCAN_SHIFT PASS: 36 chains
   PASS  reset-sim                 2 s  RESET_SIM PASS
   PASS  reset-final              72 s  RESET_SIM PASS
   PASS  bin-latency              16 s  BIN_LATENCY PASS: group 0 3, group 1 3, group 2 3, group 3 3 (cycles, 3 required)
   PASS  models-func             198 s  SHIFT_MODELS PASS: 12 sessions in 198 s
   PASS  models-shift            194 s  SHIFT_MODELS PASS: 12 sessions in 193 s
   PASS  flat-timing             108 s  FLAT_TIMING DONE: 4 sessions in 108 s, 0 port group misses
   PASS  floorplan                28 s  PASS  0 failed
   PASS  antenna-strict            0 s  ANTENNA_STRICT: PASS 0 markers
   failed: reference

``make handoff`` at 9fa11a1 on the same build rewrote the hand-off with a
resolved SDC file for each mode and corner, and its reference check passed.
An excerpt of ``phlox_top.reference.txt``:

.. code-block:: text

   Level       Mode   Clock     Corner Registers  Mean (ns)  Arrival (ns)  Residual (ps)  Result  Register
   phlox_top   func   clk       slow        2196   2.338476      2.338615          +0.14  pass    u_timing_loops.readback_data[1]$_DFF_PN0_/CLK
   phlox_top   func   clk       typ         2196   1.481001      1.481083          +0.08  pass    u_ratio_estimator.g_lags.setup_energy[15]$_DFFE_PN0P_/CLK
   phlox_top   func   clk       fast        2196   1.012235      1.012231          -0.00  pass    u_timing_loops.gain_low[11]$_DFFE_PN0P_/CLK
   phlox_top   func   ring_clk  slow          87   1.185147      1.184984          -0.16  pass    u_ring_node.reply_data[16]$_DFFE_PP_/CLK
   phlox_top   func   ring_clk  typ           87   0.744148      0.743749          -0.40  pass    u_ring_node.reply_data[16]$_DFFE_PP_/CLK
   phlox_top   func   ring_clk  fast          87   0.499577      0.499135          -0.44  pass    u_ring_node.reply_data[16]$_DFFE_PP_/CLK
   REFERENCE DONE: 2 levels in 91 s
   REFERENCE PASS

The ``shift`` rows equal the ``func`` rows, and the partition's 12 rows lie
within 0.19 ps (the table of ``doc/integration.rst``, section 8.5).

``signoff run --release``:

.. code-block:: text

   SIGNOFF PASS phlox_part_eco: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS phlox_top_eco: 32 passed; not applicable: rebuilt, faults

2. Figures
==========

The table gives the sign-off figures of R18 (``report.json`` of each run,
worst over both modes and the slow and fast corners) beside those of the
release run R16 of release 1.1. The frozen ``phlox_part`` run, on the same
layout, gave the same layout figures as ``phlox_part_eco``.

================================ ============ ============ ============ ============
Figure (sign-off)                phlox_part   phlox_top    phlox_top    phlox_top
                                 R18 ECO      R16          R18 frozen   R18 ECO
================================ ============ ============ ============ ============
Setup slack (ns)                 +0.225       +0.160       +0.130       +0.134
Hold slack (ns)                  +0.051       +0.050       +0.052       +0.052
Static IR drop, VDD              0.101%       0.176%       0.178%       0.178%
Power (mW)                       18.30        94.744       94.841       94.841
Cell area (um2)                  338,968      373,908      374,445      374,467
Logic cells                      17,383       19,705       19,705       19,845
Mutants caught (all draw)        90.0%        93.3%        not drawn    93.3%
Mutants caught (control draw)    100%         95.0%        not drawn    95.0%
Line and branch coverage         100%, 100%   100%, 100%   not measured 100%, 100%
================================ ============ ============ ============ ============

The partition's figures equal R16's. The ECO's frozen check against the
unpatched top counted 2 cells added, 0 removed, 0 resized, 0 moved and 18
nets routed again. The ECO's top has 140 logic cells more than the frozen
top by sign-off's count, because sign-off counts the logic cells of its own
synthesis of each RTL: the patched RTL synthesizes to 19,845 and the frozen
to 19,705, where the layouts differ by the two ECO cells.

``signoff run signoff/phlox_part.toml --record`` on the partition of R18
(03:54 to 04:24, checkout of 5bbf2da, beside the top's layout) ended
SIGNOFF OPEN on the listed rows and wrote the frozen partition's 16 figures
to ``runs/signoff.csv``, which came out unchanged: the rows of R13 hold the
same values.

The partition draw at a release counts the design's own bench alone, 86.7%
(26 of 30, survivors 7, 16, 17 and 22); the draw with the extra partition
reset bench, 90.0%, catches 7. The top's survivors are 15 and 21 (all
draw) and 105 (control draw), those of release 1.1.


The own checks read the ECO's top. Flat timing (``runs/flat_timing.rst``,
generated by this run) read setup +0.134 ns (slow, ``func``) and +2.334 ns
(slow, ``shift``) and hold +0.045 ns (fast), with no port group outside
budgets version 2; the least budget slack is +0.428 ns of setup
(``u_part2``) and +0.087 ns of hold, as in R17. The floorplan check read
the partition's utilization as 52.0% and the top's as 39.7% (cells
374,467 um2 and SRAMs 142,669 um2 over 1,301,620 um2), the listed miss, and
failed nothing else. The strict antenna check of the ECO's flat GDS ran
beside the partition's sign-off runs (05:57 to 06:40 UTC, four threads)
and passed with 0 markers; the top holds the 78 diodes of R17 (424.6 um2).
Both modes of the model comparison passed on the ECO's top, as in R17.

3. Layout
=========

The picture shows the ECO's routed top of R18
(``runs/images/phlox_top_r18.png``, ``scripts/layout_picture.py`` on
``build/phlox_top_eco/6_final.def`` with the partition's abstract). At this
scale it cannot be told from R17's: the two ECO cells and the 20 strict
diodes are a few micrometres wide.

.. image:: images/phlox_top_r18.png
   :width: 450

4. Not done
===========

R18 is not one pass from the clean checkout to the verdicts: it was resumed
twice on the same build, as the first table gives, and no release run has
built commit 9fa11a1 in one pass. The frozen configurations end OPEN on the
rows of ``signoff/pending``, so ``signoff run --release`` was not run on
them. The strict antenna check read the ECO's flat GDS only, not the frozen
top's.

.. ============================================================================
.. r17_models_eco.rst
.. R17: corrected models, antenna rule and the functional ECO
.. ============================================================================

=====================================================
R17: corrected models, antenna rule and the ECO
=====================================================

R17 is a development run on the main branch, not a release run. It started
from the build of the release run R16 and restarted each stage whose inputs
changed: the partition's views (commit 6f3e9c5), the whole top from
synthesis on the corrected partition models, the top's antenna stage with
the rule of commit 50de8bf, and the functional ECO of commits de2275b,
ce3810b and ef1c54d in ``build/phlox_top_eco``. The partition's layout is
R16's. The sign-off runs read the working tree of commit ef1c54d with the
rows of ``signoff/pending`` of commit 855306b and later.

1. Timing models
================

The raw models of R16 (release 1.1) read more slack than their netlists at
every input, by the derates that ``write_timing_model`` sets aside and, at
the reset inputs, by the capture latency that it credits to their
``set_max_delay -ignore_clock_latency`` bounds. ``flow/correct_models.sh``
now moves each setup and hold value by that excess plus 1 ps. The table
gives the excess of ``scripts/shift_models.sh`` per level and mode over the
three corners, on R16's models and on R17's, as the least and the most over
every port, clock and edge. Positive is more slack than the netlist.

========== ====== ================= ===================== =====================
Level      Mode   Figure            R16 (ns)              R17 (ns)
========== ====== ================= ===================== =====================
phlox_part func   input setup       +0.0155 to +1.3110    -0.0010 to -0.0010
phlox_part func   input hold        +0.0143 to +0.1571    -0.0010 to -0.0010
phlox_part func   output arrivals   -0.0016 to +0.0018    -0.0000 to +0.0001
phlox_part shift  input setup       +0.0155 to +1.4535    -0.0010 to -0.0010
phlox_part shift  input hold        +0.0143 to +0.1571    -0.0010 to -0.0010
phlox_part shift  output arrivals   -0.0016 to +0.0018    -0.0000 to +0.0001
phlox_top  func   input setup       +0.0191 to +1.6176    -0.0010 to -0.0010
phlox_top  func   input hold        +0.0191 to +0.1601    -0.0010 to -0.0010
phlox_top  func   output arrivals   -0.0009 to +0.0010    -0.0000 to +0.0001
phlox_top  shift  input setup       +0.0191 to +2.3381    -0.0010 to -0.0010
phlox_top  shift  input hold        +0.0191 to +0.1601    -0.0010 to -0.0010
phlox_top  shift  output arrivals   -0.0009 to +0.0010    -0.0000 to +0.0001
========== ====== ================= ===================== =====================

The most at each R16 input setup row is ``rst_n``. At ``ring_clk`` the
partition's raw model read +0.383 ns at ``ring_rst_n`` and the top's
+0.676 ns (slow corner). The earlier comparison reported these as +383 ps
and -272 ps (R14): the second took the reference register's 0.95 ns off the
top's reset inputs, whose delay counts from the clock source. Both modes
fail on R16's models (M9 of ``doc/checks.rst``) and pass on R17's at both
levels, on the frozen top and on the ECO's top:

.. code-block:: text

   SHIFT_MODELS PASS: 12 sessions in 182 s     (func, R17 frozen top)
   SHIFT_MODELS PASS: 12 sessions in 219 s     (shift, R17 frozen top)
   SHIFT_MODELS PASS: 12 sessions in 199 s     (func, ECO top)
   SHIFT_MODELS PASS: 12 sessions in 193 s     (shift, ECO top)

2. Top rebuilt on the corrected partition models
================================================

The corrected partition models raise every hold value at the partition's
inputs by 14 to 157 ps and every setup value by 15 ps or more, and the
``rst_n`` setup values by 1.3 to 1.5 ns. The top was synthesized and laid
out again on them. The clock tree stage placed 438 hold buffers (R16's
flow 429). The table compares the top's final databases.

================================ ============ ============ ============
Figure                           R16          R17 frozen   R17 ECO
================================ ============ ============ ============
Flow report setup slack (ns)     +0.162       +0.130       +0.134
Flow report hold slack (ns)      +0.052       +0.052       +0.052
Strict antenna diodes            3            20           20
Diodes in all (area, um2)        72 (391.9)   78 (424.6)   78 (424.6)
================================ ============ ============ ============

The antenna rule judged 1,887 gates across macro edges of R17's routed top
and put diodes beside the 20 at 180 or more. After routing no gate was at
180 or more, and detailed routing ended with 0 violations.

3. Functional ECO
=================

``flow/phlox_top/function_eco.tcl`` found ``u_timing_loops.readback_issue``
driven by ``_20451_`` (``sg13g2_nor2_1``), removed 19 fill cells within
12 um of it, and placed ``eco_readback_issue`` (``sg13g2_a21o_1``) at
(864.00, 1,251.18) with every other cell locked:

.. code-block:: text

   ECO: readback_issue driven by _20451_ (sg13g2_nor2_1)
   ECO: 19 fill cells removed within 12 um of the driver
   ECO: eco_readback_issue placed at (864.00, 1251.18), 0 other cells moved

Detailed routing of the three touched nets ended with 0 violations and
OpenROAD's antenna check with none.

4. Sign-off and own checks
==========================

The table gives the verdicts of R17.

=============================== ===================================================
Run                             Verdict
=============================== ===================================================
``phlox_part`` (frozen RTL)     FAIL before the coverage and gate-level rows were
                                listed: 26 passed, bench and mutants open, coverage
                                and gatesim failed on the estimate run
``phlox_part_eco``              SIGNOFF PASS, 29 passed, setup +0.225, hold
                                +0.051 ns, 18.30 mW (recorded with ``--record``)
``phlox_top`` (frozen RTL)      see section 5
``phlox_top_eco``               see section 5
Scan shift, ECO top             PASS, 36 chains
Reset simulation, patched RTL   PASS
Reset simulation, ECO netlists  PASS
Bin latency                     PASS, 3 cycles in all four groups
Models, both modes, ECO top     PASS
=============================== ===================================================

The partition draw on the patched RTL caught 86.7% by the design's own
bench (control 100%), with survivors 16, 17 and 22 as in release 1.1.

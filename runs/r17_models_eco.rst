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
flow 429). The table compares the top's sign-off figures (``signoff``, worst over
both modes and the slow and fast corners).

================================ ============ ============ ============
Figure                           R16          R17 frozen   R17 ECO
================================ ============ ============ ============
Setup slack (ns)                 +0.160       +0.130       +0.134
Hold slack (ns)                  +0.050       +0.052       +0.052
Power (mW)                       94.744       94.842       94.841
Cell area (um2)                  373,908      374,445      374,467
Strict antenna diodes            3            20           20
Diodes in all (area, um2)        72 (391.9)   78 (424.6)   78 (424.6)
================================ ============ ============ ============

The antenna rule judged 1,887 gates across macro edges of R17's routed top
and put diodes beside the 20 at 180 or more. After routing no gate was at
180 or more, and detailed routing ended with 0 violations.

3. Functional ECO
=================

The first ECO run put one ``sg13g2_a21o_1`` on the net
``u_timing_loops.readback_issue``. Sign-off's equivalence and RTL checks
then failed on one register, and the estimate run failed on the final
netlist at gate level:

.. code-block:: text

   FAIL  equiv  fail registers: 1 of 2283 registers' next states differ from the synthesised netlist: u_timing_loops.readback_pending

Synthesis had built that register's clear apart from the net, as an
``sg13g2_o21ai_1`` at its D pin, ``D = ~((~readback_pending | issue) &
~readback_request)``. The script now also puts an ``sg13g2_or2_1`` into the
issue input of that gate, which it finds from the register and checks for
that form. The second run:

.. code-block:: text

   ECO: readback_issue driven by _20451_ (sg13g2_nor2_1)
   ECO: readback_pending D from _22456_, issue term net8066 on A2
   ECO: 23 fill cells removed within 12 um of the drivers
   ECO: eco_readback_issue placed at (864.00, 1251.18), 0 other cells moved
   ECO: eco_readback_clear placed at (874.08, 1247.40), 0 other cells moved

Detailed routing of the touched nets ended with 0 violations and OpenROAD's
antenna check with none. Sign-off's ``frozen`` check against the unpatched
top counted 2 cells added, 0 removed, 0 resized, 0 moved and 18 nets routed
again, within the goals of ``signoff/phlox_top_eco.toml``. The flow's report on the ECO's extraction gave
setup +0.134 ns and hold +0.052 ns.

4. Sign-off and own checks
==========================

The table gives the verdicts of R17. The own checks read the ECO's top and
the patched RTL, as ``make signoff`` does.

=============================== ===================================================
Run                             Verdict
=============================== ===================================================
``phlox_part`` (frozen RTL)     Run before the coverage and gate-level rows were
                                listed: 26 passed, bench and mutants open,
                                coverage and gatesim failed on the estimate run
``phlox_top`` (frozen RTL)      SIGNOFF OPEN, 25 passed, open: bench, coverage,
                                mutants, gatesim, levels (recorded)
``phlox_part_eco``              SIGNOFF PASS, 29 passed, setup +0.225, hold
                                +0.051 ns, 18.30 mW (recorded)
``phlox_top_eco``               SIGNOFF PASS, 31 passed (frozen, equiv, rtl,
                                goals and levels among them), recorded
Scan shift, ECO top             PASS, 36 chains
Reset simulation, patched RTL   PASS
Reset simulation, ECO netlists  PASS
Bin latency                     PASS, 3 cycles in all four groups
Models, both modes, ECO top     PASS
Flat timing, ECO top            PASS, 0 budget misses (``runs/flat_timing.rst``)
Floorplan check, ECO top        PASS, 0 failed, utilization 39.7% (miss, listed)
Strict antenna, ECO flat GDS    PASS, 0 markers
=============================== ===================================================

Flat timing of the ECO's top with the partition: setup +0.134 ns (slow
func), +2.334 ns (slow shift), hold +0.045 ns (fast), 0 violators. The
table gives the least budget slack of each instance over every group,
corner and mode, against R16 (``runs/flat_timing.rst`` of commit 855306b).
The corrected partition models raised the hold requirements at the
partition's inputs, and the top's hold repair left more margin there.

======== ============== ============== ============= =============
Instance Setup R16 (ns) Setup R17 (ns) Hold R16 (ns) Hold R17 (ns)
======== ============== ============== ============= =============
u_part0  +1.266         +1.255         +0.060        +0.126
u_part1  +1.126         +1.094         +0.060        +0.091
u_part2  +0.453         +0.428         +0.068        +0.087
u_part3  +1.044         +0.961         +0.092        +0.120
======== ============== ============== ============= =============

The draw on the patched RTL left the survivors of release 1.1: partition
16, 17 and 22 (86.7% by the design's own bench, control 100%) and top 15,
21 and 105. The layout picture shows the ECO's routed top; at this scale
the two ECO cells and 20 diodes cannot be seen.

.. image:: images/phlox_top_r17_eco.png
   :width: 450

5. Not done
===========

No release run was made, so release 1.2 is not declared. The frozen
partition configuration was not run again after its coverage and gate-level
rows were listed. ``signoff run --release`` was not run. The strict antenna
check was run on the ECO's flat GDS only, not on the frozen top's.

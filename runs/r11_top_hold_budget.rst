.. ============================================================================
.. r11_top_hold_budget.rst
.. Top ECO for the partitions' hold budget, sign-off pass
.. ============================================================================

============================================
R11: top ECO for the partitions' hold budget
============================================

R11 is R10 with one more step in each ECO round of the top: a delay cell
beside every partition input that has little hold slack. The run restarted
at the first ECO round (``make top`` at commit 4454371), and was followed by
``signoff run signoff/phlox_top.toml --record`` and
``scripts/flat_timing.sh``. Both levels now give SIGNOFF PASS, and every
instance meets budgets version 2 in flat timing.

1. Cause
========

Flat timing of R10 read the bin inputs of ``u_part2`` 25 ps short of their
hold budget at the fast corner (``runs/r10_top_closure.rst``). The budget
asks that outside data change no earlier than the mean clock at the
partition's registers. The partition's Liberty view gives the top only the
inside hold check, which those pins met with 0.18 ns to spare. A hold
uncertainty on the partitions' clock pins was tried first and changed
nothing, because the timer does not apply it to a macro's checks.

2. Change
=========

The ECO step ``Partition hold budget`` in ``flow/phlox_top/eco.tcl`` puts
an ``sg13g2_dlygate4sd1_1`` beside every partition input with less than
0.30 ns of hold slack and more than 1.5 ns of setup slack at the top. The
threshold follows from R10, where a group's budget figure was its top hold
slack less about 0.21 ns. The first round placed 41 cells (bin inputs of
all four instances, most of them on ``u_part1`` and ``u_part2``) and the
second round 2. The cells cost at most 0.35 ns of the bin inputs' 7 ns of
setup slack.

3. Sign-off and flat timing
===========================

.. code-block:: text

   PASS  slack        40 of 40 items passed
   PASS  drc          3 of 3 items passed, 1171 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS phlox_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   FLAT_TIMING fast_func: setup WNS 2.754 ns, TNS 0.000 ns, 0 violators; hold WNS 0.047 ns, ...
   FLAT_TIMING fast_func: 0 port groups miss their budget
   FLAT_TIMING DONE: 4 sessions in 75 s, 0 port group misses

The table below sets the flow's final report beside sign-off's slack check.

========================= ============ =========== ==========
Figure                    Flow (ns)    Sign-off    Gap (ps)
                                       (ns)
========================= ============ =========== ==========
Setup, slow corner        +0.362       +0.362      0
Hold, fast corner         +0.041       +0.053      12
========================= ============ =========== ==========

4. Figures
==========

The table below compares R11 with R10 and R07.

================================ ============ ============ ============
Figure                           R07          R10          R11
================================ ============ ============ ============
Setup, sign-off (ns)             -0.407       +0.368       +0.362
Hold, sign-off (ns)              +0.049       +0.053       +0.053
Flat setup, slow corner (ns)     -0.407       +0.368       +0.362
Flat hold, fast corner (ns)      +0.031       +0.047       +0.047
Budget misses in flat timing     4 (v1)       2 (v2)       0 (v2)
Static IR drop                   0.117%       0.176%       0.176%
Power (mW)                       95.5         94.7         94.7
Cells only (um2)                 364,580      379,747      380,393
Utilization (plan's measure)     39.0%        40.1%        40.2%
Placed cells                     n/a          26,373       26,419
DRC, LVS, antennas               clean        clean        clean
================================ ============ ============ ============

The flat figures of R07 are against version 1, those of R10 and R11
against version 2, and all three use the partition of their own run (R07
and R09).

5. Not checked
==============

Density was not checked and no fill is drawn. The top's mutant draw leaves
survivors 15, 21 and 105, argued in ``tb/README.rst``.

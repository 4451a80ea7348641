.. ============================================================================
.. p0_power.rst
.. P0: where the power of release 1.2 goes
.. ============================================================================

==========================================
P0: where the power of release 1.2 goes
==========================================

P0 changes nothing in the design. It breaks down the power of the layouts of
the release run R18 (release 1.2, commit 9fa11a1): the partition as
``signoff/phlox_part_eco.toml`` judged it, and the top with the functional
ECO as ``signoff/phlox_top_eco.toml`` judged it. The activity is the one
that the sign-off power check used: sign-off's annotation of every pin from
the bench run ``test=workload`` on the final netlist, mode ``func``, corner
``typ_1p20V_25C``, with each level's extracted SPEF. The top takes each
partition at the partition run's own 18.30 mW, as sign-off does.

``scripts/power_report.sh`` makes every table below from a sign-off run's
folder. It runs ``scripts/power_groups.tcl`` in OpenROAD, which reads the
same database, SPEF and annotation as sign-off and writes each instance's
power, and ``scripts/power_units.py``, which groups the instances. Its
totals agree with sign-off's to 0.004 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed          (phlox_part_eco, R18)
         total: 18.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  power        4 of 4 items passed          (phlox_top_eco, R18)
         total: 94.84 mW on the run test=workload, mode func, corner typ_1p20V_25C

   Power by group (mW), total 18.296               (scripts/power_report.sh phlox_part_eco)
   Power by group (mW), total 94.837               (scripts/power_report.sh phlox_top_eco phlox_part_eco)

Both scripts stop with an error rather than print a partial table. On a
netlist cut short, ``scripts/power_units.py`` stopped with ``POWER UNITS
ERROR 15040 instances of the table are not in the netlist``, and
``scripts/power_report.sh`` on a run folder that does not exist stopped with
``POWER ERROR build/signoff/phlox_nothing/layout/final.odb missing``.

1. Groups
=========

The clock network is split into the tree's buffers and inverters (with the
tool's dummy loads), the clock gates, and the register clock pins, which
are the part of each register's power that remains with its data pins held
still. The following table gives both levels.

===================== ============ ======= ============ ======= ===========
Group                 Partition    Share   Top, own     Share   Top with
                      (mW)                 cells (mW)           four parts
===================== ============ ======= ============ ======= ===========
Clock tree buffers    6.480        35.4%   8.886        41.1%   34.81
Clock gates           0.037        0.2%    0.028        0.1%    0.18
Register clock pins   4.161        22.7%   7.183        33.2%   23.83
Registers, rest       2.149        11.7%   1.358        6.3%    9.95
Combinational logic   4.514        24.7%   3.853        17.8%   21.91
SRAM macros           0.928        5.1%    0.315        1.5%    4.03
Fill, taps, diodes    0.026        0.1%    0.018        0.1%    0.12
Total                 18.296       100%    21.641       100%    94.84
===================== ============ ======= ============ ======= ===========

The clock network, buffers, gates and register clock pins together, draws
58% of each partition and 74% of the top's own cells, 58.8 mW of the
94.84 mW. The tree's buffers alone are the largest group at both levels.
Every one of the partition's 500 tree buffers and the top's 469 is an
``sg13g2_buf_16``: ``clock_tree_synthesis`` was given
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and chose the
largest for the root, the levels and the leaves alike (``CTS-0050`` and
``CTS-0051`` in the clock tree log). A leaf buffer drives at most eight
clock pins of 2.9 fF within a 60 um cluster, about 45 fF with its wire,
which an ``sg13g2_buf_4`` (input 3.7 fF, against 17.0 fF) drives with a
slew well inside the 150 ps limit. The tree also holds 129 dummy loads in
the partition (0.434 mW) and 62 at the top (0.294 mW).

2. Units
========

Registers, gates and macros count to the unit of their instance name. A
tree buffer counts to the units of the sinks below it, in proportion to
their number, and other logic to the units of the registers and macros
that it feeds. The following table gives the partition's units.

================ ======== ====== ========= ========= ======= ====== =======
Unit             Tree     Gates  Register  Register  Logic   SRAM   Total
                                 clock     rest
================ ======== ====== ========= ========= ======= ====== =======
u_correlator     3.560    0.005  2.478     0.994     3.545   0      10.583
u_store          1.601    0.016  1.071     0.551     0.541   0.928  4.707
u_record         0.115    0.006  0.048     0.389     0.199   0      0.757
u_ingest         0.288    0.005  0.183     0.141     0.120   0      0.737
u_ring_node      0.326    0      0.280     0.001     0.011   0      0.618
u_regs           0.115    0.005  0.090     0         0.077   0      0.287
Resets, other    0.040    0      0.012     0.073     0.022   0      0.148
Dummy loads      0.434    0      0         0         0       0      0.434
================ ======== ====== ========= ========= ======= ====== =======

The following table gives the top's units in mW, the four partitions as
one row and the four bin pipes as another.

================== ======== ====== ========= ========= ======= ====== =======
Unit               Tree     Gates  Register  Register  Logic   SRAM   Total
                                   clock     rest
================== ======== ====== ========= ========= ======= ====== =======
u_part0..3         0.356    0      0         0         0.010   73.197 73.563
u_ratio_estimator  3.411    0      2.876     0.353     0.997   0      7.637
u_bin_pipe0..3     2.292    0      2.167     0.540     0.872   0      5.872
u_timing_loops     1.622    0.005  1.370     0.136     0.855   0.315  4.301
u_correction_out   0.124    0.017  0.067     0.060     0.659   0      0.927
u_ring_node        0.440    0      0.397     0.007     0.028   0      0.872
u_result_arbiter   0.173    0.003  0.145     0.134     0.265   0      0.719
u_top_regs         0.161    0.003  0.149     0.001     0.126   0      0.439
Resets, other      0.012    0      0.012     0.128     0.042   0      0.194
Dummy loads        0.294    0      0         0         0       0      0.294
================== ======== ====== ========= ========= ======= ====== =======

The correlator is 58% of the partition, and its clock, tree and register
clock pins, is 6.04 mW of its 10.58 mW. At the top the ratio estimator and
the bin pipes, whose registers all run on the ungated clock, draw 13.5 mW
of the 21.6 mW, 10.7 mW of it in their clock.

3. Clock gating
===============

In the partition 1,420 of 2,221 registers (63.9%) are behind a clock gate,
and at the top 578 of 2,283 (25.3%). The following table gives each gate or
ungated root, its registers, and the share of ``clk`` cycles in which the
gate is open in the workload (the toggle rate of its gated clock over that
of its clock).

============================================ ========= ========= ============
Gate or root                                 Level     Registers Open
============================================ ========= ========= ============
``clk``, ungated                             partition 737       100%
``u_record.g_entry[0..2].u_gate``            partition 3 x 296   2.2%, 0%, 0%
``u_correlator.u_sum_gate``                  partition 288       70.7%
``ring_clk``, ungated                        partition 64        100%
``u_store.g_bank[0..1].u_control_gate``      partition 2 x 41    30.9%
``u_store.g_bank[0..1].u_read_gate``         partition 2 x 32    13.3%
``u_ingest.g_skid[0..1].u_gate``             partition 2 x 29    0%
``u_regs.u_response_gate``                   partition 17        0%
``u_ingest.u_config_gate``                   partition 11        0%
``u_regs.u_active_users_gate``               partition 7         0%
``u_regs.u_dwell_len_gate``                  partition 5         0%
``clk``, ungated                             top       1,618     100%
``u_result_arbiter.u_record_gate``           top       234       8.8%
``ring_clk``, ungated                        top       87        100%
``u_timing_loops.u_state_gate``              top       64        8.8%
``u_timing_loops.u_readback_gate``           top       32        0.1%
``u_correction_out.g_entry[0..7].u_gate``    top       8 x 24    0%
``u_correction_out.u_head_gate``             top       24        8.8%
``u_top_regs.u_ki_gate``, ``u_kp_gate``      top       2 x 16    0%
============================================ ========= ========= ============

A gate shown at 0% opens a few times in the whole run (a configuration
write, or a record entry that the workload never fills). The ungated
registers of the top are those of the ratio estimator (674), the bin pipes
(4 x 122), the timing loops outside its two gates and the ring node's core
side. Their data changes in 2.5% (estimator) and 5.7% (bin pipes) of
cycles per register, so most of their 7.2 mW of clock-pin power, and the
tree buffers below the ungated root, is spent on cycles that load the same
value.

4. SRAM use
===========

The following table gives each SRAM's share of cycles with the macro
enabled, writing and reading (the duty of ``A_MEN``, ``A_WEN`` and
``A_REN`` in the annotation).

================================ ======= ======= ======= =====================
SRAM                             Enabled Write   Read    Needed by the function
================================ ======= ======= ======= =====================
Partition dwell store, bank 0    0.309   0.177   0.133   Write 0.177, read at
                                                         most 0.177
Partition dwell store, bank 1    0.309   0.177   0.133   The same
Top estimate SRAM 256x32         0.113   0.112   0.001   See below
Top state SRAM 256x64            0.178   0.090   0.088   See below
================================ ======= ======= ======= =====================

A bin arrives at the partition in 0.707 of the cycles (``bin_valid``), and
the store writes one word in one bank for every two bins (``doc/spec.rst``,
section 2.3), so each bank must write 0.707 / 4 = 0.177 of the cycles, as
it does. Reads of words beyond the dwell or of users without a valid prior
dwell are skipped, which is why reads fall below writes. In every macro
the enable is the sum of the write and read shares, so no SRAM is enabled
without an access, and the four macros of the top draw 0.32 mW and those of
one partition 0.93 mW. The SRAMs are not where the power goes.

5. Datapath toggles
===================

``scripts/datapath_toggles.py`` builds the top bench with tracing, runs
``test=workload`` on the frozen RTL, and counts the toggles of each wide
register group in the cycles whose value its consumer takes (used) and in
the others (unused). The qualifier of each group is the condition under
which its direct consumer takes the value, read from the RTL. The trace is
zero-delay and covers ``u_part0`` and the top over the whole run, 11,587
cycles of ``clk``. The following table gives the widest groups. A rate is
bit toggles per register and cycle, and "same" is the share of loads that
kept the old value.

========================= ===== ====== ========= ======== ======== ====== =====
Group                     Level Bits   Clocking  Used     Unused   Unused Same
                                                 rate     rate     share
========================= ===== ====== ========= ======== ======== ====== =====
Lag products              part  320    every     109.68   0.03     0.0%   46.8%
                                       cycle
of which lag 0            part  64     every     none     15.81    100%   46.9%
                                       cycle     read
Lag sums                  part  288    gated     36.68    0.00     0.0%   0.5%
Dwell write data          part  2x64   gated     15.51    1.34     28.6%  0.9%
Dwell event I and Q       part  3x48   every     7.78     0.00     0.0%   30.3%
                                       cycle
Ingest input register     part  29     every     9.93     0.00     0.0%   29.1%
                                       cycle
Record entries            part  3x888  gated     106.11   0.00     0.0%   0.0%
Bin pipe main data        top   8x232  enable    9.92     0.00     0.0%   0.0%
Arbiter record            top   298    gated     21.09    0.00     0.0%   0.0%
of which unread           top   64     gated     none     2.09     100%   25.0%
                                                 read
Estimator operands,       top   356    enable    6.9 to   0.00     0.0%   25 to
squares, sums, setup                             19.4                     34%
Divider remainders        top   2x82   enable    8.67     0.53     12.1%  25.0%
Loop state write data     top   64     enable    20.53    0.00     0.0%   41.2%
========================= ===== ====== ========= ======== ======== ====== =====

Data toggles in cycles whose result is not used are small. The inputs of
most groups hold between bins, so a register that reloads in an idle cycle
mostly reloads the same value. Four groups do toggle uselessly. The dwell
store's write data register reloads on reads as well as writes, because its
gate opens on every enabled cycle, and 28.6% of its toggles are values that
are never written. The last step of each divider loads a remainder that is
never read (12.1%). Lag 0 is computed, accumulated and carried in each
record, but the top reads lags 1 to 4 only, so the 64 product bits, 48 sum
bits and the arbiter's 64 unread bits toggle for nothing. The record keeps
every field of its specified format, so lag 0 stays. The cost that the
table does show is in the clock. The product, event and ingest registers,
380 flip-flops of the correlator and 173 of the store and ingest, load in
every cycle while 29% of the cycles carry no bin, and 29% to 47% of their
loads keep the old value.

6. Causes in order
==================

The following table gives the causes that P0 finds, largest first, with the
estimate of what removing each would save on the top with its four
partitions. The estimates for the tree come from the clock tree stage of
R18's placements rebuilt with the buffers of commit db13d45, timed with the
placement's wire estimates and the same annotation.

======================================= ================= ==================
Cause                                   Where             Estimated saving
======================================= ================= ==================
Tree built of ``sg13g2_buf_16`` at      Both levels       Partition 3.12 mW
every level                                               each, top 4.22 mW,
                                                          16.7 mW in all
                                                          (17.6%)
Registers on the ungated clock that     Top estimator and Up to 5.0 mW of
load the same value                     bin pipes,        clock pins, and
                                        partition         tree power below
                                        correlator        the root
Dummy loads of the tree                 Both levels       0.35 mW a partition
                                                          and 0.16 mW at the
                                                          top with the new
                                                          buffers
======================================= ================= ==================

The first cause alone reaches the target of 10%, so the tree's buffering is
changed first (commit db13d45) and measured in a full run before any RTL
change is weighed.

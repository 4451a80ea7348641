.. ============================================================================
.. r19_clock_power.rst
.. R19: clock trees sized for power
.. ============================================================================

=================================
R19: clock trees sized for power
=================================

R19 is a development run on the main branch, not a release run. It measures
the one change that P0 ranks first (``runs/p0_power.rst``): both levels'
clock trees with ``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above,
in place of ``sg13g2_buf_16`` at every level (commit db13d45,
``doc/floorplan.rst`` section 9). The RTL, the floorplans and every other
stage are those of release 1.2.

R19 started from a copy of R18's build and restarted at each level's clock
tree stage. It was stopped during the top's global route and started again
as ``make release RUN=R19`` on the checkout of commit cee2166, which adds the
ECO loose ends of commit f423689 (assertion, open pin) and the new
``make signoff`` order, so the partition's sign-off ran while the top was
built. Both partition configurations then failed only the ``record`` check,
on the figures that the change moves (power 15.21 against 18.30 mW, cell
area and excepted endpoints). They were run again with ``--record``, which
renewed their rows of ``runs/signoff.csv``, and the partition's release run
was stopped. The top's two sign-off runs were given ``--record`` in the
run's copy of ``scripts/signoff_all.sh``, a change that was not committed.
R19 is therefore no release run of any commit.

1. Power
========

The table gives the power of each level by group in R18 and R19, from
``scripts/power_report.sh`` on the sign-off runs of the ECO configurations
(same workload, corner and activity source). The estimate is P0's, from the
clock tree stage of R18's placements.

=================================== ========= ========= ========= ==========
Group (mW)                          R18       R19       Change    Estimate
=================================== ========= ========= ========= ==========
Partition, tree buffers             6.480     3.366     -3.114    -3.12
Partition, register clock pins      4.161     4.124     -0.037
Partition, registers rest           2.149     2.137     -0.012
Partition, logic                    4.514     4.587     +0.073
Partition, gates, SRAMs, fill       0.991     0.991     0
Partition total                     18.296    15.206    -3.090
Top's own cells, tree buffers       8.886     4.597     -4.289    -4.22
Top's own cells, other              12.755    13.155    +0.400
Top with four partitions            94.84     78.59     -16.25    -16.7
=================================== ========= ========= ========= ==========

The tree buffers fell by 3.11 mW in the partition, against 3.12 mW
estimated, and by 4.29 mW at the top, against 4.22 mW. Repair added logic at
both levels (partition +0.07 mW, top +0.47 mW), since the slower tree moved
some setup and hold paths. Sign-off gives the top with its four partitions
78.59 mW (``power_mw``), 17.1% below R18's 94.84 mW and within the target of
85.3 mW. Its own clock figure (``clock_power_mw``) fell from 7.06 to
4.02 mW in the partition and from 10.43 to 6.66 mW at the top.

2. Timing and clocks
====================

The table gives the sign-off figures of both levels, the worst over both
modes and the slow and fast corners.

=================================== ========= ========= ========= =========
Figure                              Partition Partition Top R18   Top R19
                                    R18       R19
=================================== ========= ========= ========= =========
Setup slack (ns)                    +0.225    +0.066    +0.134    +0.248
Hold slack (ns)                     +0.051    +0.048    +0.052    +0.051
Clock latency, slow (ns)            1.50      1.78      2.34      3.15
Clock skew (ns)                     0.256     0.364     0.317     0.519
Port register skew (ns)             0.098     0.166     0.088     0.186
Clock-pin slew, typical (ps)        67.6      72.0      107.3     92.5
IR drop                             0.101%    0.076%    0.178%    0.148%
Cell area (um2)                     338,968   327,000   374,467   365,966
=================================== ========= ========= ========= =========

The partition's worst setup path is a scan-data input of
``u_record.rec_data`` (+0.066 ns at the slow corner), which the later,
slower leaves of the new tree moved closer to its launch register's clock.
Its port registers now lie up to 0.166 ns from the mean arrival, within the
0.5 ns that a level with macros allows.

The top's setup slack rose from +0.134 to +0.248 ns and its hold slack
stayed at +0.051 ns. Its tree is 0.81 ns longer at the slow corner, and its
port registers lie up to 0.186 ns from the mean, within the 0.5 ns allowed.
The worst clock-pin slew at the typical corner is 92.5 ps at the top and
72.0 ps in the partition, against the limit of 150 ps.

The flow's final report gave the top a hold slack of +0.000 ns and the
partition a setup slack of +0.121 ns, where sign-off gives +0.051 and
+0.066 ns. The report read the SDC, which measures the mean clock arrival
that port budgets count from, before the extracted parasitics, so it timed
port paths against an estimated reference. Commit 2adf27b reads the SDC
again after the extraction, and on R19's databases the report then gives
sign-off's figures exactly. The ECO stages of both levels still read the
SDC before the extraction, so their repair judges port paths against the
estimated reference (``signoff/pending``, ``eco_port_reference``).

3. Verdicts
===========

The following table gives each step of R19. The partition's runs read the
patched copy of R18's build, the top's the copy that commit cee2166 wrote,
which adds the assertion and the named open pin.

========================== ================================================
Step                       R19
========================== ================================================
phlox_part_eco             SIGNOFF FAIL, 29 passed, failed ``record`` on
                           the moved figures. Run again with ``--record``:
                           SIGNOFF PASS, 29 passed
phlox_part (frozen)        The same ``record`` failure. Run again with
                           ``--record``: SIGNOFF OPEN, 25 passed, open on
                           the listed rows
Partition release bars     Stopped by hand after 588 s, before a
                           verdict, once the pair had failed on ``record``
phlox_top_eco              SIGNOFF FAIL, 30 passed, failed ``levels``
phlox_top (frozen)         SIGNOFF OPEN, 25 passed, open on the listed rows
reference                  PASS, both levels
scan-shift                 PASS, 36 chains
reset-sim, reset-final     PASS
bin-latency                PASS, 3 cycles in all four groups
models-func, models-shift  PASS, 12 sessions each
flat-timing                Setup +0.248 ns (slow, func), hold +0.035 ns
                           (fast), 0 port group misses
floorplan                  PASS, partition 50.8%, top 39.1% (the listed
                           miss)
antenna-strict             PASS, 0 markers
========================== ================================================

The top's ``levels`` check failed because the partition's report came from
the patched copy of R18's build, and ``make eco`` later wrote the copy of
commit cee2166:

.. code-block:: text

   fail phlox_part: build/signoff/phlox_part_eco/report.json says PASS, but
   changed since: build/phlox_top_eco/rtl/phlox_part.sv, build/phlox_top_eco/rtl/timing_loops.sv

Every other check of ``phlox_top_eco`` passed. ``make signoff`` now writes
the patched copy before the partition's sign-off starts (commit ba35105), so
that both levels read the same copy. The least budget slack of each
partition instance in the flat run is +1.246 / +0.109 ns (``u_part0``,
setup / hold), +1.302 / +0.067 ns (``u_part1``), +0.391 / +0.119 ns
(``u_part2``) and +1.061 / +0.103 ns (``u_part3``), against +0.428 /
+0.087 ns at ``u_part2`` as the least of R18 (``runs/flat_timing.rst``).

4. Layout
=========

The picture shows the routed partition of R19
(``runs/images/phlox_part_r19.png``, ``scripts/layout_picture.py`` on
``build/phlox_part/6_final.def``). The floorplan, macros and placement
density are R18's. The smaller tree buffers cannot be told apart at this
scale.

.. image:: images/phlox_part_r19.png
   :width: 450

5. Not done
===========

- No level passed sign-off with the partition's and the top's runs on the
  same patched copy, and no release run was made. Release 1.3 waits for a
  single-pass ``make release`` from a clean checkout.
- The top's release bars ran beside the own checks on the stale partition
  report, and ended SIGNOFF FAIL with 31 passed and only ``levels`` failed,
  as in the top's sign-off run.
- The hold repair of the top's ECO stages saw no violation at the bin port
  paths that the final report then read at +0.000 ns. Both used the
  estimated reference of section 2; sign-off reads +0.051 ns.
- The other causes of P0 (ungated registers of the top's estimator and bin
  pipes, the tree's dummy loads) were not acted on. The target is met
  without them.

.. ============================================================================
.. r08_top_utilization.rst
.. Narrower channel and margins at the top, not adopted
.. ============================================================================

===================================================
R08: narrower channel and margins at the top
===================================================

With the partition frozen at 1,131.36 x 884.52 um, the top square of R07 is
set by the cluster width (two partitions, a 60 um channel and two 20.16 um
margins), and the top reads 39.0% against its 52% target. R08 cut the
channel and the core margin to what the R07 layout shows they carry. The top
was built from synthesis through global routing twice, on the partition
views and placed partition of R07: R08a at commit ba586ff and R08b at commit
3e8d147. Neither is adopted, and the flow settings are back at those of R07.

1. Needs read from R07
======================

The routed top of R07 was read for what the channel, the margins and the
spines carry. The table below lists the findings.

=============================== =============================================
Item                            R07 layout
=============================== =============================================
Channel between the north pair  64 to 70 nets on Metal2 and Metal4 (three on
                                TopMetal1), 90 buffers and 8 diodes
                                (911 um2), no clock buffer
Channel between the south pair  Empty (one diode)
North pins over the channel     82, two tracks apart, 58 on Metal2 and 24 on
                                Metal4
Core margins                    Pins and their jogs only (longest 52 um on
                                Metal2 at the west edge, 18 um on Metal3 at
                                the north edge)
East spine, busiest cut         883 wires on Metal3 and Metal5 at x = 1,250,
                                83% of their tracks after the global
                                router's derating
=============================== =============================================

The 82 north pins need 44 um of channel at two tracks on two layers, with
2 um kept from each partition edge. The 70 nets alone need about 30 um. The
margins need no more than two rows.

2. Estimate
===========

Every micrometre of channel removes about 4,600 um2 of core, while the core
margin moves only the die, since the core height follows the cluster width.
Because the keep-out and ``u_part3`` stand at fixed heights above the die
edge, both the channel and the margin also lower the east spine. The table
below gives the arithmetic of ``flow/phlox_top/floorplan.tcl`` with the
routed cells and SRAMs of R07 (507,249 um2). Spine density is taken as
``scripts/derive_outline.py`` takes it, the top cells over the partition
width of both spines less the SRAMs and their halos.

======= ======= ========== ========== ========== ======== ========
Channel Margin  Die (um)   West spine East spine Top      Spine
(um)    (um)               (um)       (um)       util.    density
======= ======= ========== ========== ========== ======== ========
60      20.16   2,363.04   548.10     270.78     39.0%    55.6%
44      20.16   2,347.20   529.20     251.88     41.5%    59.5%
44      7.56    2,322.24   536.76     244.32     41.2%    59.5%
30      7.56    2,308.32   521.64     229.20     43.6%    63.0%
10      7.56    2,288.16   502.74     210.30     47.2%    68.0%
======= ======= ========== ========== ========== ======== ========

No channel reaches 52%. R08a took the third row.

3. R08a: channel 44 um, margin two rows
=======================================

The floorplan placed all 82 north pins over the 44.16 um channel (42 on
Metal2, 40 on Metal4). The partition halos now reached past the margin, so
they were clipped to the core. The clock tree was built and repaired with
setup +0.007 ns and hold +0.047 ns, and the floorplan check passed on its
database. Global routing then stopped.

.. code-block:: text

   Total          1099496        289605           26.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2652782 um
   worst slack max -1.95
       final |     +0.0% |      17 |      94 |            53 |         0
   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  wire8333
   [ERROR DPL-0036] Detailed placement failed.

The first route needed 21 extra iterations (R07: 10) and 8% more wire than
R07 on a smaller die. Every net between the two halves crosses the east
spine, and the 883 wires of R07's busiest cut would fill 92% of its derated
Metal3 and Metal5 tracks at 244.32 um. The router sent 59 nets round
``u_part1`` through the east margin (R07: 7) and one through the strip under
``u_part3``. Repair then buffered those long nets, and at least 61 of its 94
buffers stood over partition edges or in the margins, where no row lies
within the legalizer's reach. The cause is the lower east spine, not the
channel or the cell density.

4. R08b: east spine held, square set by the east column
=======================================================

``SPINE_MIN`` was raised from 180 to 270 um, the height at which the east
spine of R07 routed. The die is now the larger of the cluster width and the
east column counted in whole rows, and spare width goes to the x margins so
the channel keeps its setting. With a 44 um channel and a 7.56 um margin the
east column sets the square.

.. code-block:: text

   Die            2347.68 x  2347.68 um, core  2307.36 x  2332.26 um
   West spine      563.22 um, east spine   270.78 um
   Loop band       105.30 um of rows between the SRAM halos

Global routing took 4 extra iterations, used 22.15% of the resource with no
overflow, and left 8 nets in the east margin. The incremental routes after
repair left 7 over-full gcells in the congestion report (R07: 3), at the
east spine's entry beside the corner of ``u_part3`` and at the north-east
corner of the 256x64 SRAM's halo. The lowest rows of the loop band, above
that SRAM, are 94% to 99% full, as in R07. Setup after the tree was better
than R07's, but at global routing it was worse.

.. code-block:: text

   worst slack max -0.080
   worst slack min 0.051
   u_timing_loops.state_wdata[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.63   10.71   -0.08 (VIOLATED)
   u_ratio_estimator.g_lags.divider_saturate[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.63   10.71   -0.08 (VIOLATED)

Setup repair at global routing had reached +0.001 ns, and the steps after
it (shift-mode repair, hold repair, incremental routes and antenna diodes)
gave back 0.08 ns. R07 went from -0.050 to -0.064 ns over the same steps.

The floorplan check (``make check-floorplan``, on the placed database)
passed with the utilization listed as a miss. The same script on the
global-route database printed the lines below.

.. code-block:: text

   MISS  phlox_top  utilization    38.9% (target 52% +/- 2), cells 361,258 um2 and SRAMs 142,669 um2 over 1,296,685 um2
   PASS  phlox_top  channels       u_part0 to u_part1 44.64 um, at most 60
   PASS  0 failed

5. Figures
==========

The table compares both runs with R07 at the same stages. Utilization is
printed by ``scripts/check_floorplan.py`` on each stage's database.

==================================== ============= ============= =============
Figure                               R07           R08a          R08b
==================================== ============= ============= =============
Channel (um)                         60.00         44.16         44.64
Core margin, x and y (um)            20.16, 22.68  7.68, 7.56    20.16, 7.56
Die (um)                             2,363.04      2,322.24      2,347.68
Die area (mm2)                       5.584         5.393         5.512
West spine, east spine (um)          548.10,       536.76,       563.22,
                                     270.78        244.32        270.78
Loop band (um)                       90.18         78.84         105.30
Spine density (R07 cells)            55.6%         59.5%         54.2%
Utilization, clock tree              38.2%         40.6%         38.1%
Utilization, global route            38.9%         n/a           38.9%
Setup after the tree (ns)            -0.021        +0.007        -0.015
Setup at global route (ns)           -0.064        n/a (stopped) -0.080
Hold at global route (ns)            +0.051        n/a           +0.051
Global route overflow                0             0             0
Over-full gcells, last route         3             n/a           7
Wire length, first route (m)         2.459         2.653         2.465
==================================== ============= ============= =============

6. Result
=========

R08b is not adopted, because its setup at global routing is 16 ps worse
than R07's and it brings no utilization. Both are single runs, and a
placement this different moves the worst slack by tens of picoseconds
either way. The flow settings are back at a 60 um channel and a 20.16 um
margin. The 270 um floor of the east spine, the die-clipped halos and the
row-counted east column stay, and they leave the floorplan and power
databases of R07 unchanged.

Within the frozen partition the square is set by the east column: the
keep-out, two partitions, an east spine of about 270 um for the nets
between the halves, and the top margin. That is at least 2,347 um. At that
square the core still holds the strip under ``u_part3`` (0.25 mm2), which
the keep-out forces and the measure counts as free, so the top stays near
39%. Moving the spare width from the channel to the x margins or back
changes the printed figure by about one point and the die not at all. 52%
is out of reach with this partition outline.

Not run or not checked: detailed routing, extraction and sign-off of either
run; a second sample of either setting; the partition, which was not
rebuilt. The 56% spine density limit and the 180 um floor in
``scripts/derive_outline.py`` were left as the freeze derivation used
them.

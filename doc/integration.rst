.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

===========================
Phlox-FHS integration notes
===========================

Phlox-FHS is handed to the chip as one hard block, ``phlox_top``, a square
of 2,363.04 um in IHP SG13G2 with its own power grid up to TopMetal2. It
holds the correlator partition ``phlox_part`` in four places, and the
partition is also handed over on its own. The chip connects the four bin
streams on the west edge, the correction stream on the east edge, the
register ring, the scan ports and the test controls on the north edge, two
clocks, two resets and the supply straps.

Measured figures of the partition come from run R09, which rebuilt it on
port budgets version 2 with the flow of commit 2aa6f1c
(``runs/r09_partition_v2.rst``). Measured figures of the top come from run
R13, which rebuilt the top at commit a9fb9db on the R09 partition with the
antenna figures of the partition's abstract in place of a diode at every
partition pin (``runs/r13_antenna_views.rst``). R13 kept the floorplan, the
pins, the partition and SRAM placements and the supply grid of R11
(``runs/r11_top_hold_budget.rst``). Flat and boundary figures come from
``scripts/flat_timing.sh`` on the sign-off outputs of R09 and R13
(``runs/flat_timing.rst``) and carry the top's run. Every table of measured
figures carries the run of each row, so a later run replaces its rows.
Constraint values are taken from the files named with them. Both levels are
signed off, the partition in R09 and the top in R13, each with SIGNOFF PASS.
The open items are listed in section 9.

Release 1.1 was built by the release run R16 from commit 336f88c
(``runs/r16_release.rst``), with SIGNOFF PASS at both levels. R16 rebuilt
the partition of R09 and the top of R13 with one stage added at the top,
``5_5_antenna``, which puts a diode on each of the three nets that the
strict antenna check of the flat GDS failed (section 9). R16's partition
layout and both LEF abstracts are those of R14, which repeated R09 and
R13. At the top, R16 moved the sign-off slack, power, cell area and diode
count, the reference residuals and the figures of ``runs/flat_timing.rst``:
tables whose rows name R16 give R16's figures, and
``runs/r16_release.rst`` lists every sign-off figure of R16 beside R14's.
The other top rows name R13 and give R13's figures, which R16 was not
compared with row by row.

The main branch after release 1.1 changes what a chip team receives in
three ways (``doc/release_notes.rst``, section 2). The timing models are
aligned with their netlists at every port (section 8.4). The top's antenna
stage selects its nets by a rule rather than by name (section 9). The top
carries the functional ECO of ``eco/`` for the ring-reset fault of
``doc/design_review.rst``, finding F1, and ``make handoff`` takes the top
from the ECO's build. The development run R17 built these
(``runs/r17_models_eco.rst``), and release 1.2 (commit 9fa11a1) was built
by the release run R18 (``runs/r18_release.rst``), whose netlists, DEF
files and views are byte for byte R17's. The resolved constraints of
release 1.2 come as one file for each mode and corner (section 8.5).
Release 1.3 (commit 2b91dff, release run R20, ``runs/r20_release.rst``)
changes only the clock trees' buffers of both levels (``doc/floorplan.rst``,
section 9): the ports, pins, outlines and constraints are those of release
1.2, and the views, netlists and parasitics are rebuilt. The partition's
clock latency is 1.78 ns at the slow corner (1.50 ns in release 1.2), which
its timing models carry. The tables of this document keep the figures of
the runs that they name.

Coordinates are in micrometres from the lower-left corner of the level's
own die, in its own frame.

1. Outline
==========

1.1 Dies
--------

The following table gives the die and core of both levels, read from the
routed databases. The area limits are the goals of
``signoff/phlox_top.limits.toml`` and ``signoff/phlox_part.limits.toml``.

=========== ==================== ================ ==================== ============== ============== ====
Level       Die (um)             Core lower left  Core upper right     Die area (um2) Limit (um2)    Run
=========== ==================== ================ ==================== ============== ============== ====
phlox_top   2,363.04 x 2,363.04  (20.16, 22.68)   (2,342.88, 2,339.82) 5,583,958      5,584,000      R13
phlox_part  1,131.36 x 884.52    (10.08, 11.34)   (1,121.28, 873.18)   1,000,711      1,001,000      R09
=========== ==================== ================ ==================== ============== ============== ====

1.2 Partition instances
-----------------------

The four instances are placed by name and fixed in the top's database, as
listed below. Each port edge faces the horizontal spine, so the bin and
record ports of all four meet at its middle.

=========== ====== ===================== ===================== =========================== ====
Instance    Orient Lower-left corner     Upper-right corner    Position                    Run
=========== ====== ===================== ===================== =========================== ====
``u_part0`` MX     (20.16, 1,455.30)     (1,151.52, 2,339.82)  North-west, on the core top R13
``u_part1`` R180   (1,211.52, 1,455.30)  (2,342.88, 2,339.82)  North-east, on the core top R13
``u_part2`` R0     (20.16, 22.68)        (1,151.52, 907.20)    South-west, on the core     R13
                                                               bottom
``u_part3`` MY     (1,211.52, 300.00)    (2,342.88, 1,184.52)  South-east, on the keep-out R13
=========== ====== ===================== ===================== =========================== ====

1.3 Keep-out, channel and spines
--------------------------------

The regions of the top and their rules are given below. Their sizes are
set in ``flow/phlox_top/config.mk`` and drawn by
``flow/phlox_top/floorplan.tcl``, and the extents are those of the R13
database.

======================= ============================== ==========================================
Region                  Extent (um)                    Rule
======================= ============================== ==========================================
Keep-out                (2,063.04, 0) to               No row, cell, pin or supply shape. In
                        (2,363.04, 300.00)             the database an obstruction on every
                                                       routing and cut layer from Cont to
                                                       TopMetal2, in the LEF none
Channel                 x 1,151.52 to 1,211.52         60.00 um between the partition columns.
                        (60.00 um), full height        Signal wires and their buffers. Held to
                                                       20% placement density beyond the spines
                                                       during global placement. One TopMetal1
                                                       supply pair runs on its centre
West spine              y 907.20 to 1,455.30           Top logic and both loop SRAMs, each 70
                        (548.10 um)                    um from the port edge it faces, of which
                                                       40 um is its halo
East spine              y 1,184.52 to 1,455.30         At least 180 um high. Correction queue,
                        (270.78 um)                    with the correction pins at its east end
Partition halo          10.08 um around each instance  Rows cut, hard placement blockage
Strip under ``u_part3`` (1,211.52, 22.68) to           Hard placement blockage with rows kept,
                        (2,063.04, 300.00)             so it holds no cells
======================= ============================== ==========================================

The keep-out is empty in the layout and the database, and the top's LEF
leaves it open on every layer (section 8.3). ``scripts/check_floorplan.py``
found no instance, row, pin, supply shape or signal net in it on the routed
top of R13, and no pin or obstruction in it in the handed-off LEF.

The chip may place its own cells and macros in the keep-out, such as the
process monitor and the ESD clamp, on rows and a supply of its own, and
route to them on any layer from Metal1 to TopMetal2. The top's LEF
obstructs the rest of the die up to the keep-out's west edge (x 2,063.04)
and north edge (y 300.00), so the chip's shapes in the keep-out keep each
layer's minimum spacing from those two edges. The top's shapes nearest to
the keep-out are listed below, as ``scripts/keepout_clearance.py`` found
them in the flat GDS of R13. Every layer not listed has no shape within
11 um of the keep-out.

========== =================== =============================================
Layer      Distance (um)       Shape
========== =================== =============================================
Metal1     0.22, west edge     Cell rails of the rows under ``u_part3``,
                               ending at x 2,062.82
TopMetal2  2.00, west edge     The four southernmost straps of each supply
                               net, ending at x 2,061.04
Others     11.12 or more,      ``u_part3`` with its halo, Metal1 pins and
           north edge          Metal2 to TopMetal1
========== =================== =============================================

The chip can supply its cells in the keep-out from the ends of those
TopMetal2 straps, which are ``VDD`` and ``VSS`` pins of the top (section
2.1).

1.4 Top pins
------------

The top has 234 signal pins, all on the die edge, 0.20 um wide and 0.72 um
deep. They are on Metal3 on the west and east edges and on Metal2 or Metal4
on the north edge. The south edge has no pin. Positions are pin centres,
y on the west and east edges and x on the north edge. A bus is given by
the span of its bits. Its bits are not always in index order, and the
fields of ``bin2`` and ``bin3`` interleave.

The west edge holds the bin streams, the core clock and the core reset,
listed below from north to south.

======================= ==== ====== ========================= ====
Ports                   Dir  Layer  y (um)                    Run
======================= ==== ====== ========================= ====
``bin0_end``            in   Metal3 1,359.12                  R13
``bin0_valid``          in   Metal3 1,358.28                  R13
``bin0_user[5:0]``      in   Metal3 1,353.24 to 1,357.44      R13
``bin0_start``          in   Metal3 1,352.40                  R13
``bin0_ready``          out  Metal3 1,351.56                  R13
``bin0_q[7:0]``         in   Metal3 1,344.84 to 1,350.72      R13
``bin0_index[4:0]``     in   Metal3 1,340.64 to 1,344.00      R13
``bin0_i[7:0]``         in   Metal3 1,333.92 to 1,339.80      R13
``bin1_end``            in   Metal3 1,237.32                  R13
``bin1_valid``          in   Metal3 1,236.48                  R13
``bin1_user[5:0]``      in   Metal3 1,231.44 to 1,235.64      R13
``bin1_start``          in   Metal3 1,230.60                  R13
``bin1_ready``          out  Metal3 1,229.76                  R13
``bin1_q[7:0]``         in   Metal3 1,223.04 to 1,228.92      R13
``bin1_index[4:0]``     in   Metal3 1,218.84 to 1,222.20      R13
``bin1_i[7:0]``         in   Metal3 1,212.12 to 1,218.00      R13
``clk``                 in   Metal3 1,211.28                  R13
``rst_n``               in   Metal3 1,210.44                  R13
``bin2_i[7:0]``         in   Metal3 1,129.80 to 1,150.80      R13
``bin2_valid``          in   Metal3 1,149.96                  R13
``bin2_q[7:0]``         in   Metal3 1,126.44 to 1,149.12      R13
``bin2_user[5:0]``      in   Metal3 1,128.12 to 1,148.28      R13
``bin2_index[4:0]``     in   Metal3 1,127.28 to 1,146.60      R13
``bin2_ready``          out  Metal3 1,132.32                  R13
``bin2_start``          in   Metal3 1,131.48                  R13
``bin2_end``            in   Metal3 1,125.60                  R13
``bin3_i[7:0]``         in   Metal3 1,008.00 to 1,029.00      R13
``bin3_valid``          in   Metal3 1,028.16                  R13
``bin3_q[7:0]``         in   Metal3 1,004.64 to 1,027.32      R13
``bin3_user[5:0]``      in   Metal3 1,006.32 to 1,026.48      R13
``bin3_index[4:0]``     in   Metal3 1,005.48 to 1,024.80      R13
``bin3_ready``          out  Metal3 1,010.52                  R13
``bin3_start``          in   Metal3 1,009.68                  R13
``bin3_end``            in   Metal3 1,003.80                  R13
======================= ==== ====== ========================= ====

The north edge holds the ring, scan and test pins over the channel, listed
below from west to east. Bits 0 and 10 to 15 of ``scan_out`` are on Metal2
and the others on Metal4.

=============================== ==== ====== ========================= ====
Ports                           Dir  Layer  x (um)                    Run
=============================== ==== ====== ========================= ====
``scan_in[29:0]``               in   Metal2 1,153.92 to 1,208.64      R13
``scan_out[29:16]``, ``[9:1]``  out  Metal4 1,153.92 to 1,208.64      R13
``scan_out[15:10]``, ``[0]``    out  Metal2 1,158.72 to 1,204.80      R13
``ring_clk``                    in   Metal2 1,169.28                  R13
``scan_en``                     in   Metal2 1,171.20                  R13
``ring_rst_n``                  in   Metal2 1,176.00                  R13
``ring_in_data[7:0]``           in   Metal2 1,176.96 to 1,184.64      R13
``ring_in_frame``               in   Metal2 1,181.76                  R13
``ring_out_data[7:0]``          out  Metal2 1,185.60 to 1,192.32      R13
``ring_out_frame``              out  Metal2 1,193.28                  R13
``test_mode``                   in   Metal4 1,200.96                  R13
=============================== ==== ====== ========================= ====

The east edge holds the correction stream above the keep-out, listed below
from north to south.

======================= ==== ====== ========================= ====
Ports                   Dir  Layer  y (um)                    Run
======================= ==== ====== ========================= ====
``corr_offset[15:0]``   out  Metal3 1,195.32 to 1,216.32      R13
``corr_valid``          out  Metal3 1,212.12                  R13
``corr_user[7:0]``      out  Metal3 1,197.00 to 1,211.28      R13
``corr_ready``          in   Metal3 1,198.68                  R13
======================= ==== ====== ========================= ====

1.5 Partition pins
------------------

The partition has 365 signal pins, all on its north edge on Metal4, 0.20 um
wide and 0.72 um deep. The table below gives their x positions in the
partition's own frame, from west to east. In the top, the orientation of
each instance (section 1.2) maps this edge onto the spine.

======================= ==== ====== ========================= ====
Ports                   Dir  Layer  x (um)                    Run
======================= ==== ====== ========================= ====
``ring_in_data[7:0]``   in   Metal4 505.92 to 512.64          R09
``ring_in_frame``       in   Metal4 513.60                    R09
``ring_out_data[7:0]``  out  Metal4 514.56 to 521.28          R09
``ring_out_frame``      out  Metal4 522.24                    R09
``ring_rst_n``          in   Metal4 523.20                    R09
``rst_n``               in   Metal4 524.16                    R09
``scan_en``             in   Metal4 525.12                    R09
``test_mode``           in   Metal4 526.08                    R09
``ring_clk``            in   Metal4 527.04                    R09
``scan_out[5:0]``       out  Metal4 613.44 to 618.24          R09
``scan_in[5:0]``        in   Metal4 619.20 to 624.00          R09
``clk``                 in   Metal4 624.96                    R09
``rec_data[295:0]``     out  Metal4 646.08 to 1,108.80        R09
``bin_q[7:0]``          in   Metal4 648.96 to 719.04          R09
``bin_ready``           out  Metal4 649.92                    R09
``bin_end``             in   Metal4 655.68                    R09
``bin_user[5:0]``       in   Metal4 659.52 to 706.56          R09
``bin_index[4:0]``      in   Metal4 674.88 to 722.88          R09
``bin_valid``           in   Metal4 683.52                    R09
``bin_start``           in   Metal4 708.48                    R09
``bin_i[7:0]``          in   Metal4 713.28 to 726.72          R09
``rec_ready``           in   Metal4 862.08                    R09
``rec_valid``           out  Metal4 863.04                    R09
======================= ==== ====== ========================= ====

2. Power
========

2.1 Supply pins
---------------

Both levels have one supply domain with the nets ``VDD`` and ``VSS``, and
the SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are tied to them. The
supply pins are the straps of the level's top supply layer, as listed
below. Strap positions are the lower edge of the first and last strap for
horizontal straps and the left edge for vertical ones.

=========== ===== ========= ====== ====== ====== ========== ===================== ==================== ====
Level       Net   Layer     Straps Width  Pitch  Direction  First to last strap   Length               Run
                                   (um)   (um)
=========== ===== ========= ====== ====== ====== ========== ===================== ==================== ====
phlox_top   VDD   TopMetal2 30     5.00   75.60  Horizontal y 71.58 to 2,263.98   x 20.16 to 2,342.88  R13
phlox_top   VSS   TopMetal2 31     5.00   75.60  Horizontal y 33.78 to 2,301.78   x 20.16 to 2,342.88  R13
phlox_part  VDD   TopMetal1 15     2.20   75.60  Vertical   x 60.38 to 1,118.78   y 11.12 to 873.40    R09
phlox_part  VSS   TopMetal1 15     2.20   75.60  Vertical   x 22.58 to 1,080.98   y 10.71 to 873.81    R09
=========== ===== ========= ====== ====== ====== ========== ===================== ==================== ====

The straps end 20.16 um inside the west and east die edges, and the four
southernmost straps of each top net end at x 2,061.04, 2 um short of the
keep-out. TopMetal2 is the kit's top metal, so the chip joins the top's
straps on TopMetal2 itself, at their ends or with straps laid over them.

2.2 Grids
---------

The top grid is built by ``flow/phlox_top/power.tcl``, as listed below.

=================== ============ ========= =====================================
Layer               Width (um)   Pitch     Use
=================== ============ ========= =====================================
Metal1              0.44         Rows      Cell rails
TopMetal1           2.20         75.60     Straps over the top's own rows, one
                                           pair on the channel centre
TopMetal2           5.00         75.60     Straps over the whole die, the top's
                                           supply pins
Metal5              2.00         15.00     Grid over each loop SRAM, joined to
                                           its Metal4 pins and to TopMetal1
=================== ============ ========= =====================================

The partition grid (``flow/phlox_part/power.tcl``) has the same Metal1
rails and the same Metal5 grid over its two SRAMs. Its TopMetal1 straps of
2.20 um at a pitch of 75.60 um are its supply pins, and it has nothing
above them.

The top joins each instance through a macro grid that has no straps of its
own and only connects TopMetal1 to TopMetal2. The top's TopMetal2 straps run
east to west across the partitions, whose TopMetal1 pins run north to
south in every orientation, so each crossing of two straps of one net
carries a TopVia2 array. The partition rows are counted in pairs so that
the rails keep their position when the top mirrors the block.

2.3 Power and IR drop
---------------------

The 3% static IR drop allowed on each rail is shared between the levels,
with 2.0% for the partition (``signoff/phlox_part.limits.toml``) and 1.0%
for the top (``signoff/phlox_top.limits.toml``). Sign-off analyses
each level on its own, statically, with ideal supplies at its own supply
pins at 1.20 V. The currents come from the power of the ``workload`` bench
run at the typical corner, and the top takes each partition instance as a
load of that partition's own figure. The results are given below.

=========== ===== ========== =============== ============ ============ ====
Level       Net   Share of   Measured drop   Measured     Power,       Run
                  the 3%     (% of supply)   drop (mV)    workload
                                                          (mW)
=========== ===== ========== =============== ============ ============ ====
phlox_part  VDD   2.0%       0.101           1.21         18.30        R09
phlox_part  VSS   2.0%       0.089           1.07         18.30        R09
phlox_top   VDD   1.0%       0.176           2.12         94.74        R13
phlox_top   VSS   1.0%       0.143           1.72         94.74        R13
=========== ===== ========== =============== ============ ============ ====

The top's 94.74 mW counts each of the four partitions at the 18.30 mW of
R09. For a partition cell in the top the two shares add up, and the sum of
the two worst figures (R09 and R13) is 0.278% on VDD and 0.233% on VSS. The
drop of the chip's own grid up to the top's TopMetal2 straps is in neither
share. No dynamic drop was analysed.

3. Clocks
=========

3.1 Periods and margins
-----------------------

Both clocks enter on their own pins and are asynchronous to each other in
both modes. The figures below are those of ``flow/sdc/phlox_top.func.sdc``
and ``flow/sdc/phlox_top.shift.sdc``, and the partition files use the same
ones.

============ ====== ============ ================== =================
Clock        Mode   Period (ns)  Setup uncert. (ns) Hold uncert. (ns)
============ ====== ============ ================== =================
``clk``      func   8.68         0.261              0.050
``ring_clk`` func   40.00        1.200              0.050
``clk``      shift  40.00        1.200              0.050
``ring_clk`` shift  40.00        1.200              0.050
============ ====== ============ ================== =================

Cell and net delays carry a derate of 5%, early and late. Sign-off times
three corners (``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``). The kit has no standard-cell Liberty at -55 C, so the
fast corner times the cells at -40 C and the SRAMs with their views at
-55 C.

The kit's extraction rules are nominal only, so sign-off's extraction writes
one SPEF file per corner, with 1.12 times the nominal capacitance at the
slow corner, 0.88 times at the fast one and the nominal capacitance at the
typical one. The flow reads these files for its ECO rounds, its final report
and the timing views, so flow and sign-off time the same wires. The flow's
final report read setup within 27 ps and hold within 0 ps of sign-off in
R09, and within 0 ps and 20 ps in R13.

3.2 Insertion delay at the clock pins
-------------------------------------

The table below gives the mean clock arrival at each level's own registers,
counted from its clock pin, with propagated clocks and extracted
parasitics. Port skew is the largest difference between a port register's
arrival and that mean. The partition figures are from its own sign-off,
with an ``sg13g2_buf_4`` driving its clock pins. Both modes give the same
figures.

=========== ============ ======== ============ =========== ====
Level       Clock        Corner   Mean arrival Port skew   Run
                                  (ns)         (ns)
=========== ============ ======== ============ =========== ====
phlox_top   ``clk``      slow     2.359        0.100       R13
phlox_top   ``clk``      typ      1.494        0.065       R13
phlox_top   ``clk``      fast     1.022        0.066       R13
phlox_top   ``ring_clk`` slow     1.197        0.010       R13
phlox_top   ``ring_clk`` typ      0.743        0.010       R13
phlox_top   ``ring_clk`` fast     0.495        0.010       R13
phlox_part  ``clk``      slow     1.497        0.098       R09
phlox_part  ``clk``      typ      0.955        0.070       R09
phlox_part  ``clk``      fast     0.652        0.046       R09
phlox_part  ``ring_clk`` slow     0.481        0.010       R09
phlox_part  ``ring_clk`` typ      0.303        0.007       R09
phlox_part  ``ring_clk`` fast     0.205        0.008       R09
=========== ============ ======== ============ =========== ====

The sign-off reports also give a clock skew over all registers of
0.401 ns for the top (R13) and 0.256 ns for the partition (R09), without
naming the corner. The worst clock slew at the typical corner is 92.0 ps
at the top (R13) and 67.6 ps in the partition (R09).

3.3 Partition boundaries
------------------------

Flat timing of R13 gives the arrivals below, in ns from the top's clock
pins, each midway between the early and late arrival of the rising edge.
The pin figure is taken at the first cell inside the partition's
clock pin. The partition mean is over all of its flip-flops on that clock,
and the outside mean over the top registers that launch into or capture
from its ports. Skew is the partition mean less the outside mean, and the
worst pair is the largest difference between one register of each set.
Shift mode gives the same figures.

========= ============ ====== ====== ========= ========= ====== ========== ====
Instance  Clock        Corner Pin    Partition Outside   Skew   Worst pair Run
                                     mean      mean
========= ============ ====== ====== ========= ========= ====== ========== ====
u_part0   ``clk``      slow   +0.882 +2.232    +2.413    -0.182 +0.404     R13
u_part0   ``ring_clk`` slow   +0.866 +1.329    +1.272    +0.057 +0.141     R13
u_part1   ``clk``      slow   +0.979 +2.372    +2.400    -0.027 +0.263     R13
u_part1   ``ring_clk`` slow   +0.842 +1.287    +1.347    -0.059 +0.077     R13
u_part2   ``clk``      slow   +1.090 +2.502    +2.413    +0.089 +0.329     R13
u_part2   ``ring_clk`` slow   +0.880 +1.349    +1.280    +0.069 +0.090     R13
u_part3   ``clk``      slow   +0.974 +2.365    +2.405    -0.040 +0.271     R13
u_part3   ``ring_clk`` slow   +0.836 +1.277    +1.349    -0.072 +0.087     R13
u_part0   ``clk``      fast   +0.382 +0.992    +1.047    -0.055 +0.160     R13
u_part0   ``ring_clk`` fast   +0.397 +0.602    +0.575    +0.028 +0.114     R13
u_part1   ``clk``      fast   +0.440 +1.070    +1.035    +0.035 +0.146     R13
u_part1   ``ring_clk`` fast   +0.389 +0.591    +0.615    -0.025 +0.043     R13
u_part2   ``clk``      fast   +0.493 +1.133    +1.046    +0.087 +0.205     R13
u_part2   ``ring_clk`` fast   +0.407 +0.617    +0.585    +0.032 +0.049     R13
u_part3   ``clk``      fast   +0.436 +1.064    +1.040    +0.025 +0.138     R13
u_part3   ``ring_clk`` fast   +0.384 +0.582    +0.615    -0.033 +0.045     R13
========= ============ ====== ====== ========= ========= ====== ========== ====

4. Resets
=========

Both resets are active low, asserted asynchronously and released through
the two-stage ``reset_sync`` of their own clock at each level. The top
passes its ``rst_n`` and ``ring_rst_n`` pins to the partitions unchanged.
What each reset does alone is given below (``doc/spec.rst``, section 4.2).

================== ==========================================================
Reset              Effect
================== ==========================================================
``rst_n``          Clears the core domain of the top and every partition,
                   and the configuration registers return to their reset
                   values. An open transfer is aborted. The ring keeps
                   running, and each node answers READ and WRITE with
                   CORE_RESET until its core has left reset. After the
                   release the top clears both loop SRAMs in 256 ``clk``
                   cycles, and ``bin<g>_ready`` stays low until that sweep
                   ends
``ring_rst_n``     Clears the ring side of every node. A node in ring reset
                   drives an idle ring (``frame`` low), so a frame that
                   passes it is lost. After the release a node waits for
                   ``ring_in_frame`` low before it takes a header. The core
                   keeps running
Both               Both of the above
================== ==========================================================

Either reset, alone or with the other, must stay low for at least 160 ns
(four ``ring_clk`` periods) with both clocks running. No order is required
between them, and they may overlap in either order. The bench runs
``+test=resets`` with ``+reset=core``, ``+reset=ring`` and ``+reset=both``,
which apply each reset alone and both in either order, and with
``+reset=sweep`` and ``+reset=estimate``, which assert a reset in each cycle
of a transfer (``tb/README.rst``). All five pass on the RTL, the synthesized
and the routed netlists in the sign-offs of R09 and R13. The four-state
reset simulation of ``doc/checks.rst`` runs ``func`` only and releases both
resets together.

With ``test_mode`` at 1 the synchronizers pass the reset pins straight
through, so that the tester controls the resets. The reset pins are bounded
to 8.68 ns from the pin, and their paths have no hold check. The timing of
the top's reset paths in R13 is given below.

================================ ====== ====== ============ ====
Check                            Mode   Corner Slack (ns)   Run
================================ ====== ====== ============ ====
Recovery, after ``reset_sync``   func   slow   +2.968       R13
Removal, after ``reset_sync``    func   fast   +0.465       R13
Recovery, from the ``rst_n`` pin shift  slow   +1.616       R13
Removal, from the pins           shift  all    not reported R13
================================ ====== ====== ============ ====

5. Scan
=======

Every flip-flop is a scan flip-flop. Shift mode holds ``test_mode`` and
``scan_en`` at 1 and runs both clocks at 25 MHz (40 ns). Each chain stays
inside one clock and one level, so no lockup latch is needed and no phase
relation between the two clocks is required. The top's chains are listed
below. Chain ``k`` of ``u_part<g>`` is top chain ``6 + 6g + k`` and is
wired from ``scan_in[6+6g+k]`` to the partition's ``scan_in[k]`` and from
its ``scan_out[k]`` to ``scan_out[6+6g+k]`` through buffering alone, with
no top flip-flop on the way.

========================= ============== ============ ============== ==========
Top chains                Belongs to     Clock        Length (flops) Run
========================= ============== ============ ============== ==========
0                         top            ``clk``      440            R13
1, 2, 3, 4                top            ``clk``      439            R13
5                         top            ``ring_clk`` 87             R13
6+6g, 8+6g                ``u_part<g>``  ``clk``      432            R09
                          chains 0, 2
7+6g, 9+6g, 10+6g         ``u_part<g>``  ``clk``      431            R09
                          chains 1, 3, 4
11+6g                     ``u_part<g>``  ``ring_clk`` 64             R09
                          chain 5
========================= ============== ============ ============== ==========

The top's 30 chains hold 11,167 flip-flops, of which 2,221 are in each
partition. The longest chain has 440 flip-flops. Run S11 of
``scripts/scan_shift.sh`` (``doc/checks.rst``, section 6) traced the chains
with ``scripts/scan_chains.py`` on the routed netlists of R09 and R13 and
shifted a pattern through all 36 chains of both levels on them, and every
chain passed.

The scan ports are given in ``doc/interface.rst`` and their budgets in
section 7. The top has ``scan_in[29:0]``, ``scan_out[29:0]``, ``scan_en``
and ``test_mode``, and the partition ``scan_in[5:0]`` and ``scan_out[5:0]``.
The shift timing of R13 is given below.

=============================== ======== ========= ====
Check                           Corner   Slack     Run
                                         (ns)
=============================== ======== ========= ====
Flat setup, shift               slow     +1.617    R13
Flat hold, shift                fast     +0.047    R13
=============================== ======== ========= ====

In flat timing every ``scan_*`` port of the four instances meets the
partition's version 2 budgets in both modes. The least margins are
+0.453 ns of setup at the ``scan_out`` ports of ``u_part2`` (slow corner)
and +0.060 ns of hold at the ``scan_in`` ports of ``u_part1`` (fast corner),
both in ``func`` (R13). Capture cycles (``test_mode`` at 1 and ``scan_en``
at 0) and the ``scan_en`` transitions are timed in neither mode and are not
simulated. No compression, test controller or boundary scan is included.

6. Register ring
================

The ring is an 8-bit daisy chain on ``ring_clk`` that the chip's ring master
drives into ``ring_in_*`` and takes back from ``ring_out_*``. Inside the
block it passes the nodes in the hop order below. Each node delays the ring
by one ``ring_clk`` cycle, so a byte leaves the top five cycles after it
enters. Frames, commands, status codes and registers are specified in
``doc/interface.rst``, sections 4 and 5.

==== ============ ======================================================
Hop  Node         Link
==== ============ ======================================================
0    Top node     From ``ring_in_*`` of the top
1    ``u_part0``  From the top node
2    ``u_part1``  From ``u_part0``
3    ``u_part2``  From ``u_part1``
4    ``u_part3``  From ``u_part2``, and drives ``ring_out_*`` of the top
==== ============ ======================================================

The ring budgets are given below with the least margin measured against
them. The partition's ring budgets are the same in versions 1 and 2
(``signoff/phlox_part.toml``). They are derived in ``doc/constraints.rst``,
section 6.1, so that two neighbouring nodes leave 5.2 ns for the wire
between them and ``u_part3`` leaves 4.0 ns for its wire to the top's
``ring_out_*``.

========================== ======== ======== ======================================= ====
Ports                      Input    Output   Least margin                            Run
                           (ns)     (ns)
========================== ======== ======== ======================================= ====
Top, ``ring_in_*``         18.00    n/a      +17.517 ns setup from                   R13
                                             ``ring_in_frame`` (slow, func)
Top, ``ring_out_*``        n/a      18.00    +18.665 ns setup from ``u_part3`` to    R13
                                             ``ring_out_data[1]`` (slow, shift)
Partition, ``ring_*``      22.00    22.00    +2.766 ns setup against the budget      R13
                                             (``u_part3``, ``ring_out_*``, slow)
Partition, ``ring_*``      22.00    22.00    +0.060 ns hold against the budget       R13
                                             (``u_part0``, ``ring_in_*``, fast)
========================== ======== ======== ======================================= ====

7. Top port budgets and loads
=============================

The top's port budgets are the specification's limits, except for the scan
ports in ``func``, for which the specification sets none. Each budget is
the maximum delay that the chip may take outside the pin, counted from the
mean arrival of the port's clock at the top's port registers. That arrival
is 2.359 ns after the ``clk`` pin and 1.197 ns after the ``ring_clk`` pin
at the slow corner in R13 (section 3.2), so a chip budget counted from the
pins must add it. The resolved SDC files of the hand-off name a register
that stands for that mean (section 8.5). Every minimum delay is 0 ns. The
budgets of ``flow/sdc/phlox_top.func.sdc`` and
``flow/sdc/phlox_top.shift.sdc`` are listed below.

============================== ============ ====== ========== ===========
Ports                          Clock        Mode   Input (ns) Output (ns)
============================== ============ ====== ========== ===========
``bin<g>_*``                   ``clk``      both   4.30       4.30
``corr_*``                     ``clk``      both   3.50       3.50
``ring_in_*``, ``ring_out_*``  ``ring_clk`` both   18.00      18.00
``scan_in``, ``scan_out``      chain's      shift  10.00      10.00
``scan_in``, ``scan_out``      chain's      func   4.00       4.00
============================== ============ ====== ========== ===========

Chains 5, 11, 17, 23 and 29 run on ``ring_clk`` and all others on ``clk``.
The reset pins have no budget and are bounded to 8.68 ns from the pin
(section 4). The files assume the environment below.

=============================== ===============================================
Item                            Value
=============================== ===============================================
Input drive                     ``sg13g2_buf_4`` on every input, clocks
                                included
Output load                     20 fF on every output
Derate                          5%, early and late, on cells and nets
=============================== ===============================================

Every port of the top meets a buffer before any logic (sign-off check
``port_buffers``, R13). The worst port paths of R13 are given below. The
sign-off reports list the five worst paths of each clock, so an input path
appears only where it is among them.

============= ====== ====== =================================================== ====
Check         Mode   Corner Slack (ns) and path                                 Run
============= ====== ====== =================================================== ====
Output setup  func   slow   +1.174, ``u_part2/scan_out[4]`` to ``scan_out[22]`` R13
Output setup  func   typ    +2.436, the same path                               R13
Output hold   func   slow   +0.509, at ``bin0_ready``                           R13
Output hold   func   fast   +0.173, at ``bin0_ready``                           R13
Input setup   func   slow   +17.517, ``ring_in_frame`` into the top ring node   R13
Input setup   func   slow   ``bin<g>_*`` and ``corr_ready`` not reported        R13
Input setup   func   typ    +2.235, ``bin1_valid`` into the first skid stage    R13
Input setup   func   fast   +2.894, the same path                               R13
Input hold    func   fast   +0.052, ``bin2_q[6]`` into the first skid stage     R13
============= ====== ====== =================================================== ====

8. Hand-off views
=================

8.1 Files
---------

``make handoff`` first builds both levels and the ECO's top (``make eco``),
empties ``build/handoff/`` and writes the files below into
``build/handoff/phlox_part/`` and ``build/handoff/phlox_top/``, where
``<corner>`` stands for ``slow``, ``typ`` and ``fast`` and ``<mode>`` for
``func`` and ``shift``. The top's files come from the ECO's build. The
target fails if any of the files is missing or if a reference register of
the resolved constraints lies more than 5 ps from sign-off's mean clock
arrival (section 8.5). ``make signoff`` writes the same files and runs that
check as one of its steps (``doc/checks.rst``, section 9.2).

``make eco`` applies the patches of ``eco/`` to a copy of ``rtl/`` in
``build/phlox_top_eco/``, synthesizes the copy, and makes the same change on
the routed top with ``flow/phlox_top/function_eco.tcl``, which adds two
cells and moves no other (R17, ``runs/r17_models_eco.rst``, section 3). The
ECO's top has its own final database, GDS and views, and
``signoff/phlox_top_eco.toml`` and ``signoff/phlox_part_eco.toml`` judge it
and the partition with the patched RTL.

=========== ============================================== ==============================================
Level       File                                           Content
=========== ============================================== ==============================================
phlox_part  ``phlox_part.gds``                             Layout with cells and SRAMs
phlox_part  ``phlox_part.v``                               Routed netlist, without filler cells
phlox_part  ``phlox_part.lef``                             Abstract with antenna figures
phlox_part  ``phlox_part_<mode>_<corner>.lib``             Timing model of the mode and corner
phlox_part  ``phlox_part_<corner>.spef``                   Parasitics, sign-off's extraction of the
                                                           corner
phlox_part  ``phlox_part.<mode>.sdc``                      Constraints of the mode, budgets version 2
phlox_part  ``phlox_part.<mode>.<corner>.resolved.sdc``    The same constraints with the reference
                                                           register of each port delay written out,
                                                           one file for each corner
phlox_part  ``phlox_part.reference.txt``                   Residuals of the reference registers
phlox_part  ``phlox_part.budgets.toml``                    Port budgets version 2, the
                                                           ``[[timing.port]]`` tables of
                                                           ``signoff/phlox_part.toml``
phlox_part  ``phlox_part.v1.<mode>.sdc``                   Constraints of the mode, budgets version 1
phlox_part  ``phlox_part.v1.budgets.toml``                 Port budgets version 1
phlox_top   ``phlox_top.gds``                              Layout with the partition cell left empty
phlox_top   ``phlox_top_flat.gds``                         Layout with the partition layout in all
                                                           four places
phlox_top   ``phlox_top.v``                                Routed netlist, without filler cells. It
                                                           instantiates ``phlox_part`` four times,
                                                           whose module is the partition netlist
phlox_top   ``phlox_top.lef``                              Abstract with antenna figures, keep-out
                                                           open
phlox_top   ``phlox_top_<mode>_<corner>.lib``              Timing model of the mode and corner
phlox_top   ``phlox_top_<corner>.spef``                    Parasitics of the top's own nets, sign-off's
                                                           extraction of the corner
phlox_top   ``phlox_top.<mode>.sdc``                       Constraints of the mode
phlox_top   ``phlox_top.<mode>.<corner>.resolved.sdc``     The same constraints with the reference
                                                           register of each port delay written out,
                                                           one file for each corner
phlox_top   ``phlox_top.reference.txt``                    Residuals of the reference registers
=========== ============================================== ==============================================

The hand-off of R09 and R13 holds these files, and its layouts are those
that the sign-offs of R09 and R13 read.

8.2 Partition constraint sets
-----------------------------

The partition's constraints are handed over in two versions, each as an SDC
file per mode and a set of port budgets, as listed below. Version 2 is the
active set.

======= ========================================== ====================================== ======================================
Version Source files                               Hand-off files                         Status
======= ========================================== ====================================== ======================================
2       ``flow/sdc/phlox_part.func.sdc``,          ``phlox_part.<mode>.sdc``,             Derived in ``doc/constraints.rst``,
        ``flow/sdc/phlox_part.shift.sdc`` and the  ``phlox_part.<mode>.<c>.resolved.sdc`` section 7. Signed off in R09. Met by
        ``[[timing.port]]`` tables of              and ``phlox_part.budgets.toml``        every instance at both corners and in
        ``signoff/phlox_part.toml``                                                       both modes in the flat timing of R13
1       ``flow/sdc/phlox_part.v1.func.sdc``,       The same names as the source files     Derived in ``doc/constraints.rst``,
        ``flow/sdc/phlox_part.v1.shift.sdc`` and                                          section 6. Met in the partition
        ``flow/sdc/phlox_part.v1.budgets.toml``                                           sign-off of R07. Missed by the
                                                                                          ``scan_*`` inputs of ``u_part0`` and
                                                                                          ``u_part1`` in the flat timing of R07
                                                                                          (``runs/flat_timing_r07_v1.rst``)
======= ========================================== ====================================== ======================================

Version 2 divides the time of the bin, record and scan ports afresh between
the two sides, from the outside shares measured in the flat timing of R07,
and keeps the ring budgets of version 1. A level that places the partition
is checked against version 2.

8.3 Abstracts
-------------

Both LEF abstracts are written by ``write_abstract_lef`` from the final
database and then rewritten by the generators named in their first lines.
``flow/lef_antenna.py`` adds the antenna figures of every signal pin, and
``flow/lef_keepout.py`` gives the top its obstructions and outline.

The partition's LEF obstructs its whole outline on Metal1 to TopMetal1. The
top's LEF obstructs the die less the keep-out on Metal1 to TopMetal2 and
gives the outline as an ``OVERLAP`` polygon that leaves the keep-out out, so
a chip tool that reads ``OVERLAP`` sees a rectilinear block. No pin or
obstruction of the top lies in the keep-out (section 1.3), and the TopMetal2
supply straps stay in the abstract as the ``VDD`` and ``VSS`` pins.
``scripts/check_floorplan.py`` checks the handed-off top LEF for both.

Each signal pin carries the figures below, summed over what lies behind the
pin in the routed database.

=========================== ====================================================
Keyword                     Content
=========================== ====================================================
``ANTENNAGATEAREA``         Gate area of every input on the pin's net: cells
                            from the cell LEF, SRAM pins from the kit's SRAM
                            LEF, and at the top the partition's own figure
                            for each partition input on the net. Written
                            under ``ANTENNAMODEL OXIDE1`` on the pin's layer
``ANTENNADIFFAREA``         Diffusion of the cell output that drives the net,
                            and of every ``sg13g2_antennanp`` on it. At the top
                            a partition output counts with the partition's
                            own figure
``ANTENNAPARTIALMETALAREA`` For each routing layer, the merged area of every
                            routed shape of the net on it, the block's pin
                            shapes included and the cell pin shapes left out
``ANTENNAPARTIALCUTAREA``   The same for each cut layer
=========================== ====================================================

A partial area counts every shape of the net on its layer, including metal
that joins the pin only through a higher layer. It can therefore exceed the
area that is connected to the pin while that layer is etched, but never
falls below it.

The installed OpenROAD (26Q2) reads three things of a macro pin in
``check_antennas`` and ``repair_antennas``: the ``ANTENNAGATEAREA`` of the
``OXIDE1`` model (the largest entry, whatever layer it names), the
``ANTENNADIFFAREA`` and the pin direction. This follows from the functions
``gateArea``, ``diffArea``, ``isValidGate`` and ``calculateAreas`` of
``src/ant/src/AntennaChecker.cc`` in the OpenROAD sources of that version,
and was confirmed on the R11 top by editing the figures of one partition
pin at a time (``runs/r13_antenna_views.rst``). An input with a gate area
counts as a gate of the top net. Any diffusion on a net moves its ratio to
the limits with diffusion, so a partition output relieves the nets that it
drives, but only on its pin layer (Metal4) and above, where the checker
joins the pin to the wire. The partial metal and cut areas,
``ANTENNAMAXAREACAR`` and the ``OXIDE2`` model are read into the database
and used by no check of that version. The partial areas are written for
chip tools that count them.

8.4 Timing models
-----------------

The Liberty models are written one corner and one mode per session, from
the ``func`` or the ``shift`` SDC of the level, with propagated clocks and
sign-off's SPEF file of that corner, without the input driving cell and
with the source latency at 0. The files are named
``<level>_<mode>_<corner>.lib``. The top's model of each mode reads the
partition's model of the same mode. Sign-off reads the partition's ``func``
models in both modes.

``write_timing_model`` gets two things wrong at the inputs, so its raw
output is not handed off.

- It sets the SDC's 5% early and late derates aside while it times the
  setup and hold arcs of the inputs. Every input check of a raw model read
  14 to 160 ps more slack than the netlist (R16).
- It subtracts the capture clock's latency from every setup arc, also where
  a ``set_max_delay -ignore_clock_latency`` bounds the path. The reset
  inputs are bounded that way (``doc/constraints.rst``), so their raw arcs
  read the whole clock latency of the reset synchronizers as extra slack:
  1.31 ns at the partition's ``rst_n`` and 0.38 ns at its ``ring_rst_n``,
  1.62 ns and 0.68 ns at the top's (R16, slow corner).

``flow/correct_models.sh`` therefore times each level's netlist with
sign-off's SPEF and the raw model in a wrapper, both under the same SDC, and
compares them per port, clock and data edge (``scripts/shift_models.tcl``).
It moves each setup and hold value by the slack that the raw model read
beyond the netlist plus 1 ps, and writes the handed-off model with a first
line that names its generator. A clock-to-output table serves both the
latest and the earliest arrival, and both came out early by the same 0.1 to
1.8 ps, so each output table is raised by half the difference of the two.
The partition's models are corrected before the top reads them, so the
top's flow, hold repair and sign-off see the corrected partition.

``scripts/shift_models.sh`` repeats that comparison on the handed-off
models of both levels, both modes and three corners, and fails where a model
reads more slack than its netlist at any port or more than 20 ps less
(0.5 ps more is allowed at the outputs, for the single table). It is a step
of ``make signoff``. Its results before and after the correction are in
``doc/checks.rst``, section 7.2.

The earlier comparison, which took the worst figure per clock and the
reference register's clock arrival off the netlist's figures, reported
+383 ps at the partition's ``ring_clk`` inputs and -272 ps at the top's
(R14). The first is the raw model's latency credit at ``ring_rst_n``. The
second is an error of that comparison: the top refers its reset inputs to
the clock source, not to the reference register, so taking the reference
register's 0.95 ns off their figures hid the model's own +0.68 ns there.

The partition's model carries the setup and hold checks of its own paths
at its pins, but not its port budgets. The top's hold repair sees the
partition through this model, and in R10 it left the ``bin_*`` inputs of
``u_part2`` 25 ps inside their hold budget. The top's ECO rounds therefore
place a delay cell beside every partition input with less than 0.30 ns of
hold slack and more than 1.5 ns of setup slack (``flow/phlox_top/eco.tcl``).
A level that places the partition must check the budgets itself, as
``scripts/flat_timing.sh`` does for the top.

8.5 Reference register of the constraints
-----------------------------------------

Port delays are counted from the mean clock arrival at the level's own
registers (section 7). The plain SDC files find that reference with
``at_mean_arrival``, a procedure of the sign-off installation. It names one
register of each clock, whose clock pin then serves as the
``-reference_pin`` of every port delay on that clock. A chip timing set-up
without the procedure reads the resolved files instead.

``flow/handoff_sdc.tcl`` writes one resolved file for each mode and corner
with ``write_sdc``, from a session of the final database that holds that
corner alone with sign-off's SPEF file, so the procedure names the register
nearest the mean at that corner. A chip timing set-up reads, at each
corner, that corner's file. Up to release 1.1 one session held all three
corners and the procedure named the register nearest the mean at all of
them together, in one file for each mode. On the ECO's top of R18 no
register lay within 5 ps of the mean at all three corners: the one named
was +0.14, +5.17 and +0.20 ps off at the slow, typical and fast corners,
and ``scripts/check_reference.sh`` failed it (run H6 of
``doc/checks.rst``).

``scripts/check_reference.sh`` times each resolved file again in
one-corner sessions set up as sign-off's, writes ``<level>.reference.txt``
into the hand-off folder, and stops ``make handoff`` if a residual exceeds
5 ps or a figure is missing. A residual is the clock arrival at the named
register less the mean arrival that sign-off counted from, both midway
between early and late arrival. A negative figure is an earlier arrival.
The registers named in the resolved files and their residuals on the
build of R18 (run H7 of ``doc/checks.rst``) are listed below.

=========== ============ ====== ================================================== ========
Level       Clock        Corner Register                                           Residual
                                                                                   (ps)
=========== ============ ====== ================================================== ========
phlox_part  ``clk``      slow   ``u_correlator.sum_ec[7]$_DFF_PN0_``                 +0.03
phlox_part  ``clk``      typ    ``u_correlator.product_user[2]$_DFF_PN0_``           -0.04
phlox_part  ``clk``      fast   ``u_correlator.product_iq[70]$_DFF_PN0_``            +0.00
phlox_part  ``ring_clk`` slow   ``u_ring_node.reply_data[12]$_DFFE_PP_``             -0.19
phlox_part  ``ring_clk`` typ    ``u_ring_node.command[1]$_DFFE_PN0P_``               -0.09
phlox_part  ``ring_clk`` fast   ``u_ring_node.reply_data[10]$_DFFE_PP_``             -0.05
phlox_top   ``clk``      slow   ``u_timing_loops.readback_data[1]$_DFF_PN0_``        +0.14
phlox_top   ``clk``      typ    ``u_ratio_estimator.g_lags.setup_energy[15]``        +0.08
                                ``$_DFFE_PN0P_``
phlox_top   ``clk``      fast   ``u_timing_loops.gain_low[11]$_DFFE_PN0P_``          -0.00
phlox_top   ``ring_clk`` slow   ``u_ring_node.reply_data[16]$_DFFE_PP_``             -0.16
phlox_top   ``ring_clk`` typ    ``u_ring_node.reply_data[16]$_DFFE_PP_``             -0.40
phlox_top   ``ring_clk`` fast   ``u_ring_node.reply_data[16]$_DFFE_PP_``             -0.44
=========== ============ ====== ================================================== ========

An earlier reference makes input setup and output hold that much looser,
and input hold and output setup that much tighter, than sign-off read
them. The shift files name the same registers with the same residuals,
because the case analysis of scan shift does not move the clock arrivals.
The resolved files of release 1.0 were written at the slow corner without
parasitics, and their residuals reached -26 ps (partition ``clk``, slow).

8.6 Other notes
---------------

- The SPEF files are sign-off's own extraction of the final database. Apart
  from the date line they are the files that sign-off timed in R09 and R16.
- DRC and LVS of the top ran on the flat GDS with the partition and the
  SRAMs as black boxes (R13, R16). The partition was checked in its own
  sign-off (R09), and the SRAMs are the kit's.

9. Left to the chip and open items
==================================

The block leaves the following to the chip:

- Metal fill and density. No fill is drawn at either level, and the
  density rules were not checked (DRC of R09 and R13).
- Antenna checks of the chip's own wires into the top's pins, against the
  figures of the top's LEF (section 8.3). Inside the top, the partition's
  LEF figures let the top's own check judge every net at a partition pin,
  and ``repair_antennas`` placed 67 diodes in the whole top (R13), ten of
  them on partition nets, where R11 had 1,261. The project's strict check of
  the flat GDS then found three nets over the limit behind macro and
  partition pins (R14, ``runs/r14_release.rst`` section 4). The top's stage
  ``5_5_antenna`` now puts a diode beside every gate on a net with an SRAM
  or partition pin whose estimated ratio, with the macro's own metal from
  its LEF, reaches 180 (``doc/floorplan.rst``, section 8): 20 such diodes
  and 78 in all in R17, and the strict check passes on the flat GDS of R17a
  and of R17's ECO top.
- Its own cells in the keep-out, their rows and their supply (section 1.3).
- The supply from the chip grid to the top's TopMetal2 straps, and the drop
  in it (section 2.3).
- Timing of capture cycles and of ``scan_en`` (section 5).

The open items of the block are listed below, from ``signoff/pending`` and
the open list of ``README.rst``. The only target missed is the top's
utilization.

============================ ================================================ ========
Item                         Figure                                           Run
============================ ================================================ ========
Top utilization              39.7% against 52%                                R13
``rec_data`` loads           64 of the 296 bits of each partition (the lag-0  R13
                             sums and the two sign bits of each lag field)
                             have no load at the top
``rec_data`` cost            The 64 unloaded bits cost each partition 192     R07
                             flip-flops (``sg13g2_sdfrbpq_1``, 12,192.8 um2),
                             three per bit, and 64 output buffers
                             (464.5 um2) that drive nothing else
Top logic cells              19,705 against the planned 12,000                R13
Surviving mutants            Partition 26 of 30 and 20 of 20 (control draw)   R09
                             caught, survivors 7, 16, 17 and 22
Surviving mutants            Top 28 of 30 and 19 of 20 (control draw)         R13
                             caught, survivors 15, 21 and 105
Ring reset in the wait of    The frozen RTL delays the first WRITE after a    R17
a READ of ESTIMATE           ring reset in that wait to 36 ring cycles
                             against 12. Fixed by the ECO of ``eco/``; the
                             frozen configurations end OPEN on it
============================ ================================================ ========

The utilization is set by the partition cluster, the keep-out and the east
spine, and the three outlines tried are recorded in ``signoff/pending``. The
cost of the unloaded ``rec_data`` bits was counted by instance name on the
routed partition of R07. The three flip-flops of a bit are its output
register and its entries 1 and 2 of the record queue, and the multiplexer
cells were not counted. The argument for each surviving mutant is in
``tb/README.rst``. Partition mutant 7 is caught by an extra partition
bench, which the release draw does not count.

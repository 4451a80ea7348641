.. ============================================================================
.. floorplan.rst
.. Floorplan of the partition and the top
.. ============================================================================

======================
Phlox-FHS floorplan
======================

Both outlines follow from measured areas. At RTL freeze the partition is
sized from the cells and SRAMs of its first routed layout at 52%
utilization, and the top is the smallest square that holds four partitions
in two columns around a horizontal spine, with the keep-out at its
south-east corner. All coordinates are in micrometres from the lower-left
corner of the die.

Figures in this page come from the RTL-freeze run R07 (``make top`` with
the outline of commit 3c56cf0), except those of section 2.1, which come from
run R08. The outline before the freeze, sized from the synthesis area, is
kept in runs R02 to R05.

1. Partition outline
====================

The partition core holds the standard cells and SRAMs of the first routed
partition (run R04), measured at RTL freeze, at 52% utilization. Rows are
counted in pairs so that the rails keep their position when the top mirrors
the block. The aspect (width over height) is chosen between 1.25 and 1.40 to
bring the top nearest 52% while the east spine keeps at least 180 um. The
square is set by the cluster width at every aspect in that range, so a
narrower partition gives a smaller top, but it also gives lower spines for
the same top logic. The spines' free rows (less the SRAMs and their halos)
must therefore hold the top cells at no more than the 56% at which the first
pass routed (R05). At 1.25 they held 71%, and the clock tree of run R06
could not be legalized beside the west pins (DPL-0036), so 1.29 is the
aspect. ``scripts/derive_outline.py`` prints the whole range from the
sign-off reports of both levels.

The following table gives the derivation.

============================== ================
Item                           Value
============================== ================
Standard cells (R04, no fill)  338,008 um2
SRAMs (2 x 512x32)             159,440 um2
Core at 52%                    956,631 um2
Aspect                         1.29
Core                           1,111.20 x 861.84 (228 rows)
Margins (x, y)                 10.08, 11.34
Die (partition outline)        1,131.36 x 884.52
============================== ================

The next table gives some other aspects of the range, with the top cells
(355,818 um2) and SRAMs of run R05.

====== ==================== ========== ============ ========= =========
Aspect Partition die (um)   Top die    East spine   Top util. Spine
                            (um)       (um)                   density
====== ==================== ========== ============ ========= =========
1.25   1,114.08 x 899.64    2,328.48   206.52       43.8%     71.4%
1.27   1,122.72 x 892.08    2,345.76   236.76       41.0%     62.2%
1.29   1,131.36 x 884.52    2,363.04   270.78       38.3%     54.3%
1.33   1,148.16 x 876.96    2,396.64   319.92       34.7%     45.5%
1.40   1,177.44 x 854.28    2,455.20   421.98       29.1%     33.9%
====== ==================== ========== ============ ========= =========

The two SRAMs stand side by side on the south edge, mirrored about x (MX) so
that their pin edge faces north. The bin and record ports sit at the east end
of the north edge on Metal4, and the ring, scan, clock and reset ports in its
middle. The supply pins are the TopMetal1 straps of the partition grid.

2. Top outline
==============

The die is the larger of two sizes. The first is the width of the cluster,
two partitions and one channel plus the core margins. The second is the
height of the east column, which stands on the keep-out and needs an east
spine of at least 270 um, counted in whole rows. Every net between the two
halves of the top crosses the east spine on Metal3 and Metal5, and R08
found that it needs the height at which R07 routed (section 2.1). The
partition aspect of section 1 was chosen against the earlier floor of
180 um. When the east column sets the die, the spare width goes to the x
margins and the channel keeps its setting.

===================================== =========================================
Item                                  Value
===================================== =========================================
Cluster width                         2 x 1,131.36 + 60 + 2 x 20.16 = 2,363.04
East column height                    300 + 2 x 884.52 + 270 + 22.68 = 2,361.72,
                                      2,362.50 in whole rows
Die                                   2,363.04 x 2,363.04
Core                                  (20.16, 22.68) to (2,342.88, 2,339.82)
Keep-out                              (2,063.04, 0) to (2,363.04, 300)
===================================== =========================================

The x margin is a multiple of the site width and the y margin a multiple of
the row height, so the core is 2,322.72 x 2,317.14 um and the die stays
square.

The partitions are placed by instance name with the orientations below. Their
port edges face the spine, and their bin and record ports meet at its middle.
Each location is moved by less than one track toward the channel so that the
Metal4 pins lie on the top's tracks.

============ ======== ===================== ====================================
Instance     Orient.  Lower-left corner     Position
============ ======== ===================== ====================================
``u_part0``  MX       (20.16, 1,455.30)     North-west, flush with the core top
``u_part1``  R180     (1,211.52, 1,455.30)  North-east, flush with the core top
``u_part2``  R0       (20.16, 22.68)        South-west, on the core bottom
``u_part3``  MY       (1,211.52, 300.00)    South-east, on the keep-out
============ ======== ===================== ====================================

The channel between the columns is 60.00 um wide. The west spine runs from
907.20 to 1,455.30 (548.10 um), and the east spine from 1,184.52 to 1,455.30
(270.78 um).

2.1 Smaller squares (R08)
-------------------------

With the partition frozen, the channel and the core margins are the only
sizes of the square left to cut. The R07 layout shows that the channel
carries 64 to 70 nets and 90 buffers between the north partitions and
nothing between the south ones, and that the margins hold only pins and
their jogs. The 82 ring, scan and test pins stand over the channel two
tracks apart on Metal2 and Metal4, which takes 44 um. The margins need two
rows.

Each micrometre of channel removes about 4,600 um2 of core. A margin moves
the die but not the core, since the core height follows the cluster width.
Both lower the east spine, because the keep-out and ``u_part3`` stand at
fixed heights above the die edge. The east spine of R07 used 83% of its
derated Metal3 and Metal5 tracks at its busiest cut. The squares below were
built through global routing.

============================= ============ ============ ============
Figure                        R07          R08a         R08b
============================= ============ ============ ============
Channel (um)                  60.00        44.16        44.64
Core margin, x and y (um)     20.16, 22.68 7.68, 7.56   20.16, 7.56
Die (um)                      2,363.04     2,322.24     2,347.68
East spine (um)               270.78       244.32       270.78
Top utilization, R07 cells    39.0%        41.2%        39.1%
Setup at global route (ns)    -0.064       stopped      -0.080
============================= ============ ============ ============

In R08a the global router sent nets between the halves round ``u_part1``
through the east margin, and their repeaters could not be legalized
(DPL-0036). R08b held the east spine at 270 um, so the east column set a
square 15.36 um smaller than R07's, but its utilization does not change
and its setup at global routing was 16 ps worse than R07's. It was not
adopted. The smallest square for this partition is therefore set by the
keep-out, two partitions, an east spine of about 270 um and the top margin,
at least 2,347 um.

3. Macros, halos and blockages
==============================

Both loop SRAMs stand in the west spine, 160 um from the west core edge, with
their pin edges facing each other across a band of loop logic. Each keeps
70 um from the port edge of the partition it faces, of which 40 um is its
halo, so no macro stands in front of a port group. The strip between the
west core edge and the halos holds the first bin stages of groups 2 and 3
with their port buffers. At 100 um from the edge, as before the freeze, the
clock tree of run R06 found no room there.

=================================== ======== ====== ====================
SRAM                                Orient.  Pins   Lower-left corner
=================================== ======== ====== ====================
``RM_IHPSG13_1P_256x64_c2_bm_bist`` MX       North  (180.48, 977.34)
``RM_IHPSG13_1P_256x32_c2_bm_bist`` R0       South  (180.48, 1,266.30)
=================================== ======== ====== ====================

The band between the two halos holds 90.18 um of rows. The placement
blockages and row cuts are listed below.

======================================= =======================================
Region                                  Treatment
======================================= =======================================
Partitions and a 10.08 um ring          Rows cut, hard placement blockage
SRAMs and a 40 um halo                  Rows cut under the macro, hard blockage
Strip under ``u_part3``                 Hard blockage, rows kept
Channel beyond the spines               20% density during global placement
Keep-out                                No rows, hard blockage, obstruction on
                                        every routing and cut layer
======================================= =======================================

The strip under ``u_part3`` is reached only through the channel. In an early
run the placer filled it and split the ratio estimator between the strip and
the east spine, so it now holds no cells. The channel beyond the spines
carries wires and their buffers. Logic that settled at its mouths was reached
by wires bent into the partitions' edge gcells, and a trial global route
showed 160 overflows there, against none once the channel was thinned. The
legalizer treats a partial blockage as closed, so the channel blockages are
removed after global placement.

4. Pins
=======

Pins are placed by port name within the regions below, on Metal3 on the west
and east edges and on Metal2 and Metal4 on the north edge.

======================================== ====== ===============================
Ports                                    Edge   Range
======================================== ====== ===============================
``bin0_*``                               West   1,333.50 to 1,455.30
``bin1_*``                               West   1,211.70 to 1,333.50
``clk``, ``rst_n``                       West   1,150.80 to 1,211.70
``bin2_*``                               West   1,029.00 to 1,150.80
``bin3_*``                               West   907.20 to 1,029.00
``corr_*``                               East   1,194.52 to 1,445.30
``ring_*``, ``scan_*``, ``test_mode``    North  1,153.52 to 1,209.52 (channel)
======================================== ====== ===============================

The west bands divide the west spine into ninths, two for each bin group and
one for the clock and reset. The correction pins lie in the east spine above
the keep-out.

5. Power grid and layers
========================

Top signals route on Metal2 to TopMetal1. The grid is listed below.

=================== ============ ========= ===================================
Layer               Width (um)   Pitch     Use
=================== ============ ========= ===================================
Metal1              0.44         Rows      Cell rails
TopMetal1           2.20         75.60     Straps over the top's own rows,
                                           one pair on the channel centre
TopMetal2           5.00         75.60     Straps over the whole die, supply
                                           pins of the top
Metal5              2.00         15.00     Macro grid over each SRAM, joined
                                           to its Metal4 pins and to TopMetal1
=================== ============ ========= ===================================

The TopMetal2 straps join the partitions' TopMetal1 supply pins through vias
of a macro grid that has no straps of its own. The keep-out obstructions cut
every strap, so no supply shape enters it. The TopMetal1 pair on the channel
centre is there because the channel rows have no other way up to TopMetal2.

6. Utilization
==============

Utilization counts a level's own standard cells and SRAMs over its core area,
less hardened partitions and the keep-out. The strip under ``u_part3``,
channels and margins count as free area. The figures below are from the
routed databases of runs R07, of the closure runs R09 (partition) and R11
(top), and of the release run R20 of release 1.3, whose smaller clock
buffers (section 9) lower both levels' cell area, as printed by
``scripts/check_floorplan.py``.

============ ====== ============ ============ ============== ====== ======
Level        Run    Cells (um2)  SRAMs (um2)  Free (um2)     Value  Target
============ ====== ============ ============ ============== ====== ======
phlox_part   R07    339,792      159,440      957,677        52.1%  52%
phlox_part   R09    338,968      159,440      957,677        52.0%  52%
phlox_top    R07    364,580      142,669      1,301,620      39.0%  52%
phlox_top    R11    380,393      142,669      1,301,620      40.2%  52%
phlox_part   R20    327,000      159,440      957,677        50.8%  52%
phlox_top    R20    365,966      142,669      1,301,620      39.1%  52%
============ ====== ============ ============ ============== ====== ======

The top's cells grew by 15,813 um2 from R07 to R11, mostly buffers of the
1.0 ns slew repair that the top flow applies from R10 on.

The partition meets the target, within the check's band of 2 points. The
top misses it. The square is set by
the width of the partition cluster, so the top's free area is 1.30 mm2, and
its own logic and SRAMs are 0.51 mm2. The aspect of 1.25 would have given
about 44%, but its spines could not hold the clock tree (section 1). A
narrower channel and margins lower the east spine below what its routing
needs, and with the spine held the top stays near 39% (section 2.1). The
strip under ``u_part3`` alone is about 0.24 mm2 of free core that the
keep-out forces, so 52% is out of reach with this partition outline. No
logic is added to reach the target.

7. Floorplan check
==================

``scripts/check_floorplan.py`` reads the databases and flow settings files
of both levels and the top's LEF abstract under ``openroad -python``, and
prints one line for each item. CI runs it on the placed databases with an
abstract written from the placed top (``make check-floorplan``), and
``make signoff`` on the routed databases with the handed-off
``phlox_top.lef``. A utilization miss is printed as MISS and fails only with
``--util-fails``. Every other item fails the check, and so does a missing file
or an error inside the script.

In the abstract, no pin, obstruction or outline shape may lie in the
keep-out. The die less the keep-out must be obstructed on every layer that the
abstract obstructs or that carries a supply pin, and the ``OVERLAP`` outline
must cover it. Every signal pin must lie on its specified edge, as in the
database.

The check was seen to fail on each of the bad inputs below, made from the
placed databases of the runs above by editing one object each.

========================================== ===================================
Bad input                                  Failing item
========================================== ===================================
``u_part3`` in R0                          partitions
``u_part1`` moved 5 um east                partitions, channels (65.00 um)
One cell, one pin, one supply strap or     keep-out
one signal wire in the keep-out
``corr_valid`` moved to the north edge     pins
256x32 SRAM in MX                          macros
One cell 10 um above the 256x64 SRAM       halos
One cell beside ``u_part2``                halos
256x64 SRAM moved 40 um south              port fronts, macros, halos
A plain ``sg13g2_dfrbpq_1`` added          scan (either level)
Die 4 um taller                            outline, pins
Top routing layer TopMetal2 in the         layers
database, in the settings, or a signal
wire on TopMetal2
``KEEPOUT_SIZE``, ``PART_CHANNEL`` or      settings
``MACRO_PLACE_HALO`` changed
Partition SRAM in R0                       macros
Partition pin moved to the west edge       pins
Partition supply pin on Metal5             pins
Partition routing layer TopMetal1          layers
``--util-fails`` on the clean databases    utilization
Release 1.0 ``phlox_top.lef`` (R11)        abstract (7 obstructions in the
                                           keep-out, no ``OVERLAP`` outline)
``bin0_end`` 5 um inside the west edge in  abstract pins
the abstract
========================================== ===================================

The check does not trace scan chains, and it judges placement only. The
routing layers are read from the settings and from the signal wires present,
so before routing only the settings and the stored layer range are judged.

8. Antenna diodes across macro edges
====================================

The top reads each SRAM and partition as its LEF abstract. OpenROAD's
antenna checker takes a macro pin's ``OXIDE1`` gate area and its diffusion
area, but none of the metal inside the macro (``ANTENNAPARTIALMETALAREA``),
and it joins a macro output's diffusion to the net at the pin. The strict
antenna check of the flat GDS (``doc/checks.rst``, section 8) counts the
metal inside the macro, and joins a partition's output buffer only on the
highest layer of the partition's own route to the pin. Between the two a
net can pass the top's check and fail the strict one, as three nets of R14
did. The table below gives, for each, the ratio that the strict check read
and the part that OpenROAD leaves out.

============================== =============== ======== ==========================================
Gate (R14)                     Gate area (um2) Strict   Left out by OpenROAD
============================== =============== ======== ==========================================
SRAM ``A_ADDR[1]`` of          0.2009          219.9    SRAM Metal2 behind the pin (7.774 um2,
``u_estimate_ram``                             (Metal3) 38.7); the top's route reached its
                                                        driver over Metal4
``_19469_`` B on a             0.2418          206.6    The partition's buffer reaches its Metal4
``u_part2`` output                             (Metal4) pin over Metal5, so no diffusion joins
                                                        below Metal5; partition Metal4 on the pin
                                                        (8.10 um2, 33.5)
``u_part3`` ``scan_in[4]``     0.1807          228.6    Partition Metal2 to Metal4 behind the pin
(its input buffer)                             (Metal4) (7.82 um2, 43.3); the top's route reached
                                                        its driver over Metal5
============================== =============== ======== ==========================================

8.1 Rule
--------

The top's stage ``5_5_antenna`` (``flow/phlox_top/antenna.tcl``) judges
every gate on a net that has a pin on an SRAM or a partition, that is every
top cell input and every macro input with a gate area. For each it estimates
the strict ratio as

    R = C + (M_in + M_out) / A

where C is OpenROAD's cumulative metal ratio of the routed top
(``check_antennas -net -verbose``) on the last metal layer below the first
one that joins a diffusion to the gate, A is the pin's gate area, M_in is
the metal inside the macro behind a gate's pin below that layer (SRAM LEF,
partition LEF from ``flow/lef_antenna.py``), and M_out is the metal of a
macro output from its pin layer up to below that layer. OpenROAD's required
ratio rises above 200 exactly on the layer where 0.16 um2 or more of
diffusion joins (the kit's diode size). A macro output's diffusion is taken
as joined no lower than the highest layer of its own route (pin and partial
metal layers). Where a net also carries a diffusion of the top's own, a
second report with the macro's pin taken off the net tells which joins
first.

A gate with R of 180 or more gets an ``sg13g2_antennanp`` beside its pin,
just outside the macro edge for a macro pin. The stage routes again, judges
every gate once more after each routing round, and stops with an error if
one stays at 180 or more, or if a report line, a pin's figures or a routed
net that the rule needs is missing. On R16's routed top the rule selected
14 of 1,928 gates, R14's three among them, and the strict check of the
rebuilt flat GDS passed (R17a, ``runs/r17_antenna_rule.rst``).

8.2 Margin
----------

The threshold of 180 is the Ant.b limit of 200 less 10%. The following
table lists what the estimate leaves out, in ratio points.

============================================== ==========================
Item                                           Ratio points
============================================== ==========================
Estimate against the strict check, R14's three -1.3 (SRAM), -0.7
nets (R17a)                                    (``scan_in[4]``), +0.1
                                               (``_19469_``)
Metal1 of a top cell's input pin, which the    0.5 (``sg13g2_nand2_1``),
strict check counts and OpenROAD leaves out    5.3 at most of the cells
                                               the flow may use
                                               (``sg13g2_sdfbbp_1``
                                               ``SET_B``)
Sum                                            6.6
============================================== ==========================

The margin equals the ``-ratio_margin 10`` that the flow gives
``repair_antennas``. The measured errors and the pin metal take about a
third of it, and the rest covers wires that the stage's own routing rounds
move between two judgements. The estimate overstates where a macro's metal on a
layer joins the pin only through a higher layer, since it counts all of it.
``_19458_`` B on a ``u_part2`` output read 213.7 on R14's routed top, where
the strict check passed it.

9. Clock trees
==============

Both levels build their trees with ``clock_tree_synthesis`` after detailed
placement. Leaf clusters hold at most eight sinks within 60 um, since the
kit's fanout limit of 8 also binds clock nets. A leaf buffer therefore
drives at most eight clock pins of 2.9 fF and about 60 um of wire, roughly
45 fF, which ``sg13g2_buf_4`` (3.7 fF of input) drives with a clock-pin slew
far inside the 150 ps limit of the typical corner. The levels above drive
two to four such buffers over up to 100 um, and take ``sg13g2_buf_8``. The
root, which feeds the whole level from its port, keeps ``sg13g2_buf_16``.

Given only the list ``sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16``, the tool
chose ``sg13g2_buf_16`` for every level (R18), and the tree buffers drew
6.48 mW of each partition's 18.30 mW and 8.89 mW of the top's own
21.64 mW (``runs/p0_power.rst``). The following table gives the partition's
tree in both runs (sign-off of ``signoff/phlox_part_eco.toml``).

============================ ============== ==============
Figure                       R18            R19
============================ ============== ==============
Tree buffers, sg13g2_buf_4   0              282
Tree buffers, sg13g2_buf_8   0              126
Tree buffers, sg13g2_buf_16  500            92
Clock power (mW)             7.06           4.02
Insertion delay, slow (ns)   1.50           1.78
Skew (ns)                    0.256          0.364
Port register skew (ns)      0.098          0.166
Clock-pin slew, typical (ps) 67.6           72.0
============================ ============== ==============

Smaller buffers at the levels above were tried on R18's placement and
rejected: with ``sg13g2_buf_4`` above ``sg13g2_buf_2`` leaves, 20 clock pins
of the partition exceeded 120 ps of slew (159 ps at a store clock gate), and
with ``sg13g2_buf_4`` at every level the tree saved 0.4 mW more, repair
added 0.2 mW of logic back, and setup slack at the clock tree stage fell by
0.12 ns.

Of the partition's 92 remaining ``sg13g2_buf_16``, 18 are roots and 10 sit
on upper levels. The other 64 are the tool's last level of the trees
behind eight clock gates of the store, the ingest and the record output,
which are open in at most 31% of cycles, and draw 0.15 mW together (R19,
placement estimate).

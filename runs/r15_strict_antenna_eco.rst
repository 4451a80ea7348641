.. ============================================================================
.. r15_strict_antenna_eco.rst
.. Diodes on the three nets of the strict antenna check, on R14's routed top
.. ============================================================================

=================================================
R15: strict antenna diodes on R14's routed top
=================================================

R15 tried the top's new stage ``5_5_antenna`` (``flow/phlox_top/antenna.tcl``,
commit 336f88c) on the routed top of R14 before the release run R16 built
it from a clean checkout. The three nets that the strict antenna check failed
in R14 (``runs/r14_release.rst``, section 4) each have their gate inside a
macro or a partition, where the top's antenna check reads only the
abstract's figures, or on a net whose driver lies inside a partition:

- ``u_timing_loops.u_estimate_ram.g_256x32.u_macro/A_ADDR[1]``, net
  ``net11111``, driven by the top buffer ``wire11119`` (``sg13g2_buf_4``):
  ratio 219.9 from Metal3 up in R14;
- ``_19469_/B`` (``sg13g2_nand2_1``), net ``rec_data[685]``, driven by
  the partition output ``u_part2/rec_data[93]``: 206.6 from Metal4 up;
- ``u_part3/scan_in[4]`` (the partition's ``input3941`` behind it), net
  ``net7013``, driven by the top buffer ``wire7014`` (``sg13g2_buf_8``):
  228.6 from Metal4 up.

The SRAM's net was traced in the kit's SRAM GDS with KLayout's net
extraction: the marked gate lies on the net of pin ``A_ADDR<1>``, whose
Metal2 runs 28 um from the pin to the gate. In R14 the top's route of that
net used Metal4, so the driver's diffusion joined the SRAM's gates only
there. ``rec_data[685]`` and ``net7013`` were traced in R14's record.

1. Method
=========

The stage reads ``5_4_eco.odb``, checks that each listed sink pin is on the
listed net (a flow whose names have moved stops there), puts one
``sg13g2_antennanp`` beside the sink pin (just outside the macro or
partition edge that the pin lies on, or on the cell's pin), legalizes,
routes the three nets again, and repeats OpenROAD's antenna check and
repair as the ECO rounds do. ``6_final`` then reads ``5_5_antenna.odb``.

R15 ran the stage by hand in the working build, on a copy of R14's build,
with the stage's own command line (``openroad -threads 8
flow/phlox_top/antenna.tcl``). ``final.tcl``, sign-off's extraction
(``signoff run signoff/phlox_top.toml --only parasitics``), the final
report and the flat GDS (``flow/stream_gds.sh``) followed with the command
lines of ``flow/phlox_top/Makefile``, and then ``scripts/antenna_strict.py``
on four threads and a full ``signoff run signoff/phlox_top.toml``. R15's
``1_synth.v`` had been written again from the same RTL by an interrupted
``make`` before the stage ran; the stages after synthesis are those of
R14.

2. Results
==========

The stage placed the three diodes and moved no other cell:

.. code-block:: text

   Strict antenna diode 0 on net11111 at u_timing_loops.u_estimate_ram.g_256x32.u_macro/A_ADDR[1], pin at (384.80, 1266.43)
   Strict antenna diode 1 on rec_data[685] at _19469_/B, pin at (1063.19, 943.32)
   Strict antenna diode 2 on net7013 at u_part3/scan_in[4], pin at (1722.72, 1184.16)
   Cells moved by legalization: 0
     strict_antenna_0 placed at (361.92, 1220.94) on net11111
     strict_antenna_1 placed at (1063.20, 945.00) on rec_data\[685\]
     strict_antenna_2 placed at (1720.32, 1198.26) on net7013

The first diode sits 45 um from the SRAM pin, below the SRAM's placement
halo. The routed ``net11111`` now uses Metal1 to Metal3 only (in R14:
Metal1 to Metal4). Detailed routing ended with 0 violations. OpenROAD's
check then found one net over its rule, ``net11208``
(``rebuffer11216``), which the router had moved, and ``repair_antennas``
put two diodes on it; the check then passed.

=========================================== =============== ===============
Figure                                      R14             R15
=========================================== =============== ===============
Diodes (``scripts/diode_count.py``)         67              72 (69 repair,
                                                            3 strict)
Diode area (um2)                            364.7           391.9
Flow final report, setup / hold (ns)        +0.162 / +0.032 +0.160 / +0.031
Strict antenna check, flat top GDS          FAIL, 26        PASS, 0 markers
                                            markers         (33 min)
=========================================== =============== ===============

.. code-block:: text

   ANTENNA_STRICT: /work/main/build/phlox_top/6_final_flat.gds (phlox_top), 31 rules read
   ANTENNA_STRICT: PASS 0 markers

3. Sign-off
===========

``signoff run signoff/phlox_top.toml`` on the R15 build (16:38 to 17:15
UTC, beside the release run R16) passed every check:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 78 s
   PASS  lvs          12 of 12 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 2193 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS phlox_top: 31 passed; not applicable: frozen, rebuilt, faults

============================== ============ ============
Figure (sign-off)              R14          R15
============================== ============ ============
Setup slack (ns)               +0.162       +0.160
Hold slack (ns)                +0.052       +0.050
Power (mW)                     94.743       94.744
Static IR drop, VDD            0.176%       0.176%
Cell area (um2)                373,881      373,908
============================== ============ ============

Both slack figures are at the same corners as in R14 (setup slow
``func``, hold fast). The five diodes add 27.2 um2. R15 decided that the
stage goes into the flow as it stands; the release run R16 builds it from
a clean checkout.

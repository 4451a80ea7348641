.. ============================================================================
.. r17_antenna_rule.rst
.. Antenna rule of stage 5_5_antenna on R16's routed top
.. ============================================================================

==================================================
R17a: antenna rule on R16's routed top
==================================================

Up to R16 the top's stage ``5_5_antenna`` put its diodes beside three sink
pins that it named, with their nets, from the strict antenna check of R14's
flat GDS (``runs/r15_strict_antenna_eco.rst``). A flow change that renamed
them stopped the stage, and one that brought another net over the limit
passed the stage and failed ``make signoff`` at its ``antenna-strict``
step. The stage now finds the nets at risk by a rule over the routed
database (``doc/floorplan.rst``, section 8).

1. Cause
========

All three nets of R14 cross a macro edge, where OpenROAD's checker reads
the abstract alone. Behind the SRAM's ``A_ADDR[1]`` and ``u_part3``'s
``scan_in[4]`` lie 7.8 um2 of macro metal on gates of 0.18 to 0.20 um2,
which the checker leaves out (38.7 and 43.3 ratio points). On
``rec_data[685]`` the partition's output buffer reaches its Metal4 pin over
Metal5, so in the flat GDS no diffusion joins the top gate below Metal5,
while the checker joins it at the Metal4 pin. On each net the driver's
diffusion joined the gate only over Metal4 or Metal5, so the kit's deck,
which counts any diffusion on the finished net, passed it too.

2. Fix
======

For every gate on a net with an SRAM or partition pin, the stage now adds
to OpenROAD's cumulative metal ratio, taken on the layers below the first
one that joins a diffusion, the macro metal from the LEF figures, and it
takes a macro output's diffusion as joined only on the highest layer of the
macro's route. A gate at 180 or more (the Ant.b limit of 200 less 10%)
gets an ``sg13g2_antennanp`` beside its pin. The rule is judged again after
each routing round, and the stage stops with an error if a gate stays at
180 or more, or if a report, a LEF figure or a routed net is missing.

The first trial of the rule on this input took every diffusion that
OpenROAD saw at or above a partition's pin layer to be the partition's
driver. After routing it judged ``_19464_`` B on ``rec_data[686]`` at
185.8 with its new diode on the net, and placed a second diode. That trial
was stopped, and the diode's route was not examined. If the router joined
the diode on Metal4 or above, the rule could not tell it from the
partition's driver. Where a net carries both a macro driver and a
diffusion of the top's own, the rule now reads a second report with the
macro's pin taken off the net, which tells which joins first.

3. Run
======

R17a ran the stage by hand on a copy of R16's ``5_4_eco.odb`` (byte for
byte R14's) with R16's partition views and partition GDS, with the
environment of ``flow/phlox_top/Makefile`` and ``openroad -threads 4``
(the Makefile routes on eight threads). The stage took 16 minutes.
``final.tcl``, the top GDS and the flat GDS (``flow/stream_gds.sh``)
followed as the Makefile runs them, then
``scripts/antenna_strict.py --threads 4`` on the flat GDS. Sign-off's
extraction, the final report and the ``signoff`` command were not run.

On ``5_4_eco.odb`` the rule judged 1,928 gates and selected 14, among them
the three of R14:

.. code-block:: text

   Strict antenna rule on 5_4_eco: 1928 gates across macro edges, 14 at 180.0 or more
     Ratio    Top      Inside   Join       Pin                                                          Net
     227.9    184.7    43.3     Metal5     u_part3/scan_in[4]                                           net7013
     218.6    179.9    38.7     Metal4     u_timing_loops.u_estimate_ram.g_256x32.u_macro/A_ADDR[1]     net11111
     213.7    176.6    37.1     Metal5     _19458_/B                                                    rec_data\[687\]
     206.7    173.2    33.5     Metal5     _19469_/B                                                    rec_data\[685\]
     193.0    193.0    0.0      Metal4     _19618_/B                                                    rec_data\[655\]
     192.5    170.6    21.9     Metal5     _19947_/B                                                    rec_data\[888\]
     192.2    192.2    0.0      Metal4     _19042_/B                                                    rec_data\[820\]
     192.1    183.2    8.9      Metal5     u_timing_loops.u_state_ram.g_256x64.u_macro/A_DIN[16]        net10777
     186.1    156.1    30.0     Metal5     u_part2/ring_in_data[5]                                      net9831
     184.5    159.4    25.0     Metal5     _19464_/B                                                    rec_data\[686\]
     184.2    184.2    0.0      Metal4     _19005_/B                                                    rec_data\[827\]
     183.4    170.3    13.2     Metal5     _19924_/B                                                    rec_data\[596\]
     182.3    139.0    43.3     Metal5     u_part2/scan_in[4]                                           net9958
     180.1    180.1    0.0      Metal4     _19929_/B                                                    rec_data\[595\]

The estimates of R14's three nets lie within 1.3 points of the ratios that
the strict check read on R14's flat GDS (227.9 against 228.6, 218.6
against 219.9, 206.7 against 206.6). Nine of the 14 are top gates on
partition outputs, three are partition inputs and two are SRAM inputs.
Legalization moved no other cell. After the first detailed route (171
violations in its first pass, 0 at the end) no gate was at risk and
OpenROAD's check found no violation, so no repair round ran:

.. code-block:: text

   Strict antenna rule, routed: 1928 gates across macro edges, 0 at 180.0 or more
     Ratio    Top      Inside   Join       Pin                                                          Net
     176.6    167.7    8.9      Metal5     u_timing_loops.u_estimate_ram.g_256x32.u_macro/A_DIN[25]     net9239

The rule's procedures, read alone on R17a's ``5_5_antenna.odb``, stopped
with an error on a copy of the partition LEF in which one
``ANTENNAPARTIALMETALAREA`` line had lost its layer, and on a missing
partition LEF.

4. Results
==========

The table below compares R17a with R16, whose stage placed the three listed
diodes and whose repair round put two more on a net that the router had
moved.

=========================================== =============== ===============
Figure                                      R16             R17a
=========================================== =============== ===============
Gates judged by the rule                    none (list of   1,928, 14 at
                                            three)          180 or more
Diodes (``scripts/diode_count.py``)         72 (69 repair,  81 (67 repair,
                                            3 strict)       14 strict)
Diode area (um2)                            391.9           440.9
Repair diodes placed by the stage           2               0
Detailed route violations at the end        0               0
Highest estimate after routing              not judged      176.6
Strict antenna check, flat top GDS          PASS, 0 markers PASS, 0 markers
                                            (34 min)        (38 min)
=========================================== =============== ===============

The diodes were counted on ``6_final.odb``, and OpenROAD's check of the
same database found 0 net violations. The strict check read the rebuilt
flat GDS on four threads from 22:02 to 22:40 UTC (3.0 GB), and its
self-test passed on the same machine (the copy's folder shortened to
``<copy>``):

.. code-block:: text

   ANTENNA_STRICT: <copy>/phlox_top/6_final_flat.gds (phlox_top), 31 rules read
   ANTENNA_STRICT: PASS 0 markers

   ANTENNA_STRICT: FAIL 6 markers
   ANTENNA_STRICT: PASS 0 markers
   ANTENNA_STRICT: PASS selftest (no diode fails, diode passes)

5. Not checked
==============

R17a ran neither sign-off nor sign-off's extraction, so its timing, power
and DRC are not known. R17a holds nine diodes more than R16 (49.0 um2),
and each adds a small load on a net that a partition or a top buffer
drives. The later rounds of the rule, where it places diodes after a
routing, did not run here, and neither did the error at the end. The rule
judges only nets with a macro pin. Top-only nets
stay with OpenROAD's own check, which leaves out the Metal1 of the cell
pins (section 8.2 of ``doc/floorplan.rst``). Detailed routing at four
threads gave 186 violations in the first pass of the stopped trial and 171
in R17a from the same diodes, so it does not repeat exactly from run to
run.

The rule's own reports used up the log's limit of OpenROAD's ANT-0001 and
ANT-0002 lines, so the stage log of R17a shows no count of OpenROAD's later
checks. ``antenna.tcl`` now prints each count itself. That change and the
removal of one unused variable came after R17a and leave the rule as it
ran. No layout picture was made, since 14 diodes of 1.44 x 3.78 um do not
show at the scale of R16's.

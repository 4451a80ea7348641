.. ============================================================================
.. r13_antenna_views.rst
.. Hand-off views for chip integration, top rebuilt
.. ============================================================================

==================================================
R13: antenna figures, open keep-out, shift models
==================================================

R13 gives the hand-off views what chip integration reads from them and
rebuilds the top on the new partition abstract. The partition layout is
that of R09 and was not rebuilt. Its views were written again, and its
sign-off was run again on them. The top was rebuilt from synthesis with
``make top`` at commit a9fb9db. Commit bdd4164 then changed only the
arguments of the LEF rule, and the partition LEF that it writes is byte for
byte the same. Sign-off ran at both levels, then the project's own checks,
``make handoff``, ``scripts/shift_models.sh`` and
``scripts/keepout_clearance.py``.

1. Antenna figures
==================

Before R13 neither abstract carried antenna figures, so the top's
``check_antennas`` could not see the gates behind the partition's inputs.
The top flow therefore put an ``sg13g2_antennanp`` beside every partition
input and every top gate driven by a partition output, 1,200 diodes in R11.
``flow/lef_antenna.py`` now writes the gate area, the diffusion area and
the partial metal and cut areas of each pin into the LEF of each level
(``doc/integration.rst``, section 8.3).

The installed OpenROAD reads only the ``OXIDE1`` gate area, the diffusion
area and the direction of a macro pin. This was found in the sources of its
antenna checker and confirmed on the R11 top by editing one partition pin's
figures at a time, with ``check_antennas -net`` on two nets.

=========================================== ===========================================
Partition LEF variant                       Result
=========================================== ===========================================
No figures (release 1.0)                    ``u_part3/scan_in[4]`` not a gate;
                                            ``rec_data[594]`` at Metal4 CAR 202.04 of
                                            200, violated
With figures                                ``scan_in[4]`` a gate, Metal4 CAR 206.30 of
                                            200, violated; ``rec_data[594]`` limit
                                            14,172, passes
Partial areas x100                          unchanged
Extra gate area 0.3614 um2 on TopMetal2     CAR 103.15 (largest entry, layer ignored)
``ANTENNAMAXAREACAR 150``                   unchanged
``OXIDE2`` gate area 10 um2                 unchanged
=========================================== ===========================================

1.1 The boundary without diodes
-------------------------------

The R11 top was read from its DEF with the technology, cell and SRAM LEFs
and one partition LEF. The 1,200 boundary diodes were then removed (their
route stubs stayed), and ``check_antennas`` ran on every net.

============================ =============== ==================
Partition LEF                Boundary diodes Violating nets
============================ =============== ==================
Release 1.0, no figures      kept            0
Release 1.0, no figures      removed         62
With figures                 kept            0
With figures                 removed         22
============================ =============== ==================

With the figures the checker judges the partition inputs as gates. Seven
of the 22 nets fail at a partition input pin on Metal4, such as:

.. code-block:: text

   Net: net7013
     Pin:   u_part3/scan_in[4] (phlox_part)
       Layer: Metal4
         Partial area ratio:  206.30
         Cumulative area ratio:  206.30
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Twelve fail at a top gate on a net that a partition output drives, all on
Metal3. That is below the partition pin's layer, where the checker has not
yet joined the partition's driver, so the pin's diffusion cannot relieve
them. Of the 59 such nets that failed without figures, 47 pass with them.
The other three nets are a top buffer on ``u_part3/rec_ready`` and two
ECO delay cells.

1.2 Top rebuilt without the blanket diodes
------------------------------------------

``flow/phlox_top/global_route.tcl`` no longer places the boundary diodes.
``repair_antennas`` after global routing found 105 violations and placed
42 diodes besides its jumpers, and the check after detailed routing and
after each ECO round found none. The table below compares the diodes of
R11 and R13 (``scripts/diode_count.py`` on the final databases).

============================== ============ ============
Figure                         R11          R13
============================== ============ ============
Diodes at the boundary         1,200        0
Diodes placed by repair        61           67
Diode area (um2)               6,863.9      364.7
Partition nets with a diode    all 1,200    10
Cells only (um2)               380,393      373,881
Top power, workload (mW)       94.74        94.74
============================== ============ ============

The diodes loaded every boundary net, so their removal moved the hold of
the partition inputs. The ECO's partition hold step placed its delay cells
again on the new layout, 61 and 3 in its two rounds against 41 and 2 in
R11, and flat timing still meets budgets version 2 at every instance
(section 5). Sign-off reads the same power as in R11 (94.743 against
94.739 mW), since a diode adds no power of its own and little load.

1.3 Spot checks
---------------

The figures of six pins were traced by hand through the cells and wires
behind them. Gate and diffusion areas are those of the cell LEF
(``sg13g2_buf_1`` A 0.1807 um2 and X 0.7086 um2, ``sg13g2_buf_8`` A 0.7254
um2, ``sg13g2_antennanp`` 2.0154 um2). Metal is the merged area of the
net's routed shapes on each layer, with the block pin's shape added and
the cell pin shapes cut out.

=========== ================= ======== ============================== ======== ======== =====================================
Level       Pin               Dir.     Behind the pin                 Gate     Diff.    Metal by layer (um2)
                                                                      (um2)    (um2)
=========== ================= ======== ============================== ======== ======== =====================================
phlox_part  ``bin_end``       in       ``input3895`` (buf_1)          0.1807   0        Metal2 0.1459, Metal3 1.3089,
                                                                                        Metal4 4.2290
phlox_part  ``clk``           in       ``clkbuf_0_clk``,              2.9016   0        Metal2 60.6180, Metal3 26.3175,
                                       ``delaybuf_23_clk`` (buf_16)                     Metal4 22.4050
phlox_part  ``scan_out[5]``   out      ``output4255`` (buf_1)         0        0.7086   Metal2 0.1459, Metal3 0.7329,
                                                                                        Metal4 2.4650
phlox_top   ``bin0_i[1]``     in       ``input9967`` (buf_1)          0.1807   0        Metal2 0.3129, Metal3 5.0210
phlox_top   ``scan_in[18]``   in       ``wire7024`` (buf_8),          0.7254   2.0154   Metal1 0.0145, Metal2 182.7336,
                                       ``ANTENNA_49`` (diode)                           Metal3 1.9400
phlox_top   ``bin0_ready``    out      ``output10101`` (buf_1)        0        0.7086   Metal2 0.1459, Metal3 10.9648,
                                                                                        Metal4 1.6540
=========== ================= ======== ============================== ======== ======== =====================================

No partition pin has a diode on its net, so ``clk``, the only pin with two
gates, stands in for that case there. For ``bin0_i[1]`` the Metal3 figure
is the wire from x 0.48 to 25.06 um (4.916 um2), 0.009 um2 of a second
wire beyond it, and the 0.096 um2 of the 0.72 um pin that the wire does
not cover, 5.021 um2 in all. Its Metal2 figure is a 1.46 um wire of 0.20 um
(0.292 um2) and the parts of two via pads outside it (0.012 and 0.009
um2), 0.313 um2 in all.

2. Keep-out in the top abstract
===============================

``flow/lef_keepout.py`` rewrites the top's obstructions as the die less
the keep-out on each layer and adds the ``OVERLAP`` outline. The floorplan
check now reads the handed-off LEF. On the release 1.0 LEF (R11) it fails:

.. code-block:: text

   FAIL  phlox_top  abstract       7 shapes in the keep-out (2063.04 0.00) (2363.04 300.00), first OBS on Metal1 (line 1961)
   FAIL  phlox_top  abstract       die less the keep-out obstructed on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, and given as the OVERLAP outline, short: OVERLAP 0 of 5493958 um2

On the R13 hand-off every item passes. ``scripts/keepout_clearance.py``
found no shape in the keep-out of the flat GDS, and as nearest shapes a
Metal1 rail 0.22 um and a TopMetal2 strap 2.00 um west of it, and every
other layer at least 11.12 um north of it, as in R11. On a copy of the
same GDS with one 1 um square of Metal2 drawn at (2,200, 100) it fails with
``INSIDE Metal2 drawing`` and ``FAIL  1 shapes in the keep-out``.

3. Shift models
===============

Each level now has a Liberty model per corner in ``shift`` mode beside the
``func`` one. ``scripts/shift_models.sh`` times each level in ``shift``
mode on its netlist with sign-off's SPEF (A) and on a wrapper around its
model (B). The port delays of A count from the reference register's clock
pin and those of B from the ideal clock pin of the model, so the script
takes that register's arrival off B before it compares. The table below
gives the worst ``scan_in`` slack of A with the error of B, and the latest
``scan_out`` arrival of both, in ns.

=========== ====== ============ ======== ======== ======== ======== ========= =========
Level       Corner Clock        Setup A  Error    Hold A   Error    Out A     Out B
=========== ====== ============ ======== ======== ======== ======== ========= =========
phlox_part  slow   ``clk``      12.454   +0.106   0.315    +0.073   2.505     2.505
phlox_part  typ    ``clk``      13.048   +0.067   0.162    +0.047   1.566     1.566
phlox_part  fast   ``clk``      13.359   +0.046   0.082    +0.032   1.038     1.037
phlox_part  slow   ``ring_clk`` 12.985   +0.040   0.629    +0.038   1.102     1.102
phlox_part  typ    ``ring_clk`` 13.402   +0.025   0.329    +0.023   0.689     0.689
phlox_part  fast   ``ring_clk`` 13.618   +0.016   0.174    +0.016   0.457     0.457
phlox_top   slow   ``clk``      26.575   +0.078   0.347    +0.120   5.412     5.411
phlox_top   typ    ``clk``      27.470   +0.051   0.197    +0.076   3.382     3.382
phlox_top   fast   ``clk``      27.941   +0.036   0.103    +0.053   2.226     2.225
phlox_top   slow   ``ring_clk`` 26.960   +0.075   0.616    +0.070   3.412     3.412
phlox_top   typ    ``ring_clk`` 27.711   +0.051   0.357    +0.045   2.167     2.166
phlox_top   fast   ``ring_clk`` 28.117   +0.036   0.213    +0.031   1.447     1.447
=========== ====== ============ ======== ======== ======== ======== ========= =========

The outputs agree within 0.6 ps at every corner, and the earliest arrivals
and output slacks as well. Every input figure misses the script's 5 ps
tolerance, so the script fails on R13, and on R09 and R11 with the same
pattern. ``write_timing_model`` leaves the SDC's 5% derates out of the
setup and hold arcs that it writes at the inputs. With the derates unset
in both sessions all 72 figures agreed within 0.8 ps (R09 and R11). The miss
stays listed. The script was also seen to fail on a fast model under the
slow name, on a ``func`` model under the ``shift`` name, on a model with one
port's arcs removed and on the partition's SPEF given to the top.

4. Reference registers
======================

``flow/handoff_sdc.tcl`` now names each reference register in one session
with the three sign-off corners and their SPEF files, and
``scripts/check_reference.sh`` measures each resolved file again in
one-corner sessions. The residuals of the ``func`` files are given below,
in ps. The ``shift`` files name the same registers with the same figures.

=========== ============ ================================================== ====== ====== ======
Level       Clock        Register                                           Slow   Typ    Fast
=========== ============ ================================================== ====== ====== ======
phlox_part  ``clk``      ``u_correlator.sum_ec[0]$_DFF_PN0_``               -3.19  +1.71  -1.46
phlox_part  ``ring_clk`` ``u_ring_node.command[0]$_DFFE_PN0P_``             -0.22  +0.16  +0.07
phlox_top   ``clk``      ``u_ratio_estimator.g_lags.g_divider[0]``          -0.14  -1.52  -1.63
                         ``.shifted[6]$_DFFE_PN0P_``
phlox_top   ``ring_clk`` ``u_ring_node.reply_data[16]$_DFFE_PP_``           +0.19  +0.05  -0.10
=========== ============ ================================================== ====== ====== ======

The release 1.0 files were up to 26 ps off. The check fails on them, on a
wrong register (up to +181 ps) and on a missing SPEF file.

5. Sign-off and own checks
==========================

The partition's sign-off passed on its new views. The top's first sign-off
passed every check but ``record``, because setup slack (+0.162 against
+0.362 ns) and the count of excepted endpoints (4,630 against 4,658) moved
beyond 2% of ``runs/signoff.csv``. A second full run with ``--record``
renewed the file and passed. The own checks then ran on the same layouts.

.. code-block:: text

   SIGNOFF PASS phlox_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  record       16 of 18 items passed, 0 s
   SIGNOFF FAIL phlox_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

   PASS  antenna      1 of 1 items passed, 259 s
   PASS  slack        39 of 39 items passed, 329 s
   PASS  drc          3 of 3 items passed, 1158 s
   SIGNOFF PASS phlox_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   FLAT_TIMING slow_func: setup WNS 0.162 ns, TNS 0.000 ns, 0 violators; hold WNS 0.193 ns, TNS 0.000 ns, 0 violators
   FLAT_TIMING fast_func: setup WNS 2.858 ns, TNS 0.000 ns, 0 violators; hold WNS 0.047 ns, TNS 0.000 ns, 0 violators
   FLAT_TIMING DONE: 4 sessions in 46 s, 0 port group misses
   SCAN_SHIFT PASS: 36 chains
   RESET_SIM PASS
   BIN_LATENCY PASS: group 0 3, group 1 3, group 2 3, group 3 3 (cycles, 3 required)
   MISS  phlox_top  utilization    39.7% (target 52% +/- 2), cells 373,881 um2 and SRAMs 142,669 um2 over 1,301,620 um2

The table below compares R13 with R11. Budget figures are the worst of
each instance over groups, corners and modes (``runs/flat_timing.rst``).

================================ ============ ============
Figure                           R11          R13
================================ ============ ============
Setup, sign-off (ns)             +0.362       +0.162
Hold, sign-off (ns)              +0.053       +0.052
Flat setup, slow corner (ns)     +0.362       +0.162
Flat hold, fast corner (ns)      +0.047       +0.047
Budget misses in flat timing     0 (v2)       0 (v2)
Least budget setup (ns)          +0.518       +0.453
Least budget hold (ns)           +0.070       +0.060
Static IR drop, VDD              0.176%       0.176%
Power (mW)                       94.7         94.7
Cells only (um2)                 380,393      373,881
Utilization (plan's measure)     40.2%        39.7%
Antenna diodes                   1,261        67
Partition hold delay cells       43           64
DRC, LVS, antennas               clean        clean
================================ ============ ============

The worst setup path is still the estimator's divider step
(``divisor_triple[2]`` to ``g_divider[0].shifted[22]``). The least budget
setup is at the ``scan_out`` ports of ``u_part2`` (slow corner), and the
least budget hold at the ``ring_in_*`` ports of ``u_part0`` and the
``scan_in`` ports of ``u_part1`` (fast corner), all in ``func``. The flow's
final report read setup +0.162 ns and hold +0.032 ns, 0 ps and 20 ps from
sign-off.

6. Not checked
==============

Density was not checked and no fill is drawn. Whether a chip tool counts
the partial metal areas as written was not tried, since the installed
OpenROAD ignores them. The ``func`` models' input checks leave out the
derates by the same mechanism as the ``shift`` models', which was not
measured. The top's shift-mode repair and sign-off still read the
partition's ``func`` models.

.. ============================================================================
.. r09_partition_v2.rst
.. Partition on budgets version 2 with corner-true repair
.. ============================================================================

==========================================================
R09: partition on budgets version 2, repair at the corners
==========================================================

R09 rebuilt the partition from synthesis with two changes: the port budgets
of version 2 (``doc/constraints.rst``, section 7) and a flow that times every
repair at sign-off's corners. The run is ``make part`` at commit 2aa6f1c,
followed by ``signoff run signoff/phlox_part.toml --record``. It gave
SIGNOFF PASS.

1. Cause
========

In R07 the flow extracted with the nominal rules and repaired on that
extraction, while sign-off times the slow corner with 12% more wire
capacitance and the fast corner with 12% less. On the top this left the
flow at +0.08 ns and sign-off at -0.407 ns on the same layout. The partition
closed in R07 only because its paths had room.

The partition's v1 budgets also left the scan inputs of ``u_part0`` and
``u_part1`` short in flat timing, where the top's scan wires took 2.44 ns.

2. Change
=========

- Estimates before routing scale the platform's wire capacitance by 1.12
  (slow) and 0.88 (fast), the factors of sign-off's corner SPEF files
  (``flow/corner_rc.tcl``).
- Each ECO round reads sign-off's own extraction of the stage before it, one
  SPEF per corner (``signoff run ... --only parasitics -D odb_stage=STAGE``),
  and so do the final report and the timing views.
- The ECO's slew and capacitance margins fell from 20% to 10%. They now
  cover only the wires that the round reroutes.
- Budgets version 2 in both partition SDC files and in
  ``signoff/phlox_part.toml``.

3. Flow against sign-off
========================

The table below sets the flow's final report (``flow/final_report.tcl`` on
``6_final.odb`` with sign-off's SPEF of each corner) beside sign-off's slack
check on the same database.

========================= ============ =========== ==========
Figure                    Flow (ns)    Sign-off    Gap (ps)
                                       (ns)
========================= ============ =========== ==========
Setup, slow corner        +0.252       +0.225      27
Hold, fast corner         +0.051       +0.051      0
========================= ============ =========== ==========

The flow reports both corners in one session, and sign-off one corner a
session. The setup gap is within the 50 ps aimed at, so the ECO's
margins stay as set: 10% on slew and capacitance for the rerouted wires,
and 0.05 ns of hold, which also covers the few picoseconds by which flat
timing can read a partition's hold worse than the partition alone.

4. Sign-off
===========

.. code-block:: text

   PASS  slack        39 of 39 items passed, 492 s
   PASS  drc          3 of 3 items passed, 919 s
   PASS  ir           2 of 2 items passed, 780 s
   SIGNOFF PASS phlox_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is now ``scan_in[1]`` to the scan-data pin of
``u_record.g_entry[1].held[127]`` (+0.225 ns at the slow corner in
``func``), where version 2 leaves the partition 1.77 ns inside. The worst
hold path is the SRAM data input ``A_DIN[29]`` of bank 1 (+0.051 ns at the
fast corner in both modes).

The table below compares R09 with R07.

============================== ============ ============
Figure                         R07          R09
============================== ============ ============
Budgets                        v1           v2
Setup, sign-off (ns)           +0.796       +0.225
Hold, sign-off (ns)            +0.031       +0.051
Static IR drop                 0.083%       0.101%
Power (mW)                     18.55        18.30
Cell area, cells only (um2)    339,792      338,968
Utilization                    52.1%        52.0%
DRC, LVS, antennas             clean        clean
============================== ============ ============

Setup slack fell because version 2 gives the scan inputs less inside time
than version 1, and because the flow now repairs against the slow corner's
real capacitance rather than with a margin. Hold rose from +0.031 to
+0.051 ns because the ECO now sees the fast corner's capacitance.

5. Not checked
==============

The mutant draw of this run leaves survivors 7, 16, 17 and 22, as in R07
(``tb/README.rst``). Density was not checked.

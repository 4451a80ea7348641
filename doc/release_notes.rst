.. ============================================================================
.. release_notes.rst
.. Releases of Phlox-FHS and their changes
.. ============================================================================

=========================
Phlox-FHS release notes
=========================

A release of Phlox-FHS is one commit of this repository. Its release run
clones that commit, begins with an empty ``build/`` and runs ``make
signoff``, and ``signoff run --release`` then judges the same build at both
levels. From release 1.3, ``make release`` runs both in one command. Each release below was declared on SIGNOFF PASS at both levels in
both steps: ``phlox_part`` and ``phlox_top`` up to release 1.1, and the
ECO's configurations ``phlox_part_eco`` and ``phlox_top_eco`` from release
1.2, whose top carries the functional ECO of ``eco/``.

The table below lists the releases.

======= ======== =========== ==========================
Release Commit   Release run Record
======= ======== =========== ==========================
1.3     2b91dff  R20         ``runs/r20_release.rst``
1.2     9fa11a1  R18         ``runs/r18_release.rst``
1.1     336f88c  R16         ``runs/r16_release.rst``
1.0     4454371  R12         ``runs/r12_release.rst``
======= ======== =========== ==========================

1. Release 1.3
==============

Release 1.3 is commit 2b91dff. The release run R20
(``runs/r20_release.rst``) cloned that commit, began with an empty
``build/`` and ran ``make release RUN=R20`` in one pass, with no change to
its checkout. It rebuilt both levels, the ECO's top and the hand-off to
their verdicts: SIGNOFF PASS at ``phlox_part_eco`` (30 checks) and
``phlox_top_eco`` (32 checks), in ``make signoff``'s runs and in
``signoff run --release``, SIGNOFF OPEN at the frozen ``phlox_part`` and
``phlox_top`` on the rows of ``signoff/pending``, and every own check
passed.

1.1 Changes from release 1.2
----------------------------

Release 1.3 recovers power on the bench's full-load workload. The power
breakdown P0 (``runs/p0_power.rst``) found the clock trees' buffers, all
``sg13g2_buf_16``, drawing 34.8 of the 94.84 mW of the top with its four
partitions. Both trees now use ``sg13g2_buf_4`` at the leaves,
``sg13g2_buf_8`` at the levels above and ``sg13g2_buf_16`` at the root
(``doc/floorplan.rst``, section 9). The RTL, the ECO's cells, the
floorplans and the outlines are those of release 1.2. The table below lists
the changes and the figures that moved, release 1.2 from R18 and release
1.3 from R20.

============================= =========== ==========================================
Change                        Commits     Effect (R20 against R18)
============================= =========== ==========================================
Power breakdown P0 and its    0b11cea     Power by group, unit and clock gate, SRAM
scripts                                   use and datapath toggles of R18's layouts
Clock trees sized for power   db13d45     Partition 18.30 to 15.21 mW, top with four
                                          partitions 94.84 to 78.59 mW (-17.1%, limit
                                          85.3 mW); tree buffers -3.11 mW a
                                          partition (P0 estimate -3.12) and -4.29 mW
                                          at the top (estimate -4.22)
Assertion on the stale        f423689     ``abandoned_readback`` in the patched
abandon flag; the partition's             ``timing_loops``, silent in every bench run;
open pin named                            no layout change
Unit bench drives             f423689     Readbacks that wait for an update back at
``readback_abandoned``; lint              29 of 217 (seed 2); lint passes at
at ``-Wall``; ``top-unit`` in             ``-Wall`` with five waivers
CI
``make release``, one command 71b8503,    Partition's sign-off runs while the top
for the release run           ba35105     builds; R20 took 3 h 46 min in one pass
Final report re-reads the SDC 2adf27b     Flow report equals sign-off's setup and
after the extraction                      hold at both levels (R19)
README cut; open items all in bb7f4fa,    README 16.6 to 9 KB; every open item is a
``signoff/pending``           ed50610,    row of ``signoff/pending``
                              cee2166
============================= =========== ==========================================

The table below gives the sign-off figures that moved.

=============================== ============ ============ ============ ============
Figure (sign-off)               Partition    Partition    Top ECO      Top ECO
                                R18          R20          R18          R20
=============================== ============ ============ ============ ============
Power (mW)                      18.30        15.21        94.84        78.59
Setup slack (ns)                +0.225       +0.066       +0.134       +0.248
Hold slack (ns)                 +0.051       +0.048       +0.052       +0.051
Clock latency, slow (ns)        1.50         1.78         2.34         3.15
Clock skew (ns)                 0.256        0.364        0.317        0.519
Static IR drop                  0.101%       0.076%       0.178%       0.148%
Cell area (um2)                 338,968      327,000      374,467      365,966
=============================== ============ ============ ============ ============

Flat timing moved from +0.134 to +0.248 ns (setup) and from +0.045 to
+0.035 ns (hold), and the least budget slack from +0.428 ns (setup,
``u_part2``) to +0.391 ns and from +0.087 to +0.067 ns (hold, now
``u_part1``). The partition's utilization fell from 52.0% to 50.8%, within
the floorplan check's band of 2 points, and the top's from 39.7% to 39.1%.
Every figure of R20 equals the development run R19's
(``runs/r19_clock_power.rst``), built from the same inputs.

2. Release 1.2
==============

Release 1.2 is commit 9fa11a1. The release run R18 (``runs/r18_release.rst``)
cloned commit 5bbf2da, began with an empty ``build/`` and ran ``make signoff
RUN=R18``. It stopped twice on faults of the build's own steps, which were
fixed in the same checkout, and ``make signoff RUN=R18`` then went on from
the same build:

- at the ECO's final stage, whose extraction reads the patched copy's
  design file before any step had written it (f3f7345 makes it an
  order-only prerequisite);
- in the hand-off, where ``scripts/check_reference.sh`` stopped ``make
  handoff`` on a reference register 5.17 ps from the mean at the typical
  corner (a4e6803 makes the check a step of ``make signoff``, and 9fa11a1
  writes a resolved SDC file for each corner, which passes).

The fixes changed no input of any stage, so each stage's checksum of its
inputs held and no stage of the partition or the unpatched top ran twice
(the ECO's final stage and its model correction ran again, with the same
results). The netlists, DEF files and views of both levels and of the
ECO's top are byte for byte those of the development run R17. R18
gave SIGNOFF PASS at ``phlox_part_eco`` and ``phlox_top_eco``, SIGNOFF
OPEN at the frozen ``phlox_part`` and ``phlox_top`` on the rows of
``signoff/pending``, and passed every own check of ``make signoff`` but the
reference step, which passed at 9fa11a1 on the same build. ``signoff run
--release`` gave SIGNOFF PASS at ``phlox_part_eco`` and ``phlox_top_eco``.

2.1 Changes from release 1.1
----------------------------

Release 1.2 adds the functional ECO of ``eco/`` on the routed top, aligns
the timing models of both levels with their netlists, selects the top's
strict antenna diodes by a rule, and writes the resolved constraints for
each corner. The frozen RTL and the partition's floorplan and layout are
those of release 1.1. The table below lists the changes and the figures
that moved, release 1.1 from R16 and release 1.2 from R18.

============================= =========== ==========================================
Change                        Commits     Effect (R18 against R16)
============================= =========== ==========================================
Estimate run of the bench     e1dc193     Plays each reset kind in each ring cycle of
plays resets in the wait of a             the wait. Fails on the frozen RTL, listed
READ of ESTIMATE                          in ``signoff/pending``
ECO patch for the ring reset  de2275b,    An ``sg13g2_a21o_1`` and an
in the wait (finding F1)      ce3810b,    ``sg13g2_or2_1`` on the routed top, no
                              ef1c54d,    other cell moved, 18 nets routed again.
                              f9e146a,    The patched RTL passes every bench run
                              f3f7345
Timing models aligned with    6f3e9c5     Input excess from up to +2.34 ns (reset
their netlists                            inputs) and +160 ps (others) to -1 ps;
                                          outputs within 0.1 ps
Top rebuilt on the corrected  6f3e9c5     Top sign-off setup +0.134 ns (R16
partition models                          +0.160), hold +0.052 ns (+0.050), power
                                          94.84 mW (94.74)
Antenna stage by a rule       50de8bf     20 strict diodes (R16 3), 78 diodes in
                                          all, 424.6 um2 (72, 391.9 um2)
Resolved SDC for each corner  9fa11a1     Reference residuals within 0.44 ps (R16
                                          3.19 ps)
Model comparison per port     6f3e9c5     A step of ``make signoff`` in both modes
CI in four lanes, with the    b87c1fe,    16 minutes with the ECO's function checks,
ECO's function checks         780697a     against 35 serial without them
============================= =========== ==========================================

The top's cell area moved from 373,908 to 374,467 um2, its flat hold from
+0.047 to +0.045 ns, and the least budget slack of the flat timing from
+0.453 to +0.428 ns (setup, ``u_part2``) and from +0.060 to +0.087 ns
(hold). The partition's sign-off figures are those of release 1.1.

3. Release 1.1
==============

Release 1.1 is commit 336f88c. The release run R16 cloned that commit,
began with an empty ``build/`` and ran ``make signoff RUN=R16``. It rebuilt
both levels to GDS with their ECO rounds and every hand-off view, gave
SIGNOFF PASS at ``phlox_part`` (30 checks) and at ``phlox_top`` (31
checks), and passed the scan shift, reset, bin latency, flat timing,
floorplan and strict antenna checks. ``signoff run --release`` on its build
gave SIGNOFF PASS at both levels (30 and 31 checks).

3.1 Changes from release 1.0
----------------------------

Release 1.1 changes the hand-off views and, where the views changed what
the top must do, the top's layout. The RTL and the partition's layout are
those of release 1.0. The blanket boundary diodes of release 1.0 were
removed once the partition's abstract carried its antenna figures, so that
the top's antenna check judges the boundary nets itself
(``runs/r13_antenna_views.rst``).

An earlier candidate, commit 5c90cc0 (release run R14,
``runs/r14_release.rst``), passed sign-off but failed the strict antenna
check of the flat top GDS on three nets behind macro and partition pins,
where the top's own antenna check reads only the abstract's figures.
Release 1.1 adds the top's stage ``5_5_antenna``, which puts a diode on
each of them (``runs/r15_strict_antenna_eco.rst``).

The table below gives the items that moved. Release 1.0 figures are from
runs R09 and R11, release 1.1 figures from run R16.

=============================== ========================= =========================
Item                            Release 1.0               Release 1.1
=============================== ========================= =========================
Keep-out in the top LEF         obstructed on Metal1 to   open on every layer,
                                TopMetal2                 outline as ``OVERLAP``
Antenna figures in both LEFs    none                      gate, diffusion, partial
                                                          metal and cut areas
Timing models                   ``func``, three corners   ``func`` and ``shift``,
                                                          three corners each
Reference register residual     up to 26 ps               up to 3.19 ps
(resolved SDC)
Top antenna diodes              1,261 (1,200 at the       72 (69 by
                                partition boundary)       ``repair_antennas``, 3
                                                          by ``5_5_antenna``)
Top antenna diode area (um2)    6,863.9                   391.9
Strict antenna check, flat top  not run                   PASS, 0 markers
GDS
Top setup slack, sign-off (ns)  +0.362                    +0.160
Top hold slack, sign-off (ns)   +0.053                    +0.050
Least budget slack, flat        +0.518 setup, +0.070 hold +0.453 setup, +0.060 hold
timing (ns)
Top cell area (um2)             380,393                   373,908
Top utilization                 40.2%                     39.7%
Top power (mW)                  94.739                    94.744
Top static IR drop, VSS         0.147%                    0.143%
=============================== ========================= =========================

The top's static IR drop on VDD (0.176% in R12 and R16) and every partition
figure are those of release 1.0.

3.2 Commits after the release
-----------------------------

The commits that followed 336f88c up to 30fe220 change only the run
records, the documents, the utilization row of ``signoff/pending`` and a
script that no build step runs (``scripts/diode_count.py``). Commit 6f3e9c5
is the first after the release to change the flow (the timing models that
the views write), so a build of it is not release 1.1.

3.3 Model comparison runs
-------------------------

The comparison of release 1.1 took the worst figure per clock and the
reference register's clock arrival off the netlist's figures. It is
replaced by the per-port comparison of ``doc/checks.rst``, section 7.2. Its
description and runs, as recorded for release 1.1, follow.

``scripts/shift_models.sh`` times each level in ``shift`` mode (or, with
``--mode func``, in ``func`` mode at every data port) at each corner on its netlist with sign-off's SPEF, and on a wrapper around the
level's shift model with the same SDC. Per clock it compares the worst
``scan_in`` setup and hold slack and the ``scan_out`` arrivals and slacks,
after taking the reference register's clock arrival off the wrapper's
figures. It fails on a missing figure or port, a failed session, a model
whose library name is not that of its mode and corner, or a difference
above 5 ps. The runs below show it on good and bad input.

===== ============================================ ==============================
Run   Command and input                            Result
===== ============================================ ==============================
M1    R09 and R11 models                           FAIL, 24 input figures miss by
                                                   16 to 121 ps, outputs within
                                                   0.8 ps
M2    As M1 with the derates unset in both         PASS, 72 figures within 0.8 ps
      sessions
M3    Fast partition model under the slow name     FAIL, outputs off by 0.57 to
                                                   1.47 ns
M4    ``func`` model under the ``shift`` name      FAIL, wrong library name
M5    ``scan_in[3]`` arcs removed from the model   FAIL, port count 5 of 4
M6    Partition SPEF given to the top              FAIL, drivers not annotated
M7    R09 and R13 models                           FAIL, 24 input figures miss by
                                                   16 to 120 ps, outputs within
                                                   0.6 ps
M8    R14 models, ``--mode func`` and then         FAIL both: ``shift`` as M7;
      ``--mode shift``                             ``func`` 24 input figures
                                                   miss by -272 to +383 ps,
                                                   outputs within 1.2 ps
===== ============================================ ==============================

The input misses of M1 and M7 are the derates that ``write_timing_model``
leaves out of input checks (``doc/integration.rst``, section 8.4). They stay
in as a listed miss, and the script is not part of ``make signoff``. A
``func`` model relabelled as ``shift`` passes the figures, since the two
modes differ by at most 0.06 ps at the scan pins, so only the library name
tells them apart.

4. Release 1.0
==============

Release 1.0 is commit 4454371. The release run R12 cloned that commit,
began with an empty ``build/`` and ran ``make signoff``. It rebuilt both
levels to GDS with their ECO rounds, gave SIGNOFF PASS at ``phlox_part``
(30 checks) and at ``phlox_top`` (31 checks), and passed the scan shift,
reset, bin latency, flat timing and floorplan checks. Its netlists and the
top's DEF were byte for byte those of runs R09 and R11, and it repeated
their sign-off figures, except the partition's mutant score
(``runs/r12_release.rst``, section 2).

``signoff run --release`` on the build of R12 then gave SIGNOFF PASS at
both levels (``phlox_part`` 30 checks, ``phlox_top`` 31 checks, the record
check included). The design was signed off at release 1.0 with one listed
miss, the top's utilization (40.2% against 52%, R11). The strict antenna
check did not exist yet and never read the GDS of release 1.0.

.. ============================================================================
.. checks.rst
.. Project checks outside the sign-off command
.. ============================================================================

====================================
Phlox-FHS checks outside sign-off
====================================

Four short checks cover facts that the sign-off command does not measure. The
reset simulation shows that no control output of ``phlox_top`` is unknown
after reset when every flip-flop and SRAM word starts unknown. The bin latency
check shows that a bin taken at the top pins reaches its partition's input
register exactly three cycles later (``spec.rst`` section 3.4). The flat
timing run times the top with the four partitions cell by cell, which the
sign-off of the top does not do (section 4). The scan shift simulation
passes a pattern through every scan chain of both levels on the gate-level
netlists (section 6). Two more judge hand-off views that the sign-off
command does not read: the reference registers of the resolved constraints
and the timing models of both modes (section 7). The strict antenna check
reads the flat GDS across the partitions' edges, which the sign-off
command's antenna check sees only through the abstract (section 8). Each
check is one command, prints one verdict line and exits non-zero on a fail
or on any tool error. Section 9 gives the steps of ``make ci`` and
``make signoff``.

============================ ================================== ===========
Check                        Command                            Run time
============================ ================================== ===========
Reset simulation, RTL        ``scripts/reset_sim.sh``           about 1 s
Reset simulation, netlists   ``scripts/reset_sim.sh --netlist`` about 17 s
Bin latency                  ``scripts/bin_latency.py``         about 10 s
Flat timing                  ``make flat-timing``               about 15 s
                                                                placed,
                                                                60 s with
                                                                SPEF
Scan shift                   ``make scan-shift``                about 130 s
                                                                final, 100 s
                                                                placed, both
                                                                levels
Reference registers          ``scripts/check_reference.sh``,    about 30 s
                             run by ``make handoff`` and
                             ``make signoff``
Timing models                ``scripts/shift_models.sh``        about 3 min
                             per mode, run by ``make signoff``
Strict antenna check         ``scripts/antenna_strict.py``,     see section 8
                             run by ``make signoff``
============================ ================================== ===========

Build outputs go to ``build/checks/``. Both scripts take ``--rtl DIR`` to run
on a copy of the RTL, which is how they were made to fail (sections 1.4 and
2.3).

1. Reset simulation
===================

1.1 Bench
---------

The bench ``tb/reset/reset_tb.sv`` runs in Icarus 13 (``iverilog -g2012``)
with four-state values. The script refuses any other Icarus release. It reads
the following files, all at run time.

================ ============================================================
Mode             Sources
================ ============================================================
RTL              ``rtl/phlox_pkg.sv``, then every other ``rtl/*.sv``, the
                 clock-gate model ``tb/cells/sg13g2_slgcp_1.sv`` and the
                 kit's SRAM models (512x32, 256x64, 256x32 and the behavioral
                 core) with ``-DFUNCTIONAL``
Netlist          ``build/phlox_part/1_synth.v`` and
                 ``build/phlox_top/1_synth.v`` (other files with
                 ``--part-netlist`` and ``--top-netlist``), the kit's
                 ``sg13g2_stdcell.v`` and ``sg13g2_udp.v`` and the same SRAM
                 models
================ ============================================================

Both clocks run from time 0 (``clk`` 8.68 ns, ``ring_clk`` 40 ns). Both resets
are low from time 0 and are released together at 160 ns, the minimum length.
``scan_en``, ``test_mode``, every ``bin<g>_valid`` and ``ring_in_frame`` are
0, ``corr_ready`` is 1, and the bin fields, ``ring_in_data`` and ``scan_in``
hold random known values from ``+seed`` (``--seed``, default 1). Nothing in
the design or the SRAM models is preset, so every flip-flop, latch and SRAM
word starts unknown.

After the reset synchronizers, the 256-cycle loop-SRAM sweep and a margin of
8 cycles (267 ``clk`` cycles after release), the bench sends the following
traffic, which gives the data checks below corrections and ring frames to
sample:

- two bursts of 32 bins per group, user ``g`` in group ``g``, so that one
  record has no prior dwell and the next reads the SRAM words that the first
  wrote,
- a READ of ID at hops 0 to 4, then a FETCH at each hop.

1.2 Verdict
-----------

Outputs change only at rising edges, so each is sampled at every falling
edge of its clock from the first one (8.68 ns for ``clk``, 40 ns for
``ring_clk``) to the end of the run. An unknown value during reset or the
sweep is therefore a fail as well, because every ready output must be low
then (``interface.rst`` section 1.1) and a node in ring reset drives
``frame`` low (``spec.rst`` section 4.2).

================================= ===========================================
Output                            Fails when
================================= ===========================================
``bin0_ready`` to ``bin3_ready``  X or Z at any sample
``corr_valid``                    X or Z at any sample
``ring_out_frame``                X or Z at any sample
``corr_user``, ``corr_offset``    X or Z at a sample with ``corr_valid`` high
``ring_out_data``                 X or Z at a sample with ``ring_out_frame``
                                  high
Traffic                           Fewer or more than 8 corrections or 10
                                  returned ring frames
================================= ===========================================

The partitions' control outputs (``bin_ready``, ``rec_valid`` and
``ring_out_frame``) are judged at the top pins only. They reach them through
the bin pipelines, the arbiter and the ring chain, and the traffic count
fails when a partition stops. The bench prints the partition outputs by
hierarchical reference at the first unknown sample and at a failing verdict,
for diagnosis only.

The script also fails on a compiler error, a compile over 120 s, a simulator
exit other than 0, a run over 60 s, a missing file or verdict, any simulator output line that is
not the bench's own, and any compiler message outside three known classes:

- ``sorry: constant selects in always_* processes`` (the process becomes
  sensitive to the whole vector, with the same result),
- ``System task ($error) cannot be synthesized`` (RTL assertions),
- ``ifnone with an edge-sensitive path`` (timing paths of the kit's cells,
  which the run does not use).

1.3 Netlist runs
----------------

The netlist run uses the kit's cell models with zero delay. A clock that
passes through more gates than another reaches its flip-flops later in the
same time step, and a flip-flop whose Q has no delay can then be sampled
after it has changed. The synthesized netlists have no clock tree, and their
only gated clocks are the ``sg13g2_slgcp_1`` cells, so no delay is needed.
In a trial on the synthesized netlists of commit 317086d against the RTL
copy of run R2 of that commit, the six records that left the partitions
(296 bits each), the four corrections and every ring byte with its time were
the same in both. Grant times differed, because the arbiter fault of section
3.2 left those grants to the synthesis tool's choice, so they were not
compared.

The routed netlists have clock trees, and with zero-delay models the race
above left ``corr_offset`` unknown in all eight corrections. ``--final``
therefore simulates copies of ``build/phlox_part/6_final.v`` and
``build/phlox_top/6_final.v`` in which every scan flip-flop drives its Q net
through a 0.1 ns delay, written by ``scripts/scan_chains.py`` as for the scan
shift check. Icarus ignores an SDF entry with ``(INSTANCE *)`` without a
message, so the delay is written into the netlist copies instead.

1.4 Seen to fail
----------------

Because ``rtl/`` did not elaborate in Icarus at commit 317086d (section 3.2),
each bad input was made from a copy of ``rtl/`` at that commit in
``build/checks/``. That copy carries two local rewrites, which are not part
of the design:

- in ``ratio_estimator.sv``, ``lane_field[j][23]`` became
  ``1'(lane_field[j] >> 23)``, ``op_b[j][11:0]`` and ``op_b[j][23:12]``
  became ``12'(op_b[j])`` and ``12'(op_b[j] >> 12)``, and
  ``quotient[result_owner][15:1]`` became
  ``15'(quotient[result_owner] >> 1)``,
- in ``result_arbiter.sv``, the three indices
  ``GROUP_W'((int'(pointer) + step) % GROUPS)`` became
  ``GROUP_W'(unsigned'((int'(pointer) + step) % GROUPS))``.

With these rewrites alone the check passes at seeds 1, 2 and 3 (run R3). Two
bad inputs were then made by deleting one line each.

===== =================================== =====================================
Run   Reset removed                       Result
===== =================================== =====================================
R4    ``count <= '0`` in                  ``RESET_SIM FAIL: corr_valid (from
      ``correction_out.sv``               182.28 ns) traffic incomplete``, with
                                          ``corr_valid`` unknown at 861 of 881
                                          samples
R5    ``entry_valid <= '0`` in            ``RESET_SIM FAIL: traffic
      ``record_out.sv`` (partition)       incomplete``, 0 of 8 corrections, and
                                          ``rec_valid`` is ``x`` in all four
                                          partitions
===== =================================== =====================================

Run R5 shows a weakness. In RTL simulation an ``if`` on an unknown condition
takes the else branch, so the unknown ``rec_valid`` stops the arbiter
without reaching any top pin as X. The check fails only through the traffic
count. The netlist run has no such optimism.

1.5 Limits
----------

- Only ``func`` mode is simulated. ``test_mode`` and ``scan_en`` stay at 0.
- Both resets are released together. A release of one reset alone is not
  simulated here.
- The traffic is short (8 bursts, 10 frames) and its values are not checked,
  only their known-ness and their count. The testbench checks values.

2. Bin latency
==============

2.1 Method
----------

In the synthesized top netlist, ``phlox_part`` is a black box, so a
structural trace ends at the partition's ``bin_*`` pins. It can count the two
skid stages of ``bin_pipe`` but not the partition's input register, which
the count would have to assume from ``interface.rst``. The check therefore
simulates the RTL of ``phlox_top`` and watches the input register itself
(``dut.u_part<g>.u_ingest.in_bin``, ``in_valid`` and ``in_offered``) by
hierarchical reference. The simulation is two-state and uses Verilator, which
builds the whole top in about 10 s. The script writes the bench into
``build/checks/bin_latency/`` at each run.

After reset and the sweep, group ``g`` offers one bin ``g`` cycles after
group 0, so no two groups share a transfer cycle. Each bin has its own
pattern (user ``g + 1``, I ``0xa5 + g``, Q ``0x5a ^ g``, start flag).

2.2 Counting
------------

The cycle in which ``bin<g>_valid`` and ``bin<g>_ready`` are both high at the
pins is cycle ``t``. The bin is in the input register from the first cycle
``a`` in which that register holds the bin's pattern with ``in_valid`` and
``in_offered`` high, which is when the partition takes it. The latency is
``a - t``, and the check passes when it is 3 in every group. A bin not taken,
or not in the register within 16 cycles, fails, and so does a build or run
error, a build over 300 s or a run over 60 s.

2.3 Seen to fail
----------------

A copy of ``rtl/`` at commit 317086d was made with a third ``skid_stage``
between the two of ``bin_pipe.sv`` (run B2). The check gave
``BIN_LATENCY FAIL: group 0 4, group 1 4, group 2 4, group 3 4 (cycles, 3
required)``.

3. Results
==========

3.1 Runs
--------

The runs below were made at commit 55fa33c. Runs R1 to R5 and B1 to B2 of
earlier commits found the two RTL faults of section 3.2, both fixed since.

===== ============================================ ==============================
Run   Command and input                            Result
===== ============================================ ==============================
R6    ``scripts/reset_sim.sh`` (RTL)               PASS, no unknown at any pin,
                                                   8 corrections, 10 frames
N2    ``--netlist``, synthesized netlists          PASS, as R6
N3    ``--netlist``, routed netlists of R04 and    FAIL, ``corr_offset`` unknown
      R05 without the Q delay                      in 8 of 8 corrections (race
                                                   of section 1.3)
N4    ``--final``, the same routed netlists        PASS, as R6
N5    ``--final --part-netlist`` of a missing file FAIL, ``missing`` (no run)
N6    ``--final``, routed netlists of run R07      PASS, as R6
N7    ``--final``, routed netlists of R09 and R11  PASS, as R6
N8    ``--final``, routed netlists of R09 and R13  PASS, as R6
B3    ``scripts/bin_latency.py`` on the RTL with   PASS, 3 cycles in groups 0 to
      the restructured estimator                   3
B1    ``scripts/bin_latency.py``                   PASS, 3 cycles in groups 0 to
                                                   3
B2    ``--rtl``, copy with an extra skid stage     FAIL, 4 cycles in groups 0 to
                                                   3
===== ============================================ ==============================

3.2 Faults found
----------------

The first runs failed on the design for two reasons in the RTL, both fixed
at commits ead3099 and 8af309e.

``ratio_estimator.sv`` selected bits of an element of a packed array that
was itself selected by a variable. This is legal SystemVerilog, but Icarus 13
rejected it, so the RTL run could not start. The quotient now passes through
a whole-element signal.

``result_arbiter.sv`` indexed ``rec_valid`` and ``grant_next`` with a size
cast of a signed sum, so ports 2 and 3 were addressed as -2 and -1. Icarus
and Yosys with ``read_slang`` read such an index as X and dropped the write,
so ``u_part2`` and ``u_part3`` were never granted in the synthesized top.
Verilator reads the index as unsigned, so benches built with Verilator did
not show the fault. The round robin now uses an unsigned candidate.

4. Flat timing
==============

4.1 Method
----------

``scripts/flat_timing.sh`` runs ``scripts/flat_timing.tcl`` in four OpenSTA
sessions side by side, one thread each, for the slow and fast corners in
``func`` and ``shift``. Each session reads the standard-cell and SRAM
Liberty of its corner, the netlists of both levels, links ``phlox_top``,
reads the top SPEF and then the partition SPEF once for each of ``u_part0``
to ``u_part3`` with ``-path``, and last the top SDC of the mode. No partition
Liberty is read, so every path through a partition pin is timed cell by
cell. A fifth session checks the four data files and writes
``runs/flat_timing.rst`` with the commit in its header. Work files go to
``build/flat/``.

The inputs are listed below. The slow corner uses ``slow_1p08V_125C`` for
both libraries. The fast corner uses ``fast_1p32V_m40C`` for the standard
cells and ``fast_1p32V_m55C`` for the SRAMs, because the kit has no -55 C
standard-cell view.

================= ==================================================== ===========================
Input             Default                                              With ``--placed``
================= ==================================================== ===========================
Partition netlist ``build/signoff/phlox_part/layout/final.v``          Written from the level's
Top netlist       ``build/signoff/phlox_top/layout/final.v``           ``3_3_detail_place.odb``
SPEF              ``build/signoff/<level>/parasitics/<corner>.spef``   None
Clocks            Propagated                                           Ideal
Budgets           ``signoff/phlox_part.toml``                          Same
================= ==================================================== ===========================

With ``--placed`` the script prints ``no parasitics: ideal wires, estimate``
and the table opens with the same words. With SPEF, ``clock_tree_built`` is
set before the SDC is read, so that ``at_mean_arrival`` takes its reference
pin from the propagated clocks. Each SPEF is read once, before the SDC. In a
trial, a second read of the top and partition SPEFs after the SDC moved the
slow ``func`` setup WNS from +0.029 ns to -2.583 ns on the same inputs, while
one read before or after the SDC gave identical figures.

4.2 Figures
-----------

The whole-design figures are the setup and hold WNS, TNS and violating
endpoint count of each session.

For each partition pin, the flat slack is the least slack at the leaf pins
on its far side (the loads inside the partition for an input, the loads
outside it for an output), which is the slack of the worst path through the
pin. The budget figure takes the budget of the port from the first
``[[timing.port]]`` entry whose name and modes match and which holds
``input_ns`` or ``output_ns``, as sign-off does. The partition's registers
on the port's clock give the mean clock arrival M (flip-flops only, since
sign-off leaves macros out of the mean). The port's clock is that of the
partition SDC, ``ring_clk`` for ``ring_*``, ``scan_in[5]`` and
``scan_out[5]`` and ``clk`` for the rest. The figures are then computed as
follows, where A is the data arrival at the first cells inside an input, R
the required time at the partition's driver of an output (the latest arrival
and least required time of either transition for setup, the reverse for
hold), T the period and u the uncertainty.

============== ======================================= ====================================
Direction      Budget setup figure                     Budget hold figure
============== ======================================= ====================================
Input          max input delay - (A late - M)          (A early - M) - min input delay
Output         R late - (T + M - u setup - max         (M + u hold - min output delay) - R
               output delay)                           early
============== ======================================= ====================================

A negative budget figure flags the group as a miss. Because A and R are
taken at the cells next to the pin, the figures include the short wire
between the pin and those cells, which makes them slightly pessimistic. An
output bit with no load outside is counted as unloaded and not timed.

For the clock tables, each register's arrival is midway between the early
and late arrival of the rising edge. The partition side is every flip-flop
of the instance on the clock. The outside side on ``clk`` is every register
outside the instance that launches into ``bin_*`` or ``rec_ready`` or
captures from ``rec_*`` or ``bin_ready``. On ``ring_clk`` it is every
register at the far end of the instance's ``ring_*`` pins, which is in the
neighbouring partition or the top's ring node. The pin arrival is taken at
the first cells inside the partition's clock pin.

4.3 Fails when
--------------

The script exits non-zero, with a line starting ``FLAT_TIMING FAIL``, in the
cases below. A budget miss is flagged in the table and counted in the last
line, and it does not change the exit status.

- an input file is missing,
- a cell is left without Liberty or netlist, the top holds another number of
  ``phlox_part`` instances than the four named, or a named instance is
  missing, is not a ``phlox_part`` or has no cells,
- the top SPEF, or the partition SPEF on any instance, lowers the count of
  unannotated drivers by nothing, or any driver with a load is unannotated
  or partly annotated after all five reads (limit 0). Drivers without a
  load, such as the dummy loads of the clock trees, have no wire in the
  extraction and are only counted,
- a budget line, a timer report, a path tag or a figure cannot be parsed,
- a port has no budget, belongs to no port group, or has loads but no
  constrained path, a group has no timed port, a clock reaches no register
  of an instance, or no outside register talks to an instance on a clock,
- a session fails or leaves its data incomplete, or the sessions read
  different netlists.


4.4 Runs
--------

All runs used the script of commit 7537236. Runs F1 and F2 were made at
commit c593d00. F1 read the placed databases that were in
``build/phlox_part/`` and ``build/phlox_top/`` at that time, and F2 read the
sign-off outputs in ``build/signoff/phlox_part/`` and
``build/signoff/phlox_top/``. The top's layout in F2 was made before the
flow changes of commit 2843982, while F2 read the top SDC of that commit.
Runs F5 and F8 to F10 used ``--placed`` as F1 did. Runs F3, F4, F6 and F7
read netlists written from the placed databases of commit 42beacf, with SPEF
files written from the same databases by ``estimate_parasitics -placement
-spef_file`` in a session that is not kept, the slow file standing in for
both corners.

===== =============================================== =======================================
Run   Command and input                               Result
===== =============================================== =======================================
F1    ``make flat-timing`` with                       Done in 14 s, no budget miss
      ``FLAT_TIMING_FLAGS=--placed``
F2    ``make flat-timing``                            Done in 58 s, ``runs/flat_timing.rst``
                                                      (section 4.5)
F3    ``--part-dir`` pointing at a missing folder     FAIL, ``missing file .../layout/final.v``
F4    Partition module renamed in its netlist         FAIL, ``4 cells have no Liberty or
                                                      netlist: u_part0 u_part1 u_part2
                                                      u_part3``
F5    ``--instances "u_part0 u_part1 u_part2          FAIL, ``phlox_top has no instance
      u_part4"`` with ``--placed``                    u_part4``
F6    Partition SPEF holding only a net that the      FAIL, ``... with -path u_part0
      design does not have                            annotates no driver``
F7    Partition SPEF without its last 20 nets         FAIL, ``80 drivers with loads
                                                      unannotated and 0 partially annotated,
                                                      limit 0``
F8    Budgets without the ``rec_*`` entry             FAIL, ``no input_ns budget for
                                                      partition port rec_ready in func mode``
F9    Budgets with an unclosed bracket                FAIL, ``... line 46 has an unparsed
                                                      value``
F10   ``bin_*`` input budget 0.2 ns, ``--placed``     Done, ``bin_*`` flagged MISS on all four
                                                      instances at the slow corner (budget
                                                      setup figure -0.145 ns at worst). No
                                                      miss at the fast corner, whose outside
                                                      part is below 0.2 ns
F11   Table session on the F10 data, with one figure  FAIL, ``unparsed figure '1.38x'``, and
      changed to ``1.38x``, then with one file's      ``session data ... is incomplete``
      last line removed
F12   ``scripts/flat_timing.sh`` on the sign-off      Done in 61 s, ``runs/flat_timing.rst``
      outputs of run R07 (freeze outline, flow of     (section 4.6)
      commit 2d5465c)
F13   ``--budgets flow/sdc/phlox_part.v1.budgets.toml Done in 59 s,
      --run`` on the sign-off outputs of R07, groups  ``runs/flat_timing_r07_v1.rst``, scan
      split by direction (commit 23c2a0c)             inputs of ``u_part0`` and ``u_part1``
                                                      miss (section 4.7)
F14   ``make flat-timing`` on the sign-off outputs of Done in 44 s, ``u_part2`` bin inputs
      R09 and R10, budgets version 2                  miss their hold budget by 25 ps at the
                                                      fast corner (section 4.7)
F15   ``make flat-timing`` on the sign-off outputs of Done in 75 s, no budget miss,
      R09 and R11, budgets version 2                  ``runs/flat_timing.rst`` (section 4.7)
F16   ``scripts/flat_timing.sh --run R13`` on the     Done in 46 s, no budget miss, the run's
      sign-off outputs of R09 and R13, budgets        name in the table
      version 2
===== =============================================== =======================================

Two faults of the script were found on the way and fixed before these runs.
A second read of the top and partition SPEFs after the SDC moved the setup
WNS from +0.029 ns to -2.583 ns on the same inputs, so each file is now read
once, before the SDC. The timer finds required times only on demand, and an
output driver whose required time had not been found read as 0, which
flagged the outputs of ``u_part0`` as 6.3 ns budget misses on a clock-tree
netlist. The script now queries the driver's slack first, and its required
times agreed with those of ``find_timing_paths`` on the two outputs
compared.

4.5 Results
-----------

Run F2 is the flat timing of the sign-off outputs. The table below gives its
whole-design figures.

====== ===== ========= ========= ========= ======== ========
Corner Mode  Setup WNS Setup TNS Setup     Hold WNS Hold
             (ns)      (ns)      violators (ns)     violators
====== ===== ========= ========= ========= ======== ========
slow   func  -0.239    -0.706    7         +0.230   0
slow   shift +1.966    0.000     0         +0.230   0
fast   func  +2.749    0.000     0         +0.042   0
fast   shift +6.266    0.000     0         +0.042   0
====== ===== ========= ========= ========= ======== ========

The seven setup violators are all inside the top's ratio estimator
(``divider_saturate``, ``g_divider[*].shifted`` and ``quotient``), so they
are paths of the top alone. No path through a partition pin violates flat,
the least flat slacks at the boundary being +0.706 ns for setup and
+0.182 ns for hold.

Two port groups miss their budget, both in ``func`` at the slow corner:
``scan_*`` of ``u_part0`` by 0.473 ns and of ``u_part1`` by 0.068 ns. The
worst pin of ``u_part0`` is ``scan_in[2]``, fed from the top's
``scan_in[8]``. Its input delay of 4.0 ns counts from the top SDC's
reference register at 2.39 ns, 0.19 ns after the partition's mean clock
arrival (2.197 ns), and the top's port buffer ``input6548``
(``sg13g2_buf_1``) then takes 1.59 ns to drive 0.35 pF to the partition,
against the 1.5 ns that the budget leaves for the wire. The flat slack of
that path is still +0.706 ns. Every other
group keeps its budget, the least setup figure outside the scan ports being
+0.572 ns (``u_part3`` ``bin_ready``) and the least hold figure +0.079 ns
(``u_part1`` ``bin_*``, fast corner).

At the boundary, the partition's registers on ``clk`` arrive 0.159 ns
earlier to 0.020 ns later than the top's registers that talk to them, and
the largest difference between one register of each side is 0.359 ns
(``u_part2``, slow). On ``ring_clk`` the means differ by at most 0.020 ns.

The following items are open:

- The ``scan_*`` budget misses of ``u_part0`` and ``u_part1`` stay listed
  until the top drives its scan wires harder or the budgets are revised in
  version 2.
- In every partition, 64 ``rec_data`` bits have no load in the top
  (``rec_data[78:79]``, ``[102:103]``, ``[126:127]``, ``[150:199]``,
  ``[222:223]``, ``[246:247]``, ``[270:271]`` and ``[294:295]``). They are
  listed and not timed.
- In the flat session the top SDC's ``at_mean_arrival`` takes the mean over
  the partitions' registers too, and OpenSTA counts the SRAM clock pins in
  it, so the top's port budgets refer to a slightly different mean than in
  the top's own sign-off.
- The fast SPEF of the partition and top is the sign-off's
  ``fast_1p32V_m40C`` extraction, and the fast corner reads the SRAMs at
  -55 C against standard cells at -40 C.

4.6 Freeze outline
------------------

Run F12 timed the sign-off outputs of run R07, and ``runs/flat_timing.rst``
now holds its tables. The slow corner in ``func`` misses setup by 0.407 ns
on eight endpoints, all inside the top's ratio estimator, as the top's own
sign-off does. Hold is met in all four sessions (+0.113 ns at the slow
corner, +0.031 ns at the fast one). The ``scan_*`` ports of ``u_part0`` and
``u_part1`` miss their version 1 budgets by 0.941 and 0.529 ns in ``func``
and by 0.441 and 0.029 ns in ``shift``, at the slow corner, and every other
port group of the four instances meets its budget. The top's tree reaches
each partition's ``clk`` pin 1.0 to 1.1 ns after the source, so the
partition's registers arrive at 2.41 to 2.58 ns on average, within 0.23 ns
before the mean of the top registers that talk to them (2.63 to 2.65 ns).

4.7 Budgets version 2
---------------------

The port groups of each instance are split by direction from commit
e84b15c, so that ring and scan inputs and outputs get budgets of their own.
Run F13 read R07 again against version 1 and gave the outside shares from
which version 2 was derived (``doc/constraints.rst``, section 7).

Run F14 found every group of R10 inside version 2 at the slow corner, but
the bin inputs of ``u_part2`` 25 ps short of their hold budget at the fast
corner, with +0.104 ns of flat hold. The top's ECO now puts a delay cell
beside each partition input with little hold slack (run R11). In run F15
every group of all four instances meets version 2 in both corners and
modes. The tightest figures are the hold budgets of ``u_part1``'s scan
inputs (+0.070 ns) and bin inputs (+0.078 ns) at the fast corner. Flat hold
is +0.047 ns at the fast corner and +0.193 ns at the slow one, and flat
setup is +0.362 ns, the same path as the top's own sign-off. The partition
alone reads +0.051 ns of hold (R09), so the partition's hold margin of
0.05 ns in its ECO leaves 4 ps after flat timing.

5. Bench coverage
=================

5.1 Method
----------

Line and branch coverage of the RTL is measured by the sign-off command
(``signoff run signoff/<level>.toml --only coverage``) over the twelve bench
runs, and its bar is 90% of lines and of branches at each level. The
partition is measured where it stands inside the top, so the same bench
serves both levels. CI runs both levels side by side in the step
``coverage``. This section records the figures and the exclusion. It adds no
check of its own.

5.2 Figures
-----------

The table below gives the figures before and after the bench changes of
commits c530458 to 82f510d. Both rows come from the sign-off runs named in
the last column.

========== ================ ================ ==========================================
Level      Lines            Branches         Run and commit
========== ================ ================ ==========================================
Partition  532 of 533       231 of 234       ``--only coverage``, 42beacf, no
           (99.8%)          (98.7%)          exclusion
Top        928 of 929       377 of 380       ``--only coverage``, 42beacf, no
           (99.9%)          (99.2%)          exclusion
Partition  532 of 532       233 of 233       ``--only design,bench,coverage,mutants``,
           (100%)           (100%)           cbd6dfe
Top        928 of 928       379 of 379       ``--only design,bench,coverage,mutants``,
           (100%)           (100%)           cbd6dfe
========== ================ ================ ==========================================

5.3 Points closed and excluded
------------------------------

At commit 42beacf the same three points were missed at both levels. Two
were reachable and are now reached by bench runs, and one is excluded.

=================================== ==========================================
Point                               Outcome
=================================== ==========================================
``ring_node.sv:98``, no count step  Reached by the frames of 14 bytes of the
at the eighth byte of a frame       ring run (c530458)
``reset_sync.sv:27``, test-mode     Reached by the test-mode releases of the
arm of the reset output             both-resets run (1b59d74)
``part_regs.sv:118``, default arm   Excluded at both levels (cbd6dfe)
of the read multiplexer
=================================== ==========================================

The exclusion is the only one. ``core_req_addr`` loads only when a transfer
starts, and the partition's ring node starts one only for an address of the
partition map, answering any other BAD, so the multiplexer never serves
another address. The register has no reset, so the arm is reached only by
its power-up value, which no response uses because ``core_rsp_data`` loads
only with ``core_req_valid``. A coverage pragma is not used.

6. Scan shift
=============

6.1 Method
----------

``scripts/scan_shift.sh`` shifts a pattern through every scan chain of both
levels on the gate-level netlists and checks that it leaves the chain
unchanged after exactly the chain's length. The partition run reads the
partition netlist alone. The top run reads the top netlist with the
partition netlist as the module of ``u_part0`` to ``u_part3``, so the 24
partition chains are driven and observed at the top pins, chain ``k`` of
``u_part<g>`` on ``scan_in[6+6g+k]`` and ``scan_out[6+6g+k]``. The two levels
run side by side, one thread each, and the work files go to
``build/scan_shift/``. The inputs are listed below.

================= ============================================= ===============================
Input             Default                                       With ``--placed``
================= ============================================= ===============================
Partition netlist ``build/phlox_part/6_final.v``                Written from the level's
Top netlist       ``build/phlox_top/6_final.v``                 ``3_3_detail_place.odb``
Cell models       The kit's ``sg13g2_stdcell.v`` and            Same
                  ``sg13g2_udp.v``
SRAM models       The kit's 512x32, 256x64 and 256x32 models    Same
                  and behavioral core, with ``-DFUNCTIONAL``
================= ============================================= ===============================

``--part-netlist`` and ``--top-netlist`` name other netlists, ``--level``
runs one level and ``--seed`` changes the patterns. ``make scan-shift`` runs
both levels on the final netlists. CI runs the step ``scan-shift`` with
``--placed`` after ``top-place``.

6.2 Chain trace
---------------

``scripts/scan_chains.py`` follows each chain from its ``scan_in`` bit. From
a net it passes through buffers, hold delay cells and inverters to the next
scan load, which is the ``SCD`` pin of a scan flip-flop, the ``scan_in`` pin
of a partition instance (whose chain is traced in the partition netlist) or
a ``scan_out`` port. It counts the flip-flops and traces the clock pin of
each back through buffers, inverters and clock gates to a port. Pin
directions are read from the kit's models. A chain fails the trace when:

- a net of the chain reaches no scan load, or more than one,
- it ends at another chain's ``scan_out`` or passes a flip-flop twice,
- its flip-flops are on more than one clock, on an inverted clock, or on
  another clock than the stitching gives it (chains 0 to 4 on ``clk`` and
  chain 5 on ``ring_clk``, at the top and in each partition),
- it passes an odd number of inverters.

The traced lengths must also add up to the number of scan flip-flops of the
level, which at the top is the top's own count plus four times the
partition's. A netlist line that the reader cannot parse fails the level.

6.3 Shift simulation
--------------------

The bench ``tb/scan/scan_shift_tb.sv`` runs in Icarus 13 with four-state
values. It holds ``test_mode`` and ``scan_en`` at 1 and both resets
released, so every flip-flop selects ``SCD`` and ``test_mode`` takes the
reset pins past the synchronizers. The functional inputs are left open.
Both clocks run at 40 ns (25 MHz), and ``ring_clk`` rises half a period
after ``clk``, so a chain that takes a flip-flop of the other clock gains or
loses a cycle.

Each chain gets its own pseudo-random pattern (xorshift, from ``+seed``) of
C bits, where C is twice the longest traced chain of the level plus 64 (928
at both levels). Bit n is driven a quarter period after the falling edge
before rising edge n, and ``scan_out`` is sampled a quarter period later. A
chain of length L passes when the samples from cycle L to C-1 equal the
pattern from bit 0, which is at least L + 64 bits, so the pattern is longer
than the chain. An unknown sample is a mismatch. A failing chain gets the
first of the following diagnoses that applies.

=============================== =============================================
Line                            Meaning
=============================== =============================================
``shifts at length N``          The output equals the pattern delayed by N
                                cycles (N searched from 0 to C-64)
``unknown bits at scan_out``    A sample after cycle L is X or Z
``stuck at 0``, ``stuck at 1``  Every sample after cycle L is 0 (or 1)
``inverted, length N``          The output equals the inverted pattern
                                delayed by N cycles
``no match at any length``      None of the above
``trace broken``                The trace gave no length. The same diagnosis
                                follows, taken after cycle C/2
=============================== =============================================

The simulation reads a copy of each netlist, written by the trace script
next to its tables, in which every scan flip-flop drives its ``Q`` net
through a continuous assignment with a 0.1 ns delay. Nothing else changes.
With the kit's zero-delay models, a flip-flop behind more clock-tree buffers
than its neighbour sees the edge later in the same time step and samples the
neighbour's new value, which run P1 shows on the final partition. Annotation
by SDF was not used, because Icarus does not find instance names that
contain dots in an SDF file, and annotating each flip-flop by scope needs
``-gspecify``, which in a trial made the placed run of both levels take
502 s against 117 s.

6.4 Fails when
--------------

The script ends with ``SCAN_SHIFT PASS: N chains`` or ``SCAN_SHIFT FAIL``.
It fails on a failing chain or trace, and in the following cases:

- a tool, ``PDK_ROOT``, a model or a netlist is missing, Icarus is not
  release 13, or with ``--placed`` a netlist is not written,
- the netlist reader fails, or the level has other than four ``phlox_part``
  instances at the top,
- the compiler fails, takes over 300 s or prints any message other than
  ``ifnone with an edge-sensitive path`` (timing paths of the kit's cells,
  which the run does not use),
- the simulator exits other than 0 (a crash included), runs over 1200 s or
  prints a line that is not the bench's own,
- the bench prints fewer or more chain lines than the level has chains, or
  no summary line.

6.5 Chain lengths
-----------------

The table below gives the traced lengths of run S1. The final netlists
(S2 and S8) have the same lengths.

=========================== ============ ================ ==========
Chains                      Clock        Length (flops)   Total
=========================== ============ ================ ==========
Partition 0 to 4            ``clk``      432, 431, 432,   2,157
                                         431, 431
Partition 5                 ``ring_clk`` 64               64
Top 0 to 4                  ``clk``      432, 431, 432,   2,157
                                         431, 431
Top 5                       ``ring_clk`` 87               87
Top 6 to 29 (partitions)    As in the    As in the        8,884
                            partition    partition
=========================== ============ ================ ==========

The top run covers 11,128 flip-flops and the partition run 2,221, which are
the counts of scan flip-flops in the netlists. The lengths of the partition's
chains and of the top's own chains equal those that the stitching printed in
the flow logs.

6.6 Runs
--------

All runs used the scripts of commit ef89cd9 with seed 1 unless stated.
Runs S1 and S7 used the placed databases that were in ``build/phlox_part/``
and ``build/phlox_top/`` at the time. Runs S2 to S6 and P1 used the first
``6_final.v`` of the partition, and S3 to S6 a copy of it with the change
stated. Runs S8 and P2 used the final netlists of both levels that followed,
in which the partition's netlist had been written again.

===== ============================================ ==================================
Run   Command and input                            Result
===== ============================================ ==================================
S1    ``scripts/scan_shift.sh --placed``           PASS, 36 chains, 101 s
S2    ``--level part``, seed 1 and seed 2          PASS, 6 chains, 17 s and 14 s
S3    ``SCE`` tied to ``1'b0`` on the flip-flop    Trace clean. Chain 3 ``FAIL``,
      ``u_correlator.product_current_ii[10]``      ``unknown bits at scan_out``
S4    ``SCD`` of the same flip-flop tied to        Trace: ``chain ends after``
      ``1'b0``                                     ``u_correlator.product_current_ii[9]``
                                                   at length 260. Chain 3 ``FAIL
                                                   trace broken, stuck at 0``
S5    ``SCD`` of that flip-flop (chain 3) and of   Trace: chain 1 ``reaches
      ``u_store.s1_use[1]`` (chain 1) swapped      scan_out[3]``, chain 3 ``reaches
                                                   scan_out[1]``. Both ``FAIL trace
                                                   broken, no match at any length``
S6    Hold buffer ``hold4897`` on the path of      Trace: ``1 inversions on the
      chain 2 replaced by ``sg13g2_inv_1``         path``. Chain 2 ``FAIL trace
                                                   broken, inverted, length 432``
S7    ``--level top``, placed netlists, with       Trace: chain 12 ``reaches
      ``scan_in[0]`` and ``scan_in[1]`` of         scan_out[13]`` and 13 ``reaches
      ``u_part1`` swapped                          scan_out[12]``. Both FAIL, 28
                                                   chains pass, 98 s
S8    ``make scan-shift``, final netlists of both  PASS, 36 chains, 130 s
      levels
P1    Bench and tables of S2 compiled by hand on   Chain 1 ``FAIL shifts at length
      the final netlist itself, without the        430``, the other five pass
      ``Q`` delay
P2    Bench and tables of S8 (top) compiled by     Top chains 7, 13, 19 and 25
      hand on the final netlists without the       (chain 1 of each partition) ``FAIL
      ``Q`` delay                                  shifts at length 430``, the other
                                                   26 pass
S9    ``scripts/scan_shift.sh`` on the routed      PASS, 36 chains, 164 s
      netlists of run R07 (freeze outline, flow
      of commit 2d5465c)
S10   ``scripts/scan_shift.sh`` on the routed      PASS, 36 chains, 112 s
      netlists of runs R09 and R11
S11   ``scripts/scan_shift.sh`` on the routed      PASS, 36 chains, 113 s
      netlists of runs R09 and R13
===== ============================================ ==================================

Run S3 fails in the simulation alone, since the chain's wiring is intact.
The open functional inputs make the captured bit unknown, so the fault shows
as unknown bits rather than as a wrong value.

6.7 Limits and open items
-------------------------

- The bad inputs S3 to S6 were made from the first final netlist of the
  partition, not from the one of S8.
- Only shift is simulated, at zero delay apart from the 0.1 ns ``Q`` delay.
  Capture, the ``scan_en`` transitions and shift timing are not. Shift
  timing is left to static timing analysis.
- The trace follows buffers, hold delay cells and inverters only. Any other
  cell on a chain would be reported as the end of the chain.
- CI and ``make scan-shift`` use seed 1 alone.

7. Hand-off views
=================

7.1 Reference registers
-----------------------

``scripts/check_reference.sh`` runs after ``make handoff`` has written the
resolved SDC files. For each level, mode and corner it opens a session with
that corner alone, its SPEF and the plain SDC, as sign-off does, takes the
mean clock arrival that ``at_mean_arrival`` counts from, and measures the
arrival at each ``-reference_pin`` of the resolved file midway between early
and late. It writes ``<level>.reference.txt`` and fails if a residual
exceeds 5 ps, or on a missing file, a failed session, an unparsed line, a
pin not found or a missing row. The runs below show it on good and bad
input.

===== ============================================ ==============================
Run   Command and input                            Result
===== ============================================ ==============================
H1    Resolved files of release 1.0 (R09, R11)     FAIL, 6 partition rows (to
                                                   -25.99 ps) and 12 top rows
H2    Top ``func`` file pointed at                 FAIL, +181.06, +116.49 and
      ``u_correction_out.g_entry[3].value[1]``     +76.74 ps
H3    Partition ``shift`` file naming a pin that   FAIL, row missing
      does not exist
H4    The typical SPEF file removed                FAIL, missing file, typ rows
                                                   missing
H5    ``make handoff`` on R09 and R13              PASS, 24 rows within 3.19 ps
H6    ``make signoff`` of R18 (one file of three   FAIL, top ``clk`` at the
      corners for each mode, ECO's top)            typical corner +5.17 ps in
                                                   both modes
H7    One file for each mode and corner, on the    PASS, 24 rows within 0.44 ps
      build of R18
===== ============================================ ==============================

Since H6 each resolved file holds one corner (``doc/integration.rst``,
section 8.5), and the check reads, for each corner, that corner's file.

7.2 Timing models
-----------------

``scripts/shift_models.sh`` times each level in one mode (``--mode func`` or
``--mode shift``) at each corner twice: on its netlist with sign-off's SPEF,
and on a wrapper around the level's handed-off model with the same SDC. For
every data port, clock and data edge it takes a time at the port itself: at
an input the latest required time for setup and the earliest for hold, at
an output the latest and earliest arrival. The figures need no clock
arrival of the other session, so a port whose delay is referred to the
clock source compares as one referred to the reference register. The
excess is the slack that the model reads beyond the netlist. The script
fails where an excess lies above 0 at an input or 0.5 ps at an output
(``doc/integration.rst``, section 8.4), or below -20 ps, and on a port,
clock or edge timed in one session only, a failed session, or a model whose
library name is not that of its mode and corner. ``make signoff`` runs both
modes. The same sessions feed ``flow/correct_models.sh``, which writes the
handed-off models from the raw ones. The runs below show the script on good
and bad input.

===== ============================================ ==============================
Run   Command and input                            Result
===== ============================================ ==============================
M9    Models of release 1.1 (R16), ``--mode        FAIL both. Inputs read 14 to
      func`` and ``--mode shift``                  160 ps more slack than the
                                                   netlists, and the reset
                                                   inputs up to 1.45 ns
                                                   (partition) and 2.34 ns (top).
                                                   Outputs within 1.8 ps
M10   R16's raw partition ``func`` slow model      PASS, inputs -1.0 ps, outputs
      through the correction, against R16's        within 0.1 ps
      netlist
M11   Models of R17, both modes, frozen top and    PASS all four, inputs -1.0 ps,
      ECO top                                      outputs within 0.1 ps
M12   R17's partition ``func`` slow model with     FAIL, ``bin_i[3]`` rise
      the hold value of ``bin_i[3]`` lowered by    +4.0 ps
      5 ps
M13   The same with the setup value of             FAIL, ``rec_ready`` rise
      ``rec_ready`` raised by 25 ps                -26.0 ps
===== ============================================ ==============================

An earlier version compared the worst figure per clock after taking the
reference register's clock arrival off the netlist's figures (runs M1 to M8
of release 1.1, ``doc/release_notes.rst``). It hid the reset inputs' excess
behind the offset and took the offset off the top's reset inputs, whose
delay is referred to the clock source, which gave the -272 ps of M8.

8. Strict antenna check
=======================

8.1 Method
----------

The sign-off command's antenna check reads the routed database of each
level, where the top sees a partition as its abstract. A net that crosses a
partition's edge is judged there on the pin's ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` alone, since the installed OpenROAD reads no partial
metal area of a macro pin (``doc/integration.rst``, section 8.3), so the
partition's own metal on such a net is never added to the top's. The kit's
antenna deck reads the flat GDS but counts any diffusion that the finished
net reaches as a protection diode, so a gate whose driver is joined only on
a higher metal passes however much lower metal charges it.

``scripts/antenna_strict.py`` writes a copy of the kit's ``antenna.drc`` at
run time into its work folder (nothing of the kit is kept in the
repository) with three changes: the diode flag of the finished net is never
set; each layer's step reads the diffusion joined to the gate through that
layer and the ones below; and that layer's metal or via area counts unless
the joined diffusion exceeds 0.16 um2 (the kit's diode threshold). Every
ratio is then held to the no-diode limits, Ant.b (200) for metal and Ant.d
(20) for vias, summed from Metal1 or Via1 up, as the kit's deck sums them.
The script runs KLayout in deep mode on the flat top GDS
(``build/phlox_top/6_final_flat.gds``, which holds the four partitions) and
reads the report. It fails on any marker of rules Ant.a to Ant.i, and on a
deck that no longer takes each change exactly once, a KLayout run that ends
with an error, does not end within two hours or writes no report, a report
that does not parse, or one that lacks a rule. Each marker is listed with
its gate's box and the ratio that was judged.

``make signoff`` starts it beside the sign-off runs and collects it as the
last step (``antenna-strict``); CI runs its self-test.

8.2 Seen to fail
----------------

``scripts/antenna_strict.py --selftest`` writes two one-net layouts: a
0.13 x 0.5 um gate whose poly reaches a 100 x 0.4 um Metal2 line, once
without a diode and once with 1 um2 of n diffusion joined from the Metal2
line. The first must fail and the second pass. On the commit that added
the script the first failed with one marker on each of Ant.b_Metal2 to
Ant.b_TopMetal2 (ratio 617.8) and the second passed with no marker.

8.3 Runs
--------

On the R14 build (``runs/r14_release.rst``, section 4) the check passed
on the partition's GDS (0 markers, 11 minutes on four threads) and failed
on the flat top GDS (26 markers on three nets, ratios 206.6, 219.9 and
228.6, 42 minutes).

The top's stage ``5_5_antenna`` (``flow/phlox_top/antenna.tcl``) then put an
``sg13g2_antennanp`` beside each of the three sink pins. On R14's routed
top with that stage added (R15, ``runs/r15_strict_antenna_eco.rst``) the
check passed on the flat top GDS (0 markers, 33 minutes), and in the
release run R16 it passed again (0 markers, 34 minutes, ``runs/r16_release.rst``).

The stage now selects its gates by a rule instead of the three names
(``doc/floorplan.rst``, section 8). On R16's routed top the rule selected
14 gates, R14's three among them, and the check passed on the rebuilt flat
GDS (R17a, 0 markers, 38 minutes, ``runs/r17_antenna_rule.rst``). On R17's
routed top it selected 20, and the check passed on the flat GDS of R17's
ECO top (0 markers, ``runs/r17_models_eco.rst``).

9. CI and sign-off runs
=======================

9.1 CI
------

``make ci`` is the project's test command. It runs ``scripts/ci.sh``, whose
steps are listed below. The steps run in four lanes side by side within
fifteen cores (``runs/ci_time.rst``, section 5). Every step runs even after
a failure, a step that leaves no verdict fails, and the script ends with a
line of the form ``N passed, N failed``.

================= =============================================================
Step              Command and input
================= =============================================================
lint-lags         ``scripts/lint_lags.sh``, the RTL at ``LAGS`` 1, 3 and 5
part-function     ``signoff --only lock,design,bench,mutants``, frozen
                  partition
top-function      The same, frozen top
coverage          ``signoff --only coverage``, frozen configurations
eco-rtl           ``make eco-rtl``, the patched copy of ``rtl/`` and its design
                  files
part-eco-function ``signoff --only lock,design,bench,mutants``, ECO partition
top-eco-function  The same, ECO top
eco-coverage      ``signoff --only coverage``, ECO configurations
reset-sim         ``scripts/reset_sim.sh`` on ``rtl/`` (section 1)
bin-latency       ``scripts/bin_latency.py`` (section 2)
top-unit          ``tb/unit/top_run.sh``: lint, the estimator's unit bench at
                  ``LAGS`` 1, 3 and 5 and the timing loops' unit bench, on
                  the patched copy
bench-lags1       ``tb/run_bench.sh --rtl build/phlox_top_eco/rtl --lags 1``:
                  the top bench's twelve runs and the partition reset bench
                  on the patched copy at ``LAGS`` = 1, with cases that the
                  model writes at that ``LAGS``
antenna-selftest  ``scripts/antenna_strict.py --selftest`` (section 8.2)
part-place-gate   ``make ci-place-part``, the partition through global
                  placement and ``flow/check_place.tcl`` in both modes
part-early        ``signoff --early`` on the partition's
                  ``3_1_global_place.odb``
part-place        ``make place-part``
top-place         ``make place-top`` on the partition's views from detailed
                  placement
floorplan-check   ``make check-floorplan`` (``doc/floorplan.rst``, section 7)
scan-shift        ``scripts/scan_shift.sh --placed`` (section 6)
top-early         ``signoff --early`` on the top's ``3_3_detail_place.odb``
================= =============================================================

The frozen configurations stop at the estimate run's failure, which
``signoff/pending`` lists, so they draw no mutants and measure no coverage.
The ECO configurations list nothing in ``signoff/pending``, and their steps
pass only on a verdict line with no open and no failed item.

CI took 10 minutes on an otherwise idle machine (609 s, run C5) and 16
minutes beside the release run R18 (977 s, run C4), with all 18 steps
passing in both. The serial steps without the ECO's checks took 35 minutes
(2,106 s, run C1). With the 20 steps of the table, CI took 11 minutes on
an otherwise idle machine (671 s, run C9 on commit 03b62e7). The runs are
recorded in ``runs/ci_time.rst``.

CI's early top reads the raw timing models of the placed partition, which
has no netlist or SPEF to align them with (``doc/integration.rst``, section
8.4).

9.2 Sign-off run
----------------

``make signoff RUN=<name>`` builds the partition and then runs the
partition's phase of ``scripts/signoff_all.sh`` on four threads a side while
it builds the top, the ECO's top and the hand-off files. The top's phase
follows. Each phase runs the ``signoff`` command at its level in the frozen
and the ECO configuration side by side. ``make release RUN=<name>`` adds
``signoff run --release`` of each ECO configuration, the partition's in its
phase and the top's beside the own checks, with output in
``build/signoff/release_phlox_part_eco`` and ``release_phlox_top_eco``. A frozen configuration
passes on SIGNOFF OPEN, whose failures are all listed in
``signoff/pending``, and an ECO configuration only on SIGNOFF PASS. The own
checks then read the ECO's top, except the bin latency check, which reads
``rtl/``. The strict antenna check runs beside the sign-off runs and is
collected last. Every step runs even after a failure, and the run's name
heads the generated ``runs/flat_timing.rst``.

The table below gives each step with its verdict in the release run R20
of release 1.3 (``make release``, ``runs/r20_release.rst``).

========================= ======================================== =================================
Step                      Command and input                        R20
========================= ======================================== =================================
phlox_part_eco            ``signoff``, partition, patched RTL      SIGNOFF PASS, 30 passed
phlox_part                ``signoff``, partition, frozen RTL       SIGNOFF OPEN on the listed rows
release-part              ``signoff --release``, partition,        SIGNOFF PASS, 30 passed
                          patched RTL
phlox_top_eco             ``signoff``, ECO's top, patched RTL      SIGNOFF PASS, 32 passed
phlox_top                 ``signoff``, frozen top and RTL          SIGNOFF OPEN on the listed rows
reference                 ``scripts/check_reference.sh`` on the    PASS, 24 rows within 0.96 ps
                          hand-off (section 7.1)
scan-shift                ``scripts/scan_shift.sh``, routed        PASS, 36 chains
                          netlists (section 6)
reset-sim                 ``scripts/reset_sim.sh``, patched RTL    PASS
reset-final               ``scripts/reset_sim.sh --final``, routed PASS
                          netlists
bin-latency               ``scripts/bin_latency.py`` (section 2)   PASS, 3 cycles in every group
models-func, models-shift ``scripts/shift_models.sh``, one mode    PASS, 12 sessions each
                          each (section 7.2)
flat-timing               ``scripts/flat_timing.sh``, sign-off     Setup +0.248 ns, hold +0.035 ns,
                          outputs (section 4)                      no budget miss
floorplan                 ``scripts/check_floorplan.py``, routed   PASS, partition 50.8%, top 39.1%
                          databases and the handed-off top LEF     (the listed miss)
                          (``doc/floorplan.rst``, section 7)
antenna-strict            ``scripts/antenna_strict.py``, flat top  PASS, 0 markers
                          GDS (section 8)
release-top               ``signoff --release``, ECO's top,        SIGNOFF PASS, 32 passed
                          patched RTL
========================= ======================================== =================================

In the release run R18 of release 1.2, every step of ``make signoff``
passed but the reference step, which stopped on the top's ``clk`` register at +5.17 ps
from the mean at the typical corner (run H6) while each resolved file held
three corners. Commit 9fa11a1 writes one file for each corner (section
7.1), and ``make handoff`` at that commit passed on the same build (run
H7, 24 rows within 0.44 ps).

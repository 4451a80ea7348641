.. ============================================================================
.. README.rst
.. Functional ECOs applied to a copy of rtl/
.. ============================================================================

=====================
Phlox-FHS RTL ECOs
=====================

The RTL in ``rtl/`` is frozen. A functional fix is kept here as a unified
diff, and the build applies it to a copy of ``rtl/``. The logic of the
partition ``phlox_part`` stays exactly as hardened.

1. ring_reset_access.patch
==========================

1.1 Fault
---------

After a core reset, a READ of ESTIMATE at the top node waits for the end of
the 256-cycle loop-state initialization. A ring reset in that wait closes the
transfer at the ring side, and the core side marks the access abandoned, but
it keeps ``access_open`` set until the abandoned readback answers. A WRITE in
the first frame after the ring reset therefore waits for the initialization
as well. In the estimate run of the top bench
(``+test=resets +reset=estimate +seed=8``) LOOP_KP was written 36 ring
cycles after the WRITE's status byte, against the 12 ring cycles of
``interface.rst`` section 4.3, and the run failed with 7 errors, one of which
reads as follows.

.. code-block:: text

   BENCH FAIL: 2016: reset kind 2 in ring cycle 0 of the wait, then WRITE of LOOP_KP: READ of LOOP_KP 24 ring edges after the WRITE's status byte answered BUSY

1.2 Change
----------

The top node's ring_node passes its existing ``access_abandoned`` register
to the timing loops. A pending readback whose access is abandoned is issued
at once, whatever the estimate memory is doing, and its response is dropped
by the ring node as before. The abandoned access then closes within five core
cycles, long before the ring can deliver the next frame, so the next READ or
WRITE is served as if no transfer had been open. No register is added.

The following table lists the changed files.

==================== ========================================================
File                 Change
==================== ========================================================
``ring_node.sv``     New output ``core_req_abandoned``, a wire from
                     ``access_abandoned``
``timing_loops.sv``  New input ``readback_abandoned``. ``readback_issue`` is
                     ``readback_pending & (readback_abandoned |
                     ~init_active & ~phase_stage)``. New assertion
                     ``abandoned_readback``
``phlox_top.sv``     Connects the two
``phlox_part.sv``    Names ``core_req_abandoned`` at the ring node and leaves
                     it unconnected. The logic is unchanged
==================== ========================================================

The assertion stands beside the other assertions of ``timing_loops.sv``.

.. code-block:: systemverilog

   abandoned_readback: assert (!(readback_read && estimate_write && !readback_abandoned));

``readback_read`` and ``estimate_write`` are both high exactly in the cycle
after a readback issued while the sweep or an update held the estimate
memory, which only ``readback_abandoned`` allows. The access must then still
be marked abandoned. A stale flag comes from a ring reset with no access
open, and also from every core reset, because ``ring_active_seen`` leaves
reset low. The first access after a core reset, such as a READ of ESTIMATE
in the wait for the sweep, therefore starts with the flag set. The core side
clears it on the edge at which the access starts, one edge before
``readback_pending`` rises. A clear one cycle later still comes in time. A
clear two cycles later lets the stale flag issue the new READ over the
sweep, and the assertion fails (section 1.4).

The condition ``core_req_valid && access_abandoned`` proposed earlier can
never hold, since both registers load from ``access_start`` on the same edge.
A Yosys induction proof of its negation on ``ring_node``, with the
asynchronous resets taken as synchronous, succeeds at both values of
``TOP_NODE``. The assertion reads only signals of the current cycle, because
Icarus 13, which runs the four-state reset simulation, cannot run ``$past``,
and the Yosys slang front end refused a concurrent assertion with ``$past``.
Synthesis reads the RTL with ``--ignore-assertions``.

1.3 Applying
------------

The patch holds paths from the repository root. With ``DIR`` the folder
that holds the copy named ``rtl``:

.. code-block:: sh

   cp -r rtl DIR/rtl
   patch -d DIR -p1 < eco/ring_reset_access.patch

``git apply`` run in ``DIR`` takes the same paths.

1.4 Results
-----------

The following runs were made on a patched copy of ``rtl/`` outside the
working tree, with the working tree of commit 6f3e9c5.

=========================================== =================================
Run                                         Result
=========================================== =================================
``tb/run_bench.sh``, twelve top runs and    13 of 13 pass. The estimate run
the partition reset run                     passes with 0 BUSY retries (7
                                            errors on the original RTL)
``tb/unit/ring_run.sh``                     Lint clean at both node kinds,
                                            2,135,762 checks, 0 failures
``tb/unit/part_run.sh``                     584 records match the model
``tb/unit/top_run.sh``                      As on the original RTL. Whole-
                                            design lint failed on five
                                            warnings
``scripts/lint_lags.sh``                    LAGS 1, 3 and 5 pass, 4 refused
Yosys, ``phlox_part`` flattened, original   Equivalent (4,177 points), same
against patched                             1,014 cells
Yosys, ``ring_node`` at TOP_NODE 0 and 1,   Equivalent, same cells. The only
original against patched                    difference is the new output
=========================================== =================================

A probe bound into the top node's core side in the estimate run counted 49
abandoned open accesses. The longest took 5 core cycles to close (224 on
the original RTL), and no new request waited for ``access_start`` (162
cycles for a WRITE on the original RTL).

The runs below were made after the assertion and the partition's open pin
were added, on a patched copy of ``rtl/`` outside the working tree, with the
working tree of commit 77fa7cc. The bench was built with the commands of
``tb/run_bench.sh`` in a folder of its own, once as it stands and once with
a probe bound into ``timing_loops`` that counts the cycles in which
``readback_read && estimate_write`` holds. The copies marked late give the
timing loops a second flag whose clear follows ``access_start`` by one, two
or three cycles, while the ring node's own flag is unchanged.

=========================================== =================================
Run                                         Result
=========================================== =================================
Twelve top runs and the partition reset     13 of 13 pass, and
run                                         ``abandoned_readback`` never fails
The same, with the probe                    13 of 13 pass. ``readback_read &&
                                            estimate_write`` held in 48
                                            cycles, all in the estimate run.
                                            There 255 of 371 READs of
                                            ESTIMATE began with the flag set,
                                            244 of them while the sweep or an
                                            update held the memory
Flag cleared one cycle late, with the       13 of 13 pass, the same 48 cycles
probe
Flag cleared two cycles late                The estimate run stops on the
                                            assertion. The other 12 runs pass
The same without the assertion, estimate    Fails with 41 errors on the data
run only                                    of early answers
Flag cleared three cycles late, estimate    Fails with the same 41 errors. The
run only                                    assertion does not fail (see 1.6)
``tb/unit/top_run.sh``, on its own patched  20 of 20 lines pass, in 64 s
copy                                        from an empty folder
Yosys, ``phlox_part`` flattened, original   Equivalent (8,595 points after
against patched                             ``proc``, ``flatten`` and
                                            ``opt_clean``), 1,317 cells in
                                            both. One point stays unproven
                                            with ``access_start`` changed in
                                            a copy
``patch`` and ``git apply`` on fresh        The same copy from all three
copies, ``make eco-rtl`` with its build
root in a folder of its own
Commands of ``scripts/reset_sim.sh`` on     ``RESET_SIM PASS``
the patched copy
=========================================== =================================

The estimate run with the flag cleared two cycles late stopped as follows.

.. code-block:: text

   [11045000] %Error: timing_loops.sv:344: Assertion failed in phlox_tb.dut.u_timing_loops.abandoned_readback: 'assert' failed.

The unit bench ``tb/unit/top_timing_loops_tb.sv`` drives
``readback_abandoned`` low in its existing runs. A new case raises it for a
readback in the sweep and for one in an update. Each must answer 4 cycles
after its request, and its data is not checked. The 16 users that the sweep
clears around the first one and the updated user are written before and read
after, and a readback at the same point of an update with the flag low must
wait for the update. The case adds 20 readbacks, 2 of them abandoned and 1
that waits. The following table gives the counts of ``tb/unit/top_run.sh``
with ``+verilator+rand+reset+2``, beside those of the previous bench on the
original RTL.

====== ========== ============= ========= ==========================
Seed   Readbacks  Waited for    Abandoned Previous bench, original
                  an update               RTL (readbacks, waited)
====== ========== ============= ========= ==========================
1      196        37            2         176, 36
2      217        29            2         197, 28
3      201        27            2         181, 26
====== ========== ============= ========= ==========================

The new case fails at every seed on each of three changed copies of
``timing_loops.sv``. With the flag ignored, the readbacks answered after 159
and 5 cycles. With the update's write dropped when the readback issues, user
42 read 000c0bb8 against fff0e4a8. With the sweep's write dropped, user 101
read 00141388 against 0.

The whole-design lint of ``tb/unit/top_run.sh`` passes at ``-Wall`` on the
patched copy with five waivers in ``tb/unit/top_lint.vlt``, each on a line
of its own with its reason. They cover the open ``core_req_abandoned`` pin
(PINCONNECTEMPTY), the partition's ``scan_in`` and bits 31:7 of
``core_req_data`` in ``part_regs`` (UNUSEDSIGNAL), and the package constants
``FRAME_BYTES`` and ``ST_NONE`` (UNUSEDPARAM). With the previous patch the
lint fails on PINMISSING, and it still fails on an unused constant, an
unused port or an empty pin added to a copy. ``scripts/ci.sh`` runs
``tb/unit/top_run.sh`` as the step ``top-unit``, last in the lane of the
ECO's top.

1.5 Cases against the specification
------------------------------------

Before the layout change, the patched RTL was worked through cycle by cycle
against ``doc/spec.rst`` and ``doc/interface.rst``, from the documents and
the RTL alone, without simulation. The table below gives the cases and the
verdicts. The specification text of section 5.3 and the interface rows that
describe the fixed behaviour came out of this pass.

================================================ ==========================================
Case                                             Verdict
================================================ ==========================================
Ring reset early, in the middle or late in the   Meets. The abandoned access closes at most
wait of a READ of ESTIMATE, then a WRITE or      nine core cycles (78 ns) after
READ of LOOP_KP or a READ of ESTIMATE in the     ``ring_rst_n`` falls. The WRITE takes
first frame                                      effect within five core cycles of its
                                                 request, against 12 ring cycles
Core reset alone, both resets together           Meets. The change has no effect
Ring reset with no access open, then a READ of   Meets. ``access_abandoned`` clears one
ESTIMATE                                         cycle before ``readback_pending`` rises,
                                                 so the later READ is not answered early
Ring reset during a READ of ESTIMATE that waits  Meets. The update keeps the memory port,
for a loop update                                and the memories and corrections are
                                                 unchanged
Ring reset during a WRITE, or during a READ of   Meets. A write taken by the core side is
another register                                 performed once, one not taken never
Status bytes, and the cut READ's data            Meets. The cut data never reaches the
                                                 reply
Scan and test mode                               No flip-flop added and the chains are
                                                 unchanged. The new ``clk`` path from
                                                 ``u_ring_node`` to the estimate SRAM
                                                 control must be timed on the changed
                                                 layout
================================================ ==========================================

1.6 Open points
---------------

- ``abandoned_readback`` checks the flag one cycle after the early issue.
  It fails when the flag is cleared two cycles late, the first delay that
  breaks the margin, but not when it is cleared three to five cycles late,
  which still answers a new READ of ESTIMATE early. The estimate run catches
  that case on the returned data only because the SRAM model holds the data
  of its last read through a write cycle, and that data is not the zero that
  the bench expects after the sweep. An assertion for every
  delay needs the flag of the request cycle, which the tools above cannot
  take (section 1.2).
- An abandoned READ of ESTIMATE loads the reply register with the SRAM
  output of a sweep or update cycle, which is undefined and never captured.
- The sign-off of the ECO netlist (equivalence, frozen layout, gate-level
  simulation, coverage and mutants) was not run when section 1.5 was
  written. It ran later in R17 and in the release run R18, with SIGNOFF PASS
  at ``signoff/phlox_top_eco.toml`` (``runs/r18_release.rst``), on the
  patch before the assertion and the open pin were added. The ECO's
  configurations have not been run on the present patch, which changes the
  text of ``rtl/phlox_part.sv`` and of ``timing_loops.sv``.

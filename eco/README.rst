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
                     ``access_abandoned``. The partition leaves it open
``timing_loops.sv``  New input ``readback_abandoned``. ``readback_issue`` is
                     ``readback_pending & (readback_abandoned |
                     ~init_active & ~phase_stage)``
``phlox_top.sv``     Connects the two
==================== ========================================================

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
                                            design lint fails (see 1.5)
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

- The case of a ring reset with no access open rests on a margin of one
  core cycle, and no assertion guards it. An assertion
  ``!(core_req_valid && access_abandoned)`` in the top node would.
- An abandoned READ of ESTIMATE loads the reply register with the SRAM
  output of a sweep or update cycle, which is undefined and never captured.

- The whole-design lint of ``tb/unit/top_run.sh`` already failed on four
  warnings in partition files. The patch adds a fifth, PINMISSING for
  ``core_req_abandoned`` at the ring_node instance of ``rtl/phlox_part.sv``,
  which is left open on purpose so that the partition's source stays as
  hardened.
- ``tb/unit/top_timing_loops_tb.sv`` does not connect ``readback_abandoned``.
  With ``+verilator+rand+reset+2`` seed 2 the open input started high, and
  none of the 197 readbacks waited for an update (28 on the original RTL).
  The run still passes. The bench should tie the input low.
- The sign-off of the ECO netlist (equivalence, frozen layout, gate-level
  simulation, coverage and mutants) was not run when this section was
  written. It ran later in R17 and in the release run R18, with SIGNOFF PASS
  at ``signoff/phlox_top_eco.toml`` (``runs/r18_release.rst``).

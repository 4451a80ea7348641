.. ============================================================================
.. design_review.rst
.. Findings of the plan reviews and their cover
.. ============================================================================

=========================
Phlox-FHS design review
=========================

1. Plan review
==============

The plan was reviewed against the requirements by reading and arithmetic,
before any design work. The table below gives each finding with its failing
case, its severity, the fix that the specification now carries, and the test
or run that covers it. Bench runs are named as in ``tb/README.rst``.

===== ========================= ======== ============================ ===========================
Id    Failing case              Severity Fix                          Covered by
===== ========================= ======== ============================ ===========================
R1    The smallest square       high     Utilization measure defined  ``scripts/check_floorplan.py``
      around the 2x2 cluster             (own cells and SRAMs over    on every CI run, and the
      leaves 1.27 mm2 of free            core less partitions and     outline derivation at RTL
      core, so top logic of              keep-out). Partition aspect  freeze in
      0.35 to 0.40 mm2 reaches           chosen at RTL freeze to      ``doc/floorplan.rst``
      about 30% against 52%              bring the top nearest 52%.
                                         No logic added; a shortfall
                                         stays listed
R2    Nodes leave ring reset    high     A node in ring reset drives  Bench run ``resets``
      on different edges, so             an idle ring, so frames      (ring reset alone in
      a node still in reset              through it are dropped.      mid-frame, a frame in the
      forwards a header                  Hop counting depends on the  first ring cycle after each
      without counting and               ring reset alone. A node     reset, every frame served
      the wrong partition                whose core is in reset       by its own node or none)
      takes a write                      answers CORE_RESET
R3    e = +1 wraps to -1.0 in   high     Saturation to +/-32,767.     Bench runs ``workload`` and
      Q1.15, and a first or              e = 0 and no loop update     ``shifts`` (one-bin shift
      silent dwell divides               when prior-valid is 0, the   both ways, silent dwell,
      0/0                                burst had an error or        first dwell after reset);
                                         Ec Ep = 0                    model self-checks
R4    A registered rec_ready    high     Plain valid/ready:           Bench run ``backpressure``
      takes a record twice               ``rec_ready`` drives the     (one group active,
      when one group is                  partition's output load      ``corr_ready`` toggling,
      active                             enable; the top never        records counted against
                                         grants a port in the cycle   bursts and corrections
                                         after a transfer on it       against user dwells)
R5    Scan-shift setup          medium   Uncertainty per mode, 0.261  ``signoff run --early`` at
      uncertainty on clk was             ns in func and 1.2 ns in     both levels in CI (sdc
      0.65% of the shift                 shift                        check in both modes)
      period
R6    The two loop SRAMs do     high     Both SRAMs stacked with 40   ``scripts/check_floorplan.py``
      not fit the 300 um east            um halos in the 580 um west  (halos, keep-out, port-group
      spine and would block              spine; no macro in front of  clearance) and the top's
      partition port groups              a partition's port groups    global route
R7    LAGS other than 3 breaks  medium   LAGS odd, record width       Lint of the RTL at LAGS = 1,
      the record or the                  derived in ``phlox_pkg``     3 and 5 in CI; model
      estimator                          with an elaboration check;   self-checks at LAGS = 1 and 5;
                                         sum over all non-zero lags   the top bench at LAGS = 1 in
                                                                      CI (``bench-lags1``)
R8    A single prior-valid bit  medium   A burst error clears the     Bench run ``malformed``
      accepts a stale prior              user's bit; a dwell length   (cut burst, dwell length
      dwell after a length               or active-user change takes  change in traffic,
      change or a cut burst              effect between bursts and    re-enabled user)
                                         clears every bit
R9    Back-to-back ring writes  medium   Configuration lives in the   Bench runs ``ring`` (back-to-
      meet an open transfer,             core domain; one open        back writes) and ``resets``
      and a ring reset clears            transfer per node, a second  (each reset asserted in each
      held data inside the               answered BUSY; held data     cycle of a transfer)
      capture window                     never cleared while a
                                         transfer is open
===== ========================= ======== ============================ ===========================

2. Second plan review
=====================

A second reading of the plan and the requirements found the cases below.
Each was settled in the specification and the reference model before the RTL
was written, and each has a directed test.

===== ========================= ======== ============================ ===========================
Id    Failing case              Severity Fix                          Covered by
===== ========================= ======== ============================ ===========================
S1    At a 30-bin dwell, the    high     Store accesses are tied to   Bench run ``malformed``
      last write of one user             bin arrivals: even bins      (30-bin dwells with users
      and the first read of              read, odd bins write, so no  back to back, bursts cut
      the next hit the same              cycle holds both, whatever   after an even word)
      single-port SRAM, and              the length, gaps or cuts
      one access is lost
S2    A ring node leaving       high     After ring reset a node      Bench run ``resets`` (ring
      reset in mid-frame takes           ignores its input until it   reset released in mid-frame,
      a payload byte as a                has seen ``ring_in_frame``   payload bytes that look like
      header                             low; the frame is dropped    a write header)
                                         whole
S3    A burst that changes      medium   A user change clears the     Bench run ``malformed``
      user midway leaves the             prior-valid bits of both     (user 5 bins 0 to 9, then
      second user's stored               users and discards bins      user 9 bins 10 to 31 with
      dwell partly stale but             until the next start flag.   the end flag, then clean
      valid                              One error record per opened  bursts of both)
                                         burst
S4    The loop update order     medium   Update order, gains, offset  Model self-checks and bench
      and overflow behaviour             bits and saturation of both  run ``saturation`` (phase
      were undefined, so a               states defined; the offset   held at the limit with a
      phase accumulator could            saturates and never wraps    steady positive e)
      wrap from +32,767 to
      -32,768
S5    A core reset while the    medium   The core reply register has  Bench run ``resets`` (core
      ring captures readback             no reset and loads only for  reset during a READ of
      data corrupts it with a            a new READ; an aborted READ  ESTIMATE; FETCH never returns
      good status                        leaves the reply invalid     changed data with OK)
S6    No minimum reset length   high     Either reset, alone or       Bench run ``resets``
      was given, so a core               together, lasts at least     (``+reset=sweep``: each
      reset of a few core                160 ns (four ``ring_clk``    reset kind held 160 ns in
      cycles can fall between            periods) with both clocks    each core cycle of a READ
      two ``ring_clk`` edges,            running (``spec.rst``        and a WRITE transfer at
      the ring side never sees           section 4.2)                 every node, then a READ or
      it, and an open transfer                                        a FETCH that must not stay
      stays BUSY                                                      BUSY)
===== ========================= ======== ============================ ===========================

3. Findings after RTL freeze
============================

The bench found the case below after RTL freeze. The RTL stays frozen, and
the fix is an ECO patch in ``eco/`` that the build applies to a copy of
``rtl/`` and that ``flow/phlox_top/function_eco.tcl`` makes on the routed
top. Before the layout change, the changed design was worked through case by
case against the specification, by reading the RTL and the documents
without simulation (``eco/README.rst``, section 1.5).

===== ========================= ======== ============================ ===========================
Id    Failing case              Severity Fix                          Covered by
===== ========================= ======== ============================ ===========================
F1    A ring reset during the   high     An abandoned READ of         Bench run ``resets``
      top node's READ of                 ESTIMATE is answered at once (``+reset=estimate``,
      ESTIMATE after a core              and its response dropped,    a ring reset in each ring
      reset leaves the core              so the core side closes the  cycle of the wait, then a
      side waiting for the               access within five core      WRITE of LOOP_KP and a READ
      initialization, and a              cycles. ECO patch in         of LOOP_KP 24 ring edges
      WRITE in the next frame            ``eco/``, with the           after its status byte)
      takes effect 36 ring               partition unchanged
      cycles after its OK
      against 12
===== ========================= ======== ============================ ===========================

.. ============================================================================
.. constraints.rst
.. Timing constraints by mode and partition port budgets
.. ============================================================================

============================
Phlox-FHS timing constraints
============================

Each level has one SDC file per mode: ``flow/sdc/phlox_part.func.sdc``,
``phlox_part.shift.sdc``, ``phlox_top.func.sdc`` and ``phlox_top.shift.sdc``.
All four are laid out alike, by clock and then by interface, followed by the
crossings and the asynchronous resets. Sign-off reads each file in its own
mode. The partition flow places and repairs with the ``func`` file, and the
CI placement gate reads both modes.

The partition file holds for all four instances in every placed
orientation. Its port budgets are version 2 (section 7), revised once from
the flat timing of the first routed top. Version 1 (section 6), derived from
the floorplan before any flat timing existed, is kept in
``flow/sdc/phlox_part.v1.func.sdc``, ``phlox_part.v1.shift.sdc`` and
``phlox_part.v1.budgets.toml``, and both versions are handed over.

1. Clocks
=========

Both clocks enter on their own ports and are asynchronous to each other. The
table below gives their figures in each mode.

============ ====== ============ ================== =================
Clock        Mode   Period (ns)  Setup uncert. (ns) Hold uncert. (ns)
============ ====== ============ ================== =================
``clk``      func   8.68         0.261              0.050
``ring_clk`` func   40.00        1.200              0.050
``clk``      shift  40.00        1.200              0.050
``ring_clk`` shift  40.00        1.200              0.050
============ ====== ============ ================== =================

The clock gates (``clock_gate`` around ``sg13g2_slgcp_1``) need no generated
clock, because the timer carries each clock through them and checks their
enables as gating checks.

2. Modes
========

The mode is set by case analysis on the two test controls, as listed below.

============= ====== ====== ============================================
Port          func   shift  Effect of the shift value
============= ====== ====== ============================================
``test_mode`` 0      1      Reset pins pass the ``reset_sync`` bypass
``scan_en``   0      1      Every flop shifts, every clock gate is open
============= ====== ====== ============================================

The placement flow lifts this case analysis for ``repair_design`` alone, so
that both controls get buffer trees, and applies it again for setup repair.

3. Environment and port delays
==============================

Every input, clocks included, is driven by ``sg13g2_buf_4``, and every output
drives 20 fF. Cells and nets carry a derate of 5%, early and late.

Port delays count from the mean clock arrival at the registers. Each file
sources the sign-off procedures in ``/opt/signoff/sdc.tcl`` after clocks, case
analysis and loads, and takes ``at_mean_arrival`` of the port's clock. Before
the clock tree exists this gives the plain clock, and after it a reference
pin at the mean arrival, so that the insertion delay stays out of every
budget. The files must therefore be read again after clock tree synthesis.

Every minimum input and output delay is 0 ns. In ``func`` the scan ports carry
no data. With ``scan_en`` held low, a scan input reaches only the scan-data
pin of the first flop of its chain, which the flop does not select, but the
timer still checks setup and hold there. Each scan output leaves a functional
flop. Both keep a core-clock budget so that their endpoints stay
constrained, and the partition's budget is the share measured on the top
(section 7). The own chains 0 to 4 of each level run on ``clk`` and its chain 5 on
``ring_clk``, so each scan port takes the clock of its chain.

4. Exceptions
=============

No clock groups and no full false paths are used. The table below lists every
exception, each with the reason written above it in the files.

============================= ============================ =====================================
Exception                     Objects                      Reason
============================= ============================ =====================================
``set_max_delay 8.68``        ``clk`` to ``ring_clk`` and  Crossings pass ``sync_bit`` or a
                              back                         held handshake value
``set_false_path -hold``      Same clock pairs             No hold between asynchronous clocks
``set_max_delay 8.68``        ``rst_n``, ``ring_rst_n``    Asynchronous assertion, release
                                                           through ``reset_sync``
``set_false_path -hold``      Same ports                   Asynchronous assertion
``set_input_delay 0``         Same ports, each on its own  Keeps every input clocked, the bound
                              clock                        above replaces the check
============================= ============================ =====================================

Both bounds carry ``-ignore_clock_latency``, so they limit the data path
alone, as one core period. At the top, the input delay of each reset pin is
taken at the clock source, so the bound counts from the pin. Taken at the
mean register arrival, as in the partition, it started 2.45 ns late in
``shift``, where the pins reach every flop through the ``reset_sync`` bypass
(run R05). In the partition in ``func`` the pins reach only the flip-flops of
the two reset synchronizers. In ``shift``, ``test_mode`` at 1 makes
``reset_sync`` pass both pins straight through to every flip-flop of the
partition, as at the top. No run record gives the slack of the bound in
``shift``. The latest sign-off, R20, passed its recovery check in ``shift`` at
every corner, so that slack was not negative there.

5. Top port budgets
===================

The top's budgets are the specification's limits, except in ``func`` for the
scan ports, which have none there. In ``shift`` every functional port keeps
its ``func`` delay. The table below gives the maximum delays.

====================================== ========== ====== ========== ===========
Ports                                  Clock      Mode   Input (ns) Output (ns)
====================================== ========== ====== ========== ===========
``bin<g>_*``                           clk        both   4.30       4.30
``corr_*``                             clk        both   3.50       3.50
``ring_in_*``, ``ring_out_*``          ring_clk   both   18.00      18.00
``scan_in``, ``scan_out``              chain's    shift  10.00      10.00
``scan_in``, ``scan_out``              chain's    func   4.00       4.00
====================================== ========== ====== ========== ===========

Chains 5, 11, 17, 23 and 29 of the top run on ``ring_clk``, and all others on
``clk``.

6. Partition port budgets, version 1
====================================

6.1 Derivation
--------------

The partition outline is 1,057.44 x 801.36 um with every signal port on the
north edge. Bin and record ports are grouped at its east end, so in all four
orientations they face the middle of the top's spine. A port path is split at
the partition pin into an outside part, which belongs to the top, and an
inside part. For a core port the two parts share one period less the setup
uncertainty, 8.419 ns. The input delay of an input (or the output delay of an
output) in the partition SDC is the outside part's budget, and the rest is
the partition's.

The outside parts were estimated from the floorplan with slow-corner figures.
A top flip-flop (``sg13g2_sdfrbpq_1``) takes 0.43 ns from clock to output,
as on the partition's own critical path. An ``sg13g2_buf_4`` takes 0.31 ns
into 700 um of wire and 0.36 ns into 1,000 um, read from the slow Liberty at
0.1 ns input slew and the wire capacitance below. The wire itself adds
0.5 r c L^2 with the flow's signal RC (r = 2.07 ohm/um, c = 0.173 fF/um),
which is 0.09 ns for 700 um and 0.18 ns for 1,000 um. Each estimate then
takes the 5% derate and 0.3 ns for the spread of port registers about the
mean clock arrival. The paths are as follows:

- ``bin_*`` inputs come from the top's second skid stage across about 700 um
  to the partition's input register, 1.2 ns in all.
- ``bin_ready`` crosses the same 700 um to the skid stage, where it enables
  about 30 data flops, 1.8 ns in all.
- ``rec_valid`` and ``rec_data`` run from the partition's output flop across
  up to 1,000 um to the top's record register and its load multiplexer,
  1.3 ns in all.
- ``rec_ready`` runs from the top's grant flop across up to 1,000 um and is
  the one input that acts in the same cycle inside the partition, 1.3 ns in
  all.

The inside parts were taken as one buffer and a short wire, about 1 ns,
except for ``rec_ready``, which drives the record queue's counters and
clock-gate enables through logic and was given about 2.5 ns. The margin left
after both parts was shared about evenly and rounded to 0.5 ns. The measured
inside figures of section 6.2 bear these assumptions out.

The ring ports link two neighbouring nodes, and between two partitions both
ends are budgeted. The input budget of the receiving node (I) and the output
budget of the sending node (O) must then satisfy I + O >= T - u + W, where W
is the top's wire between them. With I = O = 22 ns on ``ring_clk`` each node
keeps 16.8 ns inside and the wire keeps 5.2 ns, against about 1.6 ns for up
to 2,000 um with one repeater. ``u_part3`` drives the top's ``ring_out_*``
directly, and its 16.8 ns together with the top's 18 ns output budget leaves
4.0 ns for that wire.

The scan ports join the top's scan ports by wire alone. In ``shift`` the
partition budget is the top's 10 ns plus 2 ns for up to 2,000 um across the
top. In ``func`` it is the top's 4.0 ns plus 1.5 ns.

6.2 Budget table
----------------

The table below gives budget version 1, which holds for all four instances.
The inside allowance is what the budget leaves the partition. The measured
inside figure is clock to pin for an output and pin to register, setup
included, for an input. It was taken on the placed database of the run in
section 7, with placement parasitics at the slow corner.

============================== ===== ========== ========= ========== ========== =========
Ports                          Dir   Clock      Outside   Budget v1  Inside     Inside
                                                estimate  (ns)       allowance  measured
                                                (ns)                 (ns)       (ns)
============================== ===== ========== ========= ========== ========== =========
``bin_*`` inputs               in    clk        1.2       4.50       3.92       1.07
``bin_ready``                  out   clk        1.8       4.50       3.92       1.36
``rec_valid``, ``rec_data``    out   clk        1.3       4.50       3.92       1.23
``rec_ready``                  in    clk        1.3       3.50       4.92       2.73
``ring_in_*``                  in    ring_clk   1.6       22.00      16.80      3.29
``ring_out_*``                 out   ring_clk   1.6       22.00      16.80      0.95
``scan_*`` (func)              both  chain's    5.5       5.50       2.92       n/a
``scan_*`` (shift)             both  chain's    12.0      12.00      26.80      n/a
``rst_n``, ``ring_rst_n``      in    none       n/a       8.68 max   n/a        n/a
============================== ===== ========== ========= ========== ========== =========

The scan ports were left out of the measurement. Their ``func`` allowance
is that of chains 0 to 4, and chain 5 on ``ring_clk`` keeps 33.3 ns. Version
2 follows the first flat timing with extracted parasitics.

7. Partition port budgets, version 2
====================================

7.1 Derivation
--------------

Version 2 comes from the flat timing of run R07 (``scripts/flat_timing.sh``
on the sign-off netlists and slow-corner SPEF of both levels, port groups
split by direction, commit of this page). For every port group the outside
share is taken from the worst of the four instances in its placed
orientation. For an input it is the latest arrival at the partition pin, and
for an output the time that the top needs from the pin to its capture
register, both counted from the mean clock arrival at the instance's own
registers. The inside figure is the partition's own path from the pin to its
register, or from its register to the pin, read from the routed partition of
R07 at the slow corner with its sign-off extraction.

The spare time of a group is one period less the setup uncertainty, the
outside share and the inside figure. As in version 1, the spare is shared
evenly, so that the budget is the outside share plus half the spare, rounded
to 0.05 ns. Each side then has the same margin against the figures of R07.
The worst instance was ``u_part1`` for the bin inputs, ``u_part3`` for
``bin_ready``, ``u_part0`` for the record outputs, ``rec_ready`` and the scan
inputs, and ``u_part2`` for the scan outputs.

The ring ports keep 22 ns. A ring link between two partitions is budgeted at
both ends, so the input budget of the receiving node and the output budget of
the sending node must together cover the period less the uncertainty and the
wire between them (section 6.1). A budget made of the measured share alone
would not hold that sum. The measured shares fit inside 22 ns with 18.8 ns
(``ring_in_*``, ``u_part2``) and 3.0 ns (``ring_out_*``, ``u_part3``, which
drives the top's ``ring_out_*`` pins with their 18 ns) to spare.

The scan ports follow the top's scan wires. In ``shift`` the outside share of
an input is the top's 10 ns budget and 2.44 ns of wire to ``u_part0``, where
one ``sg13g2_buf_1`` drove about 2,000 um at 1.8 ns of slew. In ``func`` it is
the top's 4.0 ns and the same wire. That wire is also repaired in the top
flow from R10 on (section 7.3), so the measured shares are an upper bound.

7.2 Budget table
----------------

The table below gives both versions with the figures of the derivation, at
the slow corner. All times are in ns. The period less the setup uncertainty
is 8.419 ns for ``clk`` in ``func`` and 38.8 ns for ``ring_clk`` and in
``shift``.

=========================== ===== ====== ======= ====== ====== ====== =========
Ports                       Dir   Mode   Outside Inside Spare  Budget Budget v2
                                         R07     R07    R07    v1     (inside)
=========================== ===== ====== ======= ====== ====== ====== =========
``bin_*`` inputs            in    both   1.286   1.525  5.608  4.50   4.10
                                                                      (4.32)
``bin_ready``               out   both   3.932   1.277  3.210  4.50   5.55
                                                                      (2.87)
``rec_valid``,              out   both   3.539   1.372  3.508  4.50   5.30
``rec_data``                                                          (3.12)
``rec_ready``               in    both   1.670   4.075  2.674  3.50   3.00
                                                                      (5.42)
``ring_in_*``               in    both   3.244   3.321  32.235 22.00  22.00
                                                                      (16.80)
``ring_out_*``              out   both   19.023  0.884  18.893 22.00  22.00
                                                                      (16.80)
``scan_in``                 in    func   6.441   1.570  0.408  5.50   6.65
                                                                      (1.77)
``scan_out``                out   func   5.319   1.161  1.939  5.50   6.30
                                                                      (2.12)
``scan_in``                 in    shift  12.441  1.570  24.789 12.00  24.85
                                                                      (13.95)
``scan_out``                out   shift  11.319  1.161  26.320 12.00  24.50
                                                                      (14.30)
=========================== ===== ====== ======= ====== ====== ====== =========

The inside figures of the scan ports are those of chains 0 to 4 on ``clk``.
Chain 5 on ``ring_clk`` takes the same budgets and keeps more than 30 ns
inside. The minimum delays stay at 0 ns, because the earliest outside
arrival of R07 was positive at every pin at both corners (``runs/flat_timing.rst``,
hold budget column), and the partition repairs hold with a margin of
0.05 ns (``flow/phlox_part/eco.tcl``), which covers the few picoseconds by
which flat timing can read a partition's hold worse than the partition alone.

The same numbers stand in ``signoff/phlox_part.toml`` and in both partition
SDC files, for all four instances, and flat timing checks every instance
against them.

7.3 Top changes that follow
---------------------------

The top flow repairs every net to a slew of 1.0 ns (``flow/phlox_top/load.tcl``),
which Liberty's limit does not ask. On R07 this would have split the scan
wires of section 7.1, which is where the outside share of ``scan_in`` came
from. In R11 the flat scan-input share of ``u_part0`` fell from 6.44 to
4.79 ns at the slow corner in ``func``.

The partition's Liberty view gives the top only the inside hold check of
each input, not the hold budget. In R10 the bin inputs of ``u_part2`` missed
their hold budget by 25 ps at the fast corner, so the top's ECO puts a delay
cell beside every partition input with less than 0.30 ns of hold slack
(run R11, ``runs/r11_top_hold_budget.rst``). No top budget changed.

8. Checks run
=============

The version 1 figures of section 6.2 come from ``make place-part`` at commit e2d0f90,
whose slow-corner placed worst setup slack was +0.64 ns with no violating
endpoint (``build/phlox_part/reports/3_3_detail_place.rpt``). The measured
inside figures were read from its ``3_3_detail_place.odb`` with
``find_timing_paths`` from each input group and to each output group.

``make ci-place-part`` passed on the same run in both modes. Every object
query of each SDC matched, and ``check_setup`` reported no unclocked input,
unconstrained endpoint or missing output delay.

``signoff run signoff/phlox_part.toml --early`` on
``3_1_global_place.odb`` of that run, from ``make ci`` at commit d1e3646,
passed ``lock``, ``sdc``, ``constrained`` and ``exceptions``, with the
budgets of section 6.2 entered in ``signoff/phlox_part.toml``. Placement was
not applicable, because the kit needs no tap cells. Slack, clocks and
electrical checks are not part of an early run and were not run.

Both top files were read once, in a session of their own that is not kept,
on the top's globally placed database of that time with a stand-in view of
the partition. Every object query matched. ``check_setup``
listed only the scan-enable and scan-data pins of the top's own flops, which
were not yet stitched.

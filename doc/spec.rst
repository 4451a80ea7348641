.. ============================================================================
.. spec.rst
.. Phlox-FHS block specification
.. ============================================================================

==============================================
Phlox-FHS frequency-hop dehop synchronizer
==============================================

1. Overview
===========

Phlox-FHS is the uplink dehop synchronizer of a satellite processing payload.
It serves 256 hopped users in four groups of 64. For every dwell of every
user it correlates the dehopped bins of the current dwell with those of the
prior dwell at a few bin lags, forms the signed share of energy that has
moved to the adjacent bin, and runs a second-order timing loop per user. Each
loop sends a 16-bit signed timing offset to the hop synthesizer.

The design is built in IHP SG13G2 on one core clock of 115.2 MHz, the
channelizer's bin rate. A correlator partition (``phlox_part``, 64 users) is
hardened once and placed four times in a square top level (``phlox_top``),
which holds the bin pipelines, the result arbiter, the ratio estimator, the
timing loops and the correction queue. A register ring on its own 25 MHz
clock carries configuration and readback through the top and all four
partitions. Ports, frames and registers are given in ``interface.rst``.

The following table gives the main figures.

==================================== ==========================================
Item                                 Value
==================================== ==========================================
Core clock ``clk``                   115.2 MHz (8.68 ns)
Ring clock ``ring_clk``              25 MHz, asynchronous to ``clk``
Scan shift clock                     25 MHz on both clock pins
Users                                256 (4 groups of 64)
Bins per dwell                       2 to 32, even (32 at full load)
Throughput                           2,048 cycles per dwell per group at full
                                     load, about 56,000 dwells per second
Correction latency                   At most 40 ``clk`` cycles from the last
                                     bin at the pins, without contention
Lags (``LAGS``)                      5 (lags -2 to +2)
Record width                         56 + 48 LAGS bits (296)
SRAMs                                2 x 512x32 per partition, 256x64 and
                                     256x32 at the top, 10 in all
==================================== ==========================================

2. Function
===========

2.1 Bins and bursts
-------------------

Each group delivers its bins on one valid/ready stream at up to one bin per
cycle. A bin carries 8-bit signed I and Q samples, the 6-bit user within the
group, the 5-bit bin index and the start and end flags. A user's dwell
arrives as one burst of ``DWELL_LEN`` bins in index order, with the start
flag on bin 0 and the end flag on bin ``DWELL_LEN``-1. Bursts of different
users follow in any order, one per user per dwell, with or without idle
cycles between and within them.

A burst is well formed when all of the following hold:

- its first bin has the start flag, index 0 and an active user (user below
  ``ACTIVE_USERS``),
- each following bin has the same user, the next index and no start flag,
- the bin with index ``DWELL_LEN``-1 has the end flag, and no other bin has
  it.

2.2 Burst errors
----------------

A burst is opened by a bin that has the start flag, index 0 and an active
user, and every opened burst produces exactly one record. Bins that cannot
open a burst produce no record. Each bin, in the order taken, is handled by
the first row of the table that matches it.

=================================== ==========================================
Case                                Action
=================================== ==========================================
Burst open, bin with start flag     Close the open burst with an error
                                    record. Then treat the bin as if no
                                    burst were open
Burst open, other user, or index    Close the open burst with an error
not the next one, no start flag     record. Clear the prior-valid bit of the
                                    bin's user. Discard bins until the next
                                    start flag
Burst open, end flag on an index    Close the open burst with an error
other than DWELL_LEN-1, or no end   record, taking the bin into the store
flag on index DWELL_LEN-1           first
No burst open, bin without start    Discard. Clear the prior-valid bit of
flag                                the bin's user
No burst open, start flag with      Discard. Clear the prior-valid bit of
index not 0 or inactive user        the bin's user
=================================== ==========================================

An error record has ``burst_error`` set, the user of the burst it closes,
its ``prior_valid`` bit as it stood when the burst opened, and all its sums
and energies zero. A start bin that also has the end flag opens a burst and
is stored, and the burst then closes at once with an error record. The error record clears that user's
prior-valid bit, so the user's next burst is correlated with nothing and
gives no estimate. Clearing the prior-valid bit of a bin's user covers the
case where one user's burst runs into another's: the second user's stored
dwell is then partly new or partly stale, and its next burst must not be
correlated with it. A user whose whole burst is lost by the channelizer
cannot be told from one that was skipped, so its next burst is correlated
with the dwell before. ``BURST_ERRORS`` counts error records.

Closing an open burst because of a start flag takes one extra cycle, during
which ``bin_ready`` is low.

2.3 Dwell store
---------------

Each partition keeps every user's prior dwell in two 512x32 single-port
SRAMs. A word holds two bins (bits 7:0 I and 15:8 Q of the even bin, bits
23:16 I and 31:24 Q of the odd bin). Word ``j`` (bins ``2j`` and ``2j+1``) of
user ``u`` is in SRAM ``j mod 2`` at address ``8u + floor(j/2)``.

Accesses are tied to the arrival of bins at the store, one bin per cycle at
most. The arrival of bin 0 reads prior words 0 and 1 (one in each SRAM), the
arrival of an even bin ``2j-2`` with ``j`` of 2 or more reads prior word
``j``, and the arrival of an odd bin ``2j+1`` writes current word ``j``. So in
any cycle the store either reads or writes, never both, whatever the dwell
length, the gaps, the order of users or where a burst was cut. Each word is
read for the old dwell before it is rewritten for the new one. Prior bins
outside 0 to ``DWELL_LEN``-1 count as zero, and so does every prior bin while
the user's prior-valid bit is 0.

Each partition holds one prior-valid bit per user, cleared by the core reset.
A burst that closes normally sets its user's bit. An error record and the
clears of section 2.2 clear it. A write of ``DWELL_LEN`` or ``ACTIVE_USERS``
takes effect between bursts and clears every bit of the group, so no record
is formed against a prior dwell of another length or of a user that was
disabled. Every accepted write clears the bits, even one that writes the
value already in force. A write made while a burst is open takes effect when
that burst closes, normally or with an error, so the bin that follows is
checked against the new value. A READ returns the value last written. SRAM contents are not cleared by reset, and every read of them is
qualified by these bits.

2.4 Correlation
---------------

The arithmetic is the direct-form cross-correlation of two finite-energy
sequences (Conception et Implémentation d'un Corrélateur Numérique sur FPGA,
chapter I, sections I.3 and I.11.1), normalized by the two signal energies
as for the correlation coefficient (same document, section I.4.4). With the
current bins ``c[k]`` and prior bins ``p[k]`` as complex values ``i + jq``,
for ``k`` = 0 to ``L``-1 with ``L`` = ``DWELL_LEN``:

- ``C(l) = sum over k of c[k] * conj(p[k+l])`` for each lag ``l`` from
  -(LAGS-1)/2 to +(LAGS-1)/2, with ``p`` zero outside 0 to ``L``-1,
- ``Ec = sum over k of |c[k]|^2`` and ``Ep = sum over k of |p[k]|^2``.

The real part of ``c * conj(p)`` is ``ci pi + cq pq`` and the imaginary part
``cq pi - ci pq``. Each product of two 8-bit complex values fits 17 signed
bits and each energy term 16 unsigned bits, so 32 bins need 22 and 21 bits,
and the 24-bit record fields cannot overflow. All sums are exact.

With this sign convention a tone that sits in prior bin ``k+1`` and current
bin ``k`` (the signal has moved one bin down) gives ``|C(+1)|^2 = Ec Ep``.

2.5 Ratio estimator
-------------------

The top takes the records of the four groups by round robin. For each record
it forms

- ``N = sum over l != 0 of sign(l) (re(l)^2 + im(l)^2)`` and ``D = Ec Ep``,
- ``e = 0`` when ``prior_valid`` is 0, ``burst_error`` is 1 or ``D`` is 0;
  such a record is not valid for the loop,
- otherwise ``e = sign(N) * 32767`` when ``|N| >= D``, else
  ``e = sign(N) * floor(|N| * 2^15 / D)``.

``e`` is a Q1.15 value in -32,767 to +32,767. By the Cauchy-Schwarz
inequality (same document, section I.4.3) each ``|C(l)|^2`` is at most ``D``,
so at LAGS = 3 ``|e|`` reaches 1.0 only at the ends, which saturate to
32,767. At LAGS = 5 the four non-zero lags can add to more than ``D``, and
the result then saturates. Positive ``e`` means that the energy has moved toward lower bin
indices since the prior dwell. LAGS = 1 leaves no non-zero lag, so ``N`` and
``e`` are always 0.

2.6 Timing loops
----------------

Each of the 256 users has a second-order loop with a 32-bit signed integrator
``I`` and a 32-bit signed phase ``P``, both zero after the core reset. For a
valid record, with the 16-bit unsigned gains ``KP`` and ``KI``, the update
is, in this order:

1. ``I = sat32(I + KI * e)``
2. ``P = sat32(P + KP * e + I)``, with the new ``I``

where ``sat32`` limits to -2^31 to 2^31-1 and the sums are formed exactly
before it. The offset is ``P`` bits 31:16, which is ``floor(P / 2^16)``.
Because ``P`` saturates and does not wrap, the offset stays at +32,767 or
-32,768 while the error keeps its sign. A record that is not valid leaves
``I`` and ``P`` unchanged.

A correction is sent for every record, valid or not, with the user's offset
after the update. The estimate memory keeps ``e`` (0 for a record that is not
valid) and the offset of each update, per user, for readback.

2.7 Register ring
-----------------

Each level has one ring node. The top node is at hop 0 and the partitions
``u_part0`` to ``u_part3`` at hops 1 to 4, so the four partitions need no
identity straps. Frames, commands, status codes and registers are given in
``interface.rst``. The configuration is held in the core domain of each
node. A READ or WRITE opens one transfer between the node's ring and core
domains (section 5.3), and a READ or WRITE that meets an open transfer is
answered BUSY in its own frame.

3. Data flow and pipeline
=========================

3.1 Units
---------

The following table gives the units in data-flow order.

=================== ======== ==================================================
Unit                Level    Function
=================== ======== ==================================================
``bin_ingest``      part     Input register, skid buffer, burst checks
``dwell_store``     part     Two 512x32 SRAMs, prior-valid bits, word schedule
``lag_correlator``  part     Products and sums at each lag, both energies
``record_out``      part     Record assembly, three-entry output queue
``ring_node``       both     Ring framing, hop count, handshake to the core,
                             node registers
``bin_pipe``        top      Two skid stages per stream
``result_arbiter``  top      Round robin over the four record ports
``ratio_estimator`` top      ``N``, ``D`` and the Q1.15 quotient
``timing_loops``    top      Loop state in 256x64, estimates in 256x32
``correction_out``  top      Output queue, correction port
=================== ======== ==================================================

3.2 Pipeline and SRAM timing
----------------------------

At the slow corner the 512x32 SRAM takes 6.4 ns from clock to data and the
256-word SRAMs 5.2 ns. Their read data is registered at the macro pins with
no logic in between, and address, data and control come from flip-flops
placed at the macro. Every partition output is driven by a flip-flop, and
every partition input goes to a flip-flop through at most a buffer, with two
exceptions. ``rec_ready`` drives the load enable of the record output stage
in the same cycle, as plain valid/ready requires. ``ring_in_data`` and
``ring_in_frame`` pass through the ring node's byte multiplexers before its
output register, because the node must rewrite bytes with one cycle of
delay. The 40 ns ring period leaves ample room for that logic. The top drives ``rec_ready`` from
a flip-flop (the registered grant). A grant never follows a transfer on the
same port in the next cycle, so a record is never taken twice.

3.3 Throughput
--------------

At full load each group delivers 64 bursts of 32 bins in 2,048 cycles with
no idle cycle, and ``bin_ready`` stays high throughout while ``corr_ready``
is high. Each partition then sends a record every 32 cycles, so the top
takes up to four records in 32 cycles. The estimator accepts a record every
8 cycles or faster, and the loop pipeline finishes each update, including the
write of its state, within those 8 cycles, so a second record of the same
user always reads the state that the first one wrote.

When corrections are held back by ``corr_ready``, the correction queue, the
estimator and the arbiter fill, ``rec_ready`` stays low, each partition's
record queue fills, and the partition lowers ``bin_ready`` before it opens a
burst whose record it could not store. The queue holds three records. A slot
is reserved when a burst opens, and at full load a record can wait up to 31
cycles for its grant, so with two slots the next burst would find none free
(2,051 cycles per dwell in the partition unit bench). No record and no correction is lost.

3.4 Latency
-----------

The latency from the last bin of a dwell at the top pins to its correction
at the top pins, without contention, is budgeted below. The bench measures
it (``FIGURE correction_latency_cycles``).

========================================== ======
Segment                                    Cycles
========================================== ======
Top bin pipeline to partition input reg.   3
Store alignment, products and sums         5
Partition output register                  1
Top record register and arbiter            2
Ratio estimator                            18
Loop state read, update and write          6
Correction output register                 1
Reserve                                    4
Total                                      40
========================================== ======

A bin reaches its partition's input register exactly three cycles after it
is taken at the top pins.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The following table gives the clock figures. Setup uncertainty is 3% of the
period, and hold uncertainty is 0.05 ns, in each mode.

=============== =========== ============ ============ ============
Clock           func period func setup   shift period shift setup
=============== =========== ============ ============ ============
``clk``         8.68 ns     0.261 ns     40 ns        1.2 ns
``ring_clk``    40 ns       1.2 ns       40 ns        1.2 ns
=============== =========== ============ ============ ============

``clk`` and ``ring_clk`` are asynchronous. Every crossing goes through a
wrapper: ``sync_bit`` (two flip-flops) for single control bits, and the
four-phase request/acknowledge handshake of section 5.3 for values, whose
data is held stable while the synchronized request is seen. Crossings are
bounded by a maximum delay of one core period.

4.2 Resets
----------

Each reset is asserted asynchronously and released through the two-stage
wrapper ``reset_sync`` in its own domain, at each level, so the partition
reset ports are asynchronous inputs. The top passes its ``rst_n`` and
``ring_rst_n`` pins to the partitions unchanged.

The minimum length of either reset, alone or together, is 160 ns (four
``ring_clk`` periods), with both clocks running. This lets the other domain
see the reset through its own two-stage synchronizer, which takes up to
three of its cycles, and it is long enough to clear every pipeline, since all
flip-flops outside the SRAMs are reset asynchronously.

The following table gives what each reset does.

================== ==========================================================
Reset              Effect
================== ==========================================================
``rst_n`` alone    Clears the core domain: bin and record pipelines,
                   prior-valid bits, configuration registers (to their
                   reset values), estimator, loop pipeline and correction
                   queue. The ring keeps running. The node answers READ and
                   WRITE with CORE_RESET until the release has passed the
                   synchronizers, and an open transfer is aborted. After
                   release the top writes zero into all 256 entries of both
                   loop SRAMs (256 cycles), during which ``bin*_ready`` and
                   ``rec_ready`` stay low while the ring node already serves
                   READ and WRITE
``ring_rst_n``     Clears the ring framing, the hop logic and the reply
alone              register's valid bit. The node drives an idle ring
                   (``frame`` low) while in reset, so a frame that passes it
                   is dropped and never reaches another node. After release
                   the node ignores its input until it has seen
                   ``ring_in_frame`` low, so a frame already in progress is
                   dropped whole. The master starts no frame before the
                   fifth rising edge of ``ring_clk`` after ``ring_rst_n``
                   rises. An earlier frame may be dropped whole. The held
                   handshake data is never cleared while a transfer is
                   open. The core side marks an open transfer abandoned on
                   the synchronized ring-in-reset status and closes it
                   within nine core cycles of the reset's assertion
                   (section 5.3). The core keeps running
Both               Both of the above
================== ==========================================================

4.3 Modes
---------

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift``
holds both at 1, and the tester drives ``clk`` and ``ring_clk`` at 25 MHz.
Every flip-flop is a scan flip-flop. Each chain stays inside one clock
domain and one level, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Clock gates are the wrapper ``clock_gate``
around ``sg13g2_slgcp_1``, with the test enable driven by ``scan_en``. With
``test_mode`` at 1 the reset synchronizers pass the reset pins straight
through, so that the tester controls resets.

5. Ring node
============

5.1 Framing and hops
--------------------

A node registers its input byte and frame flag and drives its output one
cycle later. A node counts the bytes of each frame from the header. It
decides at the header whether the frame is for it (served flag 0 and hop
count 0), decreases the hop count of a frame that passes, and replaces the
data and status bytes of a frame that it serves. A node that leaves ring
reset waits for ``ring_in_frame`` low before it takes a header. Header bits
4:3 pass unchanged, and bytes after the seventh of a frame pass unchanged
and are ignored.

5.2 Serving a frame
-------------------

The served node checks the command and address at byte 1 and the write value
at byte 5, and decides the status at byte 6. Whether a transfer is open is
sampled at the header, so a transfer that closes during a frame still makes
that frame BUSY. FETCH ignores its address and data bytes, and a READ
ignores its argument except bits 7:0 of an ESTIMATE read. A READ or WRITE transfer starts
when byte 6 is received with ``frame`` still high, so a cut frame has no
effect. A FETCH places the reply register in bytes 2 to 5 when the reply is
valid and no READ is open, and zero otherwise.

5.3 Transfer between ring and core
----------------------------------

A transfer is a four-phase handshake:

1. The ring side loads the held registers (command, address, data), which
   have no reset, and raises ``req``.
2. The core side sees the synchronized ``req`` rise, performs the write or
   the read into its reply register, and raises ``ack``. A READ of ESTIMATE
   waits for a free cycle of the estimate SRAM first. The core reply register
   has no reset and loads for every READ, including an abandoned one, and it
   is stable while the ring side captures it, even if the core is reset at
   that moment.
3. The ring side sees the synchronized ``ack``, captures the reply register
   for a READ, marks the reply valid, and lowers ``req``.
4. The core side sees ``req`` low and lowers ``ack``. The transfer closes
   when the ring side sees ``ack`` low.

If the core is reset during a transfer, ``ack`` is cleared, and the ring side
closes the transfer when it sees the synchronized core-in-reset status,
leaving the reply invalid if the transfer was a READ. An aborted WRITE leaves
the reply as it was. After the core leaves reset it acts only on a new
rising edge of ``req``.

If the ring side is reset during a transfer, ``req`` falls, the held
registers keep their values, and the core side marks the transfer abandoned
when it sees the synchronized ring-in-reset status. A write that the core
side has already taken is still performed, and one that it has not taken is
never performed, so a write is performed once or not at all. The response of
an abandoned transfer raises no ``ack``, so the ring side never captures it.
At the top node an abandoned READ of ESTIMATE does not wait for the
estimate SRAM. It is answered at once with undefined data, and it never
delays or changes the initialization sweep or a loop update. The core side
therefore closes an abandoned transfer within five core cycles of marking
it, at most nine core cycles (78 ns) after ``ring_rst_n`` falls, which is well
inside the shortest ring reset of section 4.2. The first READ or WRITE after
the ring reset is served as if no transfer had been open, and a new READ of
ESTIMATE waits for the SRAM as usual and returns the value for its own user.
The frozen RTL of release 1.1 and earlier lacks this, and the ECO patch in
``eco/`` adds it (``doc/design_review.rst``, finding F1).

6. Physical design
==================

6.1 Partition
-------------

The partition is a landscape rectangle near 4:3 with its port edge north in
its own frame. The two 512x32 SRAMs sit side by side along the south edge,
flipped so that their pins face the logic, with the logic between them and
the port edge. Bin and record ports are grouped at the east end of the port
edge, and ring, scan, clock and reset ports in the middle. Signal pins are on
Metal4, signals route on Metal1 to Metal5, and the supply pins are on
TopMetal1. The outline is derived at RTL freeze from the measured cell and
SRAM area at 52% utilization.

6.2 Top
-------

The top is a square with a 300 x 300 um keep-out at the south-east corner,
in which there is no cell and no wire. The partitions form two rows around a
horizontal spine that holds all top logic, with orientations ``u_part0`` MX
(north-west), ``u_part1`` R180 (north-east), ``u_part2`` R0 (south-west) and
``u_part3`` MY (south-east), so that the port edges of all four face the
spine and their bin and record ports meet at its middle. Channels between
the partition columns are 60 um wide. The keep-out lifts ``u_part3`` above
``u_part2``, so the spine is taller in its west half, where both loop SRAMs
stand stacked with 40 um halos beside the loop datapath. The bin pipelines'
first stages stand at the west pins, the second stages, arbiter and
estimator at the middle, and the correction queue in the east half, with the
correction pins on the east edge above the keep-out. Ring and scan pins are
on the north edge. Top signals route up to TopMetal1, and TopMetal2 carries
power and joins the partitions' TopMetal1 supply pins.

6.3 Utilization
---------------

Utilization is the level's own standard cells and SRAMs over its core area,
less hardened partitions and the keep-out. Channels, margins and the strip
under ``u_part3`` count as free area. The target is 52% at both levels.

6.4 RTL freeze
--------------

The RTL is frozen as it stands at commit 67ba81e, with ``LAGS`` = 5 and the port
list of section 3. The outline of both levels is derived from the areas
measured on the first routed partition and top (``doc/floorplan.rst``,
section 1), as listed in the table below.

=================================== ===================== =====================
Figure                              Partition             Top
=================================== ===================== =====================
Standard cells, routed, no fill     338,008 um2           355,818 um2
SRAMs                               159,440 um2           142,669 um2
Aspect (width over height)          1.29                  1 (square)
Die                                 1,131.36 x 884.52 um  2,363.04 um square
Die area                            1.001 mm2             5.584 mm2
Utilization at freeze, plan measure 52.1% (routed, R07)   39.0% (routed, R07)
=================================== ===================== =====================

The partition aspect is the one nearest to the top's 52% whose east spine
keeps 180 um and whose spines hold the top cells at no more than the 56% of
free rows at which the first pass routed. The top cannot reach 52%, because
the smallest square that holds the partition cluster leaves more free core
than its own logic and SRAMs need, and no logic is added to close the gap.
Later RTL changes need a reason from a report, a review or a failing test.

The ratio estimator is the only unit changed in ``rtl/`` after the freeze.
The ECO patch in ``eco/`` changes ``ring_node``, ``timing_loops`` and
``phlox_top`` in the built top (section 5.3). In R07
(``runs/r07_freeze_route.rst``) the top missed setup at the slow corner by
0.407 ns on eight endpoints of its divider, where the negation of ``N`` and
its compare with ``D`` shared the cycle of the divider load. The magnitude
and sign of ``N`` and the value of ``D`` are now registered one cycle before
the load. The load takes the first quotient bit by a radix-2 step, and seven
radix-4 steps take the other 14, each digit being chosen by compare trees
that do not wait for the subtractions. The arithmetic of section 2.5, the
record rate of section 3.3 and the latency of section 3.4 are unchanged.

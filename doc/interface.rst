.. ============================================================================
.. interface.rst
.. Ports, frames and registers of both levels
.. ============================================================================

=====================
Phlox-FHS interfaces
=====================

This document gives every port and register of ``phlox_top`` and
``phlox_part`` as seen from outside. Timing and arithmetic are in the
specification (``spec.rst``). All multi-bit values are two's complement when
marked signed, and unsigned otherwise. Bit 0 is the least significant bit.

1. Conventions
==============

1.1 Streams
-----------

Every stream uses plain valid/ready. A transfer takes place on each rising
edge of ``clk`` at which both ``valid`` and ``ready`` are high. Once
``valid`` is asserted, it stays asserted with its data unchanged until the
transfer takes place. ``ready`` may rise and fall at any time, with or
without ``valid``. No port accepts a transfer while the logic behind it is in
reset, so every ``ready`` output is low during its level's core reset and
during the loop-state initialization that follows it (section 4.2 of the
specification).

1.2 Clocks and resets
---------------------

The following table lists the clocks and resets, which are the same at both
levels.

=============== ====== ==================================================
Port            Dir    Description
=============== ====== ==================================================
``clk``         in     Core clock, 115.2 MHz (8.68 ns)
``rst_n``       in     Core reset, active low, asynchronous assertion
``ring_clk``    in     Register ring clock, 25 MHz, asynchronous to clk
``ring_rst_n``  in     Ring reset, active low, asynchronous assertion
``scan_en``     in     Scan shift enable, 0 in functional mode
``test_mode``   in     Test mode, 0 in functional mode, bypasses reset
                       synchronizers when 1
=============== ====== ==================================================

2. Top level (phlox_top)
========================

2.1 Bin inputs
--------------

There is one bin stream per user group ``g`` (0 to 3). The ports of group
``g`` carry the prefix ``bin<g>_``. Bins enter on the west edge.

================== ===== ===== ==============================================
Port               Dir   Width Description
================== ===== ===== ==============================================
``bin<g>_valid``   in    1     Bin present
``bin<g>_ready``   out   1     Bin accepted when high with valid
``bin<g>_i``       in    8     In-phase sample, signed
``bin<g>_q``       in    8     Quadrature sample, signed
``bin<g>_user``    in    6     User within the group (0 to 63)
``bin<g>_index``   in    5     Bin index within the dwell (0 to 31)
``bin<g>_start``   in    1     First bin of a burst
``bin<g>_end``     in    1     Last bin of a burst
================== ===== ===== ==============================================

2.2 Correction outputs
----------------------

Corrections leave on the east edge, one for every record, in the order of
the records of each group. The order between groups is set by the round-robin
arbiter and is not otherwise specified.

==================== ===== ===== ============================================
Port                 Dir   Width Description
==================== ===== ===== ============================================
``corr_valid``       out   1     Correction present
``corr_ready``       in    1     Correction accepted when high with valid
``corr_offset``      out   16    Timing offset, signed (bits 31:16 of phase)
``corr_user``        out   8     Group (bits 7:6) and user (bits 5:0)
==================== ===== ===== ============================================

2.3 Register ring and scan
--------------------------

The following ports are on the north edge.

===================== ===== ============ ====================================
Port                  Dir   Width        Description
===================== ===== ============ ====================================
``ring_in_data``      in    8            Ring byte from the ring master
``ring_in_frame``     in    1            High for each byte of a frame
``ring_out_data``     out   8            Ring byte back to the ring master
``ring_out_frame``    out   1            High for each byte of a frame
``scan_in``           in    TOP_CHAINS   Scan chain inputs (30)
``scan_out``          out   TOP_CHAINS   Scan chain outputs (30)
===================== ===== ============ ====================================

Chains 0 to 4 of the top are clocked by ``clk`` and chain 5 by ``ring_clk``.
Chains ``6 + 6g`` to ``11 + 6g`` are those of instance ``u_part<g>``, in the
partition's own order.

3. Partition (phlox_part)
=========================

The partition has the clocks and resets of section 1.2, one bin stream
without the group number (``bin_valid``, ``bin_ready``, ``bin_i``,
``bin_q``, ``bin_user``, ``bin_index``, ``bin_start``, ``bin_end``), the ring
ports of section 2.3, its own scan chains and the record stream below.

============== ===== ============ ===========================================
Port           Dir   Width        Description
============== ===== ============ ===========================================
``rec_valid``  out   1            Record present
``rec_ready``  in    1            Record accepted when high with valid
``rec_data``   out   REC_W        Record (296 bits at LAGS = 5)
``scan_in``    in    PART_CHAINS  Scan chain inputs (6)
``scan_out``   out   PART_CHAINS  Scan chain outputs (6)
============== ===== ============ ===========================================

Partition chains 0 to 4 are clocked by ``clk`` and chain 5 by ``ring_clk``.
``rec_ready`` is the only partition input that acts in the same cycle: it
drives the load enable of the record output stage. Every other input goes to
a flip-flop, and every output is driven by one.

3.1 Record format
-----------------

A record is sent for every burst that was opened (section 2.2 of the
specification), normal or cut. Its fields are given below for the lag index
``m`` = 0 to LAGS-1, where lag ``l = m - (LAGS-1)/2``.

===================== ================ ======================================
Bits                  Field            Description
===================== ================ ======================================
5:0                   user             User within the group
6                     prior_valid      The user's prior dwell was valid
7                     burst_error      The burst was cut or malformed
31:8                  ec               Current dwell energy, unsigned
55:32                 ep               Prior dwell energy, unsigned
56+48m +: 24          re[m]            Real part of C(l), signed
80+48m +: 24          im[m]            Imaginary part of C(l), signed
===================== ================ ======================================

When ``burst_error`` is 1, every field above bit 7 is zero. When
``prior_valid`` is 0, ``ep`` and every lag sum are zero.

4. Ring frames
==============

4.1 Framing
-----------

The ring is an 8-bit daisy chain on ``ring_clk``: the ring master drives
``ring_in_*`` of the top, the top node passes the ring to ``u_part0``, then
``u_part1``, ``u_part2``, ``u_part3``, and ``u_part3`` drives the top's
``ring_out_*``. Each node delays the ring by exactly one ``ring_clk`` cycle,
so a byte leaves the top five cycles after it enters. A frame is seven bytes
on seven consecutive cycles with ``frame`` high, followed by at least one
cycle with ``frame`` low. Data bytes outside a frame are ignored and are
driven as zero by every node.

The following table gives the bytes of a frame as the master sends them.

===== ======= ===============================================================
Byte  Name    Content
===== ======= ===============================================================
0     header  Bits 7:6 command, bit 5 served flag (0), bits 4:3 zero,
              bits 2:0 hop count
1     address Register address
2     data0   Data bits 7:0 (write value or read argument)
3     data1   Data bits 15:8
4     data2   Data bits 23:16
5     data3   Data bits 31:24
6     status  Zero
===== ======= ===============================================================

The hop count selects the node: 0 is the top node, 1 to 4 are ``u_part0`` to
``u_part3``. A node that receives a header with the served flag 0 and a
non-zero hop count forwards it with the hop count decreased by one. A node
that receives a header with the served flag 0 and a hop count of 0 serves the
frame: it forwards the header with the served flag set, replaces the data
bytes on a fetch, and replaces the status byte in every case. A header with
the served flag set passes every node unchanged. A frame that returns with
the served flag clear was addressed beyond the last node.

4.2 Commands
------------

Register reads and writes are carried to the node's core domain by a
handshake that is slower than a frame, so a read takes two frames: ``READ``
starts the transfer and ``FETCH`` returns its result.

======= ======== ============================================================
Code    Name     Action
======= ======== ============================================================
0       FETCH    Returns the reply register in the data bytes
1       WRITE    Starts a transfer that writes the data to the address
2       READ     Starts a transfer that reads the address, with the data as
                 argument, into the reply register
3       none     Answered BAD, with no action
======= ======== ============================================================

A node holds at most one open transfer. A transfer is open from the frame
that starts it until its handshake is complete or aborted. A transfer starts
only when the whole frame has been received (``frame`` still high in the
status byte). A frame cut shorter than seven bytes has no effect.

4.3 Status
----------

The served node writes one of the codes below into the status byte. Where
more than one applies, the first in the table wins.

====== ============ =========================================================
Code   Name         Meaning
====== ============ =========================================================
0x04   BAD          Unknown command or address, a write to a read-only
                     register, or a value outside the register's range.
                     Nothing started
0x02   BUSY         READ or WRITE while a transfer is open. Nothing started.
                     FETCH while a READ transfer is open
0x03   CORE_RESET   READ or WRITE while the node's core is in reset. Nothing
                     started
0x05   NO_DATA      FETCH with no completed READ since the last ring reset,
                     or since the last READ was started and aborted
0x01   OK           READ or WRITE started, or FETCH returned read data
====== ============ =========================================================

A FETCH returns data bytes of zero unless the status is OK. FETCH does not
depend on the core and is answered while the core is in reset. A READ whose
transfer is aborted by a core reset leaves the reply register invalid, so the
following FETCH answers NO_DATA. A ring reset also leaves it invalid, and the
result of a READ that the ring reset cut is never returned. A WRITE answered
OK takes effect in the core within 12 ``ring_clk`` cycles of its status byte
at the served node, unless a core or ring reset comes first, in which case it
takes effect completely or not at all.

5. Registers
============

5.1 Partition node
------------------

The partition registers are held in the core domain and set to their reset
values by the core reset.

======= ================ ==== ======= ========================================
Address Name             Type Reset   Description
======= ================ ==== ======= ========================================
0x00    ID               RO   see     Bits 7:0 0x50, bits 15:8 LAGS,
                                      bits 31:16 0x0001
0x01    DWELL_LEN        RW   32      Bins per dwell, even, 2 to 32
0x02    ACTIVE_USERS     RW   64      Users 0 to N-1 are active, 0 to 64
0x03    BURST_ERRORS     RO   0       Records sent with burst_error,
                                      16 bits, saturating at 0xFFFF
======= ================ ==== ======= ========================================

A write of a value outside the range of DWELL_LEN or ACTIVE_USERS is
answered BAD. Values are read back zero-extended to 32 bits.

5.2 Top node
------------

======= ================ ==== ======= ========================================
Address Name             Type Reset   Description
======= ================ ==== ======= ========================================
0x00    ID               RO   see     Bits 7:0 0x54, bits 15:8 LAGS,
                                      bits 31:16 0x0001
0x10    LOOP_KP          RW   0x0100  Proportional gain, 16 bits unsigned
0x11    LOOP_KI          RW   0x0010  Integral gain, 16 bits unsigned
0x20    ESTIMATE         RO   -       READ argument bits 7:0 select the user
                                      (group and user). Returns bits 15:0
                                      the last estimate e, bits 31:16 the
                                      offset of that user's last loop
                                      update, whether or not its correction
                                      has left
======= ================ ==== ======= ========================================

LOOP_KP and LOOP_KI accept any 16-bit value. Data bits 31:16 of a write to
them must be zero, else the write is answered BAD. After a core reset
ESTIMATE reads zero for every user. A READ of ESTIMATE is served in the
first cycle in which the estimate memory is not written by the
initialization sweep or a loop update, so it returns the value of that cycle.
After a core reset it can therefore stay open for up to 256 core cycles,
during which FETCH answers BUSY.

6. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=========================================== =================================
Requests                                    Outcome
=========================================== =================================
Ring WRITE while a transfer is open         BUSY, no effect
Ring READ while a transfer is open          BUSY, no effect
READ or WRITE after a ring reset that cut   Served as if no transfer were
an open transfer                            open. A WRITE takes effect as
                                            section 4.3 gives, and the cut
                                            READ's result is dropped
READ of ESTIMATE after a ring reset that    Waits only for the estimate
cut a READ of ESTIMATE in its wait for      memory and returns the value for
the estimate memory                         its own user. The cut READ never
                                            delays it
WRITE of DWELL_LEN or ACTIVE_USERS during   Takes effect after the open
a burst                                     burst closes, before the next
                                            bin is taken, and clears every
                                            prior-valid bit of the group
WRITE of LOOP_KP or LOOP_KI during updates  Updates after the write use the
                                            new gain. The order against a
                                            concurrent update is free
READ of ESTIMATE and a loop update on the   The update is served first, the
same cycle                                  READ returns the updated value
Records of two groups on the same cycle     Round robin, one per cycle at
                                            most, order free
Two records of one user in flight           In order. Each update reads the
                                            state written by the previous one
=========================================== =================================

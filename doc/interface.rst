orinoco-qrd interface
=====================

This document gives everything that is visible at the ports of ``orinoco_qrd``: the two
AXI4-Stream interfaces, the register ring, the resets and the scan ports. A testbench written
from it alone can check the block. The arithmetic behind each result is given in the
specification (``doc/spec.rst``, section Arithmetic), and the reference model
(``model/qrd_model.py``) computes it bit for bit.

Ports
-----

The module has one parameter, ``CONTEXTS`` (6 by default, 6 to 8 accepted).

===================  =====  =====  =========  ============================================
Port                 Dir    Width  Clock      Notes
===================  =====  =====  =========  ============================================
``core_clk``         in     1                 1.0625 GHz, enters at the southwest corner
``core_rst_n``       in     1      async      core domain reset, active low
``ring_clk``         in     1                 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``       in     1      async      ring domain reset, active low
``s_axis_tvalid``    in     1      core_clk   channel stream
``s_axis_tready``    out    1      core_clk   driven by a flip-flop
``s_axis_tlast``     in     1      core_clk   marks beat 3 of a tone
``s_axis_tdata``     in     96     core_clk   one row of H
``s_axis_tuser``     in     29     core_clk   noise variance and tone index
``m_axis_tvalid``    out    1      core_clk   R stream, driven by a flip-flop
``m_axis_tready``    in     1      core_clk   goes straight into a flip-flop
``m_axis_tlast``     out    1      core_clk   marks beat 1 of a tone
``m_axis_tdata``     out    128    core_clk   half of the R word
``m_axis_tuser``     out    8      core_clk   permutation
``ring_in_valid``    in     1      ring_clk   register ring input
``ring_in_data``     in     48     ring_clk   flit
``ring_out_valid``   out    1      ring_clk   register ring output, driven by a flip-flop
``ring_out_data``    out    48     ring_clk   flit, driven by flip-flops
``scan_en``          in     1      both       shift enable; 0 in functional mode
``scan_in``          in     9      both       chains 0 to 7 on core_clk, chain 8 on ring_clk
``scan_out``         out    9      both       chain outputs
===================  =====  =====  =========  ============================================

Every input of the two streams goes straight into a flip-flop, and every output comes straight
from one, because the port budgets (425 ps on the west stream, 470 ps on the east stream, both
counted from the mean clock arrival at the block's registers) leave no room for logic at the
edge. The scan ports exist in the RTL so that the netlist and the RTL have the same ports. In
the RTL ``scan_in`` is unread and ``scan_out`` is 0. The chains are stitched after synthesis.

Channel stream
--------------

A tone arrives as four beats. Beat *r* carries row *r* of the 4x4 channel matrix H.

=====================================  ===================================================
Field                                  Content
=====================================  ===================================================
``s_axis_tdata[24c+11:24c]``           Re H(r, c), c = 0 to 3
``s_axis_tdata[24c+23:24c+12]``        Im H(r, c)
``s_axis_tuser[28:13]``                noise variance, unsigned, 9 fractional bits
``s_axis_tuser[12:0]``                 tone index
``s_axis_tlast``                       1 on beat 3 only
=====================================  ===================================================

Channel entries are 12-bit two's complement with 8 fractional bits. The noise variance and the
tone index are taken from beat 0 of the tone. Every beat carries its tone's index, and
consecutive tones carry different indices. The index of a later beat is used only to compare a
discarded beat with the beat before it (see Framing).

``s_axis_tready`` is 1 while the block can take a beat. At a tone boundary it also requires the
enable (``CONTROL.enable``, synchronized into the core domain). Inside a tone, and while beats
are being discarded, it does not need the enable, so a tone that has started is always
completed. With the enable at 0 it then rises only every second cycle, because a beat that it
takes may end the tone. The block accepts beats at full rate in bursts, and sustains one tone every 14
cycles or better with six contexts (one every 80/``CONTEXTS`` cycles).

Framing
~~~~~~~

TLAST ends every tone, so the input frames itself again after any error. Every input tone
produces exactly one output tone, in order, as long as the beats carry their tones' indices as
the Channel stream section asks. Otherwise the placeholders of one discard no longer match the
dropped tones one for one. A tone that is dropped is replaced by a placeholder
result.

====================================  ======================================================
Input                                 Outcome
====================================  ======================================================
TLAST on beat 3 only                  tone accepted; ``TONES_IN`` + 1, ``LAST_TONE`` updated
TLAST on beat 0, 1 or 2               partial tone dropped, one placeholder queued,
                                      ``FRAMING_ERR`` + 1; the next beat is row 0
beat 3 without TLAST                  tone dropped, one placeholder queued, ``FRAMING_ERR``
                                      + 1; every following beat up to and including the next
                                      beat with TLAST is discarded
discarded beat whose tone index       another dropped tone: one more placeholder,
differs from the previous beat's      ``FRAMING_ERR`` + 1
====================================  ======================================================

For example, if tone 100 lacks TLAST on its fourth beat and tone 101 follows with four beats and
TLAST, tones 100 and 101 are both dropped, two placeholders leave in their place, and
``FRAMING_ERR`` grows by two. A placeholder is an R word of zeros with the identity
permutation (``m_axis_tuser`` = 8'hE4). It counts in ``TONES_OUT`` and ``FRAMING_ERR`` only.

R stream
--------

Each tone leaves as two beats of 128 bits. Beat 0 carries bits 127:0 of the R word with
``m_axis_tlast`` = 0, beat 1 carries bits 255:128 with ``m_axis_tlast`` = 1, and
``m_axis_tuser`` carries the permutation on both beats.

=========================  ==============================================================
R word bits                Content
=========================  ==============================================================
``[16k+15:16k]``           R(k, k), k = 0 to 3, by position
``[95:64]``                R(0, 1)
``[127:96]``               R(0, 2)
``[159:128]``              R(0, 3)
``[191:160]``              R(1, 2)
``[223:192]``              R(1, 3)
``[255:224]``              R(2, 3)
=========================  ==============================================================

Each off-diagonal field has the real part in its low 16 bits and the imaginary part in its high
16 bits. All values are 16-bit two's complement with 9 fractional bits and lie within plus or
minus (2^15 - 1) LSB. R(k, k) is never negative and is at most 8.0 (4096 LSB), so bits
15:13 of each diagonal field are 0.

``m_axis_tuser[2k+1:2k]`` is the antenna (column of H) at position *k*. With perm[k] read this
way, R^H R = P^T G P, where (P^T G P)(i, j) = G(perm[i], perm[j]) and G = H^H H + sigma^2 I.

``m_axis_tvalid`` and the data of a beat hold until ``m_axis_tready`` takes the beat. Results
leave in input order.

Resets
------

Each reset pin passes a two-stage synchronizer of plain flip-flops in its own domain and then a
registered fan-out, which clears the domain's registers synchronously. ``core_rst_n`` also
clears the ``m_axis_tvalid`` register directly. The reset therefore needs its clock running.

==========================================  ================================================
Event (edges of the domain's clock)         Effect
==========================================  ================================================
pin sampled low at edge E0                  internal reset high after E2; registers cleared at E3,
                                            except ``m_axis_tvalid``, which is 0 from E0 on, as
                                            AXI4-Stream asks of TVALID during reset
pin sampled high at edge F0                 internal reset low after F2
first cycle after the internal reset falls  a transfer offered then (taken at edge F3) is
                                            accepted: ``s_axis_tready`` for the core domain
                                            (when enabled), the ring input for the ring domain
==========================================  ================================================

A core domain reset alone empties the block. Every tone in flight is dropped, the counters
clear, and ``s_axis_tready`` stays 0 while the internal reset is high. A tone
cut by the reset can show as a beat without TLAST at either stream. ``core_rst_n`` is the
AXI4-Stream reset of both streams, so the channel estimator and the detector must be reset with
it. The enable synchronizer and the counter snapshot handshake are not cleared by the core reset,
so the block takes a beat in the first cycle after the reset if the enable is set. The register
ring keeps working during a core reset: ``STATUS.core_in_reset`` reads 1 and the counters read 0
once a snapshot has passed.

A ring domain reset alone clears ``CONTROL`` (so the enable falls and the block stops accepting
tones at the next tone boundary), the ring flit register and the counter shadows. Flits that
arrive during the ring reset are lost. Tones already accepted still leave.

After a scan shift both resets are needed, because the chains leave every register random.

Register ring
-------------

The register ring is a chain of nodes on ``ring_clk``, each with one flit register and no
backpressure. A flit passes a node in one ``ring_clk`` cycle.

=============  =====  =========================================================
Flit bits      Name   Content
=============  =====  =========================================================
``[47:44]``    hop    hop count
``[43]``       write  1 for a write request
``[42]``       resp   1 in a response
``[41:40]``           reserved; forwarded unchanged, 0 in a response
``[39:32]``    addr   register address
``[31:0]``     data   write data, or read data in a response
=============  =====  =========================================================

==========================================  ==================================================
Flit at ``ring_in`` (``ring_in_valid`` = 1)  Flit at ``ring_out`` one cycle later
==========================================  ==================================================
request, hop = 0                            response: resp = 1, hop = 0, write and addr as
                                            received, data = the register's value after the
                                            access
request, hop > 0                            the same request with hop - 1
response                                    unchanged
==========================================  ==================================================

With ``ring_in_valid`` = 0, ``ring_out_valid`` and ``ring_out_data`` are 0 one cycle later. A write
to a read-only register changes nothing, and an unused address reads 0. Because the hop count
addresses the node, both instances of the block in the modem are identical.

Registers
~~~~~~~~~

=======  ===============  ======  =================================================================
Addr     Name             Access  Content
=======  ===============  ======  =================================================================
0x00     ``ID``           R       [31:16] block code 0x4F51, [15:8] revision 0x01, [7:0] ``CONTEXTS``
0x01     ``CONTROL``      RW      [0] enable, [1] clear (counters held at 0 while set); reset 0
0x02     ``STATUS``       R       [0] idle, [1] core domain in reset
0x03     ``TONES_IN``     R       well-framed tones accepted
0x04     ``TONES_OUT``    R       tones sent (beat 1 taken), placeholders included
0x05     ``GRAM_SAT``     R       tones whose Gram matrix had at least one saturated sum
0x06     ``FACTOR_SAT``   R       tones with at least one saturated factorization result
0x07     ``PIVOT_CLAMP``  R       pivots replaced by one LSB because they were not positive
0x08     ``FRAMING_ERR``  R       dropped tones, one for each placeholder
0x09     ``LAST_TONE``    R       [12:0] tone index of the last well-framed tone accepted
=======  ===============  ======  =================================================================

Unused bits read 0. ``STATUS.idle`` is 1 when no tone is anywhere in the core domain (input
buffers, Gram path, Gram buffer, contexts, R buffer and output). A tone counts from its first
beat, and a dropped tone until its last discarded beat. A core reset empties the block, so idle
reads 1 once the reset has cleared the registers. Both ``STATUS`` bits pass a
two-stage synchronizer into the ring domain, so they lag the core domain by up to three
``ring_clk`` cycles.

The counters are 32 bits wide, count in the core domain and stop at all ones. They clear on a
core reset and are held at 0 while ``CONTROL.clear`` is 1. ``LAST_TONE`` clears with them. The ring reads a snapshot of them,
so a read returns values at most eight ``ring_clk`` cycles old. The ring copies the holding
register at most once every three ``ring_clk`` cycles. A read within that time after a
counter clear or a ring reset can still return the value from before it. A snapshot is always
consistent: every counter in it was copied from one load of the holding register.

Requests that meet
------------------

========================================================  ==========================================
Case                                                      Outcome
========================================================  ==========================================
Gram buffer bank read and write in one cycle              the write goes first, the read a cycle later
R buffer bank read and write in one cycle                 the write goes first, the read a cycle later
register-file read and write of one word in one cycle     the read returns the old value
two register-file writes to one word in one cycle         never scheduled (an assertion checks the
                                                          reservation table); write port 1 would win
ring access during a core reset                           performed; counters return the last
                                                          snapshot, ``STATUS.core_in_reset`` = 1
ring access during a ring reset                           lost
core reset during a counter snapshot                      the copy completes with the old holding
                                                          register, which the reset does not touch
ring reset during a counter snapshot                      the copy completes; the shadows clear and
                                                          refill at the next snapshot
``CONTROL.enable`` falls inside a tone                    the tone completes; the next one waits
two ring writes to ``CONTROL`` in consecutive cycles      each takes effect in order
========================================================  ==========================================

Scan
----

Scan is full. There are eight chains on ``core_clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and
one on ``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``), each shifted by its own clock at 100 MHz
with ``scan_en`` = 1. Every clock gate takes ``scan_en`` on its test enable, so a shift reaches
every flip-flop. The chains are inverting in places, because the scan flip-flop of the library
has only an inverted output. In functional mode ``scan_en`` must be 0.

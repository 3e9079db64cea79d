orinoco-qrd specification
=========================

orinoco-qrd turns the channel estimate of each tone into the sorted MMSE-QR factor that a 4x4
MIMO detector needs. For every tone it forms the regularized Gram matrix G = H^H H + sigma^2 I,
factors it as R^H R = P^T G P with greedy pivoting (smallest remaining diagonal first), and sends
R and the permutation P to the detector. The block is one flat ASAP7 macro, ``orinoco_qrd``, on
``core_clk`` at 1.0625 GHz (941 ps), with a register ring on ``ring_clk`` at 100 MHz. The modem
carries two instances, each serving two 100 MHz carriers.

The ports, registers and every outcome visible outside the block are in
``doc/interface.rst``. This document covers how the block works inside, its arithmetic, and its
floorplan and clocking.

Rate
----

The block must sustain one tone every 14 cycles, which is 76 M tones/s, or a symbol's 6,552
tones in 86 us. The factorization decides the rate. Each context issues one pivot step in a frame
of 20 cycles and a tone needs four steps, so ``CONTEXTS`` contexts finish one tone every
80/``CONTEXTS`` cycles: 13.3 at six contexts, 11.4 at seven and 10 at eight. The Gram array
forms one entry a cycle and ten entries a tone, so it limits the rate to one tone every 10
cycles, and the input stream (four beats a tone) and the output stream (two beats a tone) are
faster still. ``CONTEXTS`` is 6 by default. Fewer than six cannot reach 14 cycles a tone.

Data flow
---------

Tones enter at the west edge, pass west to east, and leave at the east edge.

=================  ===============  ==========================================================
Unit               Module           Job
=================  ===============  ==========================================================
channel input      ``stream_in``    skid register, beat counter and framing, two tone buffers
Gram array         ``gram_array``   16 real multipliers, adder tree, noise on the diagonal
Gram buffer        ``gram_buf``     FIFO of 256 tones in four SRAMs, read staging register
register file      ``ctx_rf``       entry array (4 read, 2 write ports), pivot-state array
factorization      ``factor``       context scheduler, pivot select, inverse root, row scaling,
                                    diagonal and off-diagonal update, R word assembly
R buffer           ``r_buf``        FIFO of 128 tones in two SRAMs, reservation counter
R output           ``stream_out``   two 128-bit beats a tone, permutation in TUSER
register ring      ``ring_node``    flit register, registers, counters, snapshot, crossings
wrappers           ``sram_64x256``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
=================  ===============  ==========================================================

``stream_in`` collects the four rows of a tone into one of two tone buffers and hands whole
tones to ``gram_array``. A dropped tone is passed on as a placeholder, which keeps its place in
the order all the way to the output. ``gram_array`` forms G(0,0), G(1,1), G(2,2), G(3,3), G(0,1),
G(0,2), G(0,3), G(1,2), G(1,3) and G(2,3), one a cycle, and writes the tone as one 256-bit word
into ``gram_buf``. The factorization loads a tone into a free context, runs its four pivot steps,
and writes R as one 256-bit word into ``r_buf``, from which ``stream_out`` sends it. Contexts start
tones in Gram buffer order and all take the same time, so results leave in input order.

A context starts a tone only when the R buffer can hold its result. The context reserves an R
buffer word at the start, so a full R buffer stops new tones and never stalls a tone in flight.
When the R buffer is full, the Gram buffer fills, and then ``s_axis_tready`` falls.

Word layout
~~~~~~~~~~~

The Gram word and the R word share one layout, the R word layout of ``doc/interface.rst``: four
16-bit diagonal fields, then six 32-bit off-diagonal fields in the order (0,1), (0,2), (0,3),
(1,2), (1,3), (2,3). In the Gram word the fields are indexed by antenna, in the R word by
position. The Gram diagonal is a sum of squares and the noise variance, so it is never negative
and its bit 15 is free. A placeholder Gram word sets that bit and is otherwise zero. The R
diagonal is at most 8.0, so bits 15:13 of its fields are free, and the R word carries the
permutation in bits 14:13 of the four diagonal fields (position *k* in field *k*) until
``stream_out`` moves it to TUSER and clears them.

Arithmetic
----------

Inputs are 12-bit two's complement with 8 fractional bits. Gram and R entries are 16-bit with 9
fractional bits. The reference model ``model/qrd_model.py`` defines every width and rounding
point, and the RTL matches it bit for bit. Below, round(v, s) is (v + 2^(s-1)) shifted right
arithmetically by s, which rounds half up, and sat(v) clamps v to plus or minus (2^15 - 1). All
other intermediate values are exact. Saturation is symmetric so that the conjugate of any stored
entry fits (design review R10), and products are kept wide so that only sums saturate: -8 x -8
does not wrap.

Gram matrix
~~~~~~~~~~~

For each row *r* the Gram array forms the complex product conj(H(r,a)) H(r,b), rounds its real
and imaginary parts once from 16 to 9 fractional bits, and then sums the rows in a fixed order:

* x01 = sat(x0 + x1) and x23 = sat(x2 + x3), for the real and the imaginary parts alike
* x = sat(x01 + x23)
* on the diagonal, G(a,a) = sat(x + sigma^2), with the noise variance as an unsigned value

A tone whose Gram matrix clamped any sum counts once in ``GRAM_SAT``.

Factorization
~~~~~~~~~~~~~

The factorization works in place on the Hermitian matrix, as the greedy sorted QR decomposition
of "Implementation Comparisons of the QR Decomposition for MIMO Detection" (Nazar, Gimmler and
Wehn, section 3) applied to the regularized Gram matrix. The working matrix keeps the diagonal
diag[c] for each antenna *c* and the entry stored(a, b) for each pair a < b. perm[k] is the
antenna at position *k*, and starts as the identity. For step k = 0 to 3:

1. The pivot is the remaining antenna with the smallest diagonal, compared as signed values. On a
   tie the lower antenna index wins, whatever exchanges came before. perm[k] and the pivot's
   position are exchanged, and pc = perm[k].
2. d = diag[pc]. A pivot that is not positive is replaced by 1 LSB and counted in
   ``PIVOT_CLAMP``.
3. y1 approximates 1/sqrt(d) (next section), with a shift *sh* that undoes the normalization.
4. R(k,k) = sat(round(d y1, sh)). For each other remaining antenna *c*, the entry of row pc and
   column c is stored(pc, c) if pc < c and conj(stored(c, pc)) otherwise, and
   Rc[c] = sat(round(entry y1, sh)) for its real and imaginary parts. Rc[c] replaces the stored
   entry of the pair {pc, c}, and R(k,k) replaces diag[pc].
5. For each pair a < b of remaining antennas other than pc,
   stored(a, b) = sat(stored(a, b) - round(conj(Rc[a]) Rc[b], 9)), where the complex product's
   real and imaginary parts are each rounded once. For each remaining antenna c other than pc,
   diag[c] = sat(diag[c] - round(Re(Rc[c])^2 + Im(Rc[c])^2, 9)).

Exchanges are relabelings: no entry moves, and an entry read against its stored orientation is
conjugated first. The update keeps every entry in its stored orientation, because half-up
rounding of a negated value differs from the negated rounding on an exact tie. After step 3,
R(k,k) is the diagonal of antenna perm[k], and R(k,j) for k < j is the entry of the pair
{perm[k], perm[j]}. A tone with any clamped result in steps 4 and 5 counts once in
``FACTOR_SAT``.

Inverse square root
~~~~~~~~~~~~~~~~~~~

The pivot d is a positive 16-bit value with 9 fractional bits. It is normalized by an even power
of two into [0.5, 2), so that the exponent halves exactly:

* L is the index of the leading one of d, s = 14 - L if that is even and 15 - L otherwise, and
  x = d shifted left by s, read as x / 2^15 in [0.5, 2).
* The table segment is the octave bit x[15] followed by the four bits after the leading one
  (x[13:10] below 1.0, x[14:11] from 1.0), 16 segments on [0.5, 1) and 16 on [1, 2). The
  position t in the segment is x[9:0] or x[10:1].
* y0 = C0[segment] - round(M1[segment] t, 10).
* One Newton-Raphson step, y1 = y0 (3 - x y0^2) / 2, with every product rounded to 16
  fractional bits: sq = round(y0 y0, 16), p = round(x sq, 15), y1 = round(y0 (3 2^16 - p), 17).
* The shift sh = 19 - s/2, from 12 to 19, undoes the normalization in the products of step 4.

C0 and M1 are generated by ``model/gen_invsqrt_table.py``, which fits each segment with its chord
moved down by half its largest deviation, and writes both the model's table and
``rtl/inv_sqrt_table.sv``. The model tests bound the error of y0 in every segment and of R(k,k)
for every 16-bit pivot (design review R1 and R2).

Contexts and the pivot step
---------------------------

The register file ``ctx_rf`` holds every tone in flight. Its entry array holds the six complex
off-diagonal entries of each context as 32-bit words, with four read ports and two write ports.
A read takes one cycle, from the registered address through the read multiplexer to the operand
register of the execution unit, with nothing between. A write is addressed one cycle ahead in the
same way, and its data passes a single AND-OR level from its source register, under one-hot selects
registered in the previous cycle. The pivot-state array holds each context's
four diagonals, permutation, step number and flags, and is read and written whole, one context a
cycle, through its own port. Pivot selection needs all four diagonals at once, and putting the
diagonals behind the entry ports would need 26 writes a tone, or 1.95 a cycle of two ports at
13.3 cycles a tone. Every word of both arrays has its own clock gate, whose enable includes the
reset so that a synchronous reset reaches every word.

Each tone needs 16 entry reads (10 for its steps and 6 to unload) and 16 entry writes (6 to load
and 10 for its steps). At 13.3 cycles a tone that is 1.2 reads a cycle of four ports and 1.2
writes a cycle of two ports.

.. include:: pivot_step.rst

Memories
--------

All six SRAMs are ``fakeram7_64x256``: 64 words of 256 bits, single port, with read data 218 ps
after the clock. Each is instantiated once through the wrapper ``sram_64x256``, whose simulation
model ``rtl/fakeram7_64x256.sv`` stands in for the platform's empty model. The wrapper puts a clock
gate in front of the memory, enabled by its chip enable and, like every clock gate, by ``scan_en``
on its test enable, because the memory's view charges its clock pin's energy on every edge,
enabled or not. A bank then sees a clock edge only in a cycle that accesses it, and its read data
holds between reads as before. During a scan shift every bank is clocked and can be written with
whatever the chains hold, so the memories' contents after a shift are undefined. Both resets,
which a shift needs anyway, empty both buffers, and no word is read before it is written. The platform's Liberty
view is typical only, so timing to it carries a 10% derate and figures that rest on it are
estimates.

=============  ===========================  ==================================================
Memory         Instances                    Organization
=============  ===========================  ==================================================
Gram buffer    ``u_gram_buf.u_bank[0..3]``  one tone a word, 256 tones, bank = pointer bits 1:0
R buffer       ``u_r_buf.u_bank[0..1]``     one tone a word, 128 tones, bank = pointer bit 0
=============  ===========================  ==================================================

A write and a read that meet on one bank in one cycle are resolved in favour of the write, and
the read is taken in a later cycle. Both buffers read ahead into a staging register, so the
consumer never waits for the SRAM's read latency. A read that meets a write waits a cycle, so the
R stream can pause for one cycle for each tone written, even with the detector ready. The Gram
buffer absorbs estimator bursts of up to 256 tones. The R buffer holds 128 tones. A context
reserves its word when it starts a tone, so at one tone every 14 cycles the R buffer covers a
detector stall of at least (128 - ``CONTEXTS``) x 14 cycles (1,708 at six contexts) without
slowing the factorization.

Clocks, resets and modes
------------------------

=========  ==========  ==========  =========
Mode       core_clk    ring_clk    scan_en
=========  ==========  ==========  =========
``func``   941 ps      10 ns       0
``shift``  10 ns       10 ns       1
=========  ==========  ==========  =========

The clocks are asynchronous. Setup uncertainty is 28 ps and hold uncertainty 8 ps, and OCV is 5%
on cells and nets (10% on the SRAMs, whose view is typical only). Timing is signed off at SS
(0.63 V, 100 C) and, for hold, also at FF.

Each reset pin passes a two-stage synchronizer of plain flip-flops in its own domain, and then a
registered fan-out that acts synchronously on every register. ``core_rst_n`` also clears the
``m_axis_tvalid`` register at the first edge that samples it low, as AXI4-Stream asks of TVALID
during reset. While the pin rises, the synchronizer's clear holds that register's input at 0 for
two more edges, so the pin can only clear it. The latencies are in ``doc/interface.rst``. The ready register of the channel stream and the ring's input valid
register are released from the synchronizer's second stage, one cycle ahead of the fan-out, so
the first cycle after the reset accepts a transfer (design review R9).

Crossings
~~~~~~~~~

Only few signals cross between the domains.

==============================  ===========  =============================================
Signal                          Direction    Scheme
==============================  ===========  =============================================
``CONTROL.enable``, ``.clear``  ring to core two-stage synchronizer, outside the core reset
``STATUS`` bits                 core to ring two-stage synchronizer
snapshot request toggle         core to ring two-stage synchronizer
snapshot acknowledge toggle     ring to core two-stage synchronizer
holding register (counters)     core to ring held data, copied when the synchronized request
                                             changes
``core_rst_n``, ``ring_rst_n``  pin to domain reset synchronizer
``core_rst_n``                  pin to core  clear of the ``m_axis_tvalid`` register (see
                                             above)
==============================  ===========  =============================================

The counters reach the ring by a free-running snapshot. The core loads the holding register and
inverts the request when the synchronized acknowledge equals the request. The ring copies the
holding register into its shadows when the synchronized request differs from its acknowledge,
and then sets the acknowledge to the request, at most once every three ``ring_clk`` cycles. A
single request never returns sooner, so the hold-off costs nothing in normal operation, but it
merges the extra requests that a random start (power-up or a scan shift) can leave circulating in
the loop, which would otherwise keep the ring copying while the core reloads. The holding
register, the request and both acknowledge registers are outside both resets, so a reset of either domain never interrupts a
copy (design review R8 and S3). The handshake settles from any start state, as after power-up or
a scan shift. Ring reads therefore never wait for the core domain.

Scan
~~~~

Scan is full: every flip-flop is replaced by its scan twin after synthesis, and every clock
gate takes ``scan_en`` on its test enable. Eight chains run on ``core_clk`` and one on
``ring_clk``, so no chain crosses a domain, and no chain ends on a synchronizer's first stage.

Timing budget
-------------

A stage at SS has 941 ps. Setup uncertainty (28 ps), OCV on the data path and the unshared clock
(about 67 ps), clock to QN and setup of the scan flip-flop SDFHx1 (94 and 28 ps) and an adverse
skew allowance of 40 ps leave about 690 ps of logic and wire. A multiplier wider than about 8x8
therefore takes two stages, and two saturating 16-bit additions in series do not fit one stage.

The port budgets count from the mean arrival of the clock at the block's registers, not from
the clock pin (design review S1). The channel stream leaves 941 - 425 - 28 = 488 ps inside the
block and the R stream 941 - 470 - 28 = 443 ps, so every stream port goes straight to or from a
flip-flop at the edge.

Floorplan
---------

.. include:: floorplan.rst

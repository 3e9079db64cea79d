orinoco-qrd design review
=========================

The plan was reviewed before design work began, by reading it against the requirements. Each
finding below came with a concrete failing case. The plan was then corrected, and the table
records the case, its severity, the fix, and the test or run that covers it. A second reading
of the corrected plan found the cases S1 to S3, and a reading of release 1.1's SRAM clock gates
the cases T1 to T3, at the end.

The last column names the check as it stands in the repository. Where a check still misses its
limit, the column says so, and ``tb/pending`` lists the miss with its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The inverse-root table was indexed by the five bits after the leading one, which cannot
       tell [0.5, 1) from [1, 2). d = 3 and d = 6 normalize to 0.75 and 1.5, read one entry, and
       one of them comes out about 40% off.
     - high
     - The index is the octave bit followed by the four bits after the leading one.
     - ``model/test_model.py`` (every segment against 1/sqrt; fails with
       ``MODEL_FAULT=segment_index``); bench run ``test=directed`` (d = 3 and d = 6)
   * - R2
     - Rounding every product to 9 fractional bits inside the inverse root makes the
       Newton-Raphson step worse than the table. d = 60.197 gives R(k,k) 7 LSB low.
     - medium
     - Gram and R entries are rounded to 9 fractional bits. The inverse root carries 16
       fractional bits (y0, y0^2, x y0^2, y1).
     - ``model/test_model.py`` (R(k,k) within 1 LSB of sqrt(d) for every 16-bit pivot)
   * - R3
     - Seven or eight contexts overrun a fixed reservation table. Each slot must hold its
       busiest step, so eight contexts need 48 of 40 write slots. After a stall every context
       restarts in step 0 together.
     - high
     - Each context has a fixed step phase and starts a tone only in a frame that puts step 0
       in that phase. At most two contexts share a step number in a frame.
     - port-reservation assertion in ``rtl/factor.sv``, exercised by the factor unit test at
       ``CONTEXTS`` 6, 7 and 8; bench run ``test=full`` (R buffer filled and released)
   * - R4
     - core_clk insertion from the southwest corner exceeds 350 ps with an LVT tree. The
       farthest SRAM clock pin is about 336 um away.
     - high
     - 70 ps for a trunk on M6 and M7 and 270 ps for the tree. SLVT only in trunk and tree
       buffers and clock gates, counted in the SLVT share.
     - ``make check-clocks`` (insertion delay and skew over every register and SRAM clock pin
       at SS and FF) and ``make check-slvt``. On run 012 both pass: 315.1 ps and 60.3 ps at SS,
       214.9 ps and 42.6 ps at FF, and an SLVT share of 3.1%.
   * - R5
     - The 740 ps stage budget ignored clock-to-QN and setup of the scan flip-flop and OCV on
       the unshared clock. About 690 ps remain, and the square sum followed by the saturated
       subtract does not fit one stage.
     - medium
     - The stage table was re-derived at 690 ps. The squares stay in carry-save form and the
       saturated subtract has a stage of its own.
     - sign-off check ``slack`` (setup at SS with scan flip-flops, OCV and uncertainty). Setup
       passes on run 012 with +12.8 ps at SS. ``make timing-place`` reports it at global
       placement, with ideal clocks.
   * - R6
     - A core reset in mid-tone misframes the input forever. A single misplaced TLAST does the
       same.
     - high
     - TLAST ends every tone. Early TLAST drops the partial tone, a fourth beat without TLAST
       drops beats up to the next TLAST, and each drop is counted.
     - bench runs ``test=framing`` and ``test=core_reset``
   * - R7
     - A core reset drops ``m_axis_tvalid`` between the two beats of a tone, so a detector that
       is not reset stays one beat off.
     - high
     - ``core_rst_n`` is the AXI4-Stream reset of both streams, and the integration notes
       require the estimator and the detector to take it. Holding the output through the reset
       was rejected, because a stalled detector would hold off the reset.
     - bench run ``test=core_reset`` (reset while beat 1 waits on ``m_axis_tready`` low);
       the integration notes, section Resets
   * - R8
     - A core reset can clear the snapshot holding register while the ring copies it, and a
       ring read then returns a mixture such as 0x0000F0A5.
     - medium
     - The holding register, the request toggle and both acknowledge registers are outside
       the resets (see S3).
     - bench run ``test=snapshot`` (core reset at each phase of the handshake, every counter
       read); ring-domain assertion that the holding register is stable during a copy
   * - R9
     - After a core reset alone the cleared enable synchronizer makes the first beat wait two
       cycles.
     - medium
     - The enable synchronizer is outside the core reset, and the ready register is loaded
       one stage early in the reset fan-out.
     - bench run ``test=core_reset`` (beat offered in the first cycle after the reset ends)
   * - R10
     - Conjugating an entry of -64.0 (0x8000) wraps to -64.0, so R(2,3) depends on the input
       column order.
     - medium
     - Gram and R entries saturate symmetrically to plus or minus (2^15 - 1) LSB.
     - ``model/test_model.py``; bench run ``test=directed`` (the case and its columns swapped)

Lesser findings of the first review:

- The tie rule means the lower antenna index, not the lower position. Orthogonal columns with
  diagonals 1.25, 1.25, 0.5 and 2.5 give the permutation (2, 0, 1, 3). Covered by
  ``model/test_model.py`` and bench run ``test=directed``.
- The model keeps the RTL's stored orientation of every entry, because half-up rounding of a
  negated value differs from the negated rounding on an exact tie.
- Reset synchronizers are plain two-stage flip-flops, because no scan flip-flop of the library
  has an asynchronous reset. A reset therefore needs its clock running.
- Clock-gate enables include the reset, so a synchronous reset reaches every register-file word.
- After a scan shift both resets are needed.
- The pivot-state array has its own whole-context port. The per-port slack report
  (``make check-rf-slack``) covers it.
- A counter read shortly after a counter clear or a ring reset returns the value from before
  it. The interface document states the bound (section Register ring), and bench run
  ``test=snapshot`` checks it.
- The R word is assembled during step 3; the specification sizes the assembly registers.
- Utilization is held at 54% as the scan netlist's cell area plus the SRAMs over the core. The
  placed figure is reported beside it.
- The Gram channel was widened from 16 to 20 um, to be confirmed at global route.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Port budgets that count from the ``core_clk`` pin would leave the R outputs about 9 ps
       after 340 ps of insertion delay, and would ask for about 340 ps of hold delay on every
       input.
     - high
     - Port delays count from the mean clock arrival at the block's registers
       (``at_mean_arrival`` in the SDC, re-read after the clock tree). Port registers are held
       within 30 ps of the mean. The integration notes state the reference point.
     - ``signoff run --early`` on the placed database in CI (checks ``sdc``, ``constrained``
       and ``exceptions``); sign-off checks ``sdc`` and ``clocks`` on the routed layout, whose items
       all pass on run 012
   * - S2
     - A dropped tone shifts every later R result to the wrong tone, because the detector
       knows tones only by order. A missing TLAST shifts by two.
     - high
     - Every dropped tone queues a placeholder result (zero R, identity permutation) in its
       place, one for each tone index seen in the dropped beats.
     - ``model/test_model.py`` (framing cases); bench run ``test=framing``
   * - S3
     - A core reset can return the snapshot request to 0 while an old request is still inside
       the ring synchronizer. The core then sees an idle handshake and reloads the holding
       register on the ring's copy edge.
     - medium
     - The request toggle, its acknowledge synchronizer and the ring's acknowledge are outside
       both resets, so a reset never disturbs the handshake, and it converges from any start
       state. No wait after the reset is needed.
     - bench run ``test=snapshot``; ring-domain assertion in ``rtl/ring_node.sv``

Release 1.1 review
------------------

The SRAM clock gates of release 1.1 were read against the requirements and worked through read,
write, bank conflict, reset during an access, scan shift and capture, a four-state start and the
gate-level simulation's latch rule. No case changes what the block does. The findings are about
documents and checks.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The comment on ``QRD_SRAM_CLOCK_ADVANCE`` in ``flow/config.mk`` quoted 13.4 ps of enable
       setup and 5.8 ps of SRAM input hold from a trial placement that was not kept, against
       143.5 ps and a least register hold of 11.3 ps at FF in run 017.
     - low
     - The comment quotes run 017.
     - ``runs/017-sram-clock-gates.rst``
   * - T2
     - In mode ``shift`` each SRAM gate's test enable is held at 1. ``make hold-margin`` finds no
       rising clock edge behind a gate held open that way, so a check that relies on it can
       lose the SRAM pins in that mode without saying so.
     - low
     - ``make hold-margin`` lists every scan input whose path it cannot time as untimed. The
       sign-off command's ``constrained`` and ``slack`` checks time mode ``shift`` on their own.
     - sign-off ``constrained`` and ``slack`` in mode ``shift``
   * - T3
     - The specification did not say that a scan shift clocks every SRAM and can write it with
       whatever the chains hold.
     - low
     - ``doc/spec.rst`` (Memories) states it, and that both resets, which a shift needs anyway,
       empty both buffers before any word is read.
     - bench run ``test=core_reset`` (core resets with words left in both buffers)


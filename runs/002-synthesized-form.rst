Run 002: the design as Yosys reads it
=====================================

The first mutant run stopped before any mutant was drawn, because the testbench failed on the RTL
as Yosys reads it, with no mutant switched on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 96 s
           error run: with no mutant on, run test=workload of orinoco_qrd_tb does not pass on the
           RTL as Yosys reads it: BENCH FAIL, after: ERROR at 205.609 ns: output tone 0 (case
           workload tone 0): R(0,0) is 0017, expected 0215

R(0,0) = 0x0017 is the result of a clamped pivot, so the Gram words or the pivot choice were
wrong in the converted design while the RTL passed every run. Each unit was converted alone
(``read_slang``, ``proc``, ``flatten``, ``pmuxtree``, ``bwmuxmap``, ``write_verilog``) and put back
into its unit test. Two units failed:

================  =========================================================  ===================
Unit              Cause                                                      Unit test, converted
================  =========================================================  ===================
``pivot_select``  dynamic part-select assignments to the permutation inside  10,079 of 20,000
                  a loop were read differently                               random inputs wrong
``gram_array``    the word assembly wrote fields through computed            416 of 1,491 passed
                  part-selects; the converted form carries a negative start
                  index, which the simulator reads as zero
================  =========================================================  ===================

Both were rewritten with constant selects under an explicit decode (commits ``df7ad75`` and
``2c6a2f0``). The old and new ``gram_array`` were proved equal register by register with Yosys's
equivalence passes. ``stream_in``, ``gram_buf``, ``r_buf``, ``stream_out`` and ``ring_node`` were
converted the same way and matched their RTL in lock-step random simulation over 192,000 cycles.

After the fixes the mutant run completed (commit ``f9610d5``, run with ``-j 6`` in 4 min 50 s):

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 289 s
           note: survivor 0 (all): rtl/factor.sv:153: bit 0 of the value after
           'if (next_cycle == 5'(offset(c))) begin' inverted, in the logic of u_factor.issue_context
           note: survivor 15 (all): rtl/event_counter.sv:16: '!(&count)' stuck at 1 in
           'increment && !(&count)', in the logic of u_ring_node.g_counter[1].u_counter.count

Survivors
---------

Survivor 0 is equivalent to the design. It inverts bit 0 of the issuing
context after the comparisons of contexts 0 to 3, so contexts 0 and 1, and 2 and 3, trade their
issue slots and step phases, while contexts 4 and 5 keep theirs. The context number is created only
in ``issue_context``. The register file, the pivot-state array, the saturation flags and the
pending marks all take it from there through ``stage_context``, so the mutant keeps each tone's
state under another context number, which is a one-to-one relabeling of identical storage. Tones
still start, finish and leave in the same cycles with the same words, so no port differs. The
tool's proof of equivalence did not finish within its time, so the tool still reports it as a
survivor, and no test can catch it.

Survivor 15 removes the stop at all ones of a 32-bit counter (``TONES_OUT``). No port sequence can
count to 2^32 within a run's time, so the top-level testbench has the run ``test=counter_stop``. It
deposits 0xFFFFFFFD into every counter register through the hierarchy, checks that each counter
reads that value over the ring, sends the ``mixed`` case (175 tones in, 200 out, 3 Gram and 3
factor saturations, 8 clamps, 25 framing errors), and checks that every counter then reads all
ones. Planted by hand in a copy of the RTL (the stop removed in ``g_counter[1]`` alone), the
mutant fails that run while ``test=ring`` and ``test=snapshot`` still pass:

.. code-block:: text

   ERROR at 3113.700 ns: counter_stop: TONES_OUT reads 000000c5 after 200 events, expected ffffffff
   run test=ring                  PASS    0.71 s
   run test=snapshot              PASS    1.32 s
   2 passed, 1 failed

The sign-off tool cannot run this test, so it keeps reporting the survivor. Its benches may not
reach inside the design, and it simulates the design as Yosys writes it out, flattened, where the
counter registers have lost their names. The run is therefore built only by ``tb/run_bench.sh``
(``make bench`` and ``make bench-counters``, which CI runs), with ``QRD_COUNTER_DEPOSIT`` defined.
The unit test ``tb_unit/run_back.sh`` also checks the stop, on a 4-bit instance of the same
``event_counter`` module.

Pivot step
~~~~~~~~~~

A pivot step runs from the registered read of a context's pivot state (cycle 0) to the write-back
of its updated diagonals, in 19 of the 20 cycles that the loop allows. Any added stage would cost
rate, so a long path on the loop is fixed by restructuring its logic.

=========  ===================================================================================
Cycle      Work
=========  ===================================================================================
0          pivot-state read, registered
1          pivot select (all six comparisons at once), clamp, permutation exchange
2 to 10    inverse square root (normalize and table read, y0, y0^2, x y0^2, y1)
9          pivot-row reads, one entry port for each lane
10         orientation: conjugate entries read against their stored order, clear unused lanes
11 to 13   row scaling: products, final addition, shift, rounding and saturation
14         second pivot-state read, for the diagonals to update
14 to 17   diagonal update (squares in carry-save form, saturated subtract); off-diagonal
           products, one complex product a cycle
18         pivot-state write-back
18 to 20   off-diagonal results written, well before the context's next pivot-row read (29)
=========  ===================================================================================

The diagonals are read a second time at cycle 14 instead of being carried through thirteen
pipeline stages, which saves about 830 flip-flops and moves the write-back from cycle 17 to 18.

Each context issues one step a frame at a fixed cycle of the frame, and context *c* does step
(frame - c) mod 4 while it holds a tone. A context starts a tone only in a frame that puts its
step 0 in that phase, so at most two contexts share a step number in any frame, even after a
stall (design review R3). During step 3, which touches only the diagonal, the context unloads its
R word and loads its next tone, so a context turns round without losing a frame.

========  =======================  =========================================
Contexts  Frame cycles of issue    Cycles a tone
========  =======================  =========================================
6         7, 8, 9, 19, 16, 17      80 / 6 = 13.3
7         7, 8, 9, 19, 16, 17, 18  80 / 7 = 11.4
8         7, 8, 9, 6, 16, 17, 18,  80 / 8 = 10.0
          19
========  =======================  =========================================

The issue cycles keep tone starts at least eight cycles apart, so one 256-bit load register and
one 256-bit R word register serve every context.

The reservation table fixes the cycle and port of every register-file access:

======  ===========================================  ============================================
Step    Entry reads (cycle, port)                    Entry writes (cycle, port)
======  ===========================================  ============================================
0       pivot row 9 (ports 1 to 3); old entries      scaled row 14, 15, 16 (port 0); updated
        14, 15, 16 (port 0)                          entries 18, 19, 20 (port 0)
1       pivot row 9 (ports 1, 2); old entry 14       scaled row 14 (port 0), 17 (port 1);
        (port 1)                                     updated entry 18 (port 0)
2       pivot row 9 (port 1)                         scaled row 15 (port 1)
3       R word 12 (port 0), 13 (ports 1 to 3), 14    next tone's entries 17, 18, 20, 21, 22, 23
        (ports 1, 2)                                 (port 1)
======  ===========================================  ============================================

The table was found by a search over offsets and access cycles. An elaboration-time walk of the
table over the four frames checks every port in every cycle at the chosen ``CONTEXTS``. At run
time, assertions in ``rtl/factor.sv`` count the requests on each port every cycle, and check that
no context reads a pivot row before its earlier off-diagonal results are written. The factor unit
test runs all three context counts.

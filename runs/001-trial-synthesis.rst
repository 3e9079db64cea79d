Run 001: first synthesis at full size
=====================================

The first synthesis of the complete RTL (commit ``cef7ecc``, ``CONTEXTS`` = 6) through the flow's
Yosys script with ABC mapping for delay at 941 ps on the LVT SS libraries gave:

.. code-block:: text

   81420 1.95E+04 cells
   Chip area for module '\orinoco_qrd': 19548.367860

The area includes the six SRAMs at their Liberty area (6 x 1,517 um2), so the standard cells take
about 10,440 um2. The count is far above the plan's estimate of about 49,000 cells. The units
synthesized alone account for it:

=====================  ==================  =========================================
Unit                   Cells (estimate)    Synthesized
=====================  ==================  =========================================
``gram_array``         9,000               19,931 (ABC for delay, before scan)
``factor`` and
``ctx_rf``             30,000              48,774 (of which ``ctx_rf`` 13,925)
=====================  ==================  =========================================

The factorization datapath alone (inverse root, row scaling, diagonal and off-diagonal update) is
about 31,000 cells, because every multiplier wider than 8x8 is split by hand over two stages
and mapped for delay, and ABC's delay mapping adds buffers and inverters.

Context count
-------------

The plan sets ``CONTEXTS`` to the value that comes nearest 50,000 cells, moving only upwards from
6, because fewer than six contexts cannot reach 14 cycles a tone. Six contexts already give 81,420
cells, so ``CONTEXTS`` stays at 6 and the planned size is corrected to about 81,000 cells
instead. Nothing is cut. For comparison, the factor unit alone synthesized at eight contexts gave
53,461 cells against 48,774 at six, so eight contexts would come to about 86,000.

==================  ========================================
Count               Cells
==================  ========================================
first synthesis     81,420 (``CONTEXTS`` = 6)
chosen setting      81,420 (``CONTEXTS`` = 6, unchanged)
==================  ========================================

The locked limit allows 100,000 cells as planned size, and the sign-off check ``size`` accepts up
to 1.5 times that in the synthesized netlist.

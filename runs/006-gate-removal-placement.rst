Run 006: where to remove the tied-high clock gates
==================================================

Commit ``9d96daf`` removed the three clock gates whose enable synthesis had folded to 1 (run
005) in ``flow/scan_replace.tcl``, right after the floorplan, and bounded ``scan_en`` into the
ring domain in the flow's own mode of the SDC. ``make ci`` passed on a clean clone in 31 min 36 s,
but timing on its placed database had changed completely:

.. code-block:: text

   mode func: setup WNS -757.0 ps, TNS -375.5 ns, hold WNS 12.3 ps
     -757.0  u_gram_buf.g_load[0].load_select[1]$_DFF_P_/QN   u_gram_buf.g_load[0].group_word[6]$_DFF_P_/D

   u_gram_buf.g_load[0].load_select[1]/QN (SDFHx1)      102.9
   _084444_/Y (INVx1), fan-out 16, 99.3 fF, slew 1282   525.3
   _084464_/Y (AO22x1)                                  1182.8

The RTL was the same as in run 004 (+52.7 ps). Both changes alter what timing-driven global
placement sees, and this placement spread the loads of one Gram-buffer select copy over about
half the die, where nothing buffers them before ``repair_design``. After ``repair_design``
(``3_4_place_resized.odb``) the worst slack was still -429.9 ps, on the register file's write
selection and the Gram array's word assembly.

The gates only matter to the clock tree, and the ``scan_en`` bound only to repair after the tree.
Commit ``f8d7014`` moves the gate removal into ``flow/pre_cts.tcl`` and the bound back into
``flow/post_cts.tcl``, so the flow up to global placement is the same as in run 004 again. The
run also shows that the worst slack at global placement moves by hundreds of picoseconds with
small changes of the netlist, because the select copies and the write selection have long
unbuffered fan-outs there. Those paths are the next to restructure.

On a clean clone of ``f8d7014``, ``make ci`` reproduced run 004 to the picosecond (setup WNS
+52.7 ps, hold WNS +10.6 ps, 81,533 cells placed), since the flow repeats exactly at a fixed
thread count.

orinoco-qrd integration notes
=============================

These notes are for the modem top that places the two instances of ``orinoco_qrd``. The ports
and registers are in ``doc/interface.rst``.

Views
-----

``make views`` writes the hand-off views into ``build/views``: the GDS, a LEF abstract, the final
netlist, its SPEF, the functional SDC and Liberty timing models at SS and FF. Each Liberty view is
written in an OpenROAD session of its own with one corner loaded, so that the fast view carries
the fast clock-to-output delays, and without the SDC's driving cells, which would otherwise sit in
every input arc. Figures that rest on the SRAMs' typical-only view are estimates.

Clock reference point
---------------------

The port budgets (425 ps on the channel stream, 470 ps on the R stream, 4 ns on the ring) count
from the mean arrival of the clock at the block's registers, not from the clock pin. The block's
insertion delay is at most 350 ps, and the registers at the stream ports lie within 30 ps of the
mean arrival. The top must therefore balance its clock to the channel estimator and the detector
against the block's insertion delay, which the Liberty views carry as clock latency. Treating the
pin as the reference would leave the R outputs about 9 ps and ask for hold delay on every input.

Resets
------

``core_rst_n`` is the AXI4-Stream reset of both streams. The channel estimator and the detector
must be reset with it, as AXI4-Stream requires of both ends of a stream. A reset of the core
domain alone drops every tone in flight and can cut a tone between its beats at either stream. A
detector that is not reset with the block would then stay a beat off.

Both resets act through the domain's clock, which must run during the reset: hold each reset low
for at least four cycles of its clock. ``ring_rst_n`` alone stops the block at the next tone
boundary, because it clears ``CONTROL.enable``. After a scan shift assert both resets.

Start-up
--------

1. Release ``core_rst_n`` and ``ring_rst_n`` with both clocks running.
2. Read ``ID`` to find the instance (block code 0x4F51) and its context count.
3. Write ``CONTROL`` = 1 to enable the channel stream.

Register ring
-------------

The node is addressed by its hop count, so both instances are identical. A request with hop count
*n* is performed by the *n*-th node downstream (0 for the first). The ring has no backpressure
and every node adds one ``ring_clk`` cycle. Counter values are snapshots at most eight
``ring_clk`` cycles old.

Floorplan
---------

The channel stream pins lie on the west edge, the R stream pins on the east edge, and the ring,
scan, reset and clock pins on the south edge, with ``core_clk`` at the southwest corner beside the
modem's clock generator. Power enters on the M9 straps of the block's mesh. M8 and M9 carry only
power over the block, and signals may route over it on no layer above M7.

Scan
----

Eight chains run on ``core_clk`` and one on ``ring_clk``, shifted at 100 MHz with ``scan_en`` = 1.
Chain lengths and their order will be in the scan report of the routed layout.

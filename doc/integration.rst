Integration notes
=================

pucch_rx is delivered as one hardened block with its routed database, netlist, LEF, Liberty views at the slow and fast corners, SPEF and SDC. ``make views`` writes them into build/flow/views: pucch_rx.lef, pucch_rx_slow.lib, pucch_rx_fast.lib, pucch_rx.sdc, 6_final.v, 6_final.spef and 6_final.gds. Each Liberty view is written in a session that loads only its own corner, with no driving cell on the inputs, so that the integrating level adds its own. The accelerator places four copies, one per cell group, and feeds each with four beam-space streams.

Placement and pins
------------------

The ingress stream enters on the west edge and the egress stream leaves on the east edge, both on M4 and M6. Clock, reset and scan pins are on the south edge on M5 and M7. Signals use M1 to M7 inside the block, and the supply pins are on M9. The block expects its ingress source to abut the west edge, because the 376 ps input budget leaves no room for a long wire on the chip side.

Clock and reset
---------------

``clk`` is the only functional clock. Port budgets count from the mean clock arrival at the block's registers, so the chip's clock tree must deliver ``clk`` to the block pin early by the block's insertion delay, which the timing views report. ``rst_n`` is asynchronous and is synchronized inside. It must stay low for at least eight clock cycles, and the block must be sent a start packet after every reset before any descriptor (see :doc:`interface`).

Test
----

Scan uses eight chains on ``scan_in`` and ``scan_out`` with ``scan_en`` as the shift enable, at 10 ns. ``scan_en`` must be held low in functional mode, where ``scan_out`` is held low. The reset synchronizer is outside the chains. Each chain holds 2,696 or 2,697 flops and inverts at every flop, so a chain of odd length returns its input inverted.

Power
-----

The block has one supply, VDD, and one ground, VSS. The static IR-drop budget of the block is 2% of the supply on each rail, counting 8 mW for each RE bank, 5 mW for the estimate memory and 3 mW for the covariance memory. The chip grid adds its own share on top of this.

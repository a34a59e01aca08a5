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

Views
-----

``make views`` writes the hand-off views of the routed block into build/flow/views, and each kind of view also has a target of its own. ``make check-views`` reads them all back.

=========================  =================  ==========================================================
File                       Target             Contents
=========================  =================  ==========================================================
pucch_rx.odb               ``view-database``  Routed database with fill, as the final stage wrote it
pucch_rx.v                 ``view-netlist``   Final netlist, without tap and fill cells
pucch_rx.lef               ``view-lef``       Abstract of the block
pucch_rx_func_ss.lib       ``view-liberty``   Timing model of the functional mode at SS (0.63 V, 100 C)
pucch_rx_func_ff.lib       ``view-liberty``   Timing model of the functional mode at FF (0.77 V, 0 C)
pucch_rx_shift_ss.lib      ``view-liberty``   Timing model of scan shift at SS
pucch_rx_shift_ff.lib      ``view-liberty``   Timing model of scan shift at FF
pucch_rx.spef              ``view-spef``      Parasitics of the routed wires, for both corners
pucch_rx_func.sdc          ``view-sdc``       Constraints of the functional mode
pucch_rx_shift.sdc         ``view-sdc``       Constraints of scan shift
pucch_rx.gds               ``view-gds``       Layout, with the SRAM macros as empty cells
=========================  =================  ==========================================================

The abstract is written by ``write_abstract_lef`` from the routed database. Its signal pins lie on the edges and layers given under Placement and pins, and VDD and VSS are pins on M9. Every layer that the block occupies, M1 to M9 and the threshold-voltage implants, is covered by one obstruction over the extent of the block's shapes, so the chip routes nothing across the block. The M9 obstruction also covers the supply pins, and the chip's M9 straps must therefore be laid onto those pins rather than routed to them.

The timing models are written by OpenSTA's ``write_timing_model`` from the routed database, the SPEF and the SDC of their mode, in one OpenROAD session for each mode and corner. A session loads only the cell libraries of its own corner, because with both corners loaded the FF model takes the SS clock-to-output delays and hides hold misses at the chip. Each model gives the insertion delay of ``clk`` as its minimum and maximum clock tree paths, setup and hold arcs on the inputs and clock-to-output arcs on the outputs, as the block's own timing gives them. The SDC's driving cells are left out when the models are written, so that the chip's own drivers are not counted twice, and VDD and VSS are pg_pins.

OpenSTA passes no clock edge through the kit's clock gate while its SE input is held at 1, so with ``scan_en`` at 1 it leaves every register behind a clock gate untimed. The shift models are therefore written with ``scan_en`` free. They contain the arcs of ``scan_in``, ``scan_out`` and ``scan_en`` together with the capture arcs of the stream ports, and the insertion delay of the whole clock tree. The same limit applies to a chip that times the shift SDC in OpenSTA.

The SPEF is the one that the final stage extracted with OpenRCX. The kit ships one set of extraction rules, which holds a single corner, so the wires have the same parasitics at SS and FF and one SPEF serves the models of both corners.

The SDC of each mode is generated by flow/scripts/views_sdc.tcl from flow/constraints/pucch_rx.sdc, which selects its mode by ``SIGNOFF_MODE`` as sign-off does. The script reads that SDC on the routed database with both corners and the SPEF loaded, and writes it out with ``write_sdc`` as plain SDC, which needs none of the project's Tcl. Port budgets count from the register nearest the mean clock arrival at both corners, and the SDC names that register's clock pin as the ``-reference_pin`` of every port delay. The generated files say in their first lines that they are generated and must not be edited.

The GDS is the one that the final stage streamed with KLayout and the kit's layer map (flow/scripts/stream.py), with every standard cell taken from the kit's GDS. The kit has only abstracts for the SRAM macros, so each memory appears as an empty cell named after its macro (fakeram_256x128 four times, fakeram7_64x256 and fakeram7_128x64 once each), placed where the database places it. The memory layouts must be merged in under those cell names before the chip's GDS is checked or released.

``make check-views`` reads the database and the LEF in OpenROAD, every Liberty file in OpenSTA, the SPEF and each SDC in OpenSTA against the netlist, and the GDS in KLayout. It fails on a view that is missing or that gives a warning or an error when it is read, and on a port whose name, direction or bus width differs between the netlist and the database, the LEF, a Liberty file or the GDS pin labels, or that an SDC names with the wrong direction or the netlist lacks. It checks no timing, layout rule or extraction, which are left to sign-off. Its self-test runs in ``make own-cases`` on a small sample view set in tests/cases/views, read first whole and then with one damaged view at a time.

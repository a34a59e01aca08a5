Integration notes
=================

pucch_rx is delivered as one hardened block, and the uplink accelerator places four copies of it, one per cell group, each fed with four beam-space streams of its own. The copies are identical: one GDS, LEF, netlist and set of timing views serves all four. Each copy has its own ports, reset and scan chains, and the copies share only the clock and the supplies. The figures below are those of run 031 (runs/031-release-build.rst), a clean ``make signoff`` at commit 6954e65 that repeated run 030's figures exactly, unless another run is named. Run 030 is the build that release 1.1 was signed off on.

Outline and placement
---------------------

The block is a rectangle of 286.524 x 204.660 um (58,640 um²) with its origin at the south-west corner, the outline that the specification fixes at RTL freeze. The floorplan sets the die to it, and sign-off's goal holds it.

Inside the block, a margin of 2.16 um on every side and a halo of 2.16 um around each memory keep cells off the edges, and partial blockages hold the three memory pin channels at 50% density. None of this reaches the parent. The LEF abstract obstructs every layer from M1 to M9 over the whole outline, so the parent cannot route across the block and must reach each pin from outside on the pin's own layer. Each copy should be given a placement halo of 2.16 um (eight rows), as the block gives its own memories, so that the parent's cells and taps stay clear of the pin edges.

A copy may be placed in R0, MY, MX or R180. Rotation by 90 degrees is not allowed, because the pins on the west and east edges are drawn on the horizontal layers M4 and M6 and those on the south edge on the vertical layer M5, so a rotated copy would have pins that no track can reach along their layer. MY puts the ingress on the east edge, and MX puts the clock, reset and scan pins on the north edge. The ingress front end must abut the ingress edge, because the 376 ps input budget leaves no room for a long wire on the parent's side.

Pins
----

Ingress enters on the west edge and egress leaves on the east edge, both in the upper quarter of the block's height. ``scan_in`` and ``scan_en`` are within 3 um of the south-west corner, ``scan_out`` is near x = 97 um, ``clk`` is at x = 150.012 um, below the middle of the registers, and ``rst_n`` is near x = 165 um. The table below is generated from build/flow/views/pucch_rx.lef by ``python3 scripts/pins_table.py build/flow/views/pucch_rx.lef --update doc/integration.rst`` and must not be edited by hand. The LEF gives each pin's exact position.

.. pins table begin

The block is 286.524 x 204.660 um. Positions are pin centres in um along the edge,
measured from the south-west corner (y on the west and east edges, x on the south edge).

=================  ======  =====  =====  ====  =======  =======
Port               Dir     Edge   Layer  Pins  From     To
=================  ======  =====  =====  ====  =======  =======
``s_axis_tdata``   input   west   M6     18    145.296  167.824
``s_axis_tdata``   input   west   M4     46    148.236  160.332
``s_axis_tuser``   input   west   M6     1     166.416  166.416
``s_axis_tlast``   input   west   M6     1     168.208  168.208
``s_axis_tready``  output  west   M6     1     168.592  168.592
``s_axis_tvalid``  input   west   M6     1     168.720  168.720
``m_axis_tvalid``  output  east   M4     1     175.692  175.692
``m_axis_tdata``   output  east   M4     50    177.036  187.212
``m_axis_tready``  input   east   M4     1     177.708  177.708
``m_axis_tuser``   output  east   M4     1     180.780  180.780
``m_axis_tlast``   output  east   M4     1     182.412  182.412
``m_axis_tdata``   output  east   M6     14    187.536  190.480
``scan_in``        input   south  M5     8     0.780    1.452
``scan_en``        input   south  M5     1     2.988    2.988
``rst_n``          input   south  M5     1     144.012  144.012
``clk``            input   south  M5     1     150.012  150.012
``scan_out``       output  south  M5     8     150.060  150.732
=================  ======  =====  =====  ====  =======  =======

Supply pins run north to south over the core. Positions are stripe centres in x.

===  =====  =======  =====  ===============  =====  ================
Net  Layer  Stripes  Width  x                Pitch  y
===  =====  =======  =====  ===============  =====  ================
VSS  M9     13       1.6    7.56 to 266.76   21.6   2.151 to 202.760
VDD  M9     13       1.6    10.76 to 269.96  21.6   2.151 to 202.509
===  =====  =======  =====  ===============  =====  ================

.. pins table end

Clock
-----

``clk`` is the only clock, at 941 ps in functional mode and 10 ns in shift mode. Inside the block the pin drives a BUFx16f root, and every register and memory clock pin is a sink of one tree. Every clock gate hangs one gate below the root, the six memory clock pins take taps of the ungated tree that clock them ahead of the registers, and the leaves of the ingress input registers take taps of their own. The insertion delay from the ``clk`` pin was measured by ``make clock-insertion`` (scripts/clock_insertion.tcl), which reads the final database, the cell Liberty of one corner with the typical memory views, the functional SDC and the SPEF in an OpenROAD session for each corner. Each figure is the clock arrival in ps midway between the early and the late path, which is the measure that the port budgets use.

======  =============  =================  ===============  =================  =======================
Corner  Mean register  Earliest register  Latest register  Memory clock pins  Liberty view, min / max
======  =============  =================  ===============  =================  =======================
SS      370.8          319.5              467.1            313.1 to 333.5     283.5 / 452.5
TT      280.3          237.9              356.6            244.0 to 261.7
FF      230.1          193.0              296.4            201.6 to 220.2     179.0 / 293.2
======  =============  =================  ===============  =================  =======================

The memory clock pins are sinks whose load comes from the typical-only SRAM views at every corner, so their arrivals are estimates. The last column gives the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` that OpenSTA wrote into pucch_rx_func_ss.lib and pucch_rx_func_ff.lib, and no view is built at TT. The earliest register is combine.soft_values[134] and the latest regs.context_dmrs1[92] at every corner. The memories' clock pins take taps of their own and arrive 37 to 58 ps ahead of the mean at SS, because their data leaves 218 ps after their clock and their inputs ask 50 ps of hold.

Every port budget counts from the mean register arrival. The SDC names, with ``-reference_pin``, the register whose clock arrives nearest that mean at every corner, so an input delay of 376 ps means that the data reaches the pin at most 376 ps after the clock edge reaches the block's registers on average. The 137 registers behind the stream ports must sit within 5% of the period (47 ps) of that mean at every corner. They lie within -30.6 to +20.6 ps of it at SS, -22.9 to +22.5 ps at TT and -18.8 to +22.3 ps at FF (``make clock-insertion``), and sign-off's clocks check passes port skew at every corner, at most 37.3 ps at SS.

The parent must therefore balance its own tree against the block's mean register arrival and not against the ``clk`` pin. A parent register that launches into the block, or captures from it, must see its clock edge when the block's registers do, so the parent's tree delivers ``clk`` to the block pin earlier than to its own sinks by the mean insertion delay above. Any difference between that arrival and the parent register's clock is taken directly from the port budget. The block's insertion delay falls from 360.1 ps at SS to 224.1 ps at FF, and the parent's tree need not scale in the same ratio, so the balance must be checked at both corners.

Port budgets
------------

The budgets come from the specification and are set in flow/constraints/pucch_rx.sdc. Clock uncertainty is 28 ps for setup and 8 ps for hold in both modes, and on-chip variation is a 5% derate on cells and wires and a 10% derate on the memory cells, whose timing views exist only at TT, so the slacks of paths into and out of the memories are estimates.

=========  =======================================================================  ===  =====  ========  ========  =================
Interface  Ports                                                                    Dir  Mode   Max (ps)  Min (ps)  Driver or load
=========  =======================================================================  ===  =====  ========  ========  =================
Ingress    ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``  in   both   376       0         BUFx4_ASAP7_75t_L
Ingress    ``s_axis_tready``                                                        out  both   376       0         3 fF
Egress     ``m_axis_tready``                                                        in   both   518       0         BUFx4_ASAP7_75t_L
Egress     ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``  out  both   518       0         5 fF
Scan       ``scan_in``                                                              in   func   376.4     0         BUFx4_ASAP7_75t_L
Scan       ``scan_out``                                                             out  func   376.4     0         3 fF
Scan       ``scan_in``                                                              in   shift  4,000     0         BUFx4_ASAP7_75t_L
Scan       ``scan_out``                                                             out  shift  4,000     0         3 fF
Test       ``scan_en``                                                              in   both                       BUFx4_ASAP7_75t_L
Reset      ``rst_n``                                                                in   both   941                 BUFx4_ASAP7_75t_L
Clock      ``clk``                                                                  in   both                       BUFx4_ASAP7_75t_L
=========  =======================================================================  ===  =====  ========  ========  =================

An input delay is the latest (max) and earliest (min) arrival of the parent's data at the pin after the clock edge at the block's mean register arrival. An output delay is the time that the parent needs after the pin before its next edge, so the block's ``m_axis`` outputs are stable no later than 941 − 518 − 28 = 395 ps after its mean edge, and ``s_axis_tready`` no later than 537 ps. A minimum of 0 means that the block's outputs never change before its mean edge, and that the parent must not change the block's inputs before that edge either. The scan budgets are 40% of the period, and the stream ports keep their functional budgets in shift mode. ``scan_en`` has no delay, because it is a constant in each mode (0 in func, 1 in shift). ``rst_n`` is asynchronous and enters only the first stage of the reset synchronizer, so its only constraint is a maximum delay of 941 ps from the pin to that flop, with no hold check.

Every stream port is registered at the boundary with at most one gate between the pin and its register, and every port that switches has a buffer at the pin. No port path passes through a memory, so the port timing does not rest on the typical-only SRAM views.

Reset and start
---------------

The reset and the start of operation are specified in :doc:`interface` (sections Reset and Configuration packets). At the ports of one copy they run as follows.

=====  =======================================================  ============================================================================
Step   Ports                                                    Behaviour
=====  =======================================================  ============================================================================
1      ``rst_n`` low for at least eight ``clk`` cycles          The reset takes effect on the second rising edge after ``rst_n`` falls. From that cycle ``s_axis_tready`` and ``m_axis_tvalid`` are low, every queue and memory ring is emptied and the allocations in flight are dropped
2      ``rst_n`` high                                           The synchronized reset ends on the second rising edge after ``rst_n`` rises, and ``s_axis_tready`` is high from the third
3      Egress                                                   The first packet is a one-beat status packet with ``m_axis_tuser`` high, tag 255 and status ``RESET``
4      Ingress                                                  Register writes are executed at once. Descriptors are refused with ``NOT_STARTED`` until a start packet (type 2) is accepted
5      Ingress                                                  After the start packet's acknowledgement, descriptors and data packets are accepted
=====  =======================================================  ============================================================================

``clk`` must run while ``rst_n`` is low, because the reset is synchronous behind the synchronizer. ``scan_en`` must be low in functional operation. The front end must send the start packet only after all data that belongs to descriptors sent before the reset, and an ingress packet cut by a reset loses its tail under the rules of :doc:`interface`. A reset of one copy leaves the other three undisturbed.

Power
-----

Each rail has 13 supply pins on M9, stripes of 1.6 um running north to south over the core from y = 2.151 um to about 202.5 um at a pitch of 21.6 um, with VSS at x = 7.56 + 21.6k um and VDD at x = 10.76 + 21.6k um (k = 0 to 12, stripe centres, also in the pin table above). The parent reaches them either with M9 straps of its own lying on the stripes, in which case each copy's x origin must sit on the parent's M9 pitch of 21.6 um at the offset that puts each rail on its own straps, or from horizontal straps on the Pad layer through V9 vias, since the abstract leaves the Pad layer free.

The specification's static IR drop limit is 2% of the supply on each rail, and the drops of the block and the parent add. Sign-off measured the block with the macros counted at 8 mW for each RE bank, 5 mW for the estimate memory and 3 mW for the covariance memory.

Sign-off's static analysis of run 032, with the supplies ideal at the block's M9 pins, gives a worst drop of 11.2 mV (1.601%) on VDD and 9.3 mV (1.322%) on VSS, both at the supply pins of the covariance memory near the south edge. The block therefore leaves 0.40% on VDD and 0.68% on VSS of the 2% to the parent's grid. The drop of the M5 straps was the limit in runs 013 and 017 (VDD 2.22% and 2.41% at a clock buffer between the west memories), and the straps are now laid at a pitch of 5.4 um.

Power at TT comes from ``make power`` on the final netlist and SPEF, with the activity of the testbench's sustained one-PRB workload and of its idle window (runs/power-032.txt).

============================  ========  =========
Window                        Idle mW   Load mW
============================  ========  =========
Standard cells, internal      2.556     42.454
Standard cells, switching     1.113     23.716
Standard cells, leakage       0.159     0.121
Standard cells, total         3.829     66.291
============================  ========  =========

The idle window keeps the clock running with the block started and no traffic, and the standard cells then draw 5.8% of their full-load power. The memories are counted at the specification's figures, 8 mW for each RE bank, 5 mW for the estimate memory and 3 mW for the covariance memory, 40.0 mW in all, which makes 106.3 mW at full load. Sign-off's power check read 124.13 mW. The clock tree takes 15.90 mW of the full load (run 020: 12.0 mW), since its leaves now hold 16 sinks within 20 um, which keeps every register clock edge under 60 ps at TT.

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

What was run
------------

On the final database of run 032, by ``make signoff`` at commit 47a1a3b in an empty build folder, which repeated the figures, worst paths and routed picture of runs 030 and 031 (runs/032-release-build.rst):

- ``make views`` and ``make check-views``, which read back all 11 views and found the 155 ports in agreement.
- The whole sign-off (runs/032-signoff.txt, figures in runs/signoff.csv), which ended SIGNOFF PASS with 27 checks passed; lock had nothing to compare in the clean checkout, and the release run judged it. Its DRC deck ran on 122 of the die's 609 windows, the fifth that the command checks on a die of this size, and every recorded run drew the same windows, so the DRC result covers those windows only. The IR drop and port skew figures above come from it, and the worst paths of each mode and corner are in runs/032-paths.txt.
- ``signoff run signoff/pucch_rx.toml --release`` on the same build, for release 1.1.2, which ended SIGNOFF PASS with 29 checks passed, lock among them (runs/032-release.txt).
- ``make power``: gate-level build, the ``test=workload`` run at 941 ps and power at TT for both windows (runs/power-032.txt). The check's failing inputs (scripts/power/negative.sh) all failed as they must.
- ``make clock-insertion`` at SS, TT and FF (runs/032-clock-insertion.txt), and ``make scan-shift``, which shifted data through all eight chains without a mismatch.

Release 1.1 changes the RTL of combining and ingress, so its netlist, placement, tree and routes are new. The pin table was made by ``python3 scripts/pins_table.py --update`` on run 030's LEF. Every pin keeps its edge, but the flow's pin placer sets the positions and the choice between the edge's two layers in each build, so against release 1.0.1 the ingress pins moved about 8 um north on the west edge, the egress pins about 6 to 8 um north on the east edge, rst_n and scan_out moved along the south edge, and several pins changed between M4 and M6. Release 1.1.1 leaves the netlist as it was, and its LEF equals release 1.1's byte for byte. Release 1.1.2 changes only the bench and repeats their figures and routed picture; its LEF was not compared with theirs. A parent must take the LEF of the release it uses in place of 1.0.1's.

Nothing was run at the level of the accelerator: neither the parent's tree against the block's insertion delay, nor four copies timed together, nor the drop of the parent's grid. Power was measured at TT only, from a run without cell delays, so glitch power is left out. The memories' power and the arrivals at their clock pins rest on typical-only views and are estimates.

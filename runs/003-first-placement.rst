Run 003: first placement and global route
=========================================

The RTL was synthesized again after pucch_chol gained its Booth multipliers, and the flow ran through global routing (``make groute``) with timing-driven global placement. design.json did not yet list rtl/pucch_chol_booth.sv, so the file list was given to make on the command line. The netlist has 114,161 cells and 15,658 um² (pucch_chol 27,138 cells, pucch_search 36,934). With 18,550 scan flops swapped in, the core is 274.3 x 194.7 um (die 278.6 x 199.0 um) at 45.97%.

Timing is at the SS corner with 5% OCV. The clock is ideal with the planned 300 ps of insertion delay, and the setup uncertainty is 88 ps (28 ps, 30 ps of skew and 30 ps of OCV on the tree).

==================  ===========  ===========  ===========
Figure              Netlist      Placement    Global route
==================  ===========  ===========  ===========
WNS (ps)            0.0          -344.0       -346.4
TNS (ns)            0.0          -56.7        -124.8
Worst hold (ps)                  -4.1         -3.3
Instances                        118,280
Utilization                      46.4%
East band density                38.6%
Overflow                                      0
Wire length (mm)                              863.7
==================  ===========  ===========  ===========

The worst paths all start at one register of pucch_regs whose name synthesis dropped (regs.cell_0 or regs.cell_1, clocked by regs.gate) and cross three units without a register::

  regs.cell_1/QN (SDFHx1)           358.2
  ingress.cell_80/Y (AND2x2)         633.1
  sched.cell_6/Y (AO32x1)            907.2
  ingress.cell_160/Y (AOI21x1)      1129.1
  ingress.cell_62/Y (AO21x1)        1270.6
  sched.cell_110/Y (AOI21x1)        1466.2
  sched.record_write[2]/D           -344.0 slack

Each hop between the units costs 90 to 140 ps of wire. The path ends at sched.record_write, sched.records[*].entry_gate, sched.record_count and ingress.pilot_load_floor, so the handshake between pucch_regs, pucch_ingress and pucch_sched needs a register before the floorplan can close it. The next group of failing endpoints lies in pucch_search. Hold misses of 3 to 4 ps are on the s_axis inputs against an ideal clock and belong to the hold repair after the clock tree.

The units settled where the floorplan intends. The table gives the middle 80% of each unit's cells as fractions of the core width (west to east) and height (south to north).

=============  =======  ===========  ===========
Unit           Cells    x            y
=============  =======  ===========  ===========
pucch_ingress    2,360  0.01..0.21   0.67..0.88
pucch_seqgen     3,028  0.05..0.29   0.47..0.55
pucch_chest     14,766  0.04..0.29   0.12..0.65
pucch_regs       9,025  0.17..0.63   0.44..0.73
pucch_rebuf        738  0.21..0.42   0.59..0.97
pucch_chol      24,966  0.32..0.81   0.14..0.44
pucch_combine   13,640  0.63..0.90   0.26..0.49
pucch_search    35,590  0.64..0.94   0.53..0.91
pucch_egress     1,489  0.55..0.98   0.86..0.93
=============  =======  ===========  ===========

Global routing has no overflow. M5 to M7 carry under 7% of the demand, so there is room for the long wires once the clock tree and timing repair are in.

Run time on 4 threads was 43 minutes: synthesis 4.6, floorplan 1, power grid 4, global placement 30, detailed placement 2 and global route 1.7. The one timing-driven pass of global placement rebuffers every net (107,000 driver pins) and takes most of it.

Fixes made while the flow was brought up
----------------------------------------

=================================================  ==================================================================  ====================================================
Seen                                               Cause                                                               Fix
=================================================  ==================================================================  ====================================================
detailed_placement ran over 10 minutes             It treats the 50% partial blockages of the pin channels as hard     The channels turn soft after global placement (4 s)
5,272 supply pins unconnected after placement      The repair buffers of timing-driven placement join no supply net    global_connect after global placement and repair
scan_en slew of 44 ns at 18,000 loads              The SDC holds scan_en by case analysis, so repair leaves it alone   The flow frees scan_en before repair
Search padding reached 3,981 of 36,934 cells       Cells that ABC names get no unit prefix in the netlist              Synthesis renames each unit's cells with its prefix
Two timing-driven passes took about an hour        Each pass rebuffers the whole netlist                               One pass, and none in CI
=================================================  ==================================================================  ====================================================

Not run: clock tree, timing repair, hold at the FF corner and signoff. The scan chains are not stitched, so the floorplan check lists them as a failure.

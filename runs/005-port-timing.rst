Run 005: port paths after placement
===================================

The port paths of the placed database of run 003 (build/flow/4_place.odb) were timed in OpenSTA at SS with the flow's libraries, the committed SDC and placement parasitics, as in the placement stage: ideal clock with 300 ps of insertion delay on the registers, 88 ps of setup uncertainty and 5% OCV. The port budgets count from the mean clock arrival at the registers (``at_mean_arrival``), which before the tree is the ideal latency, so the insertion delay is not part of the 376 ps and 518 ps budgets.

=========================================  ==========================================  ==========
Path                                       Through                                     Slack ps
=========================================  ==========================================  ==========
reset_sync.second_stage to m_axis_tvalid   reset gate egress.cell_48 (NOR2x1)           +15.1
egress.m_axis_tdata[36] to its port        output register, one buffer                  +55.7
reset_sync.second_stage to s_axis_tready   reset gate at the port                       +60.7
m_axis_tready to egress.out_valid          two gates                                   +119.1
s_axis_tdata[40] to ingress.port_beat[40]  input register                              +378.4
=========================================  ==========================================  ==========

Every port meets its budget. The tightest is the reset gate on m_axis_tvalid: the synchronized reset leaves pucch_rst_sync at the south edge and crosses the die to the east edge through two repair buffers (129 ps in the NOR gate alone, which drives the long wire to the output buffer). Once the clock tree is built this path also carries the skew between the synchronizer and the mean arrival. If it fails then, a copy of the synchronized reset in a register beside the egress port removes the long wire from the path.

Not checked: hold on the ports at the FF corner, and any port path with a built clock tree.

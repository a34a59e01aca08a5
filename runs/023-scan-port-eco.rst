Run 023: ECO for scan_in[4] on run 022's routed database
=======================================================

Run 022's whole sign-off failed on one path and one port: scan_in[4] joins chol.loader.estimate[50]/SI, the first flop of scan chain 4, with no cell between. Sign-off's electrical check failed port_buffers on it, and hold on it missed by 24.1 ps at SS, 14.2 ps at TT and 9.6 ps at FF in both modes (runs/022-leaf-bounds-rebuild.rst). This run tried to mend both on run 022's routed database in the ECO stage, in a worktree of commit 32d33fc with a copy of run 022's build folder. It was stopped in the ECO's detailed route and has no final database.

Capture side of the hold path
-----------------------------

The swap ECO swaps cells of a data path to slower versions, and this path has none. Sign-off's shift mode counts the scan port budget from a mean register clock 14 ps earlier at SS (12 ps at FF) than the flow's session, so the flow read the path at -10.3 ps at SS and +2.7 ps at FF where sign-off read -24.1 and -9.6 ps. The capture flop's clock comes through eight cells of chol's tree: the leaf, three levels of buffers, the root buffer, the clock gate and the leaf of the free tree that feeds it.

The ECO now clocks the capture side earlier (flow/scripts/eco_swap.tcl, commit dee6696): the flop goes to RVT, whose SI hold time is shorter, and then the cells of its clock path go to SLVT one at a time from the leaf up, until the path has ``ECO_CAPTURE_MARGIN_PS`` (30 ps) in the flow's session, stopping below a cell that clocks more than a quarter of the registers. A swap is taken back if setup falls below its floor or another path's hold below this one. The ECO's report on run 022's database (5_eco.txt)::

  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: chol.loader.estimate[50]$_DFFE_PP_ to SDFHx1_ASAP7_75t_R, slack -10.3 to -4.1 ps, setup 11.9 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_leaf_238_chol.clock_gate.gated_clk to BUFx12_ASAP7_75t_SL, slack -4.1 to 3.0 ps, setup 11.9 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_5_5_0_chol.clock_gate.gated_clk to BUFx12_ASAP7_75t_SL, slack 3.0 to 9.6 ps, setup 12.0 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_3_1_0_chol.clock_gate.gated_clk to BUFx12_ASAP7_75t_SL, slack 9.6 to 12.4 ps, setup 7.7 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_1_0_0_chol.clock_gate.gated_clk to BUFx12_ASAP7_75t_SL, slack 12.4 to 13.9 ps, setup 7.9 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_0_chol.clock_gate.gated_clk to BUFx16f_ASAP7_75t_SL, slack 13.9 to 15.0 ps, setup 7.9 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: chol.clock_gate.gate to ICGx2_ASAP7_75t_SL, slack 15.0 to 17.0 ps, setup 7.9 ps
  capture side of chol.loader.estimate[50]$_DFFE_PP_/SI: clkbuf_leaf_20_clk to BUFx12_ASAP7_75t_SL, slack 17.0 to 19.6 ps, setup 7.9 ps
  swap ECO: 98 cells swapped, after setup 7.9 ps, hold 5.0 ps

The slack figure is the worse of SS and FF: at SS the path reached +35.4 ps and at FF +19.6 ps in the flow's session, which by the offsets above is about +21 and +7 ps in sign-off's shift mode. This was not confirmed by sign-off, since no final database was built from it.

Port buffer by a routed ECO
---------------------------

A second ECO script (eco_ports.tcl, commit 2a795a5) put a BUFx2 beside the pin of each input port that meets logic with no buffer, legalized it with every other cell locked, unrouted the port nets and the new nets, and ran global and detailed routing incrementally. It picked scan_in[4] and also scan_en, whose net reaches the AND gate at scan_out[0]; sign-off does not count scan_en, which its modes hold constant.

- The first try was killed by the kernel's out-of-memory handler at 39.5 GB, while run 022's sign-off ran beside it.
- The second try ran alone. The router took 5.3 GB once the guides were read and 44.8 to 47.4 GB within each iteration on 8 threads. Iteration 0 left 525 violations (18 min), iteration 1 left 524 (18 min), and iteration 2 stopped with ``[ERROR DRT-1231] Pin sched.record_store\[147\]$_DFF_P_/SE does not have access point``, on a net that the ECO had not touched.

The violations did not fall from one iteration to the next, so the router was not mending anything that the ECO changed; with two buffers it met the same wall as run 021's seven. The run was stopped there, since a further try would start again with that net unrouted and cost another 40 minutes or more.

Fix
---

The buffer now comes in the scan stage, before anything is routed (flow/scripts/scan.tcl, commit 7e2fde2): each scan_in port enters its chain through a BUFx2 placed beside the chain's first flop. The routed port-buffer ECO is removed. The capture-side swaps stay in the swap ECO for any other path that has no cell to swap.

Trial of the scan-stage buffer
------------------------------

``make groute`` in a clone of commit 7e2fde2, with a copy of run 022's build up to its tree database (4_cts.odb), so that the scan stage and everything after it ran again on run 022's placement and tree, on 8 threads:

==============================================  ==============  ==============
Figure                                          Run 022         Trial
==============================================  ==============  ==============
Hold endpoints / buffers after the tree         2,723 / 2,921   2,723 / 2,919
Setup / hold after repair (ps)                  +22.9 / +9.9    +22.9 / +9.9
Setup / hold before repair at global route      -207.4 / -31.1  -201.6 / -37.0
Hold buffers at global route                    369             481
Setup / hold after global route (ps)            +15.9 / +9.1    +16.5 / +9.9
Global-route overflow                           0               0
Global-route wire (m)                           1.066           1.066
==============================================  ==============  ==============

Every scan_in port now meets a buffer: scan_in[3] and scan_in[4] their own scan_in_buffer, and scan_in[0] and scan_in[7] a hold or wire buffer that repair put ahead of theirs. Detailed routing, the ECO, the final stage and sign-off were not run on it, so neither the port buffer item nor the hold figure of the path into chain 4 has been judged by sign-off.

Run 022: clean rebuild of main with bounded leaves, and its whole sign-off
==========================================================================

Run 020's whole sign-off failed only on clock slew at TT (15 of 21,170 register clock pins over 60 ps, up to 83.8 ps), and main's RTL had changed since its build (pucch_regs registers combine's scrambling states, ingress keeps copies of pilot_valid; commit d1dbe5d). This run rebuilds main from synthesis with a clock tree that keeps those pins under the limit, by ``make signoff`` at commit 317814b on 8 threads, with every stage made from the committed files.

Cause of the slew misses
------------------------

Run 021's record names the nets. A session at TT on run 020's final database and SPEF, and one on run 019's tree database with the placement's wire estimate, show three kinds:

- A register on a net that also drives the next level's buffers: chest.pushed on net4117, a net of the third level of the ungated tree that spans about 140 um (83.8 ps routed, 142.6 ps on the placement's estimate), and combine.soft_values[349] on the first net behind combine's output gate (72.3 ps routed).
- Dense leaves of 30 sinks: the leaves of regs' context gates span only about 8 by 5 um, but their routed wires took the farthest flops to 60 to 66.5 ps. The placement's estimate put them under 45 ps, so it misses about a third of the routed wire at such leaves.
- Leaf buffers far from some of their sinks: a third-level buffer of sched's gate clocked six registers 17 um away at 56 ps at TT on the placement's estimate, and a leaf of egress's gate three registers 18 um away at 63 ps, while their near sinks saw under 36 ps.

Fix
---

Commit 317814b changes the tree stage (flow/scripts/cts.tcl, flow/config.mk):

- Leaves of up to 16 sinks within 20 um, from 30 within 40 um.
- After the tree, every register on a net that also drives a buffer or a clock gate, and every register of a leaf whose clock edge exceeds 40 ps at SS on the placement's estimate (``CTS_LEAF_SLEW_PS``), moves to a BUFx12 of its own at the centre of the registers that move, fed from the same net.
- The ECO stage's clock slew split, whose detailed route reworks the whole block (run 021), acts only on pins over 58 ps at TT, 2 ps inside the limit, since sign-off's slew figure equalled the flow's to 0.001 ps on run 020.

The leaf bounds were tried on run 019's placement (the old RTL) with the placement's estimate at TT, before the build:

==================================================  ===========  ===========  ===========  ===========  ===========
Tree on run 019's placement                         Run 019      30 / 40 um   20 / 40 um   20 / 20 um   16 / 20 um
==================================================  ===========  ===========  ===========  ===========  ===========
Worst register clock slew at TT, estimate (ps)      142.6        60.7         63.2         56.2         56.2
Register clock pins over 45 ps at TT                41           39           9            10           6
Mean register clock at SS (ps)                      393.5        393.5        391.0        397.8        401.1
Register clock spread at SS (ps)                    339.3-466.5  341.2-443.3  340.8-439.2  342.9-457.5  344.6-459.2
==================================================  ===========  ===========  ===========  ===========  ===========

The four trials ran the tree stage with a first form of the fix, which moved only the registers above the leaves, and with the leaf bounds named (sinks / diameter), each in a scratch folder on 3 threads; run 019's column is its own tree. Moving the two registers above the leaves took the worst pin from 142.6 to 60.7 ps, and the tighter leaves took the count over 45 ps from 39 to 6, for 8 ps more mean insertion. What was left over 45 ps at 16 / 20 um was the sched buffer with six far registers, which the slew rule of the build now moves as well. A first form of that rule moved every register more than 12 um from its leaf buffer; on this build's placement it moved 967 registers on 347 nets, most of them at the ordinary edges of leaves 20 um wide, and was replaced by the rule on the estimated edge before the tree was kept.

Build
-----

Synthesis to placement (``make place`` at d7a4cd1, whose flow inputs equal those of 317814b up to placement): 118,586 cells (111,558 logic, 21,297 flops). Placement at SS with an ideal clock: WNS -1.8 ps, TNS -1.8 ps, hold -3.2 ps (4_place.txt), the same as the placement trial of the RTL change on 4 threads.

The tree (logs/4_cts.log, 4_cts_clock_groups.txt)::

   ungated registers 768 at 432.7 ps, gated 20535 at 412.9 ps, chain of 7 delay buffers at 22.8 ps: 1 taken out
   registers above the leaves: 1 on clknet_2_0_0_ingress.gate.gated_clk (7 branches) moved to clkbuf_regs_0
   registers above the leaves: 4 on clknet_leaf_16_egress.gate.gated_clk (0 branches) moved to clkbuf_regs_1
   registers above the leaves: 1 on clknet_3_5__leaf_chest.gate.gated_clk (7 branches) moved to clkbuf_regs_2
   registers above the leaves: 3 on clknet_3_6_0_clk_regs (3 branches) moved to clkbuf_regs_3
   registers above the leaves: 1 on clknet_3_4_0_clk_regs (7 branches) moved to clkbuf_regs_4
   registers above the leaves: 1 on clknet_3_3_0_clk_regs (6 branches) moved to clkbuf_regs_5
   registers above the leaves: 1 on clknet_1_1__leaf_regs.contexts\[4\].entry_clk (7 branches) moved to clkbuf_regs_6
   registers above the leaves: 1 on clknet_1_0__leaf_regs.contexts\[3\].entry_clk (11 branches) moved to clkbuf_regs_7
   registers above the leaves: 13 on 8 nets
   register clock arrival at SS: mean 412.4 ps over 21303 pins, memory target 362.4 ps
   all sinks                                         21303    358.7    413.6    490.6   131.9
   port registers: 137, -3.8 to +18.5 ps from the mean register clock of 413.6 ps, worst reset_sync.second_stage$_DFF_P_/CLK

The tree has 1,214 leaf buffers (run 019: about 700). The worst register clock slew at TT on the placement's estimate is 32.2 ps, with no pin over 40 ps. The six memory pins arrive at 358.7 to 371.0 ps at SS against a target of 362.4 ps.

==============================================  ==========  ==========  ===============
Figure                                          Run 019     Run 022     Report
==============================================  ==========  ==========  ===============
Hold endpoints after the tree                   1,567       2,723       logs/4_repair
Hold buffers after the tree                     2,128       2,921       logs/4_repair
Setup WNS before / after repair (ps)                        -142.2 / +22.9   4_repair_before.txt, 4_repair.txt
Hold buffers at global route                    362         369         logs/5_groute
Setup before repair at global route (ps)        -129.0      -207.4 (TNS -14.82 ns)  5_groute_before_repair.txt
Setup / hold after global route (ps)            +11.8 / +10.0  +15.9 / +9.1  5_groute.txt
Global-route overflow                           0           0           logs/5_groute
Global-route wire (m)                           1.046       1.066       logs/5_groute
==============================================  ==========  ==========  ===============

Detailed routing and ECO
------------------------

Detailed routing converged in seven iterations (29,395, 3,423, 1,748, 41, 7, 7 and 0 violations) in 1 h 9 min on 8 threads, with a peak of 48.2 GB for the process (logs/resources.txt), against 47.5 GB in run 019. The peak is still at the machine's limit, and nothing else can run beside it. The log of run 023's ECO route, on the same database, shows where the memory goes: 5.3 GB once the guides are read, and 44.8 to 47.4 GB within each iteration on 8 threads, so the workers of the iterations take it.

The ECO stage (5_eco.txt)::

  extracted before the ECO: setup 11.9 ps, hold -10.3 ps
  port registers from -13.1 ps of the mean register clock of 387.2 ps
  round 1: 85 endpoints under the margin, 84 swaps, setup 11.9 ps, hold -10.3 ps
  round 2: 6 endpoints under the margin, 5 swaps, setup 11.9 ps, hold -10.3 ps
  round 3: 2 endpoints under the margin, 1 swaps, setup 11.9 ps, hold -10.3 ps
  swap ECO: 90 cells swapped, after setup 11.9 ps, hold -10.3 ps
  clock slew ECO: worst register clock slew 32.1 ps at TT, 0 nets with sinks over 58.0 ps

The one path that the swaps could not reach is scan_in[4] into chol.loader.estimate[50]/SI, the first flop of scan chain 4: the scan stage joins each scan_in port straight to its chain's first flop, and this path has no cell at all. In runs 019 and 020 hold repair had put a buffer on every scan_in path. In this build the path met the repair's 10 ps margin on the placement's and the global route's wires, so it kept none, and on the routed wires the chol leaf that clocks the flop came 32 ps after the port budget's reference at SS.

Sign-off
--------

``make signoff`` at 317814b (runs/022-signoff.txt, the whole log): **SIGNOFF FAIL**, 25 checks passing and three failing.

- clocks: the clock slew limit is met, 32.1 ps at TT at the worst of 21,297 register clock pins (combine.running0[58]), against 83.8 ps in run 020. The check failed only because the pending row for slew had nothing left under it; the row is removed.
- slack: setup passes at every corner in both modes (+11.9 ps at SS). Hold misses on the one path above, -24.1 ps at SS, -14.2 ps at TT and -9.6 ps at FF, in both modes. Sign-off's shift mode counts the scan port budget from a mean register clock 14 ps earlier at SS than the flow's session, so the flow read -10.3 ps.
- electrical: port_buffers fails on scan_in[4], a port that meets a flop with no buffer between.

Passing, among others: port skew at every corner (at most 32.5 ps against 47.05 ps at SS), static IR drop (VDD 1.59%, 11.2 mV; VSS 1.32%, 9.2 mV; both at the covariance memory), power 124.0 mW, die area 58,640 um2, drc, lvs, equiv, gatesim, routing and macros. Cell area 19,308 um2 and wire 0.825 m (runs/signoff.csv as recorded by this run).

The own checks of this build all pass: check-final 23 of 23 (eight chains of 2,661 and 2,662 flops), scan shift through all eight chains, xprop (620 cycles, no unknown), power (idle 3.837 mW against a full load of 66.125 mW of standard cells, 5.8%), check-views (11 views) and the failing cases of each. ``make clock-insertion`` (extracted wires):

::

   SS: registers 21297, mean 360.1 ps, earliest 317.5 ps (chest.least_im[1]$_DFF_P_/CLK), latest 444.0 ps (regs.context_dmrs1[611]$_DFF_P_/CLK)
   SS: memory clock pins 307.8 to 322.5 ps
   SS: port registers 137, -10.0 to 30.1 ps from the mean
   TT: registers 21297, mean 272.9 ps, earliest 241.1 ps, latest 339.1 ps; memory clock pins 237.5 to 247.3 ps; port registers -6.7 to 26.7 ps
   FF: registers 21297, mean 224.1 ps, earliest 198.2 ps, latest 280.8 ps; memory clock pins 197.7 to 207.4 ps; port registers -5.4 to 25.1 ps

Results
-------

==========================================  ===========================  ===========================
Figure                                      Run 020                      Run 022
==========================================  ===========================  ===========================
Worst register clock slew at TT             83.8 ps (15 pins over 60)    32.1 ps (none over 60)
Setup at SS (sign-off)                      +27.8 ps                     +11.9 ps
Hold (sign-off)                             +3.2 ps at FF                -24.1 ps at SS (one path)
Port registers from the mean at SS          -15.9 to +14.1 ps            -10.0 to +30.1 ps
Mean register clock at SS / TT / FF         336.8 / 254.6 / 208.9 ps     360.1 / 272.9 / 224.1 ps
Hold buffers (tree, global route)           2,128 + 362                  2,921 + 369
Detailed routing peak                       47.5 GB (run 019)            48.2 GB
IR drop VDD / VSS                           1.59% / 1.32%                1.59% / 1.32%
Power (sign-off)                            120.0 mW                     124.0 mW
Clock tree power at TT, full load           12.0 mW                      15.7 mW
Cell area                                   19,025 um2                   19,308 um2
==========================================  ===========================  ===========================

The tighter leaves cost clock power: the tree has 1,214 leaf buffers, and the clock group of the load window's report_power rose from 12.0 to 15.7 mW (runs/power-020.txt, runs/power-022.txt), while the idle share stayed at 5.8% of full load. The routed picture is runs/images/022-routed.png (flow/scripts/image.py on 6_final.def, signal layers M2 to M7).

The next step is run 023: the ECO stage on this routed database with a buffer at each input port that meets logic directly, and with the capture side of a path that has no cell to swap clocked earlier.

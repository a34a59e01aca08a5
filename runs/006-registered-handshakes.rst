Run 006: registered control handshakes and shorter arithmetic stages
====================================================================

Run 003 failed setup by 344 ps after placement. Its worst paths crossed pucch_regs, pucch_ingress and pucch_sched with no register, and the Cholesky engine and the search had stages over budget in synthesis already. The RTL was changed at the cause:

- the handshakes between pucch_regs, pucch_ingress and pucch_sched were registered (commit 4785f0d), and the egress output beats alternate between two slots fed from a staged beat (95975b1);
- the search takes one butterfly and one compare-select level per stage instead of two (bbf9eaa), which adds four cycles of latency and about 4,000 cells;
- the Cholesky loader, table look-up, weight normalization and ring grants got shorter paths (e67df26);
- ABC's delay target went from 620 ps to 500 ps, because its model has no clock-to-Q or derate and its 620 ps stages measured about 720 ps in STA.

The run is the synthesis of ``make ci`` from clean clones of commits 661fa7e and 9905e58 (SS corner, no wires, before the scan swap). Its stage table is build/flow/reports/1_synth_stages.txt:

=============  ==============  ==============  ==============
Unit           Run 003 (ps)    661fa7e (ps)    9905e58 (ps)
=============  ==============  ==============  ==============
pucch_ingress  833.8           527.5           507.8
pucch_regs     770.9           497.0           516.2
pucch_sched    797.0           361.9           369.4
pucch_seqgen   564.2           564.0           563.8
pucch_chest    663.4           578.6           552.5
pucch_chol     672.3           576.0           575.2
pucch_combine  653.8           640.6           559.5
pucch_search   725.2           560.9           565.3
pucch_egress   693.1           601.7           605.4
=============  ==============  ==============  ==============

At 661fa7e the netlist has 119,640 cells (112,357 logic cells) and 16,768 um² of standard cells, 8.6% SLVT. The search grew from 36,934 to 41,177 cells, the other units changed little. The bench passes all ten runs on this commit, and the sign-off of lock, design, bench and mutants passes.

Between the two commits, channel estimation and combining moved to 4:2 compressor trees, saturation detected beside the shifter and grant-independent issue logic, and egress got its port registers back at the pins behind a clock gate. At 9905e58 the netlist has 120,115 cells (112,729 logic cells), 16,889 um² and 7.7% SLVT, and the worst stage is egress.skid_valid at 605.4 ps, whose path starts at m_axis_tready with its 518 ps input budget. Not run on this netlist: timing-driven placement, and so no placed WNS that compares with run 003.

Run 010: reset synchronizer fixed beside m_axis_tvalid
======================================================

The reset gate on m_axis_tvalid (design review S6) missed by 117.6 ps after placement in run 008, because the synchronizer sat far from the east edge and four buffers of the reset tree stood between its second stage and the gate. This run tried to fix both synchronizer stages beside the m_axis_tvalid pin, 6 um inside the core, after the first global placement had placed the pins and before the timing-driven pass, so that the reset tree would be built from there. It started from the power grid database of run 009 in a scratch folder. The change was not adopted, and it is kept as runs/010-synchronizer-beside-the-port.patch, which applies to commit 30bb266 and later; ``make place`` then rebuilds this run.

Moving the two flops after global placement instead, in the placement stage, was tried first and gave -424.2 ps, because the reset tree that the timing-driven pass had built stayed rooted at the old place. A first attempt before global placement put the flops next to each other and failed legalization (DPL-0005), since repair sized the second stage up from x1 to x3 into its neighbour. With a gap of four widths it placed.

===========================  ==============  ==============
Endpoint after placement     Run 008 (ps)    Run 010 (ps)
===========================  ==============  ==============
m_axis_tvalid                -117.6          -78.2
chest.product_tag[1]         met             -30.5
Total negative slack         -344.7          -668.7
===========================  ==============  ==============

The gate now follows two tree buffers instead of four, but the second stage still drives the whole reset tree, so its clock-to-output is 107.5 ps and the gate is not at the root of the tree. The reset paths to channel estimation, at the far end from the east edge, lost about 30 ps. After the tree the worst path became the reset into the enable of the clock gate of chest.sum_gate (-257.1 ps against -137.7 ps for the worst path of run 009 at that point), because the gate's clock pin is early and the reset now crosses the whole die to reach it; repair had brought it to -15.4 ps when the run was stopped. The attempt therefore did not close S6, and it was not adopted. In run 009, without it, repair after the tree brought the gate to +9.8 ps on routing estimates.

The fix that remains is to give the port gates their own driver at the root of the reset tree, for example a buffer on the second stage's output that feeds only the gates of s_axis_tready and m_axis_tvalid and stands beside the egress pins, together with the synchronizer at the east end of the south edge.

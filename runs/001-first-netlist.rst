Run 001: first netlist of the full RTL
======================================

The first synthesis of the complete RTL (``make synth``, MASKS_PER_CYCLE = 1) gave 138,488 cells and 18,259 um² of standard cells, against the plan's estimate of about 55,000 cells and 7,000 um². The table is build/flow/reports/synth_cells.txt, counted on the flat netlist, so logic that one unit drives and no other reads is already removed.

=============  ========  ===========  ======  ===========  ========  ======
Unit           Cells     Logic cells  Flops   Clock gates  Area um²  SLVT %
=============  ========  ===========  ======  ===========  ========  ======
pucch_ingress     2,503        2,349     675            4     346.9     4.3
pucch_regs        9,809        9,034   3,404           13   1,556.0     3.9
pucch_sched       1,842        1,706     379            9     243.0     5.8
pucch_seqgen      3,203        3,028     559            4     453.5     6.5
pucch_chest      15,821       14,735   2,880           15   2,231.5     6.7
pucch_chol       50,993       46,838   4,254            1   6,312.6    30.1
pucch_rebuf         822          734       2            0      71.0     8.5
pucch_combine    14,548       13,636   2,189           39   2,078.5     6.5
pucch_search     37,355       35,994   3,980            1   4,723.8    12.0
pucch_egress      1,580        1,489     471            2     240.6     5.3
top                  12            3       2            0       1.3     0.0
total           138,488      129,546  18,795           88  18,258.7    16.5
=============  ========  ===========  ======  ===========  ========  ======

The Cholesky engine is four times its estimate of 13,000 cells, and chest, combine and the control units are each about twice theirs. The search (37,355) is above its range of 25,000 to 30,000. The logic cells stay under the 150,000 that the sign-off limits allow for the netlist, but the plan's floorplan figures no longer hold. Sized for 46% with the scan flops in, the core is 288.3 x 204.7 um (die 292.6 x 209.0 um) instead of about 210 x 150 um.

Timing of the netlist without wires (build/flow/reports/1_synth_stages.txt) shows stages above the 620 ps that synthesis should see:

=============  ========  =====================================================
Unit           Stage ps  Endpoint
=============  ========  =====================================================
pucch_chol        920.2  chol.update_unit.group_im[3][24]
pucch_ingress     907.7  ingress.data_index[4], from a register in pucch_regs
pucch_regs        777.6  regs.queue_count[2]
pucch_sched       773.1  sched.slot_pointer[0]
pucch_search      724.3  search.lanes[0].tree.odd_second_held[70]
pucch_egress      693.1  egress.m_axis_tdata[55]
pucch_chest       659.9  chest.normalize.clamped[10]
pucch_combine     653.8  combine.products.partial[1][155]
=============  ========  =====================================================

The worst path ends 22.9 ps short at 941 ps (TNS -187.4 ps) before any wire, scan flop or clock tree is counted, so these stages must be cut in the RTL before placement can meet the clock.

A trial at MASKS_PER_CYCLE = 2 (``make synth L=2``, into build/flow/L2) gave pucch_search 64,737 cells against 37,355, and 153,457 cells in all. pucch_chol changed between the two runs, so only the search figures compare. Since L = 1 is already far above the planned 50,000 cells, L = 2 brings the block no nearer to it.

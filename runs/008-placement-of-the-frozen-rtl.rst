Run 008: placement of the frozen RTL
====================================

The RTL of commit 5554947, with the Cholesky frame state registered (e91c193) and the sequence request counted free only when empty (5554947), was placed from a clean clone with ``make views THREADS=8`` (run 009 carries the same build on to GDS). Both changes answer paths of runs 007 and of the first placement of e91c193, which missed by 65.3 ps (chol.slot into the word registers) and 97.6 ps (seqgen.request_ready into the load enable of regs.in_data). This RTL is the one frozen in run 009.

The netlist has 119,998 cells (112,627 logic cells), 16,874 um² and 7.3% SLVT, and the longest synthesis stage is egress.skid_valid at 606.5 ps. The floorplan is 286.524 x 204.660 um at 45.96% utilization (build/flow/reports/2_floorplan.txt).

Placed timing at SS with the ideal clock estimate (build/flow/reports/4_place.txt):

.. code-block:: text

   tns max -344.7
   wns max -117.6
   worst slack min -6.7

=============  ===================  ==========  ==============================================
Unit or port   Violating endpoints  Worst (ps)  Path
=============  ===================  ==========  ==============================================
m_axis_tvalid  1                    -117.6      reset_sync.second_stage through the port gate
pucch_chest    2                    -26.7       chest.quantity[3] to chest.products.two[2][8]
pucch_chol     27                   -13.0       chol.first_slot to chol.word_im[2][37]
other units    0
=============  ===================  ==========  ==============================================

Against run 007 the total negative slack fell from 5.3 ns to 0.34 ns, the Cholesky miss from 65.3 ps to 13.0 ps and the regs path is gone. The one large miss is the reset gate on m_axis_tvalid (design review S6): the synchronizer was placed far from the east edge, and four buffers of the reset tree lie between its second stage and the gate, 170 ps of the 518 ps output budget. After the tree and repair (run 009) it is the only failing setup endpoint.

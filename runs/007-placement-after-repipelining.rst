Run 007: timing-driven placement of the re-pipelined RTL
========================================================

The netlist of run 006 (RTL of commit 9905e58) was placed with the timing-driven pass, scan flops swapped in, 5% OCV and the ideal clock estimate of 300 ps insertion delay, 30 ps skew and 28 ps uncertainty. The stages ran from an empty build folder with ``make place THREADS=8``. The die comes to 286.5 x 204.7 um for 45.98% starting utilization, against 278.6 x 199.0 um in run 003, because the cell area grew from 15,658 to 16,889 um².

The placed design misses by 65.3 ps, against 344.0 ps in run 003 (build/flow/reports/4_place.txt):

.. code-block:: text

   tns max -5314.9
   wns max -65.3
   worst slack min -1.4

Worst setup endpoints by unit after placement, from a script that asks for the worst path into each unit's flops:

=============  ===================  ==========  ====================================================
Unit           Violating endpoints  Worst (ps)  Path
=============  ===================  ==========  ====================================================
pucch_chol     over 200             -65.3       chol.slot[2] to chol.word_im[2][43]
pucch_regs     83                   -38.7       seqgen.request_ready to regs.in_data[44]
pucch_chest    1                    -11.8       chest.dmrs_context[1] to chest.sequence_state[50]
pucch_combine  7                    -7.3        combine.scrambling_context[2] to combine.running1[10]
other units    0
=============  ===================  ==========  ====================================================

Most failing paths start at chol.valid (134 of the first 2,000) or chol.slot (69). The slot counter was decoded in three levels (OR3, OR3, NOR2) into ``boundary`` and ``load``, which then select the next value of every word register of the working matrix, about 5,000 flop inputs, through five buffers of 500 ps. Commit e91c193 registers the first and last slot flags, ``running``, ``boundary`` and the per-age write enables from their next-state values, which takes the decode and the OR of the age bits out of the path. The pucch_chol unit bench and all ten top-level runs pass on that commit.

The regs path runs from seqgen's ready flag through the request and resource handshake into the load enable of the 64-bit input register. It was left to timing repair, because a registered ready would change the acceptance cycle of descriptors.

The hold miss of 1.4 ps (s_axis_tvalid into ingress.port_valid) is the ideal clock's hold uncertainty and is left to hold repair after the tree.

Not measured here: the placement of e91c193, which is run 008.

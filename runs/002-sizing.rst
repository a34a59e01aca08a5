Run 002: choice of MASKS_PER_CYCLE
==================================

The whole design was synthesized at L = 1 and L = 2 (``make synth`` and ``make synth L=2``, SS corner, before the scan swap), to set the number of masks the search handles per cycle. The rest of the netlist is the same in both runs, so the difference lies in the search alone.

=====  ==============  ============  ===========  ===================
L      Search cells    Total cells   Logic cells  Standard cells um²
=====  ==============  ============  ===========  ===================
1      37,355          138,488       129,546      18,258.7
2      64,737          153,457       144,244      20,163.2
=====  ==============  ============  ===========  ===================

Neither value comes near the planned 50,000 cells. L = 1 is the nearer and is kept. It also meets the 32 cycles per UCI of sustained one-PRB traffic exactly (``bench_uci_cycles`` 32 in the workload run), so L = 2 would buy nothing that the requirements ask for.

The planned size is corrected to about 115,000 cells. After the Cholesky engine was rebuilt with carry-save arithmetic the netlist came to 114,161 cells (107,221 logic cells, 15,658 um²): search about 37,000, Cholesky engine about 27,000, channel estimation about 16,000, combining about 15,000, registers and contexts about 10,000, and the other units about 10,000. The multiplier arrays are set by the rates: four 19x19 products a cycle in channel estimation, eight 16x15 in combining, and the equivalent of six 17x24 in the Cholesky engine. The sign-off limit for the netlist is 150,000 logic cells.

The L = 2 figures come from an earlier netlist whose Cholesky engine had 38,651 cells, and the L = 1 row of the table from one with 50,993. Not checked: placement or timing at L = 2.

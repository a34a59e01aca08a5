Run 015: RTL registers that the rtl check could not pair
========================================================

Sign-off's rtl check on run 012 found 835 of 22,485 next states differing from the RTL (832 differ, 106 undecided) and 353 RTL registers with no netlist partner, while equiv (final netlist against synthesis) and gate simulation passed. So synthesis had changed only states that the RTL never reaches. The causes were found in the synthesis log and in the rtl report's points.txt.

Causes
------

- chol.word_re, word_im and diagonal, no partner (270 and 72 bits). From age 1 on, the schedule reads the off-diagonal words only as 17-bit multiplier operands, words 2, 4 and 5 are never fetched at age 2, and a pivot slot that holds a table entry is read only in bits 19:0. Synthesis dropped the bits that nobody reads (``Removed top 7 bits (of 240) from wire ... word_re[1]``).
- chol words, pivots and operand registers that differ (466 and 68 bits). The schedule registered each control in a flop of its own, and many controls are asserted in the same slots, so synthesis merged their flops under one name (update_write_word[4] into scale_write[3], for example). Every differing register reads a control flop that is missing from the netlist. About 140 controls are never asserted.
- combine.z, products.real_sum and products.carry (96 bits). Bits 1:0 of a carry row are always zero. The memory pass removed lane 0 (``removing const-0 lane 0``), so each netlist carry flop took the name of the RTL bit below it.
- Eleven others: chest.read_word[63:60] (only the four 15-bit mantissas are read), low carry-save bits in chol.update_unit and chol.scale_unit that never reach a result.
- ingress.cell_0 to cell_2: Yosys recoded the state machines of ingress and chol to one-hot, and the new flops lost their names or took names that collide with the RTL's.

Changes
-------

The changes were kept out of the design in this run, because no routed build had them. They are kept as runs/015-rtl-register-names.patch (``git diff`` against commit a7b428a, without the pending list), which applies to a7b428a. Run 017 took them into the design (commit c542d31).

- pucch_chol: word and pivot registers only as wide as the schedule reads them. The schedule generator writes one flop for each distinct set of slots (56 flops), and every control is driven by its flop or tied low.
- pucch_chol units, pucch_combine, pucch_chest: the constant low bits and the unread fields are not held.
- synth.tcl: ``synth -nofsm``, so state machines keep the RTL's encoding.

Results
-------

The bench passes (10 of 10), and so do the unit tests of chol, combine and chest. A scratch sign-off run of rtl and equiv on a floorplan database built from the branch:

::

   PASS  equiv        6 of 6 items passed, 144 s
   FAIL  rtl          7 of 8 items passed, 1004 s
           fail pending/registers: nothing fails under the pending row pucch_rx:rtl:registers: remove the row
           note: not a full proof: 94 of 66854 compare points rest on 20000 random cycles (combine.products.two[15], ...)

The only failure is the pending row, which has nothing left under it. Synthesis gives 119,515 cells (21,582 flops, 16,848.8 um²) against 119,683 (21,588, 16,868.2 um²) in run 012.

Not checked: timing (no placement was run on the branch), about 600 constant flops that the check accepts (combine.products.partial bits, chest buffer bits and some chol Booth bits), and chol.rsqrt_unit.pair_stage[2], which no longer has a flop of its own name.

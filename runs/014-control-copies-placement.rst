Run 014: placement trial with copies of the chol and search controls
=====================================================================

Run 012 placed at -136.8 ps (TNS -7.55 ns) with 71 endpoints below -47 ps, the placed goal. Of those, 67 started at chol.first_slot and ran into chol.word_re and word_im of the first age, where ``load = staged && first_slot`` drove about 700 loads through six buffers and an OR3x1. One more ran from chol.first_slot into chol.channel, and three from search.current_decoded through ``issue.last`` into the take enable of about 800 soft-value registers (current_status, current_tag).

Changes
-------

The changes were not adopted in this run, because the trial did not reach the goal. They are kept as runs/014-control-copies.patch (``git diff`` against commit a7b428a), which applies to a7b428a; ``make place`` then rebuilds this run. Run 017 took them into the design (commit f7623b6) with the next steps named below.

- pucch_chol: ``load`` is a register of its own, loaded from the loader's next staged flag and the next slot, with kept copies per word (10 copies of 48 loads), per diagonal entry (4 of 24) and per channel quarter (4 of 32). first_slot is gone.
- pucch_search: ``issue.last`` is the register current_last, and the soft values move in 8 groups of 48 bits, each with its own waiting, active and last flags and its own take.
- synth.tcl: the copies get a keep attribute after ``memory_map``, and a count assertion checks all 43 of them. Without it, Yosys merged the copies into one flop. A register equal to a kept copy is still folded into it, so ``load`` is kept too.

Results
-------

The bench passes (10 of 10). The controls are fixed: the chol copies have +329 to +448 ps of slack and search's current_status +394.5 ps. The placement as a whole is worse, because other endpoints now miss by more.

=========================  =========  ===========
Placement at SS            Run 012    Run 014
=========================  =========  ===========
Cells (synthesis)          119,683    120,236
Area um² (synthesis)       16,868.2   16,912.2
WNS ps                     -136.8     -166.4
TNS ns                     -7.55      -11.55
Endpoints below -47 ps     71         103
Worst hold ps              -2.7       +5.8
=========================  =========  ===========

The 103 endpoints fall in three groups:

- regs.in_first into regs.load_floor and load_shift, queue_new, queue_entry, fault_q and egress.ack_store (33 endpoints, worst -166.4 ps, -17.4 ps in run 012). in_first drives one BUFx6f with 68 loads, then nine levels of status and write decode.
- regs.queue_count[2] into queue_entry and the queue fields (63 endpoints, worst -92.8 ps), through queue_full, enqueue, accept_ok, resources and done into queue_push, which ends on a BUFx2 with 26 loads.
- chol.update_two_im[6] into update_unit.partial_re and partial_im (7 endpoints, worst -55.5 ps), a Booth digit that drives 41 loads through a BUFx2.

pucch_regs was not changed, yet its path moved by 150 ps. This is the same spread from one placement to the next that run 011 (-91.7 ps) and run 012 (-136.8 ps) showed on the same RTL: control nets with many loads, left at the drive strength that synthesis chose, land wherever placement puts their loads.

Next
----

A kept copy of in_first for the control decode, a registered queue_full computed from the next count, copies of the push select per queue entry, and copies of the update digit registers per half of the partial-product rows. Each needs a new placement to judge. Not run: clock tree, routing, sign-off.

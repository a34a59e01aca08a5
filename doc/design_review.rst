Design review
=============

The plan was reviewed twice against the requirements, by reading. Each finding below gives the failing case, its severity, the fix taken into the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Searching the (32,11) superset for every K: at E = 16 bit a_0 gets a twin through a_10, and at E = 32 a word outside the (32,3) code can win.
     - Serious
     - Codewords with a nonzero bit at index K or above get the most negative metric, and soft values past E are zero. The LLRs for bits that E = 16 cannot separate are stated (both zero).
     - Run ``test=codes``: K = 3 to 11 at E = 16, 32, 64 and 512, with a directed out-of-code case
   * - R2
     - DMRS sequence ready 12 cycles after the first pilot of a one-PRB allocation, giving 38 cycles per UCI.
     - Serious
     - Start states of every symbol are computed when the descriptor is queued, and chest delays raw DMRS REs by at least 16 cycles.
     - Run ``test=workload`` (``uci_cycles``), run ``test=hopping`` at starting PRB 274
   * - R3
     - Scrambling taken from the newest descriptor instead of the allocation's own.
     - Serious
     - Scrambling states are kept in the allocation context, and combining looks them up by context index.
     - Run ``test=hopping`` with different n_RNTI and n_ID on consecutive UCIs
   * - R4
     - Cholesky engine slower than one PRB-hop per 24 cycles for 16 PRBs, two symbols and hopping.
     - Serious
     - The engine interleaves several problems to accept one PRB-hop every 24 cycles.
     - Run ``test=large``, ingress stall cycles during data must be zero
   * - R5
     - Data paired with descriptors by count, so a rejected descriptor shifts every later pairing.
     - Serious
     - A rejected descriptor stays queued as a placeholder, and data without a descriptor is discarded with a result under tag 255.
     - Run ``test=errors``
   * - R6
     - Ports accept beats in the first edges of reset.
     - Serious
     - From the cycle in which the synchronized reset is asserted, one gate at each port holds s_axis_tready and m_axis_tvalid low.
     - Run ``test=reset``
   * - R7
     - Clock gates closed during reset, so gated registers never reset.
     - Serious
     - The synchronized reset is ORed into every gate enable, and the minimum reset pulse is eight cycles.
     - Run ``test=reset`` (reset while idle with a descriptor queued), four-state simulation after reset
   * - R8
     - Stage budget without flip-flop cost and skew.
     - Serious
     - Budget of 718 ps after routing and about 620 ps in synthesis.
     - Placed timing at SS with scan flip-flops, clock gates, OCV and uncertainty (``runs/``)
   * - R9
     - Combining starts only after the whole allocation is received.
     - Serious
     - Combining of a PRB-hop starts once its weight is written, in the bank cycles that ingress leaves free.
     - Run ``test=mixed``
   * - R10
     - Floorplan crowds the centre and the east band.
     - Serious
     - Bank row at 0.1 to 0.6 of the width, east band of about 84 um for the search.
     - Placement density map and global-route overflow (``runs/``)
   * - R11
     - Covariance ring reserved whole at admission.
     - Minor
     - Entries are taken one PRB-hop at a time.
     - Run ``test=large``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A full descriptor queue either stalls ingress, which deadlocks because the entry frees only when data arrives, or refuses a descriptor without a placeholder, which shifts every later pairing.
     - Serious
     - The queue holds four entries. A descriptor that finds it full is refused and counted, every later descriptor is refused while the count is not zero, and each data packet that finds the queue empty decrements the count and gets an ``OVERFLOW`` result.
     - Run ``test=errors`` (overflow case)
   * - S2
     - After a reset with the front end one descriptor ahead, old data packets pair with new descriptors and decode under a valid tag.
     - Serious
     - After a reset the block is closed until a start packet, which the front end sends only after all data of earlier descriptors.
     - Run ``test=reset`` (slip case)
   * - S3
     - A short two-symbol packet leaves ring entries open and blocks every later result.
     - Serious
     - Ingress completes a short packet with zero samples, so the allocation passes the whole pipeline and releases its entries, and the result is ``SHORT``.
     - Run ``test=errors`` (short two-symbol packet followed by good traffic)
   * - S4
     - Four RE slots are held about 131 to 140 cycles each for one-PRB allocations, giving 33 to 35 cycles per UCI.
     - Serious
     - Each bank holds two slots of 128 words, eight in all, and only allocations of more than 128 data REs take a whole bank.
     - Run ``test=workload`` (``uci_cycles``)
   * - S5
     - The second beat of a descriptor cut by reset is taken as a register write.
     - Serious
     - Bit 63 is set only in the first beat of a configuration packet, and a packet that starts without it is discarded with ``BAD_FIRST``.
     - Runs ``test=reset`` and ``test=errors``
   * - S6
     - The egress output budget was counted from the clock pin, leaving no room for the clock insertion delay, and the reset gate on m_axis_tvalid adds the reset's wire.
     - Minor
     - Port budgets count from the mean clock arrival at the block's registers, so the insertion delay is not part of the 518 ps, and the skew of the port registers against that mean is held by sign-off. The reset gate path was the tightest port path: on the frozen RTL it missed by 117.6 ps after placement, and fixing the synchronizer beside the pin was not enough (-78.2 ps). Fixed in the flow: the synchronizer's second stage now drives one buffer for the gates of m_axis_tvalid and s_axis_tready and one for the rest of the reset net, so the gates sit at the root of the reset tree; after placement m_axis_tvalid meets with 1.9 to 23.4 ps and s_axis_tready with 51.2 to 142.3 ps over three placements.
     - Port paths after placement (runs/005, runs/008), after repair (runs/009), synchronizer placement (runs/010), own reset driver (runs/011)

Closure findings
----------------

These findings come from the reports of routed builds and their sign-off runs, not from reading the plan. Each names the run that showed it and the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Clock gates inside chest, combine and seqgen hung behind their unit's gated clock, two gates and two subtrees deep, and the tree builder delayed every other register to match them. Run 017 had 454.6 to 693.0 ps of insertion at SS (plan about 300 ps) with up to 23 levels, and repair put 10,148 hold buffers on 4,273 endpoints.
     - Serious
     - Every finer gate takes the free clock with the unit's registered enable ANDed into its own, so every gated register is one gate below the root. Leaves of up to 30 sinks within 40 um.
     - Run 019 (4_cts_clock_groups.txt): registers 339.3 to 466.5 ps at SS on placement parasitics, 7 to 12 levels, 2,490 hold buffers on the way to detailed routing. Run 020's sign-off: hold passes at every corner in both modes (+3.2 ps at FF)
   * - C2
     - The tree builder put the six memories on a tree of their own, and once hung on the register tree they were its latest sinks (run 017: 40 to 110 ps after the registers), so hold repair strung buffers on every memory input.
     - Serious
     - The memory clock pins leave the clock net before the tree is built and take a tap of the ungated tree afterwards, chosen in timed rounds so that each pin sees the mean register clock less 50 ps at SS.
     - Run 019: memory pins 41 to 55 ps ahead of the mean register clock at SS (logs/4_cts). Run 020's sign-off: hold passes, and the memory pins arrive 23 to 43 ps ahead of the mean at SS (``make clock-insertion``)
   * - C3
     - A memory clock buffer placed beside its tap drove the long wire straight into the 25 fF pin: up to 300 ps of clock edge at the memory pin at SS on run 019's first tree trial.
     - Minor
     - A second buffer (BUFx12) at the memory pin.
     - Run 019: 4_cts_clock_groups.txt and sign-off clocks
   * - C4
     - The ungated registers, the ingress port registers among them, came late of the gated ones, since the tree builder's model of its delay chain misses the long last stage of the ungated tree. Run 017's sign-off: port registers up to 58.8 ps from the mean register clock at SS, against 47.05 ps.
     - Serious
     - The flow takes every other buffer out of the delay chain until the ungated mean meets the gated mean, and a leaf that clocks a port register more than 20 ps late gets a timed tap of its own.
     - Run 019: port registers -6.4 to +13.6 ps from the mean at SS on placement parasitics, but -44.1 ps on the extracted wires (C14). Run 020's sign-off: port skew passes at every corner
   * - C5
     - A leaf of ingress's gated clock had 14 sinks spread from x = 16 to 122 um across the west memories: 159.6 ps of clock slew at TT at ingress.entry_status[0] in run 017, against 60 ps.
     - Serious
     - Leaves bounded to 40 um, and every gated register on the register tree one gate below the root (C1).
     - Sign-off's clocks check on run 019, not yet run
   * - C6
     - Static drop of VDD 2.22% (run 013) and 2.41% (run 017) at a clock buffer in the channel between the two west memories, where the nearest M5 strap fell inside a macro halo and was left out, 9 um of M2 rail away.
     - Serious
     - M5 straps at 5.4 um in place of 10.8 um, so that no cell is more than about 3 um of rail from a strap.
     - Run 020's sign-off: VDD 1.59% (11.2 mV) and VSS 1.32% (9.2 mV), both at the covariance memory's supply pins
   * - C7
     - pucch_chol wrote the channel h into bits 255:128 of each estimate entry from three channel registers that no unit read (survivor 102 of the draw on commit f7623b6).
     - Minor
     - The registers, their load copies and the field are removed (516 flops). The engine writes zeros, which its unit bench checks.
     - Unit bench of pucch_chol, mutants in CI, run 019 synthesis
   * - C8
     - The floorplan sized the die from each synthesis, so run 017's die (58,795 um²) left the outline fixed at RTL freeze and failed the die-area goal.
     - Minor
     - The die is set to 286.524 x 204.660 um in flow/config.mk.
     - Run 019's floorplan (2_floorplan.txt, ``make check-floorplan``). Run 020's sign-off: the die-area goal passes at 58,640 um²
   * - C9
     - clk entered at x = 47 um, and the tree spent about 90 ps of wire on the way to its root (run 017). The moved pin was then placed with its shape centred on the die edge, half outside the die.
     - Minor
     - clk enters the south edge at x = 150 um, with its shape starting at the edge.
     - ``make check-floorplan`` (failed on the first placement of run 019, passes since), run 019 tree
   * - C10
     - Detailed routing peaked at 47.6 GB on 12 threads, the buffer ECO ran out of memory beside other runs, and the Makefile's default of 4 threads was not what the recorded runs used.
     - Minor
     - THREADS is pinned to 8, and every stage records its peak memory and time in logs/resources.txt. The router keeps every worker of a batch until the batch ends, at any thread count, the rails' 4.8 million V1 cuts took about 40% of that, and glibc kept what each batch freed (run 027), so the rails have one V1 cut every 0.54 um and detailed routing runs with jemalloc.
     - Run 019 peaked at 47.5 GB on 8 threads, and a clean rebuild of release 1.0 was killed at 49.0 GB (run 026). Runs 028 and 029: detailed routing peaked at 30.6 and 30.7 GB and no stage passed 36 GB (runs/028-resources.txt, runs/029-resources.txt)
   * - C11
     - A mutant that inverts the load condition of ``pilot_symbol`` in pucch_ingress survives, because it shows only when a DMRS RE waits three cycles or more while its symbol ends, and no run reaches that.
     - Minor
     - The testbench checks, under ``make sim`` and in CI, the symbol bit of every DMRS RE handed from ingress to channel estimation and that no DMRS RE waits while the symbol counter moves. The mutant still survives, with the reason in :doc:`verification`.
     - ``make sim`` (twelve runs), CI
   * - C12
     - The placed timing of run 019 misses the placed goal (-60.9 ps against -47 ps, TNS -636.5 ps) on combine.scrambling_context[1] to combine.running1[48]. Each bit of combine's context index drives about 230 selects of the twelve-entry context table in pucch_regs, across the die through three placement buffers (about 350 ps of wire and buffering). The selection takes about 265 ps more, and the selected states went straight back into combine's running states in the same cycle. A build whose clk pin sat 12 nm away placed at -26.7 ps on the same path.
     - Minor
     - pucch_regs registers the selected scrambling states beside the table, one cycle behind the index, behind a clock gate that is open while any context is taken. Combine loads them at least three cycles after its index changes, so the cycles at the ports are unchanged.
     - Placement of commit 1f01711 at SS with an ideal clock (4_place.txt and the flow's timing on its database): +60.0 ps from the index into the register and +597.6 ps from the register into combine.running. ``make sim`` with unchanged cycle counts, and CI's bench, mutants and coverage
   * - C13
     - With C12 fixed, the placement of commit 1f01711 placed at -82.0 ps against -47 ps (TNS -1,627.3 ps) on ingress.pilot_valid to ingress.pilot_sample[26]. The flop drove the enables of the 128 sample flops as well as the handshake into chest (22 fF, 165 ps from clock to output). Run 019 had the same flop 21.6 ps short into chest.entries[0].
     - Minor
     - pilot_valid has a kept copy for the enables of each half of the sample (see Control copies in :doc:`specification`).
     - Placement of commit a24c742: WNS -1.8 ps and TNS -1.8 ps, on the reset gate path to m_axis_tvalid (S6). The sample enables have +368.8 ps, ingress.pilot_valid to chest.entries +103.0 ps and the scrambling index +35.6 ps. Note that regs.queue_prb_last to ingress.write_bank went from -47.7 to +189.6 ps between the two placements with no change to its logic, so the figure of a single placement is not a stable measure of one path
   * - C14
     - The port taps were timed on placement parasitics, and on the extracted wires of run 019 the west ingress tap clocked 19 input registers 44.1 ps ahead of the mean register clock at SS. The same early clock missed hold into the ingress FIFO by 3.8 ps at FF. The swap ECO also passed its hold margin and setup guard in seconds to commands that take picoseconds, so both were zero.
     - Serious
     - The swap ECO measures the port registers on the extracted wires and puts each tap whose registers are more than 20 ps early, with its leaf, in RVT. The margin and the guard are passed in picoseconds.
     - Run 020: port registers -20.0 to +13.4 ps at SS on the flow's extraction, and sign-off's hold and port skew pass at every corner
   * - C15
     - Run 020's sign-off: 15 of 21,170 register clock pins over the 60 ps clock slew limit at TT, up to 83.8 ps. chest.pushed hung on a third-level net of the ungated tree that spans about 140 um, combine.soft_values[349] on the first net behind combine's output gate (72.3 ps), and the farthest flops of leaves of 30 sinks in regs' context gates saw 60 to 66.5 ps. A split of those nets in the ECO stage reworked the whole block in detailed routing and stopped three times on DRT-1231 (run 021).
     - Serious
     - The tree stage bounds leaves to 16 sinks within 20 um, and gives a BUFx12 of their own to the registers of nets above the leaves and to those of a leaf whose clock edge exceeds 40 ps at SS on the placement's estimate (13 registers on 8 nets in run 022).
     - Run 022: sign-off's clocks check passes clock slew at TT in both modes, 32.1 ps at the worst of 21,297 register clock pins (combine.running0[58]); the tree stage's log lists the moved registers
   * - C16
     - The scan stage joins each scan_in port straight to the first flop of its chain. In runs 019 and 020 hold repair had put a buffer on every scan_in path, but in run 022 scan_in[4] met the repair's margin before routing and kept none: sign-off failed port_buffers on it, and hold into chol.loader.estimate[50]/SI missed by 24.1 ps at SS (9.6 ps at FF), since the routed chol leaf clocks that flop 32 ps after the port budget's reference. The flow's own session read -10.3 ps, because it counts the scan port budgets from a mean register clock 14 ps later than sign-off's shift mode does.
     - Serious
     - The scan stage enters each chain from its scan_in port through a BUFx2 placed beside the chain's first flop (scan.tcl), so every scan_in port meets a buffer before routing whatever hold repair does; a port buffer added by an ECO on the routed database could not be routed (run 023). The swap ECO clocks the capture side of a path that has no cell to swap earlier: the flop to RVT, then the clock cells above it to SLVT from the leaf up, to 30 ps of hold in the flow's session.
     - Run 023: the capture-side swaps took the path from -10.3 to +19.6 ps in the flow's session on run 022's routed database, not judged by sign-off; the routed port buffer could not be routed. The scan-stage buffer passed a trial from the scan stage to global routing on run 022's tree (every scan_in port meets a buffer, setup +16.5 ps, no overflow). Runs 024 and 025, clean rebuilds with the scan-stage buffer: sign-off's electrical check finds no port without a buffer, and hold passes at every corner, +2.1 ps at FF at worst (scan_in[1]); run 025's whole sign-off ends SIGNOFF PASS

Findings after release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Combining started a PRB-hop once its weights were solved, and the weights depend only on the DMRS REs, which come before the hop's last data RE (subcarrier 11 of its last symbol). A source that paused about 143 cycles or more before that RE let combining read the bank word before ingress wrote it, and the result left with status OK and wrong LLRs (release 1.0.1). The fix of R9 had the same gap.
     - Serious
     - Ingress pulses as it writes the last data RE of a PRB-hop, padded REs of a ``SHORT`` packet included, and combine fetches a hop's weights only while the count of hops written but not yet fetched is above zero.
     - Run ``test=pauses``, which fails on release 1.0.1 with nine wrong LLR words in its five paused allocations
   * - F2
     - No bench run held combining's clock gate to the record in its output register. A ``busy`` term of pucch_combine changed from ``|| soft_valid`` to ``&& soft_valid`` closes the gate once combining is idle while its last record waits for the search, and the search then takes that record again each time it is ready. ``test=workload`` and ``test=errors`` reach this state only at their ends, where the copies wait in egress for a final status that never comes, so every run passed on the fault.
     - Minor
     - No RTL change: the design keeps the gate open. The bench run ``test=backlog`` sends allocations after a backlog in front of the search, and ``make faults`` checks that it fails on the fault.
     - Run ``test=backlog``: passes on the RTL; on the fault, the allocation with tag 0x1A and those after it leave with the result of tag 0x19 (``make faults``, in CI)

Verification
============

The top-level testbench ``pucch_rx_tb`` (``tb/pucch_rx_tb.sv``) drives the ingress port of one ``pucch_rx`` instance from a case file, applies back-pressure on the egress port, and compares every egress beat with the streams that the reference model (``model/pucch_model.py``) gives for the same packets. It judges the design at its ports. Under ``make sim`` it also checks the DMRS handshake inside pucch_ingress (see the ``pilot_symbol`` item under Not covered) and the scrambling states that pucch_regs registers a cycle behind the context index of pucch_combine. In every cycle in which combine loads them into its running states (``fetch_return`` and ``record_start`` with its clock gate open), they must equal the table entry of ``scrambling_context``, and each run prints the number of loads checked and fails when it is zero. The bench is written from :doc:`interface` and :doc:`specification`, and it is independent of the RTL.

Cases
-----

``model/gen_cases.py`` writes two files per run into ``tests/cases/``, with fixed seeds, so the files are reproducible and are committed with the generator. Each file begins with a comment line that names the generator. Both are plain text with hexadecimal fields, read by ``$fgets`` and ``$sscanf``.

The stimulus file ``NAME.stim`` has a header line (watchdog cycles, ingress stall limit, first and last result of the throughput measurement, cycles-per-UCI limit) and then one operation a line:

==========  ==================================  ==========================================================================
Operation   Argument                            Meaning
==========  ==================================  ==========================================================================
0  beat     gap, ``tlast``, ``tuser``           Offer one ingress beat after the given number of idle cycles
1  wait     cycles                              Hold ``s_axis_tvalid`` low
2  drain    acknowledgements, results           Wait until that much egress of the current reset segment has been taken
3  reset    length, trigger                     Pull ``rst_n`` low for the given number of cycles
4  mark     marker                              Open or close the stall window or the idle window
5  ready    percent, hold                       Set the egress ready pattern
6  hold     cycles                              Hold ``m_axis_tready`` low for the given number of cycles
==========  ==================================  ==========================================================================

The expected file ``NAME.expect`` lists acknowledgements and result beats in order, each with its reset segment, its ``tlast``, and for result beats the number of acknowledgements of the segment that must have left before the result header (the descriptor's own acknowledgement, and at least the ``RESET`` status).

Samples are synthesized, not recorded. Each allocation carries a random message through the (32,K) code, rate matching and scrambling into QPSK, with the DMRS on subcarriers 3m+1, a random four-stream channel per hop with a phase slope across the PRBs, one QPSK interferer 6 dB below the signal, and white noise 18 dB below it. Some allocations use other levels to reach the saturation and loading corners: near full scale, a few LSBs, and all zeros. The generator counts how many bits the model decodes wrongly, which only happens where the code cannot separate two bits (K = 11 at E = 16) or at the low SNR and extreme register cases. The model's LLRs are always the expected values, right or wrong.

Driver and monitor
------------------

The clock period comes from ``+period_ns`` (0.941 ns in sign-off). Every input of the design is changed on the falling edge, and every output is sampled there, so that no race with the rising edge is possible. ``s_axis_tready`` and ``m_axis_tvalid`` must come from registers for this to hold, which :doc:`interface` requires.

The driver offers beats with the gaps of the stimulus file and never withdraws a beat. The egress ready pattern is a pseudo-random draw from a fixed LFSR, held for a given number of cycles, and ``m_axis_tready`` is forced high during reset and in the first cycle after it, so that an egress access is offered there. A hold operation is counted down by the monitor, not by the driver, so the driver can wait on ``s_axis_tready`` while egress is held and the hold still ends.

A reset operation can be triggered in three ways:

========  ===========================================================================================================
Trigger   Behaviour
========  ===========================================================================================================
stream    ``rst_n`` falls while the source keeps offering beats. Up to two more beats can be taken before the reset takes effect, so the generator places this cut inside a data packet with enough beats left that the outcome (one ``NO_DESCRIPTOR`` result for the tail) does not depend on where the cut falls
egress    The ingress source pauses, the bench takes acknowledgements and one result header, holds ``m_axis_tready`` low to keep that result packet open, then resets. The tail of the ingress packet is offered from the first cycle of reset on
hold      The ingress source pauses and the reset starts at once
========  ===========================================================================================================

The bench models the two-stage synchronizer from the ports, so it knows the cycles in which the reset is in effect. Egress beats taken before that belong to the old segment, later ones to the new segment.

Checks
------

=============================  ==============================================================================================================
Check                          Rule
=============================  ==============================================================================================================
Acknowledgements               Every beat with ``m_axis_tuser`` high equals the next expected acknowledgement of the segment and has ``tlast``
Results                        Every beat with ``m_axis_tuser`` low equals the next expected result beat, including ``tlast``
Order                          A result header leaves only after the acknowledgements that it needs. The two kinds are otherwise free to interleave
Packet integrity               ``m_axis_tuser`` does not change inside a packet
Egress handshake               A beat offered with ``m_axis_tready`` low stays unchanged until it is taken, except when a reset takes effect
Reset segments                 After every reset the first egress packet is the ``RESET`` status. Output of a segment cut by a reset must be a prefix of the segment's expected streams, and a packet cut by the reset may end without ``tlast``
Ports in reset                 ``s_axis_tready`` and ``m_axis_tvalid`` are low in every cycle in which the synchronized reset is asserted
First cycle after reset        ``s_axis_tready`` is high in the first cycle after the synchronized reset ends
Completion                     At the end every expected beat of the last segment has been taken, and no further beat follows for 200 cycles
Ingress stalls                 In a stall window, cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low inside data packets, outside reset, do not exceed the run's limit. A stall window never opens while egress is held or its ready pattern is below 100%, and neither can be set inside a window
Cycles per UCI                 Between two given result headers of the last segment, the mean spacing does not exceed the run's limit
Watchdog                       A run ends with a failure after its watchdog cycles (three times the nominal length plus a margin), and every wait for egress or for a reset has its own limit
=============================  ==============================================================================================================

A run prints each mismatch with its cycle and the received and expected words, stops after 20, and ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. It also prints its longest ingress stall with the packet and beat where it occurred. A missing case file or a missing ``+test`` fails.

Runs
----

Every run starts with ``rst_n`` low for at least eight cycles and sends a start packet before its first descriptor, except where the run tests the closed block.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Plusargs
     - Contents
     - Review items
     - Interface rules
   * - ``test=shapes``
     - Every shape: 1 to 16 PRBs, one symbol, two symbols, and two symbols with hopping, with the hops at CRB 0 and at the top of the band (274 for one PRB). Random K and identities, two descriptors queued ahead of their data in some cases, and signal levels from zero to full scale. Ingress gaps on 12% of the beats, egress ready 60% and later 40% in runs of eight cycles.
     - None
     - Packets, data packets, pairing
   * - ``test=codes``
     - K = 3 to 11 at E = 16, 32, 64 and 512 with realistic samples, then eight directed cases whose best word in the (32,11) superset has a bit at index K or above set (the generator proves this with the model at K = 11), including the a_0 and a_10 twins at E = 16.
     - R1
     - Result packets
   * - ``test=errors``
     - Closed block (descriptor, data, write, start twice), a rejected descriptor between good ones, every field fault, a second hop that is ignored without hopping, the reserved tag, descriptors of one and three beats, a later beat with bit 63, several faults at once, configuration packets without bit 63 (one of them a descriptor, which must not be queued), reserved types, unknown addresses, writes and starts of two beats, an orphan packet, short packets of one and two symbols (from one beat long to 150 beats short), long packets (1 and 30 extra beats), later data beats with ``tuser`` high, and queue overflow, both with a full queue and with the count held while the queue drains. At the end, egress runs at 5% while twenty one-PRB allocations with short, long and whole packets arrive, four more descriptors are queued, and egress is held for 3,000 cycles while their data wait for RE slots. This fills the RE slots and the result path, so 15 decoded results wait for their headers at once.
     - R5, S1, S3, S5
     - Pairing and errors, status priority
   * - ``test=registers``
     - Writes between descriptors and while an allocation is in flight, extreme values of every register (``SOFT_SHIFT`` from -16 to 15, ``LOAD_FLOOR`` 0 and 4095, ``LOAD_SHIFT`` 0 and 15) with ignored upper bits and junk in ignored fields, writes to unknown addresses, and saturating and all-zero samples. It ends with eight one-PRB, one-symbol allocations whose DMRS is -1-j on every pilot. Each has one stream at full scale, in phase with the DMRS or turned by j, so that each of the eight channel parts in turn rounds to 2^15 in the Cholesky engine's loader and must saturate to 0x7FFF.
     - None
     - Configuration registers, channel saturation
   * - ``test=reset``
     - Writes before the start packet and their loss at reset, a stream reset inside a data packet, the slip case (descriptors A and B, data A cut by an egress-triggered reset with a result open, descriptor C and data B before the start packet, then new traffic), a reset between the two beats of a descriptor, and a reset while idle with a descriptor queued, whose data and an orphan packet after the start packet must get ``NO_DESCRIPTOR``.
     - R6, R7, S2, S5
     - Reset, closed block
   * - ``test=large``
     - Six back-to-back 16-PRB, two-symbol hopping allocations, hops alternating between CRB 0 and 259, no gaps, egress always ready. Figure ``large_stall_cycles``, limit 0. After the stall window the run drains, and egress is then held for 3,000 cycles while nine orphan packets, two more such allocations and six one-PRB, two-symbol allocations without hopping arrive. The orphan results fill the path to egress, so combining stops and no estimate entry is released. The estimate ring fills at the first one-PRB allocation, and ingress waits at a DMRS RE of the second until egress is released, which the run's longest-stall line shows as a stall of about 1,200 cycles inside a data packet. It is the only run in which ingress takes later REs while a DMRS RE waits, so an ingress that overwrites the waiting RE fails it. After the release, the last DMRS RE of the second one-PRB allocation waits two cycles in ingress while its second symbol ends (see Not covered).
     - R4, R11
     - Rates, shared resources
   * - ``test=mixed``
     - One 16-PRB, two-symbol hopping allocation followed by ten one-PRB, one-symbol allocations, no gaps, egress always ready. Figures ``mixed_stall_cycles`` (limit 92) and ``mixed_uci_cycles`` over results 2 to 10 (limit 32).
     - R9
     - Rates
   * - ``test=hopping``
     - Twelve back-to-back one-PRB, two-symbol hopping allocations at starting CRB 274, each descriptor directly ahead of its data, with new n_RNTI, n_ID, N_ID^0 and slot on every UCI. Figure ``hopping_stall_cycles``, limit 0.
     - R2, R3
     - Rates, sequences
   * - ``test=workload``
     - An idle window of 3,000 cycles after the start packet, then 160 back-to-back one-PRB, one-symbol allocations, each descriptor directly ahead of its data, egress always ready. Figures ``uci_cycles`` (results 16 to 159, limit 32), ``idle_start_ns``, ``idle_end_ns``, ``load_start_ns`` and ``load_end_ns``.
     - R2, R3, S4
     - Rates
   * - ``test=random``
     - 260 random steps with a fixed seed: allocations of 1 to 8 PRBs, runs of two to six queued descriptors (overflow included), field faults, writes to any address, short and long packets, orphans, configuration packets of any type and length with misplaced first bits, repeated start packets, and resets with the stream and hold triggers inside data packets followed by writes and data before the start packet. The egress ready pattern changes every 40 steps.
     - R5, R6, S1, S2
     - All of the above
   * - ``test=pauses``
     - Eleven allocations in which the source holds ``s_axis_tvalid`` low for 400 to 600 cycles inside the data packet, longer than the weight solve: before the last RE of a PRB-hop in a one-PRB one-symbol allocation, in a middle PRB of a four-PRB allocation, in symbol 1 of a two-symbol allocation without hopping and in both hops of two-symbol hopping allocations (once between the RE's two beats), then the same shapes paused before DMRS REs and other data REs, and pauses of 100 cycles. Four more packets pause before the last beat of short packets and before the last RE and the cut beats of long ones, and a plain allocation follows them.
     - F1
     - Source pauses
   * - ``test=backlog``
     - Twenty-four back-to-back one-PRB, one-symbol allocations, each descriptor directly ahead of its data, egress always ready. Ingress brings one every 26 cycles and the search needs 32, so records queue in front of the search, and the last one waits in combining's output register after combining has gone idle. After 300 quiet cycles one more allocation follows, then three back-to-back. Egress is then held for 800 cycles while six one-symbol allocations of one, two and four PRBs arrive, and after another 300 quiet cycles two more allocations follow. Every allocation after a backlog must get its own result.
     - F2
     - Result packets, rates

Every run also prints ``FIGURE cycles``. The stall limit of ``test=mixed`` follows from the rates: a 26-beat UCI is searched in 32 cycles, so ingress must wait six cycles per one-PRB UCI once the RE slots are full, and one search time is allowed for the large allocation ahead of them.

The idle and load windows of ``test=workload`` feed the power check. The idle window runs with the clock toggling, the block open and no traffic. The load window lies between the result headers over which ``uci_cycles`` is measured.

The loader of pucch_chol rounds the eight estimate sums of a PRB-hop (real and imaginary part of four streams) to 16-bit channel parts, and its loop gives every part its own saturation logic, so a mutant of one limit shows only when that part saturates. A part exceeds 0x7FFF only when its pilot products are within a few LSBs of their largest value, 2^16, where the rounding carry reaches the high bits. It never falls below -2^15, which is the part of the most negative sum. The stream must therefore be at full scale, in phase with the DMRS for a real part and turned by j for an imaginary part. In these allocations that stream dominates the combined value, and the limit 0x8000 in place of 0x7FFF reverses every soft value. Only the LLR of a_0 changes, which is zero for K = 11 at E = 16, so the eight allocations use K of 3 to 10. Survivor 12 of the draw on commit 6f3d3e1 forced the limit to 0x8000 for the imaginary part of stream 3 alone (bits 127:112 of the loader's ``channel``), while the run then saturated only the real part of stream 0. A copy of the RTL with the limit forced for any one of the eight parts fails ``test=registers``.

Combining's clock gate stays open while its output register holds a record that the search has not taken: ``soft_valid`` is a term of the enable ``busy`` in pucch_combine. At the end of a burst the last record waits there after combining has gone idle, so that term alone keeps the gate open. Without it the gate closes, the output register keeps its valid flag when the search takes the record, and the search takes the same record again each time it is ready, about every 32 cycles. The copies wait in egress for a final status, which only a later decoded allocation queues, so a run that ends there shows nothing at the ports: ``test=workload`` and ``test=errors`` end in this state. The next allocation leaves with a copy's result under the old tag. ``test=backlog`` sends allocations after such a backlog. ``make faults`` (tests/cases/faults/run.sh) puts the fault into a copy of the RTL, ``&& soft_valid`` in place of ``|| soft_valid`` at the end of ``busy``, where ``&&`` binds to ``slot_release`` alone, and checks that ``test=backlog`` fails on it: from result 24 on, the allocation with tag 0x1A and those after it get the result of tag 0x19, the last of the burst. The same run passes on the unchanged copy, and the other eleven runs pass on the fault.

Running
-------

``make cases`` runs the generator, and ``make sim`` (``tb/run.sh``) builds the bench with Verilator from ``rtl/*.sv``, ``tb/models/*.sv`` and ``tb/cells/*.sv`` and runs every case, or the cases named as arguments, with logs in ``build/tb/``. The build uses the options of sign-off (``--timing``, ``-O1``, unique initial values) and defines ``PUCCH_RX_RTL``, which sign-off does not, so the internal checks are compiled only here. ``make ci`` runs ``make sim`` after sign-off's bench. In sign-off each plusargs entry above is one run, with ``+period_ns=0.941`` added.

``make faults`` (tests/cases/faults/run.sh, also in ``make ci`` and ``make own-cases``) copies the RTL, the bench and the cases into ``build/own/faults/``, puts one fault into each copy, and builds and runs there the bench run written for that fault. Each entry names the file, the line, the text that must stand there once and its replacement, the verdict the run must give, and a text of its first mismatch. A control entry changes nothing and must pass. An entry whose text is not on its line, a copy with any other change, a wrong verdict or another first mismatch fails the script, which ends with ``fault cases pass`` or the count of wrong entries. The RTL of the checkout is not changed.

Checks outside the bench
------------------------

The following checks cover what sign-off does not measure. Each prints one verdict line, fails when it cannot run, and has failing inputs that ``make own-cases`` runs against it.

=======================  ===========================  =================================================================  ===================================
Check                    Command                      Rule                                                               Failing inputs
=======================  ===========================  =================================================================  ===================================
Floorplan targets        ``make check-floorplan``,    Starting utilization 46%, outline 1.4:1, macro positions and       A pin moved to the wrong edge,
                         ``make check-final``         orientation, keep-outs, pin edges, layers and tracks, supply pins  tests/cases/floorplan (SLVT
                                                      on M9, routed layers up to M7, SLVT share at most 35%, eight scan  cells, a broken chain, a wire
                                                      chains within 5% of each other. The flow's settings are held too:  on M8, a plain flop, the clk
                                                      utilization, aspect, layers, supply pins and ``SCAN_CHAINS`` at    pin off its track, and
                                                      8. In CI, before stitching, the scan flops of the placed database  ``SCAN_CHAINS`` at 7 in a copy
                                                      are split by the flow's own shares (flow/scripts/scan_shares.tcl)  of the settings, with and
                                                      into the planned chains, which must be eight within 5%;            without stitched chains; CI
                                                      ``make check-final`` walks the stitched chains                     runs the last two)
Scan shift               ``make scan-shift``          Eight chains traced from ``scan_in`` to ``scan_out`` through         tests/cases/scan
                                                      buffers, inverters and the scan_en gate, then shifted in
                                                      Verilator with ``scan_en`` high, each returning its input delayed
                                                      by its length with the chain's inversion
Four-state reset         ``make xprop``               Icarus on the synthesized netlist: ``s_axis_tready`` and            tests/cases/xprop
                                                      ``m_axis_tvalid`` known and low from the second edge after
                                                      ``rst_n`` falls, every control output known once the
                                                      synchronized reset ends, one RESET status packet per reset
Idle power               ``make power``               Standard-cell power at TT of the final netlist with extracted        tests/cases/power
                                                      parasitics, over the idle and the sustained windows of
                                                      ``test=workload``; idle at most 15% of full load
=======================  ===========================  =================================================================  ===================================

On the final database of run 032 (``make signoff`` of commit 47a1a3b in an empty build folder): the floorplan targets passed 24 of 24, ``SCAN_CHAINS`` among them, scan shift passed on all eight chains, the four-state reset simulation passed on the synthesized netlist, the power check gave 5.8% of full load, and in ``make own-cases`` every failing input failed on its item, the two ``SCAN_CHAINS`` cases of the floorplan check among them, and ``make faults`` passed its control and failed ``test=backlog`` on the ``busy`` fault at result 24. In CI's form (placed database, before stitching) the check passed 24 of 24, the planned chains among them, both ``SCAN_CHAINS`` cases failed on their items, and ``make faults`` gave the same verdicts (CI rehearsal at 47a1a3b).

Not covered
-----------

- Scan (``scan_en`` is held low and ``scan_in`` at zero). The scan shift simulation covers the chains.
- Unknown values. Verilator is two-state, and the four-state simulation after reset covers R7's unknown outputs.
- ``MASKS_PER_CYCLE`` of 2, because the bench does not override parameters.
- A reset pulse shorter than eight cycles, and ``rst_n`` edges near the rising clock edge.
- The exact beat at which a stream reset cuts ingress, which moves by up to two beats with the design's ready timing. Resets with the egress and hold triggers fix it.
- Internal arbitration and memory contents, which are visible only through result values, order and ``s_axis_tready``.
- Latency of a result, other than through the throughput and stall figures.
- Timing (R8) and floorplan (R10) items, which are covered by flow runs.
- Results held inside the block when a run ends. The completion check sees only the ports, so a result that waits in egress for a final status that never comes shows nothing in the quiet tail. Copies of a record left that way by a fault in combining's clock gate passed ``test=workload`` and ``test=errors``, whose loads end in that state; ``test=backlog`` sends allocations after it. Other states that hold a result inside the block at a run's end have not been searched for.
- Scan stitching in CI. CI judges the chains that the flow's shares (flow/scripts/scan_shares.tcl) give the placed scan flops. A change to the stitching in flow/scripts/scan.tcl that left those shares shows only in ``make check-final``, after the clock tree.
- The symbol bit of a DMRS RE that waits in ingress for three cycles or more while its symbol ends. A surviving mutant inverts the load condition of ``pilot_symbol`` in pucch_ingress, which then reloads from the symbol counter in every cycle in which ingress waits for the first beat of an RE and in every cycle in which a DMRS RE waits for channel estimation. An RE taken at once therefore keeps the right bit, and a waiting RE is passed on with the counter's value of the cycle before. The counter moves only on the second beat of subcarrier 11 of the last PRB, and ingress stops at a DMRS RE while the one before it waits, so only the RE on subcarrier 10 of the last PRB can see the change. With a beat in every cycle the counter moves at the end of the second cycle after that RE is offered, and the mutant passes the wrong symbol only if the RE still waits in the third cycle. The RE waits while the DMRS queue of channel estimation (four entries) still holds the subcarrier-10 RE of the PRB before, which starts once the covariance job ahead of it reaches quantity 14. That job is latest when the allocation before is a one-PRB, two-symbol allocation without hopping whose first-symbol job waits for an estimate entry. The full ring also holds ingress at a DMRS RE of the next allocation, and once the entry is given the second-symbol job waits about six cycles more for the diagonal word of the entry that it merges into. Counted from the restart of ingress, the subcarrier-10 RE of the next allocation's second symbol then waits two cycles. ``test=large`` contains this sequence. A simulation search over more than 2,000 generated sequences (full rings, held and throttled egress, queued descriptors, allocations of one to sixteen PRBs), with a monitor on the DMRS handshake inside ingress, found no longer wait at subcarrier 10 and no RE passed on with a changed bit, so the mutant is not seen at the ports. The testbench checks both conditions on the DMRS handshake from pucch_ingress to pucch_chest when ``tb/run.sh`` builds it, with ``PUCCH_RX_RTL`` defined. A run fails when a DMRS RE is handed over with another symbol bit than the symbol counter held at its first beat, or when a DMRS RE still waits at the handshake in a cycle in which the counter differs from its symbol, which can first happen in its third cycle of waiting. In the eleven runs other than ``test=pauses`` about 10,600 DMRS REs are handed over, and only the one RE of ``test=large`` described above is taken after the counter has moved, in its third cycle. No run reaches the condition, so the mutant still survives. Sign-off does not compile these checks, because it accepts no reference into ``dut`` and also runs the testbench on flat netlists, where these names do not exist.
- The fetch term of combine's count of written hops. The count steps down on ``fetch_return`` ANDed with combine's registered clock enable, and that enable is always high while ``fetch_return`` is, because combine is then reading. A mutant that drops the enable from that term is therefore equivalent and would survive if drawn. The short and long packets of ``test=pauses`` check only that the block carries on after them, since their results carry no LLRs that an early read could change.
- Saturation of covariance mantissas. For one symbol, R is a sum of outer products, so no part of an off-diagonal value exceeds the largest diagonal value, which is below 2^(13+e_R), and no rounded part exceeds 2^13. In the two-symbol merge, each stored first-symbol part is within 2^(e-1) of its exact value, where e is the first symbol's exponent, and the merged exponent is at least e. A rounded part of the merged sum is then at most 2^13 + 1 = 8193 in magnitude, so the ``sat_15`` limits of 16383 and -16384 are never reached. A surviving mutant drops the test of bits 14:0 from the upper limit of pucch_chest_normalize. That test decides only a shifted value of 0x7FFF, that is a part that rounds to 2^14, which needs a part of about twice the largest diagonal value, so the mutant changes no output. The estimate sums take another path (``sat_20`` of the exact value) and do not pass this normalizer.
- The full flag of the egress final-status queue, which has 16 entries. A decoded allocation's status is queued at its last RE and leaves with its result header. In between, the allocation holds an RE slot (eight of them) or sits in combining (one draining, one output register), in the search (input register, two UCIs in the pipeline, result register) or in the egress result register. At most 15 statuses are therefore pending, and the flag, which clears at 16, never does. A mutant that holds it high differs only at 16 pending statuses and survives. The last stretch of ``test=errors`` keeps 15 statuses pending for most of its hold, and a status queue that loses an entry at that depth fails it.
- The test enable of the clock gates. ``scan_en`` is held low in every run, so a test enable stuck high only opens a gate in cycles in which its enable is low. Where the gated registers are not read in those cycles, this changes power alone. A surviving mutant holds the test enable high at the operand gate of pucch_chest_products, so the operands load in every cycle. A product is used only when the tag issued with its operands reaches the end of the four-stage pipeline, so the extra loads change no product that is used and raise the power under load only.
- Bits 255:128 of an estimate entry, which the Cholesky engine writes as zeros. Combining reads only the weights and sigma (bits 127:0), and channel estimation reads only sums that it wrote itself, before the engine's write, so these bits never reach a port. The engine used to write the channel h there, kept for each problem in three 128-bit channel registers that moved along with it and were loaded by four copies of the load flag. Nothing read them, and a mutant that held those copies low survived (survivor 102 of the draw on commit f7623b6). The registers, their load copies and the h field are removed, 516 flops in synthesis, and the engine keeps h only as the right-hand side of the solve. The unit bench of pucch_chol checks the zeros.

Specification
=============

pucch_rx receives NR PUCCH format 2 on four beam-space streams and decodes 3 to 11 bits of uplink control information (UCI) per allocation. It estimates the channel and the residual interference covariance on the DMRS, solves per-PRB interference-rejection combining (IRC) weights with one shared Cholesky engine, combines the data REs, and searches all codewords of the (32,K) Reed-Muller code for max-log LLRs. It is one flat block on one clock (``clk``, 941 ps). The ports, packet formats, registers and status codes are in :doc:`interface`. The arithmetic below is bit-exact: the reference model (``model/pucch_model.py``) implements it, and the testbench compares every egress beat with the model.

Arithmetic conventions
----------------------

All values are two's complement integers. ``rs(x, s)`` is rounding half up, ``(x + 2^(s-1)) >> s`` with an arithmetic shift, for s > 0. It is ``x`` for s = 0 and ``x << -s`` for s < 0. ``sat_n`` clamps to the signed n-bit range, and ``ssat_n`` to the symmetric range ±(2^(n-1) - 1). A complex product is formed exactly and then each of its parts is rounded and saturated on its own. ``conj`` is the complex conjugate.

Data flow
---------

================  ==================================================================================================
Unit              Function
================  ==================================================================================================
pucch_ingress     Skid buffer, packet framing, RE assembly from two beats, subcarrier and symbol counters, DMRS and data split, padding of short packets and cutting of long ones
pucch_regs        Configuration packets, registers, the descriptor queue, the start state and acknowledgements
pucch_sched       RE slots, allocation records in data-packet order, ring counters and memory arbitration
pucch_seqgen      Gold sequence start states for every symbol of a descriptor (DMRS and scrambling)
pucch_chest       Least-squares estimates on the DMRS, the per-PRB estimate sum and the residual covariance, ring writes
pucch_chol        Diagonal loading, Cholesky factor, forward and back substitution, weight normalization
pucch_rebuf       The four RE banks and their port arbitration
pucch_combine     IRC combining, exponent removal, QPSK soft bits, descrambling, soft combining into 32 values
pucch_search      Masks, 32-point fast Hadamard transform, per-bit max trees, running maxima, LLRs
pucch_egress      Acknowledgement and result queues, packet formatter, skid buffer
================  ==================================================================================================

Every allocation moves through the units in order, and no allocation overtakes another. A PRB-hop is the set of REs of one PRB that share one weight vector: one symbol of a one-symbol allocation or of a hopping allocation, or both symbols of a two-symbol allocation without hopping.

Sequences
---------

The Gold sequence c(n) is that of TS 38.211 section 5.2.1 with N_C = 1600. A sequence state is the pair of 31-bit registers (x1, x2) whose bit i holds x1(n+i) and x2(n+i). The output bit is ``x1[0] ^ x2[0]``. One step shifts both right and enters ``x1[3] ^ x1[0]`` and ``x2[3] ^ x2[2] ^ x2[1] ^ x2[0]`` at bit 30.

The DMRS of symbol l of the allocation follows TS 38.211 section 6.4.1.3.2 with c_init = (2^17 (14 n_s + l_0 + l + 1)(2 N_ID^0 + 1) + 2 N_ID^0) mod 2^31, where n_s is the slot number and l_0 the first symbol. DMRS RE m of a hop whose lowest PRB is common resource block n_CRB uses c(2m') and c(2m'+1) with m' = 4 n_CRB + m. Its value is (1 - 2c(2m')) + j(1 - 2c(2m'+1)), so the 1/sqrt(2) of the standard is left out. The DMRS state of symbol l therefore starts at n = 1600 + 8 n_CRB.

Scrambling follows TS 38.211 section 6.3.2.5.1 with c_init = n_RNTI 2^15 + n_ID, over E = 16 nPRB nSymb bits. Symbol 1 starts at bit 16 nPRB, so its state starts at n = 1600 + 16 nPRB.

pucch_seqgen computes the four start states (DMRS and scrambling, two symbols) from a descriptor by jump-ahead with GF(2) matrix powers. It must deliver them within 16 cycles of the descriptor's acceptance. The states are kept in a table of twelve allocation contexts in pucch_regs. A context is taken when a descriptor is queued and released when combining has read the last RE of its allocation, and the queue entry and the allocation record carry its index. Channel estimation and combining look the states up by that index, so each allocation is descrambled with its own states however many descriptors have arrived since. Twelve contexts cover the four queued descriptors and the eight RE slots.

Channel estimation
------------------

The DMRS REs are subcarriers 3m+1 of each PRB, four per PRB and symbol. The samples of one DMRS RE are y_i (i = 0 to 3, 16-bit I and Q). With the DMRS value c of the RE, the least-squares estimate is ``p_i = y_i · conj(c)``, exactly, in 18 bits (it reaches 2^16 when both samples are -32768).

For each PRB and symbol, two differences are formed from the DMRS REs t = 0 to 3: ``d_0 = p(t=0) - p(t=1)`` and ``d_1 = p(t=2) - p(t=3)`` (19 bits). The residual covariance of the PRB and symbol is the exact sum ``R = d_0 d_0^H + d_1 d_1^H``, kept as four real diagonal values R_ii and six complex values R_ik with i > k. This is frequency smoothing over pairs of DMRS REs: the desired signal, which is flat over two adjacent DMRS REs, cancels, and the residual holds noise and interference. The estimate sum is ``S_i = sum over t of p_i(t)`` (20 bits per symbol, 21 bits over two symbols).

The covariance is stored in block floating point. The exponent e_R is the smallest e >= 0 for which ``max_i(R_ii) >> e`` is below 2^13. Each part v of R is stored as ``sat_15(rs(v, e_R))``. In a two-symbol allocation without hopping, the second symbol reads the first symbol's entry, forms ``m << e_R`` for each stored mantissa m, adds its own exact R, and normalizes the sum again. The estimate sum is kept in the estimate ring as ``sat_20`` of its exact value. Only a two-symbol sum of +2^19 saturates, and it gives the same h in the Cholesky engine.

Cholesky engine
---------------

For each PRB-hop, with P DMRS REs (4, or 8 for two symbols without hopping) and Q difference pairs (2, or 4), and the registers captured with the allocation:

1. Estimate: ``h_i = sat_16(rs(S_i, log2(2P)))``.
2. Loading: ``lambda = max(trace >> LOAD_SHIFT, LOAD_FLOOR)`` where trace is the sum of the four diagonal mantissas. The working matrix is ``a_ii = sat_24((m_ii + lambda) << 8)`` and ``a_ik = m_ik << 8``, and the right-hand side is ``g_i = h_i << 8``.
3. Reciprocal square root of a value d (taken as 1 when below 1): let b be its bit length, s = b - 14 if that is even, else b - 15, and q = d >> s (d << -s for negative s), so that q lies in [2^13, 2^15). The table value is ``T = RSQRT[q >> 7]`` with ``RSQRT[x] = round(2^22 / sqrt(128 (x + 0.5)))`` for x = 64 to 255, rounded half up. Then 1/sqrt(d) is close to ``T · 2^(-22 - s/2)``, and the shift of the column is ``sh = 18 + s/2``.
4. For column j = 0 to 3: ``T_j, sh_j`` from a_jj. ``l_ij = sat_17(rs(a_ij · T_j, sh_j))`` for i > j and ``u_j = sat_24(rs(g_j · T_j, sh_j))``. Then for every k > j and i >= k: ``a_ik = sat_24(a_ik - rs(l_ij · conj(l_kj), 8))`` (real part only on the diagonal), and for every i > j: ``g_i = sat_24(g_i - rs(l_ij · u_j, 8))``.
5. Back substitution for j = 3 down to 0: ``w_j = sat_24(rs(u_j · T_j, sh_j))``, then for every i < j: ``u_i = sat_24(u_i - rs(w_j · conj(l_ji), 8))``.
6. Normalization: e_w is the smallest e >= 0 for which every part of every w_j, shifted right by e, lies in [-2^13, 2^13). The weight mantissas are ``sat_15(rs(w_j, e_w))``.
7. Combine shift: ``sigma = e_R - e_w + SOFT_SHIFT - log2(Q)``, an 8-bit signed value.

The diagonal of L is never formed: the factor uses 1/sqrt(d_j) directly, so the solution is that of the loaded matrix with each pivot replaced by ``1/(T_j 2^(-22 - s_j/2))^2``, which differs from the pivot by less than 0.5%. The steps within one column are independent of each other, and the engine can order them freely, but each update must use the values of the previous column. The dependent chain of one problem is four table look-ups, four column scalings, three column updates and four back-substitution steps with their updates. With four-cycle updates and three-cycle scalings and look-ups it takes 63 cycles from the load of a problem to its last weight. The engine starts a problem on a fixed 24-cycle frame and keeps three in flight, so it accepts one PRB-hop every 24 cycles with its five reads and one write. The weight saturation of step 6 cannot act, because e_w keeps every part within 2^13.

Combining
---------

Data RE k of an allocation (k = 0 to 8 nPRB nSymb - 1, symbol by symbol, subcarriers ascending, DMRS REs skipped) is combined with the weights w of its PRB-hop: ``z = sum over i of y_i · conj(w_i)``, exact (34 bits). The soft bits of the two QPSK bits of RE k are ``ssat_10(rs(Re z, sigma))`` for bit 2k and ``ssat_10(rs(Im z, sigma))`` for bit 2k+1, a positive value meaning a likely zero. A soft bit is negated when the scrambling bit c(2k) or c(2k+1) is one. Bit index e is added into value ``e mod 32`` (TS 38.212 section 5.4.3, rate matching for small block lengths), and each of the 32 sums is finally ``ssat_12`` of its exact total. Values that receive no bit (E = 16) are zero.

Combining keeps one running scrambling state for each symbol. Within one symbol the PRBs are taken in ascending order, so each state advances by two bits per data RE.

Metric search
-------------

The code is that of TS 38.212 section 5.3.3.3, with coded bit n = sum over j < K of a_j M(n, j) mod 2. The basis is split in two. Bits a_1 to a_5 select a row of a 32-point Hadamard transform: row n of the code is placed at FHT input ``v(n) = sum over j = 1..5 of M(n, j) 2^(j-1)``, which is a permutation of 0 to 31. Bits a_6 to a_10 form a mask index ``mask = sum over j = 6..10 of a_j 2^(j-6)``, and a_0 is the sign.

For each mask the input is ``t(v(n)) = S_n`` negated where the mask bit ``sum over j of a_j M(n, j)`` for j = 6 to 10 is one, and the transform gives ``C(u) = sum over v of t(v) (-1)^popcount(u & v)``. The metric of codeword (a_0, u, mask) is ``C(u)`` for a_0 = 0 and ``-C(u)`` for a_0 = 1. Codewords with a nonzero bit at index K or above (u >= 2^(K-1) for K below 6, mask >= 2^(K-6) for K of 6 or more, every nonzero mask for K below 7) are excluded, which is the same as giving them the most negative metric.

For each bit j below K, M0_j and M1_j are the largest metrics over the codewords with a_j = 0 and a_j = 1. Then ``LLR_j = ssat_16((M0_j - M1_j) / 2)``, where the division is exact because two metrics always differ by an even number. The LLRs do not depend on the order in which equal metrics are found, so no tie rule is needed. A bit whose two values give the same set of metrics gets an LLR of zero: with E = 16 and K = 11, columns 0 and 10 of the basis are equal on the sixteen coded bits, so LLR_0 and LLR_10 are both zero.

The search takes 32 cycles per UCI for L = 1, one mask per cycle, and ceil(32/L) cycles for L masks a cycle. The masks are taken in ascending order. The running maxima are the only state that is carried from one mask to the next.

Memories
--------

=================  ====================  ========  =======================================================================
Instance group     Macro                 Words     Contents
=================  ====================  ========  =======================================================================
RE banks 0 to 3    fakeram_256x128       256x128   Data REs, one RE of four streams a word, in the layout of the ingress beats (beat 2n in bits 63:0)
Estimate ring      fakeram7_64x256       64x256    One entry per PRB-hop
Covariance ring    fakeram7_128x64       128x64    Four words per PRB-hop, 32 entries
=================  ====================  ========  =======================================================================

Each bank holds two RE slots of 128 words. An allocation of at most 128 data REs (nPRB nSymb at most 16) takes one slot, and a larger one takes both slots of a bank. Slots are taken in ring order 0 to 7 (slot 2b and 2b+1 in bank b), and a large allocation skips an odd slot to start on a bank. Data RE k of an allocation is written at word ``base + k``. Eight slots cover the time from the first data beat to the last combine read of one-PRB allocations at one result every 32 cycles.

PRB-hops are numbered in the order in which channel estimation first writes them. PRB-hop n uses estimate entry n mod 64 and covariance entry n mod 32 (words 4(n mod 32) to 4(n mod 32)+3). A covariance entry is released when the Cholesky engine has read it, and an estimate entry when combining has read its weights.

Combining reads the weights of PRB-hop n only when the Cholesky engine has solved it and ingress has written the hop's last data RE (subcarrier 11 of the hop's last symbol) into the bank. The weights depend only on the DMRS REs, which come before that RE, and a source may pause for any number of cycles inside a data packet, so a solved hop alone does not mean that its data REs are in the bank. Ingress pulses as it writes that RE, including REs that it pads into a ``SHORT`` packet, and combine counts the hops written but not yet fetched (up to 128, the bank's capacity).

Covariance entry, words 0 to 3 (15-bit fields from bit 0 up, e_R in bits 63:60 of word 0 and bit 60 of word 1):

====  =========================================================
Word  Fields
====  =========================================================
0     R00, R11, R22, R33, e_R[3:0]
1     Re R10, Im R10, Re R20, Im R20, e_R[4]
2     Re R21, Im R21, Re R30, Im R30
3     Re R31, Im R31, Re R32, Im R32
====  =========================================================

Estimate entry, written by channel estimation: the estimate sums in bits 159:0 (20 bits each, Re S0, Im S0, Re S1 and so on), Q = 4 in bit 160, LOAD_SHIFT in 164:161, LOAD_FLOOR in 176:165 and SOFT_SHIFT in 181:177, and zeros in 255:182. After the Cholesky engine: the weight mantissas in bits 119:0 (15 bits each, Re w0, Im w0, Re w1 and so on), sigma in 127:120, and zeros in 255:128. No unit reads bits 255:128 after the engine's write, and the engine writes zeros there only because the macro has no write mask. The channel h is used only as the right-hand side of the solve and is not stored.

Every macro has one port and no write mask. The arbitration is fixed: on a bank an ingress write wins over a combine read, on the covariance ring channel estimation wins over the Cholesky engine, and on the estimate ring channel estimation wins over the Cholesky engine, which wins over combining. Channel estimation needs at most eight covariance and two estimate accesses per PRB and symbol (24 cycles), and the Cholesky engine five reads and one write per PRB-hop, so no requester waits longer than the 24 cycles of one PRB.

Rates
-----

==============  =================================================================================================================================
Unit            Required rate
==============  =================================================================================================================================
pucch_ingress   One beat a cycle, one RE every two cycles
pucch_seqgen    All four states of a descriptor within 16 cycles
pucch_chest     One DMRS RE every six cycles, and a closed PRB every 24 cycles
pucch_chol      One PRB-hop every 24 cycles, reads and writes included (16 PRBs, two symbols, hopping)
pucch_combine   One data RE every three cycles sustained, and 30 cycles for a one-PRB, one-symbol allocation. The plan is one RE every two cycles
pucch_search    One UCI every ceil(32/L) cycles, back to back, from a double-buffered input
==============  =================================================================================================================================

A one-PRB, one-symbol allocation takes 26 ingress beats, so back-to-back traffic of that shape is bound by the search at L = 1 (32 cycles a UCI) and by combining at L = 2 (30 cycles). Larger allocations are bound by ingress.

Internal interfaces
-------------------

Streams between units use valid and ready with the AXI4-Stream rule. A memory requester drives ``req``, ``we``, ``addr`` and ``wdata`` and sees ``gnt`` in the same cycle. Read data is valid on ``rdata`` in the cycle after a granted read, and the requester holds its request until it is granted.

==========================  ===================================================================================================
Interface                   Contents
==========================  ===================================================================================================
regs to seqgen              Slot, first symbol, nSymb, hopping, both lowest CRBs, nPRB, N_ID^0, n_RNTI, n_ID
seqgen to regs              DMRS state of symbols 0 and 1, scrambling state of symbols 0 and 1 (62 bits each)
ingress to chest            One DMRS RE: 128-bit samples, PRB (0 to 15), DMRS index in the PRB (0 to 3), symbol (0 or 1), a first-of-symbol flag, the symbol's DMRS state, nPRB, nSymb, hopping and the captured registers. Chest may hold ready low when it has no ring entry
ingress to rebuf            Bank write of one data RE: bank, address and 128-bit word
ingress to combine          A pulse with the bank write of the last data RE of each PRB-hop
sched to combine            Allocation records in data-packet order: tag, status, K, nPRB, nSymb, hopping, slot base, both scrambling states, and whether the record is decoded
combine to search           32 soft values (12 bits), K, tag, status and the decoded flag
search to egress            Up to 11 LLRs (16 bits), K, tag, status and the decoded flag
regs to egress              Acknowledgements: tag, status and type
chest, chol, combine        PRB-hop counters in sched: taken and closed (chest), solved (chol), consumed (combine)
==========================  ===================================================================================================

Records that are not decoded (``REJECTED``, ``NO_DESCRIPTOR``, ``OVERFLOW``) pass through combine and search without work, at a cost of about 6 cycles each at L = 1 and 8 at L = 2, so that results keep data-packet order. ``SHORT`` and ``LONG`` allocations are decoded in full, and egress sends only their header.

Floorplan
---------

The block is a rectangle of 1.4:1 whose core starts at 46% utilization. Synthesis with the scan flops swapped in gives 18,447 um² of standard cells, and the six macros take 7,535 um², so the core must hold 56,484 um². With a core margin of 2.16 um on every side, the die is 286.524 x 204.660 um (58,640 um²) and the core 282.204 x 200.340 um. This outline is fixed from RTL freeze on.

=====================  =====================  ================  ===============================================
Instance group         Macro                  Size (um)         Position
=====================  =====================  ================  ===============================================
RE banks 0 to 3        fakeram_256x128        16.72 x 84.00     North edge, from 10% of the core width eastwards
Estimate memory        fakeram7_64x256        33.25 x 46.80     South edge, centred at 40% of the core width
Covariance memory      fakeram7_128x64        16.72 x 21.60     South edge, centred at 25% of the core width
=====================  =====================  ================  ===============================================

Every macro has its pins on one edge. The banks stand in two pairs whose pin edges face each other across a 20 um channel, and the pairs stand back to back. The two south memories are mirrored so that their pins face the centre. A partial blockage keeps the cell density in each pin channel at 50%, and a halo of 2.16 um keeps rows and taps off every macro. The ingress and the rings sit west of the centre, the Cholesky engine and combining in the middle, and the search and egress in the east, where cells of the search are padded by one site to keep the densest part of the block routable.

Ingress pins are on the west edge and egress pins on the east edge, on M4 and M6. Clock, reset and scan pins are on the south edge on M5 and M7, clear of the two south memories. Signals route on M2 to M7, and the clock on M4 to M7. Detailed routing runs with the jemalloc allocator preloaded, because glibc kept the blocks that each batch of the router's workers freed and the process grew past its live memory, to 48.9 GB in run 025 (runs/027).

The power grid has M1 and M2 rails on every row, joined by one V1 cut every 0.54 um, M5 straps of 0.216 um at a pitch of 5.4 um, M6 straps of 0.576 um at a pitch of 10.8 um, M7 straps of 0.544 um and M8 straps of 1.6 um at a pitch of 10.8 um, and M9 straps of 1.6 um at a pitch of 21.6 um, where the block pins are. The static drop limit of 2% per rail (14 mV) sets these sizes. With the block's full-load power of about 124 mW fed over the M9 pins, the grid of run 012 (M5 at 0.12 um, M6 at 0.288 um, M7 and M8 at 21.6 um) dropped 3.11%. Regridded on the same routed database for a trial, wider M6 straps and M7 at 10.8 um gave 2.07%, and this grid gave 1.72% on VDD. Current climbs from M6 to M8 through the M7 straps, since via stacks from M5 straight to M8 leave M6 pads taller than the 0.64 um that M6 allows and M7 pads too small to enclose their cuts. The vias from M6 to M7, M7 to M8 and M8 to M9 use explicit cut pitches, since the default arrays break the cut spacing rules. The rails use one as well, because the default array put a V1 cut every 0.04 um, 4.8 million cuts, and the detailed router holds the fixed shapes of every worker of a batch in memory, which took about 40% of its live memory (runs/027). With a cut every 0.54 um no cell pin is more than 0.27 um of M1 rail from a cut. Each macro's M4 supply stripes are picked up by M5 straps at a pitch of 2.16 um. The M5 pitch is set by the rails, not by the upper grid: a rail of 0.018 um is about 46 ohm per um on M2, and a core strap that falls inside a macro halo is left out, so a cell in a macro channel could sit 9 um of rail from the nearest strap. At 10.8 um, two clock buffers there dropped 15.5 mV (2.22%, run 013), and at 5.4 um no cell is more than about 3 um from a strap. On the released build (run 029) sign-off's static analysis gives 1.596% on VDD and 1.319% on VSS, both at the covariance memory's supply pins.

Clock, reset and test
---------------------

clk is the only functional clock, and shift mode runs it at 10 ns. Each unit has its own clock gate (``pucch_icg``) at the root of its subtree, and the gate's enable comes from a register beside it, computed one cycle ahead from the unit's own state and the valid signals of its inputs. The synchronized reset is ORed into every enable, so gated registers see every reset edge. Finer gates inside a unit (in chest, combine and seqgen) also take the free clock, and their enable is the unit's registered enable ANDed with their own, so that every gated register is exactly one gate below the root of the tree. Gates fed by a unit's gated clock would put their registers two gates and two subtrees deep, and the tree would have to delay every other register to match. The input registers of each unit's handshake stay on the ungated clock. The test enable of every gate is scan_en.

The tree is built from a BUFx16f root with BUFx12 buffers, in clusters of up to 16 sinks within 20 um, with the wires estimated on M5. Leaves of 30 sinks within 40 um clocked their farthest flops at up to 66.5 ps at TT on run 020's routed wires, against the 60 ps limit. The tree builder also hangs a few registers on nets that drive the next level's buffers, where they see the whole net's wire (83.8 ps at TT on a third-level net in run 020), and now and then leaves a leaf buffer far from its sinks. After the tree, the registers of each net above the leaves, and the registers of a leaf whose clock edge exceeds 40 ps at SS on the placement's wires, move to a BUFx12 of their own at their centre, fed from the same net. The tree builder balances the ungated registers against the gated ones with a chain of delay buffers, which also carries the clock from the pin to the middle of the core. Its model leaves out most of the long last stage of the ungated tree, so the flow times the tree and takes every other buffer out of that chain, from the pin on, until the mean clock arrival of the ungated registers meets that of the gated ones. The six macro clock pins are taken off the clock net before the tree is built, so that the macros are not put on a tree of their own. Afterwards each macro gets its own BUFx16f, fed from the net of the ungated tree whose timed arrival brings the macro's pin 50 ps ahead of the mean register clock at SS and placed beside that net's driver, and a BUFx12 at its pin, which keeps the long wire off the pin's 25 fF. The lead is deliberate. The macro asks 50 ps of hold on its inputs and gives its data 218 ps after its clock, so an early macro clock needs no hold buffers ahead of the inputs and leaves the read paths more time, while the write paths, which start at a register and pass one multiplexer, have slack to spare. A macro pin (25 fF) hung on a leaf net itself slowed the clock edge at that leaf's flops to 129 ps at TT, against the 60 ps limit. As built in the released design (run 031, runs/031-clock-insertion.txt), the register clocks arrive 319.5 to 467.1 ps after the clk pin at SS, 370.8 ps on average, against the plan's insertion of about 300 ps, the memory clock pins 313.1 to 333.5 ps, and the worst register clock slew is 35.5 ps at TT.

The registers on the data ports must lie within 5% of the period (47 ps) of the mean register clock at every corner, because the port budgets count from that mean. The leaves in the west corner of the ungated tree, which clock the ingress input registers, and the reset synchronizer came up to 36 ps after the mean. A leaf that clocks a port register more than 20 ps late (``PORT_CLOCK_LIMIT_PS``) therefore takes its input from a tap of its own, chosen in the same timed rounds as the memory taps, with its latest port register as the point that must meet the mean. The tap's sharper edge also speeds the leaf buffer itself, by about 30 ps, so the rounds time the register and not the leaf's input. A port register that is still late after that would get a tap itself. The taps are timed on placement parasitics, and on the routed wires of run 019 they clocked the ingress input registers up to 44 ps ahead of the mean. The swap ECO therefore measures the port registers again on the extracted wires and puts each tap whose registers are more than 20 ps early, with the leaf below it, in RVT, which moves them about 30 ps later at SS without moving a cell or a wire. The clock slew limit of 60 ps at TT holds at every register clock pin. On run 020's routed wires, 15 pins missed it, up to 83.8 ps at a register on a trunk net; the tree above now keeps those cases out. As a last resort the ECO stage gives each clock net whose register pins exceed 58 ps at TT (2 ps inside the limit, since sign-off's figure equalled the flow's on run 020) a copy of its driver beside those pins, fed from the driver's input. Its incremental route reworks the whole block and has not yet completed on it (run 021), and after four tries the stage passes the database on without it.

rst_n passes the two-stage synchronizer pucch_rst_sync, which is the only register with an asynchronous input and is not in a scan chain. No other register has an asynchronous reset, so every other register has a scan equivalent. While the synchronized reset is asserted, one gate at each port holds s_axis_tready and m_axis_tvalid low. The second stage of the synchronizer drives two buffers only: one for the reset inputs of those two port gates and one for the rest of the design, so the port gates sit at the root of the reset tree that repair builds, not at its leaves. rst_n itself enters through a buffer ahead of the first stage, and each scan_out port is driven by a buffer behind the AND gate that holds it low outside shift, so that every port that switches has a buffer.

Scan uses eight chains of equal length, stitched after the clock tree. The flops of one clock leaf stay together in a chain, because a shift between flops of different branches sees their skew and the 5% derate on each branch. The leaves are ordered by location: the core is cut into eight vertical stripes with equal numbers of flops, and each chain climbs the west half of its stripe and comes back down the east half, so that it starts and ends near its pins on the south edge. Each chain leaves through an AND gate with scan_en, which holds scan_out low in functional mode. Every flop except the two of the synchronizer is a scan flop (SDFH, which has only an inverted output, so a chain inverts at each stage). Each scan_in port enters its chain through a BUFx2 placed beside the chain's first flop. Without it, the port met the flop directly wherever hold repair added no buffer (scan_in[4] in run 022), which fails sign-off's port buffers, and a buffer added by an ECO on the routed database could not be routed (run 023). A hold path that has no cell to swap, such as a scan_in port into its first flop, is repaired on the capture side: the flop goes to RVT, whose SI hold time is shorter, and the clock cells above it go to SLVT from the leaf up, until the path has 30 ps of hold in the flow's session, since sign-off's shift mode counts the scan port budgets from a mean register clock 12 to 14 ps earlier than the flow does.

A stage budget at the slow corner leaves about 718 ps of logic after routing: 941 ps less 28 ps of uncertainty, about 50 ps of OCV, about 115 ps for the scan flip-flop and 30 ps of skew. Synthesis should see no stage over about 620 ps. Every multiplier of 12 bits or more has two stages. The FHT has one butterfly stage a cycle, and the max trees one compare-select level a cycle, because two of either measured over 700 ps at the slow corner. The running-maximum loop holds a single compare-select between registers.

Control copies
--------------

A register that selects or enables several hundred flops misses placed timing at 941 ps when a single flop drives it, so such controls have copies, equal by construction, that synthesis is told to keep (``flow/scripts/synth.tcl`` checks their count):

- pucch_chol: the load flag of the frame, one copy per word register and diagonal entry; the Booth digits of the update unit's multiplier, one set for the rows of each product.
- pucch_search: the waiting, active and last flags of the soft values, one set per group of 48 bits.
- pucch_regs: ``in_first``, with copies for the enables of the first-beat register and for the selects of the first word.
- pucch_ingress: ``pilot_valid``, with one copy for the enables of each half of the pilot sample.

pucch_regs also keeps its status decode away from wide enables. A register write or start takes effect one cycle after its acknowledgement, from registered strobes, with the value taken from the first-beat register; the earliest descriptor that can read it ends two cycles after the write, since a descriptor has at least two beats. The descriptor queue writes ``queue_new`` into the entry at its tail in every cycle, pushed or not, because an entry beyond the count is free, and only a full queue that does not pop keeps its tail; the push itself reaches only the count.

The scrambling states that combining loads are registered in pucch_regs beside the context table, so the path from combine's context index through the twelve-way selection ends there, and the states return to combine from flops. The register is one cycle behind the index. Combine loads the states no earlier than three cycles after it takes a record, and each context is written before channel estimation reads its DMRS state, long before the allocation's first weights, so the register holds the current entry whenever it is loaded. Its clock gate is open while any context is taken.

Sizing
------

The parameter ``MASKS_PER_CYCLE`` (L) is 1 by default and may be 2. The cell count per unit at the first synthesis, and the choice of L from it, are recorded in ``runs/``.

The plan named about 50,000 cells. The released design (run 032, commit 47a1a3b, with the RTL of commit d0be06e) synthesizes to 118,648 cells at L = 1, of which 111,622 are logic cells and 21,306 flops, with 16,684.5 um² of standard cells before the scan swap, and the routed block holds 123,192 cells with the clock tree and the hold buffers. That is about 2.4 times the plan and inside the locked bound of 150,000. The search (about 41,000 routed cells) and the Cholesky engine (about 26,000) take more than half, and neither L = 1 nor L = 2 came near the plan (runs/002-sizing.rst); the outline above was sized from the synthesized area, not from the planned count.

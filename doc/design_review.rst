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

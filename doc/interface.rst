Interface
=========

pucch_rx has one clock, one reset, an AXI4-Stream ingress port, an AXI4-Stream egress port and scan pins. Every port except ``rst_n`` and the scan pins is sampled or driven on the rising edge of ``clk``. Both streams follow the AXI4-Stream handshake: a beat transfers on a rising edge where ``tvalid`` and ``tready`` are both high, and a source never withdraws or changes a beat that it has offered.

Ports
-----

========================  =====  =====  ====  =====================================================
Port                      Dir    Width  Edge  Description
========================  =====  =====  ====  =====================================================
``clk``                   in     1      S     Clock, 941 ps in functional mode
``rst_n``                 in     1      S     Reset, active low, asynchronous to ``clk``
``s_axis_tdata``          in     64     W     Ingress data
``s_axis_tvalid``         in     1      W     Ingress beat valid
``s_axis_tlast``          in     1      W     Last beat of an ingress packet
``s_axis_tuser``          in     1      W     High on every beat of a configuration packet
``s_axis_tready``         out    1      W     Ingress ready, driven from a register
``m_axis_tdata``          out    64     E     Egress data
``m_axis_tvalid``         out    1      E     Egress beat valid
``m_axis_tlast``          out    1      E     Last beat of an egress packet
``m_axis_tuser``          out    1      E     High on acknowledgement and status packets
``m_axis_tready``         in     1      E     Egress ready
``scan_en``               in     1      S     Scan shift enable, held low in functional mode
``scan_in``               in     8      S     Scan chain inputs
``scan_out``              out    8      S     Scan chain outputs
========================  =====  =====  ====  =====================================================

Port timing is budgeted from the mean clock arrival at the block's registers: an ingress input arrives 376 ps after that edge and an ingress output is required 376 ps before the next one. The egress figures are 518 ps. Every stream port is registered at the boundary with at most one gate between the pin and its register.

Ingress packets
---------------

A packet is the run of beats up to and including the beat with ``s_axis_tlast`` high. ``s_axis_tuser`` on the first beat decides the kind of the packet. It is high for a configuration packet and low for a data packet, and its value on later beats is ignored.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The first beat of every configuration packet has bit 63 set, and every later beat has it clear. Bits 62:60 give the type and bits 59:52 the tag.

====  ===========  =====  =====================================================================
Type  Name         Beats  Action
====  ===========  =====  =====================================================================
0     Write        1      Writes a configuration register
1     Descriptor   2      Queues an allocation descriptor
2     Start        1      Opens the block for descriptors after a reset
3-7                       Reserved, answered with status ``BAD_TYPE``
====  ===========  =====  =====================================================================

Write (one beat):

=======  ========================================================
Bits     Field
=======  ========================================================
63       First beat, 1
62:60    Type, 0
59:52    Tag
51:48    Register address
15:0     Value
=======  ========================================================

Descriptor, first beat:

=======  ===================================================================
Bits     Field
=======  ===================================================================
63       First beat, 1
62:60    Type, 1
59:52    Tag. The value 255 is reserved for results that have no descriptor
51:48    Number of PRBs less one (1 to 16 PRBs)
47       Number of symbols less one (1 or 2 symbols)
46       Intra-slot frequency hopping
45:42    First symbol of the allocation in the slot (0 to 13)
41:34    Slot number within the frame (0 to 159)
33:25    Common resource block index of the first hop's lowest PRB (0 to 274)
24:16    Common resource block index of the second hop's lowest PRB (0 to 274)
15:12    Number of UCI bits K (3 to 11)
=======  ===================================================================

Descriptor, second beat:

=======  ===================================================================
Bits     Field
=======  ===================================================================
63       First beat, 0
57:48    Scrambling identity n_ID (0 to 1023)
47:32    n_RNTI
15:0     DMRS scrambling identity N_ID^0
=======  ===================================================================

Bits not listed are ignored. A descriptor is rejected with status ``BAD_FIELD`` when K is outside 3 to 11, when the first symbol plus the number of symbols exceeds 14, when a hop's lowest PRB plus the number of PRBs exceeds 275 (the second hop is checked only with hopping), when the slot number exceeds 159, or when hopping is requested with one symbol.

Start (one beat): bit 63 set, type 2 and a tag.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  =====  =======  ===================================================================
Address  Name             Bits   Reset    Use
=======  ===============  =====  =======  ===================================================================
0        ``LOAD_SHIFT``   3:0    5        Diagonal loading is the covariance trace shifted right by this amount
1        ``LOAD_FLOOR``   11:0   64       Smallest diagonal loading, in covariance mantissa units
2        ``SOFT_SHIFT``   4:0    2        Offset of the soft-bit scaling shift, two's complement (-16 to 15)
=======  ===============  =====  =======  ===================================================================

Writes to other addresses are answered with ``BAD_ADDRESS`` and change nothing. A write or start that is refused with any other status changes nothing either. Value bits above a register's width are ignored. The registers are captured into an allocation's context when its descriptor is accepted, so a write changes only allocations whose descriptors are accepted after it. A write accepted while allocations are in flight leaves them unchanged.

Data packets
~~~~~~~~~~~~

A data packet carries the received resource elements (REs) of one allocation, symbol by symbol, and within a symbol in ascending subcarrier order over the 12·nPRB subcarriers of the hop. DMRS REs are included. Each RE takes two beats:

====  =======  =======  =======  =======
Beat  63:48    47:32    31:16    15:0
====  =======  =======  =======  =======
2n    Q1       I1       Q0       I0
2n+1  Q3       I3       Q2       I2
====  =======  =======  =======  =======

The values are signed 16-bit I and Q samples of streams 0 to 3. A data packet has exactly 24·nPRB·nSymb beats.

Pairing and errors
~~~~~~~~~~~~~~~~~~

A data packet belongs to the oldest queued descriptor that has no data yet. The queue holds four descriptors. A descriptor that is rejected for a bad field, a bad length or the reserved tag still takes a queue entry as a placeholder, so that its data packet is discarded and answered under its tag. The data packet of a placeholder is answered with ``REJECTED`` whatever its length.

When the queue is full, a descriptor is refused with ``QUEUE_FULL`` and counted as an overflow. The count saturates at 255. The front end must not send more than 255 refused descriptors ahead of their data packets. While the overflow count is not zero, every later descriptor is refused in the same way and counted. A data packet that finds the queue empty and the overflow count not zero is discarded up to its last beat, answered with an ``OVERFLOW`` result under tag 255, and decrements the count. A data packet that finds the queue empty and no overflow is discarded and answered with a ``NO_DESCRIPTOR`` result under tag 255.

A data packet that ends early is completed by the block with zero samples up to its length, and then answered with a ``SHORT`` result under its descriptor's tag. ``s_axis_tready`` is low while the block fills the missing beats. ``s_axis_tready`` can stay high for two cycles after the short packet's last beat, and beats taken then are handled after the fill. A data packet that is longer than its descriptor states is cut at its stated length, the rest is discarded up to its last beat, and it is answered with a ``LONG`` result. In both cases the allocation passes through the whole pipeline, so every memory entry that it took is released in order.

A configuration packet whose first beat has bit 63 clear is discarded up to its last beat and answered with ``BAD_FIRST`` under tag 255, and nothing is queued or counted, whatever its type field and the state of the block. A packet whose first beat has bit 63 set but a later beat has it set too is answered with ``BAD_FIRST`` under the first beat's tag. A configuration packet of the wrong length is answered with ``BAD_LENGTH``. A descriptor whose first beat has bit 63 set is queued as a placeholder when it is refused for a later beat with bit 63, a wrong length, the reserved tag or a bad field. For the other types the order of precedence is ``BAD_FIRST``, ``BAD_TYPE``, ``BAD_LENGTH``, ``BAD_ADDRESS``.

After a reset the block is closed. Until a start packet is accepted, descriptors are answered with ``NOT_STARTED`` and are not queued, and data packets are discarded and answered with ``NO_DESCRIPTOR`` results. Writes are executed. The front end must send the start packet only after it has sent all data that belongs to descriptors sent before the reset. A start packet on an open block changes nothing and is acknowledged.

Egress packets
--------------

Every configuration packet is answered by a one-beat acknowledgement with ``m_axis_tuser`` high:

=======  =============================================
Bits     Field
=======  =============================================
7:0      Tag
15:8     Status
18:16    Type field (bits 62:60) of the packet's first beat
63:19    Zero
=======  =============================================

Every data packet is answered by a result packet with ``m_axis_tuser`` low. Its first beat is a header with the tag in bits 7:0, the status in bits 15:8, and K in bits 19:16 (zero for ``REJECTED``, ``NO_DESCRIPTOR`` and ``OVERFLOW``), other bits zero. A result with status ``OK`` follows the header with ceil(K/4) beats of LLRs, beat j holding the LLR of UCI bit 4j+i in bits 16i+15:16i. Lanes at or above K are zero. Any other result is the header alone. An LLR is a signed 16-bit value that is positive when the bit is more likely zero.

After every reset the first egress packet is a status packet with ``m_axis_tuser`` high, tag 255, status ``RESET`` and type 0.

Status codes
~~~~~~~~~~~~

=====  ==================  ========================================================================
Code   Name                Meaning
=====  ==================  ========================================================================
0x00   ``OK``              Packet accepted, or result decoded
0x01   ``BAD_FIELD``       Descriptor field out of range (acknowledgement)
0x02   ``QUEUE_FULL``      Descriptor refused, the queue was full or had overflowed
0x03   ``NOT_STARTED``     Descriptor refused, no start packet since reset
0x04   ``BAD_LENGTH``      Configuration packet of the wrong length
0x05   ``BAD_FIRST``       Bit 63 wrong in a configuration packet
0x06   ``BAD_TYPE``        Reserved configuration type
0x07   ``BAD_ADDRESS``     Write to an unknown register
0x08   ``RESERVED_TAG``    Descriptor with tag 255
0x0F   ``RESET``           First packet after a reset
0x10   ``REJECTED``        Result of a data packet whose descriptor was rejected
0x11   ``NO_DESCRIPTOR``   Result of a data packet with no descriptor
0x12   ``OVERFLOW``        Result of a data packet whose descriptor was refused for a full queue
0x13   ``SHORT``           Result of a data packet that ended early
0x14   ``LONG``            Result of a data packet that was too long
=====  ==================  ========================================================================

When a descriptor has several faults, the first code that applies in this order is given (a packet whose first beat has bit 63 clear is not a descriptor): ``NOT_STARTED``, ``QUEUE_FULL``, ``BAD_FIRST``, ``BAD_LENGTH``, ``RESERVED_TAG``, ``BAD_FIELD``.

Ordering
~~~~~~~~

Results leave in the order of the data packets, and acknowledgements in the order of the configuration packets. A descriptor's acknowledgement leaves before the result of its data packet. An answer can leave before the last beat of its packet, once its outcome is known. Otherwise the interleaving of acknowledgements and results is free, and a checker must compare the two kinds as separate ordered streams.

Shared resources
~~~~~~~~~~~~~~~~

Requests that meet on one resource are settled as follows. None of them is visible at the ports except through the order rules above and ``s_axis_tready``.

==========================  =======================================================================================
Resource                    Outcome
==========================  =======================================================================================
RE banks                    An ingress write has priority over a combine read in the same cycle, and the read waits one cycle
Covariance ring             Channel estimation has priority over the Cholesky engine's reads
Estimate ring               Channel estimation first, then the Cholesky engine, then combining
Descriptor queue            A descriptor and a data packet never meet, because one ingress port carries both in order
Registers                   A write and a descriptor never meet for the same reason, and the descriptor sees every write ahead of it
Egress                      An acknowledgement and a result that are ready in the same cycle leave in a free order, packet by packet
==========================  =======================================================================================

Rates
-----

Ingress can accept one beat a cycle. Sustained back-to-back one-PRB, one-symbol allocations, each descriptor directly ahead of its data, give one result every 32 cycles at L = 1, the search time of one UCI, and every 30 cycles at L = 2, the time that combining takes for such an allocation. Larger allocations run at the ingress rate: back-to-back 16-PRB, two-symbol allocations with hopping see no ingress stall during data.

Reset
-----

``rst_n`` must be held low for at least eight clock cycles. It passes a two-stage synchronizer, and the reset takes effect two rising edges after ``rst_n`` falls. From that cycle ``s_axis_tready`` and ``m_axis_tvalid`` are low. A reset empties every queue, RE slot and ring, drops the allocations in flight, and closes the block. An ingress packet cut by the reset loses its tail under the rules above, since its remaining beats arrive as a data packet with no descriptor or as a configuration packet without bit 63. An egress packet cut by the reset ends without ``m_axis_tlast``. The synchronized reset ends on the second rising edge after ``rst_n`` rises, and ``s_axis_tready`` is high from the third. The first egress packet is the ``RESET`` status packet.

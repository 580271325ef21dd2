Cancan-CRE interface
====================

Cancan-CRE sits between the ingress of one port group and the crossbar. It
forwards ordinary traffic unchanged, answers configuration packets, steers
collective packets by the communicator table, and reduces collective payloads
in 64 accumulator slots. A neighbouring group's flit bus crosses the block
through two register stages.

This note gives what is seen at the ports. The reference model
(``model/cre_model.py``) follows it, and the testbench checks against it.

Ports
-----

Every input is captured in a flip-flop at the pin and every output comes from a
flip-flop, scan aside.

=================== ===== ===== ==================================================
Port                Dir   Width Meaning
=================== ===== ===== ==================================================
``clk``             in    1     clock, 800 MHz in mode ``func``
``rst_n``           in    1     reset, active low, asserted asynchronously
``node_id``         in    16    this endpoint's ID, changed only while every packet
                                taken in has left the block; a beat may arrive in the
                                cycle of the change
``in_valid``        in    1     ingress beat strobe
``in_sop``          in    1     first beat of a packet
``in_eop``          in    1     last beat of a packet
``in_hdr``          in    64    header, read with ``in_sop``
``in_data``         in    256   beat
``in_credit``       out   1     one pulse returns one ingress buffer entry
``eg_valid``        out   1     egress beat strobe
``eg_sop``          out   1     first beat of a packet
``eg_eop``          out   1     last beat of a packet
``eg_hdr``          out   64    header of the packet that the beat belongs to
``eg_data``         out   256   beat
``eg_credit``       in    1     one pulse returns one crossbar buffer entry
``pt_in_valid``     in    1     pass-through flit strobe
``pt_in_data``      in    544   pass-through flit
``pt_out_valid``    out   1     ``pt_in_valid`` two cycles later
``pt_out_data``     out   544   the flit two cycles later
``scan_en``         in    1     scan enable, held at 0 in mode ``func``
``scan_in``         in    16    scan chain inputs
``scan_out``        out   16    scan chain outputs
=================== ===== ===== ==================================================

Header
------

The header is 64 bits. Fields are unsigned.

=========== ======= ========================================================
 Field      Bits    Meaning
=========== ======= ========================================================
``dst``     15:0    destination endpoint, or the peer vector when ``mcast``
``src``     31:16   source endpoint
``kind``    33:32   0 DATA, 1 COLL, 2 CFG, 3 STATUS
``alg``     35:34   COLL: 0 BT_UP, 1 BT_DOWN, 2 RD, 3 RH.
                    CFG: 0 WRITE, 1 VALIDATE, 2 FREE, 3 ABORT
``combine`` 36      the payload is reduced; on a multicast egress header
                    it is the host flag
``redop``   38:37   0 SUM, 1 MAX, 2 MIN, 3 reserved
``dtype``   40:39   0 FP32, 1 INT32, 2 BF16, 3 reserved
``step``    44:41   recursive doubling or halving step
``ctx``     52:45   communicator context ID
``tag``     59:53   reduction instance within the communicator
``len``     62:60   number of payload beats minus one
``mcast``   63      multicast: ``dst`` is a peer vector and a route beat
                    leads the payload
=========== ======= ========================================================

A beat carries element i of an FP32 or INT32 payload in bits 32i+31:32i
(8 elements), and element i of a BF16 payload in bits 16i+15:16i (16
elements).

Links and credits
-----------------

Both links are credit based. A sender may raise ``valid`` only while it holds a
credit, and each beat spends one. The block never drops a beat for lack of
room.

- After reset the block holds no ingress beat. Once the wait given under
  Reset has passed, it returns its buffer depth of 8 as 8 ``in_credit``
  pulses, one each cycle. It then returns one pulse for each beat that leaves
  the buffer. The sender's counter starts at 0.
- The block's egress counter starts at 0 and counts ``eg_credit`` pulses.
  ``eg_valid`` is raised only while the counter is above zero. The crossbar may
  have at most 31 credits outstanding with the block.
- Beats of one packet are sent in order and are never interleaved with
  another packet's beats on either link. Idle cycles may stand between beats of
  one packet.
- While ``eg_valid`` is low, ``eg_sop``, ``eg_eop``, ``eg_hdr`` and
  ``eg_data`` hold the last beat sent (all zero after reset). ``eg_hdr`` carries
  the packet's header on every beat of the packet.

Packets that are processed
--------------------------

A packet is processed when ``kind`` is COLL or CFG and ``dst`` equals
``node_id``. Every other packet leaves unchanged, header and beats, with the
same length.

Processing is in ingress order. Every outcome below is that of handling each
packet completely before the next one, whatever the timing on either link.
The block produces three egress streams, each in ingress order:

- forward: rewritten or unchanged packets,
- release: reduction results,
- status: answers to configuration packets and refusals.

The merge moves whole packets and takes the three streams in turn when more
than one is ready. The interleaving of the streams is therefore free, and a
checker must accept any of them.

A processed packet that is refused gets one status packet and its beats are
dropped. Nothing else of it leaves the block.

Status packet
-------------

A status packet has one beat. Its header is the request's header with ``dst``
set to the request's ``src``, ``src`` set to ``node_id``, ``kind`` set to
STATUS and ``len`` and ``mcast`` set to 0. Its beat holds the request header
in bits 63:0 and the code in bits 65:64. Every other bit is 0.

====== ====== =========================================================
Code   Name   Meaning
====== ====== =========================================================
0      OK     configuration packet done
1      BUSY   WRITE refused, the entry is valid
2      ERROR  invalid ``ctx``, illegal combination, missing peer or a
              contribution that does not match its slot
3      FULL   no free slot for a new reduction instance
====== ====== =========================================================

Communicator table
------------------

The table holds 256 entries indexed by ``ctx``. An entry holds the communicator
size, this endpoint's rank, 16 peer endpoint IDs and a valid bit. Peer k is the
endpoint of rank ``rank XOR 2^k``. Two values are derived when an entry is
written:

- the peer mask, in which bit k is set when ``(rank XOR 2^k) <= size - 1``,
- ``steps``, the bit length of ``size - 1`` (0 for a size of 1).

Configuration packets (``kind`` CFG) act on entry ``ctx`` and are answered with
one status packet each. Their ``mcast`` bit is ignored, and they carry no route
beat.

========= ========================================================================
Operation Effect
========= ========================================================================
WRITE     Needs ``len`` 1. Beat 0 holds peer k in bits 16k+15:16k. Beat 1 holds
          ``size - 1`` in bits 15:0 and the rank in bits 31:16. A valid entry
          is left unchanged and the answer is BUSY, whatever the length. A WRITE
          of another length is answered with ERROR and writes nothing.
          Otherwise the entry is written, stays invalid and the answer is OK.
VALIDATE  Sets the valid bit. OK.
FREE      Clears the valid bit, releases every live slot of ``ctx`` and discards
          its partial sums. OK.
ABORT     Releases every live slot of (``ctx``, ``tag``), of any ``step``, and
          discards its partial sums. OK, also for an invalid entry.
========= ========================================================================

A contribution that was still in the network when its instance was aborted
arrives as an ordinary contribution and opens a new slot, which nothing
completes. A tag may therefore be reused after ABORT only when every member
has stopped sending contributions of the aborted instance, those already sent
have arrived, and software has then sent a second ABORT of (``ctx``, ``tag``)
to every node of the communicator. FREE of the entry clears such slots too.

VALIDATE, FREE and ABORT accept any length and ignore their beats. All valid
bits are clear after reset. Table words are not cleared by reset, and an entry
whose WRITE was cut by a reset between its beats holds undefined words until
it is written again.

Collective packets
------------------

For a COLL packet the block reads the entry of ``ctx`` and computes, from the
rank r and the mask:

- ``lsb``, the index of the lowest set bit of r,
- the parent, peer ``lsb``, for r other than 0,
- the children vector, the mask bits below ``lsb`` (all of the mask for r = 0),
- the partner index, ``step`` for RD and ``steps - 1 - step`` for RH.

The packet is refused with ERROR, in this order of checks, when:

1. the entry is not valid,
2. ``mcast`` is set,
3. ``combine`` is set and ``redop`` or ``dtype`` is 3, or ``alg`` is BT_DOWN,
   or ``dtype`` is BF16 and ``len`` is above 3,
4. ``alg`` is RD or RH and ``step >= steps``, or the partner's mask bit is
   clear.

Destinations, for a packet that is not refused. "To the host" means a copy with
``dst`` and ``src`` set to ``node_id`` and ``kind`` set to DATA.

========= ================================== ==================================
``alg``   ``combine`` = 0                    ``combine`` = 1
========= ================================== ==================================
BT_UP     ``dst`` set to the parent. At rank  Reduced in a slot. The result goes
          0 it goes to the host instead.      to the parent with ``src`` set to
                                              ``node_id`` and ``kind`` COLL, or
                                              at rank 0 to the host.
BT_DOWN   Multicast to the children and the  Refused.
          host.
RD, RH    From the own host (``src`` equals  Reduced in a slot. From the own
          ``node_id``): ``dst`` set to the    host it is also forwarded to the
          partner. From any other source: to  partner with ``dst`` set to the
          the host.                           partner. The result goes to the
                                              host.
========= ================================== ==================================

A forwarded copy keeps every other header field and the payload. A packet
that the partner's block forwarded here keeps the partner's ``src``, so it is
delivered to the host and crosses the link between the two blocks only once.

A multicast packet leaves with ``mcast`` set, ``dst`` set to the children
vector, the host flag (bit 36) set, and every other field kept. Its first beat
is the route beat, which holds peer k in bits 16k+15:16k for all 16 peers, and
the payload beats follow. It is one beat longer on egress than on ingress, and
``len`` still counts the payload.

Reduction
---------

A slot is found by its key (``ctx``, ``tag``, ``step``). There are 64 slots of
64 accumulators of 32 bits.

- A contribution whose key has no live slot takes the lowest free slot and
  stores ``dtype``, ``redop`` and ``len``. With no free slot it is refused with
  FULL. A FULL refusal also drops the forwarded copy of an own host's RD or RH
  contribution.
- A contribution whose key has a live slot with another ``dtype``, ``redop``
  or ``len`` is refused with ERROR, and the slot is unchanged.
- Otherwise the contribution is combined with the slot and counted.
- The expected count is set by the contribution that opens the slot: 1 plus
  the number of children for BT_UP, and 2 for RD and RH. The contribution that
  reaches it releases the result and frees the slot. The next packet in ingress
  order can use the slot.
- The result goes where the completing contribution's ``alg`` sends it.

Each accumulator j of a slot combines, in arrival order, element j of every
contribution. FP32 and INT32 beat b holds accumulators 8b to 8b+7. BF16 beat b
holds accumulators 16b to 16b+15, each widened to FP32 by appending 16 zero
bits, so a BF16 contribution has at most 4 beats. The first contribution is
combined with the identity of the operation, so that it passes the same rules
as later ones.

========= ========================== =========================== ==================
``redop`` FP32 and BF16              INT32                       Identity
========= ========================== =========================== ==================
SUM       ``a + b``, rounded to      ``a + b`` modulo 2^32       FP32 -0, INT32 0
          nearest even
MAX       the larger of ``a``, ``b`` signed larger               FP32 -inf, INT32
                                                                 0x80000000
MIN       the smaller                signed smaller              FP32 +inf, INT32
                                                                 0x7fffffff
========= ========================== =========================== ==================

FP32 rules:

- A subnormal operand is taken as zero of its sign.
- A sum is rounded to nearest even with an unbounded exponent. A rounded
  magnitude below 2^-126 gives zero of the rounded sign, and one of 2^128 or
  more gives infinity. An exact zero sum of operands of opposite signs is +0.
- Any NaN operand, and the sum of infinities of opposite signs, gives the NaN
  0x7fc00000.
- MAX and MIN order -0 below +0 and return the chosen operand after the
  subnormal rule.

A result packet has the key's ``ctx``, ``tag``, ``step``, ``redop``,
``dtype`` and ``len``, ``alg`` and ``combine`` of the contribution, and ``mcast``
0. Its beats hold the accumulators in the contribution's layout. For BF16 each
accumulator is rounded to BF16 to nearest even on release (NaN gives 0x7fc0).

Pass-through
------------

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
two cycles earlier for every cycle in which ``pt_in_valid`` was set then. While
``pt_out_valid`` is low, ``pt_out_data`` holds the last flit. The stages have
no reset and run during a reset of the block.

Reset
-----

``rst_n`` low puts the block in reset within the cycle. It stays in reset until
the third rising edge of ``clk`` after ``rst_n`` rises. A reset discards every
packet and partial sum in flight, clears the valid bits, frees every slot and
zeroes both credit counters. During reset ``in_credit`` and ``eg_valid`` are
low, and ``in_valid`` and ``eg_credit`` are ignored. The ingress sender's
credit counter and the crossbar's input port for this group must be reset
together with the block, because the block returns its whole buffer depth
after every reset and forgets the crossbar's outstanding credits. A packet cut
by the reset on either link is incomplete and is not finished afterwards. The
pass-through stages are not reset.

The block and its two neighbours leave reset through their own
synchronizers, so they may leave it in different cycles. The edge at which the sender or the crossbar port
leaves reset must lie at most 8 cycles before or after the edge at which the
block leaves it. Every receiver holds its initial credits back for longer than
that skew, so that no pulse reaches a counter still in reset:

- ``in_credit`` stays low for the first 16 cycles after reset ends. The 8
  pulses start in the 17th cycle, and the first ingress beat can arrive one
  cycle after the first pulse.
- The crossbar port must return no ``eg_credit`` pulse in the first 16 cycles
  after its own reset ends. The block counts every pulse that arrives after
  its reset ends.
- The sender must count every ``in_credit`` pulse from the end of its own
  reset.
- A neighbour that is still in reset after the block has left it must hold
  ``in_valid`` or ``eg_credit`` low.

Latency and throughput
----------------------

With the measured packet alone in the block and credits in hand on both
links:

======================================================== =========== ===========
Measure                                                  Cycles      Bound
======================================================== =========== ===========
``in_sop`` of a forwarded packet to its ``eg_sop``       6           at most 6
last beat of a completing contribution to the result's   8, BF16 9   at most 9
first beat (FP32, INT32 and BF16)
``pt_in_valid`` to ``pt_out_valid``                      2           exactly 2
======================================================== =========== ===========

The block accepts one ingress beat and makes one table lookup per cycle,
except that a BF16 contribution beat takes two cycles in the lanes and a WRITE
packet costs two idle cycles. A stream of
FP32 contributions is reduced at 8 elements per cycle.

Where requests meet
-------------------

- Back-to-back contributions to one slot, and to one row of it at any
  distance, are combined at full rate in arrival order. There is no stall.
- A contribution that waits for release room or behind its own forwarded copy
  is still combined with every earlier contribution to its slot, however long
  it waits.
- A configuration packet takes effect before the next packet in ingress order
  is looked up. A lookup right after a WRITE, VALIDATE, FREE or ABORT of the
  same ``ctx`` sees its effect.
- FREE or ABORT during a reduction releases its slots at once. A later
  contribution of that key starts a new slot. A result that was already
  released still leaves.
- At the merge, forward, release and status packets are taken in turn. A
  contribution that completes its slot waits until the release buffer has room
  for its whole result, so the merge never starts a packet that cannot finish
  and neither stream can block the other for good.
- An own host's RD or RH contribution that is forwarded and completes its slot
  gives both its forwarded copy and its result for any timing of egress
  credits, including credits that return one at a time while its beats are
  still arriving.
- With the egress credit counter at zero nothing leaves, and ingress beats
  collect in the ingress buffer until its 8 credits are spent. With the
  sender's counter at zero nothing enters. Neither loses a beat.
- A reset ends everything in flight. The first beat in the first cycle that
  the returned credits allow is processed normally.

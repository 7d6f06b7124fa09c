.. ---------------------------------------------------------------------------
.. interface.rst : ports, packets, registers and reset of lazarette_spmm
.. ---------------------------------------------------------------------------

==================================
Lazarette-SPMM interface datasheet
==================================

1 Overview
==========

``lazarette_spmm`` multiplies two compressed sparse matrices, C = A x B, with
one clock (``clk``) and one synchronous reset (``rst_n``). Operands and line
fills enter on the west ingress port, line requests leave on the west request
port, and result fibers, register readback and error reports leave on the east
egress port. Every port is registered at the boundary.

All matrices are exchanged as fibers of 32-bit elements, as in the compressed
formats of *Flexagon: A Multi-Dataflow Sparse-Sparse Matrix Multiplication
Accelerator for Efficient DNN Processing*, section 2.1. A fiber is a row
(CSR) or a column (CSC) and holds its elements in increasing coordinate order.

2 Ports
=======

The ports are listed in the table below. Widths are in bits.

================ ===== === ==== ====================================================
Port             Width Dir Edge Function
================ ===== === ==== ====================================================
``clk``          1     in  west clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
``rst_n``        1     in  west synchronous reset, active low, at least 4 cycles
``w_in_valid``   1     in  west ingress flit valid
``w_in_kind``    2     in  west flit kind (section 4)
``w_in_last``    1     in  west last flit of a packet
``w_in_data``    512   in  west 16 elements, or one 64-byte line
``w_in_credit``  1     out west returns one ingress slot (config and stationary)
``w_req_valid``  1     out west line request valid
``w_req_data``   64    out west line request (section 6)
``w_req_credit`` 1     in  west returns one request slot
``e_out_valid``  1     out east egress flit valid
``e_out_kind``   2     out east 0 result fiber, 1 readback, 2 error
``e_out_last``   1     out east last flit of a fiber or packet
``e_out_data``   128   out east up to four elements
``e_out_count``  3     out east valid elements in the flit, 0 to 4
``e_out_credit`` 1     in  east returns one egress slot
``scan_en``      1     in  west scan shift enable, also the clock gates' test enable
``scan_in``      16    in  west scan chain inputs
``scan_out``     16    out west scan chain outputs
================ ===== === ==== ====================================================

A transfer takes place in every cycle in which a valid (or credit) output is
sampled high at the rising edge of ``clk``. There is no ready signal. Each
link is flow-controlled by credits (section 7).

3 Element format
================

An element is 32 bits wide. Elements are packed little-end first, so element
``e`` of a flit occupies bits ``32e+31`` to ``32e``.

===== ========== ============================================================
Bits  Field      Meaning
===== ========== ============================================================
31:16 coordinate column (CSR) or row (CSC) index, 0 to 65534
15:0  value      BF16 value (sign, 8-bit exponent, 7-bit fraction)
===== ========== ============================================================

Coordinate 16'hFFFF marks an empty slot in a stationary flit.

Arithmetic
----------

Every product and sum follows the rules below, so results are bit-exact with
the reference model.

* A BF16 operand whose exponent field is 0 is read as zero of its sign.
* The product of two BF16 values is formed exactly in FP32. A product whose
  magnitude is below 2^-126 is flushed to zero of the product's sign, and one
  above the FP32 range becomes infinity.
* Every sum is an FP32 add with round to nearest even. A subnormal operand is
  read as zero of its sign, and a subnormal sum is flushed to zero of its sign.
  The sum of +0 and -0 is +0, and so is an exact cancellation.
* Infinity minus infinity, zero times infinity and any NaN operand give the
  quiet NaN 32'h7FC00000 (16'h7FC0 in BF16).
* Results are rounded once, from FP32 to BF16, with round to nearest even. A
  value that rounds above the BF16 range becomes infinity.

4 Ingress port
==============

Every ingress flit carries a kind, as listed below.

==== ============ ================================================ ==========
Kind Name         Contents                                         Credit
==== ============ ================================================ ==========
0    config       16 register access slots (section 5)             yes
1    stationary   16 elements of one stationary fiber              yes
2    fill         one 64-byte line, answering the oldest request   no
3    reserved     ignored, sets ``STATUS.BAD_KIND``                yes
==== ============ ================================================ ==========

A packet is one or more flits of one kind, the last with ``w_in_last`` high.
A fill is always a single flit, and its ``w_in_last`` is not read.
Configuration, stationary and kind-3 packets are sent whole, with no flit of
another packet between their flits. A fill may come between any two flits.
The engine can deadlock otherwise, because a readback holds the egress port
until its configuration packet ends (section 5).

Stationary fibers
-----------------

A stationary packet carries exactly one fiber of the stationary matrix. Its
elements fill slots 0 to 15 of each flit in order. Only the final flit may
contain empty slots (coordinate 16'hFFFF), and they follow every element of
that flit. An empty fiber is one flit of 16 empty slots.

Stationary packets are held in order until a layer consumes them (section 8).
A layer takes exactly as many stationary fibers as its dataflow needs. The
fibers of the next layer may be sent once the current layer has received all
of its own and the next layer's ``START`` has been sent, and they are held
until that layer starts.

Fills
-----

Fills answer the line requests of section 6 one for one, in request order.
A fill needs no credit and is accepted in every cycle. A fill that arrives
while no request is outstanding is ignored and sets ``STATUS.BAD_FILL``.

5 Configuration
===============

A configuration packet holds 16 access slots in each flit, processed from slot
0 upward and flit by flit. Each slot is 32 bits wide.

===== ======== ===============================================================
Bits  Field    Meaning
===== ======== ===============================================================
31    valid    the slot holds an access
30    read     1 reads the register, 0 writes it
29:26 reserved must be 0
25:16 address  register address
15:0  data     write data (ignored by a read)
===== ======== ===============================================================

Writes go to the shadow registers and take effect at the next layer start.
Reads return the shadow value, or the live value for ``STATUS`` and ``LANES``.
Slot bits 29:26 are ignored. Writes to ``LANES``, to ``STATUS`` bits 1:0 and
15:7, and to unmapped addresses are ignored. ``DATAFLOW`` keeps bits 2:0 only.
A write of 1s to ``STATUS`` clears those sticky bits at once, in slot order,
and has no shadow.
A read after a write to the same register in the same packet returns the new
value. A packet with at least one read is answered by one readback packet
(section 9). Its elements leave as the reads are processed, and it holds the
egress port until the packet's last flit has been processed. Readback packets
leave in the order of their configuration packets. A read of an address that
is not in the map returns 0.

Register map
------------

The registers are 16 bits wide and are listed below.

=========== ================ ===== ==========================================
Address     Name             Reset Function
=========== ================ ===== ==========================================
10'h000     ``CONTROL``      0     bit 0 ``START``: request a layer start;
                                   bit 1 ``FLUSH``: invalidate the cache at
                                   that start. The register reads 0.
10'h001     ``DATAFLOW``     0     bits 1:0 dataflow (0 IP, 1 OP, 2 Gust);
                                   bit 2 variant (0 M-stationary,
                                   1 N-stationary)
10'h002     ``DIM_M``        0     rows of C
10'h003     ``DIM_N``        0     columns of C
10'h004     ``DIM_K``        0     shared dimension
10'h005     ``STREAM_ID``    0     identifier sent with every line request
10'h006     ``STATUS``       0     live state and sticky errors (below)
10'h007     ``LANES``        LANES lane count, read only
10'h100+f   ``FIBER_OFFSET`` 0     element offset of streamed fiber f,
                                   f = 0 to 64
=========== ================ ===== ==========================================

The ``STATUS`` bits are listed below. Writing 1 to a sticky bit clears it.

=== ============ ===========================================================
Bit Name         Meaning
=== ============ ===========================================================
0   ``BUSY``     a layer is active
1   ``PENDING``  a start has been requested and not yet taken
2   ``OVERFLOW`` sticky: a partial sum was dropped (section 8)
3   ``BOUND``    sticky: a stationary element was outside the bounds
4   ``BAD_KIND`` sticky: an ingress flit of kind 3 arrived
5   ``BAD_FILL`` sticky: a fill arrived with no request outstanding
6   ``BAD_CFG``  sticky: a layer was started with an illegal setting
=== ============ ===========================================================

6 Request port
==============

The streamed matrix is read through the engine's cache in 64-byte lines of 16
elements. Its elements lie in a region of host memory, and element offset
``x`` of the region lies in line ``x / 16``, slot ``x mod 16``. Streamed fiber
``f`` holds the elements at offsets ``FIBER_OFFSET[f]`` up to, but not
including, ``FIBER_OFFSET[f+1]``. Fibers may share lines.

A line request carries the fields below.

============ ======== =======================================================
Bits         Field    Meaning
============ ======== =======================================================
11:0         line     line address, relative to the start of the region
47:32        stream   ``STREAM_ID`` of the layer that made the request
63:48, 31:12 reserved 0
============ ======== =======================================================

The engine can request a line more than once, and it requests only lines that
the active layer's fibers touch. Every request must be answered by exactly one
fill, in request order. The engine keeps at most 64 requests outstanding.

7 Credits
=========

Each sender holds a credit counter for its link and sends only with a credit.
The receiver returns one credit, as a one-cycle pulse, for each slot it frees.
The depths are listed below.

=========== ============================= ======= ============================
Link        Sender, receiver              Depth   Credit returned
=========== ============================= ======= ============================
ingress     host, engine                  4       ``w_in_credit``
request     engine, memory                6       ``w_req_credit``
egress      engine, activation unit       6       ``e_out_credit``
=========== ============================= ======= ============================

Config, stationary and kind-3 flits use ingress credits. Fills use none. A
credit pulse in a cycle in which the receiver of the pulse is in reset is
void.

8 Operation
===========

Layers
------

A layer is one pass of the engine over one tile of A, B and C. Writing
``CONTROL.START`` requests a layer. A start is taken when no layer is active,
the previous layer's error packet has been passed to egress and, if the start
invalidates the cache, every outstanding fill has arrived. On an idle engine
this is the cycle after its slot at the earliest. The shadow registers are
then copied to the active set and the layer begins. Until then ``STATUS``
shows ``PENDING``, and shadow writes processed before the start is taken take
effect at that start. A second request before then is merged with the first.

A layer ends when its last result element has been passed to the egress port
and the walk over the streamed fibers of its last pass has ended, whichever
is later. ``BUSY`` falls then, while the last result flit can still wait for
an egress credit. A pass with no live lane can send its result before its walk
has ended, so the walk can end last.

A layer starts with an illegal setting when the dataflow is 3, any of the three
dimensions is 0 (even one that the dataflow does not use), or the streamed
fiber count exceeds 64. It then sets ``STATUS.BAD_CFG``, takes no fiber, sends
no result and ends in the cycle it is taken, with ``BUSY`` never set. Its
error packet is sent after that, and the next start waits for it. ``FLUSH`` written without
``START`` does nothing, and a flush that belongs to an illegal start waits for
the next legal one.

For the N variants, ``DIM_M``, ``DIM_N`` and ``DIM_K`` describe the operands as
sent, so ``DIM_M`` is then the number of columns of C. A streamed fiber whose
end offset is not above its start offset is empty.

The cache is invalidated at a layer start whose ``STREAM_ID`` differs from that
of the last legal layer, or that has ``CONTROL.FLUSH`` set. The layer waits for every
outstanding fill before it invalidates. Reset also invalidates the cache.

Dataflows
---------

The three dataflows of *Flexagon*, section 2.2 and Table 3, are supported, each
stationary on A (M variant) or on B (N variant). For the N variants the host
swaps the roles of A and B and sends the transposed operands, so the engine
computes C transposed with the same datapath. The variant bit is kept for
readback and does not change the datapath. The table below gives the
operands for the M variants, with S the stationary and T the streamed matrix.

======== =============== =============== ========== ========= =============
Dataflow S fibers        T fibers        Layer      T fibers  Result
                                         takes      needed
======== =============== =============== ========== ========= =============
IP       rows of A       columns of B    M fibers   N         row i of C
OP       columns of A    rows of B       K fibers   K         all M rows
Gust     rows of A       rows of B       M fibers   K         row i of C
======== =============== =============== ========== ========= =============

A stationary fiber is split into chunks of ``LANES`` elements in fiber order.
Chunk c holds elements cL to cL+L-1, with L = ``LANES``, and the last chunk may
hold fewer. An empty fiber is one chunk of no elements. Each chunk is one pass
of the datapath. A pass merges its products with the partial sums stored by
the pass before it, if any, and stores its result as partial sums or sends it
as result fibers.

* **IP.** Lane l holds element (k, a) of the chunk. The T fibers j = 0 to N-1
  are streamed in order, one line window at a time (a window is the part of one
  fiber within one line). In each window, each lane multiplies its value by
  the T element whose coordinate equals k, if there is one. The sum for column
  j is formed from every product of that column, in the order given below.
  The pass result holds (j, sum) for each j with at least one product.
* **Gust.** Lane l holds element (k, a) and streams T fiber k. It forms (j,
  a x T[k][j]) for each element of that fiber. The tree merges the lanes'
  streams by coordinate and adds the products that meet on one coordinate.
* **OP.** Stationary fiber number k of the layer is column k of A, and lane l
  holds its element (i, a). Every lane streams T fiber k and forms (i, j, a x
  T[k][j]). The pass result holds every (i, j) of the stored partial sums or
  of the products, in row and then column order.

The first chunk of an IP or Gust fiber has no stored input, and its last chunk
sends row i of C. In OP the first chunk of stationary fiber 0 has no stored
input, and the last chunk of fiber K-1 sends rows 0 to M-1 of C, one result
fiber each, empty rows included. Every stationary element's coordinate must be
below K (IP), below K and 64 (Gust) or below M (OP). An element outside those
bounds is dropped and sets ``STATUS.BOUND``. It keeps its lane, which then
contributes nothing, so chunk boundaries are counted over the fiber as sent.
Because a fiber is sorted, such elements are always its last. The coordinates
of streamed elements are not checked.

Summation order
---------------

The sums are formed in a fixed order, so that results are bit-exact.

1. The lanes of a chunk are reduced by a binary tree whose left subtree holds
   the first ceil(n/2) of its n lanes, where n is ``LANES`` for every chunk,
   also a chunk with fewer elements. For ``LANES`` = 6 the tree is
   ((0+1)+2)+((3+4)+5), and for 8 it is ((0+1)+(2+3))+((4+5)+(6+7)). A lane
   with no product in a window, or no element, contributes nothing, and a node
   with one input passes it on.
2. In IP, the windows of one column are numbered by their line, w = (line of
   the window) - (line of ``FIBER_OFFSET[j]``), so a line without products
   still counts. The tree outputs of the even windows are summed in order into
   accumulator 0, and those of the odd windows into accumulator 1. An
   accumulator takes its first value as it is. The column's sum is
   accumulator 0 plus accumulator 1, or the one accumulator that received a
   value. A window without any product leaves both accumulators unchanged.
3. A pass adds each stored partial sum to the new sum of the same coordinate
   (and row, in OP), or passes on the one that exists.
4. The final FP32 value is rounded to BF16 once, when it is sent.

Partial-sum buffer
------------------

Partial sums are stored in FP32 in a buffer of 1,024 entries. A pass reads its
stored input while it writes its output, and a pass that stores its output may
use at most 1,024 entries less the entries of its input. A pass that sends its
result is never limited. A pass without products (an empty chunk or an empty
OP column) still passes the stored sums on and is subject to the same limit. Each further partial sum is dropped and
sets ``STATUS.OVERFLOW``. The pass and the layer still complete, and later
passes read what was stored. The host's mapper bounds each pass so that this
does not happen in normal use.

A pass never reads a stored entry before the pass that writes it has written
it. The engine waits for the previous pass's last write, so the outcome does
not depend on the number of columns.

9 Egress port
=============

An egress flit carries up to four elements in slots 0 to 3 of ``e_out_data``,
with ``e_out_count`` giving how many are valid. Unused slots read 0.

Result fibers
-------------

A result fiber is sent as flits of four elements, the last flit holding one to
four and ``e_out_last`` high. An empty result fiber is one flit with a count
of 0 and ``e_out_last`` high. Result fibers are sent in row order of C, one for
each stationary fiber in IP and Gust, and M at the end of an OP layer. The row
number is not sent, because the order is fixed.

Readback and error packets
--------------------------

A readback packet (kind 1) holds one element for each read of its
configuration packet, in slot order, with the register address (zero-extended)
in the coordinate field and the register value in the value field. It is
packed four elements a flit like a result fiber, with ``e_out_last`` on its
final flit. An error packet (kind 2) is one flit of one element, {16'h0006,
``STATUS``}, with ``STATUS`` as read when the packet is sent and ``BUSY`` and
``PENDING`` read as 0. It is sent after the last
result fiber of a layer during which an error event occurred, even when that
sticky bit was already set. An illegal start counts as a layer without result
fibers. An error event while no layer is active only sets ``STATUS``. Whether
an event caused by a flit that arrives after a layer's last stationary fiber,
and before its last result fiber is sent, is reported with that layer, with
the next one, or only in ``STATUS`` is free. Whether an event caused by a flit
falls in a layer begun by a ``START`` in the configuration flit just before it
is also free.

Packets of different kinds never interleave. A readback packet is sent between
two result fibers, and where it falls relative to the result fibers is free.
Its elements leave as the reads are processed, and result fibers and error
packets wait behind it until its configuration packet's last flit has been
processed (section 5).
An error packet follows the last result fiber of its layer and precedes the
first of the next layer.

10 Reset
========

``rst_n`` is synchronous and must be held low for at least 4 cycles. It is
registered once at the pin. Every port flop, credit counter and the ingress
decode take that registered reset, so a port and the logic behind it leave
reset in the same cycle. The sequence below gives the cycles, where edge 0 is
the first rising edge at which ``rst_n`` is sampled high.

========= ===================================================================
Edge      Behaviour
========= ===================================================================
n (low)   ``rst_n`` is sampled low; the registered reset is set at edge n
n+1       the port flops are cleared, so ``w_in_credit``, ``w_req_valid``
          and ``e_out_valid`` read low, and the data outputs 0, when
          sampled at edge n+2 and later
0         ``rst_n`` is sampled high; the registered reset clears at edge 0
after 0   a flit sampled at edge 1 or later is accepted
========= ===================================================================

While the registered reset is set, every ingress flit and credit pulse is
void. The engine's request and egress credit counters start at 6 when reset
ends, and the host's ingress counter at 4. Requests that were outstanding at
reset receive no fill, because the memory partner shares the reset. Reset
clears every register of section 5, the cache's valid state and the
partial-sum buffer, discards the stationary fibers held, any partly received
packet and any pending start, and ends any layer.

11 Order of requests that meet
==============================

Where two requests meet on one address or resource, the outcome is listed
below.

============================= =============================================
Requests                      Outcome
============================= =============================================
A fill and a read on one      The fill is written first. The read is taken
data bank in one cycle        in a later cycle and returns the filled line.
A reservation and a lookup    The lookup that would reserve a way sees every
on one tag set                earlier reservation. A way that is pending or
                              held for an unread window is never replaced.
A partial-sum write and a     A pass reads only entries that an earlier pass
read on one buffer row        has finished writing. The write is taken
                              first in a cycle in which both use the banks.
A config write and a layer    The write changes the shadow register only.
in flight                     The layer keeps its active settings.
A readback and a result       Free. Each packet is sent whole.
fiber on egress
Two reads of one line by      Free. Each read returns the line.
different lanes
============================= =============================================

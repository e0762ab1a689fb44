Tournus-SPC interface
=====================

Tournus-SPC checks every DMA request of four root ports against the partition
of the stream that issued it. Each root port has its own slice
(``u_slice0`` to ``u_slice3``, west to east), and the four slices share the
context table, the miss server, the move sequencer and the AXI4-Lite register
block of the top ``tournus``. This document gives what is seen at the ports and
registers of both levels, with enough detail to verify the design from it.
Widths are in bits, times in cycles of ``clk`` unless stated otherwise.

The document describes version 1.1, which adds a fault count to each slice
and leaves every port, pin, latency and throughput of version 1.0 as it was.
Where the two versions differ, the text names the version.

Top-level ports
---------------

In the names below N is 0 to 3. Every input and output is sampled or launched
by a rising edge of ``clk``, except the AXI4-Lite signals, which belong to the
forwarded clock ``s_axil_aclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion and release (synchronized inside)
   * - ``axil_rst_n``
     - in
     - 1
     - register-bus reset, active low, driven from ``s_axil_aclk`` (synchronized inside)
   * - ``rpN_req_valid``, ``rpN_req_ready``
     - in, out
     - 1, 1
     - request handshake
   * - ``rpN_req_sid``
     - in
     - 16
     - stream ID: bus in 15:8, device and function in 7:0
   * - ``rpN_req_addr``
     - in
     - 64
     - byte address
   * - ``rpN_req_len``
     - in
     - 14
     - length in bytes minus one
   * - ``rpN_req_dir``
     - in
     - 2
     - 0 read, 1 write, 2 coherent write, 3 malformed
   * - ``rpN_req_tag``
     - in
     - 16
     - request tag, echoed in the verdict and used by completions
   * - ``rpN_vdt_valid``
     - out
     - 1
     - verdict valid, one cycle per verdict, no ready
   * - ``rpN_vdt_tag``
     - out
     - 16
     - tag of the request
   * - ``rpN_vdt_grant``
     - out
     - 1
     - 1 when the request is granted
   * - ``rpN_vdt_cause``
     - out
     - 3
     - verdict cause (table below)
   * - ``rpN_vdt_window``
     - out
     - 3
     - window that decided the verdict, 0 when no window decided it
   * - ``rpN_vdt_domain``
     - out
     - 8
     - domain of the stream's context, 0 when the stream has none
   * - ``rpN_vdt_tracked``
     - out
     - 1
     - 1 when a granted coherent write entered the tracker
   * - ``fabN_cpl_valid``, ``fabN_cpl_ready``
     - in, out
     - 1, 1
     - completion handshake from the fabric
   * - ``fabN_cpl_tag``
     - in
     - 16
     - tag of the completed coherent write
   * - ``s_axil_aclk``
     - out
     - 1
     - forwarded register-bus clock, 500 MHz, from the divider gate
   * - ``s_axil_aresetn``
     - out
     - 1
     - register-bus reset for the bus master, active low (see Resets)
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 16
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 16
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains: chain N runs through slice N, chain 4 through the top's own logic

The AXI4-Lite port has no ``awprot`` or ``arprot``. The write strobes are
ignored: every write writes the whole register.

Request and verdict
-------------------

A request is accepted at a rising edge of ``clk`` where ``rpN_req_valid`` and
``rpN_req_ready`` are both 1. ``rpN_req_ready`` comes from a register and is
gated by ``rst_n`` (see Resets). The
controller may present a request whether ready is high or not, and may change
or withdraw it while ready is low.

Every accepted request gets exactly one verdict on the same root port. A
verdict is one cycle of ``rpN_vdt_valid`` with its fields, and the controller
takes one in every cycle. Verdicts of requests with the same stream ID leave in
the order in which the requests were accepted. Verdicts of different streams
may leave in another order, because a request that hits the context cache
passes earlier requests that missed.

Latency is counted from the edge at which the request handshake completes
(edge 0) to the edge at which the controller first samples ``rpN_vdt_valid``
high for it. A request whose stream is in the slice's context cache when the
request is looked up, and which has no earlier request of the same stream
held in the miss buffer, is a hit. Every hit has a latency of at most 6, and of
exactly 5 when the slice made no bubble while the request was in flight.
With no misses, window accesses or maintenance, every slice accepts a request
in every cycle, so the four root ports check 4 G requests a second at 1.0 GHz.

A request's checks are made in this order, and the first that fails decides
the verdict:

.. list-table::
   :header-rows: 1

   * - cause
     - name
     - condition
   * - 3
     - malformed
     - ``req_dir`` is 3
   * - 4
     - address range
     - ``req_addr[63:42]`` is not zero, or ``req_addr[41:0] + req_len`` carries out of 42 bits
   * - 6
     - context error
     - the directory entry or the context has an uncorrectable ECC error
   * - 5
     - no context
     - the directory entry is not valid, the device and function lie at or beyond its count, the index reaches 4096, or the context is not valid
   * - 1
     - no window
     - no valid window of the domain contains the pages from first to last
   * - 2
     - permission
     - the deciding window lacks the permission of the direction
   * - 0
     - granted
     - ``vdt_grant`` is 1

The first page is ``req_addr[41:12]``, the last page is bits 41:12 of
``req_addr[41:0] + req_len``. A window contains the request when it is valid,
``base <= first page`` and ``last page <= limit``. The deciding window is the
lowest-numbered window that contains the request. A read needs the read
permission, a write the write permission, and a coherent write the coherent
permission.

``vdt_window`` is the deciding window for causes 0 and 2, and 0 otherwise.
``vdt_domain`` is the context's domain for causes 0, 1 and 2, and 0 otherwise.
``vdt_tracked`` is 1 only with a grant of a coherent write. While
``rpN_vdt_valid`` is 0, every other verdict output is 0, except at the first
five edges after ``rst_n`` falls, where they may still hold the fields of a
verdict.

Windows
-------

Each domain (0 to 255) has eight windows. A window is 64 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62
     - read permission
   * - 61
     - write permission
   * - 60
     - coherent permission
   * - 59:30
     - limit page
   * - 29:0
     - base page

Window bank k (0 to 3) of a slice holds windows 2k (bits 63:0) and 2k+1 (bits
127:64) of every domain, in a 128-bit row at the domain's address. Each slice
has its own banks, so the four root ports may have different windows. A row is
written and read back as a whole through the slice's staging register (see the
slice registers below).

Completions and the tracker
---------------------------

Each slice tracks up to 64 granted coherent writes, each with its tag, stream
ID and epoch. ``fabN_cpl_ready`` is 1 whenever the core is out of reset, and a
completion is taken at every edge where ``fabN_cpl_valid`` is also 1. The
completion frees one tracker entry of slice N with its tag. When several
entries carry the tag, which one is freed is not specified. A completion whose
tag matches no entry is dropped and counted in ``CPL_UNKNOWN``. A completion
matches a write whose verdict (``vdt_tracked`` 1) left the slice at least two
cycles before the completion's handshake. For a completion that arrives
earlier the outcome is not specified.

A coherent write is accepted only when a tracker entry is sure to be free for
it, counting the writes still in the pipeline and the miss buffer. The slice
lowers ``rpN_req_ready`` while that is not so. The tracker therefore never
overflows, and a coherent write is never faulted for lack of an entry.

Context table
-------------

The context of a stream is found in two steps. The bus directory (256 entries,
addressed by ``sid[15:8]``) gives each bus:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25
     - valid
   * - 24:21
     - zero
   * - 20:12
     - count of device-function numbers, 0 to 256
   * - 11:0
     - base index

The context index is ``base + sid[7:0]``. The stream has a context entry when
the directory entry is valid, ``sid[7:0] < count`` and the index is below
4096. Context entries are 32 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - valid
   * - 30:16
     - zero
   * - 15:8
     - domain
   * - 7:0
     - epoch

Two streams must not lead to the same context index. A command names one
stream, and its invalidation removes only that stream's cache entries, so a
second stream on the same index would keep a stale context until the next
invalidate-all.

Both tables are protected by a SECDED code (6 check bits on the directory, 7
on the contexts) that corrects one bit and detects two. A corrected error is
counted in ``ECC_COUNT`` and the corrected value is used; the stored word is
not rewritten. An uncorrectable error is counted and gives the cause context
error. A miss, MOVE or SET reads the context only when its directory entry
passes these checks. After power-up the tables hold unknown values. BIST
leaves every entry of both tables zero with correct check bits, which reads as
not valid.

Each slice caches contexts in ``CACHE_ENTRIES`` fully associative entries
(48), replaced round robin. Each fill takes the entry after the previous
fill's, from entry 0 after ``rst_n``, whether or not an entry is empty.
Streams without a usable context are cached too, with their cause (5 or 6), so
a faulted stream is not looked up again until its entry is replaced or
invalidated.

Context changes
---------------

All writes to the tables go through the move sequencer, one command at a time
in the order in which they were queued. A command is queued by writing
``CMD_ARG`` and ``CMD_DATA`` and then ``CMD_OP``. The queue holds four
commands. A write to ``CMD_OP`` with the queue full, or with an unknown
operation, gets SLVERR and queues nothing.

.. list-table::
   :header-rows: 1

   * - op
     - name
     - ``CMD_ARG``
     - ``CMD_DATA``
     - action
   * - 1
     - MOVE
     - stream ID
     - 7:0 new domain
     - moves a stream to another domain
   * - 2
     - SET
     - stream ID
     - 31 valid, 7:0 domain
     - creates, changes or revokes a stream's context
   * - 3
     - INVALIDATE_ALL
     - unused
     - unused
     - empties every slice's context cache
   * - 4
     - WRITE_DIR
     - 7:0 bus
     - 25:0 directory entry
     - writes a directory entry, then invalidates all
   * - 5
     - READ_DIR
     - 7:0 bus
     - unused
     - reads a directory entry into ``SEQ_RDATA``
   * - 6
     - READ_CONTEXT
     - 11:0 index
     - unused
     - reads a context entry into ``SEQ_RDATA``

MOVE reads the stream's context through the same directory, range and ECC
checks as a miss. If any check fails, or the context is not valid, it writes
nothing, broadcasts nothing and ends with an error status. Otherwise it writes
the context back with the new domain and the epoch plus one (modulo 256), and
broadcasts an invalidation of the stream with the old epoch.

SET applies the directory entry's ECC, valid and range checks. If they fail it
ends with an error and writes and broadcasts nothing. Otherwise it writes
``{valid, domain, epoch + 1}``, where the epoch is the old context's. When the
old context has an uncorrectable error, the new epoch is 0 and the command
broadcasts invalidate-all in place of the stream's invalidation, because the
old epoch is unknown. Otherwise it broadcasts an invalidation of the stream
with the old epoch.

INVALIDATE_ALL and WRITE_DIR broadcast invalidate-all. It is acknowledged by a
slice once no coherent write that took its context before the invalidation is
still tracked or in flight. Writes that take a context later do not hold it
back, so it completes under continuous traffic.

A command ends when every slice has acknowledged its broadcast, or at once
when it broadcasts nothing. Then ``SEQ_RESULT`` is updated and the next
command starts. The number of cycles from the edge that registers the
broadcast to the edge that registers the last acknowledgment is kept in
``INV_LATENCY``. With no coherent write of the old epoch in flight it is at
most 7.

A slice acknowledges an invalidation of stream S with old epoch E once no
tracker entry, no coherent write in the pipeline ahead of the verdict, and no
granted coherent write in the verdict stage has stream S and epoch E. A
request that took its context before the invalidation reached the slice keeps
it, including the one whose lookup is registered at the edge that registers
the invalidation; a request that looks up its context later gets the new one.

Seen from the ports, for a command C that ends with a broadcast:

* requests accepted before the write to ``CMD_OP`` that queued C, and after
  the previous command ended, use the old context, except a request that is
  still held in the miss buffer when the invalidation reaches the slice, which
  may use either;
* requests accepted after C has ended (``SEQ_RESULT.count`` has moved on) use
  the new context;
* a request accepted in between may use either;
* when C ends, every coherent write granted under the old context has had its
  completion taken.

Two commands on one stream run one after the other, each on the context that
the one before it wrote. A fill that the miss server read before a command's
write reaches the slice before that command's invalidation, which then removes
it.  A miss reads the directory and then the context store, and
for WRITE_DIR a fill counts as read before the write when its directory read
came first. The table serves misses and command accesses in one pipeline in
issue order, so the invalidate-all of a WRITE_DIR enters every slice's queue
after every fill whose directory read came before the directory write, and no
fill read through the old directory entry reaches a slice after it.

Miss handling
-------------

A request that misses the cache waits in a four-entry miss buffer, and later
requests that hit pass it. A request whose stream has any request in the
buffer, whether its replay has been issued or not, joins it, so the order
within a stream is kept. Each slice has one miss
outstanding to the top at a time. The fill is written into the cache at the
edge at which the slice takes it. A lookup in that cycle also compares against
the fill, so a stream never has two entries, and the context a request takes
is the one selected at lookup, never a later content of the entry. A waiting
request is looked up again after the fill. If it misses again (its context was
invalidated in between), it keeps its place in the buffer and a new miss is
sent. The slice lowers ``rpN_req_ready`` while the buffer could not take every
request that might still miss, so an accepted request is never lost.

The miss server in the top holds up to one miss of each slice. A miss waits
from the edge at which the server samples its ``spine_miss_valid`` pulse until
the edge at which the server starts it. A start passes the miss to a register
that holds it until the context table takes its lookup. The server starts a
waiting miss at every edge at which that register is empty or its lookup is
taken, so it starts at most one miss a cycle. The table takes a lookup in every
cycle in which the sequencer issues no table access of its own and no BIST
engine runs.

The slices are served round robin. A start goes to the first slice with a
waiting miss in the order L + 1, L + 2, L + 3, L (modulo 4), where L is the
slice of the previous start, or 3 when there has been no start since the core
reset. This bounds the wait of every miss. When a miss of slice S begins to
wait and the last start at or before that edge was of slice L, the miss is
started no later than the d-th start after that edge, where
d = (S - L - 1) mod 4 + 1. Only misses of the slices that lie between L and S
in that order can be started ahead of it, at most one of each, so a miss never
waits for more than three starts.

Fills leave the table in the order of the starts, each a fixed number of
cycles after the table takes its lookup, and the four slices and their spine
paths have equal delays. When misses of slices that hold no other request
begin to wait at the same edge and no command uses the table, their verdicts
therefore leave in the order of the starts, one cycle apart. A fill carries
the context (domain, epoch) or the cause (5 or 6) of the stream.

Register bus
------------

The register block runs on ``axil_clk``, which is ``clk`` divided by two
through a clock gate, and is forwarded on ``s_axil_aclk``. Every AXI4-Lite
signal is sampled and launched at rising edges of ``s_axil_aclk``.

Every ready and valid output of the register bus comes from a register, so
no ready depends on a valid in the same cycle. While the block is idle,
``awready``, ``wready`` and ``arready`` are 1. A beat is taken at an edge
where its valid and ready are both 1. After the first beat of a transaction
is taken, a ready stays 1 only on the write channel that still lacks its
half of a write, and the readies are 1 again from the edge after the one that
takes the last response. A write is performed once its address and data
have both been taken. When a write and a read are taken at the same edge, the
write is performed first, so the read returns the written value. A write
counts as taken at the edge that takes the later of its address and data, and
a read taken before that edge is performed at once and returns the value
before the write. A response stays valid until it is taken.
Responses are OKAY (0) or SLVERR (2). Unmapped addresses, which include every
address whose bits 1:0 are not zero, read zero and get SLVERR, and so do
writes to them. Writes to read-only registers are ignored
with OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5350_4302 (1.0: 0x5350_4301)
   * - 0x0004
     - ``CONTROL``
     - W
     - 0 start BIST, 1 clear counters; reads zero
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 sequencer busy, 3:1 queue level, 8 BIST requested or running, 9 BIST done, 10 BIST passed
       (9 and 10 hold the last BIST's result until the next request or ``rst_n``)
   * - 0x000C
     - ``BIST_PASS``
     - RO
     - pass bit per macro: 15:0 slice N bank k at 4N+k, 16 directory, 17 context store 0, 18 context store 1
   * - 0x0010
     - ``CMD_ARG``
     - RW
     - 15:0 command argument
   * - 0x0014
     - ``CMD_DATA``
     - RW
     - 31:0 command data
   * - 0x0018
     - ``CMD_OP``
     - W
     - 2:0 operation; the write queues the command; reads zero
   * - 0x001C
     - ``SEQ_RESULT``
     - RO
     - 7:0 commands ended (wraps), 10:8 operation of the last, 14:12 its status, 17:16 ECC status of its reads, the worse of the directory entry and the context
   * - 0x0020
     - ``SEQ_RDATA``
     - RO
     - decoded data of the last READ_DIR or READ_CONTEXT
   * - 0x0024
     - ``INV_LATENCY``
     - RO
     - 7:0 cycles of the last broadcast, 15:8 largest since reset or clear, both saturating
   * - 0x0028
     - ``ECC_COUNT``
     - RO
     - 15:0 corrected, 31:16 uncorrectable, both saturating
   * - 0x002C
     - ``CPL_UNKNOWN``
     - RO
     - 8 bits per slice, slice N at 8N+7:8N, saturating
   * - 0x0030
     - ``ERR_INJECT``
     - RW
     - 5:0 bit A, 13:8 bit B, 16 flip A, 17 flip B: applied to the codeword of the next table write, then cleared
   * - 0x1000 + 0x100 N + 4 w
     - slice N register w
     - see below
     - w 0 to 6 (1.0: 0 to 5), forwarded to slice N over the spine

Bits outside the listed fields read zero.

Sequencer status codes (``SEQ_RESULT`` bits 14:12): 0 done, 1 directory entry
not valid, 2 device and function at or beyond the count, or index at 4096 or
above, 3 context not valid (MOVE), 4 uncorrectable error. READ_DIR and
READ_CONTEXT always end with status 0. An uncorrectable word shows only as ECC
status 2, and ``SEQ_RDATA`` then holds the decoder's output. ECC status (bits
17:16): 0 clean, 1 corrected, 2 uncorrectable. In a codeword the data bits
come first (bit 0 up), then the check bits, so ``ERR_INJECT`` bit 38 is the
last check bit of a context. The two flips form one mask on the codeword, so
when both select one bit it is flipped once, and a bit number above the
codeword's last bit (31 for the directory, 38 for a context) flips nothing.
The whole register reads zero after the table write that used it, and a
command that writes no table leaves it set.

``CONTROL`` bit 1 clears ``ECC_COUNT``, ``CPL_UNKNOWN`` and bits 15:8 of
``INV_LATENCY``. Bits 7:0 keep the last figure. A clear removes every unknown
completion taken three or more cycles before the edge that takes the
``CONTROL`` write, and every ECC error of a command or miss that ended before
that edge. It keeps every event whose completion, ``CMD_OP`` write or request
was taken after the write's response. Others may be cleared or counted.
``STATUS`` bits 3:1 count the commands waiting in the queue, not the one that
runs. Every table read counts in ``ECC_COUNT``, whether by a miss, a command
or a read-back, so a miss with a corrected directory entry and an error in its
context counts twice.

The slice registers are reached through the register block. The response of
such an access is returned once the slice has answered.

.. list-table::
   :header-rows: 1

   * - w
     - name
     - access
     - fields
   * - 0 to 3
     - ``STAGE0`` to ``STAGE3``
     - RW
     - staging register bits 32w+31:32w
   * - 4
     - ``ROW``
     - W
     - 7:0 domain, 9:8 bank, 16 write (1) or read-back (0); reads zero
   * - 5
     - ``SLICE_STATUS``
     - RO
     - 6:0 tracker entries in use, 8 pipeline idle, 9 row access busy
   * - 6
     - ``FAULT_COUNT`` (1.1)
     - RO, a write clears
     - 15:0 faulted verdicts of root port N, saturating at 0xFFFF, 31:16 zero
   * - 7
     - none
     - unmapped
     - reads zero with SLVERR, writes get SLVERR

A write to ``ROW`` with bit 16 set writes the staging register into the row;
with bit 16 clear it loads the row into the staging register. The access
waits for a bubble that the slice makes by lowering ready, and the register
write is answered after the bank access.

A row write and requests of that domain: a request accepted before the write
to ``ROW`` that does not wait in the miss buffer is checked against the old
row. A request accepted after the write's response is checked against the new
row. Others may see either row.

``FAULT_COUNT`` counts the verdicts of its root port that have a cause other
than 0, that is every cycle in which the controller samples ``rpN_vdt_valid``
1 and ``rpN_vdt_grant`` 0. Each slice counts its own port. The rules below
are stated at the ports, because an access reaches the slice some cycles after
the register bus takes it.

* A write clears every faulted verdict that was sampled at or before the edge
  that took the write, and none that was sampled after the edge that took the
  write's response. A verdict sampled in between may be cleared or counted.
* A read returns every faulted verdict that has not been cleared and was
  sampled at or before the edge that took the read, and none that was sampled
  after the edge that took the read's response. A verdict sampled in between
  may be in the value or not.
* The count holds at 0xFFFF until it is cleared.
* A write of any value clears the count and is answered OKAY.
* ``rst_n`` clears the count. ``axil_rst_n``, BIST and ``CONTROL`` bit 1 leave
  it unchanged.

In 1.0 the register block forwards w 0 to 5 only, so slice registers 6 and 7
are both unmapped. Reads of them return zero with SLVERR, and writes to them
get SLVERR. This is an erratum of the 1.0 specification, which stated OKAY for
them.

BIST
----

Writing 1 to ``CONTROL`` bit 0 requests BIST of all 19 memories. The request
holds off every root port (ready low), new misses and the sequencer queue.
Ready is 0 from the seventh rising edge of ``clk`` after the one that takes
the ``CONTROL`` write. BIST starts once the sequencer, the miss server and
every slice pipeline are idle. Each memory runs March C- on its own engine.
When every engine has finished, the pass bits are set, every table and bank is
left zero, and an invalidate-all empties every cache. BIST ends, and traffic
resumes, when the invalidate-all that ends it is acknowledged, which waits for
the completions of coherent writes granted before the request. The staging
registers keep their contents. ``ERR_INJECT`` is neither used nor cleared by
BIST. A command that would start while BIST runs waits; a command is never
refused for BIST. A slice register access waits from a BIST request until BIST
has ended, and a BIST request while BIST is requested or running is ignored.
The invalidate-all that ends BIST updates ``INV_LATENCY`` but not
``SEQ_RESULT``.

Resets
------

``rst_n`` resets the whole core domain: slices, context caches, trackers, the
miss server, the sequencer and its queue, counters, and the divider, which
stops ``s_axil_aclk`` while the reset is held. The last rising edge of
``s_axil_aclk`` comes at the latest with the sixth rising edge of ``clk`` after
``rst_n`` falls.
The register block is then held in reset for four ``axil_clk`` cycles after
the core leaves reset. After ``rst_n`` every register reads zero except ``ID``
and ``SLICE_STATUS`` bit 8. The memory contents are kept.

``axil_rst_n`` belongs to the register bus. The bus master drives it from
``s_axil_aclk``, so it is timed as a bus input against that clock at its pin,
with the bus inputs' budget in every mode. Its release is synchronized on
``axil_clk`` inside. Its assertion passes the synchronizer too: the bus
outputs are 0 at the third rising edge of ``s_axil_aclk`` after it falls, and
a transaction taken at the first two edges may be performed or not and gets no
response.

``axil_rst_n`` alone resets only the register block and the bus state:
``CMD_ARG``, ``CMD_DATA``, ``ERR_INJECT``, a pending response and a pending
slice access. The queue, the running command, the tables, the caches, the
counters and BIST keep their state. A slice register access not yet sent to
the slice is dropped. One already sent completes in the slice, and its
response is dropped.

``s_axil_aresetn`` is low while either reset is held and during the register
block's reset cycles, and rises with a rising edge of ``s_axil_aclk``. The
bus master must be reset by it. While it is low, every AXI4-Lite ready and
valid output is 0. The bus outputs follow ``rst_n`` through its
synchronizer, and are 0 at the latest four ``clk`` cycles after it falls.
Before ``rst_n`` has been low that long after power-up, they are not defined.

No port accepts a transfer while the logic behind it is in reset. The
assertion of ``rst_n`` reaches ``rpN_req_ready``, ``rpN_vdt_valid`` and
``fabN_cpl_ready`` from the pin through logic alone, so they are 0 at every
edge at which ``rst_n`` is low. They stay 0 until the release has passed the
synchronizer and the logic behind them has taken its reset. The readies rise
at the earliest in the second cycle after ``rst_n`` rises, and no verdict of a
request accepted before ``rst_n`` fell leaves after it rises. Each of these
outputs falls at most 0.5 ns after ``rst_n`` falls at its pin, so an edge at
least 0.5 ns plus the port's output budget after the fall (0.95 ns for a root
port, 1.05 ns for a fabric port) sees it 0. A transfer at an edge closer to
the fall may still be taken, and is then lost with the reset. A request or
completion presented in the first cycle in which ready is 1 is accepted, and
an AXI4-Lite transaction presented in the first cycle after ``s_axil_aresetn``
rises is accepted.

Slice ports
-----------

The slice ``tournus_slice`` has its root-port pins (``rp_``) on the south edge
and its spine pins (``spine_``) on the north edge. Its ``rp_`` ports are those
of a top root port without the index. Every output is driven by a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronized core reset from the top (every output is 0 from
       the third rising edge at which ``rst_n`` is low)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 1, 1
     - scan chain of the slice
   * - ``spine_cpl_valid``, ``spine_cpl_tag``
     - in
     - 1, 16
     - completion, always taken
   * - ``spine_cpl_unknown``
     - out
     - 1
     - pulse: a completion matched no entry
   * - ``spine_miss_valid``, ``spine_miss_sid``
     - out
     - 1, 16
     - one-cycle pulse per miss; one outstanding until its fill
   * - ``spine_fill_valid``, ``spine_fill_sid``, ``spine_fill_domain``, ``spine_fill_epoch``, ``spine_fill_cause``
     - in
     - 1, 16, 8, 8, 3
     - fill of the outstanding miss
   * - ``spine_inv_valid``, ``spine_inv_all``, ``spine_inv_sid``, ``spine_inv_epoch``
     - in
     - 1, 1, 16, 8
     - invalidation of one stream and epoch, or of all when ``inv_all`` is 1
   * - ``spine_ack``
     - out
     - 1
     - one-cycle pulse per invalidation
   * - ``spine_cfg_valid``, ``spine_cfg_write``, ``spine_cfg_addr``, ``spine_cfg_wdata``
     - in
     - 1, 1, 3, 32
     - one-cycle pulse per slice register access
   * - ``spine_cfg_done``, ``spine_cfg_rdata``
     - out
     - 1, 32
     - one-cycle pulse when the access is complete, with read data
   * - ``spine_hold``
     - in
     - 1
     - holds ready low (maintenance); misses of requests already in the miss buffer are still sent and served
   * - ``spine_idle``
     - out
     - 1
     - no request in the pipeline, skid buffer or miss buffer, no row access
   * - ``spine_bist_start``
     - in
     - 1
     - one-cycle pulse that starts the four bank engines
   * - ``spine_bist_done``, ``spine_bist_pass``
     - out
     - 1, 4
     - BIST finished, and its result per bank

Spine messages into a slice obey these rules, which the top guarantees: at
most one of ``spine_fill_valid`` and ``spine_inv_valid`` is 1 in a cycle; a
fill comes only for the outstanding miss; an invalidation comes only after the
previous one was acknowledged; ``spine_cfg_valid`` comes only after the
previous access was answered; ``spine_bist_start`` comes only while
``spine_hold`` is 1 and ``spine_idle`` is 1.

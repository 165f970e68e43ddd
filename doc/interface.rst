=========================================
Mammoth-CTE interface
=========================================

Mammoth-CTE is seen from outside through one request link from the CXL.mem
transaction layer, eight command ports (one per DDR5 subchannel), two
metadata ports and a 16-bit register ring. This page gives what a testbench
or an integrator sees at the pins of ``mammoth_cte`` and of its partition
``cte_slice``, and at the ring registers. How the engine computes its
answers (address map, candidates, fit rule, displacement) is in the
specification, and this document points to its sections rather than repeat them.

Every core signal is sampled at the rising edge of ``core_clk`` and every ring
signal at the rising edge of ``ring_clk``. Widths are in bits, and directions
are seen from the block.

Ports of mammoth_cte
====================

The request link, the ring, the clocks, the resets and scan enter on the west
edge. Command ports 0 to 3 leave on the north edge and 4 to 7 on the south
edge, and the metadata ports leave on the east edge. The column "in reset"
gives the port's behaviour while its own domain is in reset (core ports for
``core_rst_n``, ring ports for ``ring_rst_n``). A reset of one domain leaves
the other domain's ports working.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - must run
     - core clock, 1.176 ns in mode func and 10 ns in mode shift
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous
     -
     - core reset, active low, at least 16 ``core_clk`` cycles
   * - ``ring_clk``
     - 1
     - in
     -
     - must run
     - ring clock, 10 ns, asynchronous to ``core_clk``. It may stop
       between frames outside a ring reset.
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     -
     - ring reset, active low, at least 4 ``ring_clk`` cycles with
       ``core_clk`` running
   * - ``scan_en``
     - 1
     - in
     - static
     -
     - 1 in mode shift, 0 in mode func
   * - ``scan_in[4:0]``
     - 5
     - in
     - bit 4 ``ring_clk``, others ``core_clk``
     -
     - scan chain inputs
   * - ``scan_out[4:0]``
     - 5
     - out
     - as ``scan_in``
     - not defined
     - scan chain outputs, meaningful in mode shift only

Request link
------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``req_valid``
     - 1
     - in
     - ``core_clk``
     - ignored
     - a request is offered
   * - ``req_ready``
     - 1
     - out
     - ``core_clk``
     - 0, and 0 for the drain window after it
     - the link takes a request at an edge where both are high
   * - ``req_addr[39:0]``
     - 40
     - in
     - ``core_clk``
     - ignored
     - line address ``A``
   * - ``req_tag[11:0]``
     - 12
     - in
     - ``core_clk``
     - ignored
     - the request's tag, returned on ``cmd{i}_tag``
   * - ``req_op[1:0]``
     - 2
     - in
     - ``core_clk``
     - ignored
     - request opcode (see Field encodings)
   * - ``req_size[1:0]``
     - 2
     - in
     - ``core_clk``
     - ignored
     - compressed size of a WRITE in sectors, minus one

Command port i (i = 0 to 7)
---------------------------

Port *i* carries the commands of slice *i* for DDR5 subchannel *i*.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``cmd{i}_valid``
     - 1
     - out
     - ``core_clk``
     - 0
     - a command is offered
   * - ``cmd{i}_ready``
     - 1
     - in
     - ``core_clk``
     - ignored
     - the subchannel takes the command at an edge where both are high
   * - ``cmd{i}_op[1:0]``
     - 2
     - out
     - ``core_clk``
     - not defined
     - command opcode
   * - ``cmd{i}_addr[37:0]``
     - 38
     - out
     - ``core_clk``
     - not defined
     - ``{D, start}``
   * - ``cmd{i}_len[1:0]``
     - 2
     - out
     - ``core_clk``
     - not defined
     - window length in sectors, minus one
   * - ``cmd{i}_dst[7:0]``
     - 8
     - out
     - ``core_clk``
     - not defined
     - destination start sector of a MOVE, 0 otherwise
   * - ``cmd{i}_tag[11:0]``
     - 12
     - out
     - ``core_clk``
     - not defined
     - tag of the request that caused the command
   * - ``cmd{i}_id[5:0]``
     - 6
     - out
     - ``core_clk``
     - not defined
     - ``{epoch, entry}`` of a READ, 0 otherwise
   * - ``cmd{i}_done_valid``
     - 1
     - in
     - ``core_clk``
     - ignored
     - one READ has completed
   * - ``cmd{i}_done_id[5:0]``
     - 6
     - in
     - ``core_clk``
     - ignored
     - id of the completed READ

Metadata port j (j = 0, 1)
--------------------------

Port *j* carries every transfer of the entries whose key has ``key[0] = j``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``md{j}_req_valid``
     - 1
     - out
     - ``core_clk``
     - 0
     - a word request is offered
   * - ``md{j}_req_ready``
     - 1
     - in
     - ``core_clk``
     - ignored
     - the memory takes the request at an edge where both are high
   * - ``md{j}_req_write``
     - 1
     - out
     - ``core_clk``
     - not defined
     - 1 write, 0 read
   * - ``md{j}_req_addr[35:0]``
     - 36
     - out
     - ``core_clk``
     - not defined
     - word address ``{s, kind, key, half}``
   * - ``md{j}_req_data[127:0]``
     - 128
     - out
     - ``core_clk``
     - not defined
     - word to write, no meaning for a read
   * - ``md{j}_req_id[5:0]``
     - 6
     - out
     - ``core_clk``
     - not defined
     - request id (see Field encodings)
   * - ``md{j}_rsp_valid``
     - 1
     - in
     - ``core_clk``
     - ignored
     - a read response is offered
   * - ``md{j}_rsp_ready``
     - 1
     - out
     - ``core_clk``
     - 0, and 1 for the drain window after it
     - the engine takes the response at an edge where both are high
   * - ``md{j}_rsp_data[127:0]``
     - 128
     - in
     - ``core_clk``
     - ignored
     - the word read
   * - ``md{j}_rsp_id[5:0]``
     - 6
     - in
     - ``core_clk``
     - ignored
     - id of the read request answered

Ring port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - ignored
     - a frame word is present
   * - ``ring_in_data[15:0]``
     - 16
     - in
     - ``ring_clk``
     - ignored
     - frame word from the ring master
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - 0
     - a returning frame word is present
   * - ``ring_out_data[15:0]``
     - 16
     - out
     - ``ring_clk``
     - not defined
     - returning frame word

Every output of ``mammoth_cte`` is driven from a register, and no output
depends on an input in the same cycle. Payload outputs marked "not defined"
carry meaning only while their valid is high.

Ports of cte_slice
==================

All slice ports lie on the south edge, which faces the spine. The top gives
each slice its own gated ``core_clk`` from that slice's root clock gate, and
its resets as synchronous, active-low signals from the top's synchronizers.
The slice carries ``ring_rst_n`` into its own ``core_clk`` through a reset
synchronizer, which resets the core copies of CTRL and CMD, STATUS bit 0,
FAIL_ADDR and the counters, and, together with the core reset, the epoch.
The slice's command and metadata ports are the top's ports without the
index, with the top's registers between them (see Latency).

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - name
     - width
     - dir
     - clock
     - in reset
     - meaning
   * - ``core_clk``
     - 1
     - in
     -
     - runs, the root gate is open
     - the slice's gated core clock
   * - ``ring_clk``
     - 1
     - in
     -
     - runs
     - ring clock
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     -
     - core reset, synchronous; registered once more inside the slice, so
       its logic follows one cycle late, while the epoch flips at the pin
   * - ``ring_rst_n``
     - 1
     - in
     - ``ring_clk``
     -
     - ring reset, synchronous
   * - ``req_valid``
     - 1
     - in
     - ``core_clk``
     - 0 from the top
     - one request enters the slice input queue, no ready
   * - ``req_addr[39:0]``, ``req_tag[11:0]``, ``req_op[1:0]``,
       ``req_size[1:0]``
     - 56
     - in
     - ``core_clk``
     - ignored
     - as at the top
   * - ``req_credit``
     - 1
     - out
     - ``core_clk``
     - 0
     - one input queue entry has been freed
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_op[1:0]``, ``cmd_addr[37:0]``,
       ``cmd_len[1:0]``, ``cmd_dst[7:0]``, ``cmd_tag[11:0]``,
       ``cmd_id[5:0]``, ``cmd_done_valid``, ``cmd_done_id[5:0]``
     -
     - as top
     - ``core_clk``
     - as top
     - as ``cmd{i}_*`` at the top
   * - ``cmd_held``
     - 1
     - in
     - ``core_clk``
     - ignored
     - the top's command port output or spare register holds a command of
       the slice
   * - ``md_req_valid``
     - 1
     - out
     - ``core_clk``
     - 0
     - a word request is offered to the crossbar
   * - ``md_req_ready``
     - 1
     - in
     - ``core_clk``
     - ignored
     - the crossbar takes the request
   * - ``md_req_write``
     - 1
     - out
     - ``core_clk``
     - not defined
     - 1 write, 0 read
   * - ``md_req_addr[32:0]``
     - 33
     - out
     - ``core_clk``
     - not defined
     - ``{kind, key, half}``
   * - ``md_req_data[127:0]``
     - 128
     - out
     - ``core_clk``
     - not defined
     - word to write
   * - ``md_req_id[2:0]``
     - 3
     - out
     - ``core_clk``
     - not defined
     - ``{epoch, slot, half}`` or ``{epoch, 2'b00}``
   * - ``md_rsp_valid``
     - 1
     - in
     - ``core_clk``
     - ignored
     - a read response is offered
   * - ``md_rsp_ready``
     - 1
     - out
     - ``core_clk``
     - 0
     - the slice takes the response; set a cycle ahead, so the slice takes
       up to two responses in three cycles
   * - ``md_rsp_data[127:0]``
     - 128
     - in
     - ``core_clk``
     - ignored
     - the word read
   * - ``md_rsp_id[2:0]``
     - 3
     - in
     - ``core_clk``
     - ignored
     - id of the read request answered
   * - ``md_held``
     - 1
     - in
     - ``core_clk``
     - ignored
     - a register of the metadata crossbar or of a metadata port holds a
       word of the slice, one cycle late
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - 17
     - in
     - ``ring_clk``
     - ignored
     - frame word from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - 17
     - out
     - ``ring_clk``
     - valid 0
     - frame word to the next node
   * - ``ring_wake``
     - 1
     - out
     - ``ring_clk``
     - 0
     - a CTRL or CMD write waits for the core side
   * - ``busy``
     - 1
     - out
     - ``core_clk``
     - 0 or 1, never unknown
     - the slice needs its clock, one cycle after the state that it reports
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - 11
     -
     - as top
     - as top
     - the slice's four core chains (bits 3 to 0) and its ring chain (bit 4)

Every slice output is driven from a register. ``md_rsp_valid``,
``md_rsp_data``, ``md_rsp_id``, ``cmd_done_id``, ``cmd_held`` and
``md_held`` go straight into registers, and ``cmd_done_valid`` into one
through the reset alone.
``cmd_ready`` reaches the command queue in its own cycle. ``ring_wake``
comes from a ``ring_clk`` register, so the top can synchronize it into the
gate enable.

Handshakes
==========

Valid and ready
---------------

The request link, the command ports and both directions of the metadata
ports use the same rules.

* A transfer takes place at a rising edge of ``core_clk`` at which valid and
  ready are both high. Each port moves at most one item per cycle, and the
  next item may be offered in the cycle after a transfer.
* Once the sender raises valid, it keeps valid high and every payload signal
  of the port unchanged until the transfer. The only exception is a reset of
  the sender's domain, in which valid falls and the item is lost.
* The receiver may raise and lower ready in any cycle, whether or not valid
  is high. The engine never waits for ready before raising valid, and
  neither may the environment.
* The environment may hold ``req_valid`` through a core reset and the drain
  window. The request is taken at the first edge with ``req_ready`` high.

Credits between the top and a slice
-----------------------------------

The request path into a slice has no ready. The top keeps a credit count per
slice, six after a core reset, which matches the slice input queue. The top
raises the slice's ``req_valid`` for one cycle per request and only when the
count is above zero, and the slice raises ``req_credit`` for one cycle for
each queue entry that it frees, at most one per cycle. So a slice never holds
more than six requests in its input queue. The request link at the top is in
order, so a request whose slice has no credit holds up the requests behind
it, whatever their slice. A command port that is held not ready therefore
stops the whole link once its slice's queue and credits are used up.

Completions
-----------

``cmd{i}_done_valid`` has no ready and is taken in every cycle outside core
reset. The subchannel returns exactly one completion for each READ, with the
READ's ``cmd{i}_id`` unchanged, no later than 256 ``core_clk`` cycles after
the READ's transfer. Completions may come back in any order, at most one per
port per cycle. WRITE, MOVE and REJECT get no completion. A completion names
a READ that has been transferred at the port and not yet completed, or comes
from before a core reset and is dropped. Any other completion is forbidden.

Metadata responses
------------------

Each metadata port executes its requests in the order of their transfer, so
a read returns the word written by the last earlier write to that address on
that port, or the initial contents. A read gets exactly one response, with
the request's ``md{j}_req_id``, first offered no later than 256 ``core_clk``
cycles after the request's transfer. Responses may come back in any order,
because the id names the slice, the fill slot and the half. A write gets no
response. The memory's initial contents follow the specification, section
Metadata: every hint word is zero and every occupancy word is
``128'h5555_5555_5555_5555_5555_5555_5555_5555``.

Latency and throughput
----------------------

The hit-read latency limit and the stages behind it are in the
specification, section Slice pipeline. Between a slice's pins and the top's
pins, a request passes two top registers (the input register and the
broadcast register), and a command and a completion pass one each. Metadata
transfers pass the crossbar's registered hops, more of them for the western
columns, and a response passes one more register at the slice's pins before
its fill.

Field encodings
===============

The address fields ``P``, ``s``, ``D``, ``n`` and ``LP`` and the candidate
hashes are defined in the specification, section Address map.

Requests
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``req_op``
     - request
     - use of ``req_size``
   * - 0
     - READ
     - ignored
   * - 1
     - WRITE
     - new compressed size, ``req_size + 1`` sectors
   * - 2, 3
     - reserved
     - served as a READ, ``req_size`` ignored

``req_tag`` is carried to every command that the request causes and is not
otherwise used. Two outstanding requests may carry the same tag.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 25 15 15 12 13

   * - ``cmd_op``
     - command
     - ``cmd_addr[37:8]``, ``cmd_addr[7:0]``
     - ``cmd_len``
     - ``cmd_dst``
     - ``cmd_id``
     - completion
   * - 0
     - READ
     - ``D``, start of the line's window
     - length - 1
     - 0
     - ``{epoch, entry}``
     - one
   * - 1
     - WRITE
     - ``D``, new start
     - new length - 1
     - 0
     - 0
     - none
   * - 2
     - MOVE
     - ``D``, source start
     - length - 1
     - destination start
     - 0
     - none
   * - 3
     - REJECT
     - ``D``, start of the unchanged window
     - its length - 1
     - 0
     - 0
     - none

``cmd_tag`` is the tag of the request, and a MOVE carries the tag of the
WRITE that caused it. ``cmd_id[4:0]`` is the in-flight table entry (0 to 15
with the planned 16 entries) and ``cmd_id[5]`` the epoch. A window runs from
its start for ``cmd_len + 1`` sectors, modulo 256 within the set, so a
four-sector window at 254 holds sectors 254, 255, 0 and 1. The source and
destination windows of one MOVE may overlap, and the MOVE copies the source
as it was before the MOVE.

Metadata words
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - field
     - bits at the top
     - contents
   * - slice ``s``
     - ``md{j}_req_addr[35:33]``
     - added by the top, equal to ``md{j}_req_id[5:3]``
   * - kind
     - ``md{j}_req_addr[32]``
     - 0 occupancy vector, 1 hint entry
   * - key
     - ``md{j}_req_addr[31:1]``
     - ``{1'b0, D}`` for a vector, ``LP`` for a hint entry, and
       ``md{j}_req_addr[1] = j``
   * - half
     - ``md{j}_req_addr[0]``
     - which 128-bit word of the 256-bit entry
   * - read id
     - ``md{j}_req_id[5:0]``
     - ``{s, epoch, slot, half}``
   * - write id
     - ``md{j}_req_id[5:0]``
     - ``{s, epoch, 2'b00}``
   * - response id
     - ``md{j}_rsp_id[5:0]``
     - the read id unchanged, ``md{j}_rsp_id[5:3]`` selects the slice

The bit layout of each word is in the specification, section Metadata memory
layout. At a slice port the address and id are the same without the slice
number.

Example
-------

Take a READ of ``A = 40'h12_3456_7891`` in the initial state. The page is
``P = 34'h48D1_59E2``, the line in page is 17, and the request goes to
slice 3. The device set is ``D = 30'h48D_159E`` and ``n = 17``, so the
candidates are 34, 75, 39 and 53. Unless it is cached, the slice first
fetches the page's hint entry ``LP = 31'h91A_2B3C`` through metadata port 0,
as two reads at ``md0_req_addr = 36'h7_1234_5678`` and ``36'h7_1234_5679``.
Line 17's nibble is bits 71:68 of the first word, and its value 0 gives way 0
and one sector, so port 3 then carries ``cmd3_op = 0``,
``cmd3_addr = 38'h4_8D15_9E22``, ``cmd3_len = 0`` and ``cmd3_dst = 0``.

Ring
====

Frames
------

A frame is two words on consecutive ``ring_clk`` cycles with valid high, a
header and then a data word. The master leaves at least one cycle with
``ring_in_valid`` low between frames, so a frame can be started every third
cycle. The ring has no back-pressure, and ``ring_in_data`` is ignored while
``ring_in_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - header bits
     - field
     - values
   * - 15:14
     - op
     - 0 none, 1 read, 2 write, 3 reserved
   * - 13:10
     - hop count
     - 0 the top node, 1 to 4 slices 0 to 3, 5 to 8 slices 7 to 4
   * - 9:4
     - register
     - register address in the target node
   * - 3
     - done
     - 0 from the master, set by the target
   * - 2:0
     - zero
     - 0 from the master, passed unchanged

Each of the nine nodes holds each word for one cycle, so a word sent on
``ring_in_*`` in cycle *t* comes back on ``ring_out_*`` in cycle *t* + 9. A
taken frame comes back with done set, hop count 0 and the register and op
unchanged. A read frame comes back with the register's value as its data
word, and a write frame with its data word unchanged. A frame that no node
takes (op 0 or 3, or a hop count above 8) comes back with done clear, its
hop count reduced by nine modulo 16, and its data word unchanged. A frame to
a register that a node does not have is still taken, reads 0 and has no
effect.

For example, a write of 16'h0000 to CTRL of slice 5 (hop 7, register 1) is
sent as header 16'h9C10 and comes back as 16'h8018. A read of the top's ID
is sent as 16'h4000 and comes back as 16'h4008 followed by 16'h4354.

Top node registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 45

   * - reg
     - name
     - access
     - reset
     - fields
   * - 0
     - ID
     - read
     - 16'h4354
     - constant
   * - 1
     - SCRATCH
     - read/write
     - 16'h0000
     - 15:0 any value, no effect

Slice node registers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 45

   * - reg
     - name
     - access
     - reset
     - fields
   * - 0
     - ID
     - read
     - 16'h534C
     - constant
   * - 1
     - CTRL
     - read/write
     - 16'h0002
     - bit 1 COUNT_EN enables ``BORDER_COUNT``. Bit 0 is kept for the
       change order's fit rule and reads 0 in the base design. Bits 15:2
       read 0.
   * - 2
     - CMD
     - write
     - reads 16'h0000
     - bit 0 FLUSH, bit 1 clears STATUS bit 0, FAIL_ADDR, FAIL_COUNT and
       BORDER_COUNT. Each set bit acts once per write. Other bits are
       ignored. Every FLUSH visits the 512 ways one a cycle, so STATUS bit
       1 stays high for at least 512 ``core_clk`` cycles even when nothing
       is dirty.
   * - 3
     - STATUS
     - read
     - 16'h0000 (bit 2 follows ``busy``)
     - bit 0 placement failure (sticky), bit 1 FLUSH running, bit 2 busy.
       Bits 15:3 read 0. Bit 1 falls only when the top's metadata ports
       have taken every write-back of the slice. Bit 2 is high while the
       slice has work in hand. That includes a command of the slice waiting
       anywhere between the slice and ``cmd{i}`` (the slice's queue and the
       top's command port output and spare registers) and a metadata word
       of the slice waiting in the top's metadata crossbar or port
       registers.
   * - 4
     - FAIL_ADDR
     - read
     - 16'h0000
     - ``A[15:0]`` of the last failed placement
   * - 5
     - FAIL_ADDR
     - read
     - 16'h0000
     - ``A[31:16]``
   * - 6
     - FAIL_ADDR
     - read
     - 16'h0000
     - ``A[39:32]`` in bits 7:0, bits 15:8 read 0
   * - 7
     - FAIL_COUNT
     - read
     - 16'h0000
     - failed placements, saturating at 16'hFFFF
   * - 8
     - BORDER_COUNT
     - read
     - 16'h0000
     - placements whose window borders an occupied sector, wrapping at
       16 bits

Writes to a read-only register are ignored. All reset values are set by a
ring reset, and a core reset alone changes none of them. CTRL reads back the
last value written from the ring side, even before the core side has taken
it. ``BORDER_COUNT`` counts the WRITE placements picked by the fit unit (see
the specification, section Fit rule and border flags) while COUNT_EN is 1.
Placements made by a displacement are not counted.

Timing of the crossings
-----------------------

STATUS, FAIL_ADDR, FAIL_COUNT and BORDER_COUNT are read from the slice's
status snapshot, which is at most 12 ``ring_clk`` cycles old when the read
header reaches the slice. The three FAIL_ADDR words may come from different
snapshots, so a consistent address is read by reading FAIL_COUNT before and
after them and repeating if it changed. Once FAIL_COUNT reads 16'hFFFF it no
longer shows a new failure, so firmware clears the counters (CMD bit 1)
before it relies on this. The status takes a placement failure or a
bordering placement when the slice issues its command, no later than the
edge at which that command is first valid at the port. A CTRL or CMD write
is in force in the slice's core logic no later than 4 ``ring_clk`` cycles
after its frame comes back at ``ring_out``, provided ``core_clk`` runs. So a status read sent
16 or more ``ring_clk`` cycles after a CMD frame has come back shows the
command's effect. For example, after a FLUSH the master waits those 16
cycles and then polls STATUS until bit 1 reads 0.

``core_clk`` must run whenever CTRL or CMD is written, because the core side
takes each write through a toggle. The slice opens its own clock gate for
the write through ``ring_wake``.

Resets at the ports
===================

Both resets assert and release through two-stage synchronizers and the
reset pipeline (the top's register for each slice and, for the core reset,
the slice's register for each region), so a pin edge reaches the logic a few
cycles later. Each port shows its reset value no more than 4 cycles of its
own clock after its reset pin falls (the core ports from the third
``core_clk`` edge, ``ring_out_valid`` from the fourth ``ring_clk`` edge).
The core logic leaves reset no more than 8 ``core_clk`` cycles after
``core_rst_n`` rises, and every ring node leaves reset on the same
``ring_clk`` edge, no more than 4 cycles after ``ring_rst_n`` rises. A frame
whose header is sent earlier than that is either taken whole or lost whole
(it does not come back). The ring takes every frame sent from then on. In
the same way, a transfer in the few cycles between a reset pin falling and
the reset reaching the logic counts as made before the reset.

After the core logic leaves reset, the drain window of 256 ``core_clk``
cycles follows. The reason for it is in the specification, section Resets.
During the window:

* ``req_ready`` stays low, and every other core output valid is low.
* ``cmd{i}_done_valid`` is taken and dropped.
* ``md{j}_rsp_ready`` stays high, so every response still due from before the
  reset is taken and dropped.

``req_ready`` rises at the end of the window, and a request offered in that
cycle is served normally.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what the ports see
   * - ``core_rst_n`` alone, in mid-traffic
     - Requests taken before the reset whose commands have not been
       transferred get none. A command or metadata request offered and not
       yet transferred is withdrawn. Completions and responses for work
       issued before the reset are dropped, and the epoch bit of new ids
       flips. Dirty metadata is discarded, so the memory holds exactly the
       words transferred at the metadata ports, and a line whose entry was
       dirty reads with its last written-back placement. A write-back cut
       between its two words leaves the entry half written, and a hint entry
       and the vector of its set may no longer agree, so firmware restores
       the memory (for example to the initial state) before requests
       resume. CTRL, STATUS bit 0, FAIL_ADDR and the counters keep their
       values, and the ring carries on. A placement failure or bordering
       placement whose command the reset withdraws may or may not be
       counted.
   * - ``ring_rst_n`` alone, in mid-traffic
     - Frames in the ring are lost, and every ring register, the core copy
       of CTRL, STATUS bit 0, FAIL_ADDR and the counters return to their
       reset values. A FLUSH goes on, and STATUS bits 1 and 2 keep showing
       it. Requests, commands, completions and metadata transfers go on
       untouched. READs and fetches issued before the reset complete
       normally even if the epoch bit of later ids changes.
   * - both
     - Both pins are low together, each for at least its own minimum, and
       ``core_rst_n`` stays low until at least 4 ``ring_clk`` cycles plus 8
       ``core_clk`` cycles after ``ring_rst_n`` falls (49.4 ns at the
       nominal clocks). Everything in the engine returns to its reset
       state, as at power-up, the epoch included (epoch bit 0). The
       metadata memory keeps its contents.

A planned core reset follows the sequence in the specification, section
Resets. The host stops sending requests, and the master writes FLUSH to
every slice and waits until STATUS bits 1 and 2 both read 0 on each of them
before ``core_rst_n`` is asserted. The metadata ports have then taken every
write-back, and no command waits before ``cmd{i}``, so nothing is lost.

Where requests meet
===================

The engine keeps order only where the table below says so. Anywhere else the
order is free, and the testbench must accept every order. Within one slice,
requests to one page or one device set give the same commands, fields and
metadata as the reference model serving that set's requests one at a time in
the order they were taken at ``req_ready``. The only exception is
``cmd_id``, whose entry and epoch depend on timing. Every page and every set
belongs to one slice, because buddy pages share a slice.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - two requests to one line
     - Commands leave in request order, and the second request uses the
       first one's metadata. A READ after a WRITE reads the new window and
       length. A WRITE after a WRITE clears the first WRITE's window, not
       the older one. The subchannel keeps overlapping commands in order, so
       a READ before a WRITE returns the old data.
   * - two requests to one page or one set
     - Commands leave in request order, including the MOVEs of a
       displacement. A request to the same page or set as a request waiting
       for a fill waits behind it, even when its own entries hit. An example
       is W1(L), W2(M), W3(L) in one set with ``L`` at sector 20, where W1
       moves ``L`` to 90-93 and W2 places ``M`` at 20. W3 clears 90-93 and
       leaves 20 to ``M``.
   * - requests to different pages and sets
     - Order is free within a slice, and a hit may pass a request waiting for
       a fill. Across slices there is no order at all.
   * - a READ and a MOVE overlapping
     - A MOVE is never transferred at port *i* while a READ of the same set
       transferred earlier at port *i*, whose window overlaps the MOVE's
       source or destination window, has no completion. A READ requested
       after the WRITE that caused the MOVE is transferred after the MOVE
       and reads the line at its new place.
   * - a WRITE and a MOVE
     - They leave in request order and the subchannel keeps overlapping ones
       in order, so a MOVE copies data written by every earlier WRITE. A
       displacement's MOVEs precede its WRITE, in increasing ``n``. No MOVE
       writes sectors that a later MOVE of the same displacement has still to
       read.
   * - a REJECT
     - The request gets one REJECT with its tag, the line's unchanged window
       and length, and no MOVE. The vector and hints are unchanged, so a
       later READ of the line reads its old window. STATUS bit 0 is set,
       FAIL_ADDR takes ``A`` and FAIL_COUNT counts up. A REJECT takes no
       table entry and needs no completion.
   * - two metadata requests to one entry
     - A fetch of an entry is transferred after both words of its last
       write-back, on the same port, so it returns the written data. Two
       write-backs of one entry reach the memory in order. Slices never
       share an entry, because the address holds the slice number.
   * - both metadata ports answering one slice in one cycle
     - Both responses are taken, one of them a cycle or more later with its
       ``md{j}_rsp_ready`` low meanwhile. Which goes first is free.
   * - ``cmd_done`` from before a core reset
     - Dropped, in the drain window or by its epoch bit. It frees no entry,
       so a MOVE that waits for the READ now in the named entry keeps
       waiting for that READ's own completion. Other completions that name
       no outstanding READ are forbidden (Completions).
   * - a ring write and a core reset in one window
     - The core copy of CTRL is not reset by a core reset, so the CTRL value
       in force afterwards is the last one written since the last ring reset,
       whatever the order. A CMD clear acts, because status and counters are
       kept. A FLUSH cut by a core reset stops, and what it had not yet
       written back is discarded as in any core reset. A FLUSH that reaches
       the core side while the slice is in reset is dropped. One that
       reaches it in the drain window finds nothing dirty and issues no
       write-back. STATUS bit 1 reads 0 once the FLUSH has visited every
       way, about 512 cycles after it reached the core side.
   * - FLUSH with traffic
     - The slice stops taking requests from its input queue, finishes those
       already past it, and then writes back. No command of the slice is
       issued between its first and last FLUSH write-back, while completions
       are still taken. New requests wait in the input queue and then at the
       link, which holds up other slices once this slice's credits are used
       up. Each request is served either wholly before or wholly after the
       write-backs, and which one is free. A second FLUSH written while one
       runs may join it or run after it. When STATUS bit 1 reads 0, the
       metadata ports have taken every write-back of the slice, those of
       evictions before the FLUSH included, so every entry that was dirty
       before the write-backs started is in the memory.
   * - a READ that finds the in-flight table full
     - It waits for a completion. Requests to its page or set wait behind
       it, and whether requests to other pages and sets pass it is free.
   * - a command port held not ready
     - The slice's commands wait in order. Its input queue and credits then
       fill, and the request link stops for every slice. How many requests
       the slice takes before the link stops is free.
   * - requests during the drain window
     - None is taken, because ``req_ready`` is low. A request offered then
       is taken when the window ends.
   * - two ring frames to one register
     - Frames act in the order they were sent. A read after a write returns
       the written value for SCRATCH and CTRL. Two CTRL writes leave the
       second in force. Two CMD writes each act once. A status read sent
       less than 16 ``ring_clk`` cycles after a CMD frame came back may still
       show the old status.
   * - a clear and a new placement failure in one cycle
     - The failure is recorded after the clear, so STATUS bit 0 is set,
       FAIL_ADDR holds the new address and FAIL_COUNT reads 1.

=========================================
Mammoth-CTE specification
=========================================

Mammoth-CTE is the compressed-memory translation engine of a CXL memory
expander. The expander compresses each 64-byte host line into one to four
16-byte sectors and keeps the sectors of 128 lines in one 4 KiB device set.
The engine takes host line requests from the CXL.mem transaction layer and
turns them into sector commands for eight DDR5 subchannels, keeping the
placement metadata (where each line lives and which sectors are used) in its
own caches, backed by a metadata memory reached over two ports.

The top level, ``mammoth_cte``, holds a request distributor, a metadata
crossbar, the command port registers, the root clock gates and a ring node.
It places one hardened partition, ``cte_slice``, eight times. Slice *i*
serves DDR5 subchannel *i*. The design runs at 850 MHz (1.176 ns) on
``core_clk`` in ASAP7, with a 100 MHz management ring on ``ring_clk``.

The statement of work gives the targets, and the plan gives names, the
floorplan and the clocks. This page is the specification that the RTL, the
reference model and the testbench follow. Where it departs from the plan, the
departure and its reason are in the design review table (Mammoth-CTE design review).

.. contents::
   :local:
   :depth: 1

Address map
===========

A host request carries a 40-bit line address ``A[39:0]``, with these
fields.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - name
     - definition
     - use
   * - page ``P``
     - ``A[39:6]``, 34 bits
     - 64 lines of 64 bytes
   * - line in page ``a``
     - ``A[5:0]``
     - selects the hint nibble
   * - slice ``s``
     - ``P[2:0] ^ fold3(P[33:4])``
     - subchannel and slice that own the page
   * - device set ``D``
     - ``P[33:4]``, 30 bits
     - the 4 KiB set that holds the lines of pages ``P`` and ``P ^ 8``
   * - line in set ``n``
     - ``{P[3], A[5:0]}``, 7 bits
     - picks the candidates
   * - local page ``LP``
     - ``P[33:3]``, 31 bits
     - key of the page's hint entry

``fold3(x)`` is the XOR of the ten 3-bit groups ``x[3k+2:3k]`` of the 30-bit
value. The slice hash leaves out ``P[3]``, so the two buddy pages ``P`` and
``P ^ 8`` that share device set ``D`` always land in the same slice. The plan
folded ``P[33:3]``, which sent buddies to neighbouring slices and left every
set half empty (see the design review table).

Candidates
----------

Each line has four candidate start sectors in its set. With
``x = {3'b000, D[29:0], n[6:0]}`` (40 bits), ``fold8(v)`` the XOR of the five
bytes of a 40-bit value and ``rotl(v, r)`` a 40-bit rotate left:

.. list-table::
   :header-rows: 1

   * - candidate
     - start sector
   * - ``c0`` (home)
     - ``{n, 1'b0}``
   * - ``c1``
     - ``fold8(x) ^ 8'h5B``
   * - ``c2``
     - ``fold8(rotl(x, 11)) ^ 8'hA7``
   * - ``c3``
     - ``fold8(rotl(x, 23)) ^ 8'h3D``

A line of ``len`` sectors (1 to 4) at start ``c`` occupies sectors ``c`` to
``c + len - 1`` modulo 256. This is the line's window. Sector numbers
wrap modulo 256 within the set everywhere: at the command port, in the fit
unit, in the in-flight table and in the displacement controller. For example a
four-sector line at 254 holds 254, 255, 0 and 1. Candidates of one line may
coincide; they are still tried in index order.

Metadata
========

Hint entry
    One per page, 256 bits. Line ``a`` of the page has the nibble at bits
    ``[4a+3:4a]``: bits ``[1:0]`` are its way (the candidate in use) and bits
    ``[3:2]`` its length minus one.

Occupancy vector
    One per device set, 256 bits. Bit ``i`` is set when sector ``i`` belongs
    to some line.

Initial state
    Every line sits at its home ``c0`` with one sector. All hint nibbles are
    zero and every occupancy vector has its even bits set
    (``0x5555...5555``). The metadata memory starts this way, so the caches
    and the memory are consistent from the first request.

The two buddy pages of a set own its 128 lines, so every line has a window
at all times and the windows of one set never overlap.

Metadata memory layout
----------------------

The metadata memory holds 128-bit words. A slice addresses a word with a
33-bit address ``{kind, key[30:0], half}``.

.. list-table::
   :header-rows: 1

   * - kind
     - key
     - half 0
     - half 1
   * - 0, occupancy
     - ``{1'b0, D}``
     - sectors 0 to 127 (bit ``i`` is sector ``i``)
     - sectors 128 to 255
   * - 1, hint
     - ``LP``
     - lines 0 to 31 (nibble of line ``a`` at ``[4a+3:4a]``)
     - lines 32 to 63 (line ``a`` at ``[4(a-32)+3:4(a-32)]``)

The top prefixes the slice number: ``md{j}_req_addr = {s, addr}``. Entry
``key`` uses metadata port ``key[0]``, so both words of one entry always go
through the same port, and each port keeps the order of its requests.

Operation
=========

Requests
--------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - request
     - meaning
   * - 0
     - READ
     - read line ``A``; ``req_size`` is ignored
   * - 1
     - WRITE
     - write line ``A`` compressed to ``req_size + 1`` sectors
   * - 2, 3
     - reserved
     - treated as READ

Commands
--------

Each slice issues commands on its own command port.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - command
     - ``cmd_addr``
     - ``cmd_len``
     - ``cmd_dst``
     - ``cmd_id``
   * - 0
     - READ
     - ``{D, start}``
     - length - 1
     - 0
     - in-flight table entry, ``{epoch, entry[4:0]}``
   * - 1
     - WRITE
     - ``{D, new start}``
     - new length - 1
     - 0
     - 0
   * - 2
     - MOVE
     - ``{D, source start}``
     - length - 1
     - destination start
     - 0
   * - 3
     - REJECT
     - ``{D, start}`` of the line's unchanged window
     - its length - 1
     - 0
     - 0

``cmd_tag`` is the request's tag. A MOVE carries the tag of the WRITE that
caused it.

Read
    The slice looks up the page's hint and issues READ at ``{D, c_way}`` with
    the line's length. The READ takes an in-flight table entry until
    ``cmd_done`` returns its id.

Write
    The slice clears the line's own window in the set's vector, then picks the
    lowest-index candidate whose window of the new length is free. It sets the
    window, writes the new nibble (way and length) and issues WRITE. If no
    candidate is free, the displacement controller takes over.

Fit rule and border flags
-------------------------

The fit unit works from the vector register, which holds the vector of the
set being written. In one cycle it clears the old window, extracts the four
candidate windows, computes each candidate's free flag and border flag, picks,
sets the new window and writes the vector register back. A candidate window
borders an occupied sector when sector ``c - 1`` or sector ``c + len`` (modulo
256) is set after the old window is cleared.

CTRL bit 0 (``FIT_RULE``) selects the rule by which the fit unit picks among
the free candidates. The bit comes with the change order's revision of the
slice. In the base revision it is reserved and the base rule always applies.

.. list-table::
   :header-rows: 1

   * - ``FIT_RULE``
     - rule
     - pick
   * - 0 (reset value)
     - base
     - the lowest-index free candidate
   * - 1
     - bordering
     - the lowest-index free candidate that borders an occupied sector, or
       the lowest-index free candidate when no free candidate borders

Both flags are taken on the vector with the old window cleared, so a line's
own old sectors never make a candidate border. Among several bordering free
candidates the lowest index wins. Both rules place a write whenever some
candidate is free, so the rule never decides whether the displacement
controller takes over, and the controller's own order (Displacement) is the
same under both. Border sectors wrap like every sector number: a two-sector
window at 254 holds 254 and 255 and borders through 253 or 0, and a window at
0 borders through 255 on its low side. For example, with ``c0`` at 40 (free,
with 39 and 41 free), ``c1`` at 97 (occupied), ``c2`` at 13 (free, with 12
set) and ``c3`` at 200 (free, with 201 set), the base rule takes ``c0`` and
the bordering rule ``c2``.

Every placement whose chosen window borders an occupied sector increments
``BORDER_COUNT`` on the ring under either rule, for the customer's
fragmentation study.

``FIT_RULE`` is configuration. ``ring_rst_n`` clears it to the base rule, and
a core reset alone keeps it (Resets). A CTRL write reaches the fit unit
through the configuration's toggle synchronizer (Crossings), and each WRITE
is placed wholly under the rule in force in the cycle in which it passes the
fit loop. WRITEs already accepted when CTRL is written can therefore be
placed under either rule, but once one WRITE of a slice has been placed
under the new rule, every later WRITE of that slice is too. Every WRITE
accepted at the request port 24 ``core_clk`` cycles or more after the frame
of the CTRL write has returned to the ring master is placed under the new
rule.

The pick is a cone of its own (``cte_fit_pick``) so that the change order
replaces only that cone.

Back-to-back writes to one set use the vector register directly. The fit
loop (vector register, clear, extract, pick, set, vector register) is the
slice's critical path and must close with at least 100 ps of setup slack at
the slow corner, because the change order adds about 80 ps inside it.

Displacement
------------

When no candidate of line ``L`` (new length ``len``) is free, the displacement
controller tries to make one free by moving at most two other lines of the
set. It needs the hint entries of both buddy pages; if the buddy page's entry
is not cached, the write waits in the replay queue for it (see Misses). The
steps are:

1. Let ``V'`` be the set's vector with ``L``'s old window cleared.
2. For candidate ``k`` = 0, 1, 2, 3 of ``L``: find the blockers, the lines of
   the set other than ``L`` whose windows overlap window ``(c_k, len)``.
   Skip ``k`` when there are more than two.
3. Otherwise build ``V''`` from ``V'`` by clearing the blockers' windows and
   setting ``L``'s window at ``c_k``. Take the blockers in increasing ``n``.
   For each, find its lowest-index candidate whose window (with the blocker's
   own length) is free in ``V''`` and does not overlap the current window of
   a blocker not yet placed, and set it in ``V''``. If every blocker finds
   one, ``k`` succeeds. The second condition keeps a MOVE from writing
   sectors that a later MOVE still has to read: with blockers at 98-101 and
   102-105, the first may not go to 104-107.
4. On success the slice issues one MOVE per blocker, in increasing ``n``,
   then the WRITE of ``L`` at ``c_k``. The vector becomes ``V''`` and the
   hints of the blockers and of ``L`` are updated.
5. If no ``k`` succeeds, the slice issues REJECT. The line keeps its old
   window, length and hint, and the vector is unchanged. The sticky
   placement-failure status is set with the line address, and
   ``FAIL_COUNT`` increments.

A MOVE is issued only when no outstanding READ in the in-flight table
overlaps its source or its destination window in the same device set; the
controller waits for those READs' ``cmd_done``. Firmware keeps sets below
the fill at which this fails, so REJECT is an error outcome.

Command port contract
---------------------

The subchannel keeps issue order between any two commands to overlapping
sectors of one set, with one exception: its copy engine may execute a MOVE
ahead of an earlier READ. Commands to sectors that do not overlap may execute
in any order. So the only ordering that the slice enforces by itself is
MOVE behind overlapping READs, through the in-flight table. WRITEs, MOVEs and
REJECTs take no table entry. ``cmd_done_valid`` with ``cmd_done_id`` completes
one READ that has been transferred at the port and not yet completed. A
completion from before a core reset (the other epoch) is dropped, and any
other completion is forbidden. The environment returns every completion within
256 cycles of its READ's transfer.

Request order
-------------

Within a slice, commands for requests to one page, or to one device set, are
issued in request order. Requests to other pages and sets may pass each
other: a hit passes requests waiting in the replay queue. Across slices there
is no order. A MOVE follows the request that caused it and precedes its
WRITE.

Every request sees the newest metadata. A request that is looked up before a
write or displacement ahead of it updates its line's hint takes the new hint;
the slice compares every request between lookup and issue with every hint
update made after its lookup, and refetches the request from its input queue
when they meet. Two cases that this rule covers:

* Line ``L`` is at sector 20. Writes W1(L), W2(M), W3(L) arrive back to back
  in one set. W1 moves ``L`` to 90-93 and frees 20, W2 places ``M`` at 20.
  W3 must clear 90-93, not 20.
* A READ just behind a write that displaced its line reads the line at its
  new place.

Misses and the replay queue
---------------------------

Each slice caches 128 sets x 2 ways of hint entries (indexed by ``P[9:3]``,
tag ``P[33:10]``) and 128 sets x 2 ways of occupancy vectors (indexed by
``P[10:4]``, tag ``P[33:11]``). A READ needs its page's hint entry. A WRITE
needs its page's hint entry and its set's occupancy vector, and, only when it
must displace, the buddy page's hint entry.

A request that misses goes to the replay queue (four entries, in order) and
later requests pass it when they hit. These rules keep order and progress:

* A request joins the replay queue behind any queued request to the same page
  or the same device set, whether or not a fill is still pending. It leaves
  the queue only when its command has been issued. (Without this, a READ that
  arrives just after the fill of an earlier WRITE to its line would pass the
  WRITE and read stale data.)
* The miss handler serves the head of the queue alone. It fetches each entry
  that the head lacks, evicting the least recently used way of that set, and
  pins the filled way until the head's command is issued. A pinned way is
  never a victim. The head needs at most one entry of any set, so a victim
  always exists, and no other miss can evict the head's entries.
* The victim is an invalid way, else the least recently used way, else the
  other way. A pinned way, and a way that a request between resolve and
  issue is about to update, are never victims.
* Before a way is evicted, its newest contents are assembled: buffered hint
  words and the vector register are merged into the write-back, and those
  copies are invalidated before the fill is written. A dirty victim's
  write-back is issued before the fetch that replaces it.
* The head is then replayed through the lookup stage ahead of new requests.
* When the replay queue is full and another request must join, that request
  and the ones behind it are refetched from the input queue later.

Hits are not held up by a miss: with one page missing in slice 5, hits to
other pages in slice 5 stay within the latency limit (Slice pipeline).

Metadata transfers
------------------

An entry is two 128-bit words. A fetch is two read requests (half 0, then
half 1); a write-back is two write requests and has no response. Write-backs
are posted: the slice never fetches an entry whose write-back has not yet
been accepted, and because both go through one in-order port, the fetch
returns the written data. ``md_req_id`` is ``{epoch, slot, half}`` for a
fetch (two fill slots) and ``{epoch, 2'b00}`` for a write-back. The top
prefixes the slice number. The metadata memory answers every fetch within
256 cycles; responses may come back on both ports for one slice in the same
cycle, and the top's response path has back-pressure for that case.

Slice pipeline
==============

Edge 0 is the edge at which the top's request port transfers a request. A
hit READ that finds no earlier request waiting in its slice and a ready
command port takes these stages.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - top input
     - request register at the west edge
   * - 1
     - distribute
     - slice select, credit check, broadcast register; the slice's root
       clock enable is raised in the same cycle
   * - 2
     - slice queue
     - entry written into the slice input queue (6 entries, credit flow)
   * - 3
     - lookup
     - hashes, T0 and T1 reads, both ways' hint words read
   * - 4
     - resolve
     - tag compare, way select, hint nibble (newest copy)
   * - 5
     - issue
     - start select, sector address, table allocate and compare
   * - 6
     - slice out
     - command output register
   * - 7
     - top out
     - command register in the spine; the command is at the port

Latency is counted in ``core_clk`` edges, from the edge that transfers the
request (edge 0) to the first edge that samples ``cmd{i}_valid`` high. An
isolated hit READ takes 8, because the command register loads at edge 7 and
edge 8 is the first to sample it. The limit is 9, so one stage is spare. The
testbench asserts the limit on isolated hit reads and reports the worst case
under load. A WRITE adds the vector load when the vector register holds
another set (write back two words, read two) and the fit stage.

The slice input queue returns a ``req_credit`` pulse for each entry that it
frees. The top starts with six credits per slice. With the credit loop under
six cycles, one slice alone can take one request per cycle.

The engine takes one request per cycle in aggregate over the slices. This
holds for hit READs and for hit WRITEs whose set is in their slice's vector
register, while the in-flight table has room.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_mem0`` .. ``u_mem3``
     - fakeram_256x128
     - words 0-127: occupancy vectors, words 128-255: hint entries.
       ``u_memK`` holds way ``K/2``, half ``K%2``.
   * - ``u_tag0``
     - fakeram7_128x64
     - occupancy tags, way 0 in bits 31:0 and way 1 in bits 63:32
   * - ``u_tag1``
     - fakeram7_128x64
     - hint tags, the same layout

Valid, dirty and LRU bits are flip-flops. The macros are single port with no
write mask; a tag write is a read-modify-write. One scheduler grants each
macro one access per cycle in this order: fill writes, write-backs of evicted
vector and hint words, request reads. Updates never go straight to a macro.
The 256-bit vector register holds the active set's vector, and a hint word
buffer of four 128-bit words in flip-flops holds the words of recent
lookups. Every lookup takes the newest copy of its word, every write merges
its nibble into the buffered word, and a word goes back to its macro only
when it is evicted from the buffer or its entry is evicted or flushed. A
run of writes to one page therefore costs no macro access beyond the first
lookup, and a read just after a write of its line sees the new hint.

The SRAM wrappers contain the kit's macros. The kit's fakeram_256x128 model
ORs each write into the stored word and fakeram7_128x64 ships no model, so the
project has plain models of both (a write stores the word; a read returns
the word as it was before a write in the same cycle; the output holds when
``ce_in`` is low).

In-flight table
---------------

``IFT_DEPTH`` entries (16). Each holds the device set, start and length of an
outstanding READ and its epoch. An entry is allocated at issue and freed by
its ``cmd_done``. The id is ``{epoch, entry}``. A READ that finds the table
full waits. At one request in eight per slice and completions at 128 cycles
(150 ns), 16 entries cover the latency; depths of 8 to 24 were acceptable in
the plan, and the depth is set from the first synthesis.

Top
===

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - request input and distributor
     - input register with ``req_ready`` from a register, slice select,
       per-slice credits (6), broadcast register along the spine, in order
       (a request whose slice has no credit holds the link)
   * - root clock gates
     - one ``cte_clock_gate`` per slice; enable is a request launched to the
       slice in the last four cycles, the slice's ``busy``, reset of either
       domain and its pipeline, or the synchronized ``ring_wake``
   * - metadata crossbar
     - four column nodes, each serving the slice above and below, with a
       lane per port and registered hops east to the two port registers; a
       weighted round robin gives every slice an equal share of a metadata
       port's transfers while all of them have requests waiting (a node's
       west lane carries the traffic of all slices west of it); responses
       routed back by ``md_rsp_id[5:3]`` with back-pressure
   * - command registers
     - one output and one done register set per port, beside the slice's
       pins, with a spare register behind the output
   * - ring node, reset synchronizers
     - top configuration, reset synchronizers for both domains

A slice's ``busy`` is high while anything is in its input queue, pipeline,
replay queue, miss handler or displacement controller, while its in-flight
table or a fetch is outstanding, while a FLUSH runs, while a metadata
request of the slice has not been taken at a metadata port, while a metadata
response waits at its pins or in its buffer, while a command of the slice
has not been transferred at ``cmd{i}``, and while a status change has not
yet been taken by the ring snapshot. So a completion or fill never reaches a
stopped slice, and a FLUSH or status update always finishes. With no
requests every root gate closes once its ``busy`` falls, and register banks
inside the slices have their own clock gates. Idle power is then the top's
free-running registers, the clock trunk and leakage, which must be at most
15% of the full-load standard-cell power.

The top tells each slice which of its words it still holds. The command port
raises ``cmd_held`` while its output or spare register holds a command of
the slice. The metadata crossbar raises ``md_held``, from a register and so
a cycle late, while a column, lane or port register holds a word of the
slice. The slice samples both pins once more and covers the cycles that a
hand-over takes to show on them from its own record of the hand-over (one
cycle for a command, two for a metadata word).

``busy`` is driven from a register beside the slice's pin, so it rises and
falls one cycle after the state that it reports. The later fall only keeps
the gate open for one more edge. The later rise is safe because nothing can
make an idle slice busy without the gate already being open:

* A request enters the input queue at edge 2 of the pipeline, and ``busy``
  is high from edge 3. The gate is held open for the launch cycle and the
  three after it, that is up to edge 5.
* A completion is taken only for an outstanding READ, and a metadata
  response only for an outstanding fetch, and ``busy`` is already high for
  both.
* A CTRL or CMD write raises ``ring_wake``, which stays high until the core
  side's acknowledgement has crossed back through two ``ring_clk``
  registers. A FLUSH or clear then raises ``busy`` two edges after the core
  side has taken the write, long before the gate's enable can fall.
* During a reset of either domain, for 15 cycles after it and through the
  drain window the gate is open whatever ``busy`` says.

STATUS bit 2 reads the slice's state itself, not the registered ``busy``
(which also covers a status change on its way to the ring), so the
registered copy changes nothing in the planned reset sequence.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - mode func
     - mode shift
   * - ``core_clk``
     - 1.176 ns
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

In mode ``shift``, ``scan_en`` is 1. Uncertainty is 35 ps for setup and
8 ps for hold, with 5% on-chip variation. Setup is signed off at the slow
corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners.

The kit's SRAM macros have Liberty views for one operating condition only
(typical, 0.7 V, 25 C, with a flat read arc), and the flow loads them at all
three corners with a 10% derate on the macros. Setup at SS and hold at FF of
paths that start or end at a macro, and the macros' power, are therefore
estimates.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top pins. Each is
synchronized at the top and reaches the slices as a synchronous reset,
because ASAP7 scan flops have no asynchronous reset.

The core reset reaches a slice's logic through four ``core_clk`` registers:
the top's two-stage synchronizer, the top's register for that slice, and
inside the slice one register for each region of its logic (see Reset
regions). The last stage gives each region a reset net that starts beside
it, in place of one tree from the pin. The slice's logic therefore enters
and leaves reset two cycles after the top's own logic, and the epoch, which
takes the slice's pin itself, flips one cycle before the rest of the slice
enters reset. A slice whose gate was closed gets its first edge in the same
cycle as its region registers first see the reset, so a pin reset of the
minimum length holds every slice register in reset for at least 15 edges,
and the slice's logic leaves reset no more than 6 cycles after the pin
rises.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - queues, pipelines, caches (valid and dirty bits, so cached metadata is
       discarded), in-flight table, credits, crossbar, command registers
     - configuration, STATUS bit 0, FAIL_ADDR, counters; flips the epoch
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles, with ``core_clk`` running
     - ring nodes, ring registers, the core copies of the configuration
       with their synchronizers and edge registers, STATUS bit 0,
       FAIL_ADDR and the counters
     - everything on ``core_clk`` else, the epoch too, so that READs and
       fetches in flight complete normally. A FLUSH goes on, and STATUS
       bits 1 and 2 keep showing it.
   * - both
     - the two pins low together, each for its own minimum, and
       ``core_rst_n`` low until at least 4 ``ring_clk`` cycles plus 8
       ``core_clk`` cycles after ``ring_rst_n`` falls (49.4 ns at the
       nominal clocks)
     - everything, the epoch included (epoch 0)
     -

The epoch clears only at a ``core_clk`` edge at which the slice sees both
resets. The ring reset reaches the slice's ``core_clk`` domain up to about
32.4 ns after its pin falls (the top's two-stage synchronizer and register
on ``ring_clk``, then the slice's own two-stage synchronizer), and the
slice's core reset follows ``core_rst_n`` by two to three ``core_clk`` edges
at each end. The pair's minimum covers both delays.

A core reset alone discards cached metadata, including dirty entries. A
planned core reset therefore follows this sequence: the host stops sending
requests, firmware writes FLUSH to every slice and waits until every slice
reads STATUS bits 1 (FLUSH) and 2 (busy) low, and only then is
``core_rst_n`` asserted. The two bits fall only once no command of the slice
waits before ``cmd{i}`` and the metadata ports have taken every metadata
word of the slice, so the metadata memory then holds every write-back. A
hint entry and its set's vector are written back separately, possibly
through different ports, so an unplanned core reset can leave the metadata
memory with a hint that names sectors which the vector marks free. After an
unplanned core reset, firmware restores the metadata memory before requests
resume. The core copy of the configuration is reset by ``ring_rst_n`` synchronized into ``core_clk``,
never by ``core_rst_n``, so the configuration in force after any sequence of
writes and resets is the last one written since the last ring reset.

No port accepts a transfer while the logic behind it is in reset:
``req_ready``, ``md{j}_rsp_ready`` and the command valids are low, and
``cmd{i}_done_valid`` and ``ring_in_valid`` are ignored. After a core reset
the top keeps ``req_ready`` low for a drain window of 256 cycles. Every
completion and metadata response for work issued before the reset arrives
within that window (each is due within 256 cycles of its request, and a
response held during the reset is taken as soon as it ends), and is dropped.
So no old completion or response can meet an id reused after the reset, even
after two resets in a row that bring the epoch back to its old value, and an
outstanding READ from before the reset cannot be passed by a MOVE issued
after it. A completion or response that arrives in the drain window is
dropped whatever its epoch, and the root gates stay open for the whole
window, so a late response never meets a stopped slice. The epoch bit in
every id is kept as a second guard. The window is counted from the top's own
logic leaving reset. The top's ports enter reset before any slice does, so
no transfer is made after that, and the slices' logic leaves reset two
cycles into the window, well before the first request can reach it.

Ring
====

The ring is a 16-bit daisy chain on ``ring_clk``: west pins, top node,
slices 0 to 3, slices 7 to 4, back to the west pins. Each node passes each
word through one register. A transaction is a frame of two words on
consecutive cycles with ``ring_*_valid`` high: a header and a data word. The
first valid word after a cycle without valid is a header, so the master
leaves at least one idle cycle between frames.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:14
     - op: 0 none, 1 read, 2 write, 3 reserved
   * - 13:10
     - hop count
   * - 9:4
     - register
   * - 3
     - done
   * - 2:0
     - zero

A node that sees a read or write header with done clear and hop count zero
is the target: a write loads the data word into the register, and a read
replaces the data word with the register's value. It then sets done. Any
other node decrements the hop count of a header with done clear. Frames
leave the ring with done set when a node took them. Hop 0 is the top node,
hops 1 to 4 are slices 0 to 3, hops 5 to 8 are slices 7 to 4.

Slice registers
---------------

.. list-table::
   :header-rows: 1

   * - reg
     - name
     - access
     - contents
   * - 0
     - ID
     - read
     - ``16'h534C``
   * - 1
     - CTRL
     - read/write
     - bit 0 FIT_RULE selects the fit rule, 0 the base rule and 1 the
       bordering rule (reset value 0; reserved and read 0 in the base
       revision, see Fit rule and border flags); bit 1 COUNT_EN enables
       ``BORDER_COUNT`` (reset value 1); other bits reserved, read 0
   * - 2
     - CMD
     - write
     - bit 0 FLUSH, bit 1 clear the placement-failure status and counters
   * - 3
     - STATUS
     - read
     - bit 0 placement failure (sticky), bit 1 FLUSH running, bit 2 busy
   * - 4, 5, 6
     - FAIL_ADDR
     - read
     - address of the last failed placement, bits 15:0, 31:16 and 39:32
   * - 7
     - FAIL_COUNT
     - read
     - placements that failed (saturating)
   * - 8
     - BORDER_COUNT
     - read
     - placements whose window borders an occupied sector (wrapping)

Unlisted registers read 0 and ignore writes.

The top node has ID (reg 0, ``16'h4354``) and SCRATCH (reg 1, read/write).

Crossings
---------

Ring to core: CTRL and CMD are held in the ring domain and qualified by a
toggle. A write flips the toggle; the core side synchronizes the toggle, and
its edge loads the held word into the core copy (a CMD write then acts once).
Core to ring: the status is carried by a snapshot handshake. The ring side
asks for a snapshot whenever the previous one has arrived; the core side
captures the status into a held register and answers with a toggle. A
status read returns a snapshot taken at most 12 ``ring_clk`` cycles earlier
while the core clock runs, and the slice stays busy until every status change
has been captured.

A slice raises ``ring_wake`` from the ring domain while a CTRL or CMD
transfer has not been taken by the core side; the top synchronizes it into
that slice's gate enable.

FLUSH
-----

A FLUSH stops the slice from taking new requests from its input queue, lets
the requests already in the pipeline, replay queue and displacement
controller finish, then writes back every dirty hint entry and occupancy
vector (merging the buffered words and the vector register first) and marks
them clean. Entries stay valid. Every FLUSH visits the 512 ways one a cycle,
so STATUS bit 1 stays high for at least 512 ``core_clk`` cycles even when
nothing is dirty. The FLUSH ends, and bit 1 falls, only when the top's
metadata ports have taken every write-back of the slice, those of evictions
before the FLUSH included. Requests then resume.

Scan
====

Each slice has four ``core_clk`` chains and one ``ring_clk`` chain. At the
top each chain runs through the top's own segment and then through all eight
slices, at ``scan_in[4:0]`` and ``scan_out[4:0]``, with index 4 for the ring
domain. The top's segment of chain k runs east along its band of the spine
and back, and the slices follow in placement order: 0, 1, 2 and 3 along the
north row, then 7, 6, 5 and 4 back along the south row. No hop between
slices is then longer than one slice pitch, and the chain ends at slice 4,
next to the west edge where the scan pins are. Flops are swapped to SDFH and
stitched by location after placement. Clock gates are ICGx1 with SE on
``scan_en``. No chain ends on a synchronizer's first stage.

Shift runs at 100 MHz and capture is taken at the shift clock, so
``scan_en`` changes only between shift and capture cycles. It is static in
functional operation and is held at 0 there for sign-off. ASAP7's SDFH has
only QN, so every flop inverts and a chain's output is the input inverted
once per flop.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - register-to-register budget
     - 1,045 ps
     - 1,176 ps less 35 ps uncertainty, 69 ps SDFH clock-to-output and
       25 ps setup, before 5% derate
   * - fit loop
     - at most 945 ps
     - 100 ps of slack kept for the change order
   * - SRAM read to resolve register
     - 240 ps macro output plus tag compare and way select
     - estimate from the macro's typical-only view with 10% derate
   * - hint-hit read latency
     - 8 cycles, limit 9
     - edges from the request transfer to the first edge that samples
       ``cmd{i}_valid`` high (Slice pipeline)
   * - in-flight table
     - 16 entries
     - one READ in eight per slice at 128 cycles of completion latency
   * - slice input queue
     - 6 entries
     - credit loop under 6 cycles
   * - replay queue
     - 4 entries
     - one miss handler, two fill slots

Floorplan and clocking
======================

The slice is near-square, about 140 um on a side at 52% starting
utilization. The four big macros stand in an 84 um band along the north edge
with the tag macros stacked in the central region, and all ports lie on the
south edge, which faces the spine. North-row copies are placed R0 and
south-row copies MX. The top is about 616 by 336 um with 12 um channels.
The core clock runs from the west pin to the spine's midpoint and is balanced
to the eight root gates and the top's registers; the top's registers are
balanced to the slice registers' clock arrival, taken from the slice's timing
view at each corner. SRAM clock pins hang on leaves of their own. The flow
document (Physical flow) gives the details.

Slice micro-architecture
========================

This section records the choices inside ``cte_slice`` that the sections above
leave open.

Pipeline and refetch
--------------------

A request is read from the input queue (or the replay queue head, which goes
first) in the cycle before edge 3, and the same cycle drives the tag macros
and the two hint macros of its half. Resolve compares the tags, takes the
newest hint word and decodes the window masks for the fit unit. Issue runs the
fit loop, allocates the in-flight table entry and decides where the request
goes. The command is registered at edge 5 and reaches the output register at
edge 6. A request is admitted only when the command queue (the output register
and four places behind it) and, for a READ, the in-flight table have room for
every request already in flight, so issue never waits.

Issue never stalls. A request that cannot go on is squashed together with the
requests behind it, and the input queue is rewound to its oldest entry that
has not left. A replay entry is squashed with the replay entries behind it
only (see Misses and fills). The causes are:

.. list-table::
   :header-rows: 1

   * - cause
     - what follows
   * - WRITE whose set is not in the vector register
     - the vector register is written back (when modified) and loaded
   * - request that must join a full replay queue
     - refetched until the queue has room
   * - WRITE that needs a buffer word while the write-back slot is busy
     - refetched the next cycle
   * - WRITE at issue to the same line as the request in resolve
     - the younger request is refetched and then reads the updated hint
   * - WRITE, or request bound for the replay queue, while a vector load,
       eviction, displacement or FLUSH runs
     - refetched once it ends
   * - WRITE from the input queue whose set is not in the vector register
       while the register is reserved for the replay head
     - refetched without a vector load
   * - request in resolve while an eviction rewrites the tag of its set
     - refetched, because its lookup may have hit the evicted way
   * - displacement started by the request ahead
     - the whole pipeline is refetched after the displacement

Vector loads and evictions do not drain the pipeline. Each takes the macros
for single cycles between request reads (a vector load writes the old vector
and reads the new one, an eviction reads the victim's tag and words and later
writes the new tag), and hit READs go on around them. Fill writes and hint
write-backs take single cycles in the same way. A lookup that loses its
macros, or its turn to the replay head, goes first in the next cycle, so no
hit READ waits more than one cycle for them. Displacement and FLUSH wait for
an empty pipeline.

Hint word buffer
----------------

Words enter the buffer only when a WRITE merges a nibble. A word is keyed by
its cache location (set, way, half), and the buffer replaces its entries in
turn. A replaced word that was modified goes to a one-word write-back slot,
which is written to its macro in the next free cycle and is searched by
lookups like a fifth entry.

Misses and fills
----------------

Replay queue entries go back through the lookup stage in order, one behind the
other, starting with the head. They are not read while a vector load,
eviction, displacement or FLUSH runs. When the head misses again and waits for
a fill, or a replay entry is squashed at issue, the replay entries behind it
that are already in the pipeline are dropped and replayed later. Requests from
the input queue behind it go on, because one to the same page or set joins the
queue behind it.

A vector load started by the replay head reserves the vector register for the
head until the head issues or waits for a fill. Without the reservation a
WRITE from the input queue to another set could pass the head and load its own
set first, and the two could take the register from each other forever.

The miss handler has one fetch outstanding, for the replay head. The victim is
an invalid way if there is one, else the LRU way unless it is pinned. The
eviction reads the victim's words and merges the buffered hint words or the
vector register into them, then writes the new tag, clears the valid bit and
drops those copies. The write-back (only when the
entry is dirty) and then the fetch go out through one request register. The
fill slot in ``md_req_id`` is the entry kind (0 occupancy, 1 hint). Each
response is registered at the slice's pins and then waits in a two-entry
buffer, whose head is written straight into its macro while no task holds
the pipeline. The pin register adds one cycle to every fill, which the
replay queue absorbs. The valid bit is set with the second half, and the
head is then replayed.

FLUSH sequence
--------------

FLUSH waits until the pipeline, the replay queue and the miss handler are
empty, then visits the 512 ways of both caches in order and writes back every
valid dirty entry, merging the buffered hint words and the vector register.
Those copies stay in place, so they are still written to their macros when
they are replaced. A clean way takes one cycle, and a dirty way a second one
for its write-back. The FLUSH ends once the slice's metadata
request register is empty and ``md_held`` shows no word of the slice in the
top (Top).

Displacement sequence
---------------------

The controller looks up the buddy page's hint tag, writes modified buffer
words back to their macros and loads the four hint words of the set into the
buffer (entry ``{page bit, half}``, so line ``n`` is in entry ``n[6:5]``). It
scans the 128 lines of the set once per candidate (a cycle each), places the
blockers one candidate per cycle, and checks the in-flight table one entry per
cycle before each MOVE. No READ is issued while it runs. ``BORDER_COUNT``
counts placements made by the fit unit. The MOVEs and the WRITE of a
displacement are not counted.

Reset regions
-------------

The core reset is registered once for each region below, beside the logic
that it serves. The copies carry a keep attribute, because synthesis would
otherwise merge the equal registers into one. The vector register, the
hashes and the data registers of the queues and stages have no reset.

.. list-table::
   :header-rows: 1

   * - register
     - region
   * - ``input_rst_n``
     - input queue
   * - ``lookup_rst_n``
     - dispatch, lookup and resolve stage valids
   * - ``occ_rst_n``
     - occupancy cache state (valid, dirty and LRU bits)
   * - ``hint_rst_n``
     - hint cache state
   * - ``buffer_rst_n``
     - hint word buffer and its write-back slot
   * - ``issue_rst_n``
     - issue stage, replay queue, in-flight table, completion register and
       command queue
   * - ``displace_rst_n``
     - displacement controller
   * - ``md_rst_n``
     - metadata request and response registers
   * - ``control_rst_n``
     - miss handler, vector register tag and FLUSH

Other choices
-------------

* The epoch flips in the first cycle of a core reset at the slice's pin, a
  cycle before the region registers put the rest of the slice in reset. The
  top's ports are in reset by then, so no id of the new epoch leaves the
  slice in that cycle. In-flight table entries
  do not store it, because the table is emptied by the same reset, and a
  completion is matched on its id's epoch bit.
* A clear write also sets ``FAIL_ADDR`` to zero.
* ``md_rsp_valid``, ``md_rsp_data`` and ``md_rsp_id`` are registered at the
  slice's pins in every cycle, and a transfer is judged a cycle later from
  the ``md_rsp_ready`` that was driven with it. A response then waits in a
  two-entry buffer, the response register and a spare behind it.
  ``md_rsp_ready`` comes from a register and is set a cycle ahead from the
  buffer's count and its own value, assuming that the transfer it allows
  takes place and that no fill leaves meanwhile. So the buffer never
  overflows, and the slice takes up to two responses in three cycles.
* ``cmd_done_id`` is registered in every cycle, so that ``cmd_done_valid``
  reaches only the completion register. ``cmd_ready`` still reaches the
  command queue's enables in its own cycle. Registering it at the pin would
  need a change to the handshake with the top's command port registers.
* Register banks have plain enables, which synthesis turns into integrated
  clock gates.

RTL freeze
==========

The RTL is frozen at commit 7b8f0e0, the RTL of the first full pass to GDS
at both levels. A later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit.

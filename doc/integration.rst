=========================================
Mammoth-CTE integration
=========================================

``mammoth_cte`` is the compressed-memory translation engine of the CXL
memory expander. It takes host line requests from the CXL.mem transaction
layer on one request link, issues sector commands on eight command ports (one
per DDR5 subchannel) and reaches the metadata memory through two metadata
ports. A 16-bit register ring on ``ring_clk`` configures it. The block is
built in ASAP7 and runs at 850 MHz on ``core_clk``.

The block places one hardened partition, ``cte_slice``, eight times, and
slice *i* serves subchannel *i*. Each slice contains six SRAM macros. The
top's own logic (request distributor, metadata crossbar, command port
registers, one root clock gate per slice, the ring node and the reset
synchronizers) is placed in a spine between the two rows of slices.

The block is delivered in two revisions. The base revision is the frozen RTL
as the flow builds it. The change-order (ECO) revision adds the bordering
fit rule under CTRL bit 0 (``FIT_RULE``), made as a functional ECO in the
routed slice. The top's netlist, placement, pins and outline are those of
the base in both revisions, so the chip places and connects them the same
way. They differ in the slice's layout and timing views and in CTRL bit 0.

The pins and their protocols are described in the interface document
(Mammoth-CTE interface), and the function in the specification
(Mammoth-CTE specification).

.. contents::
   :local:
   :depth: 1

Outline and placement
=====================

The outline is derived from the slice's abstract. The slice's core is 624
rows of 0.27 um by 2,728 sites (147.31 um), and with its 1.08 um margins the
slice measures 149.47 by 170.64 um (Physical flow, Slice floorplan).
The top sets four slices in a row with 11.88 um channels and 10 um at the
west and east edges, and two rows about a 40 um spine with an 8 um strip
along the north and south edges for the command port buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - item
     - size
     - derivation
   * - slice
     - 149.47 x 170.64 um
     - from the macro columns of the slice floorplan
   * - die width
     - 653.5 um
     - 4 x 149.47 + 3 x 11.88 + 2 x 10 um
   * - die height
     - 397.3 um
     - 2 x 170.64 + 40 + 2 x 8 um
   * - die area
     - 259,634 um2
     - within the locked goal of at most 262,000 um2
   * - core
     - die less 0.54 um on every side
     -
   * - spine
     - 40 um, y 178.64 to 218.64 um
     - between the rows

Slices 0 to 3 form the north row and 4 to 7 the south row, west to east.
North copies are placed R0 and south copies MX, so every slice's pins (all
on its south edge in R0) face the spine. The slice pitch along a row is
161.35 um.

.. list-table::
   :header-rows: 1
   :widths: 15 15 25 25 20

   * - instance
     - orientation
     - lower-left x
     - lower-left y
     - command port
   * - ``u_slice0`` to ``u_slice3``
     - R0
     - 10.0, 171.4, 332.7, 494.1 um
     - 218.64 um
     - ``cmd0`` to ``cmd3``, north edge
   * - ``u_slice4`` to ``u_slice7``
     - MX
     - 10.0, 171.4, 332.7, 494.1 um
     - 8.0 um
     - ``cmd4`` to ``cmd7``, south edge

Pins
----

Signals are routed on M2 to M7. Pins on the west and east edges are on M6,
and pins on the north and south edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - pins
     - edge
     - span
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``, ``ring_in_*``,
       ``ring_out_*``, ``req_*``
     - west
     - 30% to 70% of the die height (119.2 to 278.1 um)
   * - ``cmd{i}_*``, i = 0 to 3
     - north
     - above slice *i*, its width less 2 um at each end
   * - ``cmd{i}_*``, i = 4 to 7
     - south
     - below slice *i*, its width less 2 um at each end
   * - ``md0_*``
     - east
     - 52% to 98% of the die height (206.6 to 389.3 um)
   * - ``md1_*``
     - east
     - 2% to 48% of the die height (7.9 to 190.7 um)

Every output of ``mammoth_cte`` is driven from a register, and no output
depends on an input in the same cycle. The ring enters and leaves on the
west edge and runs through the top node, slices 0 to 3 and slices 7 to 4.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - clock
     - mode func
     - mode shift
     - source
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - west pin
   * - ``ring_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - west pin, the management ring's clock

Scan shift uses the same two pins. In mode shift both clocks run at 10 ns
(100 MHz), ``scan_en`` is held at 1, and capture is taken at the shift
clock, so ``scan_en`` changes only between shift and capture cycles. In
mode func ``scan_en`` is static at 0. Chains 0 to 3 shift on ``core_clk``
and chain 4 on ``ring_clk``. The flops are SDFH, which have only QN, so a
chain's output is its input inverted once per flop.

Uncertainty is 35 ps for setup and 8 ps for hold in both modes, with a
derate of 0.95 early and 1.05 late on cells and nets. Setup is signed off at
the slow corner (SS, 0.63 V, 100 C), and hold at the slow and fast corners.

The core clock runs from the west pin to the spine's midpoint and is
balanced to the eight root clock gates (ICGx4, one per slice, each driving
its slice's ``core_clk`` pin) and the top's registers. The top's registers
are balanced to the slice registers' clock arrival taken from the slice's
timing view at each corner, and its port registers are balanced to the mean
arrival of all registers. Sign-off requires every port register to stand
within 58.8 ps of that mean.

The SDC sets no source latency and no clock transition at the clock pins.
The clock pins are driven in the SDC by ``BUFx4_ASAP7_75t_L`` in mode func
and by ``BUFx2_ASAP7_75t_L`` in mode shift. Port budgets (Port timing) count
from the block's mean register clock arrival, so they assume that the chip's
registers on the other side of each port are clocked at that same arrival.
On the top of record (top_route_r5) the clock report gave the top's
``core_clk`` registers 924 to 1,090 ps after the pin at SS and 595 to
688 ps at FF, with the slices' clock pins at 503 to 562 ps at SS.

``core_clk`` must run whenever CTRL or CMD is written on the ring, because
the core side takes each write through a toggle. ``ring_clk`` and
``core_clk`` must both run through a ring reset. Outside a ring reset
``ring_clk`` may stop between frames.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the
pins. Each is synchronized at the top and reaches the slices as a
synchronous reset, because ASAP7 scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 18 22 35 25

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - queues, pipelines, caches (cached metadata is discarded, dirty
       entries too), in-flight table, credits, crossbar, command registers
     - configuration, STATUS bit 0, FAIL_ADDR, counters; the epoch bit flips
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles, with ``core_clk`` running
     - ring nodes, ring registers, the core copies of the configuration,
       STATUS bit 0, FAIL_ADDR and the counters
     - everything else on ``core_clk``, the epoch included. A FLUSH goes
       on, and STATUS bits 1 and 2 keep showing it.
   * - both
     - the two pins low together, each for its own minimum, and
       ``core_rst_n`` low until at least 4 ``ring_clk`` cycles plus 8
       ``core_clk`` cycles after ``ring_rst_n`` falls (49.4 ns at the
       nominal clocks)
     - everything, the epoch included (epoch 0)
     -

The core reset reaches a slice's logic through four ``core_clk``
registers: the top's two-stage synchronizer, the top's register for that
slice, and inside the slice one register for each region of its logic. The
slice's logic therefore enters and leaves reset two cycles after the top's
own logic, and the epoch, which takes the slice's pin, flips one cycle
before the rest of the slice enters reset. A pin reset of the minimum length
holds every slice register in reset for at least 15 edges, and the slice's
logic leaves reset no more than 6 cycles after the pin rises. Every ring
node leaves reset on the same ``ring_clk`` edge, no more than 4 cycles after
``ring_rst_n`` rises.

After a core reset the top holds a drain window of 256 ``core_clk`` cycles,
counted from the top's own logic leaving reset. Every completion and
metadata response still due from before the reset arrives within it and is
dropped. The root gates stay open for the whole window.

A reset of one domain leaves the other domain's ports working. While a
domain is in reset, its ports accept nothing:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - port
     - in reset
     - in the drain window
   * - ``req_ready``
     - 0
     - 0, rises at the end of the window
   * - ``req_valid`` and payload
     - ignored
     - may be held, and are taken when the window ends
   * - ``cmd{i}_valid``, ``md{j}_req_valid``
     - 0
     - 0
   * - ``cmd{i}_done_valid``
     - ignored
     - taken and dropped
   * - ``md{j}_rsp_ready``
     - 0
     - 1, so every late response is taken and dropped
   * - ``ring_in_valid``
     - ignored (ring reset)
     -
   * - ``ring_out_valid``
     - 0 (ring reset)
     -

Planned core reset
------------------

A core reset alone discards cached metadata, dirty entries included, so a
planned core reset follows this sequence.

#. The host stops sending requests.
#. The ring master writes FLUSH (CMD bit 0) to every slice.
#. The master waits 16 ``ring_clk`` cycles after each CMD frame has
   returned, then polls STATUS on every slice until bits 1 (FLUSH running)
   and 2 (busy) both read 0. The bits fall only once the metadata ports
   have taken every metadata word of the slice and no command of the slice
   waits inside the engine.
#. Both metadata ports are idle, which holds once step 3 is done.
#. ``core_rst_n`` is asserted for at least 16 ``core_clk`` cycles.
#. Requests resume once ``req_ready`` rises at the end of the drain window.

A hint entry and its set's vector are written back separately, possibly
through different ports, so after an unplanned core reset the metadata
memory must be restored (for example to its initial state) before requests
resume. The configuration, ``FIT_RULE`` included, is kept through a core
reset and returns to its reset value only on a ring reset.

Port timing
===========

The top's SDC sets every port budget against the mean clock arrival of the
block's registers. The reference pin is the clock pin of the register
nearest that mean at every corner (``at_mean_arrival`` in the sign-off's
SDC library), and before the clock tree it is the ideal clock. An input
delay is the part of the period used outside the block before the pin, and
an output delay the part needed outside after it. Minimum delays are 0 for
every port in both modes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - ports
     - clock
     - func input
     - func output
     - shift input
     - shift output
   * - request link: ``req_valid``, ``req_addr``, ``req_tag``, ``req_op``,
       ``req_size`` in, ``req_ready`` out
     - ``core_clk``
     - 470 ps
     - 470 ps
     - 5,000 ps
     - 5,000 ps
   * - command ports: ``cmd{i}_ready``, ``cmd{i}_done_valid``,
       ``cmd{i}_done_id`` in, ``cmd{i}_valid``, ``_op``, ``_addr``,
       ``_len``, ``_dst``, ``_tag``, ``_id`` out
     - ``core_clk``
     - 590 ps
     - 590 ps
     - 5,000 ps
     - 5,000 ps
   * - metadata ports: ``md{j}_req_ready``, ``md{j}_rsp_valid``,
       ``_rsp_data``, ``_rsp_id`` in, ``md{j}_req_*`` and
       ``md{j}_rsp_ready`` out
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 5,000 ps
     - 5,000 ps
   * - ring: ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``,
       ``ring_out_data`` out
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - 5,000 ps
     - 5,000 ps
   * - core scan chains: ``scan_in[3:0]`` in, ``scan_out[3:0]`` out
     - ``core_clk``
     - 588 ps
     - 100 ps
     - 5,000 ps
     - 5,000 ps
   * - ring scan chain: ``scan_in[4]`` in, ``scan_out[4]`` out
     - ``ring_clk``
     - 5,000 ps
     - 5,000 ps
     - 5,000 ps
     - 5,000 ps
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     -
     - held at 1
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - at most 1,176 ps
     -
     - at most 5,000 ps
     -

The ring budgets and every budget in mode shift are half the 10 ns period,
and ``scan_in[3:0]`` gets half the functional period. The functional
mode times the scan ports at the functional period because the flow leaves
``scan_en`` free. The flow also gives ``scan_en`` 100 ps at the pin, so that
its tree reaches every slice within the slice's own input budget, while
sign-off holds it at 0 in mode func and at 1 in mode shift. The reset pins
go straight into two-flop synchronizers at the spine's west end, so they
carry a maximum delay that ignores clock latency and no hold check. The
crossings from ``ring_clk`` into ``core_clk`` at the top (``ring_wake`` and
the ring reset, both into synchronizers) are bounded in the same way by one
``core_clk`` period in mode func and by 10 ns in mode shift.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - mode
     - driving cell
     - load
   * - func
     - ``BUFx2_ASAP7_75t_L`` on every input, ``BUFx4_ASAP7_75t_L`` on
       ``core_clk``, ``ring_clk``, the resets, ``scan_en`` and
       ``scan_in[4:0]``
     - 10 fF on every output
   * - shift
     - ``BUFx2_ASAP7_75t_L`` on every input
     - 10 fF on every output

Power
=====

The block has one supply pair, VDD and VSS. Its supply pins are the M9
straps of the top's grid, 1.6 um wide with the two nets 0.4 um apart, at a
20 um pitch (offset 2.0 um) over the whole die. The chip's grid connects to
these straps.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - layer
     - straps
     - use
   * - M1, M2
     - 0.018 um rails at 0.54 um, following the rows
     - the top's standard-cell rows
   * - M5
     - 0.12 um, 0.072 um apart, at 5.4 um (offset 0.3 um)
     - straps over the top's rows
   * - M8
     - pairs of 0.8 um straps, VSS below VDD, 0.4 um apart, at 2.48 um,
       symmetric about the spine's middle line
     - feed the top's M5 straps and every slice's M5 supply pins through
       via stacks
   * - M9
     - 1.6 um, 0.4 um apart, at 20 um (offset 2.0 um)
     - the block's supply pins

The M8 pitch is derived from the die height. The flow fits 155 pairs into
the 389.3 um left after the 8 um strips at 2.5 um (155.7, rounded down), and
rounds 389.3 / 155 = 2.51 um to the 0.08 um grid, which gives 2.48 um. There
are no M6 straps, because the slices cut them into pieces that the grid
generator cannot join across the channels. Vias from M5 to M8 use a 0.078 um
cut pitch with at most seven rows, and vias from M8 to M9 a 0.114 um cut
pitch, since the stock arrays break the spacing rules. The slice's own
supply pins are its M5 straps (0.12 um at 5.4 um), and the top's M5 straps
stop 0.2 um from each slice.

The specification allows an IR drop of 1% of the supply inside the slice
and 2% for the whole block, measured from the block's M9 pins with the
slices included. The drop from the chip's supply to the M9 pins comes out
of the rest of the chip's budget. A slice draws its current through the via
stacks nearest its pins, so the top's share of the drop lies in those
stacks and in the M8 between them, not in M9.

At full load, over the full-load window of the bench's ``workload`` run,
the block measures 293.4 mW (signoff_r12, on top_route_r14), and a slice
35.9 mW (signoff_r11, on slice_route_r14). On the earlier slice 29.5 mW of
its 35.9 mW were in its macros (signoff_r6). The top's figure counts
each slice with its own run's power. The macros' share, and with it both
totals, is an estimate, because the kit's SRAM views model the typical
condition only (Hand-off views).

Ring registers
==============

A ring transaction is a frame of two 16-bit words on consecutive
``ring_clk`` cycles, a header and a data word, with at least one idle cycle
between frames. Each of the nine nodes holds a word for one cycle, so a word
sent at ``ring_in`` in cycle *t* returns at ``ring_out`` in cycle *t* + 9.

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
     - 0 from the master

Top node (hop 0)
----------------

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

Slice node (hops 1 to 8)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 15 12 15 50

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
     - bit 0 ``FIT_RULE`` selects the fit rule in the ECO revision, 0 the
       base rule and 1 the bordering rule, and reads back as written. In
       the base revision bit 0 is reserved and reads 0. Bit 1
       ``COUNT_EN`` enables BORDER_COUNT. Bits 15:2 read 0.
   * - 2
     - CMD
     - write
     - reads 16'h0000
     - bit 0 FLUSH, bit 1 clears STATUS bit 0, FAIL_ADDR, FAIL_COUNT and
       BORDER_COUNT. Each set bit acts once per write.
   * - 3
     - STATUS
     - read
     - 16'h0000 (bit 2 follows busy)
     - bit 0 placement failure (sticky), bit 1 FLUSH running, bit 2 busy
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
     - ``A[39:32]`` in bits 7:0
   * - 7
     - FAIL_COUNT
     - read
     - 16'h0000
     - failed placements, saturating at 16'hFFFF
   * - 8
     - BORDER_COUNT
     - read
     - 16'h0000
     - placements whose window borders an occupied sector, wrapping

Every reset value is set by a ring reset, and a core reset alone changes
none of them. Unlisted registers read 0 and ignore writes. The status
registers are read from a snapshot at most 12 ``ring_clk`` cycles old, and a
status read sent 16 or more ``ring_clk`` cycles after a CMD frame has
returned shows the command's effect.

Under the bordering rule a WRITE is placed at the lowest-index free
candidate that borders an occupied sector, or at the lowest-index free
candidate when none borders (Mammoth-CTE specification, Fit rule and border
flags). Every WRITE accepted at the request port 24 ``core_clk`` cycles or
more after the frame of the CTRL write has returned to the ring master is
placed under the new rule. For example, to select the bordering rule in
slice 5 with BORDER_COUNT enabled, the master sends header 16'h9C10 (write,
hop 7, register 1) and data 16'h0003, and the header returns as 16'h8018.

Hand-off views
==============

``make`` builds both levels of both revisions to GDS and writes their views
to ``build/handoff``. The LEF and Liberty views of each level are written
from its routed database with its extracted parasitics, one session a
corner, from the level's final SDC without its ``set_driving_cell``
commands, so the chip's own drivers apply. The Liberty corners are slow
(SS), typical (TT) and fast (FF). The kit's SRAM macros come with Liberty
views for one operating condition only (typical, 0.7 V, 25 C, with a flat
read arc), which the slice's flow loads at all three corners with a 10%
derate on the macros. The slice's slow and fast views are therefore
estimates for every path that starts or ends at a macro.

A Liberty view gives each output one arc from the clock pin, taken from the
slowest path to it, so hold at the next level is optimistic where a faster
path reaches the same pin (up to 212 ps at FF on the slice). The slice's
views therefore come with ``cte_slice_output_spread_fast.txt``, which gives
each output's latest and earliest core_clk arrival at FF and their
difference. The top's flow asks that difference as extra hold through each
slice pin, and a chip that times against the views should do the same.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - view
     - base, ``build/handoff``
     - ECO, ``build/handoff/eco``
   * - GDS (``.gds``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``, ``mammoth_cte``
   * - LEF (``.lef``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``
   * - Liberty (``_slow.lib``, ``_typical.lib``, ``_fast.lib``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``
   * - netlist (``.v``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``, ``mammoth_cte``
   * - SPEF (``.spef``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``
   * - SDC by mode (``_func.sdc``, ``_shift.sdc``)
     - ``cte_slice``, ``mammoth_cte``
     - ``cte_slice``

Each level's files lie in a folder of its own name, for example
``build/handoff/mammoth_cte/mammoth_cte_slow.lib``. The SDC comes by mode,
as sign-off reads it: ``LEVEL_func.sdc`` is the level's functional SDC with
``scan_en`` held low, and ``LEVEL_shift.sdc`` the shift SDC with ``scan_en``
held high. Both source the sign-off's SDC library
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` takes the port
budgets' reference from the mean clock arrival of the loaded layout.

The ECO top is the base top's database with its GDS merged again on the ECO
slice, so its netlist, SPEF, SDC, outline and pins are the base's, and the
base LEF describes it. No Liberty of the ECO top is written, and its
sign-off configuration times it with the ECO slice's Liberty views.

The current top (top_route_r14) is built on this outline, with
slice_route_r14's layout merged into its GDS. Both have a hold stage
after routing that changes only cell flavours (Vt swaps of the same
footprint): the slice's ring_clk endpoints keep 15 ps of hold at FF, and
the paths to the four core_clk scan outputs are slowed at both levels,
because the slice's view gives each output its latest clock-to-output
and the level above times hold against it.

Open items
==========

The current RTL is laid out at both levels (slice_route_r14 and
top_route_r14, each after its hold stage), its base revision passes a
whole sign-off run at each level (signoff_r11 for the slice, signoff_r12
for the top), and flat timing of the two levels passes (flat_timing_r16:
hold +5.5 ps at FF, setup +2.9 ps at SS). The ECO revision is not signed
off. The figures of each item
are those in the sign-off's pending list (``signoff/pending``) under the
item's name and in the Targets and results table of the project's README,
and they change with each run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - subject
   * - SRAM timing and power model
     - the kit's macro views model the typical condition only and are used
       at every corner, so the signed-off setup at SS and hold at FF of
       paths that start or end at a macro, and the macros' 29.5 mW of the
       slice's 35.9 mW, are estimates (Hand-off views)
   * - ECO revision
     - not signed off, and its fit loop misses the reserve and the clock
       (Change order: the bordering fit rule, Open items)

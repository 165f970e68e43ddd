=========================================
Mammoth-CTE design review
=========================================

Before any design work the plan was reviewed against the statement of work
by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the engine's own hazards. Each fault below was shown with a failing case,
and the specification now carries the fix. Rows R1 cover ordinary
operation, R2 limits, errors and mode changes, and R3 budgets. Rows R4
cover the plan's changes after the first full pass. Rows A to G
are further cases found by reading the plan while the specification was
written.

Severity is high for wrong data, a hang or a missed target, medium for lost
performance or area that the plan could absorb, and low for a remark.
Testbench runs are named as given to ``+test=``, and model runs as in the
protocol models document. Flow runs are named as in the project's run
table, and a flow run marked "not yet run" has no entry there.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - row
     - failing case
     - severity
     - fix, or the reason for none
     - covering test or run
   * - R1.1
     - Line 10 is written to two sectors and read one cycle later, and the
       READ takes the old nibble from the macro and reads one sector. Writes
       to lines 10 and 11, which share a hint word, each write back their
       own copy, so the second undoes the first.
     - high
     - A hint word buffer of four 128-bit words in flip-flops. Every lookup
       takes the newest copy, every write merges its nibble, and a word goes
       back to its macro only on eviction.
     - ``hazards`` (a READ one cycle after a write of its line, and
       writes to lines 10 to 13 of one hint word)
   * - R1.2
     - Line R is written to 22-23 and then displaced by a write of line 10.
       The MOVE passes the table check because WRITEs are not tracked, and
       the copy engine copies the old R.
     - high
     - The command port contract keeps order between overlapping commands
       except a MOVE ahead of an earlier READ, so only READs are tracked.
     - ``hazards`` (MOVEs of lines just written and read), the
       subchannel model of every run, and the message model run
       ``messages_set``
   * - R1.3
     - A burst of hit READs ends, ``busy`` falls and the root gate closes.
       The completions arrive 40 to 60 cycles later and are lost, and after
       16 such READs the table is full and the link stalls.
     - high
     - ``busy`` covers outstanding table entries and metadata fetches.
     - ``gaps`` (bursts of hit READs with idle gaps longer than the
       completion latency). The bench has no assertion yet that no
       completion or fill reaches a stopped slice.
   * - R1.4
     - A hit behind a hint miss in slice 5 waits about 100 cycles. Slice 5
       runs out of credits after about 48, and the in-order link stops all
       eight slices.
     - medium
     - Misses wait in a four-entry replay queue and later hits pass them.
     - ``latency`` (a miss in slices 5 and 2, then hits to other pages,
       held to 9 cycles). No ``workload`` run with a miss injected yet.
   * - R1.5
     - The kit's fakeram_256x128 model ORs each write into the word, so a
       shrinking line keeps its old bits and a fill into a used way mixes
       two entries. fakeram7_128x64 has no model.
     - medium
     - Plain models of both macros behind the SRAM wrappers.
     - ``hazards`` (lines that grow and shrink, then refills of the ways
       that held them)
   * - R1 low
     - Taking the previous pick as the next write's old window adds a mux
       level inside the fit loop.
     - low
     - Counted in the loop's level budget.
     - placed and routed fit-loop slack at SS (not yet run)
   * - R1 low
     - The throughput workload was not stated.
     - low
     - Stated as hint-hit READs spread over all slices.
     - ``workload``
   * - R1 low
     - The in-flight table depth had no basis.
     - low
     - Sized from the completion latency, 16 entries for one READ in eight
       per slice at 128 cycles.
     - ``workload`` (hit rate with 16 entries), and the first synthesis
       count (not yet run)
   * - R2.1
     - A core reset drops a grown line's dirty hint and vector, the next
       READ fetches the old nibble and reads half the line, and late
       completions and metadata responses match ids reused after the reset.
     - high
     - A core reset alone discards cached metadata by specification, and a
       planned one follows a FLUSH. Ids carry an epoch bit that flips at
       each core reset, and inputs without a ready are ignored in reset.
     - ``core_reset`` (reset alone in mid-traffic with late returns,
       FLUSH then reset, dropped dirty entries), and the message model
       run ``messages_reset``
   * - R2.2
     - Completions lost behind a closed gate, as R1.3.
     - high
     - As R1.3.
     - As R1.3.
   * - R2.3
     - With the toggle on the ring side and the core copy reset by
       ``core_rst_n``, one write of the rule bit followed by a core reset
       reloads the new rule, while two writes leave the old one.
     - high
     - The core copy, its synchronizer and its edge register are reset only
       by the ring reset synchronized into ``core_clk``.
     - ``ring_reset`` (one and two CTRL writes, then each reset alone
       and both) and ``core_reset`` (a core reset swept over the
       crossing of a CTRL write)
   * - R2.4
     - A write that cannot be placed produces no command, so the host's tag
       is never released, and the line's window stays cleared in the fit
       register.
     - high
     - REJECT with the tag. The line keeps its window, length and hint, the
       vector is unchanged, and the failure is recorded on the ring.
     - ``gaps`` (a nearly full set, with REJECT, the unchanged metadata,
       STATUS, FAIL_ADDR and FAIL_COUNT)
   * - R2.5
     - A four-sector line at 254 holds 254, 255, 0 and 1, and a linear
       compare misses its overlap with a MOVE to 0-1.
     - high
     - Sector numbers wrap modulo 256 within the set, at the port and in
       every compare.
     - ``hazards`` (displacements across the sector wrap) and the
       message model's wrapping windows
   * - R2 low
     - A ring read could return a stale status snapshot.
     - low
     - The snapshot is at most 12 ``ring_clk`` cycles old, and reads are
       timed after it.
     - ``random``, ``gaps`` and ``ring_reset``, which read status only
       after the snapshot age
   * - R2 low
     - Both metadata ports can answer one slice in the same cycle.
     - low
     - The response path has back-pressure.
     - ``hazards`` (both ports answering at one fixed latency)
   * - R2 low
     - A slice's clock could stop before its reset pipeline has cleared it.
     - low
     - The root gates stay open during reset, for the reset pipeline's
       length after it and through the drain window.
     - ``core_reset`` and ``ring_reset`` (each reset alone and both, and
       an access in the first cycle after a reset)
   * - R3.1
     - Side by side with facing pins, the tag macros need about 61 um where
       the central region has 45.
     - medium
     - T0 stands over T1 in the middle of the central region, with side
       channels of about 14 um.
     - first slice floorplan and its global-route congestion map. The
       floorplan check holds the tag stack and both side channels (23.3 um
       each). Global routing in ``slice_route_r1`` overflowed over the tag
       macros and the big macros while cells stood in the band; with the
       band kept free of cells (``slice_route_r2``) the overflow left the
       band and the tag channels, and what remains lies in the logic band.
       On the frozen RTL (``slice_route_r4``) the band overflows by 12,365
       and the slice's routing, DRC and LVS fail in ``signoff_r2``; the tag
       stack itself routes. With a window of the band opened below the tags
       (``slice_route_r5``) the overflow fell to 5,157, of which about 3,600
       lies over u_mem2 from nets that cross it, not over the tag stack;
       routing, DRC and LVS still fail in ``signoff_r3``. Opening the
       whole band to cells (``slice_band_r6``) raised the overflow to
       28,466, 25,137 of it over the macros, tag stack included, from nets
       of band cells that cross the macros.
   * - R3.2
     - The locked cell limits of 52,000 and 32,000 are twice the estimates.
     - high as reported
     - None. The locked figure is a ceiling, because synthesis settings alone
       move the count by half. The size is held by the count at first
       synthesis and the in-flight table depth, and the outline by the die
       area goal set at RTL freeze.
     - first synthesis cell count against the estimates. The slice had
       58,000 cells after synthesis in run ``slice_place_r1`` and 54,643
       placed in ``slice_place_r4``, against 26,000.
   * - R3.3
     - At about 40 ps a level, 25 levels close the fit loop at zero slack,
       and the change order adds about 80 ps inside it with the clock tree
       frozen.
     - high
     - The base loop closes with at least 100 ps of slack at SS, with SLVT
       from the first synthesis and the pick as a cone of its own.
     - fit-loop slack at SS by ``scripts/fit_loop.tcl``: 121.2 ps after the
       clock tree of ``slice_cts_r4`` (propagated clocks, placement
       parasitics). On the routed slice of ``slice_route_r4`` (final SPEF)
       the same script reads -79.2 ps, so the reserve is not met after
       routing.
   * - R3.4
     - Slice registers are clocked about 100 ps after the top's, so the
       broadcast and other spine-to-slice paths miss hold at FF and need
       thousands of hold buffers.
     - medium
     - The top's registers are balanced to the slice registers' clock
       arrival from the slice's timing view at each corner.
     - flat timing at FF and the top's hold-buffer count. The stock tree
       put the top's registers about 640 ps after the slice pins, 250 ps
       after the slices' own registers (``top_cts_r1``); the tree builder now
       inserts 0.6 of its balancing delay (``top_cts_r2``, 3,897 hold buffers
       after the tree, most of them on scan SI pins). Rebuilt on the
       slice's final views (``top_route_r3``), the top's registers sit at
       1,046 to 1,206 ps at SS against slice clock pins at 638 to 678 ps,
       with 4,831 hold buffers after the tree and 4,473 after global route.
       Sign-off hold at FF is -61 ps (423 endpoints) and flat timing at FF
       reads -123 ps, both on metadata paths from the slices into the
       crossbar (``signoff_r2``), so R3.4 is not yet closed. With the HB
       delay cells free for hold repair (``top_route_r5``) the top needs
       2,519 and 317 hold buffers, and sign-off hold is -13.1 ps at FF on
       22 endpoints inside the crossbar (``signoff_r4``); flat timing at FF
       reads -86.8 ps on the same slice-to-crossbar metadata paths. The
       top's registers sit at 924 to 1,090 ps at SS against slice clock pins
       at 503 to 562 ps, later than the slices' own registers, and that
       costs setup on the reset into the slices (-110.5 ps). A derate of
       0.45 moved only the capturing side (``top_grt_t2``).
   * - R3.5
     - Writes to lines 0 to 31 of one page each read and write M0, so the
       slice takes one write every two cycles, and a READ behind five writes
       waits about 16 cycles.
     - high
     - The hint buffer of R1.1, so a run of writes to one page costs no
       macro access beyond its first lookup.
     - ``gaps`` (64 back-to-back writes to one page, accepted rate and
       the latency of a hit READ behind them)
   * - R3 low
     - The register-to-register budget must use the SDFH clock-to-output of
       69 ps.
     - low
     - Budget updated to 1,045 ps before derate.
     - placed and routed fit-loop slack at SS (not yet run)
   * - R3 low
     - Each SRAM clock pin sits at the far end of its edge and loads 25 fF.
     - low
     - Each macro's clock pin gets a balanced leaf of its own.
     - clock tree of the first slice run and its SRAM clock latency (not
       yet run)
   * - R3 low
     - The SLVT share and the idle power ratio are not measured by the
       sign-off command, and the top's power must include each slice.
     - low
     - The project's own scripts measure both, and the top counts each slice
       with its own run's power, SRAM estimates included.
     - the project's Vt-share and idle-power scripts on the routed
       design and the ``workload`` activity (not yet run)
   * - R4.1
     - With half 0 of the vector register on the west and half 1 on the
       east, every extract tree takes bits from both halves, and the
       one-cycle fit loop crosses the fit unit twice (about 100 um). It
       missed its 100 ps reserve after routing (-79.2 ps in
       slice_route_r4, -238.0 ps in r5).
     - high
     - The macro-column floorplan keeps the whole register and the fit unit
       between the columns, and the flow SDC asks the loop for its
       reserve. If the loop is still short, the candidate windows come from
       the registered vector and a back-to-back write is corrected against
       the previous pick's window.
     - scripts/fit_loop.tcl at global route (112.2 ps in slice_grt_r7)
       and after routing (slice_route_r6)
   * - R4.2
     - One reset register behind the slice's pin launches at the same time
       as the top's reset register, which is already balanced to the
       slice's registers: 500 to 630 ps plus 69 ps against a required
       584 ps, a slack of +15 to -115 ps.
     - high
     - One reset register per region inside the slice, fed from the pin
       and kept apart through synthesis; the reset's minimum length and
       the drain window count the stage.
     - the reset paths at placement and sign-off (slice_route_r6),
       flat timing at SS (not yet run on the new slice), ``core_reset``
       and ``ring_reset`` at the minimum length
   * - R4.3
     - md_rsp_valid into the slices (-22.0 to -43.8 ps), the command
       port inputs (about -24 ps) and port skew (96.0 ps against 58.8 ps)
       were not answered, and the taller slice lengthens the command wires
       and the fill path.
     - high
     - md_rsp_* registered at the slice's pin with ``busy`` covering the
       stage; cmd_done_id loads every cycle so that cmd_done_valid drives
       no clock-gate enable; the top's port registers balanced to their
       mean.
     - the top's sign-off timing and clocks checks (not yet run on the
       new slice), ``fill_rate``
   * - R4.4
     - A drawn outline of 172 by 149 um is 25,628 um2 against the
       25,600 um2 goal, and two macros snapped to the rows take 168.24 um.
     - medium
     - The sides are derived from the snapped macro positions: a core of
       624 rows and 2,728 sites, a die of 149.47 by 170.64 um
       (25,506 um2).
     - the die-area goals at both levels and scripts/check_floorplan.py
       (slice_grt_r7)
   * - A
     - The plan's slice hash folded ``P[33:3]``, so the two buddy pages of a
       device set went to neighbouring slices and every set was half used.
     - high
     - The hash folds ``P[33:4]``, so buddies share a slice and a set.
     - ``random`` with seeds 1 and 2 (both buddy pages of each set,
       every command checked at its slice's port)
   * - B
     - A request close behind a write used a stale hint. With ``L`` at 20,
       W1(L) moves it to 90-93, W2(M) places ``M`` at 20, and W3(L) cleared
       20 instead of 90-93.
     - high
     - Every request between lookup and issue is compared with the hint
       updates made after its lookup, and refetched from the input queue
       when they meet.
     - ``hazards`` (W1(L), W2(M), W3(L) back to back, with W1 from a
       displacement), and the model counterexample run ``cex_refetch``
   * - C
     - A buffered hint word or the vector register outlived its cache entry
       and was later written over the entry that replaced it.
     - high
     - Before a way is evicted, the buffered words and the vector register
       are merged into its write-back and invalidated before the fill.
     - ``hazards`` (a buffered hint word that outlives its cache entry),
       and the model counterexample run ``cex_merge``
   * - D
     - Once the fill of an earlier request had returned, a later request to
       the same line hit and passed it.
     - high
     - A request joins the replay queue behind any queued request to its
       page or set, fill pending or not, and queued requests leave only when
       their command is issued.
     - ``hazards`` (a READ just after the fill of an earlier missing
       WRITE to its line, swept over the fill's return), and the model
       counterexample runs ``cex_join`` and ``cex_pipeline_join``
   * - E
     - The slice clock could stop during a FLUSH before its write-backs and
       the status change had left the slice.
     - high
     - ``busy`` also covers a running FLUSH, metadata writes not yet
       accepted, a command waiting at its port and a status change not yet
       in the ring's snapshot.
     - ``gaps`` (FLUSH of an idle slice with dirty entries while the
       memory is not ready) and ``random`` (FLUSH written during traffic)
   * - F
     - After two core resets the epoch came back to its old value, so late
       completions and responses, and old READs still in the subchannel,
       were taken as new.
     - high
     - A drain window of 256 cycles with ``req_ready`` low follows every
       core reset, so every late return arrives and is dropped before new
       work starts. The epoch bit stays as a second guard.
     - ``core_reset`` (two short core resets in a row with a fetch and
       READs outstanding), and the model counterexample run
       ``cex_drain``
   * - G
     - Misses that shared a cache index evicted each other's fills, so none
       of them ever completed.
     - high
     - One miss handler serves the replay queue's head alone and pins its
       filled ways until its command is issued.
     - ``hazards`` (three misses that share a cache index, back to
       back), and the model counterexample run ``cex_head``

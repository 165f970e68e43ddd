Physical flow
=============

Both levels are built with OpenROAD-flow-scripts on ASAP7. The slice
``cte_slice`` is hardened once and placed eight times in ``mammoth_cte``.
The project's own hooks do the floorplan, the pins, the power grid, scan and the clock
tree fix-ups, and they find every object by query (instance name and master),
so they follow the RTL as it changes. The flow is driven by ``flow/flow.mk``.

Slice floorplan
---------------

The four 256x128 macros stand in two columns along the west and east core
edges, and the logic fills the region between them. A fakeram has all its
pins on its west edge at R0, so the west column (u_mem0 and u_mem2, half 0
of both ways) is placed MY and the east column (u_mem1 and u_mem3, half 1)
R0, and every macro pin faces the logic. No macro faces another macro or a
channel. The tag macros stand back to back at the middle of the north edge,
T0 with its pins facing west and T1 facing east, so that the tag compare is
equally far from both columns.

The tag pair sits two sites (0.108 um) west of the exact middle. A tag pin is
a 24 nm square at the macro's edge, and some pins lie on the M4 line of a
VSS rail that begins 24 nm inside them. Where both an M3 and an M5 track
crossed a pin column (u_tag1 at the middle, slice_route_r7), the router left
shorts against that rail. Every macro with at most one such track routed
clean, so ``macros.tcl`` takes the nearest site where no M5 track crosses
either tag's pins and no M3 track crosses T0's.

==========  ===============  ======  =======================================
Instance    Macro            Orient  Place
==========  ===============  ======  =======================================
u_mem0      fakeram_256x128  MY      west edge, lower
u_mem2      fakeram_256x128  MY      west edge, upper, first row above u_mem0
u_mem1      fakeram_256x128  R0      east edge, lower
u_mem3      fakeram_256x128  R0      east edge, upper, first row above u_mem1
u_tag0      fakeram7_128x64  R0      north edge, west of the middle
u_tag1      fakeram7_128x64  MY      north edge, east of the middle
==========  ===============  ======  =======================================

The outline follows from the column. A macro is 84.0 um tall, which is 311.1
rows of 0.27 um, so the upper macro starts 312 rows (84.24 um) above the
lower one and ends 168.24 um above the core's lower edge. The core must be a
whole number of rows, so it is 624 rows (168.48 um) tall, and with the
1.08 um margins the die is 170.64 um tall. The die-area goal of 25,600 um2
then allows a width of at most 150.0 um. The first synthesis of the frozen
netlist gave 12,993 um2 of cells and macros once ABC's buffers are removed,
so 52% starting utilization asks for a core of 24,990 um2, or 148.3 um at
this height. The core takes 2,728 sites (147.31 um), which gives a die
of 149.47 by 170.64 um (25,506 um2) at 52.4% starting utilization. The
floorplan check holds the aspect ratio (width over height) between 0.85 and
0.88, the range that these two limits leave.

The region between the columns is 113.9 um wide less the 2 um halos, and
the cells take about 40% of it at the start. Standard-cell rows keep 2 um off
every macro (``MACRO_ROWS_HALO_X`` and ``_Y``), and nothing else is kept out:
a strip of 4 um kept free along each pin edge gained nothing at global route
and cost 906 hold buffers (runs/slice_grt_r7.rst). The placement density is
0.50. ABC's buffers (6,250 in slice_route_r5) are removed at the floorplan
(``REMOVE_ABC_BUFFERS``), after the core has been sized, and placement
buffers again where load and slew call for it.

The one-cycle fit loop must keep 100 ps of setup slack at SS for the change
order. The flow's SDC (``constraints/cte_slice_flow.sdc``) times the loop
100 ps short of the period, so that placement and repair work for that
reserve; sign-off times it at the full period.

Slice pins
----------

Every pin is on the south edge, which faces the spine, between the two
macro columns, on M5 and M3 (vertical) with M4 available. The interfaces take
fixed shares of that stretch, west to east, in the order in which the top
brings them in, each about its share of the pins:

=========================================  ===========  =====================================
Interface                                  Stretch      Reason
=========================================  ===========  =====================================
clocks, resets, scan, ring (50 pins)       0 to 10%     they enter the top on its west edge
request and credit (58)                    11 to 23%    broadcast bus from the west end
command port and busy (78)                 24 to 40%    under the in-flight table and command queue
metadata port (300)                        41 to 100%   towards the metadata ports in the east
=========================================  ===========  =====================================

Within its stretch the pin placer orders an interface's pins by the logic
behind them. The mirrored south-row copies keep the same west-to-east order,
since MX mirrors only in y.

Slice power grid
----------------

M1 and M2 follow the rows, and M5 straps (0.12 um, 5.4 um pitch) cross the
whole core from south to north, over the SRAMs too. The straps are the
slice's supply pins. Over each SRAM a macro grid drops vias from M5 onto the
macro's M4 rails. Routing stops at M5 (``MAX_ROUTING_LAYER``), so the top can
use M6 and M7 above the slice.

Port budgets of the slice
-------------------------

Every slice port meets a spine register or buffer of the top, and the top's
registers are balanced to the slice registers' clock arrival, so a budget is
the top's clock-to-output (or setup) plus the spine wire on its side. The
slice gets the rest of the 1,176 ps period less 35 ps of uncertainty.

=========================  =========  ==============================================================
Ports                      Outside    Top side
=========================  =========  ==============================================================
req_*, core_rst_n,         350 ps     broadcast or reset register at the spine's west end: 69 ps clock-to-output
ring_rst_n, scan_en,                  and up to 600 um of repeated spine wire (about 260 ps at SS)
scan_in[3:0]
req_credit                 350 ps     the same wire back to the credit counters
cmd_*                      150 ps     command registers beside the pins: 69 ps or 25 ps setup, one buffer, 40 um
md_*                       150 ps     column node registers under the slice, as above
busy                       300 ps     enable logic and setup of the column's root clock gate
ring_in_*, ring_out_*,     5,000 ps   half the ring period on each side of a hop (ring_clk)
ring_wake, scan_in[4],
scan_out[4]
=========================  =========  ==============================================================

ring_rst_n is timed on ring_clk, and scan_en on core_clk alone. Both also
reach the other clock's flops inside the slice (the ring reset through the
slice's own core_clk synchronizer), where the crossing bound below applies. A
5 ns budget on either would use up that bound outside the slice. In the shift
mode every port gets half of the 10 ns period, as at the top.
The top's own port budgets are the specification's (request link 470 ps,
command ports 590 ps, metadata ports 530 ps, ring 5 ns).

Clocks and scan
---------------

The flow keeps one SDC per level for the functional mode and leaves scan_en
free in it, so that the shift paths get hold repair. The sign-off modes add
``set_case_analysis`` on scan_en (0 in func, 1 in shift). Crossings between
core_clk and ring_clk are bounded by ``set_max_delay -ignore_clock_latency``
of one core_clk period, with hold cut by ``set_false_path -hold``. Port delays
count from the registers' mean clock arrival (``at_mean_arrival``), and the
SDC is read again after the clock tree with ``::clock_tree_built`` set.

Yosys inserts clock gates (``clockgate``, ICGx1_ASAP7_75t_R, four bits and
up) with SE tied low. After floorplan, every DFFHQN is rebuilt as the SDFH of
the same drive and Vt, and SE of every flop and clock gate goes to scan_en.
After global placement, each clock's flops are cut into vertical stripes, one
per chain: four on core_clk and one on ring_clk in each slice. A chain climbs
the west half of its stripe and comes back down the east half, so both of its
ends lie near the scan pins on the south edge. A chain never ends on a
synchronizer's first stage. SDFH has only QN, so the chains invert at every
stage. At the top the flops are cut into horizontal bands instead, since the
scan pins are on the west edge: each chain runs east along the north half of
its band and back along the south half, and then through the slices in
placement order (0 to 3 along the north row, 7 to 4 back along the south
row), so that every hop spans one channel or the spine.

scan_en is static in functional operation, and sign-off holds it at 0 there.
The flow leaves it free, so its tree and the chains get hold repair, and the
functional SDC times it with 100 ps at the top's pin. The tree then has to
reach every slice within the slice's 350 ps input budget. With half a period
at the pin (top_place_r2) no tree could: the slice's budget was already
passed at the pin.

Before clock tree synthesis the SRAM clock pins are taken off the net. After
it, each SRAM gets a leaf of its own, a copy of the nearest leaf buffer fed
from that buffer's input, and the SDC is read again for repair. The slice's
timing views for the top (LEF and Liberty at SS, TT and FF) are written from
the routed slice with its extracted parasitics, one session a corner, from
the final SDC without its ``set_driving_cell`` commands
(``flow/views_sdc.py``). With several corners loaded, the fast view would
get the slow corner's clock-to-output and hide hold misses at the top, and a
driving cell on the clock port would be counted into every arc. CI, which
does not route the slice, writes the views from the clock tree instead
(``SLICE_VIEW_STAGE=cts``). A view of the placed slice would carry its
unbuffered clock net as about 1 ns of clock latency.

Top floorplan
-------------

The top's outline is derived from the slice's abstract: four slices a row
with 11.88 um channels and 10 um at the west and east edges, two rows about
a 40 um spine, and an 8 um strip along the north and south edges for the
command port buffers. Channels drawn at 12 um measured 11.96 to 12.01 um
(top_route_r5), so they are drawn at a grid value below the limit. The
149.47 by 170.64 um slices give 653.5 by 397.3 um (259,634 um2, against a
goal of 262,000 um2). Slices 0 to 3 are placed R0 in the north
row and 4 to 7 MX in the south row, west to east, so every slice's pins face
the spine. Request link, ring, clocks, resets and scan pins are on the west
edge, command port i above (0 to 3) or below (4 to 7) its own slice, and both
metadata ports on the east edge. The top routes signals up to M7. Its grid
has M5 straps over the rows, M8 pairs (0.8 um straps, VSS below VDD) at
about 2.5 um and M9 straps (1.6 um) at 20 um over the whole die, and the M8
pairs drop onto every slice's M5 pins. A slice draws about 35 mW through the
via stacks nearest its pins, so the top's share of the drop lies in those
stacks and in the M8 between them, not in M9. The grid was judged by a static
analysis of the floorplan with each slice as a 35.4 mW sink, which gave
2.75% for top_route_r6 as the sign-off run had:

==============================================  ========  ========
Grid on the new slice outline                   VDD drop  VSS drop
==============================================  ========  ========
1.6 um M8 pairs at 10.24 um (top_route_r6's)    3.09%
the same, M9 at 10 um                           2.96%
the same, M9 straps 3.2 um                      3.06%
1.6 um M8 pairs at 5 um                         1.96%
0.8 um M8 pairs at 5 um                         2.08%
0.8 um M8 pairs at 2.48 um                      1.20%     1.22%
==============================================  ========  ========

The pairs stand symmetric about the spine's middle line. After global
routing the top used 6.5% of M6 and 0.1% of M7 (top_route_r4), so the denser
stacks leave the signal layers room. The core grid's straps stop at the
slices' grid halo; at 1.0 um they began just above the spine's first row,
whose VDD rail then met them at only 11 points, and the VDD drop reached 16%
in the middle of that rail (signoff_r4). The halo is 0.2 um since, which
gives the rail 129 vias at the floorplan, as on the spine's other rails. M6
straps were left out, because the slices cut them into pieces that the grid
generator could not join across the channels. The vias from M5 to M8 and from M8 to M9 use a wider cut pitch
(0.078 and 0.114 um), since the stock via arrays break the spacing rules.
A stack from M5 to M8 takes at most seven rows of cuts: with one row for
each 0.078 um of a 1.6 um M8 strap, its M6 pads were as tall as the strap,
and M6 may be at most 0.64 um tall (M6.W.2, 866 markers in signoff_r2).

The RTL registers the core reset once more for each slice, but synthesis
reduces the eight equal bits to one register, which then drove all eight
slices' core_rst_n pins across the die (350 ps of wire and buffers, -337 ps
of setup in signoff_r3). The floorplan hook copies that register and the
inverter behind it once for each slice under the RTL's register names
(``flow/mammoth_cte/reset_split.tcl``), so that placement puts each copy
beside its slice (101 ps to the pin in top_grt_t1).

Each scan chain ends in a slice, and the stitching left its scan_out port
driven straight from the slice's pin; ``flow/mammoth_cte/scan_place.tcl``
stitches the chains and then puts a BUFx4 at each such port. The eight root
clock gates, which the RTL instantiates as ICGx1, drive the slices' clock
pins (24.7 fF in the final view of slice_route_r5) and gave 480 ps of slew at SS; the
floorplan hook gives them ICGx4 drive, since ICG cells are kept from the
resizer.

Clock tree
----------

Before the tree, every clock gate with more than 32 registers is cloned and
its registers are cut by location into groups of at most 32, each with a
gate at its centre (``flow/icg_split.tcl``). With one gate for a whole bank
the tree builder clocked the gate near the root, and the enable had to come
earlier by the gated subtree's delay. The SRAM clock pins are taken off
before the tree and each hangs afterwards on a copy of the nearest leaf
buffer of the free-running tree; a leaf below a clock gate would gate the
SRAM with that gate's enable. The tree is built on M5 wire estimates with
BUFx12, BUFx8 and BUFx4. After the tree, slew and capacitance are
repaired first (the gates that ``icg_split.tcl`` copies share their scan
enable net unbuffered, and their SE pins reached 1.57 ns of slew in
signoff_r3), then timing, bounded to 600 rounds, with a 10 ps hold margin
(20 ps at the top, where sign-off missed hold by 13.1 ps at FF in
signoff_r4 on a layout that the flow had repaired to 10 ps).
The platform's ``*xp*`` dont-use pattern also bars the HB delay cells, so
hold repair had only BUFx2, about 12 ps at FF each, and the top's repair
stopped at -124 ps after 3,312 buffers (top_route_r4). ``HOLD_DELAY_CELLS``
frees HB1xp67 to HB4xp67 (RVT) for every repair (``flow/hold_cells.tcl``):
the top then met hold at global route with 512 and 565 buffers
(top_grt_t1).

At the top the tree builder balances the top's registers to the slice pins
plus each slice's clock tree path from its view. Left alone it placed them
about 640 ps after the pins, some 250 ps after the slices' own registers
(top_cts_r1), so it is given ``-delay_buffer_derate 0.6``. At 0.45 it
moved the registers that capture from the slices but not those that launch
into them (top_grt_t2), so 0.6 stays; the top's registers still sit about
630 ps after the slices' clock pins at SS, against 340 to 460 ps for the
slices' own registers. Scan chains keep
each clock net's flops together, so that a hop seldom spans the skew between
a gated and a free branch.

The tree builder also balances gated against free branches only coarsely.
In top_route_r6 the command ports' done registers came 81 ps before the mean
arrival after the tree and 92 ps before it after routing, where the port
registers must stand within 58.8 ps of it. After the tree at the top,
``flow/port_skew.tcl`` measures every register on a port path against the
mean of all registers (M5 wire estimates, which came within 16 ps, one
standard deviation, of the routed arrivals) and puts a BUFx4 in front of
each group of early registers on one clock net, for up to four rounds, until
none is more than 25 ps early. On top_route_r6's tree this took the port
registers from -80.9/+61.3 ps to -25.2/+58.6 ps of the mean with 56 buffers.
Late registers are only reported: moved one level up the tree, they came
later still, on the longer wire. The top's leaves are kept within 50 um
(``-sink_clustering_max_diameter``), since its free-running registers are
few and spread along the spine, and one leaf of 154 um gave the wake
synchronizers 74 ps of clock slew at TT (signoff_r4).

The builder hangs the top's clock gates on its macro tree beside the
slices' clock pins, ahead of the delay chain that brings the register tree
up to the slices' latency. In top_route_t11 the ring node's address
registers behind gate _21163_ were clocked at 0.36 ns at SS and its output
registers, on the register tree, at 0.52 ns, and the paths between them
missed hold by 20 ps. After the tree, ``flow/mammoth_cte/gate_branch.tcl``
moves any gate that clocks registers only and stands more than 50 ps ahead
of its clock's register tree root onto that root, so that both sides share
the chain. The core clock's gates stand within 40 ps of the root and stay.
The top's register clock gates are also taken from RVT to SLVT at the
floorplan: three split gates enabled from cmd3_ready missed setup by
12.4 ps at SS, and an RVT gate asks 60 to 68 ps of enable setup there
against 35 to 49 ps in SLVT. Neither change has yet been judged on a
routed top (top_route_t12).

Routing
-------

The slice routes on M2 to M5, with layer adjustments of 0.15 on M2 and 0.05
on M3 to M5 and the clock nets' spacing rules taken off beforehand. On the
macro-column floorplan global routing ends with no overflow. The repair
after global routing keeps 70 ps of setup margin and 40% of slew margin,
because extraction read about 65 ps more delay than the routes' estimate
(slice_route_r7). Detailed routing stops after 25 iterations, and the route
fix reroutes the nets of any marker left. The top routes on M2 to M7 with
the platform's adjustments and a 40 ps setup margin after global routing
(top_route_r7 lost 32 ps between that estimate and extraction).
Routing settings live in each level's ``route.mk``, placement and tree
settings in ``physical.mk``, so that a change reruns only the stages that
read it.

The top's flow reads ``constraints/mammoth_cte_flow.sdc``, which sources the
functional SDC and cuts scan_en's path into the slices' ring_clk flops. That
path exists only while scan_en is free; sign-off holds scan_en in both modes.
For the same reason setup from scan_en is cut there (hold from it stays
timed, for the shift paths): its core_clk paths into the slices missed by
about 620 ps and headed every round of repair. The flow SDC also sets a
200 ps slew target: the slices' views give their input pins no slew limit,
and a long wire into slice 4's md_rsp_valid arrived with 608 ps of slew and
-149 ps of setup (top_grt_t1). Sign-off reads neither line; it reads the
cells' own 320 ps limit.

A slice's timing view gives each output one arc from the clock pin, taken
from its slowest path, so the top times hold against that arc even where a
faster path reaches the same pin. md_req_data[110] has 430 ps in slice_route_r7's
fast view and 272 ps on its fastest path, and flat timing of top_route_t11
missed hold by 60.6 ps at FF into the crossbar's column words, where the
top's own run passed. The views step therefore writes each output's spread
between its latest and earliest core_clk arrival at the fast corner, without
output load or derating, as the top sees the pin (``flow/output_spread.tcl``,
241 outputs and up to 218 ps on slice_route_r7). The flow SDC sets that
spread as a minimum delay through the pin on every slice, which adds it to
the hold requirement of each path through the pin. On top_route_t11 the
top's own analysis then read -77.0 ps at FF, 16 ps more than flat timing,
since the fast view's falling arc at the top's load is lower than the
rising one that the spread starts from. Sign-off reads the functional SDC,
without the budget.

Vt-swap ECO on the slice
------------------------

After the route fix, ``flow/vt_eco.tcl`` extracts the routed slice with the
platform's rules and moves cells of paths that miss setup at SS to the
faster threshold voltage of the same footprint (R to L, L to SL). The three
flavours of a cell differ only in their implant layers, so no cell moves
and no wire changes. Flops, latches and the HB delay cells are left
alone. A clock gate whose enable misses setup is swapped too, since its
enable setup falls by about a quarter from R to L. Its gated clock then
comes 7 to 8 ps earlier at SS, so a gate that leaves hold at its registers,
or from them, under the floor goes back. Setup is repaired to 5 ps, and a swap that leaves FF hold under
8 ps (or under its own slack before) is undone, so that flat timing at the
top keeps its 4 to 6 ps. The stage's slack equalled sign-off's on
slice_route_r7, where it took setup from -63.6 to -23.6 ps and the fit loop
from 30.1 to 109.8 ps (runs/slice_vt_eco_t1.rst). With the clock gates
the last 36 endpoints were all reached by many near-equal branches, one of
which each round takes, so the stage runs up to 24 rounds (14 gave
-13.9 ps on 13 endpoints, runs/slice_vt_eco_t2.rst). The route fix's database
is kept as 5_route_unswapped.odb, and each rerun of the stage starts from
it.

Timing ECO after routing
------------------------

``flow/timing_eco.tcl`` repairs timing on a routed database and routes
only what changed. It reads the database with its SDC and, for both
corners, either the SPEF beside it or (``ECO_EXTRACT=1``) an extraction in
the same session with the final report's rules. ``ECO_REPAIR`` names the
repairs in order: ``setup`` sizes cells and swaps their Vt and pins to
10 ps of slack, ``hold`` adds HB delay cells to ``ECO_HOLD_MARGIN``. The
fillers come out, new and resized cells are legalised with every other
cell locked, and the wires of each net of a new, resized, moved or
pin-swapped cell are destroyed; a Vt swap keeps its footprint and its
wires. Global routing then runs incrementally with congestion allowed, the
detailed router with the route stage's settings, and the fillers go back.
A pin that loses its access point (DRT-1231) puts its net into the next of
up to four attempts.

By default setup repair does no buffering. A buffer makes a new net,
which the resizer then times from a global route that does not reach its
pins: the first trial on slice_route_r10 stopped with RSZ-0074 at
-2.3 ps. With ``ECO_BUFFER=1`` the resizer estimates new nets from
placement, every other net keeping the SPEF, and buffers too. Gate
cloning would move many loads at once. ``ECO_MARKERS`` names a detailed
route report whose markers' nets, and every net with a pin within
``ECO_MARKER_RADIUS`` um (5 by default) of one, are routed again with the
changed nets. The stage reads the final
report's SPEF: with an extraction in the same session its detailed route
began from 4.5 million violations, against about 1,100 on the same layout
read afresh.

On the slice it is three stages after the Vt swaps, each reading a final
report of the layout before it (6_vt.*, 6_sized.* and 6_buffered.*). The first sizes
(``ECO_REPAIR="setup hold"``, hold repaired only under 3 ps, so that the
slice keeps its own margin for flat timing): on slice_route_r10 it read
+10.3 ps before routing, but sign-off read -23.1 ps after it
(slice_route_r11), since the worst path's longest stages are wire delays
behind buffers with 30 and 72 loads. The second buffers, with the first
pass's markers (slice_route_r12). A closing pass reads a final report of
the buffered layout (6_buffered.*). The two clock gates whose enables
still missed (_101050__split6 and 7, -13.8 and -12.9 ps) get the faster Vt
first (``ECO_GATE_VT=1``), which the resizer does not do since it leaves
the clock network alone: their enable setup falls from 65.8 to about
50 ps, and their registers are clocked a little earlier, so a swap that
takes the fast corner's worst hold under 3 ps goes back (it read 4.1 ps).
The buffering repair then works to 20 ps (the buffering pass's placement
estimates had read 13.9 ps better than its extraction). The buffering
pass's four markers were all M3 spacing to the landings of the supply
straps' via stacks: their nets and those with a pin within 1 um are routed
again, and the one cell whose pin stood 36 nm from a landing (_091704_/A1,
the marker that slice_route_r10, r11 and r12 all kept) is moved 4 sites
away from it (``ECO_MARKER_MOVE=4``). On slice_route_r12 this gave
slice_route_r13: 0 markers after 17 iterations, and setup +1.0 ps at SS
with hold +3.8 ps at FF on the stage's own extraction.

None of those repairs looks at slew. Each pass therefore also gives a
buffer or inverter whose loads see more than Liberty's slew limit the next
stronger drive of its kind and Vt, until no load of its net is over
(``ECO_SLEW=1``): on slice_route_r14 the one such net (net16033, a BUFx10
with 103 loads, 323.3 ps against 320 ps at SS) took BUFx12. A pass whose
report already meets setup at every corner and hold to its margin, with no
pin over the slew limit and no marker in ``ECO_MARKERS``, changes nothing
(``ECO_SKIP_IF_MET=1``): the routed database that the report was made from
stays as it is, and an empty marker report stands for the route that did
not run. On slice_route_r14 the sizing pass reached +9.7 ps at SS with
hold +7.6 ps at FF, and the buffering and closing passes were skipped so.
On the top, a Vt stage after routing (flow/hold_vt_eco.tcl, between the
route and the final report) mends the last hold misses at FF and port
registers that come late, without changing a wire: cells on paths under
5 ps of hold go to the slower Vt while their pins keep 30 ps of setup, and
a port register more than 55 ps after the mean clock arrival (sign-off
allows 58.8) gets the faster Vt on its clock driver while the earliest
stays inside the window and hold does not fall. On top_route_r14 it
swapped 9 cells and took hold from -3.4 to +4.8 ps at FF and port skew
from 62.8 to 54.0 ps at SS (57.2 ps at FF) in sign-off (signoff_t9).

The same script closes the slice, after its closing pass, as a hold stage
for flat timing (``slice_hold_vt``), and both levels give it two more
settings. Flat timing of top_route_r14 with slice_route_r14
(flat_timing_r15) missed hold at FF on two kinds of scan step that neither
level's own run sees. At a chain end, the slice's view gives scan_out[0]
the clock-to-output of its latest path, 10.1 ps after its earliest (rise
against fall, the slice's output spread file), and flat timing read the
path to the top's scan_out[0] 9.5 ps under the top's own run; the flow
SDC's spread budget does not reach a path that ends at an output port,
since that exception times it from the launch edge alone. So
``HOLD_VT_SLOW_PORTS`` names the four core_clk scan outputs at both
levels, and every cell on the earliest path to each goes to the slower Vt
while its pins keep the setup margin: the chain-end register and the
output buffer in the slice (scan_out[0] from +58.0 to +71.4 ps alone), the
output buffer in the top (+4.1 ps). In the ring_clk chain, the step from
u_ring.u_node.reg_addr[3] to u_ring.ring_wake/SI reads +10.2 ps in the
slice alone and -1.0 to +8.6 ps flat over the eight placements: the two
clocks part at the slice's ring_clk pin, so the pin's slew, which differs
between placements, moves their skew. ``HOLD_VT_CLOCK_FLOORS = "ring_clk
15"`` lets the slice's ring_clk endpoints work to 15 ps instead of 5. On
slice_route_r14 the stage swapped 48 cells, all LVT to RVT, and setup at
SS stayed +9.7 ps (runs/hold_margin_r1.rst).
Besides it, ``make top-eco``
runs flow/timing_eco.tcl for hold on 6_final.odb and writes 6_eco.odb; it is not yet a
stage of ``make`` there. On the top of top_route_r5 the first trial
repaired hold from -13.1 to +5.1 ps (17 HB delay cells, 4 cells resized,
on the extracted SPEF), but its detailed route began from 1,795 violations
over the whole die, 478 of them M1 and 874 M2 spacing between the new
cells and their neighbours, and was stopped after 40 minutes for time
(runs/top_route_r5.rst). The flow's cell padding has since been added
ahead of legalisation. On top_route_t11 the route began from about 1,446
violations and stopped on a pin without access (DRT-1231). On
top_route_t12 it repaired hold with 8 cells on 16 nets, and its route
again began from 1,380 violations over the whole die; it was stopped after
the first iteration to leave memory to the slice's change order, so the
cause is still open.

Running the flow
----------------

``make slice-place`` builds the slice through detailed placement (with a
setup repair at the end, against ideal clocks), ``make slice-cts`` adds the
clock tree, ``make slice-final`` routes it, swaps Vt and writes its GDS, and ``make
top-final`` writes the slice's views and builds the top to its GDS.
``make`` adds the hand-off views of both levels. Every stage reruns only when the content of
its inputs changes. CI calls ``make ci-flow``, which builds the slice through
placement, runs the floorplan check on it and on the bad case, and
synthesizes the top for its early sign-off run. With six threads the slice
takes about 20 minutes from synthesis to placement, and the top's synthesis a
few minutes more.

Checks
------

``scripts/check_floorplan.py`` holds a placed level and its settings to this
plan: starting utilization, outline, macro orientation and side, keep-outs,
channels, pin edges, scan chains per clock with every flop on one, and the
routing and supply layers. It prints one line per check and fails on any miss
or on an input that it cannot read. ``make check-floorplan-bad`` runs it on a
small slice DEF with one pin on the west edge and expects that failure.

Ray write-back compactor: integration
=====================================

The compactor ``compactor`` is handed to chip integration as one hard macro
of 288.144 x 346.680 um for the ray-tracing core. Inside it, four copies of
the hardened bank ``compactor_bank`` fill the corners, and a band of top
logic crosses the outline between them. It holds 41 SRAM macros of the kit
(``fakeregfile_128x64``), nine in each bank and five in the write buffer,
and is signed off in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). The core
connects to it on its west, east and south edges, routes its own buses over
it on reserved M7 tracks and feeds it from M9. The bank's views come with
the top's, for the chip's own checks through the banks.

The figures below are from the layout of release 1.1, run 27, unless the
text says otherwise. Release 1.3 (run 34) adds spare cells, and the scan
chains and the section Metal-only ECOs give its figures. Run 36 lays both
levels out again for the rotating drain pickers on the same outline, pins
and floorplan, and the section Flat timing results gives its figures. The
power, clock-latency and hold-buffer figures of run 27 were not measured
again for it. The ports and their protocols are specified in *Ray
write-back compactor: interface*, and the design in *Ray write-back
compactor: specification*.

Placement
---------

The outline is fixed. The band of top logic runs across the whole width
from y = 138.240 to 208.440 um, and a channel of 11.970 um separates the
west banks from the east banks. The channel south of the band carries the
AXI4-Lite, clock and reset wires up to the band.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Instance
     - Origin (um)
     - Orientation
     - Port edge
   * - ``u_bank0``
     - 0, 208.440
     - R0
     - south, facing the band
   * - ``u_bank1``
     - 150.048, 208.440
     - MY
     - south, facing the band
   * - ``u_bank2``
     - 0, 0
     - MX
     - north, facing the band
   * - ``u_bank3``
     - 150.048, 0
     - R180
     - north, facing the band

The views describe the compactor in R0, north up, and the positions below
count from its south-west corner. A mirrored placement moves every pin and
the reserved M7 tracks to the mirrored positions. The pins and the reserved
tracks stand on the kit's track grid (M3 at 0.009 + 0.036k um, M4 at
0.012 + 0.048k um, M5 at 0.012 + 0.048k um, M7 at 0.016 + 0.064k um). If the
core keeps the same grid, the compactor's origin must lie on a multiple of
0.576 um in x and 0.048 um in y for its pins and tracks to fall on the
core's tracks.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 10 26 16

   * - Ports
     - Edge
     - Layer
     - Pins
     - Position (um)
     - Pitch (um)
   * - ray result and retire
     - west
     - M4
     - 361
     - y = 138.396 to 208.236
     - 0.144
   * - AXI4 master
     - east
     - M4
     - 350
     - y = 138.396 to 188.652
     - 0.144
   * - AXI4-Lite
     - south
     - M3 and M5, alternately
     - 106
     - x = 139.116 to 149.013
     - 0.144 on each layer
   * - ``clk``, ``lite_clk``
     - south
     - M5
     - 2
     - x = 149.052 and 145.452
     -
   * - ``rst_n``
     - south
     - M3
     - 1
     - x = 147.573
     -
   * - ``lite_rst_n``
     - south
     - M5
     - 1
     - x = 144.588
     -
   * - ``scan_in``, ``scan_out`` of ``u_bank0``, ``u_bank2`` and the top's
       odd chains
     - south, under ``u_bank2``
     - M7
     - 118
     - x = 46.544 to 136.400
     - 0.768
   * - ``scan_in``, ``scan_out`` of ``u_bank1``, ``u_bank3`` and the top's
       even chains
     - south, under ``u_bank3``
     - M7
     - 118
     - x = 151.760 to 241.616
     - 0.768
   * - ``scan_en``
     - south, under ``u_bank3``
     - M7
     - 1
     - x = 242.384
     -

The west and east pins take every third M4 track along the band, and the
ray result and retire pins share one range. The AXI4-Lite, clock and reset
pins stand in the south channel. The scan pins take every twelfth M7 track
over the south banks, on free tracks clear of the supply straps, and each
stands below the bank pin that it serves, so its wire runs north on M7. The
pins measure 0.084 x 0.024 um on M4, 0.018 x 0.037 um on M3, 0.024 x
0.084 um on M5 and 0.032 x 0.400 um on M7.

Reserved M7 tracks
------------------

Seen from above, one M7 track in three is left to the core across the whole
outline. The reserved tracks stand at x = 0.016 + 0.192k um for k = 0 to
1500, 1,501 tracks at a pitch of 0.192 um, each the minimum M7 width of
0.032 um and open over the full height from y = 0 to 346.680 um. The core's
north-south buses may use all of them at minimum width. The compactor has
no shape on them or within the M7 spacing of 0.032 um of them (run 24
counted none among its 5,719 M7 shapes), and its M7 signal wires keep to
the free tracks.

The other two tracks of each three carry the compactor's own M7 wires, its
scan wires and its M7 supply straps. The straps take the first two free
tracks of every 12. A VSS strap spans x = 0.064 to 0.096 um and a VDD strap
0.128 to 0.160 um, plus 0.768k um, which gives 376 VSS and 375 VDD straps
within the outline. The VSS strap stands 0.032 um east of the reserved track
at x = 0.016 + 0.768k um and the VDD strap 0.032 um west of the one at
0.208 + 0.768k um, so every reserved track keeps the M7 spacing on both
sides.

Supply
------

The compactor is fed over M9 from the core's grid above. Its supply pins
are the M9 straps and the ends of the M8 straps, and no signal of the
compactor uses M8 or M9.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 40 26

   * - Layer
     - Net
     - Width (um)
     - Position (um)
     - Extent
   * - M9
     - VSS
     - 1.6
     - x = 5 + 20k, 15 straps
     - full height
   * - M9
     - VDD
     - 1.6
     - x = 15 + 20k, 14 straps
     - full height
   * - M8
     - VSS
     - 1.5
     - y = 5 + 5k, 69 straps
     - full width
   * - M8
     - VDD
     - 1.5
     - y = 7.5 + 5k, 68 straps
     - full width
   * - M7
     - VSS, VDD
     - 0.032
     - one pair every 0.768 um (see Reserved M7 tracks)
     - full height

The core's grid must connect to every M9 strap along its length, either
from the layer above or with M9 straps of its own on the same positions.
The M7 straps join M8 to the band's grid and to the banks' M6 supply pins,
which are 0.544 um wide with a pair every 5.4 um. The compactor draws
379.7 mW in the workload at TT in the top's sign-off of run 27, 81.1 mW of
it in each bank.

The static IR-drop limit is 3% per rail, shared between the two levels
because their drops add: 1.5% for the top and 1.5% for each bank (the
specification, Layers and power). Each analysis held its own supply pins at
the supply over their whole length. The top's held every M9 strap and took
each bank as one load of 81.1 mW, and the bank's held its M6 pins. The
compactor's 3% therefore starts at the M9 straps, and any drop in the
core's grid up to them is outside it. Both analyses ran at TT (0.70 V) with
the workload's power, so their percentages are of 0.70 V. Both drops are
from the sign-off of run 27.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Fed at
     - VDD drop
     - VSS drop
   * - bank
     - M6 supply pins
     - 7.43 mV, 1.06%
     - 6.89 mV, 0.98%
   * - top, banks as loads
     - M9 straps
     - 6.38 mV, 0.91%
     - 6.29 mV, 0.90%
   * - sum
     -
     - 13.81 mV, 1.97%
     - 13.18 mV, 1.88%

The same VDD sum is 2.19% of the 0.63 V of the SS corner, within the 3% as
well.

Clocks
------

``clk`` enters at the south edge, rises through the channel between the
south banks to the centre of the band and branches to the top's registers
and to the four bank clock pins. These stand on the band's edges at
x = 123.813 um (west banks) and 164.313 um (east banks). Every bank pin gets
the same number of delay buffers, as many as bring the banks' mean register
latency nearest the top's (the specification, Clocking plan). In run 27 the
banks' registers were already 16 ps after the top's at the clock tree
stage, and the bank pins have none. The pins of ``u_bank0`` and ``u_bank1``
are driven by BUFx16f and those of ``u_bank2`` and ``u_bank3`` by BUFx24.
The top's clock gates may be copied by the tree builder, each copy clocking
a nearby group of registers. The macros' clock pins hang in clusters, each
cluster on a BUFx12 of its own. The buffer sits on the tree net that brings
the cluster nearest 20 ps ahead of the registers' mean, and only nets that
drive buffers alone qualify.

``lite_clk`` is divided from ``clk`` outside the compactor (the
specification, Clocks). It drives 714 registers of the top only, and its
root carries seven delay buffers that bring them to the latency of the
top's ``clk`` registers at the clock tree stage.

The clock arrival at the registers, from flat timing of both levels with
extracted parasitics, is given below. It is the late arrival with 5% OCV,
counted from the edge at the input of the BUFx4_ASAP7_75t_R that the
constraints put in front of each clock port. That driver brings the edge
to the ``clk`` port 50.5 ps late at SS and 29.0 ps at FF, and to the
``lite_clk`` port 57.0 ps and 33.1 ps late. The ``clk`` rows are from the
flat timing summary of run 27, the ``lite_clk`` row from a timing session
on the same netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Registers
     - Count
     - SS, mean (ps)
     - SS, range (ps)
     - FF, mean and range (ps)
   * - top, ``clk``
     - 4,868
     - 462.5
     - 451.4 to 484.7
     - 247.1, 239.1 to 258.2
   * - banks, ``clk``
     - 4 x 8,280
     - 479.7 to 482.9
     - 462.3 to 502.7
     - 260.2 to 265.6, 245.4 to 283.9
   * - all ``clk``
     - 37,988
     - 479.3
     - 451.4 to 502.7
     - 261.3, 239.1 to 283.9
   * - top, ``lite_clk``
     - 714
     - 494.3
     - 491.3 to 498.0
     - 264.5, 261.5 to 269.1

Every ``clk`` register is within 27.9 ps of the mean at SS and 22.6 ps at
FF. The bank row gives the range of the four banks' means and the extremes
of all four. Routing made the top's ``clk`` tree faster than its
``lite_clk`` tree, and the ``lite_clk`` registers come 31.8 ps after the
top's ``clk`` registers at SS and 17.4 ps at FF.

The integrator balances two things:

* ``lite_clk`` must reach its port with each rising edge on the same
  instant as every other rising edge of ``clk`` at its port, with the 50%
  duty cycle that the constraints assume. The two clocks are timed as one
  synchronous pair, and the paths between them have one ``clk`` cycle. With
  the ports' edges taken as equal, these paths kept a hold slack of 44.0 ps
  (``clk`` to ``lite_clk``) and 48.0 ps (``lite_clk`` to ``clk``) at FF and
  a setup slack of 104.3 ps (``lite_clk`` to ``clk``) at SS in flat timing
  of run 27. A skew between the two ports comes straight off these margins,
  and ``lite_clk`` may arrive at most about 44 ps after ``clk`` or 48 ps
  before it, less the core's own margin.
* The port budgets count from the mean clock arrival at the top's
  registers. The header of the hand-off constraints of the ``func`` mode
  gives it for each clock, counted from the same driver input as the table
  above and taken midway between the early and the late arrival: 432.4 ps
  at SS and 231.4 ps at FF for ``clk``, 464.2 ps and 248.6 ps for
  ``lite_clk``. The ``shift`` constraints give their own figures in the same
  place. The core's registers that talk to the compactor must be clocked at
  that latency, so the core's tree takes the ``clk`` and ``lite_clk`` ports
  as sinks with that insertion delay. Balanced that way, the ``lite_clk``
  port receives its edge 31.8 ps before the ``clk`` port at SS and 17.2 ps
  at FF, which leaves 30.8 ps of the 48.0 ps hold slack from ``lite_clk``
  to ``clk`` at FF. The timing views count their arcs from the clock ports,
  with the trees inside.

Resets
------

Both resets are active low and synchronous to their own clocks, so the core
must deliver each one from a register or synchronizer on that clock. Their
assertion and their release are timed as ordinary inputs (see Port
budgets). The two can be asserted alone or together, in any order and
overlap.

.. list-table::
   :header-rows: 1
   :widths: 14 12 20 54

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - sampled low at 2 ``clk`` edges
     - the top pipeline, wave state, pointers and counts, ``DROPPED``, the
       four banks, the drain arbiter, the write buffer, the response FIFO,
       the AXI4 master and the retire port. The descriptor table and the
       AXI4-Lite slave keep their state.
   * - ``lite_rst_n``
     - ``lite_clk``
     - sampled low at 2 ``lite_clk`` edges (4 ``clk`` cycles)
     - the AXI4-Lite slave and the descriptor table. Everything on ``clk``
       keeps running, and a data record that meets an invalid descriptor
       is dropped.

Every ready output and every valid output falls right after the first edge
that samples its reset low, and a handshake at that edge is void. The AXI4
master's valid outputs stay low from the cycle after that edge. After
``rst_n`` is released, ``ray_ready`` rises after the third edge that
samples it high. The AXI4 interconnect is reset by ``rst_n`` under AXI's
reset rule. The AXI4-Lite master is reset by ``lite_rst_n``, and a
transfer handshaken at the first ``lite_clk`` edge that samples it low, or
a response still waiting there, gets no response. The derivation is in the
specification, Resets and Minimum reset length, and the ports in the
interface specification, Clocks, resets and test.

Scan
----

Every flip-flop of both levels is a scan flip-flop, in 118 chains, each with
its own ``scan_in`` and ``scan_out`` bit. A chain stays inside one level and
one clock. The top's chains take the low indices, with the ``lite_clk``
chains on 15 to 17, and the banks' chains follow in bank order.

.. list-table::
   :header-rows: 1
   :widths: 26 20 16 14 24

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Clock
     - Chains
     - Flip-flops a chain
   * - 0 to 14
     - top
     - ``clk``
     - 15
     - 326 or 327
   * - 15 to 17
     - top
     - ``lite_clk``
     - 3
     - 239 or 240
   * - 18 to 42
     - ``u_bank0``
     - ``clk``
     - 25
     - 332 or 333
   * - 43 to 67
     - ``u_bank1``
     - ``clk``
     - 25
     - 332 or 333
   * - 68 to 92
     - ``u_bank2``
     - ``clk``
     - 25
     - 332 or 333
   * - 93 to 117
     - ``u_bank3``
     - ``clk``
     - 25
     - 332 or 333

Bank chain ``k`` of ``u_bankN`` is on bit 18 + 25N + k, joined to the top's
ports through buffers alone. The longest chains hold 333 flip-flops, spare
ones included, so a full load takes 333 shift cycles. The scan flip-flops
have an inverting output only, so each stage inverts the data that it
passes on, and the chain order of the routed levels gives the parity of
every bit.

``scan_en`` high selects the scan input of every flip-flop and opens every
clock gate, and it must be low in functional use. The tester shifts at
100 MHz with ``scan_en`` high and both clocks in phase on their ports, the
``shift`` mode of the constraints. No lock-up elements were added and none
are needed. Each chain stays inside one clock and is ordered by the clock
arrival of its flip-flops, latest first (the specification, Test), and
neither netlist holds a latch outside the clock gates. In run 24 the scan
shift simulation passed on all 118 chains from the top's ports.

Port budgets
------------

The budget of every port of both levels, with its clock and its
derivation, is given in the specification, Port budgets. The budgets count
from the mean clock arrival at the level's registers (see Clocks), and
every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output
to drive 10 fF. The minimum delays are 0 ns in both modes, except at the
bank's broadcast (``bcast_*``) and ``drain_ready`` inputs, where the bank
counts on 40 ps. The top's hold check against the bank's views holds the
top to that, and flat timing checks the whole path. The top's own ports
keep a minimum of 0, because the locked limits bound the constraints'
minimum input delay at 0. The cost is hold padding at the ray-result
inputs, and in run 27 the top's functional ports carry 873 of its hold
buffers. The hand-off constraints hold the same budgets as numbers.

Hand-off views
--------------

``make handoff`` writes the views of the top into build/handoff/compactor/
and those of the bank into build/handoff/compactor_bank/, with NAME the
level's name, and lists every file in build/handoff/views.txt.

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - File
     - Contents
     - Corner
     - Use
   * - NAME.gds
     - The layout. The top's has the banks' layout merged in. The SRAM
       macros stay as the kit gives them, an abstract without layout.
     - none
     - the chip's layout merge, DRC and LVS
   * - NAME.lef
     - The abstract. The top's is obstructed on M1 to M7 where the top has
       shapes, leaves the reserved M7 tracks open and has its supply pins
       on M8 and M9. The bank's is obstructed on M1 to M6 and has its
       signal pins on M3 and its supply pins on M6.
     - none
     - placement and routing of the core around and over the compactor
   * - NAME_SS.lib, NAME_TT.lib, NAME_FF.lib
     - Timing models of the ports, written from the extracted routed
       database, one corner each, with propagated clocks. No driving cell
       is put on the clock port, so the clock arcs start at the port.
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - the core's timing at its boundary with the compactor, setup at SS,
       hold at FF and SS
   * - NAME.v
     - The final netlist. The top's instantiates the bank by its name.
     - none
     - the chip's netlist, LVS, simulation and flat timing
   * - NAME_SS.spef, NAME_TT.spef, NAME_FF.spef
     - The extracted parasitics of the routed level.
     - one per corner by name
     - flat timing of the chip with the netlist
   * - NAME.spares.txt
     - Every spare cell of the level: instance, master, group and the lower
       left corner of its place in um, written by ``make check-spares``
       from the final database.
     - none
     - metal-only ECOs (see Metal-only ECOs)
   * - NAME.func.sdc, NAME.shift.sdc
     - Plain SDC with the clocks, uncertainty, derates, the case analysis
       of ``scan_en`` and the port budgets as numbers. A comment at its head
       gives, for each clock, the mean latency at the level's registers at
       SS and at FF from which the numbers count (see Clocks).
     - all
     - the compactor's own constraints in the chip's timing, ``func`` at
       1.0 GHz and ``shift`` at 100 MHz

ASAP7 has one extraction rule set, so the three SPEF files of a level carry
the same parasitics, and they differ in name only. The sign-off reports
show the same wire capacitance at the three corners (62.9 pF at the top in
run 23, 75.2 pF in a bank in run 20). The delays differ by corner through the cell views
alone.

The bank's views are for checks that pass through the banks, such as flat
timing of the chip, LVS of the merged layout and simulation of the top's
netlist with the bank's. The core routes only to the top's pins.

Metal-only ECOs
---------------

Both levels hold spare cells for a fix of the function after tape-out that
changes metal and via masks only: 17 groups in the bank, and so in each of
its four placements, and 14 along the top's band. A group has two scan
flip-flops (``SDFHx1``), four ``NAND2x1``, four ``NOR2x1``, two ``INVx1``,
one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1`` and one ``BUFx2``, all LVT,
with its own ``TIELOx1`` and ``TIEHIx1``. Gate inputs are tied and outputs
open. The flip-flops have D tied, are clocked from the tree and sit on the
scan chains, so a fix that uses one keeps full scan. Every standard cell of
a level lies within 30 um of a group. The specification gives the plan and
its reasons (section Spare cells), and ``NAME.spares.txt`` in the hand-off
lists every spare cell with its group and place.

A fix is an RTL patch in ``eco/NAME/rtl.patch``, which make applies to a
copy of the RTL, and ``make eco-metal-bank ECO=NAME`` or ``make
eco-metal-top ECO=NAME`` (with ``BANK_ECO=NAME`` where the top takes a
patched bank) runs these steps on the routed final database of the level:

1. The patched copy is synthesised by the level's own synthesis.
2. Registers that are new, and registers and outputs whose next state
   differs from the routed netlist's, are the changed points. Their fan-in
   in the patched netlist is cut at nets that the routed netlist already
   has, each proved equal by a solver, so only the logic between the cuts
   and the changed points is new. Where several routed nets carry a cut's
   value, the one tapped is the net whose signal reaches the new logic
   first. Its arrival at SS in the released timing counts, plus 3 ps for
   each um to the cells that read it and 10 ps for each load it already
   has, because the new branch loads the whole net. A net whose slack would
   fall below the level's setup goal with that wire added is passed over,
   and so is a net on a port of the level, whose buffer must stay its only
   load.
3. That logic is mapped onto the spare masters alone by synthesis. Each new
   cell and register is given a place by a small quadratic placement of
   the change's nets, in which the released drivers of the cut nets and the
   sinks of the changed points are held and count twice, so that a new
   branch on a released net stays short. Each cell then takes the nearest
   free spare of its kind, and cells are moved between free spares or
   swapped while that shortens the nets' bounding boxes. A new register
   takes a spare flip-flop on its own clock, whose output has the inverted
   sense that the mapping allows for. A single centre for the whole change, used at
   first, put the top's new register in the middle of the band, 114 um
   from the weak driver of the response net that sets it, and that net
   failed its slew limit.
4. The database is edited: the changed points are taken off their old
   drivers, which stay as dead logic, and the spares are wired in. No cell
   is added, removed or moved, and no filler changes.
5. Only the touched nets are routed, in a scratch session where every
   other wire is held fixed, on M1 to M6 at the top and M1 to M4 in the
   bank. A touched net whose released wiring reaches a held layer keeps
   that wiring, and the pins that it gains are routed from the nearest of
   its old pins (the anchor). A pin that moves to another net would be
   shorted by the old wiring, so the branch that led only to it is cut back
   to where it leaves the rest of the net, on the patch's layers alone. The
   other touched nets, whose wiring lies on the patch's layers alone, are
   routed whole, because cut-back branches and anchors there left line ends
   that the router could not see. The new wiring is spliced into the
   released DEF. The compare of the two DEFs fails on any released shape
   on a held layer that is missing, on new wiring of a net that the patch
   did not touch, and on new wiring outside the patch's layers.
6. The patched DEF, netlist, stream, parasitics and, for the bank, its
   abstract and timing views are written. The worst slack through the new
   cells is reported at SS and FF against the level's sign-off goals, and
   slew, load and fanout are checked on every touched net against the
   libraries' limits at both corners. A miss ends the stage with a FAIL
   line. The patched bank is proved equal
   to its patched RTL; the top's proof is the equivalence and RTL checks of
   its sign-off run, because the equivalence checker gives no answer on the
   top even for the released design.

Each level's change is judged by a whole sign-off run under a configuration
of its own in ``signoff/eco/``. It includes the level's locked limits and
adds a ``[frozen]`` table that starts at the released final DEF and keeps
the base layers, placement, ports, pins, outline and clock tree, with the
upper layers held (V6 to M9 at the top: the M7 straps, scan wires and
reserved tracks and the supply grid; V4 to M6 in the bank: its supply
straps, port pins and long wires). A goal bounds ``nets_rerouted`` to the
nets that the change touched, so a route that moves a neighbour or a clock
trunk fails. ``equiv`` compares with the patched RTL's synthesis and
``rtl`` with the patched RTL, and the bench runs with the change's own
bench patch. A bank change is carried to the top: the top runs with the
patched bank's views and stream, its check of levels takes the patched
bank's whole run, and flat timing runs on both patched levels.

Two rehearsals of this path are kept in ``eco/``: ``error_status``, a
sticky error status register at offset 0x048 of the top, and ``hold_gap``,
a minimum gap of 16 cycles between a bank's hold requests. They are not
changes of the design, and nothing of them reaches the released netlists.
Their patches and sign-off configurations apply to the RTL and layout of
commit 0f1098e (release 1.3), where ``make eco-rehearsals`` runs them. The
present layout was made by a new run after the drain pickers changed, so
``hold_gap`` no longer applies to its RTL, and neither ``make signoff`` nor
the continuous-integration checks run the rehearsals.

Estimates
---------

The kit's macro comes with a typical view only (0.70 V, 25 C) and with an
abstract but no layout. What rests on it is an estimate:

* Every timing path that starts or ends at a macro, in both levels'
  sign-off and in flat timing. At SS and FF the constraints use the
  typical view with the derate doubled (0.90 early, 1.10 late), and flat
  timing marks these paths as estimates. No port of either level reaches a
  macro without a register between, so the port timing in the views does
  not rest on the macro's view.
* The macros' power in the IR analysis. Each macro draws the power of its
  typical view in the workload plus the 3 mW that the specification allows
  for each macro (Layers and power). That is 5.52 plus 3 = 8.52 mW for a
  bank's macros (run 20) and 5.51 to 5.56 plus 3 = 8.51 to 8.56 mW for the
  write buffer's (run 23). The drops above rest on these figures.
* The layout inside the macros. The GDS holds each macro as a reference
  without layout, so DRC, LVS and density inside the macro areas are not
  checked, here or in the chip's merge, until a layout of the macro takes
  the place of the kit's abstract.

Flat timing results
-------------------

Flat timing reads the final netlists of both levels with their extracted
parasitics, the bank's once for each of its four placements, and times the
top's constraints in one session for each mode and corner, with 5% OCV and
propagated clocks. Both modes are from run 36, the present layout. In
``shift`` the case analysis holds the scan flops' own enables at 1 instead
of the ``scan_en`` port. Held at the port, it would also hold every clock
gate's test enable, and the timer would then stop the clock at every gate
and leave the registers behind the gates untimed. Nothing fails, and the
figures meet the release's bounds of at least +40 ps of setup in ``func``
at SS and at least +5 ps of hold in every mode and corner.

.. list-table:: Flat timing, run 36, slack in ps
   :header-rows: 1
   :widths: 12 10 14 14 14 14 22

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Endpoints, setup and hold
   * - ``func``
     - SS
     - +58.3
     - 0
     - +23.7
     - 0
     - 85,130 and 85,248
   * - ``func``
     - FF
     - +222.4
     - 0
     - +10.1
     - 0
     - 85,130 and 85,248
   * - ``shift``
     - SS
     - +7,717.3
     - 0
     - +23.7
     - 0
     - 86,564 and 86,564
   * - ``shift``
     - FF
     - +8,566.1
     - 0
     - +10.1
     - 0
     - 86,564 and 86,564

In run 36 the worst setup path is still ``m_axi_bvalid`` into
``u_response_fifo.occupancy[7]`` (+58.3 ps), the worst inside a bank ends
in the drain picker's ``full_last_offset`` (+61.9 ps), and the worst hold
path is a scan link inside each bank, ``u_line_merge.filled_slot[1]`` to
``filled_slot[2]`` (+10.1 ps). The worst path of each class in ``func``,
setup at SS and hold at FF, follows as measured in run 27, on the layout
of release 1.1; the classes were not sorted again for run 36. A path that starts or ends at an SRAM macro rests on the macro's
typical view and is an estimate.

.. list-table:: Worst path of each class, ``func``, run 27 (ps)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Class
     - Setup, SS
     - Hold, FF
     - Worst setup path
   * - inside a bank
     - +73.6
     - +10.2
     - ``u_drain_path.read_slot[0]`` to ``u_drain_path.skid_beat[33]`` of
       ``u_bank0``
   * - inside the top
     - +127.2
     - +10.0
     - ``u_append_pointer.pointer_start[4]`` to
       ``u_bank_broadcast.bcast_valid[3]``
   * - top to bank
     - +219.2
     - +31.5
     - ``u_bank_broadcast.bcast_data[141]`` to ``u_bank3``'s input register
   * - bank to top
     - +231.3
     - +72.1
     - ``u_bank0``'s ``u_drain_path.output_beat[331]`` to ``u_drain_west``
   * - input port to register
     - +46.4
     - +21.1
     - ``m_axi_bvalid`` to ``u_response_fifo.occupancy[2]``
   * - register to output port
     - +175.5
     - +44.1
     - ``u_bank3``'s ``u_drain_path.output_beat[30]`` to ``scan_out[105]``
   * - into a macro (estimate)
     - +125.7
     - +20.1
     - ``u_line_directory.g_slot[107].u_slot.tag[24]`` to the mask macro's
       read address, in ``u_bank0`` and ``u_bank2``
   * - out of a macro (estimate)
     - +360.8
     - +153.8
     - ``u_bank1``'s mask macro to ``u_line_merge.filled_valid``
   * - ``lite_clk`` to ``clk``
     - +104.3
     - +48.0
     - the descriptor table to ``u_layout_lookup.lookup_moves[156]``
   * - ``clk`` to ``lite_clk``
     - +590.6
     - +44.0
     - ``u_layout_lookup.dropped_count[9]`` to ``s_axil_rdata[9]`` (hold)

The worst setup path of all is the input ``m_axi_bvalid`` into the response
FIFO's count, ``u_response_fifo.occupancy[2]``, at +46.4 ps. Flat timing
counts the input budget from the register whose clock arrival is nearest
the mean of both levels, here one of ``u_bank3`` at 479.4 ps, 16.9 ps after
the top's own mean. The first lines of the path from the report of run 27::

  Startpoint: m_axi_bvalid (input port clocked by clk)
  Endpoint: u_response_fifo.occupancy[2]$_DFFE_PP_
     0.50  479.38 ^ u_bank3/u_drain_path.read_mask[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   550.00 1029.38 v input external delay
     1.27 1030.65 v m_axi_bvalid (in)
    33.45 1064.09 v m_axi_bvalid_port_buffer4199/Y (BUFx2_ASAP7_75t_R)
    25.76 1089.85 v remap7009/Y (OA21x2_ASAP7_75t_SL)
    ...
            46.44   slack (MET)

The worst hold path of the design is a scan path of the top between two
write data registers, ``u_axi_write_master.m_axi_wdata[31]`` to
``u_axi_write_master.m_axi_wdata[36]``, at +10.0 ps. Both are clocked by
the same copy of the write data's clock gate::

    18.55  220.80 ^ clone_9_u_axi_write_master_u_data_gate_u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     2.02  222.82 ^ u_axi_write_master.m_axi_wdata[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
    26.07  248.89 v u_axi_write_master.m_axi_wdata[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
     0.08  248.97 v u_axi_write_master.m_axi_wdata[36]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
           248.97   data arrival time

The worst hold path inside a bank, from ``u_drain_path.read_slot[3]`` to
``u_drain_path.read_slot[1]``, keeps +10.2 ps in all four placements.

The slack at each bank's boundary by port group and placement is given in
the specification, Slack at the bank boundary.

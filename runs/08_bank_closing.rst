08: closing the bank's layout items
===================================

Run 06 failed the bank in electrical, slack, clocks and routing. Each was
traced to its cause on the routed database of run 05 and fixed in the flow,
and the bank now ends in a repair stage on the extracted routed database
(``make eco-bank``), whose DEF is the final one. The checks slack,
electrical, clocks and routing were run on two layouts of the new flow, with
four cores. All builds started from an empty build folder at four threads
and took 1.5 to 2 minutes each.

Causes and fixes
----------------

Slew. All 104 pins over the limit at SS lay on the ``scan_en`` tree. The
functional constraints hold ``scan_en`` at 0 by case analysis, and the timer
then gives its nets no slew, so neither repair nor the flow's own reports saw
them (a pin read 40 ps with the case analysis in place and 354 ps without
it). Every electrical repair now runs with the case analysis lifted and keeps
20% of each slew limit for the wires to come. It runs at placement, after the
clock tree, at global route and again on the extracted routed database.

Port buffers. The 37 inputs that met logic directly are buffered at
placement, inputs and outputs alike, with ``BUFx2``. Left to itself the
command took a hold-delay cell, which alone used up most of a scan input's
setup window.

Clock slew. The 14 registers over 60 ps shared a leaf buffer with a macro
clock pin 60 um away, whose 25 fF gave them 104 ps at TT. Every macro's
clock pins had 65 to 114 ps. Each macro clock pin now has a ``BUFx8`` of its
own beside it, fed from the net that brings it nearest the registers' mean
latency, as the top already does.

Scan inputs. ``scan_in`` reaches the SI pins of chain heads that sit behind
the slot clock gates. Against the reference register, the hold check at FF
asked for about 42 ps of delay on the port path, and setup at SS allowed
about 129 ps. Hold repair with delay cells, with plain buffers only, or with
delay cells barred after the clock tree, each ended with both a setup and a
hold miss on these ports (-23.5/-3.6, -18.3/-1.5 and -17.8/-3.7 ps in the
flow's own extraction). Since ``scan_en`` is held at 0 in the functional
mode, no flop takes SI there, so the functional constraints now cut the
setup check from the scan inputs with ``set_false_path -setup`` and keep the
hold check, which is the same as in shift mode. Shift mode times setup at
its own 10 ns period. The placement gate for unconstrained endpoints now
counts an endpoint with a hold check alone as constrained. The bank's timing
views take the cut too, so the top's functional timing no longer sees setup
into the banks' scan inputs.

M4 spacing. Routed from the start against the kit's own abstract, the bank
ended with 1,352 router violations, 1,194 of them on M4 at the macro pin
edges. The flow keeps the copy of the abstract with the bars moved in, and
once the nets are routed on it, it places M4 routing blockages exactly where
the kit's bars reach beyond the copy's and routes again. The router mended
the 10 to 18 wires that came too near in a minute or less, and the routing
check, which reads the kit's abstract, then found no violation. With the
blockages in place before the first route, the router again stalled near
1,400 violations.

Repair stage. ``flow/lib/eco.tcl`` with ``flow/compactor_bank/eco.tcl``
extracts the routed wires, reads the constraints again so that the port
budgets' reference register is chosen on them, repairs slew, setup (10 ps
margin) and hold (5 ps margin) without moving placed cells or the clock
tree, and routes again only the nets whose pins changed or moved.

Results
-------

The sign-off lines of the second layout (``build/bank_close_2``)::

  slack: setup/func/SS 0.033412 ns, bcast_valid to u_bank_input.u_load_gate.u_icg/ENA
  slack: hold/func/FF 0.012567 ns, u_line_directory.g_slot[100]...valid to ...g_slot[77]...waves[3]/SI
  clocks: slew/func/TT 31.157 ps (at most 60), 0 of 8280 pins over
  clocks: port_skew/func/SS/clk 0.021985 ns (at most 0.05)
  electrical: slew/func/SS 0 pins over; worst ...g_slot[7].u_slot.tag[20]/SI 0.2064 ns (at most 0.32)
  electrical: port_buffers 0 ports meet logic with no buffer or pad between
  routing: rules 0 violations

The first layout of the new flow (``build/bank_close_1``) passed slack,
clocks and routing, and failed electrical with 19 ``scan_en`` pins over at
SS (worst 0.344 ns). Its electrical repair had run under the case analysis.

=========================  ============  ============  ============
Figure                     Run 06        Layout 1      Layout 2
=========================  ============  ============  ============
Setup WNS, SS              -5.4 ps       +37.1 ps      +33.4 ps
Hold WNS                   -25.3 ps      +12.3 ps      +12.6 ps
Slew pins over, SS         104           19            0
Ports without a buffer     37            0             0
Clock slew, TT             104.4 ps      25.6 ps       31.2 ps
Clock skew                 78.5 ps       43.6 ps       64.2 ps
Port skew, SS              41.8 ps       22.2 ps       22.0 ps
Router violations          20            0             0
Cells as placed            40,606        n/a           41,295
=========================  ============  ============  ============

Cells as placed leave out taps, fillers and macros. Hold is the worst over
the three corners. The final database holds 3,824 hold buffers: 1,833 from
the clock tree stage, 1,140 from global route and 851 from the repair stage,
where most pad ends that met hold by less than the margin. The flow's own
figures after the repair stage were +12.7 ps setup and +12.8 ps hold.

Whole run
---------

The bank was then built again in ``build/compactor_bank`` (``make eco-bank
gds-bank abstract-bank``, 2 minutes) with the shared clock procedures as
they now stand, which name each macro clock buffer apart from its net. Its
figures equal those of layout 2. The whole sign-off run on it (six cores,
19 minutes, without ``--record``) passed 27 checks, mutants among them
(27 of 30 caught, 15 of 20 in control), and failed only ``record``, as
``runs/signoff.csv`` has no row for the bank yet. Setup was +33.4 ps at SS,
hold +12.6 ps at FF, power 81.3 mW and the IR drop 1.14% on VDD.

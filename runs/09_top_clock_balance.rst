09: the top's tree balanced to the banks' mean, and an ECO stage
================================================================

Flat timing of the routed top (commit f50a6e2) missed hold on every top
input port, by 36.6 ps at SS and 17.5 ps at FF, and the clock check of the
project failed at SS with a register 85.5 ps from the mean. The top's own
flops were clocked 60 to 75 ps after the banks' flops (SS: 508 ps against
433 to 441 ps). The tree builder takes a bank's clock pin as a sink with the
latest insertion of its timing view (about 340 ps at SS), while the bank's
flops sit on average about 70 ps earlier, and the port budgets count from
the mean arrival of every register. Inside the top alone, hold on
``lite_rst_n`` to ``u_lite_reset_stage.reset`` was -2.7 ps at FF after
extraction.

Fixes, all in the top's flow:

- A new step measures the insertion delay of the bank's flops from its clock
  pin on the bank's routed database (``build/compactor/bank_insertion.txt``:
  8,280 flops, late mean 269.9 ps at SS, early mean 125.7 ps at FF). After
  the tree, placed clock buffers are put in front of each bank's clock pin
  (``insert_buffer -load_pins``) until the bank's mean meets the top's
  flops at SS. ``lite_clk`` is still delayed at its root to the top's
  ``clk`` flops.
- Hold repair at global route keeps 20 ps instead of 10. Extraction reads
  hold up to 16 ps worse than the global routes.
- Routing now writes ``route.odb``. A new stage (``make eco-top``) extracts
  the routed top, repairs setup with 10 ps and hold with 10 ps to spare,
  moves only the new cells, routes again only the nets whose pins changed,
  and writes ``final.odb``, ``final.def`` and ``final.spef``.
- Each port that meets logic gets a buffer beside its pin at placement
  (286 of them). Sign-off had failed on 24 such ports.
- The buffers that feed the write-buffer macros' clock pins no longer share
  their net's name. With equal names, the timer left the macro pin out of
  the parasitics (10 nets partly annotated in flat timing).

The run used the bank's views and database as rebuilt at 01:38 from its
ECO database. The stage figures below are the top's own, on the bank's
views:

==============================  ==========  ============  ==========  ==========
Figure                          Tree        Global route  Routed      ECO
==============================  ==========  ============  ==========  ==========
Setup WNS, SS                   +17.2 ps    +33.8 ps      +30.3 ps    +30.5 ps
Hold WNS, FF                    +9.7 ps     +20.0 ps      +14.5 ps    +18.3 ps
Hold WNS, SS                    +21.9 ps    +36.1 ps      +31.2 ps    +42.1 ps
``clk`` flops, SS (mean)        518.5 ps    517.4 ps      486.6 ps    485.1 ps
``lite_clk`` flops, SS (mean)   513.5 ps    514.6 ps      493.3 ps    493.2 ps
Bank pins, SS                   237-256 ps  221-246 ps    207-232 ps  205-231 ps
Cells                           21,153      23,614        23,614      24,009
Router violations               n/a         n/a           0           0
==============================  ==========  ============  ==========  ==========

The ECO added 395 cells and routed 818 nets again. The GDS was written from
the ECO's database.

The flat timing and the project's checks were run on the final database:

============================  ==================  ==================
Figure                        Before (f50a6e2)    After
============================  ==================  ==================
Flat hold WNS, func, SS       -36.6 ps            +32.6 ps
Flat hold WNS, func, FF       -17.5 ps            +13.0 ps
Flat setup WNS, func, SS      +46.3 ps            -324.7 ps
Top flops / banks, SS         508 / 433-441 ps    485 / 482-508 ps
Top flops / banks, FF         269 / 230-242 ps    254 / 265-275 ps
Clock check, SS (limit 50)    85.5 ps             53.9 ps
Partly annotated nets         10 (top)            0
Sign-off slack (top)          n/a                 +33.1 / +17.9 ps
============================  ==================  ==================

Every hold path that flat timing reports now lies inside a bank. The top
input ports have passed in flat timing.

The setup miss in flat timing is new. It runs from ``scan_in[41]``
through about 500 ps of delay cells on the top's wire to a bank's scan flop,
in ``func`` as well as in ``shift``::

  -324.7  scan_in[41] -> u_bank0/u_line_directory.g_slot[46].u_slot.tag[17]$_DFF_P_/SI

The bank's constraints set ``set_false_path -setup -from`` its ``scan_in``
ports, so its timing view has only hold arcs on those pins. The hold arcs
ask 130 to 230 ps at SS and 60 to 90 ps at FF. The top sees no setup limit
on these wires, so its hold repair and repair of slew use the hold-delay
cells there freely.

Open items:

- The setup miss on the ``scan_in`` wires. It needs a setup arc on the
  bank's ``scan_in`` pins, or a bound on the top's wire in the flow. The
  hold-delay cells could also be kept out of the repair of slew at
  placement.
- At SS, the clock check misses by 3.9 ps. ``u_bank2`` and ``u_bank3`` each
  got two delay buffers and land 22 ps after the top's flops, while
  ``u_bank0`` and ``u_bank1`` land 3 ps before. Each bank also spreads by
  about 65 ps on its own. A bank's latest flops then stand about 40 ps after
  the mean, even when all means agree.
- At sign-off, ``scan_out[102]`` still meets logic with no buffer.
- Sign-off's ``ir`` and ``latency`` checks were not run here.

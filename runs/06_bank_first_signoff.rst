06: first whole sign-off run of the bank
========================================

The whole sign-off run of ``compactor_bank`` on the routed database of run 05
(commit f21ccea for the GDS, 19 min, six cores) passed 22 checks and failed six.

Passed: lock, design, bench, gatesim (22 runs on both netlists), coverage
(99.2% of lines, 99.1% of branches), size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir (1.14% on the worse rail, limit 1.5%), drc
(0 violations), lvs, corners, parasitics, sdc, constrained and exceptions.

Failed, with the report's lines:

::

  electrical: slew/func/SS: 104 pins over; worst rebuffer5494/A 0.5791 ns (at most 0.32)
  electrical: port_buffers: 37 ports meet logic with no buffer or pad between
  slack: setup/func/SS: -0.005422 ns, scan_in[21] to u_bank_input.wave[2]/SI
  slack: hold/func/SS: -0.025318 ns, scan_in[0] to u_line_directory.g_slot[83]...tag[30]/SI
  clocks: slew/func/TT: 104.36 ps (at most 60), u_drain_picker.partial_offset[1][1]/CLK
  routing: rules/Metal_Spacing/M4: 14, Lef58EolKeepOut/M4: 4, Corner_Spacing/M4: 2
  mutants: all: 70 % (at least 85), 21 of 30 caught
  record: runs/signoff.csv has no row for compactor_bank

The routing faults are all between the supply bars and signal wires at the
macros' pin edges: layout reads the copy of the macro abstract with the bars
moved in, and the check reads the kit's own. The slack misses are on the
scan inputs, which enter with a minimum input delay of 0 and reach scan flops
far from the port. The slew misses are on long nets that repair left after
routing, and the clock slew on one gated branch of 14 registers.

====================  =============
Figure                Run 06
====================  =============
Setup WNS, SS         -5.4 ps
Hold WNS, SS          -25.3 ps
Clock skew            78.5 ps
Clock latency, SS     272 ps
Power                 80.9 mW
Static IR drop        1.14%
Router violations     20 (sign-off's count)
====================  =============

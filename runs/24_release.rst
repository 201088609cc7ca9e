24 and 25: release 1.0
======================

Run 24 is the release run. The repository was cloned at commit 77d6e9a into
an empty folder beside the project's other checkouts, and
``make THREADS=8 release`` rebuilt both levels from the RTL to GDS, ran the
sign-off command on the bank and then on the top with ``--release``, ran
every project script and wrote the hand-off views. It took 5,053 s (84
minutes). The routed DEFs and the top's GDS are byte-identical to the build
that run 23 judged.

Final lines of the bank's report::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 297 s
  PASS  drc          3 of 3 items passed, 1204 s
  PASS  mutants      2 of 2 items passed, 1432 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final lines of the top's report::

  PASS  drc          3 of 3 items passed, 2086 s
  PASS  mutants      2 of 2 items passed, 2167 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS compactor: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project scripts::

  flat timing: PASS
  scan shift: 25 chains passed, 0 failed
  scan shift: 118 chains passed, 0 failed
  four-state: 400 cycles checked, 0 unknown control values, 21 bursts, 42 beats, 2 waves retired
  equivalence: the placed netlist of compactor_bank equals the rtl
  project checks: PASS, 0 of 8 failed
  abstract check: PASS
  signoff: PASS, both levels signed off and every project check passed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Bank
     - Top
   * - Setup slack at SS, sign-off
     - +52.9 ps
     - +16.6 ps
   * - Hold slack, sign-off
     - +12.7 ps
     - +18.1 ps
   * - Static IR drop, VDD and VSS
     - 1.06% and 0.98%
     - 0.92% and 0.90%
   * - Power in the workload (TT)
     - 81.6 mW
     - 381.5 mW in all
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - Routed cells
     - 39,096
     - 24,675 (181,059 with four banks)

Flat timing gave +27.4 ps of setup at SS and +12.7 ps of hold at FF in
``func``, every bank boundary group positive in all four placements, and
every register within 48.1 ps of the mean at SS and 22.5 ps at FF. The
lock check passed at both levels in this clone.

Hand-off views
--------------

``make handoff``, the last step of the run, wrote these files into
build/handoff/ (sizes in bytes, from build/handoff/views.txt). The GDS,
netlists, parasitics and timing views are copies of the files that the run
built and judged.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - File
     - Size
     - Made by
   * - compactor/compactor.gds
     - 117,650,742
     - the GDS merge (flow/lib/gds_merge.py), banks merged in
   * - compactor/compactor.lef
     - 364,435
     - flow/lib/top_abstract.py from the routed DEF
   * - compactor/compactor_SS.lib, _TT.lib, _FF.lib
     - 2,410,188, 2,385,741, 2,345,691
     - flow/lib/abstract.tcl, one session a corner
   * - compactor/compactor.v
     - 5,881,878
     - scripts/write_netlist.tcl on the final database
   * - compactor/compactor_SS.spef, _TT.spef, _FF.spef
     - 45,456,698 each
     - the final extraction of the top's repair stage
   * - compactor/compactor.func.sdc, .shift.sdc
     - 308,756 and 304,239
     - scripts/handoff_sdc.tcl
   * - compactor_bank/compactor_bank.gds
     - 67,180,892
     - the GDS merge
   * - compactor_bank/compactor_bank.lef
     - 115,112
     - flow/lib/abstract.tcl
   * - compactor_bank/compactor_bank_SS.lib, _TT.lib, _FF.lib
     - 1,874,282, 1,843,366, 1,809,214
     - flow/lib/abstract.tcl, one session a corner
   * - compactor_bank/compactor_bank.v
     - 7,659,722
     - scripts/write_netlist.tcl
   * - compactor_bank/compactor_bank_SS.spef, _TT.spef, _FF.spef
     - 70,876,016 each
     - scripts/write_spef.tcl
   * - compactor_bank/compactor_bank.func.sdc, .shift.sdc
     - 211,135 and 210,169
     - scripts/handoff_sdc.tcl

The kit has one set of extraction rules, so the three parasitics files of a
level are the same extraction. The top's abstract passed its check (1,060
pins, 4,485 M7 obstructions, no shape within the spacing of any of the
1,501 reserved tracks), and ``make check-abstract-fault`` in the same clone
saw the check fail on exactly the planted renamed pin, moved pin and
obstruction on a reserved track. The plain constraints of run 24 say that
their latency is measured after the clock port, while it counts from the
edge at the input of the driving cell that the constraints put on the port.
The wording was corrected after the release; the figures are unchanged.

Run 25: shift mode of flat timing
---------------------------------

In ``shift`` the constraints hold ``scan_en`` at 1. The timer takes the
clock gates' test enables as held too and stops the clock at every gate, so
run 24 timed only the 5,158 endpoints that no gate stands in front of. The
flat timing script now holds the scan flops' own enables instead (commit
5a35040). Run 25 ran it on run 24's netlists and parasitics, four sessions
side by side with 3 threads each.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``shift``
     - Run 24
     - Run 25
     - Change
   * - Endpoints, setup and hold
     - 5,158
     - 85,678
     - every register and the paths from ``scan_en`` to the gates
   * - Setup WNS at SS
     - +8,625.5 ps
     - +7,818.5 ps
     - ``scan_en`` into a gate
   * - Hold WNS at FF
     - +12.7 ps
     - +12.7 ps
     - none

The ``func`` sessions of run 25 gave the figures of run 24 exactly.

Not run
-------

CI was not run on the release commit itself. On commit be09a8f, which
adds only the records, documents and the script fixes named above, a clean
clone passed all 15 CI steps in 844 s, the fault steps of the floorplan
check, the placement gates, equivalence, scan shift and the four-state run
among them. ``make record`` was not run, since the release compares its
figures with the committed record. ``project-checks-fault`` was not run on
this build.
``make model`` and ``make hold-classes`` were not run. The DRC deck samples
windows (203 of the top's 1,015, 40 of the bank's 196), and LVS traces the
metal to the cells' pins, since the kit has no LVS deck.

31: first layout with spare cells
=================================

Run 31 is the first layout of both levels with the spare groups in (17 in
the bank, 14 at the top), built on the development tree at commit 35e66e2
and judged by whole sign-off runs that wrote runs/signoff.csv
(``make record``, 66 minutes), flat timing and the project checks. Both
levels ended in SIGNOFF PASS, but the project's clock check failed, and the
hold buffers rose by more than 5% over release 1.2.

Placement with the spares, first try::

  bank worst func setup at SS, sign-off: +49.5 ps (release 1.2: +64.0 ps)
  Endpoint: scan_out[14]   0.0495 slack (MET)

The spares added 34 flip-flops to the bank's chains, which moved the
stripe boundaries of the chains, and the new chain ends were late-clocked
flip-flops (``u_drain_path.output_beat`` behind a two-level gated tree, 70 ps
after the reference at SS) with a hold buffer on the branch to the port
buffer. The chain stitch after the tree now lets a flip-flop clocked at
least 5 ps earlier, at most 15 um farther from the port's branch, end the
chain (8 of 25 chain ends moved), and the routed bank's repair drops a
hold buffer on that branch where the fast corner keeps twice the hold
margin without it. The bank's sign-off setup went to +72.5 ps.

Sign-off and project checks of run 31::

  SIGNOFF PASS compactor_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  func   SS           64.4        0.0       27.3        0.0       84644        0      84762        0
  func   FF          234.9        0.0       11.1        0.0       84644        0      84762        0
  PASS hold_buffers: bank 799 x 4 copies + top 1115 = 4311 hold buffers in the assembled design, at most 5000
  FAIL clock: SS: skew 58.8 ps over 38148 registers, insertion 461.7 to 520.5 ps (mean 482.7; ...), farthest 37.8 ps from the mean, at most 35
  FAIL clock: FF: skew 46.6 ps over 38148 registers, insertion 248.7 to 295.3 ps (mean 264.0; ...), farthest 31.3 ps from the mean, at most 25

The late registers were the bank's free-slot registers
(``u_line_directory.next_free``) and ``waves_closed``: their leaf hung one
buffer deeper than the rest (``clkbuf_3_7__f_clk`` then
``clkbuf_leaf_111_clk``) and reached 357 ps at the flow's SS check against a
mean of 323 ps. In release 1.2 the latest register of the bank was 20 ps
after its mean. The tree builder's skew bound of 40 ps allowed it.

Attempts on a scratch copy of the bank, each judged by the bank's sign-off
slack check:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Change
     - Latest register after the mean (flow, SS)
     - Hold buffers
     - Setup SS (sign-off)
     - Hold FF (sign-off)
   * - none (run 31)
     - +33.9 ps
     - 799
     - +72.5 ps
     - +11.0 ps
   * - skew bound 25 ps
     - +24.8 ps
     - 577
     - +57.7 ps
     - +10.5 ps
   * - skew bound 30 ps
     - +24.8 ps (the same tree)
     - 577
     - +57.7 ps
     - +10.5 ps
   * - skew bound 30 ps, setup repair to 70 ps
     - +21.9 ps
     - 587
     - +62.4 ps
     - +7.9 ps

With the bound alone the worst setup path became a broadcast input
(``bcast_mask[4]`` to ``u_bank_input.record_valid``), 6.3 ps below release
1.2's figure. The flow's setup check on the bank reads 20 to 35 ps below
sign-off's, so the bank's repair margin went from 55 to 70 ps. The last row
is the layout of release 1.3 (run 32).

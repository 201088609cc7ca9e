32: layout with spares and the bounded bank tree
================================================

Run 32 is the layout of commit faa23b0: the spare groups of run 31, the
bank's clock tree bounded to 30 ps of skew and its setup repair aimed at
70 ps (runs/31_spares_first_layout.rst). Whole sign-off runs of both levels
(``make record``, 66 minutes) wrote runs/signoff.csv at commit 01bf70b, and
flat timing and the project checks ran on the same build.

Final lines of the two sign-off reports::

  figures: ... setup_slack_ns=0.062411 hold_slack_ns=0.007944 timed_endpoints=36879 exceptions=3 excepted_endpoints=25
  SIGNOFF PASS compactor_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.063798 hold_slack_ns=0.011911 ...
  SIGNOFF PASS compactor: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project scripts on the same build::

  func   FF          221.6        0.0        8.1        0.0       84644        0      84762        0
  func   SS           64.5        0.0       24.4        0.0       84644        0      84762        0
  PASS hold_buffers: bank 587 x 4 copies + top 1686 = 4034 hold buffers in the assembled design, at most 5000
  PASS clock: SS: ... farthest 30.2 ps from the mean, at most 35
  FAIL clock: FF: skew 51.2 ps over 38149 registers, insertion 247.9 to 299.2 ps (mean 271.2; by level top 256.5,
       u_bank0 273.8, u_bank1 273.8, u_bank2 274.5, u_bank3 271.4), farthest 27.9 ps from the mean, at most 25
  spares compactor_bank: 17 of 17 groups complete, 306 spare cells, 0.79% of 38651 cells and 0.58% of their area,
       farthest cell 25.9 um from a group
  spares compactor: 14 of 14 groups complete, 252 spare cells, 1.03% of 24476 cells and 0.79% of their area,
       farthest cell 27.5 um from a group

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2 (run 30)
     - Run 31
     - Run 32
   * - Bank setup / hold (sign-off)
     - +64.0 / +10.1 ps
     - +72.5 / +11.0 ps
     - +62.4 / +7.9 ps
   * - Top setup / hold (sign-off)
     - +65.0 / +9.6 ps
     - +91.8 / +10.9 ps
     - +63.8 / +11.9 ps
   * - Flat func setup SS / hold FF
     - +46.4 / +10.0 ps
     - +64.4 / +11.1 ps
     - +64.5 / +8.1 ps
   * - Clock spread SS / FF (goals 35 / 25 ps)
     - 27.9 / 22.6 ps
     - 37.8 / 31.3 ps
     - 30.2 / 27.9 ps
   * - Hold buffers (goal 5,000)
     - 4,072
     - 4,311
     - 4,034
   * - SLVT share
     - 13.0%
     - 11.7%
     - 10.9%
   * - IR drop, sum of levels
     - 1.97%
     - 1.98%
     - 1.98%

The bound brought the bank's registers to within 22 ps of its mean at SS in
the bank alone, and the hold buffers below release 1.2's count. The spread
over both levels is still over release 1.2's. At SS the earliest register
is the top's (470.8 ps against a mean of 501.0 ps), at FF the latest is a
bank's (299.2 ps against 271.2 ps): the bank's registers reach 21 ps after
its own mean at FF, against 16 ps in release 1.2, and the top balances its
tree to the bank's mean. A third attempt, a bound of 15 ps, made the bank
worse (28 ps after its mean at SS, 20 at FF, 880 hold buffers) and was
dropped. The FF spread stays 2.9 ps over its goal and the SS spread 8%
over release 1.2's figure, and both are listed as open.

Partition grid without M3 straps: the replay FIFO stays beside the store pins
============================================================================

P59 is the partition on the same RTL and synthesis as P58, with one change to its power grid and two
removals from its placement. T43 is the top on P59 with the top's flow unchanged. Both were signed off
whole.

.. image:: llr_port_p59.png
   :width: 300

The routed partition of P59, drawn from its GDS (``make picture-port``).

Cause
-----

On P58 the partition's core clock skew (168.1 ps), its port skew (122.0 ps) and the hold cells on the
store read data inputs all came from replay FIFO entries whose gated clock leaves lay left of the index
macros, while their gates and most of their flops lay right of them, beside the store pins. Global
placement had not put them there. Between the stitched and the legalized database of P58, 237 cells
moved more than 20 um, and 130 of them were replay FIFO flops moved from the lower right corner
(x = 120 to 134 um, y = 0 to 20 um) to x = 60 to 80 um, past the index macros, by up to 72.9 um::

   u_replay_fifo.entry_data[4042]  (133.199, 3.902) -> (60.426, 3.780)
   u_replay_fifo.entry_data[3786]  (133.496, 4.247) -> (63.126, 6.480)

The same moves came from the legalizer alone on P58's global placement. The legalizer put the scan
flops (``SDFHx1``, whose pins are on M2) only where they clear the grid's M3 straps. At their 2.7 um
spacing, that left room for one flop in every 2.7 um of row, so that a row could be at most half flops.
After legalization the pocket's rows were only 55 to 66% full, with gaps of 1.35 um between the flops,
all over the straps. The destinations of the moved flops lie 2.7 um apart for the same reason. With the
M3 shapes taken off P58's global placement the legalizer moved no cell more than 20 um; with the
vias alone taken off nothing changed.

Fix
---

The partition grid has no M3 straps. The M2 rails are fed from the M5 straps, whose stacked vias to M2
lie every 2.7 um as before. OpenROAD's drop analysis of P58's placement, with a uniform activity, read
1.16% on VDD without the straps and 1.08% with them (an estimate, not signoff's figure).

The corner blockages of global placement ended at the first tap in the rows, 1.55 um from where they
began, so they kept nothing out, and P58 routed both corners clean. They are removed with their setting.
The legalizer's wide reach, which had been set to place those flops, is removed too, so that an
overfull spot stops the stage.

Partition result
----------------

P59's legalization moved no cell more than 8.5 um, and the replay FIFO keeps to the right of the index
macros and above them. The global route had no overflow and repaired hold with 26 hold cells (P58: 113).
The detailed route went from 32,538 markers to none in 11 passes (33 min)::

   32,538  5,948  4,721  436  133  39  16  5  1  1  1  0

From signoff's whole run (SIGNOFF FAIL, 23 checks passed) and the own checks on its netlist and
extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - P54
     - P58
     - P59
   * - Setup at SS (ps), endpoints
     - -20.9
     - -80.7, 203
     - -47.2, 117
   * - Hold at SS / TT / FF (ps)
     - -27.9 / -24.0 / -25.0
     - pass / -1.8 / -3.4
     - pass / pass / -0.2
   * - Slew misses at SS / TT / FF
     - 356 / 30 / 18
     - 239 / 203 / 194
     - 3 / 0 / 0
   * - core_clk skew (ps), latest insertion (ps)
     - 72.7
     - 168.1, 480.1
     - 118.7, 437.3
   * - Port skew at SS / TT / FF (ps)
     - pass
     - 122.0 / 91.4 / 75.8
     - 85.0 / 62.9 / 50.2
   * - Route markers, LVS, DRC
     - 1, pass, pass
     - 2, pass, pass
     - 0, pass, pass
   * - Static IR drop on VDD (estimate)
     -
     - 0.57%
     - 0.57%
   * - Hold buffers (share of cell area)
     -
     - 4.98%
     - 5.44%
   * - Wire length (um)
     -
     - 541,956
     - 467,902

The worst setup path is now inside the replay scheduler (``rest_take_q[15]`` to ``queue_seq_q[10]``),
25 cells deep with 896 ps from the flop's output to the endpoint, and its capture clock 51 ps early.
It is a depth problem of the replay queue logic, which no layout change here touched. The latest flops
are now transmit skid entries (``u_tx_skid.entry_data[267]`` at 437.3 ps against a mean of 323.6 ps),
which give the skew and the port skew; they were not traced. The scheduled pins are within 6.9 ps of
their plans at SS.

Top result
----------

T43 is the top on P59 with the top's flow unchanged from T42. Its clock tree and global route were run
on P59's tree-stage views, which gave 340.7 ps and 135.7 ps of mean insertion; P59's final views give
326.4 ps and 130.8 ps, against which the own clock tree check judges the partition pins. The detailed
route went from 20,991 markers to 1 in 9 passes (56 min), an M2 spacing on a pcs_clk0 leaf net as on
T42.

.. image:: llr_top_t43.png
   :width: 250

The routed top of T43, drawn from its GDS (``make picture-top``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T42 on P58
     - T43 on P59
   * - Setup at SS (ps), endpoints
     - -286.5, 78
     - -114.7, 105
   * - Hold at SS / TT / FF (ps)
     - -27.9 / -32.4 / -43.8
     - -13.1 / -31.4 / -60.8
   * - Slew misses at SS / TT / FF
     - 63 / 3 / 1
     - 63 / 3 / 3
   * - Clock slew at TT
     - passes
     - 74.6 ps, 15 pins over 60 ps
   * - Route markers
     - 8
     - 1
   * - Flat setup / hold slow / hold fast (ps)
     - -368.0 / -39.8 / -45.6
     - -182.7 / -39.9 / -31.0
   * - core_clk mean, latest, skew (ps, flat)
     - 690.2, 875.1, 192.7
     - 684.4, 833.8, 144.5
   * - Banks against -100 ps
     - six, 24.6 to 31.5 ps early
     - five, 21.1 to 28.1 ps early
   * - PCS pins of u_port0 to u_port2, late (ps)
     - 92.5, 67.1, 32.5
     - 84.8, 61.1, 45.9
   * - Static IR drop on VDD (estimate)
     - 1.46%
     - 1.38%
   * - Hold buffers (share of cell area)
     - 8.35%
     - 8.04%

The store read data inputs of u_port0 now need -72.8 ps of setup in P59's timing view, where P58's
needed +258 ps behind its two hold cells. The worst path still ends there: the store link's return
register is clocked at 780 ps by a leaf of the band region's tree, 126 ps after the partition's flops
at u_port0 (core clock pin at 328 ps plus 326.4 ps inside), and 617 ps of wire and buffers lie between
them. The top's hold at FF is worse than T42's (-60.8 ps, on the chain input ``scan_in[8]`` of
u_port0), and 15 pcs_clk0 flops of port 0's PCS stage see up to 74.6 ps of clock slew at TT, where T42
passed; the flop named is 27 um from its leaf buffer. Neither was traced further, and the top's flow
was not changed.

Not run or not checked
----------------------

No ECO ran on either routed database. The tree-stage views put the top's partition clock pins 14.3 ps
(core) and 4.9 ps (PCS) earlier than the final views ask for, which adds to the offsets above; the top
was not laid out again on the final views. The legalizer's rule that keeps scan flops off the M3
straps was seen in its results (no ``SDFHx1`` of 4,674 FIFO and skid entry flops on P58 covers a strap),
not read in its source.

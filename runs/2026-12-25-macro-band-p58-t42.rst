Both levels again: a routing band above the index macros, buffered gated clock branches and hold repair on the global route
=========================================================================================================================

P58 is the partition on the same RTL and synthesis as P57, with three layout changes. T42 is the top on
P58, with its own three changes. Both were signed off whole.

.. image:: llr_port_p58.png
   :width: 300

The routed partition of P58, drawn from its GDS (``make picture-port``).

Partition
---------

**Route markers, LVS shorts and DRC at the index macro corner.** A macro blocks M1 to M4, so every
horizontal wire that passes the index pair below its top (y < 44 um) must go round it on M2 or M4. On
P57 these wires, the odd macro's read data and the replay FIFO's clock branches all turned round the
odd macro's upper pin-side corner within 5 um of it, among cells. The global route had overflowing
cells of capacity 0 at (100.3, 43.3) um, and the detailed route left its 193 markers there. P58 keeps
a band 4 um deep beyond each macro's halo on its inner edge, as wide as the macro with its halos, free
of cells (``macro_channel_um``, laid row by row between the taps, since a tap inside a blockage failed
the legalizer's row check on the first try). The global route then overflowed on 7 edges, all in the
right edge's upper corner, and the detailed route went from 38,452 markers to 2 in 28 passes (57 min)::

   38,452  10,167  8,878  1,608  683  481  236  158  130  105  36  35  15  15  3  3  2 ...

The 2 left lie on M4 against the odd macro's right edge near its top (101.2, 43.1 to 43.7 um), on two
nets that cross the macro row at y = 8 to 15 um. The macro's layout is empty in the GDS, so LVS and DRC
do not see them.

**Late replay FIFO entry clocks.** Each gated tree of a FIFO entry spans both sides of the index
macros. On P57 the tree builder left branch nets of up to 131 um unbuffered (42 clock nets over 60 um),
and entry 15's branch net, routed round the macros up to y = 92 um for leaves below y = 42 um, took
270 um of M4 and M5. Its far leaf buffer saw 314 ps of slew and 100 ps of wire delay, so that entry's
flops came at 485.8 ps against a mean of 363.7 ps, which gave the -81.5 ps hold and the 165.0 ps skew.
The tree stage now buffers clock wires over 40 um (``clock_max_wire``), as the top's does. On P58's
global route a FIFO leaf that sits left of the macros, reached over 36 um of its last branch round
them, still came 145 ps after the mean, so the global route now repairs hold in its last round with the
kit's hold cells and 5 ps in hand (``global_route_hold_margin``). It inserted 113 hold cells, and the
global route's hold went from -60.3 ps to +5.2 ps.

**Slew.** The global route's repair keeps 25% of the slew limit and 20% of the capacitance limit in hand
(both levels), and runs two rounds in the partition. On P58's first global route one round had ended at
+0.2 ps on its estimates and the route read -76.1 ps.

**What got worse.** One of the 113 hold cells, an HB4xp67, landed ahead of 5.3 fF on the configuration
response's input path (``cfg_rsp_valid`` into the receive FIFO's response register) and takes 188 ps
at SS. The setup repair after the hold repair, on its estimates, saw no violation, and the global
route read -90.8 ps there. Signoff's worst setup path is that one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff, SS unless named)
     - P57
     - P58
   * - Setup WNS, endpoints
     - -29.6 ps, 102
     - -80.7 ps, 203
   * - Hold WNS at SS / TT / FF
     - -80.7 / -81.5 / -81.5 ps
     - passes / -1.8 / -3.4 ps
   * - Slew misses at SS / TT / FF
     - 811 / 491 / 320
     - 239 / 203 / 194
   * - Clock slew at TT
     - 162.2 ps, 5 pins
     - passes
   * - core_clk port skew at SS
     - 120.9 ps, 219 registers
     - 122.0 ps, 252 registers
   * - Route markers, LVS shorts
     - 193, 23
     - 2, none

``make signoff-port`` ran the command whole and then the own checks::

   SIGNOFF FAIL llr_port (not signed off): 21 passed; failed: drc, lvs, clocks, record; open: routing, slack, electrical

DRC and LVS failed only on their pending rows of P57, under which nothing fails now, and the rows are
removed. The clocks check keeps the core clock's port skew (122.0 ps at SS, 252 of 5,848 port
registers over 50 ps) and failed on the clock slew row, which passes now. The mutation check caught
27 of 30 and the bench passed 16 of 16 runs. ``record`` failed on the setup, hold and wire length
figures that the layout moved, and a record run of the parasitics, slack and routing checks renewed
them in ``runs/signoff.csv``.

The own checks on signoff's netlist and extraction: flat timing -81.0 ps of setup at slow, hold +3.6 ps
at slow and -3.4 ps at fast; core clock insertion 328.4 ps mean and 480.1 ps latest, skew 168.1 ps
(P57: 165.0 ps), from FIFO entries whose leaves lie beyond the index macros; the scheduled pins within
5.5 ps of their plans (P57: 8.6 ps); scan shift through the 9 chains passes; hold buffers 4.98% (not
judged while hold is open); SLVT 5.86%.

Not done: the global route's hold repair leaves input ports alone, and a placement that keeps each
FIFO entry's flops on one side of the index macros. Neither was tried.

Top
---

.. image:: llr_top_t42.png
   :width: 300

The routed top of T42, drawn from its GDS (``make picture-top``).

T42 places P58 four times on T41's outline. It was laid out on P58's tree-stage timing views
(``ABSTRACT_SOURCE=cts``, mean insertion 332.2 ps for the core clock and 136.0 ps for the PCS clock,
against 326.5 and 129.4 ps in the final views), so that its placement, tree and global route ran beside
the partition's routing, and it was signed off with P58's final views.

Three changes come from a trace of T41's databases. The second row under the notch is removed where it
runs under the notch, because its VDD rail lay out of reach of the M5 straps that the grid generator
stops short of port 0's PCS pins; on T41's final database with that row's 343 cells moved two rows down,
signoff's drop script read 1.53% against 2.26%. The placement repair keeps 30% of the slew limit and
20% of the capacitance limit in hand, because on T41 the nets over the slew limit had 1.27 times the
global route's capacitance estimate on the extraction (1.57 at the 90th percentile). The tree is built
on M6's wire values, since its nets above the leaves route on M6 and M7: with M5's, T41's tree stage
put the top's flops at 777.4 ps mean where the extraction read 729.7 ps, which left the partitions'
clock pins late and the banks spread, and hold is repaired after the tree with 20 ps in hand.

The tree stage read -22.5 / -190.9 / -6.3 ps (T41: -46.2 / -457.8 / -22.5 ps), the global route
-66.3 / -1,296.2 / +3.3 ps with no overflow (T41: -66.3 / -812.1 / -12.5 ps). The first detailed route
was killed by the kernel for memory at 33 GB in its first pass, while the partition's sign-off ran beside
it; it was run again alone and went from 19,498 markers to 8 in 9 passes (54 min)::

   19,498  4,154  3,198  176  21  18  18  8  8

The ECO stage found setup -286.5 ps, hold -40.2 ps and 63 slew misses on its extraction, and left the
routed database as it stands.

The worst setup paths end at u_port0's store read data inputs. Their setup in P58's slow timing view is
258 ps (P57: -20 ps): each of those inputs passes two HB4xp67 hold cells inside the partition, one from
the tree stage's repair and one from the global route's, ahead of replay FIFO entries whose clocks
arrive late. The global route's hold repair is therefore the next partition's fix: it must leave the
input ports to the tree stage's repair, whose port delays are met.

``signoff run`` ran whole on T42 with P58's final views::

   SIGNOFF FAIL llr_top (not signed off): 21 passed; failed: ir, clocks, record; open: routing, drc, lvs, slack, electrical, levels

IR and clocks failed only on pending rows of T41 that pass now, and the rows are removed. DRC keeps its
M4.W.3 row (118 shapes over the partitions' index macros), LVS its n-well 'tool:' row (1,836). The
record check failed on the figures that the layout moved; no record run was made for the top. Figures
against T41:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff, SS unless named)
     - T41 on P57
     - T42 on P58
   * - Setup WNS, endpoints, TNS
     - -89.2 ps, 138, 5.06 ns
     - -286.5 ps, 78, 3.40 ns
   * - Hold WNS at SS / TT / FF
     - -41.1 / -18.2 / -22.8 ps
     - -27.9 / -32.4 / -43.8 ps
   * - Slew misses at SS / TT / FF
     - 945 / 159 / 83
     - 63 / 3 / 1
   * - Clock slew, port skew
     - 69.9 ps on 16 pins, core clock port register 72.0 ps
     - pass, pass
   * - Static IR drop on VDD (estimate)
     - 2.26%
     - 1.46%
   * - Route markers (signoff's routing check)
     - not run (router: 2)
     - 8, M2 spacing on one pcs_clk0 leaf net
   * - Flat setup, hold at slow and fast (own check)
     - -100.7, -80.7, -81.5 ps
     - -368.0, -39.8, -45.6 ps
   * - core_clk insertion mean and latest, skew (own check)
     - 721.6, 855.0, 195.4 ps
     - 690.2, 875.1, 192.7 ps
   * - Banks against -100 ps
     - up to 31.1 ps early
     - six banks 24.6 to 31.5 ps early
   * - PCS clock pins of u_port0 to u_port2 (plan -107.1 / -129.4 ps)
     - 83.0, 86.0, 45.2 ps late
     - 92.5, 67.1, 32.5 ps late
   * - Hold buffers (own check, not judged)
     - 2.76%
     - 8.35%

The slew margins brought the slew misses to a few pins, the second row cut under the notch brought the
drop within the top's 2% share, and the clock slew and port skews pass. The tree on M6's values put the
banks early where T41's were early too, so the estimate was not the only cause of their spread; the
PCS pin of u_port1 came within T39's 79.2 ps, u_port0's did not. T42 was built to the tree-stage
views' insertion (332.2 and 136.0 ps), 5.7 and 6.6 ps more than the final views' plan. The worst setup
paths are the partition's store read data inputs described above, and the top's hold at TT and FF is
worse than T41's, at port 1's write link and at the partition's scan input, which the tree stage's
repair with 20 ps in hand did not reach; the hold cells that repair added take 8.35% of the top's cell
area. Scan shift passes through all 44 chains and SLVT is 1.53%.

The four-state check passes on T42's netlist. Not run or not checked on T42: a layout of the top on
P58's final views and any repair of the routed top.

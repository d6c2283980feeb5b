Both levels on the mended replay queue: the partition's index macro corner and the top's clock trunks
====================================================================================================

P57 is the partition on the RTL whose scheduler judges every outstanding number of a NACK word at once
(9575cbc), with the synthesis that keeps each memory bit under its RTL name (7ac460d) and the clock
schedule's timed tries (96d5e1b). T41 is the top on P57 with the top's clock changes (0ebc259) and the
ECO repair of the routed top switched on again (cf21c80). P57's tree stage ran before 0ebc259 changed
``flow/cts.tcl`` and ``flow/clock_schedule.tcl``; those changes act only where the top's settings exist,
so the partition's steps are the same, but a ``make`` from a clean checkout runs the partition again
from its tree stage.

.. image:: llr_port_p57.png
   :width: 300

The routed partition of P57, drawn from its GDS (``make picture-port``).

Partition
---------

The new queue logic takes the synthesized partition from 53,760 cells (7,837.4 um2) to 61,669 cells
(8,787.1 um2), so the core grew from 127.3 to 134.2 um a side at the same 54% starting utilization.
On the synthesized netlist, timed at the slow corner without wires, the scheduler's worst path had
17.8 ps to spare and the partition's worst path was a counter at -1.4 ps, as before.

The timed tries of the clock schedule put every scheduled macro pin within 4.2 ps of its target at the
tree stage (P54: the bitmap's read clock 29.3 ps early), and the flat clock tree check on signoff's
extraction reads them within 8.6 ps. The tree stage took 24 minutes (P54: 5), most of it in the timed
tries, beside other runs. The ``rtl`` check now proves the final netlist's registers; its only failure
is the pending row that it no longer needs, which is removed.

The global route left 6 overflowing edges (P54: none) and read -22.0 / -1,604.6 ps of setup. The
detailed route did not converge as P54's did::

   37,324  9,376  8,328  1,121  607 ... 173 ... 140  1,235  339  296  280  193  193

All 193 markers lie within (100.9 to 103.2, 44.4 to 48.0) um, above the upper right corner of the
mirrored odd index macro ``u_tx_index.u_odd.u_ram``, whose pins face that way, where its read data nets
leave among replay FIFO clock leaves. The same spot holds the 23 LVS shorts and the DRC failures
(M4.S.2, M5.S.2, V4). P54, 6.9 um smaller a side, had one marker at the bitmap's corner. A keep-out
above that macro corner, or more room between the index macros, is the next partition's fix; it was
not tried.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff, SS unless named)
     - P54
     - P57
   * - Setup WNS, endpoints
     - -20.9 ps, 76
     - -29.6 ps, 102
   * - Hold WNS at SS / TT / FF
     - -27.9 / -24.0 / -25.0 ps
     - -80.7 / -81.5 / -81.5 ps
   * - Slew misses at SS / TT / FF
     - 356 / 30 / 18
     - 811 / 491 / 320
   * - Route markers, LVS shorts
     - 1, none
     - 193, 23
   * - Scheduled pins against plan (own check)
     - bitmap read clock 27.5 ps off
     - within 8.6 ps
   * - core_clk insertion mean and latest, skew (own check)
     - 355.7, 395.7, 72.7 ps
     - 357.9, 478.9, 165.0 ps
   * - ``rtl`` check
     - 2,057 registers differ
     - passes (one stale pending row)
   * - Hold buffers (own check, not judged while hold is open)
     - 6.04%
     - 4.75%

The worst hold path is a scan chain step from replay FIFO entry 14 into entry 15, whose gated clock
comes late, and the same late entry clocks give the core clock's port skew (120.9 ps) and the tree's
165.0 ps skew. On the global route, entry 15's gate sat behind a delay buffer that the tree stage had
put in front of the root's branch to lengthen the tree for the scheduled pins; that was read on the
global route's parasitics only and not traced on the extraction.

``make signoff-port`` ran the command whole and then the own checks::

   SIGNOFF FAIL llr_port (not signed off): 19 passed; failed: mutants, rtl, drc, lvs, clocks, record; open: routing, slack, electrical

The mutation check caught 25 of 30 (83.3%, limit 85%). Three survivors are the known ones that cannot
be seen at the ports. The fourth, bit 0 of the first range's low bits stuck at 0 in the scheduler's
check for a number that two ranges of one NACK word name, is new with the RTL. The bench's
``nack_queue`` run then gained NACK words whose second range repeats numbers of the first. With that
check mutated by hand in every use, in a copy of the RTL, port 0 to 3 replay n+1 twice and the run fails;
the RTL passes. A second mutation run on the partition still counted survivor 26 (the signoff mutant
sits in one pair of ranges only) and counted another, survivor 28: bit 11 of a range start stuck at 1 in
the compare with one held number. The run then gained words of four overlapping ranges, sent four times
with the ranges in turned orders at six alignments, so that every pair of ranges and every range
position meets numbers that are queued or replaying. A third run still counted both; in those words each
shared number is also found by another pair of ranges, which can hide a fault in one. The run last gained words of two ranges that
share numbers only with each other, for every pair of range places, every shift from -3 to 3 and both
alignments, each with turned repeats, so that one compare alone finds each shared number. The mutation
check on the partition then caught 27 of 30 (90%) and 20 of 20 in its control draw, with the three
known survivors, and its pending row was removed. ``record`` failed on the figures that the new RTL
changed (cells, areas, excepted endpoints, hold); a record run of size, placement, exceptions,
parasitics and slack renewed them in ``runs/signoff.csv``, but not the wire length and power figures.

Scan shift passes through the 9 chains, SLVT is 5.55%.

Not run or not checked: a partition layout with the hotspot mended; a trace of the late FIFO entry
clocks on the extraction.

Top
---

.. image:: llr_top_t41.png
   :width: 300

The routed top of T41, drawn from its GDS (``make picture-top``).

T41 places P57 four times. The partition's larger outline takes the die from 394.902 x 766.530 um to
402.840 x 792.720 um, with the notch at 25.0%. The top's clock nets above the leaves now route on M6
and M7, the trunk stops stand every 50 um, clock wires over 60 um are buffered, and PCS flops far
behind their clock's mean hang on the pin trunks (one did). On T40's placement these changes had
brought u_port0's PCS clock pin from 42.7 ps late to 3.8 ps early at the global route, and the clock
pins over the slew limit at TT from 144 to 24, with the core clock pins 13.8 to 39.8 ps late.

The tree stage read -46.2 / -457.8 ps of setup and -22.5 ps of hold, with every scheduled pin within
10.0 ps. The global route had no overflow and read -66.3 / -812.1 / -12.5 ps. The detailed route went
from 18,477 markers to 2 in 9 passes (64 min)::

   18,477  3,492  2,678  136  21  12  11  11  2

The ECO stage found setup -89.2 ps, hold -30.9 ps and 945 slew misses on its extraction. Its repair
inserted 699 slew buffers, 2 setup buffers and 124 hold buffers, but the route of the 814 changed nets
stood at 18,523 markers after its first pass, as many as the first route had, so it was stopped and
the repair switched off again; T41 keeps its routed database.

The flat clock tree check on signoff's extraction at SS (the route stage's extraction of the top gave the same figures):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - T40 on P54 (signoff's extraction)
     - T41 on P57 (signoff's extraction)
   * - PCS clock pins against their plan (T40 -105.9 ps, T41 -107.1 ps)
     - 111.0, 90.6 late, u_port3 28.9 early
     - 83.0, 86.0, 45.2 late, 2.9 early
   * - Core clock pins of u_port1 to u_port3 against their plan (T40 -300.6 ps, T41 -303.6 ps)
     - 39.0 to 53.8 late
     - 37.5, 49.0, 34.3 late
   * - Banks against -100 ps
     - within 17.9 ps
     - 31.1 ps early at worst (three banks over 20 ps)
   * - core_clk insertion mean and latest, skew
     - 643.4, 699.0, 111.8 ps
     - 721.6, 855.0, 195.4 ps

The PCS pins of u_port0 and u_port1 came 27 and 5 ps nearer their plan, and the core clock pins stay
within T39's 52.7 ps, but the PCS pins are still over T39's 79.2 ps, the core clock's insertion rose by
78 ps with the shorter trunk stops and its skew follows the partition's late FIFO entry clock. The bank
offsets were not traced.

``signoff run`` ran on T41 with every check but routing, DRC and record, which were left out for lack
of time (the router's own count is 2 markers). Figures against T40:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (signoff, SS unless named)
     - T40 on P54
     - T41 on P57
   * - Setup WNS, endpoints
     - -60.5 ps, 19
     - -89.2 ps, 138
   * - Hold WNS at SS / TT / FF
     - -18.5 / -50.1 / -74.1 ps
     - -41.1 / -18.2 / -22.8 ps
   * - Slew misses at SS / TT / FF
     - 716 / 153 / 75
     - 945 / 159 / 83
   * - Clock slew at TT, pins over 60 ps
     - 167.9 ps, 110
     - 69.9 ps, 16
   * - Port skew
     - pcs_clk0 148.9 ps, pcs_clk1 125.3 ps
     - PCS clocks pass; one core clock port register 72.0 ps
   * - Static IR drop (estimate)
     - 1.76%
     - 2.26% (limit 2%)
   * - Flat setup, hold at slow and fast (own check)
     - -82.3, -20.5, -54.8 ps
     - -100.7, -80.7, -81.5 ps

The top's hold at FF, its clock slew and its PCS port skew are now better than T39's, and its core
clock pins are within T39's 52.7 ps. The PCS clock pins of u_port0 and u_port1 (83.0 and 86.0 ps) are
still over T39's 79.2 ps, and the signal slew counts at TT and FF (159 and 83) over T39's 128 and 63,
because the routed top is not repaired. The worst setup path now lies inside port 1's bank controller,
and flat hold is the partition's replay FIFO path. The IR drop at the notch's inner corner was not
traced. The sign-off run ended::

   SIGNOFF FAIL llr_top (not signed off): 21 passed; failed: ir; open: lvs, slack, clocks, electrical, levels; not applicable: antenna; not run: frozen, routing, drc, rebuilt, faults, record

Its bench passed 19 of 19 runs, gatesim 24 of 24, the mutation check 2 of 2 items, and LVS is open only
on the n-well 'tool:' row (1,784). Scan shift passes through all 44 chains of T41's netlist, the four-state check passes on it, SLVT is
0.96%, and the hold-buffer share is 2.76% (not judged while hold is open).

Not run or not checked on T41: signoff's routing and DRC checks, the record run, a working ECO of the
routed top, and a trace of the bank offsets and of the IR drop.

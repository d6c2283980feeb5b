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

Top clock: the core clock port in the column's middle channel
==============================================================

Runs T17, T18 and T19 of the run table, on the partition abstract written from the clock tree
database of run P13 (the same as T16's). They were uncommitted trials of the floorplan, pin and clock
tree scripts, each run from the floorplan (T17) or from T17's placement (T18, T19) through the clock
tree, and T18 and T19 through the global route, on three cores. The flow was then set back to T16's
scripts, so the committed top is still the one that made T16. Figures at placement are at the slow
corner on placement parasitics, the others on global route parasitics. All rest on the SRAMs'
typical-only views: estimates.

What was tried
--------------

T16 missed the insertion target (784.0 ps mean at placement) because the core clock port sat at the
band's edge, 630 um from partition 0's clock pin. The trials changed these things together:

- The core clock port moved to the column's middle channel, between partitions 2 and 1 (y = 487.5
  um), so that its trunks to partition 0's clock pin and to the band's root are about 340 and 470 um
  long. The channel region's root took the trunk where it passes nearest, not at its end.
- The banks, whose trunks from the new port would cross the column or the notch, either hung on the
  band's tree (T17) or got trunks from the band's root along the strip above the upper bank row
  (T18, T19).
- Clock nets that drive no flop or macro were routed on M6 and M7 only (T17, T18), with the trunks'
  buffers every 120 um (T18).
- The partition column was moved 0.144 um right, so that 0.39 um of each edge pin's 0.57 um global
  route gcell lies outside the partition's obstruction, where T16's right edges fell 0.03 um past a
  gcell edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Banks
     - Core clock flops, mean (ps)
     - Worst offset error (ps)
     - Hold after the tree (ps)
     - Hold buffers
     - Overflow
     - WNS on global route (ps)
   * - T16 (flow)
     - trunks from the port
     - 784.0
     - 12.9
     - -51.2
     - 6,030 (5.79%)
     - 178
     - -95.2
   * - T17
     - on the band's tree
     - 633.8
     - 161.5 (lower bank row late)
     - +3.9
     - 2,073 (the log's count)
     - not run
     -
   * - T18
     - trunks from the band's root, M6 and M7, 120 um
     - 663.0
     - 37.7
     - +8.6
     - 2,146 (2.15%)
     - 529
     - -227.8
   * - T19
     - trunks from the band's root, 60 um
     - 733.8
     - 86.7
     - -14.1
     - not counted
     - 346
     - -268.4

The port's move took the long delay chain in front of the top's tree away (T16 had eight BUFx2
stages there, 174 ps), and with it the hold window at ``sw{n}_rx_tready``: hold after the tree went
from -51.2 ps to +3.9 ps, and the hold buffers fell to about a third. The insertion did not come down
to 600 ps. The band's own tree takes about 250 ps from its root to the flops, and the banks, spread
over the same band, need their clocks 100 ps before those flops. Hung on the tree (T17), the lower row
found no tap early enough and arrived 140 to 161 ps late. On trunks from the band's root (T18, T19)
they are within reach of their targets only if the flops wait for them, which put the flops back at
663 to 734 ps.

The placement estimate
----------------------

On T18's global route parasitics a band flop's clock arrived at 492 ps and partition 0's clock pin at
353 ps, against a mean of 663 ps for the flops and 357 ps for the pin at placement. A test on T18's tree database then showed why: the placement estimate
that the schedule is built on times every clock net with the signal wire's values::

   clock RC of M6:   clktrunk_core_clk_364935 in 267.2   band root in 395.3
   clock RC of M2:   clktrunk_core_clk_364935 in 267.2   band root in 395.3
   signal RC of M6:  clktrunk_core_clk_364935 in 210.6   band root in 301.0

so ``set_wire_rc -clock`` only reaches the tree builder's own sizing. With the clock nets on M6 and
M7, the routed trunks were much faster than the schedule assumed, and the BUFx2 pads that had lined
partition 0's pin up at placement left it 164 ps late against the band on global route parasitics.
That is most of T18's -227.8 ps: the worst paths run from the partitions' MAC pins into the store
link's middle registers. The tree stage's comment now says how the estimate behaves, and the global
route stage writes the clock latencies on its own parasitics (``grt_latency.txt``).

Global route
------------

The column's shift did not lower the overflow. T18 and T19 overflowed on 529 and 346 edges, against
T16's 178, again in the last four gcells inside the partitions' right edges (x = 135.7 to 137.9 um),
now mostly beside the channels at y = 480 to 500 um and 340 to 360 um, where the configuration bus
of partition 2 leaves its upper right corner. M6 carried 408 and 235 of them. The trials changed the
placement and the tree as well, so the shift's own effect is not separated.

No new layout picture was drawn for these trials; the top's placement as it stands in the flow is
the one in "Top clock tree: insertion, skew and the clock pins" (run T16).

Left open
---------

- The insertion target: a schedule built on parasitics that match the clock's routing layers is the
  next step, either the clock nets estimated on their layers or the pads set again after the global
  route. Not done.
- The banks' -100 ps offset against a band tree of about 250 ps. On T18's tree the banks' read paths
  had 275 ps of setup slack at that offset. A smaller offset would trade that slack for hold margin at
  the bank inputs, which was not measured. Not revised.
- The right-edge overflow of the top's global route. Its cause is not known.

Top: the global route on the partition's final abstract, and its repair
=========================================================================

Runs T20 to T23 of the run table take the top from its floorplan to the global route on the abstract
that P15's final database wrote (core clock mean 308.2 ps, PCS clock 111.3 ps at SS), on four cores
(8 to 11). T20 ran the flow of f7c159b, which is T16's; T21 to T23 started again from T20's tree
database with each change to the global route stage below. Timing figures rest on the SRAMs'
typical-only views and on the partition's abstract: estimates.

The tree
--------

The tree came out as in T16. The core clock's flops sit at 781.3 ps mean at SS, every bank and
partition clock pin within 11.2 ps of its target, and after the tree's repair setup is -7.3 ps and
hold -45.2 ps, with 5,539 hold buffers and RSZ-0064 (not every hold check met). Insertion stays over
the 600 ps target, and ``llr_top_clock_tree`` stays on the pending list.

.. figure:: llr_top_place.png
   :width: 300

   The top as placed. T23's global route database draws this picture byte-identical at this size
   (``flow/top/image.tcl``, 600 pixels wide), since the repair's buffers do not show at this scale and
   the global route draws no wires.

Global route
------------

The route overflows on 291 edges (T16: 178), 197 of them on M6, in single gcells along the partitions'
right edges, at 14.4% use of the layers overall::

   M2   16.80%   4 / 0 / 48
   M4   21.57%   4 / 0 / 46
   M6    4.69%   5 / 0 / 197
   Total 14.44% 13 / 0 / 291

Without repair (T20) the global route read -165.3 ps of setup, -2,509.7 ps TNS, -131.9 ps of hold and
991 pins over the 200 ps slew limit. The repair had been off at the top since T16, because with the
global route as the resizer's source every buffer rerouted the changed nets and the repair sat for
hours. It now reads the route's parasitics from a SPEF over placement estimates, as the partition's
ECO stage does, and took a few minutes a round:

.. list-table::
   :header-rows: 1

   * - Run
     - Repair on the global route
     - WNS (ps)
     - TNS (ps)
   * - T20
     - none
     - -165.3
     - -2,509.7
   * - T21
     - one round: 520 buffers on 745 slew nets, 34 setup endpoints to -19.5 ps on its estimates,
       20 buffers removed
     - -166.5
     - -1,805.0
   * - T22
     - one round, buffers kept (``-skip_buffer_removal``)
     - -140.6
     - -1,642.5
   * - T23
     - three rounds, starting at -165.3, -140.6 and -141.6 ps
     - -141.4
     - -706.8

A probe on T21's database read -166.5 ps on the global route, -75.6 ps on placement estimates alone
and -160.1 ps with the route's SPEF read over them. So each net that the repair changes looks far
shorter to it than its route turns out, and the rounds bring TNS down while the worst path stays.

The worst path runs from the return link's ``out_data[165]`` in the band to partition 0's
``st_rd_data[165]`` input. One wire of it (54.8 fF, 518.7 ps of slew at the buffer it drives, 239.8 ps
across) goes from about (103, 347) to (141, 254) um, 130 um apart, by a global route of about 330 um:
west on M6 to x = 63 um, down on M7 to y = 214 um, east on M6 and M4 to x = 157 um, and up on M3. The
capture clock reaches partition 0's ``core_clk`` pin with 182.7 ps of slew behind the last buffer of
its trunk. Hold at -131.9 ps is partition 0's ``scan_in[8]``, which no hold repair at the top has
seen since the global route (the top repairs hold after the tree and on the routed database). 340
pins still exceed the slew limit after T23 (991 in T20).

Left open
---------

- The top is not ready for detailed routing: the guidance is no overflow and timing nearly met, and
  T23 has 291 overflowing edges and -141.4 ps. Its detailed route was not started.
- Why the repair leaves the detoured link wire alone was not found. In T23's third round
  ``repair_design`` found 312 slew violations and inserted no buffer and resized no cell. The buffering of the long links,
  the end of the partition clock pins' trunks and the edge overflow are the next work.

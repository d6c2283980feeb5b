Partition floorplan
===================

The partition ``llr_port`` is a square hard block. Its switch side faces the top's switch edge on the
left, and its MAC side and store link face the top channel on the right. The receive path runs across
the upper half from the MAC pins to the switch pins, and the transmit path across the lower half the
other way. The flow in ``flow/port/`` builds the floorplan in four stages (``floorplan.tcl``,
``pins.tcl``, ``macros.tcl``, ``pdn.tcl``), each of which reads the checkpoint of the stage before. You
change it through ``flow/settings/llr_port.tcl``, and each script derives positions from those settings
and the synthesized netlist.

Size
----

The core is sized from the synthesized netlist, so that cells and macros fill 54% of it. Scan flops,
taps and repair buffers come on top of that figure. ``build/llr_port/floorplan.txt`` holds
the figures of each run, and the table those of run P57, from which the placement figures below come too.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells (61,669, of which 13,878 flops)
     - 8,787 um2
   * - Macros (two ``fakeram7_256x32``, one ``fakeregfile_64x64``)
     - 936 um2
   * - Core
     - 134.190 x 134.190 um
   * - Die (1.08 um margin, four rows)
     - 136.350 x 136.350 um
   * - Starting utilization
     - 54.0%

The core is larger than the first estimate of 95 x 95 um because the partition holds about twice the
flops that the estimate assumed. The replay FIFO (16 beats of 256 bits), the ``sw_rx`` FIFO and the tracker's delay
line alone account for about 7,000.

Pins
----

Pins are placed by ``pins.tcl``, which finds them by port name and spreads each group evenly over its
span of an edge, centered on tracks. Within a group the buses follow the order in which the RTL declares
them, and the bits of a bus their index. Pins on the left and right
edges are on M4, and on the top and bottom edges on M5. M4 routes horizontally and M5 vertically in the
ASAP7 technology LEF, so a pin leaves the edge on its layer's preferred direction. M2, also horizontal,
is left to the cells and the row rails.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Edge
     - Layer
     - Groups, in order
     - Reason
   * - left
     - M4
     - ``sw_rx_*`` (upper half), ``sw_tx_*`` (lower half)
     - faces the top's switch edge across the 10 um strip
   * - right
     - M4
     - ``mac_rx_*``, ``mac_tx_*``, ``st_*``, from the top down
     - faces the top channel, which carries the MAC ports and the store links
   * - top
     - M5
     - test pins and ``core_rst_n``, ``core_clk`` at 45%, ``cfg_*`` towards the right corner
     - the configuration bus leaves through the channel between partitions towards the top channel
   * - bottom
     - M5
     - ``pcs_clk``, ``pcs_rst_n``, ``pcs_ctl_*``
     - the PCS words leave downwards to the band and the notch's PCS edge

Macros
------

``macros.tcl`` finds the macros by master and places them by the data flow. Their pins are all on the
left edge (M4), so each is placed R0 (pins to the left) or MY (pins to the right) and faces its logic.
Origins lie on a grid of 0.432 x 2.16 um, which is common to the placement sites, the M5 tracks and the
M4 tracks, so every macro pin lies on an M4 track.

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Instance
     - Master
     - Orientation
     - Place
   * - ``u_rx_path.u_bitmap.u_ram.u_macro``
     - ``fakeregfile_64x64``
     - R0
     - against the top edge at 58% of the width, in the receive half, pins towards the tracker
   * - ``u_tx_index.u_even.u_ram``
     - ``fakeram7_256x32``
     - R0
     - against the bottom edge at 62%, in the transmit half, pins towards the sequencer and scheduler
   * - ``u_tx_index.u_odd.u_ram``
     - ``fakeram7_256x32``
     - MY
     - back to back with the even half, pins towards the store-link registers at the right edge

Rows are cut 3 um to each side of a macro and 1.5 um above and below it. The 3 um on the pin side
leaves room for the pin escape and for the hold buffers that the macro inputs need (50 ps of hold at
every corner). The top and bottom edge pins stay clear of the macros.

A macro blocks M1 to M4, so a horizontal wire that passes it below its top runs on M2 or M4 beyond the
macro's inner edge. A band 4 um deep beyond the halo on that edge, as wide as the macro with its halos,
is a placement blockage, so that these wires and the macro's pin escapes find tracks clear of cell pins.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Layer
     - Width, pitch (um)
     - Use
   * - M1, M2
     - 0.018, 0.54
     - rails along the rows
   * - M5
     - 0.216, 5.4
     - straps joined to the M2 rails, and the block's supply pins for the top
   * - M4 to M5
     - macro grid
     - vias from the M5 straps to each macro's M4 supply bars

The M5 pitch is below the macro width (8.36 um), so straps of both nets cross every macro. The grid
has no M3 straps, because the legalizer keeps scan flops clear of them. At a 2.7 um spacing they left
room for a flop in only half of each row, which the replay FIFO's packed flops by the store pins
exceeded. Routing stays on M1 to M5. The via cut pitches that the top needs between M6 and M7 do not arise here. Tap
cells (``TAPCELL_ASAP7_75t_L``) are placed every 25 um in each row and at every row end, so no cell is
more than 12.5 um from a tap.

Placement
---------

Placement runs in four stages after the power grid, each from the checkpoint of the one before:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Script
     - Checkpoint
     - Steps
   * - ``scan_swap.tcl``
     - ``scan.odb``
     - every ``DFFHQNx*`` flop replaced by the ``SDFHx*`` scan flop of the same drive and threshold
       voltage, scan enable on ``scan_en``, scan input on the flop's own output
   * - ``global_place.tcl``
     - ``gpl.odb``
     - timing-driven global placement at a target density of 0.70
   * - ``scan_stitch.tcl``
     - ``stitch.odb``
     - scan chains stitched by location, report in ``scan_chains.txt``
   * - ``place.tcl``
     - ``place.odb``
     - port buffers, repair of slew, capacitance and fanout, legalization, setup repair, legalization

``make ci-port`` builds the partition through ``stitch.odb``, and ``make place-port`` through
``place.odb`` and a picture of it (``place.png``). ``make abstract-port`` then writes the LEF abstract and
one timing view a corner for the top. Each stage's wall time is appended to
``build/llr_port/logs/stage_times.txt``.

Timing is reported at the slow corner with ideal clocks, the SRAM clock pins set early by the latencies
of the skew plan (``fakeram7_256x32`` and the bitmap's read clock by 80 ps). Hold is reported at the
fast corner and is not repaired before the clock tree. ``scan_en`` is left free in the flow, so that
repair also sees the shift paths.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure after placement
     - Value
   * - Cells (scan flops, taps and buffers included)
     - 65,355
   * - Cell area
     - 10,355 um2
   * - Utilization (cells, taps and macros over the core)
     - 62.7%
   * - SLVT cells
     - 5.5%
   * - Setup WNS and TNS at SS
     - -6.3 ps and -31.8 ps
   * - Hold WNS at FF, ideal clocks
     - -2.6 ps (not repaired before the tree)

The figures are estimates, because the SRAM paths rest on the macros' typical-only views and the wires
on the placement's parasitics estimate. Scan flops, taps and repair buffers took the utilization from
54% to 63%.

Scan chains
-----------

The scan input of a swapped flop loops back to its own ``QN`` until the chains are stitched, so the
swap needs no tie cells. ``scan_stitch.tcl`` then sorts the flops by clock, tracing each clock pin back
through ``llr_clock_gate`` cells and buffers to its port, so gated registers join their master clock. It
orders each clock's flops in a serpentine over the global placement (strips of seven rows, from the
top edge down, alternately left to right and right to left) and cuts the order into segments, one for
each of that clock's chains, whose lengths differ by one flop at most.

Each chain is then given a segment by the distance from its scan pins. For every pair of chain and
segment, the script adds the distance from ``scan_in`` to the segment's nearest flop and the distance
from the segment's flop nearest ``scan_out`` to that pin, and takes the cheapest pairs first. The chain
starts at the flop nearest ``scan_in``, runs through the rest of its segment in serpentine order from
the end nearer that flop, and ends at the flop nearest ``scan_out``. The port paths have only their input
and output budgets, while the hops to and from the two moved flops run between flops with a whole
cycle. Only the segment on the top edge lies next to the scan pins, so the other chains still start
up to the core's height away from them.

A synchronizer's first stage (the ``meta`` flop of ``llr_sync2`` and ``llr_reset_sync``) is never the
last flop of a chain, so the flop nearest ``scan_out`` is chosen among the others. The scan outputs,
tied low in the RTL, are taken off their tie cells and driven by the last flop of each chain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Ports
     - Clock
     - Length (flops)
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``core_clk``
     - 1,629 or 1,628 (one chain), 13,031 in all
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pcs_clk``
     - 664

``SDFHx*`` has an inverting output only, so the data inverts once in every flop of a chain. A chain of
*n* flops delivers the bit shifted in at ``scan_in`` to ``scan_out`` inverted when *n* is odd and true
when it is even, so the seven chains of 1,629 flops invert and the chain of 1,628 and chain 8 (664) do
not. Which core clock chain is the short one depends on the segment that it is given. A shift simulation
must take the lengths from ``build/llr_port/scan_chains.txt``, since they change with the netlist and
the placement. The file lists each chain with its clock, length, inversions, estimated wire length and
first and last flop.

The figures above come from the partition run made before the chains were given their segments by distance. The current
order was tried on that run's globally placed partition (chain wire 1,893 um to 2,674 um for the core
clock chains, 1,149 um for chain 8), but the partition has not been placed again with it.

Run time
--------

The stages took these wall times on four threads (cores 4 to 7). Another placement run shared the cores
during part of ``gpl`` and ``place``, so both are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Time (s)
     - Note
   * - ``synth``
     - 67
     -
   * - ``floorplan``, ``pins``, ``macros``, ``pdn``
     - 27, 27, 26, 75
     - most of the first three is reading Liberty
   * - ``scan``
     - 22
     -
   * - ``gpl``
     - 633
     - two timing-driven passes, each a ``repair_design`` and a rebuffering of the netlist
   * - ``stitch``
     - 23
     -
   * - ``place``
     - 773
     - most of it in ``repair_design``, which buffers ``scan_en``
   * - ``abstract``
     - 29, 28
     - one session a corner

``scan_en`` has a load at every flop. Global placement leaves it unbuffered (``set_dont_touch``), and
``place.tcl`` releases it before ``repair_design``. Buffered inside the timing-driven passes it took two
thirds of their time. ``make ci-port`` takes about 15 minutes. A single timing-driven pass
(``-timing_driven_net_reweight_overflow {40}``) took ``gpl`` from 633 to 501 s in a trial whose placement
was not completed, so its effect on slack is not known.

Top floorplan
=============

The top, ``llr_top``, is an L: a rectangle less its top-right corner, the notch, which holds the
SerDes quad's PCS. The four partitions ``u_port0`` to ``u_port3`` stand in a column against the
switch edge on the left, port 0 at the top. The replay store's 16 banks fill the band below the column
and the notch. Between the column and the notch, a top channel carries the MAC ports across to the
partitions and the store links and PCS words down to the band.

``flow/top/floorplan.tcl`` builds this floorplan from the sizes of the partition abstract and of the
bank macro. You change the floorplan through the margins in ``flow/settings/llr_top.tcl``, and the
script derives every position from them. It finds the partitions by their master and instance names,
and each bank's port and number from its instance name.

Sizes
-----

The script sizes the floorplan in this order:

#. The partition column: four partitions at a pitch of the partition height plus the 8 um channel,
   rounded up to the macro grid.
#. The band: two bank rows, 6.5 um above the lower die edge, at a pitch of the bank height plus a
   12 um gap, and a 20 um strip above the upper row for the PCS registers and the links that fan
   out to the banks.
#. The upper arm: switch strip (10 um), partition width and top channel (120 um) wide, and the
   column plus at least 6 um at each end high. Its lower edge, the notch's lower edge, lies on a
   row boundary.
#. The die width: the band is widened until the notch takes 25% of the bounding box, and never
   below four bank pairs, 3 um apart, with 10 um margins. The bank pairs are then spread evenly
   over the width.

Macro origins are placed on a grid of 0.432 x 2.16 um, the smallest grid common to the placement sites
(0.054 x 0.27 um) and to the M4 and M5 tracks (0.048 um), so that the abstract's pins and the banks'
pins lie on the top's own tracks. Core and die differ by 1.08 um, four rows and 20 sites.

The figures below were computed in run T41 with the abstract of the routed partition P57, 136.35 x
136.35 um (the specification's first estimate was 95 x 95 um). The flow recomputes them whenever the
abstract changes, and ``build/llr_top/floorplan.txt`` holds the figures of the last run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Region
     - Size (um)
     - Derivation
   * - Partition
     - 136.35 x 136.35
     - The abstract's size
   * - Partition column
     - 136.35 x 570.51
     - Pitch 144.72 (136.35 + 8, rounded up to 2.16), so each channel is 8.37
   * - Upper arm
     - 266.328 x 584.82
     - Width: switch strip 9.936, partition 136.35, top channel 120.042. Height: the column plus
       14.31 at its ends
   * - Bank pair
     - 78.6 x 84
     - Two banks of 33.25 x 84 with their pin edges facing a channel of 12.1 um, the left bank MY and
       the right bank R0
   * - Band
     - 402.84 x 207.9
     - Pairs at a pitch of 101.088 to 101.52 (about 23 um apart), snapped to the macro grid. Height:
       6.48 below, two rows at a pitch of 97.2, and 20.2 above the upper row
   * - Notch
     - 136.512 x 584.82
     - Die width less arm width, by the arm's height. 25.0% of the bounding box
   * - Bounding box
     - 402.84 x 792.72
     - Band height plus arm height

The notch's corner is at (266.328, 207.9) um. The notch is a hard placement blockage and a routing
obstruction on every routing and cut layer, and its rows are removed, so that no cell, wire or supply
strap of the top enters it. The two rows just below the notch are also removed where they run under
the notch. The upper one's rail lies on the notch's edge and would be cut by the obstruction, and the
lower one's VDD rail is out of reach of the M5 straps under the PCS pins, which the grid generator
stops short of the pins on the notch's edge. The rows
above the partition column are removed too: the strip between the upper partition's halo and the die
edge is only a few rows high, and no strap of the grid would reach its rails.

Macro placement
---------------

Each bank pair is one port's pair of banks in one row, and each port has a column of two pairs. Bank
numbers 0 and 1 form the upper pair, 2 and 3 the lower pair. The bank controller and the hold buffers
of the port sit in the 12 um channel between its pairs' pin edges, which runs through both rows.

The port columns are assigned in reverse of the partition order: port 0, at the top of the partition
column, takes the banks nearest to the switch edge, and port 3, at the bottom, the banks below the
notch. A store link runs from the partition's right edge down the top channel and across the band to
its controller channel. The reverse order evens out the link lengths:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Port
     - Controller channel centre x (um)
     - Link length, reverse order (um)
     - Link length, partition order (um)
   * - 0
     - 49
     - 680
     - 797
   * - 1
     - 147
     - 465
     - 563
   * - 2
     - 246
     - 427
     - 328
   * - 3
     - 344
     - 389
     - 272

A link length is the Manhattan distance from the centre of the partition's right edge to the centre
of its controller channel, and ``floorplan.txt`` lists it for each port. The longest link falls from
797 to 680 um, and the spread between ports from 525 to 291 um. The two register stages each way cut
the longest link into three segments of about 230 um.

Every partition and bank is placed FIRM with a 2 um halo, and ``tapcell`` cuts the rows 2 um around
each of them. Banks are placed R0 or MY only, because their pins are all on one edge.

The channels between partitions keep their rows, so that buffers can stand next to the partitions'
upper and lower pins, but each is covered by a soft placement blockage before global placement
(``flow/top/global_place.tcl``). Without them, global placement packs the configuration decoder into
the channels' right ends, next to the ``cfg_`` pins that stand on each partition's upper edge, and
the global route overflows there (run T25). With them, the top's cells in the channels fell from
2,932 to 508, and its global route has no overflow (run T28).

Pins
----

``flow/top/pins.tcl`` places every port by a query of its name against the pin groups of the settings.
Ports on the vertical edges use M4 and ports on the horizontal edge use M5, so that each pin lies on a
layer that routes away from its edge. Pins stand two tracks apart (0.096 um).

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - Edge
     - Position
   * - ``sw{N}_*``
     - Left edge, M4
     - At the height of the partition pin that each one connects to, so that it crosses the switch
       strip as one straight wire. Port 0 is at the top.
   * - ``mac{N}_*``
     - Notch vertical inner edge, M4
     - At the height of the partition's MAC pin, so that it crosses the top channel as one straight
       wire. Port 0 is at the top.
   * - ``pcs_clk{N}``, ``pcs_rst_n{N}``, ``pcs{N}_ctl_rx_*``, ``pcs{N}_ctl_tx_*``
     - Notch horizontal inner edge, M5
     - A quarter of the edge for each port, port 0 at the left, centred in its quarter, in that order.
   * - ``core_clk``
     - Left edge, M4
     - In the middle of the column, in the channel between partitions 1 and 2.
   * - ``core_rst_n``
     - Left edge, M4
     - Between the partition column and the upper bank row, with ten free pin places below it.
   * - ``scan_in[9N+8:9N]``, ``scan_out[9N+8:9N]``
     - Left edge, M4
     - Beside the upper edge of partition N, whose chains they carry, stacked upwards in the order of
       the partition's own scan pins from the left.
   * - ``scan_in[36]``, ``scan_out[36]``
     - Left edge, M4
     - Above partition 1's chain ports, in the gap between partitions 1 and 0.
   * - ``scan_en``, ``test_mode``, ``scan_in[43:37]``, ``scan_out[43:37]``
     - Left edge, M4
     - Below the clock, on the band's part of the edge.

The PCS clocks and resets come from the SerDes quad in the notch, so they enter next to their port's
PCS words, where the top's PCS register stages sit. The core clock and reset come from the switch
core's tree on the switch side. The reset enters between the partitions and the banks. The clock enters
in the middle of the column, because each partition's clock pin must lead the top's flops by the
partition's own insertion, and a port below the column put the top partition's pin about 600 um of
trunk away. The scan and test pins come from the same side.

A partition's scan pins lie on its upper edge, 14 um to 47 um from its left side (in its abstract,
``build/llr_port/llr_port.lef``). Its chain ports therefore enter beside that edge and reach their pins
in the gap above the partition, so that a shift path does not cross the die. The switch pins take 4% to
96% of a partition's height, which leaves about 18 um of the edge free around each gap and 5 um above
partition 0, and the 18 chain ports of a partition take 1.7 um of it. No other pin had to move.

The top's first core clock chain holds the serpentine's upper segment, which lies in the top channel
beside the column (``scan_pin_partitions`` in the settings). Its ports enter above partition 1's chain
ports and cross to the channel in the gap above partition 1. The other chains of the top hold flops of
the band, so their ports stay with ``scan_en`` and ``test_mode`` on the band's part of the edge, which
carries no stream ports.

A switch or MAC port that reaches no partition pin directly is spread over its partition's height in
name order. When two targets are closer than the pin pitch, the script keeps their order and moves the
later pin on by one pitch. A pin that would leave its edge's span stops the run.

Power grid
----------

``flow/top/pdn.tcl`` builds one grid for the top's rows and two macro grids:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Width and pitch (um)
     - Use
   * - M1, M2
     - 0.018, 0.54
     - Rails along the rows
   * - M5
     - 0.12, 10.8
     - Straps over the rows. Over each bank, straps of 0.12 at a pitch of 5.4 cross its M4 rails
   * - M8
     - 1.6, 8.0
     - Mesh, horizontal
   * - M9
     - 1.6, 8.0
     - Mesh, vertical, the grid's pins

VDD and VSS straps alternate at half a pitch on each layer. Stacked vias connect M5 to M8 over the
rows, over the banks' straps and onto the partitions' M5 power pins. The M5 to M8 stacks use a cut
pitch of 0.078 um and the M8 to M9 vias one of 0.114 um, because the tool's default arrays break the
V6 and V8 spacing rules. Each M5 to M8 stack has at most 8 via rows: with a row for every 78 nm of
the 1.6 um M8 strap, its M6 and M7 pads stood 1.536 um tall, against the deck's 640 nm limit on M6's
width across its direction (run T28: 1,614 M6.W.2 markers). Eight rows give pads of 600 nm. The top's signals route on M1 to M7. M8 and M9 carry the supplies alone.

The grid is fed from bumps on M9: 16 um pads at a pitch of 50 um for each net, with the VDD and VSS
arrays offset by half a pitch in both directions (35 um between neighbouring bumps). Bumps whose pad
would touch the notch are left out. Both arrays are centred on the die, so that each net has the same
number of bumps before the notch takes its share. ``build/llr_top/bumps.csv`` lists the 174 bump
positions. ``make power-sources-top`` turns them into the feed points of the static drop analysis, in
the form of the sign-off configuration's ``[power]`` sources, in ``build/llr_top/power_sources.toml``.
Each bump feeds its net at three points, 6 um apart along the pad, on each M9 strap of its net under
its pad, because the pad joins those straps over its whole length. The top's share of the static IR
drop limit is 2%, with 6 mW for each bank. M8 and M9 have no resistance in the platform's RC setting, so any drop analysis must
first give them 8.4e-3 and 8.9e-3 ohm per square with ``set_layer_rc``. The drop at the top has not been
analysed yet.

Placement
---------

The top is placed in four stages with the partitions and banks fixed. Tap cells stand every 25 um in
each row (the kit's limit is 30 um).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Stage
     - Script
     - Output in ``build/llr_top``
   * - Scan swap
     - ``flow/port/scan_swap.tcl``
     - ``scan.odb``
   * - Global placement
     - ``flow/top/global_place.tcl``
     - ``gpl.odb``
   * - Chain stitching
     - ``flow/port/scan_stitch.tcl``
     - ``stitch.odb``, ``scan_chains.txt``
   * - Repair and legalization
     - ``flow/top/place.tcl``
     - ``place.odb``, ``place.txt``, ``place_timing.txt``

The partition's scan scripts serve the top with the top's settings (``SETTINGS``). The swap replaces
every flop by the scan flop of the same drive and threshold voltage, with its scan enable on
``scan_en``. Global placement is timing-driven. The stitch then orders each clock's flops in a
serpentine over the placement, cuts the order into segments and gives each of the top's own chains the
segment with flops nearest its scan ports. Each chain starts at the flop nearest ``scan_in`` and ends
at the flop nearest ``scan_out`` (see Partition floorplan, section Scan chains):

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Clock
     - Chains
     - Scan ports
   * - ``core_clk``
     - 4
     - ``scan_in[39:36]``, ``scan_out[39:36]``
   * - ``pcs_clk0`` to ``pcs_clk3``
     - 1 each
     - ``scan_in[43:40]``, ``scan_out[43:40]``, in port order

Bits 35 to 0 of the scan ports are the partitions' chains and pass through the top. Placement ends with
``repair_design`` and detailed placement, and timing is reported at the slow corner.

The top holds few cells for its area, so its utilization is low. Its cells gather by the pins and
macros that they connect, and the top is limited by routing, not by placement.

The placement of run T41 gave these figures (``build/llr_top/place.txt``, timing in
``build/llr_top/place_timing.txt``, a picture in ``build/llr_top/place.png``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Die
     - 402.84 x 792.72 um, notch 136.512 x 584.82 um (25.0%)
   * - Cells
     - 81,255
   * - Cell area
     - 8,245.8 um², 7.8% of the row area
   * - Scan chains of the top
     - 4 on ``core_clk``, 1 on each PCS clock
   * - Setup at SS, ideal clocks
     - WNS +98.8 ps, TNS 0 (estimate)

The timing rests on the partition's timing model from its routed database (P57) and on the banks'
typical-only views, so it is an estimate.

Floorplan check
---------------

``flow/check_floorplan.tcl`` reads a database of either level and that level's flow settings, prints
one line for each check, and fails when any check fails or when the database, the settings, the
floorplan figures or a value in them cannot be read. It serves a globally placed database as well as a
placed one.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Rule
   * - starting_utilization
     - In the partition, the synthesized cells and macros over the core at the floorplan within 1
       point of the specification's 54%, and the settings' ``floorplan_utilization`` within 1 point of
       it too.
   * - placed_utilization
     - In the partition, cells, taps and macros of the database over the core at most 75%. Reported
       only at the top.
   * - keepouts
     - No row and no cell closer to a macro than the settings' halo.
   * - orientations
     - Every macro and partition is placed R0 or MY.
   * - notch
     - At the top, a hard placement blockage at the top-right corner, between 20% and 30% of the
       bounding box, with an obstruction on every routing layer and no row or instance inside it.
   * - pins
     - Every port is in exactly one group of the settings, on that group's edge and layer. At the top,
       the ports of each group follow port order along their edge.
   * - channels
     - At the top, every channel between neighbouring partitions is wider than 0 and under 12 um.
   * - routing_layers
     - No pin or supply wire above M5 in the partition. At the top, signal pins up to M7, M8 and M9
       for supplies only, and the settings' ``max_routing_layer`` no higher than M7. Signal wiring
       above the limit is found by the sign-off routing check.
   * - scan
     - Every flop is a scan flop with its scan enable connected.

The specification's 54% is a starting utilization: the partition's core is sized from its synthesized
netlist, before the scan flops, tie cells, taps and repair buffers are added, so the placed partition
reads 9 to 13 points more. The check therefore takes the starting figure from ``floorplan.txt``, which the
partition's floorplan stage writes beside its databases, and not from the database's cells, whose
masters the scan swap and the resizer have changed since. The file must give the same core as the
database to the nanometre, so figures left by another run fail the check. You can name another file
with ``FLOORPLAN_FIGURES``.

The placed figure is held to 75%, so that a quarter of the core stays free after placement. The clock
tree and the hold buffers at the SRAM inputs are added later, and the partition routes its signals on
M1 to M5 only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Database
   * - ``make check-floorplan-ci``
     - The globally placed partition, ``build/llr_port/gpl.odb``, which ``make ci-port`` writes.
   * - ``make check-floorplan-port``
     - The placed partition, ``build/llr_port/place.odb``.
   * - ``make check-floorplan-top``
     - The placed top, ``build/llr_top/place.odb``.
   * - ``make check-floorplan-bad``
     - The globally placed partition, or the database that ``FLOORPLAN_BAD_DB`` names, with faults.

``make check-floorplan-bad`` shows that the check fails in each of these cases, and stops at the first
case that passes or fails for another reason:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Expected failure
   * - ``broken_database``
     - keepouts, orientations, pins and scan, on a copy with a mirrored macro, a cell in a halo, a pin
       on the wrong edge and a plain flop
   * - ``broken_settings``
     - settings, with an unreadable halo (``tests/cases/floorplan_bad_settings.tcl``)
   * - ``missing_database``
     - inputs
   * - ``missing_figures``
     - figures
   * - ``unparsed_figures``
     - figures, with a value that carries a unit (``tests/cases/floorplan_bad_figures.txt``)
   * - ``off_target_figures``
     - starting_utilization, with the synthesized cell area raised by 15%

Its logs are written to ``build/llr_top/check_floorplan_bad``.

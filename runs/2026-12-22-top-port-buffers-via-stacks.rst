Top: port buffers, the trunk clones, the grid's via stacks and a longer route
==============================================================================

T28's whole signoff run (record "Top: clock nets on the upper layers, and the channels kept free")
failed four items whose causes lie in the top's own scripts: ports with no buffer, a clone of a PCS
clock trunk buffer with 68 loads, M6.W.2 in the power grid's via stacks, and a detailed route stopped
after three passes. Run T31 of the run table takes the top from its floorplan to GDS and a whole
``signoff run`` with the changes below (ec470f5 and the commit that records T31), on P15's partition
abstract as before. Timing figures rest on the SRAMs' typical-only views and the partition's abstract:
estimates.

Ports with no buffer
--------------------

Signoff's ``electrical`` check wants a buffer or pad at each port that switches. Its timing tables of
T28 (``port`` rows of ``timing/func/SS/sta.tsv``) name, for each port, the first cell inside:

.. list-table::
   :header-rows: 1

   * - Ports (T28)
     - A buffer
     - The partition's pin
     - Other logic
   * - inputs
     - 2,681
     - 19
     -
   * - outputs
     - 1,291
     - 1,400
     - 1

The buffers that stood at the other ports were the repair's (``place*``, ``hold*``, ``wire*``), put
there for slew or hold. The partitions' feed-through outputs (MAC transmit data and keep bits, the
switch side's outputs) were wired straight from the partition's pin across the top channel to the
port, which also made the worst slew of the level (301.6 ps at ``mac3_tx_tkeep[16]``), and the PCS
scan inputs went straight into the partitions, where the flow's hold repair did not reach them
(``scan_in[8]`` to ``u_port0``, -87.5 ps at FF).

The placement stage now runs ``buffer_ports`` ahead of its repair, with ``test_mode``'s case analysis
lifted as for the repair, so that it gets a buffer too. The clock ports are left to the tree.

The PCS trunk clones
--------------------

T30 showed that the clone of ``clktrunk_pcs_clk2`` was made before the tree stage's repair. The tree
builder makes it: before it builds a tree, it looks at each root net's Steiner tree, splits the loads
at every edge longer than its wire limit, and gives each part but the one nearest the driver a copy
of the driver (``clone_N_<driver>``) placed at the part's center. It skips a driver that is fixed. The
top's roots are the nets of its own trunk and region buffers, given with ``-clk_nets``; on T28 three
PCS trunk buffers were cloned, and the clone of ``pcs_clk2``'s drove 68 loads with no tree below it.

The tree stage now sets the roots' drivers FIRM while the tree builder runs, and PLACED again after
it. On T31::

   cts: 6 root drivers held in place
   cts: 0 driver clones after the tree builder

The grid's via stacks
---------------------

The top's grid joins its M5 straps, the banks' M5 straps and the partitions' M5 pins to the M8 straps
with stacked vias. Each stack's arrays fill the crossing of a 0.12 um M5 strap and a 1.6 um M8 strap,
so with the cut pitch of 0.078 um a stack had 20 rows, and its M6 and M7 pads were 1.536 um tall.
M6 runs horizontally, and the deck allows it at most 640 nm across (M6.W.2). T28's 1,614 M6.W.2
markers are these pads, all over the die: 1,592 of them are 1.536 um tall.

Each M5 to M8 connection now has at most 8 rows (``-max_rows``): pads of 600 nm, which is also no
even multiple of M6's minimum width (M6.W.3). To check this before a route, the power grid alone
(T28's floorplan database, and T31's) was streamed with the placed macros and taps, and the deck that
signoff uses was run on three 40 um windows clipped from it: one in the band beside the notch's corner,
one over a bank and one over a partition. The windows' edges cut cells and straps, so the deck marks
their edges too; the rules in question read:

.. list-table::
   :header-rows: 1

   * - Window
     - M6.W.2, 20 rows (T28)
     - M6.W.2, 8 rows (T31)
   * - band, x 260 to 300, y 180 to 220 um
     - 25
     - 0
   * - bank, x 40 to 80, y 90 to 130 um
     - 56
     - 0

The partition's window did not finish before the route started and was not read. Fewer cuts in each
stack raise its resistance; the whole run's drop analysis gives the figure.

The PCS edge cells
------------------

Global placement moves the cells of each PCS port's net, and those between it and its register, 2 um
below the port's pin on the notch's lower edge. Counted in 10 um bins on T28's final database, the
bin at x 270 to 280 um, y 200 to 210 um (of which the band holds the lower 8 um) had 67 um2 of cells,
beside the notch's inner corner where 1,136 of the route's 3,798 markers stood. The placement stage
now pads these 1,040 cells by two sites a side for its legalization.

This did not spread that corner. The same bin holds 65 um2 in T31's global route database, and the
cells in the 20 by 15 um square around it (x 265 to 285 um, y 195 to 210 um) are mostly not the PCS
edge cells:

.. list-table::
   :header-rows: 1

   * - Cells (T31, global route)
     - Count
     - Area (um2)
   * - port 3's write link
     - 88
     - 32.1
   * - hold buffers
     - 337
     - 24.6
   * - port 3's bank control
     - 64
     - 23.3
   * - placement repair buffers
     - 245
     - 20.1
   * - port 0's PCS stage
     - 55
     - 20.1
   * - long-wire buffers
     - 98
     - 14.6
   * - output port buffers
     - 65
     - 4.7

Port 3's store links turn there from the band into the column, and their middle registers, their
repair buffers and the hold buffers of the bank control fill the corner. The padding is kept, though
it did not change the corner's density, and the corner needs room for those links.

A longer route
--------------

T28 stopped the router after its pass 2 (``-droute_end_iter 2``), with 3,798 markers. The later
passes work on the markers alone, so the route now runs to pass 5.

What T31 reached
----------------

T31 did not finish. Its machine was shut down during the detailed route's second pass, so it has no
routed database, GDS or signoff run, and the route setting above has not yet been run. Its figures up
to then, against T28's:

.. list-table::
   :header-rows: 1

   * - Figure
     - T28
     - T31
   * - tree stage: setup WNS / TNS, hold WNS (ps)
     - -6.5 / -9.1, -48.1 (as repeated by T30)
     - -16.4 / -43.7, -40.3
   * - root drivers cloned by the tree builder
     - 3
     - 0
   * - global route overflow
     - 0
     - 0
   * - global route after repair: setup WNS / TNS, hold WNS (ps)
     - -34.6 (setup)
     - -37.2 / -195.7, -28.8
   * - detailed route, markers after pass 0
     - 21,114
     - 20,466
   * - detailed route, pass 0 time and peak memory
     - 32 min
     - 31.7 min, 34.5 GB

On T31's global route the worst setup path runs from the input port ``sw0_rx_tready`` into
``u_port0``, and ``u_port0/core_clk`` sees 184.8 ps of slew at the end of its trunk. M6 and M7 are
about 5% used.

Not yet run
-----------

T31's detailed route from pass 1 on, its GDS, its whole signoff run (electrical, drc and the drop
analysis with the 8-row stacks among it), the own checks and flat timing. The pending rows keep T28's
figures until a top run with these changes finishes.

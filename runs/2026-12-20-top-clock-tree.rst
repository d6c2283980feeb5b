Top clock tree: insertion, skew and the clock pins
================================================

Runs T6 and T7 of the run table. T6 is ``make place-top`` on the partition abstract written from the
clock tree database of run P8; T7 is ``make cts-top`` on it, which stopped in hold repair. The tree
settings tried on copies of T6's database are listed below with their figures. All figures are at
the slow corner on placement parasitics, and rest on the SRAMs' typical-only views: estimates.

Placement (T6)
--------------

The first detailed placement left one PCS stage flop by the notch unplaced (DPL-0036). Twice the
default reach places it. The stage ends at WNS +63.2 ps and TNS 0 with ideal clocks.

What the stock tree gave
------------------------

With the scheduled pins (16 banks, four partition clock pins of each kind) taken off, the tree
builder made an eleven-level tree for the top's 8,276 ``core_clk`` flops::

   "core_clk" sinks 8276 leafbuf 418 avgwire 829.73 depth 11 11
   core_clk flops at 981.2 ps (mean) for a lead of 304.8 ps

The path to a flop near the clock pin shows where the time goes::

   Cap    Slew   Delay    Time   Description
   72.38  542.53  390.27  390.27 ^ core_clk (in)
   21.48   67.41  116.17  506.43 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_L)
   ...                           eight more buffers of 36 to 53 ps
   16.17   35.24   48.13  807.20 ^ clkbuf_leaf_101_core_clk/Y (BUFx8_ASAP7_75t_L)

The SDC's BUFx2 drives about 300 um of wire from the pin on the die's left edge to the root buffer in
the middle of the flops: 390 ps and 540 ps of slew before the first buffer. With hold repair on a
tree whose arrivals spread from 865 to 1,214 ps, T7 stopped on the buffer limit after 15,005 hold
buffers (RSZ-0060).

Settings tried
--------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - stock settings of the partition (clusters of 20 within 50 um)
     - 922
     - 981
     - 1,214
   * - buffers every 60 um on tree segments
     - 865
     - 927
     - 1,146
   * - clusters of 30 within 100 um
     - 929
     - 968
     - 1,167
   * - no clustering, obstruction awareness off
     - 910
     - 944
     - 1,189
   * - trunk of BUFx16f every 60 um from the pin to the flops' center, tree below it
     - 792
     - 838 (median)
     - 1,084
   * - trunk, then ``repair_clock_nets -max_wire_length 60``
     - 697
     - 742 (median)
     - 884
   * - trunk, buffers every 60 um on tree segments, ``repair_clock_nets -max_wire_length 100``
     - 624
     - 670 (median)
     - 786

A buffer at the pin alone left the tree builder nothing to build (CTS-0083): it skips a net that one
of its own buffers drives, so the trunk uses BUFx16f, outside its list, and names the trunk's last
net with ``-clk_nets``.

With the trunk, the path splits into three parts: about 110 ps along the first three trunk stops,
240 ps on the wire to the last stop, which legalization moved about 250 um from where it was put, and
eleven tree levels of 31 to 34 ps. The latest flops, the store link stages of port 0 beside
partition 0, hang on a leaf buffer that drives 61 fF of wire, 219 ps on its own.

With the long wires buffered (last row), a path to a flop by the clock pin reads 258 ps along the
trunk (seven buffers over 266 um from the pin at the left edge, y = 198 um, to the flops' center at
175, 289 um) and 297 ps through eight tree levels. The latest flops are again port 0's store link
stages, 130 ps later. That is still over the specification's 600 ps of insertion, once the partitions'
305 ps is hung below the top's flops, and 162 ps of skew.

Two regions
-----------

The flops fall into two regions: 5,763 in the band and the strip above it (center 182, 197 um, right
on the clock pin's line) and 2,513 in the channel beside the column (center 156, 498 um), most of them
store link stages that span 435 um of height. A trial on a copy gave each region a BUFx16f root at its
center and a tree of its own (clusters of 30 within 60 um, buffers every 60 um on tree segments,
long wires buffered), with the trunk run along the pin's line to the band's root and the channel's
root fed from the trunk's end. The band's flops then arrived at 437 ps (median) and the channel's at
613 ps. Seven BUFx4 stages in front of the band's root brought the two in line:

.. list-table::
   :header-rows: 1

   * - Region
     - Min (ps)
     - Median (ps)
     - Max (ps)
   * - band and strip
     - 608
     - 620
     - 688
   * - channel
     - 582
     - 612
     - 652

That is 106 ps of spread and 688 ps of insertion, both still over the targets (100 and 600 ps), with
the channel's own tree as the long pole.

The regions went into the flow (``clock_regions`` in the top's route settings) for run T8, which
built the same two trees and lined their medians up at 611.8 and 619.9 ps. The scheduled pins did not
settle: the trim loop still moved 21, 18 and 12 of the 24 hung buffers in its three rounds. Repair
then found::

   setup: 2174 endpoints, worst -787.1 ps at scan_out[8]
   hold:  8098 endpoints, worst -1140.6 ps at u_port0/scan_in[8]
   [INFO RSZ-0032] Inserted 14879 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Both worst endpoints are scan ports of the PCS clock chains, which the flow times at the core
clock's period with ``scan_en`` free, against partition clock pins whose hang did not converge. T8
wrote no database.

Run T9 limited each hung pin's tap to 80 um, within which the wire estimate holds, and the trim loop
then settled (6, 2 and 1 buffers moved). Repair found the same two worst endpoints, unchanged::

   setup: 2860 endpoints, worst -787.1 ps at scan_out[8]
   hold:  5179 endpoints, worst -1140.6 ps at u_port0/scan_in[8]
   [INFO RSZ-0032] Inserted 14906 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The cause is the PCS clocks. Each ``pcs_clk{n}`` pin lies on the notch's lower edge, beside the top's
PCS stage flops, while partition n's ``pcs_clk`` pin sits on the partition's lower edge, up to 450 um
away (partition 0 at the top of the column). No tap of ``pcs_clk0`` lies within reach of it, so the
hang falls back to an unbuffered wire of about 420 um, and the partition's PCS flops then see their
clock about a nanosecond late. The hang needs its own trunk toward a far pin, and the PCS stage flops'
tree must then be delayed to the partition's lead plus that trunk.

Where this leaves the top
-------------------------

The top's flops lie in three regions: the band between the store banks, the strip above the band, and
the channel beside the partition column, which carries the store link stages up to partition 0,
about 550 um from the band. One H-tree over the whole L puts eleven levels in every path, and the
partitions need about 305 ps of lead on top of that. The next tree is built per region: a trunk of
buffers to the middle of each region, a tree below each, and the regions' roots hung on the trunk at
targets that line their flops up, with the partition pins and banks taken from the same trunk. The top
is not routed in this session.

Partition: flops moved to nearer leaves, the routed database's repair, and the top on P37
==========================================================================================

The build cache was empty again, so the partition was built from its RTL (P37) with two changes, and
the top (T35) was built on P37's final views with the flow of 5f0d18a, which had not yet been routed.
This machine ran every stage about 2.4 times faster than the last one (the tree stage in 236 s, the
detailed route in 3,460 s on twelve threads). Every figure rests on the SRAMs' typical-only views, and
the top's on the partition's views as well: estimates.

Flops far from their leaf buffer
--------------------------------

P36's clock slew miss (191.3 ps at TT, against 60 ps) and its latest port register
(``u_tx_skid.entry_data[250]``, 103.3 ps after the mean) are the same flop. A clock structure probe on
P36's global route (placement identical to P37's) found it 24 um from its leaf buffer, in a cluster
whose other 19 flops lie within 10 um of it; its leaf net gave it 183.9 ps of slew at SS and the rest
about 63. The tree builder's clusters may reach 30 um (``cts_cluster_diameter``), and 61 flops lay
more than 15 um from their leaf buffer.

The tree stage now moves each flop that lies more than 12 um from its leaf buffer to the nearest leaf
buffer below the same source (the same clock gate, or the same ungated tree) that lies within half
that distance and drives fewer than 24 pins (``clock_schedule_near_leaves``). On P36's placement,
timed on a global route of the new tree (no other change):

.. list-table::
   :header-rows: 1

   * - Figure (global route, SS)
     - P36
     - P37
   * - flops moved
     - 0
     - 104
   * - clock pins over 60 ps of slew
     - 54
     - 13
   * - clock pins over 80 ps of slew
     - 10
     - 4
   * - latest skid entry register (ps)
     - 478.0
     - 434.4
   * - latest replay FIFO entry register (ps)
     - 487.5
     - 494.7
   * - ungated flops, mean (ps)
     - 364.4
     - 365.0
   * - setup WNS / TNS after the repair, hold WNS at FF (ps)
     - -21.3 / -858.2, -70.6
     - -56.3 / -1,290.8, -80.4

The setup path is the same in both (``u_replay_fifo.read_ptr_q[1]`` to ``mac_tx_tdata[199]``), with
the same clock arrivals at both ends (358.9 and 408.8 ps against 359.2 and 407.3 ps); its data path
came out 41 ps longer after the global route's repair; neither end is among the moved flops. The change is
kept for the clock slew, which nothing after the tree repairs.

P37: routed, and the routed database's repair
----------------------------------------------

P37 is the partition from its RTL with the flow of 0d10833: P36's placement, the tree stage above
(0.6 ps of setup, -0.1 ps of hold after its repair), and the global route's figures in the table. The
detailed route took 3,460 s on twelve threads and left 2 markers after its 30 passes::

   pass 0    34,207 markers
   pass 1     9,317
   pass 4       940
   pass 9       396
   pass 16        5
   pass 29        2

Both are shorts of ``index_write_entry[4]`` against the odd index macro's upper right corner (M2 and
M3 at 96.05, 44.0 um), where P36 also left its shorts.

The ECO stage was set to repair the routed database again (271efdc), now that its retry after DRT-1231
reads the pin's name from the router's log: the error that the router raises carries only its code
("DRT-1231"), so the retry had never run. Its first attempt stopped at once, since the braces around
the route command kept its pass count from being substituted (STA-0574); 2197e11 passes the command
as a list. On the second attempt, with P37's extraction::

   eco: before repair, setup -100.2 ps, hold -87.0 ps, 950 slew and 0 capacitance misses
   repair_design: 83 buffers on 242 nets
   repair_timing -setup: 67 cells resized (55 of them to another Vt), 5 buffers, WNS +10.5 ps
   repair_timing -hold: 2,702 hold buffers, WNS +5.0 ps (2,425 endpoints)
   eco: DPL-0036, legalizing again with a wider search
   eco: 2532 nets to route again

Its detailed route left 72,913 markers after its first pass and 44,761 after its second (the first
route: 34,207 and 9,317), so it was stopped, the ECO was set off again (790efcd), and the final
database, GDS and views are P37's routed database as it stands. A replay of the repair and
legalization on the routed database (two sessions on three cores, not routed) counted what moves: the
2,791 new cells all found a place, and 107 cells that were there before moved; with every cell that was
there before set LOCKED, the same 2,791 were placed and none moved. The markers therefore most likely come from
the new cells and their nets among routes that stay rather than from moved cells; the ECO route's
marker report was not written, since the route was stopped, so this was not checked. The setup repair
alone changed 67 cells and added 5 buffers, against the hold repair's 2,702.

On the flow's extraction, P37's final database reads:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, SS setup, FF hold)
     - P36
     - P37
   * - setup WNS / TNS (ps)
     - -55.2 / -1,117.0
     - -100.2 / -3,120.0
   * - hold WNS (ps)
     - -81.7
     - -87.0
   * - slew misses
     - 969
     - 950
   * - route markers
     - 7
     - 2

T35: the top on P37
-------------------

T35 is the top with the flow of 5f0d18a (the kept changes of T31 to T34, which had never been routed:
port buffers, held trunk drivers, M5 to M8 stacks of 8 rows, PCS edge cells padded, the core clock
port in the middle of the column with band trunks down the switch strip, region roots on the nearest
trunk stop, and the soft blockage at the notch's inner corner), on P37's final views. P37's mean core
clock insertion is 286.5 ps on its slow view (P36's early view: 303.0 ps), so the partitions' clock
pins are hung 286.5 ps ahead of the top's flops, whose mean came out at 718.3 ps at the tree stage, as
in T34; every bank and partition clock pin is within 15.4 ps of its target there.

.. list-table::
   :header-rows: 1

   * - Figure
     - T28 (on P15)
     - T35 (on P37)
   * - tree stage: setup WNS / TNS, hold WNS (ps)
     - -6.5 / -9.1, -48.1
     - -9.3 / -30.1, -11.7
   * - global route: overflow; setup WNS / TNS, hold WNS after repair (ps)
     - 0; -34.6 (setup)
     - 0; -60.4 / -381.6, -13.1
   * - detailed route: markers after each pass
     - 21,114, 6,548, 3,798 (passes 0 to 2)
     - 18,253, 2,892, 2,084, 160, 49, 27 (passes 0 to 5)
   * - detailed route time, threads
     - 1 h 20 min, 13 (slower machine)
     - 2,635 s, 13
   * - final, flow's extraction: setup WNS / TNS, hold WNS (ps); slew misses
     - not recorded
     - -76.0 / -1,972.6, -75.1; 521

24 of the 27 markers lie at x 276 to 277 um, y 205 to 206 um, about 20 um right of the notch's inner
corner, on M2 to M4, and 3 at x 258 um along the notch's left edge (y 209, 265 and 316 um). T28 left
1,136 of its 3,798 markers in the 50 um square at that corner.

The worst setup path on the global route runs from the input ``sw0_rx_tready`` into ``u_port0``: the
input arrives at 1,240.4 ps (its budget counts from the top's flops, 766.3 ps at the launching
register), and the partition's view asks 164.1 ps of setup before its clock pin, which arrives at
1,374.0 ps with 178.9 ps of slew behind its trunk's last buffer.

P37's whole signoff run
-----------------------

``signoff run signoff/llr_port.toml --record`` on P37 first ended in SIGNOFF FAIL, only because
P36's LVS short was gone and its pending row stood with nothing under it. With the partition's rows
rewritten, the run was made again (1,200 s) and ended in SIGNOFF OPEN: 23 checks passed, LVS among
them, and routing, slack, clocks and electrical stay open::

   slack        setup/func/SS -100.2 ps, u_replay_fifo.read_ptr_q[1] to mac_tx_tdata[199], 125 endpoints
                hold/func/FF -77.7 ps, st_rd_data[221] to u_replay_fifo.entry_data[3037], 1,103 endpoints
   clocks       port skew at SS 122.2 ps (at most 50), latest u_replay_fifo.entry_data[3037]
                clock slew at TT 89.5 ps on 6 pins (at most 60), worst u_replay_fifo.entry_data[2381]
   electrical   slew/func/SS 950 pins over 200 ps (worst 457.7 ps)
   routing      2 shorts, index_write_entry[4] at the odd index macro's corner
   ir           0.54% on VDD, 0.32% on VSS

Against P36, the clock slew miss fell from 191.3 ps on 12 pins to 89.5 ps on 6, the route from 7
markers to 2, and the LVS short is gone; setup is 45 ps worse (the global route's repair, above) and
the port skew 18.9 ps worse. The latest port register is now a replay FIFO entry, 122.2 ps after the
mean, where P36's was the skid entry that the new tree stage moved. That entry's gated tree was not
examined further.

The own checks on P37: scan shift of 9 chains passes, hold buffers 6.44% (8,650), SLVT 3.48%. Flat
timing of the partition alone reads -100.2 ps of setup at slow, -78.2 ps of hold at fast and -67.5 ps
at slow; the flat clock tree check reads core_clk at 333.8 ps mean and 455.9 ps latest with 172.7 ps
of skew at SS (133.5 ps at FF), between two replay FIFO entry registers, and the scheduled macro pins
within 12.6 ps of their offsets.

.. figure:: llr_port_p37.png
   :width: 300

   P37's final GDS (``flow/picture.py``).

T35's signoff run and own checks
--------------------------------

``signoff run signoff/llr_top.toml --record`` on T35 (about 58 minutes, the DRC check 3,169 s of it)
ended in SIGNOFF FAIL: 22 checks passed, and electrical failed only on two pending rows that it found
empty (the trunk clone's fanout and the ports without a buffer, both mended by ec470f5), which were
taken off the list after the run had started; routing, DRC, LVS, slack, clocks and levels stay open.
The whole run was repeated with --record once they were removed (the DRC check 3,157 s of it) and
ended in SIGNOFF OPEN, 22 checks passed, with the same figures.
Against T28:

.. list-table::
   :header-rows: 1

   * - Check
     - T28 (on P15)
     - T35 (on P37)
   * - slack: setup at SS
     - -133.4 ps, 209 endpoints
     - -76.0 ps, 92 endpoints (``g_port[0].u_return_link.out_data[96]`` to ``u_port0/st_rd_data[96]``)
   * - slack: hold at FF / TT / SS
     - -87.5 / -66.3 / -32.4 ps
     - -78.9 / -61.8 / -44.6 ps, on the partitions' PCS chain inputs (``scan_in[8]``, ``scan_in[17]``)
   * - electrical: slew misses at SS / TT / FF
     - 504 / 76 / 40
     - 521 / 76 / 47
   * - electrical: fanout, ports without a buffer
     - 1 clone with 68 loads; 1,420 ports
     - pass; pass
   * - lvs: shorts; n-wells without a tap
     - 223; 1,724
     - 6; 1,724 (the command's fault, as before)
   * - clocks: port skew
     - pcs_clk1 80.6 ps
     - pcs_clk1 77.6 ps, pcs_clk3 73.3 ps (against 64 ps); core clock passes
   * - clocks: clock slew at TT
     - 114.3 ps, 98 pins
     - 139.8 ps, 122 pins (``cfg_req_data[76]``)
   * - ir: VDD / VSS
     - 1.48% / 1.45%
     - 1.75% / 1.71% (the M5 to M8 stacks now have 8 rows)
   * - routing: items failing, markers
     - 29 of 32, 3,696
     - 8 of 11, 27, nearly all at x 276 to 277 um, y 205 to 206 um
   * - drc: items failing
     - 13 of 16 (1,614 M6.W.2)
     - 1 of 4: M4.W.3, 158 shapes (T28 had the same 158); source not traced

Lock, size, structure, placement, equiv, crossings, design, grid, bench, coverage, parasitics,
corners, rtl, gatesim, macros, power, ir, exceptions, constrained, sdc, mutants and goals passed.
Levels stays open, since the partition's own run is OPEN, not PASS.

The own checks on T35: scan shift of the top's 44 chains with the partition's passes, hold buffers
2.95% (3,115), SLVT 1.40%, and the four-state simulation of the final netlist (3,000 core cycles, no
unknown control output). Flat timing across both levels reads -112.7 ps of setup at slow (1,904 core
clock endpoints, worst into ``u_port0`` across its edge), -67.5 ps of hold at slow and -71.8 ps at
fast. The flat clock tree check reads core_clk at 646.3 ps mean and 780.1 ps latest (T28: 688.6 and
876.9 ps) with 213.7 ps of skew; 10 of the 16 banks are clocked 20.1 to 35.6 ps earlier than their
-100 ps, the partitions' core clock pins up to 48.7 ps later than planned, and the PCS clock pins of
``u_port0`` and ``u_port1`` about 103 ps late.

.. figure:: llr_top_final.png
   :width: 200

   T35's final GDS (``flow/picture.py``).

Not run, and next
-----------------

- The routed partition is not repaired. The setup repair alone resized 67 cells and added 5
  buffers; the hold repair's 2,702 buffers are what the ECO's route could not absorb. The next ECO to
  try routes every net again from the repaired database's guides, at about a first route's cost, or
  repairs hold with fewer buffers once the replay FIFO's gated trees are late by less.
- The replay FIFO's entry registers stay the latest port registers (122.2 ps after the mean) and the
  ends of the worst skew; their gated trees were not changed this time.
- The top's route markers near the notch's corner, the PCS chain inputs' hold misses at the top, and
  the clock slew at ``cfg_req_data[76]`` were not examined.

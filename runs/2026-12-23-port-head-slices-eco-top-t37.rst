Partition: a pointer copy for each slice of the head word, hold repair before and after routing, and the top on P39
====================================================================================================================

P39's setup miss (-115.0 ps in signoff) runs from ``u_replay_fifo.read_ptr_q[1]`` through a chain of
seven placement buffers into the gated ``mac_tx`` register, and its hold miss (-62.6 ps at FF) lies on
the replay FIFO's entries. This record follows the head select's fix (P40), two hold repairs (P41g on
the global route, P41 on the routed database) and the top's route on P39 (T37). Every figure rests on
the SRAMs' typical-only views: estimates.

Pointer copies for the head word
--------------------------------

In P39's signoff report the read pointer's buffers take 585 ps, from 0.447 ns at the inverter after
the register to 1.032 ns at the last buffer, and one stage alone takes 194 ps of wire:

.. code-block:: text

     24   21.8856    0.0759    0.1940    0.8061 v place6109/Y (BUFx3_ASAP7_75t_SL)
     ...
                                          -0.1150   slack (VIOLATED)

The pointer selects one of 16 entries in each of the 256 bits, so a single register drives a select
input across the whole FIFO. P38's one-hot copies changed the select's logic and overflowed the global
route. P40 keeps the binary select and the logic as they were, and adds eight copies of the 4-bit
pointer, each selecting one 32-bit slice of the head word (``read_slice_ptr_q``, 32 flops kept by a
``keep`` attribute). An assertion checks that the copies equal ``read_ptr_q``. Synthesis kept all 32
(52,075 cells against 51,948), and the testbench, coverage, mutation and equivalence checks pass.

.. list-table::
   :header-rows: 1

   * - Stage (SS; hold at FF)
     - P39 WNS / TNS / hold (ps)
     - P40 WNS / TNS / hold (ps)
   * - placement
     - -2.6 / -2.6 / -0.9
     - -3.5 / -13.0 / -1.4
   * - tree
     - 0.6 / 0.0 / -0.1
     - -0.2 / -0.2 / -13.8
   * - global route (no overflow in either)
     - -85.9 / -2,762.6 / -54.0
     - -21.0 / -598.5 / -61.5
   * - routed, flow's extraction
     - -115.0 / -3,606.2 / -62.6
     - -53.0 / -267.6 / -62.3

P40's detailed route took 3,539 s on twelve threads and left 6 markers, all at the odd index macro's
upper right corner (96.0, 44.1 um), where P39 left 8 of its 9. A first attempt at this route was
killed by the kernel for memory in its seventeenth pass, while the top's signoff ran beside it. It
was started again and gave the same counts pass by pass.

Hold repair on the global route (P41g)
--------------------------------------

A trial repaired hold in the global route's first round with 15 ps to spare and gave a second round to
setup. It inserted 2,782 hold buffers for 6,251 endpoints, the incremental legalization could not
place eight cells (six replay FIFO entry registers and two input buffers, DPL-0036), and a wider
search placed them. The second round's legalization failed the same way on seven cells. The global
route then read -127.9 / -1,194.3 / -107.1 ps, worst ``u_replay_fifo.entry_data[3820]`` into
``mac_tx_tdata[236]``. As in P20, the packed replay FIFO has no room for its hold buffers before
routing. The change was not kept.

Hold, setup and slew repair on the routed database (P41)
--------------------------------------------------------

The ECO stage repairs on the extracted SPEF of the routed database. In P37 the route of the touched
nets alone began further from clean than the first route, and in P39 it stopped on a pin without an
access point (DRT-1231). The stage can now route every net
again from the incremental global route's guides (``eco_route_all``). On P40's routed database:

.. code-block:: text

   eco: before repair, setup -53.0 ps, hold -62.3 ps, 819 slew and 0 capacitance misses
   [INFO RSZ-0038] Inserted 74 buffers in 202 nets.
   [INFO RSZ-0051] Resized 40 instances: 8 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0032] Inserted 1628 hold buffers.
   eco: 1604 nets to route again
   eco: every net routed again, 62603 nets lost their wires

The incremental legalization placed every new cell at its first attempt.

The whole route did not converge as the first route had:

.. list-table::
   :header-rows: 1

   * - Detailed route pass
     - 1
     - 2
     - 3
     - 4
     - 7
     - 10
   * - P40, first route (markers)
     - 29,156
     - 5,682
     - 4,698
     - 597
     - 209
     - 113
   * - P41, after the repair (markers)
     - 34,118
     - 8,833
     - 7,573
     - 2,335
     - 1,244
     - 812

At ten passes it stood seven times as far from clean as the first route, which took 20 more passes
from 113 markers to 6. Falling at that rate, it would have ended near 43, and the stage keeps the
routed database whenever its route leaves more markers than the first, so it was stopped after the
tenth pass. The repair stays off. The router wrote no marker report before its end, so where the
markers lay was not seen. Most hold misses end on the replay FIFO's entry registers, so most of the
new buffers would stand among them; their placement was not checked.

Signoff on P40
--------------

``signoff run signoff/llr_port.toml --record`` on P40 ends in SIGNOFF OPEN with 23 checks passed, as
P39, LVS, DRC and equivalence among them:

.. list-table::
   :header-rows: 1

   * - Figure (signoff's extraction)
     - P39
     - P40
   * - setup WNS at SS (ps), endpoints, TNS (ns)
     - -115.0, 119, 3.68
     - -57.2, 42, 0.35
   * - hold WNS at FF / TT / SS (ps)
     - -62.6 / -57.4 / -47.6
     - -62.3 / -62.6 / -62.3
   * - hold endpoints at FF
     - 785
     - 679
   * - port registers' clock from the mean at SS / TT / FF (ps)
     - 95.2 / 83.7 / 76.0
     - 83.8 / 71.8 / 64.8
   * - clock slew at TT (ps), pins over 60 ps
     - 91.3, 4
     - 89.8, 9
   * - slew misses at SS / TT / FF
     - 958 / 439 / 388
     - 819 / 383 / 329
   * - route markers
     - 9
     - 6
   * - core_clk skew at SS / FF, own check (ps)
     - 146.3 / 109.8
     - 129.1 / 93.9
   * - core_clk insertion mean / latest at SS (ps)
     - 331.3 / 426.5
     - 351.3 / 435.1
   * - scheduled macro pins, worst error at SS (ps)
     - 7.1
     - 15.5 (bitmap read clock)
   * - hold buffers, SLVT share
     - 6.44%, 3.47%
     - 5.74%, 3.61%

The worst setup path is now an input, ``st_rd_data_valid``, into the enable of entry 2's clock gate
(-57.2 ps), and the head select's worst is -53.0 ps on the flow's extraction (``read_slice_ptr_q[28]``
to ``mac_tx_tdata[247]``), where two AO21 and AO32 cells drive 15 to 21 fF with 128 to 247 ps of
slew. The hold misses are where they were, on the replay FIFO's entries behind their gated clocks.
The partition's core grew by 0.162 um in x with the 127 extra cells (126.036 x 126.090 um).

The top on P39 (T37)
--------------------

The top's flow of 498b967 routed T36's global route on P39 to pass 8 in 3,090 s on thirteen threads
(T35: six passes, 2,635 s). The route's markers fell from 18,863 after the first pass to 21 after
the eighth (T35: 27). Its whole signoff run ends in SIGNOFF OPEN with 22 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure (signoff's extraction)
     - T35 on P37
     - T37 on P39
   * - setup WNS at SS (ps), endpoints
     - -76.0, 92
     - -73.3, 99
   * - hold WNS at FF / TT / SS (ps)
     - -78.9 / -61.8 / -44.6
     - -80.3 / -62.4 / -35.3
   * - hold endpoints at FF
     - 76
     - 35
   * - slew misses at SS / TT / FF
     - 521 / 76 / 47
     - 564 / 73 / 39
   * - route markers, shorts in LVS
     - 27, 6
     - 21, 3
   * - PCS port registers' clock from the mean at SS (ps)
     - 77.6 (``pcs_clk1``)
     - 132.7 (``pcs_clk1``, ``g_port[1].u_pcs_reset.sync``)
   * - clock slew at TT (ps), pins over 60 ps
     - 139.8, 122
     - 125.0, 135
   * - M4.W.3 shapes
     - 158
     - 158
   * - hold buffers, SLVT share
     - 2.95%, 1.40%
     - 3.14%, 1.44%

The worst setup path is again the return link into ``u_port0``'s ``st_rd_data`` (bit 83), and the hold
misses are again the partitions' PCS chain inputs (``scan_in[8]`` into ``u_port0``). The n-well item
reads 1,724 wells without a tap, as on every top since T25. The scan shift passes on all 44 chains.

The routing check's rule tile 13-1 was killed by the kernel for memory (``openroad exited with -9``)
while the partition's detailed route ran beside it, so that item of T37's signoff is an error, not a
result. The check was run again on its own (``signoff run signoff/llr_top.toml --only routing``,
1,592 s): 7 of its 10 items fail on the route's 21 markers, 4 shorts and 5 M2 spacing markers among
them, and 15 of the markers stand at x 277 to 278 um, y 205.6 to 206.1 um, right of the notch's inner
corner, 5 on M2 along the notch's left edge at x 258 um and one on M3 at (149, 557) um (nets ``net17770``, ``net72064``, ``net72581``).

Mutation check
--------------

The control draw had one survivor in every run so far: ``!rd_request`` stuck at 1 in the inbound PCS
crossing's ``rd_run``. Its effect at the pins is one more control word leaving the crossing in the
cycle before the core side enters reset, after a PCS reset pin falls. The ``reset_pcs`` run now sweeps
40 PCS resets on every port at growing leads after a word that fails its CRC, and
``CTL_CRC_ERRORS`` must or must not count the word by the crossing's latency. A hand copy of the
mutant fails that run, and the control draw now catches 20 of 20 (95% before).

The remaining survivor of the full draw, ``replay_bytes[0]`` stuck at 1 in ``llr_tx_mux.sv`` line
128, sits in the byte-enable comparator of byte 14 (``4'he <= replay_bytes``). For a 5-bit count, the
comparison with 14 does not depend on bit 0, so the mutant changes nothing. signoff's proof of it ran
out of time, so it stands as a survivor (29 of 30 caught, at least 85% required). The same change in
byte 15's comparator fails ``dr_replay``.

The top on P40 (T38)
--------------------

The top's flow ran again on P40's views. Its floorplan follows the partition's abstract, 0.162 um
wider, to 393.120 x 765.180 um. The tree stage read -29.7 / -161.1 / -3.0 ps and the global route
-72.7 / -640.6 / -18.3 ps with no overflow (T36 on P39: -82.8 / -653.8 / -10.7 ps). Its detailed
route left no marker after eight passes (19,172, 3,251, 2,196, 91, 39, 27, 27, 0), the first top
route without one. On the flow's extraction it reads -116.5 / -4,657.1 / -68.0 ps with 495 slew
misses (T37: -73.3 ps, -75.8 ps, 564). The worst path is new: the bank write data register
``g_port[1].u_bank_ctrl.bank_wdata[14]`` reaches bank 2's ``wd_in[14]`` through eight placement
buffers of 37 to 100 ps each, against the bank's clock, which is 100 ps early by its schedule. Where
that register stands against its banks was not examined. T38 was not signed off in this session.

Not run or not examined
-----------------------

- Why the odd index macro's upper right corner keeps the partition's last route markers. The macro
  is mirrored (MY), so its pin edge is its right edge, at x 96.056 um, and its top edge is at y
  44.16 um. P40's shorts are wires on M2 and M3 that overlap the macro's obstruction by 7 to 50 nm
  within 0.1 um of that corner, and one M4 wire beside the pin edge at y 43.45 um.
- Why the legalization after P41g's hold repair raised the global route's hold miss to -107.1 ps.
- The top's signoff on P40 (T38), and the placement of its bank write data registers.

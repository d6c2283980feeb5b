Top: the bank write registers in their channel, a repair of the routed top, and two partition tree trials
==========================================================================================================

The top routed on P40 (T38) had no route marker left, and its whole signoff run is recorded here.
Its worst setup path starts at a bank write data register far from its banks, and the partition's
hold misses lie on the replay FIFO's gated entries. This record follows T38's signoff, two trials on
the partition's gated trees (P42 and P43, neither kept) and the top routed with its bank write
registers placed in their channel (T39). Every figure rests on the SRAMs' typical-only views:
estimates.

T38 signoff
-----------

The whole run ends in SIGNOFF FAIL with 21 checks passed. Routing and the LVS shorts pass for the
first time at the top, so their pending rows were removed. The failures are those two rows, which
nothing fails under any more, and the gate-level bench:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 406 s
           fail synth/test=smoke: fails from seed1, seed2, seed3: %Error: llr_replay_fifo.sv:130: Assertion
           failed in llr_tb.dut.u_u_port0.u_replay_fifo: replay head pointer copies disagree

The top's gate-level bench simulates the partition from its RTL, with random power-up values. The
assertion added with the pointer copies (P40) checks them in every cycle after ``rst_n`` rises, and
the partition's synchronized reset can be high for the first cycles before the reset has reached the
copies. The assertion is now simulation-only and starts once a reset has set the copies. Signoff's
gatesim alone on T38's netlists then passed 24 of 24 (218 s), and the RTL bench and coverage pass.
The whole run was not repeated for this, since the change moves the synthesized names and restarts
the partition's flow.

.. list-table::
   :header-rows: 1

   * - Item
     - T37 on P39
     - T38 on P40
   * - setup at SS (ps, endpoints)
     - -73.3, 99
     - -116.5, 224
   * - hold at FF / TT / SS (ps)
     - -80.3 / -62.4 / -35.3
     - -68.7 / -49.8 / -40.3
   * - slew misses at SS / TT / FF
     - 564 / 73 / 39
     - 495 / 75 / 27
   * - route markers, LVS shorts
     - 21, 3
     - 0, 0
   * - M4.W.3 shapes
     - 158
     - 160
   * - flat setup / hold slow / hold fast (ps)
     - -114.3 / -46.5 / -65.7
     - -116.5 / -59.7 / -63.7
   * - core_clk insertion mean / latest, skew (ps)
     - 641.6 / 801.0, 165.0
     - 641.8 / 789.5, 150.2

Hold buffers are 2.77% of the top's cell area, SLVT 1.39% of its cells, and the scan shift passes on
44 chains.

The worst setup path runs from port 1's write data register through eight placement buffers into
bank 2, whose clock the schedule brings 100 ps early:

.. code-block:: text

                      0.0468    0.0128    0.7454 ^ g_port[1].u_bank_ctrl.bank_wdata[14]$_DFF_P_/CLK
       1   18.3415    0.0306    0.0374    0.8973 v place49823/Y (BUFx6f_ASAP7_75t_L)
       ...
       1    5.3766    0.0330    0.0995    1.5064 v place49816/Y (BUFx2_ASAP7_75t_L)
                      0.0248    0.0006    1.5070 v g_port[1].u_bank_ctrl.g_bank[2].u_bank.u_ram/wd_in[14]
                      0.0257    0.0055    1.4705 ^ g_port[1].u_bank_ctrl.g_bank[2].u_bank.u_ram/clk
                                         -0.1165   slack (VIOLATED)

Each bit of the register drives the same pin of the port's four banks, which face one channel. On
T38's final database port 1's 256 registers stood at y 299 to 568 um, beside u_port1, and the banks
at y 6.5 to 187.7 um. Port 2's stood at y 169 to 349 um. The register sits between one net from the
partition and one to the banks, so its wire length changes little anywhere on the line between them.

A clock gate for each slice of a FIFO entry (P42)
-------------------------------------------------

In P40's flat timing at FF, 520 of the 698 hold misses end on replay FIFO entry registers. One clock
gate drove each entry's 256 registers, which P40's final database spreads over about 67 by 97 um,
while the registers of one 32-bit slice of an entry mostly lie within 20 to 30 um (the last slice
within 67 by 27 um). The branch nets
of the gated trees took the wire delay:

.. code-block:: text

     6   47.4356    0.0167    0.0237    0.1773 ^ clkbuf_1_0__f_u_replay_fifo.g_entry[1].u_gate.gclk/Y
    18   20.1783    0.0255    0.0943    0.2717 ^ clkbuf_leaf_13_u_replay_fifo.g_entry[1].u_gate.gclk/Y
                    0.0271    0.0035    0.2752 ^ u_replay_fifo.entry_data[3793]$_DFF_P_/CLK

P42 gave each slice of an entry its own gate (128 gates in place of 16) in the RTL. The bench,
coverage and mutants passed. On the global route the whole tree came out later (405.4 ps mean at the
flops against 382.1, latest 504.3 against 473.4 ps) and the FIFO entries spread from 367.4 to
484.0 ps, so the entries gained nothing. The global route overflowed on 118 edges (M2 74, M4 35), and
setup read -75.0 ps (read pointer into ``mac_tx_tkeep`` through the head's byte count). The flow went
on into the detailed route, which was stopped after five passes at 5,069 markers (P40: 261 after
five). The RTL change was not kept.

Buffers at the tree's branch points (P43)
-----------------------------------------

P43 ran P40's placement again from the tree stage with the builder's buffers at the end of branches
longer than 30 um (``-branching_point_buffers_distance``). The tree stage needed fewer hold buffers
(5,148 against 7,654), but on the global route the flops' clock came 448.8 ps on average (latest
536.0 ps), 67 ps later than P40, with the FIFO entries from 426.5 to 536.0 ps, and the route
overflowed on 38 edges (-33.2 / -764.6 / -57.8 ps). Not kept.

The cause of the late FIFO entries is therefore still open. A branch net of entry 1's gate on P40's
final database runs from (99, 35) um to six leaf buffers between (67, 9) and (118, 39) um, which at
the platform's 20 ohm a micron of M4 and M5 does not account for 70 ps; the extraction of that net
was not examined.

The bank write registers in their channel (T39)
-----------------------------------------------

Global placement now places each bank write data register, and the inverter between it and the
banks, at the mean of the four bank pins that it drives, and holds them there while the rest is
placed, so that the placer's buffers go on the register's input side. The 2,048 cells land in the
four bank channels at y 93.4 to 131.5 um after legalization.

.. list-table::
   :header-rows: 1

   * - Stage (SS; hold at FF)
     - T38 WNS / TNS / hold (ps)
     - T39 WNS / TNS / hold (ps)
   * - placement
     - 55.9 / 0.0 / -
     - 83.1 / 0.0 / -
   * - tree
     - -29.7 / -161.1 / -3.0
     - -26.5 / -80.1 / -7.9
   * - global route (no overflow in either)
     - -72.7 / -640.6 / -18.3
     - -52.2 / -366.7 / -9.9

No bank write path is among the global route's worst. They are the switch and MAC inputs into the
partitions (``sw1_rx_tready`` into u_port1, -52.2 ps).

The detailed route ran eight passes in 3,122 s on thirteen threads and left 6 markers (18,412 after
the first pass), all at x 278 um, y 206 to 207 um beside the notch's inner corner, between port 0's
PCS transmit data and VDD, one of them an M2 short. On the flow's extraction the routed top read
-67.9 / -981.9 / -51.0 ps with 738 slew misses (T38: -116.5 / -4,657.1 / -68.0 ps, 495). The worst
path is now u_port0's ``mac_tx_tdata[82]`` into port 0's write link middle stage.

Repair of the routed top
------------------------

The ECO stage's repair was switched on for the top, since its route was nearly clean and its rows are
8% used. Its slew repair inserted 551 buffers in 538 nets, and the setup repair stopped at its first
move:

.. code-block:: text

   [INFO RSZ-0038] Inserted 551 buffers in 538 nets.
   [INFO RSZ-0094] Found 49 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The first move of that repair removes buffers, which asks the incremental global route for the
merged net's segments. Keeping buffers (``-skip_buffer_removal``, as the global route's own repair
does) is the next thing to try; it was not run, and the repair is off again, so T39's routed
database stands.

A rerun of the top's later stages in this session first rebuilt the partition's synthesis, because
the assertion change had altered the RTL's content. It was stopped at the partition's global
placement, the partition's earlier checkpoints were put back from a copy of P40's, and the top's
stages from the ECO on ran with the earlier RTL in the working tree. The top's synthesized netlist
is the same with either RTL.

T39 signoff
-----------

The whole run (2,728 s on eight jobs) ends in SIGNOFF FAIL with 21 checks passed; gatesim passes all
24 items.

.. list-table::
   :header-rows: 1

   * - Item
     - T38 on P40
     - T39 on P40
   * - setup at SS (ps, endpoints, total)
     - -116.5, 224, 4.54 ns
     - -67.9, 40, 0.95 ns
   * - hold at FF / TT / SS (ps)
     - -68.7 / -49.8 / -40.3
     - -51.5 / -24.9 / -16.5
   * - slew misses at SS / TT / FF
     - 495 / 75 / 27
     - 738 / 128 / 63
   * - route markers, LVS shorts
     - 0, 0
     - 6, 1
   * - DRC items failing
     - M4.W.3 (160)
     - M4.W.3 (158), M4.S.1 (2, at a marker)
   * - PCS port skew at SS (worst clock)
     - 92.6 ps (pcs_clk1)
     - 154.3 ps (pcs_clk0)
   * - flat setup / hold slow / hold fast (ps)
     - -116.5 / -59.7 / -63.7
     - -91.0 / -59.7 / -63.6
   * - core_clk insertion mean / latest, skew (ps)
     - 641.8 / 789.5, 150.2
     - 635.8 / 788.9, 163.1
   * - banks off their offset by over 20 ps
     - 9 of 16
     - 2 of 16
   * - hold buffers, SLVT
     - 2.77%, 1.39%
     - 2.34%, 1.45%

The setup miss is now the write link's middle stage of port 0, fed from u_port0's ``mac_tx`` outputs.
The slew misses grew, and the worst now stand on PCS transmit registers at the notch
(``pcs2_ctl_tx_data[56]``, 324.4 ps). The six markers, the LVS short and the M4.S.1 shapes are one
spot beside the notch's inner corner, where the PCS transmit data of port 0 pass the VDD grid. The
flat hold misses at fast are mostly inside the partitions, as in P40 alone. IR drop reads 1.75% on
VDD and 1.70% on VSS (estimates).

The routed top's picture is ``runs/llr_top_final.png`` (T39); T38's is ``runs/llr_top_t38.png``.

Not run: the repair of T39's routed database with buffers kept, and a detailed route with more passes
around the notch's corner.

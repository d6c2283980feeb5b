# Huemul-LLR

Huemul-LLR is the link-level retry block for four 200G ports of a scale-out switch. Every frame that
the switch sends on a port is numbered, kept in a replay store and passed to the MAC. The far end
acknowledges frames with a cumulative ACK and asks for lost ones with NACK ranges, carried as 64-bit
control words on the PCS. Received frames are accepted in any order inside a 2,048-frame window,
delivered once, and gaps are NACKed again when their timers expire. The block is built in ASAP7 at
1.0 GHz as one top level, `llr_top`, which places one hardened partition, `llr_port`, four times,
with 28 SRAM macros in all.

![Routed top level](runs/llr_top_final.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface
(ports, registers, formats and ordering rules), integration notes, timing budgets, the floorplans of
both levels, the model checking and the design review.

## Status

The design is **not signed off**. Both levels are routed and streamed to GDS: the partition,
`llr_port`, as P40 with the flow of commit 6bc69c2, and the top, `llr_top`, as T39 on P40 with the
flow of 83472a0. The figures come from the runs recorded in [runs/](runs/runs.rst), each named there
with the commit of its flow, and every miss is listed in `signoff/pending`. Figures that rest on the
SRAMs' typical-only Liberty are estimates.

The partition's whole `signoff run` (P40, recorded in `runs/signoff.csv`) ends in SIGNOFF OPEN: 23
checks pass, LVS and DRC among them, and routing (6 markers, all at an index macro's corner), slack
(-57.2 ps setup on 42 endpoints, -62.3 ps hold at FF), clocks (port skew 83.8 ps against 50 ps,
clock slew 89.8 ps against 60 ps at TT) and electrical (819 slew misses) stay open. Most hold misses
end on replay FIFO entry registers, whose gated clocks come up to about 65 ps later on the routed
partition than the tree stage estimates (P40). Two changes tried against that were not kept: a clock
gate for each 32-bit slice of an entry (P42) and the tree builder's buffers at branch points (P43).
Both made the whole tree later on the global route and overflowed it. The routed database is not
repaired.

The top's global placement now holds each bank write data register between the four bank pins that
it drives, which took T38's worst path (-116.5 ps, a register 110 to 380 um above its banks) out of
the report. The repair of the routed top stopped with a router error (GRT-0703) at its first setup
move and is off. The records "Top: the bank write registers in their channel, a repair of the routed
top, and two partition tree trials" and "Partition: a pointer copy for each slice of the head word,
hold repair before and after routing, and the top on P39" have the figures, and the table below
gives P40's and T39's where they were measured.

The top's whole `signoff run` on T39 ends in SIGNOFF FAIL: 21 checks pass, gatesim among them. It
fails routing and LVS on the 6 markers that the detailed route left beside the notch's inner corner
(one M2 short), and the gatesim row of the pending list, which nothing fails under any more. DRC
(M4.W.3, 158 shapes, and M4.S.1 at the same marker), slack (setup -67.9 ps on 40 endpoints, hold
-51.5 ps at FF), clocks (pcs_clk0's port skew 154.3 ps against 64 ps, clock slew 154.9 ps at TT),
electrical (738 slew misses) and levels stay open, and the n-well item stays a 'tool:' row.

The M4.W.3 shapes that the top's DRC finds lie inside the partitions, over their index macros, where
the partition's grid drops a via4_5_216_96 via from its M5 straps onto the macros' M4 power pins. The
partition's own DRC item passes on the windows that its run drew. The grid is not changed yet.

The mutation check's survivors: the control draw now catches 20 of 20, since the PCS reset run
sweeps resets around a failing control word. The full draw leaves one of 30, `replay_bytes[0]` stuck
at 1 in the byte-enable comparator of byte 14 in `llr_tx_mux.sv`. That comparison of a 5-bit count
with 14 does not depend on bit 0, so the mutant changes nothing, but the command's proof of it ran
out of time and it is counted as a survivor.

RTL freeze: the RTL was frozen at commit 1628d15. Two changes have been made since. The pointer
copies of the replay FIFO's head word (commit b95a212, run P40) have their reason from the
partition's setup report. A first try from the same report, one-hot copies of the pointer (run P38),
overflowed the global route and was reverted, as was a clock gate for each 32-bit slice of the
FIFO's entries, tried from the partition's hold report (run P42). The copies' assertion now waits
for the first reset, because the top's gate-level bench failed on it from random power-up values
(run T38); the change is outside synthesis. An RTL change needs a reason from a report, a review
finding or a failing test.

| Target (the specification's) | Measured | Where |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | partition: -57.2 ps in signoff on the routed partition, 42 endpoints (P40; P39: -115.0 ps); top: -67.9 ps in signoff on the routed top, 40 endpoints (T39 on P40; T38: -116.5 ps); flat across both levels -91.0 ps, 591 endpoints (T39 with P40) | signoff, `make flat-timing`, estimates |
| Hold at SS and FF | partition: -62.3 ps at FF and at SS in signoff (P40; P39: -62.6 and -47.6 ps), no repair after the tree; top: -51.5 ps at FF and -16.5 ps at SS in signoff (T39; T38: -68.7 and -40.3 ps), at FF on the partitions' PCS chain inputs (`scan_in[8]`); flat -59.7 ps at slow and -63.6 ps at fast (T39 with P40) | signoff, `make flat-timing`, estimates |
| core_clk insertion at most 600 ps, skew at most 100 ps | partition: 351.3 ps mean, 435.1 ps latest, skew 129.1 ps at SS on the routed partition (P40; P39: 331.3, 426.5 and 146.3 ps); top: 635.8 ps mean, 736.8 ps latest, skew 163.1 ps at SS, flat through both levels on the routed top (T39 with P40; T38: 641.8, 737.4 and 150.2 ps) | `make clock-tree` on signoff's extraction of P40 and T39 |
| Scheduled SRAM offsets at most 150 ps, within 20 ps | partition: within 15.5 ps on the routed partition (P40, index macros -84.6 to -81.9 ps against -80 ps, bitmap read clock -64.5 ps against -80 ps); top: on the routed top 2 of 16 banks 21.4 and 26.5 ps earlier than -100 ps, three partitions' core clock pins 25.9 to 52.7 ps late and three PCS clock pins 34.7 to 79.2 ps late (T39 with P40) | own clock tree check |
| Hold buffers under 8% of cell area (partition), 10% (top) | Not judged while hold is open, because closing hold adds buffers. Partition: 5.74%, 7,654 buffers, measured on P40's final database, with hold open by 62.3 ps at FF; top: 2.34%, 2,505 buffers, measured on T39's final database, with hold open by 51.5 ps at FF in signoff and 63.6 ps flat | `make hold-buffers-port hold-buffers-top` on each level's final database, after `make flat-timing` gives its hold slack |
| SLVT at most 28% of cells | partition: 3.61% (final database of P40); top: 1.45% (T39) | `make slvt-port slvt-top` on the same databases |
| Static IR drop at most 3% (1% partition, 2% top) | partition: 0.54% on VDD, 0.32% on VSS (P40, estimate); top: 1.75% on VDD, 1.70% on VSS (T39, estimate) | signoff ir |
| Port throughput at least 100% (`port_beats_pct`) | 100.00 | testbench, workload run |
| NACK to MAC at most 16 cycles (`nack_to_mac_cycles`) | 14 (13 by the latency table) | testbench, workload run |
| No control output unknown after reset (four-state simulation) | passes on the RTL | `make xcheck` |
| Scan shift through every chain | passes: the partition's 9 chains on its final netlist (P40), the top's 44 on its final netlist with the partition's (T39) | `make scan-port scan-top` |
| Partition about 25,000 cells, top about 16,000 | partition 52,075 synthesized (13,727 flops), top 28,047 (8,804 flops) | synthesis, signoff size |

Measured outline of each level:

| Level | Die (um) | Core (um) | Notes |
|---|---|---|---|
| `llr_port` | 128.196 x 128.250 | 126.036 x 126.090 | 54.0% starting utilization (P40) |
| `llr_top` | 393.120 x 765.180 | | L shape: notch of 134.946 x 557.280 um at the upper right, 25.0% of the die (T38 and T39, on P40's outline) |

The partition is about twice the planned size. It holds about 13,700 flops against the plan's 6,600:
the 16-beat replay FIFO, the 8-beat `sw_rx` FIFO and the receive tracker's delay line are 256 bits
wide. `GAP_TIMERS` is at its planned 16; the timers are a few hundred cells, so no value from 8 to 32
brings the partition near 25,000. Its core is therefore 126 x 126 um, not 95 x 95 um, and the top's
outline grew with it.

The partition's detailed route (P15) stops after 30 passes with 15 markers, ten of them at the upper
right corner of an index macro, after 3 hours 21 minutes on twelve threads. Its first whole `signoff
run` ends in SIGNOFF FAIL: it passes 21 checks (among them bench, coverage, mutants, gatesim, equiv,
crossings, grid, power, IR, DRC, sdc, constrained and exceptions) and misses setup by 84.1 ps, hold by
64.1 ps at FF, the 200 ps slew limit on 519 pins, the port registers' clock skew (107.7 ps against 50
ps), the routing check on the router's 15 markers and LVS on two of them (shorts). Its structure miss,
16 unread write-data bits, is now listed in the configuration with its reason. The own checks on its
final netlist pass scan shift, hold-buffer area (6.50%) and SLVT share (3.49%); flat timing and the
clock tree check miss (skew 158.6 ps at SS). The record "Partition: routed database, GDS and the first
whole signoff run" has the figures, and `signoff/pending` lists every miss.

The flow had read P15's routed partition as met because its extraction annotated only one corner;
it now reads each corner from the SPEF and agrees with signoff. A repair of that database on the
extracted SPEF (81 slew buffers, setup to +10.1 ps, 2,189 hold buffers) took ten minutes, but its
detailed route started over at 22,733 markers and was stopped. A hold repair on the global route
instead (P20) broke setup (-141.7 ps), because the new buffers landed far from their pins beside the
packed replay FIFO. Most of the hold misses come from the FIFO entries' clock, which arrives up to
107.7 ps after the mean, so the tree is the next fix. The shift mode's reset paths are gone: the reset
pins are held deasserted through the shift, as the tester holds them. The record "Partition: extracted
timing at every corner and the repair on the routed database" has the runs (P16 to P20).

Seven changes to the tree stage were timed on a global route of P15's placement (P25 to P33). One is
kept, a buffer every 25 um of tree segment, which took setup on that route from -105.7 ps to -37.9 ps
(P26). The changes to the replay FIFO's gated trees themselves (cloned gates, long-wire buffers,
branch point buffers, split branch nets, smaller leaf clusters, upper clock layers) left the latest
entry no more than 11 ps earlier than P26's, and most of them later, because any clock net inside the
packed FIFO is routed around its cells. The record "Partition clock: the replay FIFO's gated trees"
has the figures. The partition was routed again later as P36 and P37 (see Status).

The top's clock tree hangs every bank and partition clock pin within 10 ps of its target on the
tree stage's estimates. Each partition's clock pins and each bank's get a trunk of buffers of their
own from the port, because they lie beyond reach of the flops' trees. The tree stage marks every net
of the clock networks as a clock net, and the top routes the clock nets above the leaves on M5 to M7.
Before that, the scripts' own trunk buffers drove signal nets, which were routed on M2 and M3 and
timed with the signal wire, and the routed PCS clock pins came out up to 206 ps late (T25). Soft
placement blockages over the channels between partitions keep the configuration decoder out of the
channels' right ends, where the global route had overflowed on 291 to 399 edges. With both changes
the global route has no overflow and reads -34.6 ps of setup after its repair (T28). The core
clock's insertion stays over the target: the top's flops are delayed to the partitions' flops, which
are clocked 308 ps after the partitions' clock pins, and those pins lie up to 630 um from the port.

The top was routed again on that global route (T28): three passes in 1 hour 20 minutes on thirteen
threads left 3,798 markers (T25: 5,683 in 2 hours 8 minutes), most of them at the notch's lower left
corner, where the PCS edge registers stand beside their pins. The routed database is not repaired (a
repair of a routed database made the partition's route start over), and reads -133.4 ps of setup,
-87.5 ps of hold at FF and 504 slew misses in signoff (T25: -238.9 ps, -174.1 ps and 955). The GDS
stream and its check pass. Its whole `signoff run` (T28, 3,568 s) passes lock, size, structure,
design, equiv, crossings, placement, bench, coverage, grid, rtl, gatesim, parasitics, corners, macros,
power, mutants, IR (1.48% on VDD), exceptions, constrained, sdc and goals. Electrical fails on 1,420
ports that meet logic with no buffer (the partitions' feed-through ports, a miss that had no pending
row until this run), and record on a pending row that the run itself cleared by recording its
figures. Routing (3,696 violations), DRC (13 of 16 rules, many of the M6 width markers on the grid's
M5 strap pitch), LVS (223 shorts, and the n-well item below), slack, clocks (PCS clock 1's port
registers, clock slew) and levels (the partition's own run fails) stay open. The LVS well item is a
fault of the command: 1,724 n-wells without a tap are the four partitions' 431 n-wells each, since the
check sees the wells inside a hardened block but not its taps. It was tried again with signoff 1.6d
with the same result, and the partition's own well check, which passed in P15, stands in.
Flat through both levels the routed top reads -182.4 ps of setup and -62.5 ps of hold, and its core
clock 688.6 ps of mean insertion with 206.5 ps of skew. The records "Top: the first detailed route,
GDS and whole signoff run" (T25) and "Top: clock nets on the upper layers, and the channels kept
free" (T26 to T30) have the figures.

Trials with the core clock port in the column's middle channel (T17 to T19) cut the hold buffers to
a third and cleared the hold miss, but the insertion stayed at 634 to 734 ps and the banks' offsets
missed; the record "Top clock: the core clock port in the column's middle channel" explains why.

## Tools

The project needs the installed EDA tools of the build machine: Yosys (with `read_slang`), OpenROAD
and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Sign-off is the installed `signoff` command, configured in `signoff/` for each level;
the limits in `signoff/*.limits.toml` are the specification's and are not edited. `make model` needs
`rumur` (Debian package) and a C compiler.

## Build and test

The test command, which continuous integration runs through `.ci/run`, is:

    make ci

It lints the RTL, runs the testbench of both levels through `signoff run --only lock,design,bench`
(with mutants and coverage at the top), takes the partition through global placement and chain
stitching, holds that database and the flow settings to the floorplan and scan rules, holds the
partition's supply grid and macros to theirs (each check also shown failing on its bad inputs), runs
`signoff run --early` on the placed partition and the synthesized top, the four-state reset check and
the reference model's tests. On a clean clone with an empty home folder it took 14 minutes 27
seconds on the 15-core build machine at this landing, while the top's detailed route ran beside it,
most of it in the bench with mutants beside the partition's global placement.

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of both levels |
| `make bench` | testbench on the RTL through `signoff` |
| `make mutants` | testbench against mutants of the RTL |
| `make test-model` | tests of the Python reference model |
| `make model` | Murphi models of the protocol and the scan pipeline (outside CI, about 5 minutes) |
| `make synth` | synthesis of both levels |
| `make place` | both levels through placement |
| `make cts-port route-port final-port` | the partition's clock tree, routing and final database |
| `make cts-top route-top final-top` | the same for the top |
| `make gds-port gds-top` | GDS of each level, checked against its DEF (`gds-bad` shows the check failing) |
| `make views` | hand-off views of both levels in `build/views`: GDS, LEF, Liberty at SS, TT and FF (written without the SDC's drivers), netlist, SPEF, SDC |
| `make signoff` | every level from the RTL to GDS, its whole `signoff run`, then the own checks (hours) |
| `make early` | `signoff --early` on the placed partition and the synthesized top |
| `make xcheck` | four-state simulation: no control output unknown after each reset (`xcheck-bad` shows it failing) |
| `make scan-port scan-top` | scan shift simulation through every chain of a level's final netlist (`scan-bad`) |
| `make flat-timing clock-tree` | flat timing and the clock tree table in sta, across both levels, on signoff's netlists and parasitics (`timing-bad`) |
| `make slvt-port slvt-top` | SLVT share of cells on a level's final database |
| `make hold-buffers-port hold-buffers-top` | hold-buffer area share on a level's final database |
| `make grid` | supply connectivity and macro legality (`grid-bad`) |
| `make check-floorplan` | floorplan and scan rules on the placed partition, and on bad inputs |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/macros/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with their settings |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `doc/` | specification (reStructuredText) |
| `tests/` | model tests and test inputs (`tests/cases/`) |
| `runs/` | run table and run records |

# Huemul-LLR

Huemul-LLR is the link-level retry block for four 200G ports of a scale-out switch. Every frame that
the switch sends on a port is numbered, kept in a replay store and passed to the MAC. The far end
acknowledges frames with a cumulative ACK and asks for lost ones with NACK ranges, carried as 64-bit
control words on the PCS. Received frames are accepted in any order inside a 2,048-frame window,
delivered once, and gaps are NACKed again when their timers expire. The block is built in ASAP7 at
1.0 GHz as one top level, `llr_top`, which places one hardened partition, `llr_port`, four times,
with 28 SRAM macros in all.

![Routed top level](runs/llr_top_t42.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface
(ports, registers, formats and ordering rules), integration notes, timing budgets, the floorplans of
both levels, the model checking and the design review.

## Status

The design is **not signed off**. Both levels are laid out on the current RTL with the flow of commit
60e3300: the partition as run P58 and the top as run T42 on it. The figures below are theirs. The partition's whole `signoff run` ended in SIGNOFF FAIL with 21
checks passed. The top's whole run ended in SIGNOFF FAIL with 21 checks passed, and failed also on the IR and clock
rows of the previous layout, which it no longer needs and which are removed. `signoff/pending` lists
every miss with its figure, and the record "Both levels again: a routing band above the index macros,
buffered gated clock branches and hold repair on the global route" gives the causes. Figures that
rest on the SRAMs' typical-only Liberty are estimates.

In the partition, a band free of cells beyond each macro's inner edge gives the wires that pass the
index macros room, and the detailed route leaves 2 markers against the odd index macro's edge, which
LVS and DRC do not see. Long clock wires of the gated trees are buffered and hold is repaired again on
the global route, so the partition's hold is met at SS and misses by 1.8 and 3.4 ps at TT and FF. Its
worst setup path (-80.7 ps) is the configuration response input behind one of those hold cells. The
replay FIFO entries whose clock leaves lie beyond the index macros still arrive late, which keeps the
core clock's port skew at 122.0 ps.

T42 was laid out on P58's tree-stage timing views (`ABSTRACT_SOURCE=cts`), so that the top could start
ahead of the partition's routing, and signed off with P58's final views. A `make` from a clean checkout
lays the top out on the final views. The top's signal slew misses fall to 63, 3 and 1 pins at SS, TT and
FF. Its worst setup paths (-286.5 ps) end at u_port0's store read data inputs, whose setup in P58's
timing view grew by 278 ps with two hold cells in the partition, and its hold misses by 27.9, 32.4 and
43.8 ps at SS, TT and FF.

The n-well item of the top's LVS stays a 'tool:' row: the command counts the hardened partition's wells
but not its taps, and the partition's own well check stands in.

The partition's mutation check catches 27 of 30 (90%, limit 85%). The three survivors cannot be seen at
the ports: a counter's saturation flag needs 2^32 frames, a replay FIFO entry whose inverted gate clock
captures the same held data, and the bitmap's write enable at 1 writes an all-zero mask. The top's one
survivor forces bit 0 of `replay_bytes` to 1 in the comparison that sets bit 14 of a replay beat's
tkeep (`14 <= replay_bytes`), which gives the same result for an even bound, as a Yosys SAT proof on
that comparison shows.

RTL freeze: the RTL was frozen at commit 1628d15. The changes since then each have a reason from a
report or a failing test: the pointer copies of the replay FIFO's head word (b95a212, the partition's
setup report), the simulation-only wait of their assertion (b4e1eeb, the top's gate-level bench), four
mends with their bench tests (merge commits 9060a7b, 54035dd and 21c88e1), and the replay queue that
takes every number of a NACK word (9575cbc, with the `nack_queue` test of e73a811, which fails on the
RTL before it).

| Target (the specification's) | Measured | Where |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | partition: -80.7 ps in signoff on the routed partition, 203 endpoints, the configuration response input behind a hold cell (P58); top: -286.5 ps, 78 endpoints, store read data into u_port0 behind the partition's hold cells (T42); flat across both levels -368.0 ps (T42 with P58) | signoff, `make flat-timing`, estimates |
| Hold at SS and FF | partition: passes at SS, -3.4 ps at FF in signoff (P58), one scan chain step between replay FIFO entries; top: -27.9 ps at SS, -43.8 ps at FF (T42); flat -39.8 ps at slow and -45.6 ps at fast (T42 with P58) | signoff, `make flat-timing`, estimates |
| core_clk insertion at most 600 ps, skew at most 100 ps | partition: 328.4 ps mean, 480.1 ps latest, skew 168.1 ps at SS (P58); top: 690.2 ps mean, 875.1 ps latest, skew 192.7 ps at SS, flat through both levels (T42 with P58) | `make clock-tree` |
| Scheduled SRAM offsets at most 150 ps, within 20 ps | partition: all three macro groups within 5.5 ps of -80 ps and 0 ps (P58); top: six banks 24.6 to 31.5 ps early against -100 ps, u_port0's core clock pin 32.0 ps early, the PCS clock pins of u_port0, u_port1 and u_port2 92.5, 67.1 and 32.5 ps late (T42) | own clock tree check |
| Hold buffers under 8% of cell area (partition), 10% (top) | Not judged while hold is open, because closing hold adds buffers. Partition: 4.98%, 5,441 buffers, on P58's final database, hold open by 3.4 ps; top: 8.35%, 7,251 buffers, on T42's, hold open by 45.6 ps flat | `make hold-buffers-port hold-buffers-top` after `make flat-timing` |
| SLVT at most 28% of cells | partition: 5.86% (P58); top: 1.53% (T42) | `make slvt-port slvt-top` |
| Static IR drop at most 3% (1% partition, 2% top) | partition: 0.57% (P58, estimate); top: 1.46% on VDD, 1.28% on VSS (T42, estimate) | signoff ir |
| Port throughput at least 100% (`port_beats_pct`) | 100.00 | testbench, workload run |
| NACK to MAC at most 16 cycles (`nack_to_mac_cycles`) | 14 (13 by the latency table) | testbench, workload run |
| No control output unknown after reset (four-state simulation) | passes on the RTL and on the top's netlist (T42) | `make xcheck`, `make xcheck-netlist` |
| Scan shift through every chain | passes: the partition's 9 chains (P58), the top's 44 with the partition's (T42) | `make scan-port scan-top` |
| Partition about 25,000 cells, top about 16,000 | partition 61,669 synthesized (13,878 flops); top 27,955 (8,788 flops) | synthesis, signoff size |

Measured outline of each level:

| Level | Die (um) | Core (um) | Notes |
|---|---|---|---|
| `llr_port` | 136.350 x 136.350 | 134.190 x 134.190 | 54.0% starting utilization (P58) |
| `llr_top` | 402.840 x 792.720 | | L shape: notch of 136.512 x 584.820 um at the upper right, 25.0% of the die (T42, on P58's outline, the same as P57's) |

The partition is about twice the planned size. It holds about 13,900 flops against the plan's 6,600:
the 16-beat replay FIFO, the 8-beat `sw_rx` FIFO and the receive tracker's delay line are 256 bits
wide. `GAP_TIMERS` is at its planned 16; the timers are a few hundred cells, so no value from 8 to 32
brings the partition near 25,000. The replay scheduler's judgement of a whole NACK word in one cycle
adds about 7,900 cells. Its core is therefore 134 x 134 um, not 95 x 95 um, and the top's outline grew
with it.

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
`signoff run --early` on the placed partition and the synthesized top, the check that the crossing
exceptions leave the synchronizers' scan inputs timed (`make sync-scan`, and `sync-scan-bad` on the
earlier whole-cell form), the four-state reset check and the reference model's tests. On a clean
clone of commit 95237d0 with an empty home folder it passed in 18 minutes 23 seconds, pinned to 8 of
the 15-core build machine's cores beside other checks.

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
| `make sync-scan` | the SDC files on a small netlist: synchronizer scan inputs timed, crossings excepted (`sync-scan-bad`) |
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

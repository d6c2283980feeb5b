# Huemul-LLR

Huemul-LLR is the link-level retry block for four 200G ports of a scale-out switch. Every frame that
the switch sends on a port is numbered, kept in a replay store and passed to the MAC. The far end
acknowledges frames with a cumulative ACK and asks for lost ones with NACK ranges, carried as 64-bit
control words on the PCS. Received frames are accepted in any order inside a 2,048-frame window,
delivered once, and gaps are NACKed again when their timers expire. The block is built in ASAP7 at
1.0 GHz as one top level, `llr_top`, which places one hardened partition, `llr_port`, four times,
with 28 SRAM macros in all.

![Routed top level](runs/llr_top_t43.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface
(ports, registers, formats and ordering rules), integration notes, timing budgets, the floorplans of
both levels, the model checking and the design review.

## Status

The design is **not signed off**. Both levels are laid out on the current RTL with the flow of commit
00da4b6: the partition as run P59 and the top as run T43 on it. The figures below are theirs. The
partition's whole `signoff run` ended in SIGNOFF FAIL with 23 checks passed, and the top's with 22.
Both also failed their record check on figures of earlier layouts. The figures are renewed in
`runs/signoff.csv`, but the top's power figure there comes from a run without the testbench's activity,
so the top's record check will still differ on power.
`signoff/pending` lists every miss with its figure, and the record "Partition grid without M3 straps:
the replay FIFO stays beside the store pins" gives the causes. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

The partition's grid has no M3 straps, so the legalizer finds room for the replay FIFO's flops beside
the store pins, and none is placed left of the index macros below their top. The detailed route ends
clean, LVS and DRC pass, hold is met at SS and TT and misses by 0.2 ps at FF, and 3 pins miss the slew
limit at SS. The worst setup path (-47.2 ps) lies inside the replay scheduler's queue logic. The
transmit skid entries now have the latest clocks, which keep the core clock's skew at 118.7 ps and its
port skew at 85.0 ps.

T43 was laid out on P59's tree-stage timing views (`ABSTRACT_SOURCE=cts`), so that the top could start
ahead of the partition's routing, and signed off with P59's final views. A `make` from a clean checkout
lays the top out on the final views. Its worst setup paths (-114.7 ps) run from the store links' return
registers, which a late leaf of the band region clocks, to u_port0's store read data inputs. Hold misses
by 13.1, 31.4 and 60.8 ps at SS, TT and FF, and 15 pcs_clk0 pins miss the clock slew limit at TT.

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
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | partition: -47.2 ps in signoff on the routed partition, 117 endpoints, inside the replay scheduler (P59); top: -114.7 ps, 105 endpoints, the store links' return registers into u_port0's store read data (T43); flat across both levels -182.7 ps (T43 with P59) | signoff, `make flat-timing`, estimates |
| Hold at SS and FF | partition: passes at SS and TT, -0.2 ps at FF in signoff (P59), a chain's first scan input; top: -13.1 ps at SS, -60.8 ps at FF (T43); flat -39.9 ps at slow and -31.0 ps at fast (T43 with P59) | signoff, `make flat-timing`, estimates |
| core_clk insertion at most 600 ps, skew at most 100 ps | partition: 323.6 ps mean, 437.3 ps latest, skew 118.7 ps at SS (P59); top: 684.4 ps mean, 833.8 ps latest, skew 144.5 ps at SS, flat through both levels (T43 with P59) | `make clock-tree` |
| Scheduled SRAM offsets at most 150 ps, within 20 ps | partition: all three macro groups within 6.9 ps of -80 ps and 0 ps (P59); top: five banks 21.1 to 28.1 ps early against -100 ps, u_port0's core clock pin 30.1 ps early, the PCS clock pins of u_port0, u_port1 and u_port2 84.8, 61.1 and 45.9 ps late (T43) | own clock tree check |
| Hold buffers under 8% of cell area (partition), 10% (top) | Not judged while hold is open, because closing hold adds buffers. Partition: 5.44%, 5,942 buffers, on P59's final database, hold open by 0.2 ps; top: 8.04%, 6,981 buffers, on T43's, hold open by 39.9 ps flat | `make hold-buffers-port hold-buffers-top` after `make flat-timing` |
| SLVT at most 28% of cells | partition: 5.44% (P59); top: 1.66% (T43) | `make slvt-port slvt-top` |
| Static IR drop at most 3% (1% partition, 2% top) | partition: 0.57% (P59, estimate); top: 1.38% on VDD (T43, estimate) | signoff ir |
| Port throughput at least 100% (`port_beats_pct`) | 100.00 | testbench, workload run |
| NACK to MAC at most 16 cycles (`nack_to_mac_cycles`) | 14 (13 by the latency table) | testbench, workload run |
| No control output unknown after reset (four-state simulation) | passes on the RTL and on the synthesized netlists of both levels | `make xcheck`, `make xcheck-netlist` |
| Scan shift through every chain | passes: the partition's 9 chains (P59), the top's 44 with the partition's (T43) | `make scan-port scan-top` |
| Partition about 25,000 cells, top about 16,000 | partition 61,669 synthesized (13,878 flops); top 27,955 (8,788 flops) | synthesis, signoff size |

Measured outline of each level:

| Level | Die (um) | Core (um) | Notes |
|---|---|---|---|
| `llr_port` | 136.350 x 136.350 | 134.190 x 134.190 | 54.0% starting utilization (P59) |
| `llr_top` | 402.840 x 792.720 | | L shape: notch of 136.512 x 584.820 um at the upper right, 25.0% of the die (T43, on P59's outline, the same as P58's) |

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

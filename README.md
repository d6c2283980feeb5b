# Huemul-LLR

Huemul-LLR is the link-level retry block for four 200G ports of a scale-out switch. Every frame that
the switch sends on a port is numbered, kept in a replay store and passed to the MAC. The far end
acknowledges frames with a cumulative ACK and asks for lost ones with NACK ranges, carried as 64-bit
control words on the PCS. Received frames are accepted in any order inside a 2,048-frame window,
delivered once, and gaps are NACKed again when their timers expire. The block is built in ASAP7 at
1.0 GHz as one top level, `llr_top`, which places one hardened partition, `llr_port`, four times,
with 28 SRAM macros in all.

![Routed top level](runs/llr_top_t40.png)

The specification is in [doc/](doc/index.rst): the plan with floorplan and clocking, the interface
(ports, registers, formats and ordering rules), integration notes, timing budgets, the floorplans of
both levels, the model checking and the design review.

## Status

The design is **not signed off**. Both levels are laid out and signed off on the current RTL: the
partition as run P54 and the top as run T40 on it, with the flow of commit e1690f6. Four RTL faults
were mended before these layouts, each with a bench test that fails on the RTL before its mend:
control words lost when NACK words come back to back, gaps inside a replay frame on `mac_tx`, a
configuration command answered late behind data that the MAC holds, and the ring tail stalled by ACKs
every second cycle. The crossing exceptions end at the synchronizers' D pins, so the first stages'
scan inputs are timed, and the hold-buffer check does not judge a level whose hold is open.

The partition's first layout on the mended RTL (P46) overflowed its global route beside the `mac_rx`
pins, where hold buffers stood in chains of four on every MAC receive input. Hold repair now uses the
kit's hold cells (`HB1xp67` to `HB4xp67`), which give more delay a cell, and the same placement routed
with no overflow and one route marker (record "Partition: hold buffers crowd the MAC receive pins, and
the kit's hold cells relieve them"). The top on it is in the record "Top: laid out and signed off on the
partition with the kit's hold cells".

On these layouts the partition's `signoff run` ends in SIGNOFF FAIL (22 passed in its last whole run,
with `--record`), and the top's in SIGNOFF FAIL (22 passed). The open items are setup, hold, slew, a
few route markers, the top's clock skew and PCS clock pins, the top's M4.W.3 shapes and the
partition's `rtl` check. That check pairs the PCS receive crossing's memory bits by name, and the
synthesized netlist appears to have renumbered them after dropping three constant bits. `equiv`
(netlist against synthesis) passes. The n-well item of the top's LVS stays a 'tool:' row: the command
counts the hardened partition's wells but not its taps, and the partition's own well check stands in.
`signoff/pending` lists every miss with its figure. Figures that rest on the SRAMs' typical-only
Liberty are estimates.

The mutation check on the current RTL catches 29 of 30 in the full draw and 20 of 20 in the control draw.
The one survivor forces bit 0 of `replay_bytes` to 1 in the comparison that sets bit 14 of a replay
beat's tkeep (`14 <= replay_bytes`). For an even bound that comparison gives the same result either way,
so no test can catch it, and the check's proof does not finish on the whole top. A Yosys SAT proof on the
comparison alone shows the two equal for every `replay_bytes`. The same fault in every comparison of the
port fails `dr_replay` on the channel's tkeep check of the replayed frame.

RTL freeze: the RTL was frozen at commit 1628d15. The changes since then each have a reason from a
report or a failing test: the pointer copies of the replay FIFO's head word (b95a212, the partition's
setup report), the simulation-only wait of their assertion (b4e1eeb, the top's gate-level bench), and
the four mends above (merge commits 9060a7b, 54035dd and 21c88e1, with the bench tests of c1d7558 and
the later bench commits).

| Target (the specification's) | Measured | Where |
|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.0 GHz | partition: -20.9 ps in signoff on the routed partition, 76 endpoints (P54); top: -60.5 ps in signoff on the routed top, 19 endpoints (T40); flat across both levels -82.3 ps (T40 with P54) | signoff, `make flat-timing`, estimates |
| Hold at SS and FF | partition: -27.9 ps at SS, -25.0 ps at FF in signoff (P54), store read data into replay FIFO entries; top: -18.5 ps at SS, -74.1 ps at FF (T40), at FF on the partitions' PCS chain inputs; flat -20.5 ps at slow and -54.8 ps at fast | signoff, `make flat-timing`, estimates |
| core_clk insertion at most 600 ps, skew at most 100 ps | partition: 355.7 ps mean, 395.7 ps latest, skew 72.7 ps at SS (P54); top: 643.4 ps mean, 699.0 ps latest, skew 111.8 ps at SS, flat through both levels (T40 with P54) | `make clock-tree` on signoff's extraction |
| Scheduled SRAM offsets at most 150 ps, within 20 ps | partition: index macros within 10.7 ps, the bitmap's read clock -107.5 ps against -80 ps (P54); top: the 16 banks within 17.9 ps of -100 ps; the partitions' core clock pins of u_port1 to u_port3 39.0 to 53.8 ps late, the PCS clock pins of u_port0 and u_port1 111.0 and 90.6 ps late and u_port3's 28.9 ps early (T40) | own clock tree check |
| Hold buffers under 8% of cell area (partition), 10% (top) | Not judged while hold is open, because closing hold adds buffers. Partition: 6.04%, 5,906 buffers, on P54's final database, hold open by 27.9 ps; top: 2.31%, 1,775 buffers, on T40's, hold open by 54.8 ps flat | `make hold-buffers-port hold-buffers-top` after `make flat-timing` |
| SLVT at most 28% of cells | partition: 4.38% (P54); top: 1.51% (T40) | `make slvt-port slvt-top` |
| Static IR drop at most 3% (1% partition, 2% top) | partition: 0.58% (P54, estimate); top: 1.76% (T40, estimate) | signoff ir |
| Port throughput at least 100% (`port_beats_pct`) | 100.00 | testbench, workload run |
| NACK to MAC at most 16 cycles (`nack_to_mac_cycles`) | 14 (13 by the latency table) | testbench, workload run |
| No control output unknown after reset (four-state simulation) | passes on the RTL and on the top's netlist (T40) | `make xcheck`, `make xcheck-netlist` |
| Scan shift through every chain | passes: the partition's 9 chains (P54), the top's 44 with the partition's (T40) | `make scan-port scan-top` |
| Partition about 25,000 cells, top about 16,000 | partition 53,196 synthesized (13,863 flops); top 28,047 (8,804 flops) | synthesis, signoff size |

Measured outline of each level:

| Level | Die (um) | Core (um) | Notes |
|---|---|---|---|
| `llr_port` | 129.438 x 129.600 | 127.278 x 127.440 | 53.9% starting utilization (P54) |
| `llr_top` | 394.902 x 766.530 | | L shape: notch of 135.486 x 558.630 um at the upper right, 25.0% of the die (T40, on P54's outline) |

The partition is about twice the planned size. It holds about 13,900 flops against the plan's 6,600:
the 16-beat replay FIFO, the 8-beat `sw_rx` FIFO and the receive tracker's delay line are 256 bits
wide. `GAP_TIMERS` is at its planned 16; the timers are a few hundred cells, so no value from 8 to 32
brings the partition near 25,000. Its core is therefore 127 x 127 um, not 95 x 95 um, and the top's
outline grew with it.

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
clone of commit e3ff453 with an empty home folder it passed in 18 minutes 51 seconds, pinned to 4 of
the 15-core build machine's cores beside sign-off runs.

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

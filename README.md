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

The design is **not signed off**, and the current RTL has no routed layout. Four RTL faults were
mended after the last layouts, each with a bench test that fails on the RTL before its mend: control
words lost when NACK words come back to back, gaps inside a replay frame on `mac_tx`, a configuration
command answered late behind data that the MAC holds, and the ring tail stalled by ACKs every second
cycle. The crossing exceptions now end at the synchronizers' D pins, so the first stages' scan inputs
are timed, and the hold-buffer check no longer judges a level whose hold is open. The RTL, its bench
(every run of both levels), coverage and mutants pass through `signoff run` at this landing.

The partition on the mended RTL (P46) overflowed its global route in 298 edges at the right edge's
upper part, between the bitmap macro and the `mac_rx` pins, and its detailed route was stopped at
7,435 markers after six passes. A lower placement density and larger corner blockages made the
overflow worse (P47 to P49). Registering the configuration command beside the `sw_tx` pins (P50)
left 99 overflowing edges and a detailed route that stood at 4,776 markers after five passes, so it
was stopped and the change was not kept. Why the mended RTL overflows where P40 did not is not known
yet.
The record "Partition: four RTL faults mended, the crossing exceptions narrowed, and the gated FIFO
clocks on the global route" has the runs, and `signoff/pending` lists every miss.

The figures in the table below are the latest of routed layouts, which were built from the RTL before
these mends: the partition P40 (flow of commit 6bc69c2) and the top T39 on P40 (flow of 83472a0). They
stand until both levels are laid out and signed off again. Figures that rest on the SRAMs'
typical-only Liberty are estimates. On those layouts the partition's `signoff run` ended in SIGNOFF
OPEN (23 checks passed) and the top's in SIGNOFF FAIL (21 passed). Most of the partition's hold
misses end on replay FIFO entry registers. On the global route their gated clocks come up to 97 ps
later than the tree stage estimates, because single branch nets of their trees wander far from the
straight line (P44). The top's M4.W.3 shapes lie inside the partitions, where the partition's grid
lands a via4_5_216_96 via on the index macros' M4 power pins; the grid is not changed yet. The n-well
item of the top's LVS stays a 'tool:' row: the command counts the hardened partition's wells but not
its taps, and the partition's own well check stands in.

The mutation check's survivors: the control draw catches 20 of 20. The full draw has left one of 30,
`replay_bytes[0]` stuck at 1 in the byte-enable comparator of byte 14 in `llr_tx_mux.sv`, which
changes nothing because that comparison of a 5-bit count with 14 does not depend on bit 0; the
command's proof of it ran out of time, so it counts as a survivor.

RTL freeze: the RTL was frozen at commit 1628d15. The changes since then each have a reason from a
report or a failing test: the pointer copies of the replay FIFO's head word (b95a212, the partition's
setup report), the simulation-only wait of their assertion (b4e1eeb, the top's gate-level bench), and
the four mends above (merge commits 9060a7b, 54035dd and 21c88e1, with the bench tests of c1d7558 and
the later bench commits).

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
| Partition about 25,000 cells, top about 16,000 | partition 53,196 synthesized (13,863 flops) on the current RTL; top 28,047 (8,804 flops) on the earlier RTL (T39) | synthesis, signoff size |

Measured outline of each level:

| Level | Die (um) | Core (um) | Notes |
|---|---|---|---|
| `llr_port` | 129.438 x 129.600 | 127.278 x 127.440 | 53.9% starting utilization on the current RTL (P46); P40 on the earlier RTL: core 126.036 x 126.090 |
| `llr_top` | 393.120 x 765.180 | | L shape: notch of 134.946 x 557.280 um at the upper right, 25.0% of the die (T38 and T39, on P40's outline) |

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
clone of commit 0f12018 with an empty home folder it took 11 minutes 22 seconds on the 15-core build
machine, with no other run beside it.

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

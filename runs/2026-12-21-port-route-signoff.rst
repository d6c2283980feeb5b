Partition: routed database, GDS and the first whole signoff run
================================================================

Run P15 of the run table: the partition's detailed route from P13's global route database, the ECO
stage, the final database, the GDS stream and a whole ``signoff run`` of ``llr_port``. The route ran
the flow of f542b7f on twelve threads (cores 0 to 11); the later stages ran the flows named below.
Timing figures rest on the SRAMs' typical-only views: estimates.

Detailed route
--------------

The route now stops after 30 passes, and the markers that remain go to the ECO stage. With the same
inputs and thread count as P14 the router repeated P14's counts for all 27 of its passes, and went
on::

   36077 11301 9571 3086 2125 1741 1438 1256 1165 865 613 410 289 224 196 191 147 240
   74 63 63 37 37 37 36 36 32 28 28 15 15

The detailed route took 3 h 21 min (the stage 12,608 s) with a peak of 23.9 GB. Of the 15 markers left,
ten lie within 0.3 um of the odd index macro's upper right corner (x = 96.06 um, y = 44.16 um), on M2
to M5, as in P14. The rest are one at the even index macro's pin (79.04, 29.47), two near
(77.1, 54.6) and one each near (113.4, 119.3) and (124.7, 103.0).

.. figure:: llr_port_final.png
   :width: 400

   The routed partition of run P15, drawn from its GDS (``make picture-port``, ``flow/picture.py``).
   The two white blocks are the SRAM areas left empty in the GDS: the bitmap at the top and the index
   pair below it, whose right-hand macro holds the corner with most of the last markers.

ECO stage
---------

On extracted parasitics the routed partition had::

   eco: before repair, setup 83.4 ps, hold -21.5 ps, 0 slew and 0 capacitance misses
   eco: 15 route markers

The hold repair found 3,547 endpoints under its 10 ps margin and printed nothing more for 17 minutes.
A stack sample showed every hold buffer routing the dirty nets again::

   grt::FastRouteCore::run()
   grt::GlobalRouter::updateDirtyRoutes(bool)
   est::EstimateParasitics::updateParasitics()
   rsz::RepairHold::makeHoldDelay(...)

This is the same rerouting that stopped the top's repair on global route parasitics (T15, T16). The
run was stopped, and the ECO stage now leaves the partition's routed database as it is, so its hold
misses and markers go to signoff. A repair that runs outside the incremental route is the next step.

First signoff attempt
---------------------

Three faults of the flow showed up on the way to the first whole run, each fixed before the run on
record:

- The GDS stream's own check counted a via in the DEF only after a point, so a via stacked on another
  at the same point was missed, and the stream failed with more vias in the GDS than in the DEF (VIA12
  188,817 against 160,350). With stacked vias counted the two agree on all 813,333 vias, and every bad
  input of ``make gds-bad`` still fails.
- The ECO stage wrote its pass-through database after ``extract_parasitics``, which drops the detailed
  router's patches. A whole run started on that database (stopped after 25 minutes) found no patch
  and 13,680 M2 minimum-area violations in the routing check, against the router's 15 markers. The
  stage now writes the routed database before extraction.
- ``global_connect`` passes over cells marked dont_touch, so the four buffers of the scheduled SRAM
  clock pins had their supply pins on no net (the grid check). The final stage now ties them with the
  mark lifted for the moment.

The same attempt failed the crossing check for want of any ``[[crossing]]`` entry. The configuration
now names the PCS crossings' Gray pointers and handshake states as synchronised, the reset pins, and
the FIFO words as qualified.

Whole signoff run
-----------------

``signoff run signoff/llr_port.toml -j 12 --record`` on the flow and configuration of 285d3e2 took
38 minutes and ended::

   SIGNOFF FAIL llr_port (not signed off): 21 passed; failed: structure, routing, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The function checks (bench, coverage, mutants, gatesim), the logic checks (size, equiv, rtl,
crossings), placement, macros, grid, power, IR (0.54% on VDD and 0.32% on VSS, at 40.8 mW, both
estimates) and DRC (3 of 3 items) pass. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as far as read
   * - slack
     - setup -84.1 ps at SS (83 endpoints); hold -64.1 ps at FF (1,057 endpoints); in shift, setup
       -3.48 ns at ``core_rst_n`` and hold -100.2 ps at ``pcs_rst_n``
     - The setup paths run from the replay FIFO's read pointer to ``mac_tx_tdata``, the hold paths
       from ``st_rd_data`` into the FIFO's entries; no repair ran on the routed database. The shift
       mode's reset paths are not analysed.
   * - electrical
     - 519 pins over the 200 ps slew limit at SS, 83 at TT, 73 at FF; worst 348.9 ps
     - The flow's own extraction found no slew miss at the same 200 ps limit (the ECO stage's
       count); signoff times the slow corner with its maximum RC, which the flow's one extraction
       does not. Not analysed further.
   * - clocks
     - port registers up to 107.7 ps from the mean arrival at SS (limit 50 ps); 158.0 ps clock slew
       at TT on 37 pins (limit 60 ps)
     - The replay FIFO's entry registers sit on the tree's latest leaves; not analysed further.
   * - routing
     - the router's 15 markers, as spacing and short rules on M2 to M5
     - Ten at the odd index macro's corner.
   * - lvs
     - 2 shorts on M2
     - Two of the router's markers.
   * - structure
     - 16 unread inputs, ``cfg_wdata[31:16]``
     - The partition's registers take ``cfg_wdata[15:0]``. The configuration now lists them with
       that reason (e67c7c5), after this run began.

``runs/signoff.csv`` is the run's record of its main figures, written by ``--record``.

Own checks on the final database and netlist (e67c7c5): scan shift passes on all nine chains (1,885
cycles); hold buffers 8,794, 6.50% of the cell area; SLVT 3.49%. Flat timing on signoff's netlist and
extraction gives the same worst paths as the slack check (setup -84.1 ps at slow, hold -64.0 ps at
fast). The clock tree check measures core_clk at 363.2 ps mean and 470.8 ps latest at SS, with 158.6
ps of skew (119.8 ps at FF) against 100 ps, and the index macros' offsets at -93.1 to -60.6 ps
against -80 ps, 19.4 ps off at worst.

Left open
---------

- A hold and slew repair on the routed database that does not reroute after every buffer: the next
  step is to repair on extracted parasitics with the incremental route started after the repair, or
  to read signoff's SPEF as its trap list suggests.
- The ECO stage's repair path still extracts before it repairs, so a database it writes after its
  detailed route depends on the router putting its patches back. Not checked.
- The flow's extraction and signoff's slow corner disagree on slew (0 against 519 pins over 200 ps)
  and on setup (+83.4 ps against -84.1 ps, with signoff's OCV and port budgets). The flow's repair
  therefore needs signoff's corners, or margins read from this run.
- The top's run on this partition's final abstract (core clock mean 308.2 ps, PCS clock 111.3 ps at
  SS) has not been made.

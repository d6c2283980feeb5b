Partition clock tree: schedule, skew and hold buffers
====================================================

Run P8 of the run table: ``make cts-port`` on the placed partition of run P7 (``flow/cts.tcl`` with
``flow/clock_schedule.tcl`` of commit 50abc8a). Timing is on placement parasitics, both corners loaded.

What was built
--------------

The four scheduled SRAM clock pins are taken off ``core_clk`` before the tree is built. The tree builder
then makes one tree for the 13,700 flops of ``core_clk`` (five buffer levels, 434 buffers) and one for
the 664 flops of ``pcs_clk`` (three levels). Each SRAM pin is hung on a BUFx4 of its own beside the
macro, fed from the tree net whose arrival comes nearest the pin's target, and moved to another tap
until it is within 8 ps. From ``cts_schedule.txt``::

   instance                          pin   plan_ps  target_ps arrival_ps error_ps
   u_tx_index.u_even.u_ram           clk     -80.0      282.7      273.5     -9.1
   u_tx_index.u_odd.u_ram            clk     -80.0      282.7      284.3      1.7
   u_rx_path.u_bitmap.u_ram.u_macro  rclk    -80.0      282.7      277.9     -4.7
   u_rx_path.u_bitmap.u_ram.u_macro  wclk      0.0      362.7      350.8    -11.9
   mean flop arrival core_clk 362.7 ps

Every offset is within the specification's 20 ps. The trim loop moved 4, 2 and 1 buffers in its
three rounds, so it stopped on its round limit, not on the tolerance.

Repair after the tree: setup repair on 150 endpoints, then hold repair with a 10 ps margin inserted
8,808 hold buffers. The stage ends at WNS +0.1 ps, TNS 0 and hold +6.5 ps. ``make hold-buffers-port``
on ``cts.odb`` reads 642.1 of 9,752.1 um2, 6.58% (limit 8%), and ``make slvt-port`` 3.33% SLVT.

Skew
----

``report_clock_latency`` gave 140.8 to 394.2 ps for ``core_clk``, but that mixes the fast corner's
minimum with the slow corner's maximum. At the slow corner alone, grouped by the clock gate in front
of each flop:

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - not gated
     - 7,729
     - 346.0
     - 364.8
     - 380.4
   * - replay FIFO entries 0 to 15 (one gate each)
     - 16 x 256
     - 307.6
     - 361 to 388
     - 423.0
   * - transmit skid and mux stages (four gates)
     - 290 to 313 each
     - 347.6
     - 360 to 389
     - 398.4

The spread, 307.6 to 423.0 ps, is 115 ps against the specification's 100 ps. The early flops sit in
the five gated branches that the tree builder gave depths of two and three buffers (entries 1, 5, 7, 11
and 12), and the late ones at the far ends of branches whose 256 flops span the partition's width.

Four tree-builder settings were tried on a copy, each up to the tree alone (before hold repair), at the
slow corner: clusters of 12 within 20 um, no level balancing, two clustering levels, and the settings
of P8. All gave 92 to 94 ps, so the settings do not move the early branches; hold repair and the
legalization after it add the rest. A script step that puts a buffer in front of each leaf whose flops
arrive more than 30 ps early raised the minimum from 300 to 335 ps, but the maximum rose from 394 to
434 ps, so it is not in the flow.

Left open
---------

- Skew of 115 ps at the slow corner, over the 100 ps target (estimate on placement parasitics; the
  own clock tree script gives the routed figure).
- The hold repair counts shift paths, which the flow times at 1 GHz because ``scan_en`` is left free.
  Most of the 8,808 buffers are on scan inputs between flops of different gated branches.
- The partition's clock pin is driven by the SDC's BUFx2 over about 60 um of wire to the root buffer,
  which adds to the 305 ps mean insertion that the partition's timing view reports without a driver.

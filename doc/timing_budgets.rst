Timing budgets
==============

Huemul-LLR runs on two kinds of clock. ``core_clk`` clocks the top and every partition at 1.0 GHz.
Each port has its own PCS clock at 781.25 MHz, which is asynchronous to ``core_clk`` and to the other
ports' PCS clocks. The constraints are written per level and per mode, in picoseconds and femtofarads
(the units of the ASAP7 Liberty), and each file is arranged by clock and by interface.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - File
     - Level
     - Mode
   * - ``constraints/llr_port.func.sdc``
     - partition ``llr_port``
     - functional
   * - ``constraints/llr_port.shift.sdc``
     - partition ``llr_port``
     - scan shift
   * - ``constraints/llr_top.func.sdc``
     - top ``llr_top``
     - functional
   * - ``constraints/llr_top.shift.sdc``
     - top ``llr_top``
     - scan shift

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Clock
     - Functional period (ps)
     - Shift period (ps)
     - Source
   * - ``core_clk``
     - 1000
     - 10000
     - port ``core_clk`` at both levels
   * - ``pcs_clk``
     - 1280
     - 10000
     - port ``pcs_clk`` of the partition
   * - ``pcs_clk0`` to ``pcs_clk3``
     - 1280
     - 10000
     - ports of the top, one a partition

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of 8 ps in both modes. The
uncertainty covers jitter and the skew that the clock tree leaves. It does not cover on-chip
variation, which is derated separately.

Derates
-------

On-chip variation is modelled by derating every cell and net delay by 5%: early paths are scaled by
0.95 and late paths by 1.05. The SRAM macros (``fakeram7_256x32`` and ``fakeregfile_64x64`` in the
partition, ``fakeram7_256x256`` at the top) ship one typical Liberty view, which serves both the slow and
the fast corner. Their cell delays are therefore derated by 10% (0.90 and 1.10). Every figure that
rests on an SRAM path is an estimate until the macros have views at each corner.

Port budgets of the top
-----------------------

The top's port budgets are the specification's. They are counted from the mean clock arrival at the
registers, which ``at_mean_arrival`` in the signoff SDC helpers supplies (a plain ``-clock`` before the
tree is built, and a reference pin at the mean afterwards). The minimum delay of every port is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Clock
     - Input and output delay (ps)
     - Driver
     - Load (fF)
   * - ``sw{n}_tx_*``, ``sw{n}_rx_*``
     - ``core_clk``
     - 450
     - ``BUFx2_ASAP7_75t_R``
     - 10
   * - ``mac{n}_tx_*``, ``mac{n}_rx_*``
     - ``core_clk``
     - 380
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - ``pcs{n}_ctl_tx_*``, ``pcs{n}_ctl_rx_*``
     - ``pcs_clk{n}``
     - 520
     - ``BUFx2_ASAP7_75t_R``
     - 4
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 500 (``core_clk``), 600 (PCS clocks)
     - ``BUFx2_ASAP7_75t_R``
     - 4

Partition budgets
-----------------

A partition port meets either a top port across a short strip, or a register of the top. Its budget
is the outside part of the path: what the top spends before the pin (input delay) or after it (output
delay). The figures follow from the top floorplan. Wire delay is estimated from the platform's RC
(M4 about 20 ohm/um and 0.19 fF/um) with ``BUFx4`` repeaters every 60 um, which gives about 40 ps a
segment, or 0.7 ps/um, at the slow corner. A register's clock-to-output time is taken as 60 ps and a
port buffer as 30 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - Ports
     - Outside path
     - Outside estimate (ps)
     - Budget (ps)
     - Left inside (ps)
   * - ``sw_*``
     - top budget of 450, port buffer and the 10 um switch strip (the sw pins face the switch edge)
     - 480
     - 480
     - 490
   * - ``mac_*``
     - top budget of 380, port buffer, about 120 um of top channel to the MAC edge
     - 495
     - 500
     - 470
   * - ``st_*``
     - store-link register of the top next to the pins: clock-to-output, or setup, and 50 um of wire
     - 100
     - 350
     - 620
   * - ``cfg_*``
     - configuration stage of the top next to the pins (the decoder sits behind it)
     - 235
     - 450
     - 520
   * - ``pcs_ctl_*``
     - PCS register stage of the top, up to 350 um away (of the 1280 ps period)
     - 305
     - 600
     - 650

The column "Left inside" is the period less the budget and the setup uncertainty. Every partition
input and output is registered, so the inside of each path is a register, its clock-to-output or setup
time and the wire to the pin. The top keeps the margin between its estimate and the budget, and you
must hold its placement to it (the store-link registers within about 100 um of the pins, the
configuration decoder within about 300 um).

The partition's inputs are driven by ``BUFx2_ASAP7_75t_R``. Its outputs carry 4 fF where a short hop
follows (``sw_*``, ``st_*``, ``scan_out``) and 12 fF, about 60 um of wire, where a long channel follows
(``mac_*``, ``cfg_*``, ``pcs_ctl_*``).

Asynchronous crossings
----------------------

The PCS clocks are asynchronous to ``core_clk``. Each partition has two crossing FIFOs (8 words of 64
bits, Gray pointers), and every signal that enters the other clock (Gray pointers, reset handshake
state, synchronized reset pins) does so through a two-flop synchronizer, ``llr_sync2`` or
``llr_reset_sync``. Both name their first stage ``meta``, and the constraints find every first stage by
that name.

The crossings keep their bound. They are never declared as clock groups or full false paths, which
would remove it. The exceptions end at the D pins of the first stages. Scan stitching puts each first
stage on a chain of its own clock, so the path from its chain predecessor into its scan input is a
same-clock path, and it keeps its setup and hold checks in both modes.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Paths
     - Constraint
     - Reason
   * - into the D pin of a synchronizer first stage from the other clock
     - ``set_max_delay 1000 -ignore_clock_latency``, ``set_false_path -hold``
     - A Gray pointer must settle within one core period, so that the second stage never sees more
       than one bit in change.
   * - from a FIFO word (``memory``) to the reading clock
     - ``set_max_delay 1000 -ignore_clock_latency``, ``set_false_path -hold``
     - The word and the Gray pointer that announces it are written at the same write clock edge. The
       reader samples the word at least two of its own cycles after its first synchronizer stage has
       seen that pointer, and the bound of one core period keeps the word's path well inside them.
   * - from the reset pins to the D pins of the synchronizer first stages
     - ``set_max_delay 1000 -ignore_clock_latency``, ``set_false_path -hold``
     - The pins are asynchronous. Each reaches the first stage of every domain within one core
       period, so all domains see the edge within a cycle of each other.

The bound of 1000 ps is the specification's longest allowed maximum delay. The reset pins also carry
an input delay of 0 ps in their own clock, so that no port is left unclocked. The maximum delay then
replaces the period for those paths. At the top, the reset pins are bounded in the same way to the top's
own synchronizers and to the partitions' reset pins.

Scan and test
-------------

The functional mode holds ``test_mode`` at 0 and ``scan_en`` at 0 by case analysis. The shift mode runs
every clock at 10 ns and holds both at 1, so every flop shifts and every reset synchronizer passes its
pin through. It also holds the reset pins (``core_rst_n`` and ``pcs_rst_n``, at the top ``pcs_rst_n0``
to ``pcs_rst_n3``) at 1 by case analysis, as the tester keeps them deasserted through every shift. In
test mode the pins reach the flops' synchronous resets directly, and only a capture cycle uses them, so
no path from a reset pin is timed in shift mode. Every port has a budget of 4000 ps in shift mode,
which leaves the tester 4 ns on each side. The chains
(``scan_in[7:0]`` and ``scan_out[7:0]`` in ``core_clk``, bit 8 in ``pcs_clk`` at the partition, and at the
top bits 9n to 9n+7 and 36 to 39 in ``core_clk``, 9n+8 and 40+n in ``pcs_clk{n}``) also carry a budget in
the functional mode, because the scan input of a stitched flop is timed in both modes.

The implementation flow reads the functional SDC with the Tcl variable ``scan_en_free`` set. ``scan_en``
is then left free, so that placement and repair see the shift paths (scan output to scan input) and
hold repair covers them once the chains are stitched. The sign-off modes hold it by case analysis.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells inside ``llr_clock_gate``, with their test enable on
``scan_en``. In the functional mode the enable is timed against the gate's clock by the cell's gating
check. Note that OpenSTA passes no clock through an ICG whose enable or test enable is held at 1, so in
shift mode the gated registers are untimed by the flow's own reports. Sign-off times them.

Timing views of the partition are written from the functional SDC with the Tcl variable
``timing_view`` set, which leaves out ``set_driving_cell``. ``write_timing_model`` would otherwise count
the driving cell into every arc, and the top adds its own drivers.

Design rules
------------

Every level sets a maximum transition of 200 ps, a fifth of the core period, and a maximum fanout of 32.
The Liberty limits (320 ps) are looser.

What was checked
----------------

``signoff run --early`` was run on the placed partition, where lock, placement (taps), constrained,
exceptions and sdc pass, and on the synthesized top, where constrained and exceptions pass. The early run
reads the SDC with ideal clocks and no parasitics. Slack after the clock tree, the mean-arrival reference
pins, clock latencies and the electrical checks need the routed layout, and were not run.

``make sync-scan`` reads the partition's SDC of each mode on a netlist of six scan flops. The scan
input of a first stage keeps its hold check at the fast corner and its setup check against the period
at the slow corner, while the crossing into its D pin keeps its maximum delay and has no hold check.
``make sync-scan-bad`` shows that the check fails when the exceptions end at the whole first stage.

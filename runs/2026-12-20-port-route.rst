Partition routing: congestion, hold and the first detailed route
================================================================

Run P9 of the run table: ``make build/llr_port/grt.odb`` and ``make build/llr_port/route.odb`` on the
clock tree database of run P8, with the flow of commits b1cb17b to 13b1136. Global routing uses M2 to
M5, with M1 for the cell pins.

Global route
------------

The first global route reserved a quarter of each layer's tracks. It kept a few overflowing cells
through 50 extra iterations, then freed the tree's double-spaced nets one at a time and started the 50
iterations again (GRT-0273). A copy without pin access, stopped after ten iterations, showed where it
stood::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        403292   186092      46.14%       1 / 0 / 1
   M3        572748   301861      52.70%       0 / 0 / 0
   M4        457629   204780      44.75%       1 / 0 / 2
   M5        428115    57868      13.52%       0 / 0 / 0

The same three cells overflowed with a tenth of the tracks reserved, so the stage now reserves a tenth,
stops after ten iterations and leaves them to the detailed router. With pin access it then finished
with no overflow before repair and one cell on M4 after it.

Hold repair on global route parasitics found 2,411 endpoints, and the incremental route after it
stopped on congestion (GRT-0232) and had not finished ten minutes later. The tree's non-default rules
now come off before routing, and hold is left to the tree's repair and to a stage on the routed
database. After setup repair the global route reads::

   grt: wns_ps -50.6, tns_ps -327.0, hold_ps -76.3

against WNS +0.1 ps and hold +6.5 ps on placement parasitics after the tree (P8).

Pin access took over 30 minutes on four threads and about 10 on twelve, in each session that needs it.

Detailed route
--------------

Two runs stopped at once: the fill needs cells of each implant (DPL-0050, no fillers for LVTN), and
``detailed_route`` no longer takes its layers as options (DRT-0509). The third placed 54,996 fill and
decap cells and started routing::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 30135 violations.
   [INFO DRT-0199]   Number of violations = 36542.

The first pass took 15 minutes on twelve threads and 20.8 GB.

The second pass brought the count to 13,935 in 20 minutes::

   [INFO DRT-0199]   Number of violations = 13935.
   [INFO DRT-0195] Start 2nd optimization iteration.

The third pass, another 20 minutes, left 13,426::

   [INFO DRT-0199]   Number of violations = 13426.
   [INFO DRT-0195] Start 3rd optimization iteration.

A pass that removes 4% of the markers points at something systematic rather than at ordinary
congestion, so the run was stopped at the start of its fourth pass, before it wrote a database or a
DRC report. The
markers' places and kinds are therefore not known yet. The stage now writes a DRC report every second
pass (``-drc_report_iter_step 2``), so that the next run's congestion can be judged from where the
markers lie.

Left open
---------

- Setup on global route parasitics, -50.6 ps, and hold, -76.3 ps: the extracted figures come after the
  detailed route, and hold misses go to the stage on the routed database (``flow/eco.tcl``).
- The partition's detailed route: 13,426 violations after three passes. Not diagnosed yet. The
  candidates to judge from the next run's DRC report: the decaps placed before routing, which add M1
  shapes beside the cell pins; M2, which carries the rails and is the only horizontal layer below M4
  (46% used at global route); and the core's use, 67% cells and macros after the tree with 8,808 hold
  buffers, most of them on scan inputs between flops of different gated branches.

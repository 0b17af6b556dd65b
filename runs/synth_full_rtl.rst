..
   ---------------------------------------------------------------
   synth_full_rtl.rst: synthesis of the complete RTL, by unit
   ---------------------------------------------------------------

==============================
Synthesis of the complete RTL
==============================

1 Run
=====

The RTL listed in design.json, with LANES at 4 (the sums of its files,
hashed again by ``sha256sum``, begin 5890e8b82e5a), was synthesized flat by ``make synth`` at the slow corner against
``constraints/cgjd_func.sdc``. Every cell keeps the path of its unit,
and ``scripts/unit_cells.py`` counts them from the netlist into
``build/synth/units.rpt``. The first synthesis of the complete RTL, about
an hour earlier, gave 81,451 cells. The RTL has changed since, and the
figures below are those of the run named here.

The synthesis estimate misses the 7.518 ns clock by 0.77 ns, on a lane
path from ``operand[42]`` to ``partial_high[2][23]``. Placement then
met the clock (see *Floorplan and placement*). The placed netlist was proved
equal to the RTL by ``make equiv``, with scan_en held at 0.

2 Cells by unit
===============

The measured counts are given in the following table. Buffers are the
sg13g2_buf cells, logic is every cell but buffers and ties, and gates are
the instantiated clock gates. Areas leave out the 14 SRAM macros and count
the flops before the scan swap.

===============  =====  =======  ====  =====  =========  =====  ========
unit             cells  buffers  ties  logic  registers  gates  area_um2
===============  =====  =======  ====  =====  =========  =====  ========
(top level)        584      208     2    374          0      0      4530
chprod0             90       22     0     68         65      1      3393
chprod1             90       22     0     68         65      1      3393
lanes[0]          7052      102     0   6950       1346     26    121381
lanes[1]          6527       80     0   6447       1070     24    105987
lanes[2]          6563       77     0   6486       1070     24    106147
lanes[3]          7027       91     0   6936       1346     26    120989
resp0               98       20     0     78         33      1      2184
resp1               96       20     0     76         33      1      2177
resp2               96       21     0     75         33      1      2177
resp3               96       20     0     76         33      1      2183
rxbuf0              74       24     0     50         49      1      2605
rxbuf1              74       24     0     50         49      1      2605
rxbuf2              74       24     0     50         49      1      2605
rxbuf3              74       24     0     50         49      1      2605
u_egress           318       31     0    287         79      3      6184
u_ingress         2680      110     0   2570       1128     31     70933
u_inner_product  11942      249     0  11693       1025      6    152723
u_sequencer       8908      263     0   8645       1588      8    145408
u_step_size       5950      183     0   5767        553      1     76755
u_vector_update  15219      316     0  14903       1303      9    193346
vec_p              219       32     0    187         65      1      4395
vec_q               99       31     0     68         65      1      3458
vec_r              196       33     0    163         65      1      4285
vec_x               99       31     0     68         65      1      3458
total            74245     2058     2  72185      11226    172   1145908
===============  =====  =======  ====  =====  =========  =====  ========

3 Against the plan
==================

The following table sets the measured counts beside the plan's first
estimates.

==================  ========  ========
Unit                Estimate  Measured
==================  ========  ========
Lanes, 4            13,000    27,169
Inner product       3,000     11,942
Step size           3,500     5,950
Vector update       4,000     15,219
Sequencer           3,000     8,908
Ingress             4,500     2,680
Egress              800       318
Memory wrappers     1,200     1,475
Top level                     584
Total               33,000    74,245
==================  ========  ========

The block is nearly twice the reviewed range of 37,000 to 41,000 cells.
The inner-product and vector update units alone come to 27,161 cells
against 7,000 planned, and the sequencer to three times its
estimate. The 72,185 logic cells stay under the sign-off ceiling of 99,000
(1.5 times the 66,000 of the limits), but the outline follows the area:
1.31 mm2 of cells with scan flops against the plan's 0.78 mm2.

4 Messages for the RTL
======================

Synthesis finished without errors. Its messages that concern the RTL are
listed below, and their text is kept with the tools (*Tools of the cgjd
flow*).

- In ``chip_fifo.sv``, ``chip_packer.sv`` and ``sync_cell.sv``, registers
  of one clock meet in the asynchronous clear of registers of the same
  clock, so a clear can pulse. This is intended for the far-side resets,
  whose recovery and removal are timed.
- In ``sequencer.sv`` two signals are read inside a function, and in
  ``vector_update.sv`` one signal is used ahead of its declaration.
- Four nets drive many register pins, such as the one to
  ``chprod_wmask[100]`` (32 pins). Their buffers are left to layout.

Synthesis does not read the load limit that the SDC puts on the SRAM
read-data pins, and the filter that keeps the clock gates could also
match registers. Neither changes the netlist, and all 172 gates were kept.

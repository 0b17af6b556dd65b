..
   ---------------------------------------------------------------
   handoff_power.rst: power reports of the routed block, glitch share
   ---------------------------------------------------------------

==================================================
Power reports of the routed block and glitch share
==================================================

1 Runs
======

The cgjd block's power is reported from the final routed netlist at full
load, quarter load and idle, by group and by unit. The runs of this
record were made on the routed layout of *Layout of the frozen RTL with
field numbers* (commit 6c174d8), read from a frozen copy in
``build/base``. The netlist has the SHA-256 8923f54e2db5f36a and the DEF
f0d143e88d59f228, the same files that *Reset, clock gating and
partial-load power checks* (section 5) analysed. The commands are given
in the following table.

==============================================================================  ==========================================
Command                                                                         Output
==============================================================================  ==========================================
``make power-reports CHECK_DIR=build/power-dev FLOW_DIR=build/base THREADS=8``  ``reports/workload.rpt``, ``quarter.rpt``,
                                                                                ``idle.rpt``
``make power-glitch`` (same variables)                                          ``reports/glitch.rpt``
``make power``, ``power-bad``, ``power-reports-bad`` (same variables)           check verdicts
==============================================================================  ==========================================

Every make call had ``-j 3`` or fewer jobs, each on one thread. The
testbench runs and the activity of the three runs and of the glitch
window without delays were made first, by naming their activity files as
make targets. ``make power-reports power-glitch`` with the variables
above then made the extraction, the five power analyses, the SDF, the
run with delays and the four reports, and reused that activity. Report
paths are below ``build/power-dev/power/final``.

2 Method
========

2.1 Reports
-----------

``make power-reports`` reuses the three testbench runs of ``make power``
and their activity (SAIF by cell pin). No simulation is added. The power
analysis of each run (``scripts/power.tcl`` in OpenROAD) now writes the
power of every cell as JSON beside its report by group. The typical
Liberty views (1.20 V, 25 C), the routed DEF and the parasitics
extracted from it are unchanged. ``scripts/power_report.py`` then writes
one report a run. A report gives the testbench verdict, the window, the
annotation counts, the total split into sequential, combinational, clock
network and SRAM macros (internal, switching and leakage), the power by
unit, and idle and quarter load as shares of full load. The shares come
from the same code as ``make power``.

A cell is in the unit that its name starts with, as ``scripts/unit_cells.py``
counts it. A cell without a unit in its name that has one input and one
output is credited to the unit that drives it, through any chain of such
cells. On this layout that moves 11,034 cells: 7,458 repair and fanout
buffers, 1,915 clock buffers of the local trees below the units' clock
gates, 1,155 hold cells and 506 others. The top level keeps the clock
trunk, the input buffers, the scan enable tree, the top-level logic and
the buffers that these drive.

A report fails when a file is missing, a JSON entry lacks a component, a
group is missing or the groups do not add up, a cell of the netlist has
no power, a line of the analysis log that it reads is absent, or the
cells add up to more than 0.1% away from the total. It also fails when
an activity file does not span its window or the testbench run did not
pass. The cells add up to within +0.006% of the total by group at full
load and +0.008% at quarter load.

2.2 Layout copy
---------------

The power section used to copy the netlist and DEF through the flow's
rules for ``final.v`` and ``final.def``. Those rules pass through every
stage's content stamp, and each stamp holds the layout folder's name.
With ``FLOW_DIR=build/base`` every stamp would have differed, so make
would have rerun the whole flow inside the frozen copy. The power section
now reads the layout as it stands in ``FLOW_DIR``. It copies the netlist
and DEF when their content changes and fails when either is missing. It
starts no layout stage, so ``make power`` needs a finished layout (for
example from ``make gds``). A dry run (``make -n``) showed no layout
stage before the runs of this record.

2.3 Glitch share
----------------

The router writes an SDF of typical delays (``write_sdf -include_typ``)
from the same DEF, Liberty views and extraction as the power analysis,
in under 10 seconds on one thread. It leaves zero in the 14,886 arcs
that timing does not use: the flops' reset-to-output arcs and the arcs
from constant inputs. Neither kind switches inside the window. The
simulator annotates the SDF below the design instance and then runs the
cells' specify paths and the wires' interconnect delays, with its
default handling of short pulses. A summary of the annotation, written
by the run's own rule, is given in the following table.

=====================================  ==================
Item                                   Count
=====================================  ==================
Cells of the SDF matched               86,996 of 86,996
Cells not found or of another type     0
Parse errors                           0
Cells fully annotated                  86,981 of 86,995
=====================================  ==================

The 14 cells not fully annotated are the SRAMs, whose BIST clock path
has no SDF row.

The window is the first 101,000 clk_core cycles of the full-load window,
from 579.032 ns to 759,897.032 ns. It holds field 0 from its first chip
to its last symbol (758,194.059 ns). That window runs twice on the same
netlist and testbench, once without delays and once with the SDF. Both
runs are analysed like the reports, and their difference is taken as
glitch power. The run with delays holds the timing checks' notifiers
still and lists the violations, because a synchronizer's first stage
violates them by design and its unknown output would spread through the
block.

The two runs behave alike at the block's ports. m_sym_tvalid toggled 176
times in each and was high for 2,644.6 ns against 2,646.3 ns (352
symbols). m_sym_tlast, status_busy and both ready outputs have equal
toggle counts, and the SRAM power differs by 0.3%. The testbench checks
every symbol as it is taken and reported no failure inside the window.

3 Reports
=========

The full-load report opens as follows:

::

   Power of the cgjd block: full load (workload run, six fields in the 5 ms subframe)
     testbench    build/power-dev/power/final/workload.log, BENCH PASS
     window       579.032 ns to 5,000,049.032 ns, 4,999,470.000 ns (665,000 clk_core cycles)
     activity     build/power-dev/power/final/workload.saif, 316,013 pins annotated, 0 without
     parasitics   extracted from the routed DEF with the platform's RC rules, 0 drivers without
   Basis
     The SRAM macro power rests on the kit's typical Liberty views, which give
     one energy for each access and state of a macro, so it is an estimate.
     The activity comes from a simulation without cell delays, so glitch power
     is absent from every figure.

The quarter-load report gives its groups as follows:

::

     group               internal   switching     leakage       total     share
     sequential            27.970       3.784       0.008      31.762     46.3%
     combinational          5.655      13.154       0.009      18.818     27.4%
     clock network          6.162       7.015       0.001      13.178     19.2%
     SRAM macros            4.897       0.000       0.002       4.899      7.1%
     total                 44.681      23.951       0.021      68.653    100.0%

Every report closes with the shares of full load. The idle report's
close is quoted here:

::

   Against full load
     full load, workload window                  61.967 mW  100.00 %
     idle, standard cells (SRAMs left out)        3.612 mW    5.83 %
     quarter load, subframe average              22.012 mW   35.52 %

``make power`` on the same analyses gave the same figures (5.83% and
35.52%, both passing), and ``make power-bad`` failed on both figures as
it must.

4 Power by group and unit
=========================

The power by group of each window is given in the following table, in
mW, from the three reports. The windows are those of *Reset, clock
gating and partial-load power checks*, section 5.1.

=============  =========================  =========================  =========================
Group          Full load                  Quarter load               Idle
               (int. / sw. / total)       (int. / sw. / total)       (int. / sw. / total)
=============  =========================  =========================  =========================
Sequential     25.334 / 3.351 / 28.693    27.970 / 3.784 / 31.762    0.223 / 0.000 / 0.231
Combinational  5.412 / 12.418 / 17.840    5.655 / 13.154 / 18.818    0.000 / 0.000 / 0.009
Clock network  5.751 / 6.543 / 12.295     6.162 / 7.015 / 13.178     1.767 / 1.604 / 3.372
SRAM macros    3.139 / 0.000 / 3.141      4.897 / 0.000 / 4.899      0.000 / 0.000 / 0.002
Total          39.635 / 22.311 / 61.967   44.681 / 23.951 / 68.653   1.990 / 1.604 / 3.614
=============  =========================  =========================  =========================

Leakage is 0.020 to 0.021 mW in each window. The figures against the
targets of the *Specification* (section 8) are given in the following
table.

==========================================  ==========  ============  ==========
Figure                                      Value (mW)  Of full load  Limit
==========================================  ==========  ============  ==========
Full load, workload window                  61.967      100%          \
Idle, standard cells (total less SRAMs)     3.612       5.83%         at most 15%
Quarter load, subframe average              22.012      35.52%        at most 40%
==========================================  ==========  ============  ==========

The power of each unit is given in the following table, in mW, with the
field-0 window of section 5 without and with delays. Cells are those with
a connection, so fill cells are not counted.

===============  ======  =========  =======  =====  =========  ==========  ======
Unit             Cells   Full load  Quarter  Idle   Field 0,   Field 0,    Glitch
                                                    no delays  delays
===============  ======  =========  =======  =====  =========  ==========  ======
u_sequencer      10,278  8.807      10.004   0.047  9.664      9.727       0.064
lanes[3]         7,593   8.262      8.391    0.054  9.049      11.769      2.719
lanes[0]         7,490   7.909      8.125    0.054  8.581      11.358      2.777
u_vector_update  15,967  7.700      9.158    0.021  8.475      10.645      2.170
u_inner_product  12,401  7.460      9.123    0.014  8.168      9.704       1.536
lanes[2]         7,117   6.859      6.752    0.049  7.478      10.134      2.656
lanes[1]         7,131   6.741      6.707    0.049  7.349      10.074      2.725
(top level)      6,025   3.028      3.066    2.884  3.043      3.120       0.077
vec_q            313     1.572      1.282    0.020  1.834      1.827       -0.007
vec_p            449     1.065      0.983    0.019  1.174      1.189       0.016
vec_r            661     0.974      0.997    0.019  0.999      1.025       0.026
u_ingress        4,513   0.405      0.477    0.164  0.627      0.632       0.005
vec_x            290     0.316      0.327    0.019  0.349      0.349       0.000
chprod1          231     0.278      1.589    0.020  0.312      0.311       -0.001
chprod0          225     0.248      1.263    0.019  0.276      0.275       -0.001
resp0 to resp3   1,037   0.216      0.200    0.076  0.235      0.236       0.000
rxbuf0 to 3      886     0.108      0.164    0.076  0.121      0.120       0.000
u_step_size      6,217   0.014      0.042    0.003  0.016      0.017       0.002
u_egress         389     0.009      0.008    0.006  0.009      0.009       0.000
Total            89,213  61.971     68.659   3.614  67.757     82.520      14.763
===============  ======  =========  =======  =====  =========  ==========  ======

The units' sums differ from the group totals in the third decimal, as
section 2.1 gives. The four resp and four rxbuf wrappers are summed here
and listed one by one in the reports. In idle the top level draws
2.884 mW, which is the clock trunk up to the clock gates. The credited
cells draw 12.554 mW at full load, 14.013 mW at quarter load and
0.002 mW in idle.

5 Glitch share
==============

The field-0 window's power by group, from ``reports/glitch.rpt``, is
given in the following table, in mW.

=============  =========  ======  ======  ======
Group          No delays  Delays  Glitch  Change
=============  =========  ======  ======  ======
Sequential     31.482     36.888  5.407   17.2%
Combinational  19.491     28.834  9.343   47.9%
Clock network  13.207     13.208  0.001   0.0%
SRAM macros    3.575      3.586   0.011   0.3%
Total          67.754     82.514  14.761  21.8%
=============  =========  ======  ======  ======

Glitches take 17.89% of the window's power with delays, and add 21.79%
to the power without them. They lie in the datapath: the four lanes and
the vector update and inner-product units carry 14.58 of the 14.76 mW,
and the clock network has none. The sequential increase is internal
power alone (5.407 mW), since the Liberty view charges internal energy
for each toggle at a flop's inputs, and the flops' outputs toggle as often as without delays.
Of the combinational increase, 3.660 mW is internal and 5.683 mW
switching.

The full-load window holds six fields. If each draws the glitch energy
of field 0 and the idle cycles after them draw none, glitches add
13.451 mW to the 61.967 mW of full load. They then make up 17.84% of a
full load of 75.418 mW. This is an estimate from one field.

The run with delays reported 11 timing check violations, 10 of them
inside the window. All 10 lie on the first stages of the chip FIFO's
write-pointer synchronizers (write_sync[0] to [2]), which sample a
pointer from clk_chip. The one before the window is a setup violation at
a clock gate of the vector update at 4.594 ns, on the first clock edge
after the start from an unknown state. That run also printed two
testbench failures at 3.759 ns, before the window:

::

   BENCH FAIL: workload: t=3.759 ns: unknown control output: s_resp_tready x m_sym_tvalid 0 status_busy 0 status_error 0
   BENCH FAIL: workload: t=3.759 ns: s_resp_tready high during a core reset

s_resp_tready is still unknown at the first falling clock edge. With
delays, the reset has had 3.759 ns to pass through the input buffer,
the reset tree and the output logic, where the run without delays
settles at once and reports no failure. This cause was reasoned from
the delays and not traced further. The lines lie outside the window, and
the glitch report lists them.

The run with delays took 80 minutes for 759.9 us, about 21 clk_core
cycles a second, on a machine shared with other jobs. The same window
took 8 minutes without delays, and the whole full-load window 58.5
minutes (the activity runs of ``make power``).

6 Planted faults
================

``make power-reports-bad`` gives the report two faulty copies of the
idle inputs. One cell JSON has lost the first cell's leakage, and one
analysis log has lost its count of unannotated pins. The report refused
both:

::

   FAIL  .../reports/bad/idle.cells.json: entry 0 (clock_tap_1) has no leakage power
   FAIL  .../reports/bad/idle.power.log: no line matching ^unannotated\s+(\d+)$

The glitch report was run by hand on two faulty inputs, with the files
of section 5 otherwise. It refused a summary of the run with delays that
had lost its count of parse errors, and a copy of that run's log with a
testbench failure added at 400,000 ns. The rule that writes the summary
refused the log of the run without delays, which has no annotation.

::

   FAIL  .../no_errors.summary: no parse_errors
   FAIL  .../late_fail.log: a testbench failure inside the window: BENCH FAIL: workload: t=400000.000 ns: symbol mismatch
   no annotation or timing check line in build/power-dev/power/final/glitch_zero.activity.log

7 Not checked
=============

- The glitch share was measured on field 0 alone. The full-load figure
  takes the six fields as alike, and the quarter and idle windows were
  not run with delays. In idle the clock network is nearly all the power
  and has no glitches in the measured window, so idle power should
  hardly change. The idle and quarter shares of full load with glitches
  were not measured.
- The report figures and both power checks exclude glitch power. With
  the estimate of section 5, full load would rise by about 22%. The static
  IR drop of sign-off was judged at full-load power without glitches and
  was not repeated. Static drop scales with current, so by reasoning
  alone the 0.943% at 61.09 mW of *Whole sign-off run* would become about
  1.15% with the 13.45 mW of glitches added.
- The analysis counts every toggle of the run with delays as a full
  swing. A glitch that the simulator passes but that the silicon would
  not swing fully is thus counted whole. The simulator's pulse handling
  was its default and was not varied.
- Timing checks were reported and not enforced in the run with delays.
  Only the 10 violations on synchronizer first stages occurred inside the
  window. The 14,886 arcs left at zero in the SDF (reset and constant
  arcs) were not timed in that run.
- The SDF is at the typical corner from one nominal extraction, as the
  power analysis is. No other corner was run.
- The SRAM figures rest on the typical views, with one energy for each
  access and for each toggle of an input pin, so the macro power and its
  glitch share are estimates.
- The unit split credits layout buffers to their driving unit by name
  and connection alone. A buffer behind a top-level gate stays at the
  top level.
- The reports were run on the final routed layout only. A placed stage
  (``POWER_STAGE``) was not tried with them.

8 Final layout
==============

On the final layout of release 1.0 (final.def SHA-256 7e6ae87eb4c52f8f,
netlist d9828045a0cb563b, without buffers that drive no load), ``make -j
3 power-reports THREADS=8`` ran in the working build in about 66
minutes, from the three testbench runs to the reports, and passed. ``make
signoff`` from a clean clone of ada6cc8 built the same three reports in
its hand-off item, equal line for line but for the build paths
(*Closure and release*). Every pin had activity and every driver its
parasitics (``unannotated 0`` in each analysis). The group tables of the
three reports are given below, in mW.

::

   full load (workload run, six fields in the 5 ms subframe), 665,000 cycles
   group               internal   switching     leakage       total     share
   sequential            25.372       3.278       0.008      28.658     45.3%
   combinational          5.412      12.503       0.009      17.924     28.3%
   clock network          6.781       6.781       0.001      13.564     21.4%
   SRAM macros            3.139       0.000       0.002       3.141      5.0%
   total                 40.703      22.561       0.021      63.285    100.0%

   quarter load (quarter run, four active codes), 188,109 cycles
   sequential            28.011       3.700       0.008      31.720     45.3%
   combinational          5.652      13.279       0.009      18.940     27.0%
   clock network          7.261       7.268       0.001      14.530     20.7%
   SRAM macros            4.897       0.000       0.002       4.899      7.0%
   total                 45.818      24.245       0.021      70.085    100.0%

   idle (idle run), 20,000 cycles
   sequential             0.224       0.000       0.007       0.231      6.1%
   combinational          0.000       0.000       0.009       0.009      0.2%
   clock network          1.928       1.638       0.002       3.568     93.6%
   SRAM macros            0.000       0.000       0.002       0.002      0.1%
   total                  2.152       1.638       0.020       3.810    100.0%

   Against full load
   full load, workload window                  63.285 mW  100.00 %
   idle, standard cells (SRAMs left out)        3.808 mW    6.02 %
   quarter load, subframe average              22.557 mW   35.64 %

The quarter run's 70.085 mW is the power while its fields are solved;
over the whole subframe, with idle power after them, it is 22.557 mW.
The first release attempt's layout held one buffer without a load
(rebuffer4280), whose net had no wire, and the analysis refused it as a
driver without parasitics; the ECO stage now removes such buffers.

8.1 Glitch share on the final layout
------------------------------------

``make -j 2 power-glitch THREADS=8`` then repeated the delay-annotated
window of section 5 on the same layout, from the first 101,000 clk_core
cycles of the full load (579.032 ns to 759,897.032 ns). The SDF matched
all 87,461 cells, and 87,446 of the 87,460 that can be annotated were
annotated in full. The run with delays took about 90 minutes, and the
one without about 10, side by side. The window's power by group, from ``reports/glitch.rpt``, is
given in the following table, in mW.

=============  =========  ======  ======  ======
Group          No delays  Delays  Glitch  Change
=============  =========  ======  ======  ======
Sequential     31.442     36.888  5.446   17.3%
Combinational  19.588     28.920  9.331   47.6%
Clock network  14.590     14.591  0.001   0.0%
SRAM macros    3.575      3.583   0.008   0.2%
Total          69.194     83.979  14.785  21.4%
=============  =========  ======  ======  ======

Glitches take 17.61% of the window's power with delays and add 21.37% to
the power without them, against 21.79% on the earlier layout. The four
lanes carry 10.97 mW of them, the vector update 2.03 mW and the inner
product 1.59 mW. If each of the six fields draws the glitch energy of
this window and the idle cycles draw none, glitches add 13.473 mW to the
63.285 mW of full load, 76.76 mW in all, of which they are 17.55%. This
is an estimate from one window.

The run with delays reported 19 timing check violations, all setup. Five
lie before the window, at 4.5 to 5.0 ns, on four clock gates and one
flop, at the first clock edges after the start from an unknown state.
The 14 inside the window lie on the first stages of five synchronizers
of the chip FIFO's pointers (write_sync[0] to [3] and read_sync[0]),
which sample the other clock's pointer by design. Unlike the earlier
layout's run, this one printed no testbench failure.

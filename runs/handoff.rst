..
   ---------------------------------------------------------------
   handoff.rst: hand-off views of the routed block
   ---------------------------------------------------------------

==================================
Hand-off views of the routed block
==================================

1 Views
=======

The chip places three instances of cgjd between the channel estimator
and the symbol decoder. ``make handoff`` builds every view that chip
integration reads from the final layout of the flow (``FLOW_DIR``, by
default ``build/flow``) into ``HANDOFF_DIR`` (by default
``build/handoff``), with no manual step. It starts from copies of
final.odb, final.def and final.gds, taken whenever their content
changes, so that a new flow run cannot mix with views in progress. A
layout that exists is taken as it stands, and only a missing one is
built by the flow. The views are listed in the following table.

==========================  ==================================  ==========================================
View                        Files in HANDOFF_DIR                Made by
==========================  ==================================  ==========================================
Routed database, DEF, GDS   cgjd.odb, cgjd.def, cgjd.gds        copies of the final layout
Logical netlist             cgjd.v                              ``flow/netlists.tcl``, router
Physical netlist            cgjd_physical.v                     ``flow/netlists.tcl``, router
Parasitics                  spef/cgjd_slow.spef, _typ, _fast    ``flow/extract.tcl``, OpenROAD
Abstract                    cgjd.lef                            ``flow/abstract.tcl``, router
Timing models               cgjd_slow.lib, _typ, _fast          ``flow/timing_model.tcl``, router
Stand-alone SDC             sdc/cgjd_func_slow.sdc and five     ``flow/budgets.tcl``, OpenROAD, and
                            more, one a mode and corner         ``scripts/standalone_sdc.py``
Power reports               power/                              copies of POWER_REPORTS (make power-reports)
List of files               handoff.sha256                      SHA-256 of every view above
==========================  ==================================  ==========================================

``make views`` copies the abstract and the three timing models into
``views/``, where they are committed. Sign-off's rebuilt check compares
them with the built ones. ``make handoff-models`` compares each timing
model with flat timing (section 7). ``make handoff-sdc-bad`` and
``make handoff-lef-bad`` run the two own checks of the hand-off on
planted faults.

2 Runs
======

All figures below come from the scripts of this record run on the
routed layout of *Layout of the frozen RTL with field numbers* (final.def
SHA-256 f0d143e88d59f228), the frozen copy in ``build/base``, with

::

    make -j4 handoff HANDOFF_DIR=build/handoff-dev FLOW_DIR=build/base \
        VIEW_DIR=build/handoff-dev/views HANDOFF_POWER=0 THREADS=1

VIEW_DIR puts the flow's mended copies of the SRAM views, which the
typical corner adds, into the run's own folder. From an empty folder the
run took 6 min 23 s, with four sessions of one thread each side by side
(317% of one core). The extraction took about 70 s. The six timer
sessions that read the committed SDC took about 1.5 minutes each at
typical and fast and 2 minutes at slow, most of it in the sign-off
helper's search for the reference registers. The six sessions that read
the stand-alone SDC took about a minute each, each timing model under
half a minute, and the abstract and the netlists a few seconds. No
session needed more than about 1 GB. A second build into another folder
took 6 min 31 s on a busier machine.

``make handoff-models`` took 58 s, and each bad-input target about a
minute.

The committed views were then built again by ``make handoff views`` from
the final layout (final.def SHA-256 c9c09677ab5d3bbf, with the wide row M
channels and the ECO stage's setup repair), and by ``make signoff`` from a
clean clone of the same commits. The release run's rebuilt check passed
on them (*Closure and release*). The comparisons of sections 3 to 7
were not repeated on that layout. The layout of release 1.0, without the
buffer that drove no load, has its own model comparison in section 10.

3 Netlists
==========

A cell is physical-only when none of its signal pins is an output, so
that it has no logic function. In this layout these are the fill cells
and the antenna diodes. Tie cells drive constants and stay in both
netlists. The cells that each netlist keeps are given in the following
table.

=========================  ===========  =====================  ====================================
Cells                      Instances    cgjd.v (logical)       cgjd_physical.v (supply pins too)
=========================  ===========  =====================  ====================================
Logic, tie cells, SRAMs    89,180       kept                   kept
Fill (sg13g2_fill_1 to 8)  109,913      left out               kept
Antenna diodes             33           left out               kept
=========================  ===========  =====================  ====================================

The logical netlist holds the same instances and cells as sign-off's own
netlist of the layout, less the 33 antenna diodes, which sign-off keeps
because their one pin is a signal. The physical netlist holds the same
199,126 instances as the flow's final.v and adds the VDD and VSS
connections for LVS. ``netlists.rpt`` lists every cell with its count.

4 Parasitics
============

OpenROAD reads the DEF with the flow's LEF files and extracts once with
the kit's rules (``IHP_rcx_patterns.rules``, model 0), as sign-off does.
The typical SPEF is that extraction. The slow and fast ones scale every
capacitance by 1.12 and 0.88 in their C_UNIT line, which is how
sign-off's own corner files differ. All three equal the parasitics of
the whole sign-off run (``build/signoff2/parasitics``) line for line,
apart from the date.

The router's own extraction was tried first on the same layout and
rules. Its total net capacitance was 944.6 pF against sign-off's
916.7 pF (3.0% more, 6% more on the median net), so the hand-off does
not use it.

5 Abstract
==========

The abstract has the die as its outline (4,104.48 x 918.54 um), every
signal pin with its layer, position and antenna figures (94 on the north
edge and 41 on the south edge in Metal2, 22 on the west edge in
Metal3), and the five TopMetal1 taps of VDD and of VSS (2.2 x 10 um,
*Specification*, section 7.2) as power and ground pins. Metal1 to
TopMetal1 are obstructed over the whole die, except for an opening at
each pin shape grown by its layer's pitch (0.48 um on Metal2, 0.42 um on
Metal3, 2.28 um on TopMetal1). Nothing of the block lies on TopMetal2,
which stays free for the chip grid. The router writes the pins, taps
and antenna figures, and ``flow/abstract.tcl`` replaces its
obstructions, which covered the pins too, with these.

``flow/abstract_check.tcl`` reads the abstract back in OpenROAD with the
technology LEF. It found 157 signal pins, as in the DEF, five taps of
each supply, obstructions on exactly Metal1 to TopMetal1 (1, 117, 15,
1, 1 and 16 rectangles), and no pin shape under an obstruction of its
layer. ``make handoff-lef-bad`` adds an obstruction over the top 20 um
of the die on Metal2, and the check refused it on all 94 north pins.

6 Stand-alone SDC
=================

The committed SDC counts the port budgets from the mean clock arrival
at the registers, through the sign-off helper that
``constraints/cgjd_interface.sdc`` sources. For each mode and corner,
``flow/budgets.tcl`` reads the committed SDC in OpenROAD on the routed
layout with that corner's SPEF, as sign-off does, and records the
reference register that the helper picks for each clock with its early
and late arrival. ``scripts/standalone_sdc.py`` then writes the same
SDC without the helper. Input delays add the early (min) or late (max)
arrival, output delays subtract the late (min) or early (max) one, and
the clocks are set propagated. Each file's header names its reference
registers and arrivals. The reference registers, equal in both modes
and equal to sign-off's at every corner, are listed in the following
table with their late arrivals.

======  =================================================  =========  ========================================  =========
Corner  clk_core reference                                 Late (ns)  clk_chip reference                        Late (ns)
======  =================================================  =========  ========================================  =========
slow    u_egress.m_sym_tdata[23]                           2.3785     u_ingress.u_chip_fifo.entries[3]          1.0382
                                                                      .stored[4]
typ     vec_r.rdata[6]                                     1.5292     u_ingress.u_chip_fifo.entries[4]          0.6522
                                                                      .stored[7]
fast    rxbuf3.rdata[21]                                   1.0431     u_ingress.u_chip_fifo.entries[2]          0.4314
                                                                      .stored[38]
======  =================================================  =========  ========================================  =========

Each stand-alone file is read back in a second session, and the worst
setup and hold slack of every data port is compared with that under the
committed SDC. Inputs must agree within 1 ps and no port may come out
better. The outputs lose the clock reconvergence credit between their
launching register and the reference register, which a plain number
cannot carry. The results are given in the following table.

======  ======  ===========  ======================================  ======
Mode    Corner  Input ports  Output ports, largest loss              Result
======  ======  ===========  ======================================  ======
func    slow    105, equal   50, 0.227 ns (status_busy setup)        pass
func    typ     105, equal   50, 0.146 ns (m_sym_tdata[21] setup)    pass
func    fast    105, equal   50, 0.099 ns (s_resp_tready hold)       pass
shift   slow    105, equal   50, 0.227 ns (scan_out[3] setup)        pass
shift   typ     105, equal   50, 0.146 ns (status_error setup)       pass
shift   fast    105, equal   50, 0.099 ns (status_error hold)        pass
======  ======  ===========  ======================================  ======

Under the committed SDC, the port slacks of these sessions equal those
in sign-off's own timing tables (``build/signoff2/timing``) for every
port that the tables name as a start or end point, 290 of 301 port
checks in func mode and 293 of 304 in shift mode. The other 11 are ports
whose worst path is not the worst of its end point, so that the tables
do not list them. ``make handoff-sdc-bad`` lowers the response inputs'
maximum delay by 0.1 ns in a copy of the slow func file, and the check
refused it on 34 port checks, s_resp_tdata[0] among them. The script
itself stops on any use of the helper that it does not resolve. Given a
copy of the func SDC with one more input delay from
``mean_clock_arrival``, it wrote nothing and exited with 2 on that line.

7 Timing models
===============

Each corner's model is written in a router session of its own, with
only that corner's libraries loaded, from the routed netlist, that
corner's SPEF and the func SDC of that corner without its
set_driving_cell line. ``flow/timing_model.tcl`` adds the block's
leakage at the libraries' default state probabilities (96.53 uW slow,
20.72 uW typical, 46.68 uW fast, against 20.95 uW typical under the
workload in the whole sign-off run) and sets the area to the outline,
3,770,129 um2, in place of the 3,464,178 um2 that the router writes.
Every data port is timed against the clock of its budget, the
s_chip ports against clk_chip and the s_resp and m_sym ports against
clk_core. scan_in and the resets have arcs to both clocks, and
test_mode and scan_en have none, since func mode holds them at 0. The
pin capacitances are the routed nets' own. At typical most data
pins are about 3 fF and clk_core and clk_chip are 33.4 fF and 38.4 fF,
but the s_resp_tdata inputs reach 292 fF (327 fF slow), since their
nets run to input buffers far from the pins.

``make handoff-models`` reads each model's tables and compares them
with flat timing of the same layout in OpenROAD, with that corner's
SPEF and the model's SDC, each compared port at a delay of 0 from its
clock and no clock uncertainty. The model's setup and hold arcs carry
the SDC's 5% derates inside the block, and are compared with derated
flat timing. Without the derates they differed by 50 to 210 ps at slow.
Its clock-to-output arcs are nominal, so that the top derates them as
any cell's arcs, and are compared without derates. The model is read at
zero transition and, for outputs, at the SDC's 20 fF load. For each bus
the table gives the bit with the largest difference over all its bits.

======  ========================  ================  ==========  =========  ===============
Corner  Arc                       Bit               Model (ns)  Flat (ns)  Difference (ps)
======  ========================  ================  ==========  =========  ===============
slow    m_sym_tdata, clk_core     m_sym_tdata[6]    2.7011      2.7155     -14.4
        to output, late
slow    s_chip_tdata setup        s_chip_tdata[28]  -0.1076     -0.1075    -0.2
slow    s_resp_tdata setup        s_resp_tdata[28]  -0.1358     -0.1343    -1.5
typ     m_sym_tdata, late         m_sym_tdata[6]    1.7390      1.7468     -7.8
typ     s_chip_tdata setup        s_chip_tdata[30]  -0.1144     -0.1145    +0.1
typ     s_resp_tdata setup        s_resp_tdata[25]  0.0097      0.0106     -0.9
fast    m_sym_tdata, late         m_sym_tdata[6]    1.1924      1.1967     -4.3
fast    s_chip_tdata setup        s_chip_tdata[2]   -0.0542     -0.0543    +0.1
fast    s_resp_tdata setup        s_resp_tdata[31]  -0.1287     -0.1298    +1.1
======  ========================  ================  ==========  =========  ===============

Hold arcs of both input buses agree within 0.9 ps at every corner, and
the early clock-to-output arcs within 13.3 ps. The late clock-to-output
of m_sym_tdata[22] is 2.752 ns at slow and 1.208 ns at fast, so the fast
model does not carry the slow corner's delays.

8 Repeat build and committed views
==================================

The second build into ``build/handoff-dev/again`` wrote the abstract,
the three timing models, the six SDC files and both netlists byte for
byte as the first. The SPEF files differ only in their date line. The
timing models were rebuilt three more times in the first folder after
script changes that left their tables alone, with the same bytes each
time.
After ``make views``, the run

::

    signoff run signoff/cgjd.toml --only rebuilt -D handoff=handoff-dev \
        --out build/handoff-dev/so-rebuilt -j 4

passed 4 of 4 items, and the same with ``-D handoff=handoff-dev/again``.
The entry handoff of the configuration's [vars] names the built folder,
``handoff`` by default.

9 Not checked
=============

- The power reports were left out (HANDOFF_POWER=0). make power-reports
  reaches the flow's stage rules, whose stamps name ``build/flow`` and
  would have rebuilt the frozen copy. Only the copy step was run, with
  ``-o power-reports`` and two stand-in files.
- The figures of sections 2 to 8 come from the frozen copy in
  ``build/base``. The committed views are built from the final layout
  (section 10).
- The abstract was checked only by reading it back. It was not placed in
  a top, routed to, or joined to a chip grid, and no DRC or LVS was run
  with it.
- The physical netlist was not run through LVS, and neither netlist was
  simulated. The GDS is a copy and was not checked again.
- The models' clock-to-output arcs are up to 14.4 ps shorter than flat
  timing at slow. The stand-alone SDC makes output slack up to 0.227 ns
  worse than sign-off's, and its offsets hold this layout's clock
  arrivals and 5% derates at each corner.
- The models were written in func mode only, and compared on three
  buses. No top was timed with them.

10 Final layout
===============

On the layout of release 1.0 (final.def SHA-256 7e6ae87eb4c52f8f, with
the ECO stage's removal of buffers without a load), ``make handoff
HANDOFF_POWER=0 THREADS=8`` built every view but the power reports in
the working build, and ``make views`` copied the abstract and the three
models into ``views/``. ``make -j 3 handoff-models THREADS=8`` then took
1 min 27 s. The written leakage is 97.80 uW slow, 20.96 uW typical and
47.11 uW fast. The bit with the largest difference of each arc is given
in the following table.

======  =====================  ================  ==========  =========  ===============
Corner  Arc                    Bit               Model (ns)  Flat (ns)  Difference (ps)
======  =====================  ================  ==========  =========  ===============
slow    m_sym_tdata, late      m_sym_tdata[22]   2.7765      2.7918     -15.3
slow    m_sym_tdata, early     m_sym_tdata[22]   2.7613      2.7754     -14.1
slow    s_chip_tdata setup     s_chip_tdata[18]  -0.1069     -0.1065    -0.4
slow    s_chip_tdata hold      s_chip_tdata[27]  0.4050      0.4046     +0.4
slow    s_resp_tdata setup     s_resp_tdata[27]  -0.1074     -0.1093    +1.9
slow    s_resp_tdata hold      s_resp_tdata[27]  1.1824      1.1844     -2.0
typ     m_sym_tdata, late      m_sym_tdata[22]   1.7712      1.7792     -8.0
typ     m_sym_tdata, early     m_sym_tdata[22]   1.7613      1.7685     -7.1
typ     s_chip_tdata setup     s_chip_tdata[16]  -0.0688     -0.0687    -0.1
typ     s_chip_tdata hold      s_chip_tdata[16]  0.2204      0.2203     +0.1
typ     s_resp_tdata setup     s_resp_tdata[31]  -0.0536     -0.0553    +1.7
typ     s_resp_tdata hold      s_resp_tdata[20]  0.8874      0.8880     -0.6
fast    m_sym_tdata, late      m_sym_tdata[22]   1.2040      1.2086     -4.5
fast    m_sym_tdata, early     m_sym_tdata[22]   1.1991      1.2034     -4.4
fast    s_chip_tdata setup     s_chip_tdata[42]  -0.0566     -0.0567    +0.1
fast    s_chip_tdata hold      s_chip_tdata[10]  0.1726      0.1726     -0.1
fast    s_resp_tdata setup     s_resp_tdata[29]  -0.1023     -0.1040    +1.7
fast    s_resp_tdata hold      s_resp_tdata[15]  0.5352      0.5356     -0.4
======  =====================  ================  ==========  =========  ===============

The models' clock-to-output arcs stay up to 15.3 ps shorter than flat
timing at slow, as in section 7; setup and hold arcs agree within 2.0 ps.
The fast model's late clock-to-output (1.204 ns for m_sym_tdata[22])
is not the slow corner's (2.777 ns).


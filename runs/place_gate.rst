..
   ---------------------------------------------------------------
   place_gate.rst: placement gate and its planted faults
   ---------------------------------------------------------------

==========================
Placement gate
==========================

1 Check
=======

``make gate`` reads the placed database and the functional SDC, and fails
on an unconstrained endpoint, an input without delay other than the two
asynchronous resets, an illegal placement, an unconnected supply, or a
timer warning while the SDC is read (a constraint that names nothing). The
timer's own setup check lists two endpoints that the reset ports'
set_max_delay bounds, the D pins of the far-side reset synchronizers'
first stages. The gate accepts exactly those two.

2 Planted faults
================

The gate was run on the placement of commit 152c2b1 with two faults
planted in a scratch copy of the constraints, and refused both. The
first line below is from the gate's own output.

=============================================  ==================================================
Fault                                          Gate output
=============================================  ==================================================
m_sym_tdata misspelt in the output budget      GATE FAIL unconstrained endpoint: m_sym_tdata[17]
set_load on a port that does not exist         timer warning that the port was not found
=============================================  ==================================================

On the clean constraints the gate passes (GATE PASS), and the early
sign-off run on the same placement passes sdc, constrained and
exceptions (21, 19 and 3 items). The placement and supply parts of the
gate are the router's own check_placement and check_power_grid, and no
fault was planted for them.

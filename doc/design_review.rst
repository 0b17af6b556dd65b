.. ---------------------------------------------------------------
.. design_review.rst: review findings and their coverage
.. ---------------------------------------------------------------

==========================
CGJD design review
==========================

1 Findings
==========

The plan was reviewed before design work against the customer's
requirements alone. Each finding below comes with its failing case, and
the plan was changed as stated. The last column names the test or run
that covers the finding, and says where that is still open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Sparse masks overload the single-port memories. With codes
       {0,2,4,6} no vector word holds two active codes, so vec_q, vec_p
       and vec_x need a read and a write every cycle. With one code and
       four lanes, chprod0 needs four accesses a cycle. With {0,4,8,12}
       all 16 cache reloads fall on resp0.
     - Vectors, banks and cache entries are addressed by rank. A symbol
       step lasts at least 2 ceil(n/2) cycles, and LANES + 2 in forward
       blocks that add into chips. With 8 or fewer codes the next block's
       taps are prefetched.
     - Testbench run ``masks`` ({0,2,4,6}, {0,4,8,12}, {5}, fifteen
       codes) against the model, cycle counts in *Runs*. Run ``quarter``.
   * - DR-2
     - serious
     - The lane strip is overfilled: 180 um of height over 3,380 um holds
       71% of the cells, 81% utilization before the tree and repair.
     - Row M's height is set from the two strips' areas. The floorplan
       check reports each strip's utilization.
     - Floorplan check in CI (strip utilization). Placement and
       congestion figures in *Runs*.
   * - DR-3
     - serious
     - The lane estimate is low. The kit has no full-adder cell, so a
       17 x 17 multiplier is 900 to 1,000 cells and a lane 4,300 to
       5,300. The block comes to 37,000 to 41,000 cells.
     - Three-multiplier complex form, word lengths from the model, size
       corrected to the measured count at the first synthesis.
     - First synthesis, cell counts per unit in *Runs*.
   * - DR-4
     - serious
     - Row N has no room for its pin openings with rxbuf0-3, resp0 and
       resp1 (41 um left for 86 pins).
     - resp1 moves to row M. Row N openings of at least 60 um. The
       floorplan check adds up each row.
     - Floorplan check in CI (row lengths, openings, pin sides).
   * - DR-5
     - serious
     - Shifting 0101 through a reset synchronizer pulses the internal
       reset and clears the chains.
     - test_mode selects the reset port in place of every reset
       synchronizer's output. Sign-off holds it by case analysis.
     - ``make scan-shift-final``: all eight chains of the routed netlist
       shift their pattern with test_mode = 1 and both resets held off,
       and ``make scan-shift-bad`` fails a cut chain (*Layout of the
       frozen RTL with field numbers*).
   * - DR-6
     - serious
     - Field boundaries are lost after a reset of one domain or a bad
       TLAST, so every later field is shifted without an error.
     - The FIFO carries TLAST, packing is on the core side, and after
       either reset or a bad TLAST the chip stream is dropped up to the
       next TLAST with status_error for the bad TLAST.
     - Testbench runs on each reset alone at beats 0, 1, 200 and 366,
       and ``errors`` (early and late TLAST).
   * - DR-7
     - serious
     - A malformed response packet overwrites the banks that it was to
       replace, and reuse cannot be told from a late packet.
     - A responses-valid flag, cleared by each response header and set
       by a correct TLAST. A new-responses bit in the configuration.
     - Testbench run ``errors`` (truncated packet then a good one, a
       field that reuses its responses).
   * - DR-8
     - serious
     - The next field can overwrite vec_p while the egress still reads
       it under a long m_sym_tready stall.
     - A field starts only after the previous field's last symbol is
       accepted.
     - Testbench run ``stalls`` (long stall across a field boundary).
   * - DR-9
     - minor
     - SRAM input hold of up to 1.05 ns (slow) and 0.41 ns (fast) on about
       860 pins would cost over a thousand delay cells.
     - SRAM clock pins tapped about 0.9 ns early. Falling-edge input
       registers are the fallback.
     - ``make review-paths`` on the routed layout: hold slack at the
       3,152 SRAM signal inputs +0.261 ns slow and +0.131 ns fast, with
       1,255 hold cells. Sign-off slack passes hold in both modes at the
       slow, typical and fast corners (*Whole sign-off run*).
   * - DR-10
     - minor
     - Row S order x, r, p, q put vec_q up to 1,300 um from the
       inner-product unit.
     - Row S ordered vec_x, vec_p, vec_q, vec_r.
     - ``make review-paths`` on the routed layout: setup slack of at
       least +2.126 ns (slow) on the paths from and into vec_p and vec_q
       (*Layout of the frozen RTL with field numbers*).
   * - DR-11
     - minor
     - Chips 352 to 366 are visited only at taps 16 to 30, so a
       first-visit rule by block adds them onto the previous pass's u.
     - The first visit is decided from the chip index and tap.
     - Bit-exact comparison with the model in every testbench run, which
       checks u and q through the output symbols.
   * - DR-12
     - minor
     - The first iteration would use the previous field's alpha_prev and
       beta.
     - Both are cleared at field start.
     - Testbench run ``corners`` (caps 1 and 15, two fields back to back).
   * - DR-13
     - minor
     - A cap of 0 or an empty mask passes, rho = 0 gives 1/0, and delta
       rho needs twice alpha's exponent range.
     - Cap 0 and an empty mask are rejected with status_error, a field
       whose rho or delta reaches zero ends early, and the step-size unit
       has a 10-bit exponent.
     - Testbench runs ``errors`` and ``corners`` (all-zero field,
       residual reaching zero, largest sigma^2).
   * - DR-14
     - minor
     - A reset asserted asynchronously into the far domain clears its
       flops between their clock edges.
     - The far side takes the other domain's reset through a synchronizer
       of both edges. Only s_chip_tready is cleared at once.
     - Testbench run ``resets`` at the minimum lengths (97.7 ns core,
       30.1 ns chip) in each cycle of a crossing transfer. The sign-off
       crossings check passes on the routed layout (*Whole sign-off
       run*).

2 Findings from the trial netlist
=================================

The trial netlist showed the following faults of the plan. Each changed
the design as stated. They have not had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - Vector and scalar exponents of 8 bits overflow with the largest
       sigma^2: E_q reaches 141 and alpha's exponent -144.
     - 10-bit exponents everywhere.
     - Testbench run ``corners`` (largest sigma^2), bit-exact against the
       model.
   * - DR-16
     - serious
     - Output shifts bounded only by ORs of magnitudes are 5 to 7 bits too
       cautious, which gives about -25 dB at 16 codes against the -40 dB
       target.
     - The ingress records, for each rank, the sum of its tap weights, and
       the initial and adjoint passes are bounded by the largest such sum.
     - Model comparison with double-precision CG for every case (worst
       field -42.2 dB, workload), *Verification*.
   * - DR-17
     - serious
     - The block is 74,245 cells against the planned 33,000, so the plan's
       outline of 3,550 x 790 um cannot hold it at 54%.
     - LANES stays at 4. The planned size is corrected to the measured
       count and the outline is derived from it (4,085 x 911 um core).
     - *Synthesis of the complete RTL*, *Floorplan and placement*.
   * - DR-18
     - minor
     - The kit's 256x48 and 256x64 views give A_DOUT a load limit of
       6.4e-14 pF, so repair cannot meet it and leaves 576 misses.
     - The flow reads copies with 0.064 pF, the SDC holds the pins to
       0.064 pF, and the sign-off configuration lists them with the
       reason.
     - *SRAM read-data load limit* (576 misses before, none after).
   * - DR-19
     - minor
     - The turnaround is 35 cycles at LANES = 4 and 36 at LANES = 5 or 6,
       so one more cycle in the step-size unit misses the 36-cycle limit.
     - None needed at LANES = 4. Any change of the step-size unit or of
       the exponent choice after alpha must keep its cycle count.
     - Testbench figure ``turnaround_cycles`` in the workload run.

3 Findings from a second review of the plan
===========================================

A second reading of the plan against the requirements gave the following
cases. Each held for the plan's text. The specification settled them as
stated, and the last column names the run that shows each.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - serious
     - Responses are written as they arrive into the one set of banks, so
       the next field's response packet overwrites the taps of the field
       being solved.
     - A response header is held at the port while a field is solved or
       output (*Interface*, section 4.4).
     - Testbench run ``responses`` (set B offered while field 0 solves),
       and the assertion that no payload word is taken while busy.
   * - DR-21
     - serious
     - Fields pair with configurations by order alone, so a chip field
       dropped for a bad TLAST or a chip reset, or a rejected
       configuration, shifts every later field onto another field's
       configuration without an error.
     - A field number on s_chip_tuser and in the configuration header. The
       older of an unmatched pair is discarded with status_error
       (*Interface*, section 5).
     - Testbench run ``pairing`` (early TLAST, chip reset inside a field,
       rejected configuration, numbers wrapping through 255).
   * - DR-22
     - serious
     - A valid flag left by the previous field lets a field that asks for
       new responses start before its own response packet.
     - A configuration that asks for new responses is ready only when a
       packet has ended well after it was taken (*Interface*, section 4.4).
     - Testbench run ``responses`` (set C 5,000 cycles after the
       configuration of a buffered field).
   * - DR-23
     - serious
     - Reused responses are addressed by rank, so reuse under another mask
       applies them to the wrong codes.
     - Reuse under a mask other than the one the set was loaded with is
       rejected with status_error (*Interface*, section 4.4), and the
       field's chips are then discarded by its field number.
     - Testbench run ``responses`` (reuse under 0x00F0 of a set loaded
       under 0x00FF).
   * - DR-24
     - minor
     - After a core reset the parser cannot tell the rest of a packet from
       a new header, so tap data can load a false configuration.
     - After every core reset s_resp is dropped up to and including the
       next TLAST, and the upstream aligns with a null packet
       (*Interface*, section 7).
     - Testbench run ``resync`` (the cut packet ends in a legal
       configuration).
   * - DR-25
     - minor
     - A field that ends after its initial pass (rho = 0) outputs the x
       left in vec_x by the previous field.
     - An x tracker, clear at field start, makes the output pass use zero
       for x until the first fused update (*Arithmetic*, section 7).
     - Testbench run ``responses`` (all-zero field after a nonzero cap-2
       field). No fault narrower than one that also changes other fields
       was seen to fail it.

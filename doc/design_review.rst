Pamplonita-INT design review
============================

The plan was reviewed before design work, with only the requirements and the plan in hand. The review worked concrete cases through it and reported only faults it could show. A second review of the plan and requirements added cases R1 to R4. The table keeps each failing case, its severity, the fix now in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - k = 8: a slow kick written as a right shift by log2 k is 64 times too small, and a model written from the same text agrees with the RTL
     - serious
     - the table holds the inner-step factor; a full slow kick scales by 2^log2 k, a half slow kick by 2^(log2 k - 1), a half fast kick by 1/2, all before the one rounding
     - model test ``test_slow_kick_scales_with_k``; bench run ``workload`` (k = 1 and 4 cases)
   * - DR2
     - the force pipeline stops taking positions while its force output is blocked, the position FIFO fills, the lanes stall and the pass never ends
     - serious
     - lanes stall on FIFO almost full; interface rule that ``pos_tready`` never waits for ``fast_tready`` or ``slow_tready``
     - bench run ``backpressure``
   * - DR3
     - a separate drift pass after migration doubles the step time at k = 1
     - serious
     - no such pass; B drifts and tests every atom, and arrivals come drifted and are sent by ``migrate_in``
     - bench run ``workload`` prints inner and boundary step cycle counts
   * - DR4
     - a full cell and one arrival: the allocator overwrites slot 0 or waits forever
     - serious
     - the arrival stays in the buffer with its credit withheld, sticky overflow status, no write
     - Murphi message model; bench runs ``migration`` and ``exodus``
   * - DR5
     - a gated pipeline held closed through a synchronous reset keeps a stale valid write stage and writes a random word when the gate opens
     - serious
     - every gate's enable is busy OR the in-reset level
     - bench runs ``reset_random`` and ``reset_ports``; four-state reset simulation
   * - DR6
     - no pass applied the stop's closing half-kick without a drift, and none sent the start positions unchanged; forces from one run leaked into the next
     - serious
     - pass P and pass K; ``tready`` low between runs; clear sweep at every run start
     - bench run ``workload`` (back-to-back runs with k changed)
   * - DR7
     - a one-sided reset in mid-migration: the neighbour still holds credits and sends into logic in reset
     - serious
     - sender credits reset to zero; receivers grant only after their reset and sweep; the network interface shares the core reset
     - bench run ``reset_traffic``; Murphi message model with a reset event
   * - DR8
     - a pass starting two cycles after its marker reads a stale sum, and stale bypass bits feed an old sum to the first packet after the pass
     - minor
     - every pass waits for the marker and the W-stage drain; bypass valid bits cleared at the marker
     - bench run ``corners``
   * - DR9
     - a departed atom whose slot is only marked free is kicked and sent again
     - minor
     - lanes skip free slots and still clear their accumulators; stray packets are counted
     - bench run ``corners``
   * - DR10
     - a second ring access within about seven ring cycles of the first has no defined answer
     - minor
     - not-ready answer while the handshake is busy
     - bench run ``ring``
   * - DR11
     - arrivals before pass B would be drifted twice; several markers would end migration early
     - minor
     - arrivals wait for the release; one marker per boundary
     - bench run ``migration``
   * - DR12
     - east-west buses over the state SRAMs were budgeted on M5 to M7, but only M6 runs east-west there
     - minor
     - M6 budgeted at about 60% over each state SRAM; accumulator data routed above and below ``u_state_even``
     - global route of run 08: no overflow, M6 at 22% of its tracks
   * - DR13
     - the size table left out hold buffers at the SRAM inputs and for scan
     - minor
     - synthesized and as-placed counts; the lane rule uses the as-placed count
     - run 01: cell counts at first synthesis and first placement; run 08: hold buffers counted by class (4,289, 8.6% of the placed cells)
   * - DR14
     - R0 and MY alone left the south row's read pins 25 to 30 um from the pipeline
     - minor
     - MX and R180 allowed; the south row is mirrored
     - floorplan check in CI
   * - R1
     - k = 4: slow kicks came k - 1 inner steps late when B closed the outer step, so x = 2 instead of 8 after one outer step
     - serious
     - B opens each outer step; slow forces come from the positions sent just before each B or K
     - model test of the worked example; bench run ``workload``
   * - R2
     - atoms could not be loaded into or read out of a stopped cell without using up the first half-kicks
     - serious
     - ``LOAD`` and ``UNLOAD`` commands in the stopped state
     - every bench run loads and unloads through the links
   * - R3
     - the interface granted credits while this block was still in reset, so they were lost and migration hung
     - serious
     - every receiver waits at least 16 cycles after its own reset before granting
     - bench run ``reset_traffic`` (interface released first); Murphi message model
   * - R4
     - a stray packet accepted after B reached the accumulator of a later arrival in that slot
     - serious
     - packets to free or leaving slots are discarded and counted
     - Murphi pipeline model; bench run ``migration``

Release 1.2
-----------

The plan for the migration counts (specification, Migration counts) was reviewed before layout work in the same way. E1 to E5 were found in the plan as first written, and E6 onward by a further review that was given only the interface document's new text and the ECO's plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - a saturating count stops at 0xFFFF while the other goes on, so after 65,535 events ``ATOM_COUNT`` after - before no longer equals ``ARRIVE_COUNT`` - ``LEAVE_COUNT``
     - serious
     - both counts wrap modulo 2^16, and the identity is stated modulo 2^16
     - bench wrap test, reached by a workload and checked across the wrap
   * - E2
     - a count flop on a ``migrate_in`` entry's gated leaf gets an edge only when that entry is written, so arrivals in other cycles are lost. One on a ``ring_clk`` leaf or in chain 8 crosses clock domains.
     - serious
     - the counters get a leaf of their own, tapped from an ungated ``clk`` net, and join a ``clk`` chain (0 to 7)
     - the ECO script stops on a gated or non-``clk`` tap; sign-off ``equiv``, ``crossings``; ``make check-scan``
   * - E3
     - 32 new flops on an existing leaf raise its latency and eat the port-skew, hold and setup margins of its sinks
     - serious
     - a leaf of their own, whose buffer sits beside the upper net's driver; the script stops if any existing sink moves by more than 1 ps
     - the ECO script's clock check; sign-off ``clocks`` and ``slack``
   * - E4
     - a timing round that runs only on a violation leaves paths between 0 and the +10 ps setup or +6 ps hold targets
     - medium
     - the round acts on any path through the patch within its target plus margin
     - the ECO's timing round logs; sign-off ``slack``
   * - E5
     - a ``nets_rerouted`` bound made from the patch's own nets fails when the router moves neighbouring wires
     - medium
     - the bound comes from a trial ECO route, with each collateral net explained and a margin stated
     - sign-off ``frozen`` and the ``nets_rerouted`` goal
   * - E6
     - the ``LEAVE_COUNT`` event taps two output port registers at the east edge. A gate beside them would stand in the migration band, and without it each port register's output net gains a branch of about 70 um, which the timing round does not time because those paths pass through no patch gate.
     - medium
     - the event gate stays west of ``u_state_odd`` with the rest of the patch, and the ECO reports the paths from every tapped register, at SS and FF, before and after
     - the ECO's before-and-after report; sign-off ``slack`` on the ``mig_out_*`` budgets
   * - E7
     - the upper ``clk`` net that feeds the new leaf is routed again, the 1 ps rule is judged on placement parasitics, which have been 19 ps off on one net (run 18), and detailed routing may move clock trunks, so sinks under that net can shift more on the routed layout
     - serious
     - the ECO compares every release 1.1 clock pin's arrival on the extracted layout with the start layout's, at SS and FF, and reports the largest move
     - the ECO's before-and-after report; sign-off ``clocks`` and ``slack`` on the whole block
   * - E8
     - 32 clock pins on one leaf, with its buffer beside an upper net's driver, is the long-wire leaf that gave 213 ps edges in run 07
     - medium
     - the script reports the counters' clock pin slew before routing (57.6 ps at SS in the trial), and sign-off's 60 ps at TT and the constraints' 120 ps judge the routed tree. Run 22's routed leaf still reached 61.9 ps at TT, since placement parasitics give a leaf almost no wire delay and its buffer stood at the edge of the flops' 10 um square, so the flops are now legalised again around the chosen buffer, and ``make counters-report`` gives the routed slew at SS and FF.
     - sign-off ``clocks``; ``make check-physical`` on the ECO's layout; ``make counters-report``
   * - E9
     - the counters join a chain between two flops chosen by distance, so the step into the first counter or out of the last can go to a later clock with only a wire between, and fail hold in shift mode at FF. No patch gate sits on those paths for the timing round to swap.
     - medium
     - the script reports hold into every new shift step under the shift constraints, and the timing round reports the worst shift hold through the patch. A miss is left to a hold buffer in a further round.
     - sign-off ``slack`` (shift, FF); ``make check-scan`` on the ECO's netlist
   * - E10
     - the frozen check excepts the patch's cells but does not say which connections of start cells may change, so a wrong reconnection of a start cell could pass it
     - medium
     - the connections are proved instead: sign-off's ``equiv`` against the resynthesised patched RTL and ``rtl`` against the patched RTL, and the bench on both netlists
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` of the ECO configuration
   * - E11
     - a clear of a count on the edge of a counted event cannot happen, because counts move only while the block is busy and such a write is then dropped, so the rule that the write keeps that event cannot be tested at the ports
     - low
     - the interface document says that the two never meet, and the bench lands timed clears on counted edges and requires them to be dropped
     - bench run ``counts``
   * - E12
     - the wrap example said that 128 pairs of 512-atom loads and unloads bring the counts from 0xFE00 to zero, which takes one pair
     - low
     - corrected: 127 pairs reach 0xFE00 and the 128th zero
     - bench run ``counts`` (wrap from a clear)
   * - E13
     - a core reset after a clear leaves ``ATOM_COUNT`` at zero and both counts at zero, so an identity counted from the earlier clear fails
     - low
     - the interface document counts the identity from a clear or from a core reset
     - bench runs ``counts``, ``reset_traffic``, ``reset_random``
   * - E14
     - no bench run checked the counts
     - serious
     - run ``counts``: migration-heavy runs at k = 1, 2, 4 and 8, timed fetches and clears on counted edges, ring and core resets, and the wrap over 128 load and unload pairs; every other run checks the counts and the identity after each activity
     - bench run ``counts``

Release 1.3
-----------

Release 1.3 lays the block out again with a field of spare cells for metal-only changes (specification, ECO provision). The plan of this release was reviewed once before it was filed, and that review gave F1 to F5. A further review, given only the specification's ECO provision section and the flow plan, tried to break it and gave F6 onward. Where nothing was changed, the Fix column says so and why.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - a field kept out of the migration band leaves about 60 port registers beside ``u_state_odd`` 43 to 44 um from a cluster
     - medium
     - three small clusters in the band
     - the largest distance by region in the spare-field report (``make check-spare``)
   * - F2
     - a metal-only change cannot swap a cell, and the flow's only repair on a routed block is a swap, so a hold miss after the change has no repair
     - high
     - hold-delay cells in every cluster, hold headroom above +6 ps where it costs nothing, and the next change keeps the clock wiring as it is
     - the spare-field report by master; the next release's metal-only ECO
   * - F3
     - a margin class sized for +6 ps leaves a ``scan_in`` path under the +8 ps target, with only a clock swap left to mend it
     - high
     - the ``scan_in`` class gets a margin from the measured gap, and the ECO holds those paths to +8 ps with data cells alone
     - the correlation on the nine paths (runs, scan-input correlation); sign-off hold at FF per ``scan_in`` port, in both modes
   * - F4
     - the area bound left about 15 um2 for a new placement
     - medium
     - the field is capped at 60 um2 and gets no leaf buffers of its own
     - the trial tree's area by group (runs, release 1.3 trial); sign-off ``power``
   * - F5
     - the mix named cells that the kit lacks or the flow bars
     - medium
     - the script names each master and stops on a missing or barred one
     - the insertion log; the spare-field report by master
   * - F6
     - the field cannot carry a change the size of release 1.2's counts near ``regs`` (32 flops and 194 gates, where the field had 9 flops and 65 gates within 35 um), and it had no logic-1 source
     - high
     - the control clusters were made denser (3 flops, and more NOR2, XOR2 and AO22 in each), and every cluster got a ``TIEHIx1``. What is still missing for such a change is set out in runs, paper mapping.
     - the spare-field report by master; runs, paper mapping
   * - F7
     - flow repairs could rewrite unprotected parts of the field: the tie cells and tie nets (``repair_tie_fanout``, ``repair_design``) and the spare flops (an ECO hold swap to RVT)
     - high
     - the tie cells and tie nets carry ``dont_touch`` from insertion, and the timing ECO skips every spare cell. The spare flops stay free of ``dont_touch`` for the clock tree builder.
     - ``make check-spare`` on the final layout (masters, ties, sites)
   * - F8
     - the tree may give the spare flops a leaf of their own, or hang SRAM clock pins on a spare flop's leaf
     - high
     - it happened: the first trial tree hung three spare flops on leaves 22 to 41 um away, since the strip south of the kick channel holds almost only gated registers. Each spare flop now moves to the nearest ungated leaf that clocks functional flops once the tree is built, and the two southern clusters stand where ungated registers are (specification, ECO provision). The last trial tree gave every spare flop a leaf within 16.2 um.
     - ``make check-spare`` on the final layout (leaf within 20 um, ungated, no SRAM pin, functional flops on the same leaf); the trial clock trees (runs, run 25)
   * - F9
     - the provision is never tried by routing a metal-only change, nothing reserves room for its wires, and the recipe needs a mapping limited to the spare mix
     - medium
     - not changed in this release. The next release's metal-only ECO is the trial, and the specification's ECO provision section names the mapping step.
     - the next release's metal-only ECO
   * - F10
     - ``HB1xp67`` matches the platform's ``*xp*`` pattern of cells not to use
     - medium
     - none needed, since the flow's own list (Makefile) replaces the platform's and leaves the HB cells free, and the check reads that list. The specification says so.
     - ``make check-spare`` (masters against the flow's list)
   * - F11
     - the control square's anchor could fall outside the core if the ports were on different edges
     - low
     - none needed, since the clock and ring ports are all on the north edge and the square's y is the middle of the strip north of the state SRAMs, so it stays inside. The insertion also stops if a cluster does not fit within 8 um of its centre.
     - the insertion's stop; ``make check-spare`` (sites)
   * - F12
     - rule 4 overstates coverage for ``ring_clk`` and gated registers, and a straight line understates wire length near macros
     - medium
     - the specification now says so, with a ``ring_clk`` change out of scope and a recirculating multiplexer for a gated register. The rule itself is unchanged (a straight line, over all functional flops), and the text states its limits instead.
     - specification, ECO provision
   * - F13
     - rule 1 did not say how flop pins are treated, the share had no stated denominator and a gate was not defined, and the plan file is written by the same build whose layout the check reads
     - low
     - the rules were reworded. The plan is written at the floorplan stage, before placement, the tree, the repairs and the ECO, so a later move is caught, and the self-test shows a moved cell failing.
     - ``make check-spare-selftest`` in CI

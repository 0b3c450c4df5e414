Runs
====

Each run that decided something, with its record in this folder. Slack is at the slow corner for setup and the fast corner for hold, in ps, from the flow's own timing unless the record says otherwise. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 01, two lanes
     - placement
     - -70 (global placement)
     - -742
     - not run
     - not read
     - not run
     - 7,348 (synthesis)
     - 62,900
   * - 01, one lane
     - placement
     - not read
     - not read
     - not run
     - not read
     - not run
     - 5,715 (synthesis)
     - 49,257
   * - 02
     - placement
     - +24.4
     - 0
     - not run
     - 0.193 (placer)
     - not run
     - 6,261 (synthesis with scan)
     - 49,370
   * - 03, stock tree
     - clock tree
     - -16.6
     - -91.8
     - +1.2
     - not read
     - not run
     - not read
     - 57,205
   * - 03, hung gates
     - clock tree
     - -0.1
     - -0.1
     - +2.5
     - not read
     - not run
     - not read
     - 54,133
   * - 04
     - GDS and a first sign-off
     - -43
     - -1,256
     - +4.4
     - 0
     - 0
     - 7,406
     - 58,048
   * - 05, clean make signoff (sign-off figures)
     - GDS and a whole sign-off
     - -33.2
     - -403
     - -16.6
     - 0
     - 0
     - 7,473
     - 56,488
   * - 06, clean make signoff (sign-off figures)
     - GDS and a whole sign-off
     - -12.6
     - -13.3
     - +1.8
     - 0
     - 0
     - 7,401
     - 55,493
   * - 07, clean make signoff with repair margins (sign-off figures)
     - GDS and a whole sign-off
     - -6.6
     - -15.4
     - -1.6
     - 0
     - 0
     - 7,469
     - 56,390
   * - 07 after make eco (sign-off figures)
     - GDS and a whole sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - 7,469
     - 56,390
   * - 08, clean make signoff with the ECO inside it (sign-off figures of the final layout)
     - GDS, ECO and a whole sign-off (FAIL on clocks)
     - +6.1
     - 0
     - +5.2
     - 0
     - 0
     - 7,071
     - 50,095
   * - 10, clean make signoff, continued from the ECO stage (sign-off figures of the final layout)
     - GDS, ECO and a whole sign-off (PASS)
     - +11.4
     - 0
     - +6.7
     - 0
     - 0
     - 7,077
     - 50,147
   * - 11, clean make signoff from the release commit (sign-off figures of the final layout, equal to run 10's)
     - GDS, ECO and a whole sign-off (PASS)
     - +11.4
     - 0
     - +6.7
     - 0
     - 0
     - 7,077
     - 50,147
   * - 12, clean make signoff with the scan chains stitched by clock leaf (stopped in detailed routing, superseded by run 14)
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
   * - 13, clean make signoff with the clock gates on tap buffers (stopped at the clock tree, superseded by run 14)
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
   * - 14, clean make signoff of release 1.1's first flow (sign-off figures of the final layout)
     - GDS, ECO and a whole sign-off (FAIL on clocks and rebuilt)
     - +9.2
     - 0
     - +8.1
     - 0
     - 0
     - 6,755
     - 46,974
   * - 15, clean make signoff with 20 um leaf clusters, release 1.1's layout (sign-off figures of the final layout)
     - GDS, ECO and a whole sign-off (FAIL on rebuilt only)
     - +11.1
     - 0
     - +6.5
     - 0
     - 0
     - 6,803
     - 47,296
   * - 16, clean make signoff of run 15's layout with its views committed (sign-off figures of the final layout, equal to run 15's)
     - GDS, ECO and a whole sign-off (PASS), then the release sign-off (PASS)
     - +11.1
     - 0
     - +6.5
     - 0
     - 0
     - 6,803
     - 47,296
   * - 17, leaf buffers BUFx8, BUFx6f and BUFx4 on run 15's placement (figures of BUFx6f, the flow's global-route timing)
     - global route
     - +9.7
     - not read
     - +10.1
     - not read
     - not run
     - 6,903 (with tap cells)
     - not read
   * - 18, clean make signoff with BUFx6f leaf buffers (sign-off figures of the final layout, first ECO)
     - GDS, ECO and a whole sign-off (FAIL on rebuilt only)
     - +14.4
     - 0
     - +5.4
     - 0
     - 0
     - 6,755
     - 47,203
   * - 19, clean make signoff of 1b8cd7d to repeat run 18
     - lost unfinished when its machine stopped
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - 20, clean make signoff of 3f2a914, release 1.1's layout (sign-off figures of the final layout)
     - GDS, ECO and a whole sign-off (PASS), then the release sign-off
     - +14.4
     - 0
     - +7.0
     - 0
     - 0
     - 6,755
     - 47,203
   * - 21, ECO trials on run 20's layout (flow's own timing of the patch)
     - ECO routed, timing round, views and own scripts on the last trial
     - +20 or more through the patch
     - 0
     - +4.2 through the patch (scan step into the counters)
     - 0
     - 0 (router)
     - 6,787
     - 47,430
   * - 22, release 1.1 rebuilt by a clean make signoff, then the ECO from later commits (sign-off figures of the ECO's layout)
     - release 1.1 sign-off (PASS), ECO to GDS, the ECO's sign-off (FAIL on clocks only)
     - +14.1
     - 0
     - +6.6
     - 0
     - 0
     - 6,787
     - 47,430
   * - 23, clean make signoff of d46af9b (counters gathered round their leaf buffer)
     - release 1.1 sign-off (PASS); the ECO routed, then stopped in its GDS merge; its remaining ECO steps, scripts and sign-off (PASS) then ran from 79252f2
     - +14.1
     - 0
     - +6.7
     - 0
     - 0
     - 6,787
     - 47,430
   * - 24, clean make signoff of 79252f2, release 1.2 (sign-off figures of the ECO's layout)
     - both releases' sign-off (PASS), then the ECO's release sign-off
     - +14.1
     - 0
     - +6.7
     - 0
     - 0
     - 6,787
     - 47,430
   * - 25, release 1.3 trials in the development build (spare field, scan_in class at 25 ps; sign-off figures)
     - four clock tree trials, a trial route, the ECO and a whole sign-off, which failed on the bench's missing cases and on ``rebuilt`` and ``record`` and passed the rest, then passed the seven bench-fed checks once the cases were in place; then a build at a 20 ps margin, stopped after sign-off's timing group found a slew miss
     - +11.7
     - 0
     - +6.6
     - 0
     - 0
     - 6,798
     - 47,492
   * - 26, clean make signoff of 05724fc, release 1.3 (sign-off figures)
     - sign-off (PASS), then the release sign-off
     - +11.7
     - 0
     - +6.6
     - 0
     - 0
     - 6,798
     - 47,492
   * - 27, make signoff of a70581c, release 1.4's first layout (sign-off figures after the ECO)
     - GDS; the ECO's hold step crashed and ran again with the fix, the reset check failed on ``scan_out[8]``, and sign-off failed the bench-fed checks on the checkout's release 1.3 bench and ``rebuilt``, passing the rest
     - +10.6
     - 0
     - +6.9
     - 0
     - 0
     - 6,842
     - 47,903
   * - 28, make signoff of 7d5f6bd, release 1.4 trial (sign-off figures)
     - sign-off (failed only ``rebuilt``, on release 1.3's views), scripts pass
     - +13.2
     - 0
     - +7.5
     - 0
     - 0
     - 6,834
     - 47,852
   * - 29, clean make signoff of ec81ed7, release 1.4 (sign-off figures)
     - sign-off (PASS), then the release sign-off
     - +13.2
     - 0
     - +7.5
     - 0
     - 0
     - 6,834
     - 47,852

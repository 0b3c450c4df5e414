Scan-input correlation: the flow against sign-off on the nine scan_in paths of run 25
======================================================================================

This record builds nothing. It times the paths from the nine ``scan_in`` ports to the first flops of their chains on run 25's trial layout, once as the flow's repair sees them at global route and once as sign-off sees the routed block, and it sets the hold margin of the ``scan_in`` class from the difference.

In release 1.1 a chain started at the flop nearest the mean clock arrival, wherever that stood, and the input buffer of ``scan_in[3]`` drove a long net to it. Global route estimated that net at nearly twice its extracted capacitance, so the repair stages saw 20.1 ps of hold slack at FF where sign-off read 1.4 ps, and only an SLVT leaf buffer brought the path to +8.2 ps (runs, run 18). Each chain now starts at the flop nearest its port among those within 10 ps of the mean arrival, and the nine paths are repaired in a class of their own.

Method
------

``runs/scan_in_correlation/scan_in.sh`` runs ``runs/scan_in_correlation/scan_in.tcl`` once per view (``openroad -threads 4``) on a build folder, and takes the worst hold path at FF from each ``scan_in`` port.

.. list-table::
   :header-rows: 1

   * - View
     - Database
     - Parasitics and constraints
   * - global route
     - ``5_1_grt.odb``
     - ``estimate_parasitics -global_routing``, ``5_1_grt.sdc``, the fast corner alone and both corners as the flow's sessions load them
   * - sign-off, func and shift
     - ``6_final.odb``
     - sign-off's SPEF at FF and its effective SDC of each mode, read in ns, with sign-off's copies of the flop and clock-gate views

Sign-off's copies of the sequential views drop the clock gates' ``when`` condition. With the kit's own views OpenSTA passes no clock edge through a gate whose enable is held at 1, so in shift mode every register behind a gate, the reference register of the port delays among them, was left untimed and no path from a ``scan_in`` port was found.

Result
------

Run 25's trial repaired the class to 25 ps, a first guess, at the clock tree and at global route. The routed block, before the timing ECO, read (ps)::

    chain  global_route  global_route_both  signoff_func  signoff_shift   gap
    0          50.8           50.8              52.0          52.0        -1.2
    1          53.9           53.9              54.4          54.4        -0.6
    2          62.9           62.9              57.9          57.9         5.0
    3          25.5           25.5              20.9          20.9         4.6
    4          65.0           65.0              60.0          60.0         5.0
    5          61.4           61.4              58.1          58.1         3.3
    6          55.8           55.8              44.3          44.3        11.6
    7          54.2           54.2              49.4          49.4         4.8
    8          50.3           50.3              43.5          43.5         6.8

The gap is the flow's hold at global route less sign-off's in the functional mode. Both modes give each port the same figure, since the ports' minimum input delay is zero in both and the launch and capture clocks are the same. The largest gap is 11.6 ps, on chain 6, whose first flop (``u_migrate_in.g_entry[3].word[190]``) sits behind a clock gate. That is close to the 11.1 ps by which the global route view was optimistic for captures behind the ``migrate_in`` entries' gates in run 11 (runs, timing correlation). Chain 8's net from the south edge to the ``ring_clk`` flops at the north edge is the longest, its first flop 132.9 um from the port, and its gap is 6.8 ps, against run 18's 18.7 ps on ``scan_in[3]``. We did not trace why the longer net gives the smaller gap.

Only chain 3 came near the repair target. Every other path had 43 ps or more, from the input delay and the buffer that stands at each port.

The margin of the ``scan_in`` class must therefore be at least 8 ps plus 11.6 ps, 19.6 ps. A development build at 20 ps, from the same placement, was routed and timed by sign-off's timing group: setup +9.6 ps and hold +7.5 ps before the ECO, but ten pins of net ``_26529_`` (an ``INVx8`` driving 43 loads across the stream band, from x 4 to 27 um) reached 323 ps of transition at SS and 322.5 ps at FF against sign-off's 320 ps. Nearly equal at both corners, that transition comes from the wire, which the timing ECO's swaps cannot change. The 20 ps build differed from the trial only in the hold buffers of the nine paths and what their legalisation moved. The trial's layout at 25 ps passed that check and every other one, so the class keeps 25 ps (``SCAN_IN_HOLD_SLACK_MARGIN`` and ``GRT_SCAN_IN_HOLD_SLACK_MARGIN``), 5.4 ps above the measured need. On that layout, after the ECO, the nine paths had +20.9 ps (``scan_in[3]``) to +60.0 ps at FF in both modes on sign-off's view of the final layout.

The gap is measured on one trial layout. A release whose placement changes much should measure it again.

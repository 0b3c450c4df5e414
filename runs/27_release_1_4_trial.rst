Run 27: release 1.4's RTL changes and their first layout
=========================================================

Release 1.4 changes the frozen RTL in four modules, for two faults that failing tests showed, and sets the shift-mode ``scan_out`` budget to what the tester's strobe asks. Run 27 was ``make signoff NUM_CORES=8`` on a checkout of a70581c, the first commit with the RTL and constraint changes, started at 16:28 UTC. It was a trial of the layout, so the checkout still had release 1.3's bench, model and views.

Reasons for the RTL changes
---------------------------

A run of N = 0 outer steps half-kicked every velocity. With ``LOG2K`` = 0, ``OUTER_STEPS`` = 0, every factor 4096, four atoms loaded (atom 0 at velocity x = -759) and one fast packet of force (2, 2, 2) per atom, ``UNLOAD`` returned every velocity component one unit higher, which is K's half kick RNA(4096 * 2 / 2^13) = 1. Velocities between runs are whole-step values, and an N = 0 run opens no half-kick, so its K must close none. ``sequencer`` now gives that K ``skip_kick`` (``pamplonita_pkg``), and ``kick_lane`` masks both classes' forces with it. K still reads and clears both classes' accumulators, so the streams see the deliveries that they saw before. The new check in the bench's ``collisions`` run, on e133506's RTL::

    BENCH FAIL collisions: migration flit 0: got 0a70000000000000ffffffff00000008fffffd0a000000030000000200010000 expected 0a70000000000000fffffffe00000007fffffd09000000030000000200010000 (cycle 3522, 3318000)
    BENCH FAIL collisions: a run of N = 0 changed the atoms' state words (cycle 3650, 3439000)

Two reads of one ring node, repeated in turn, were never answered done. A read of another address started a fetch whenever the handshake was idle, and every new fetch and every write dropped the held value, so each read found the other's value, dropped it and fetched its own. ``ring_node`` now keeps a fetched value until a repeat of its read collects it, or for 1,024 ``ring_clk`` cycles. While it is held, reads of other addresses are answered not ready and start no fetch, and writes leave it alone. The new checks in the bench's ``ring`` run, on e133506's RTL (27 checks failed, one line each shown)::

    BENCH FAIL ring: interleaved accesses 0512 and 051b, a frame every 6 ring cycles: not done after 32 and 32 attempts (cycle 13186, 12421000)
    BENCH FAIL ring: read of FACTOR_2 between writes to 08, a frame every 6 ring cycles: 32 attempts, read 0000 (cycle 46069, 43397000)
    BENCH FAIL ring: held read of FACTOR_2 after a write to it: status 2, value 0000, expected 2a5c as fetched
    BENCH FAIL ring: read of FACTOR_11 done 12 ring cycles after an abandoned read of FACTOR_2, expected 1024 to 1064

Spacings of 2 to 5 ring cycles passed on the old RTL, and 6 to 16 failed. On the new RTL every read is answered within four attempts, and the read after an abandoned one finished 1,032 ring cycles later. The bench, model and case changes are in 0afb96d.

The shift constraints gave ``scan_out`` an output delay of 2.0 ns, which let it arrive 3.0 ns after its edge. The tester strobes 2.0 ns after the edge, so the delay is now 3.0 ns in ``flow/constraints/pamplonita_shift.sdc`` and in the sign-off configuration's shift-mode port entry.

What the trial showed
---------------------

Every stage ran to the end, and detailed routing ended with 0 violations after 38 minutes. Sign-off's timing group read the routed block at -8.8 ps of setup at SS, on the lane's ``walk_count[8]`` to ``state_ce[1]``, and the timing ECO's setup step swapped 24 cells to SLVT in two rounds. Its hold step then stopped::

    ECO: 604 cells in the clock network, none of them to be swapped
    Signal 11 received

The step ran a second search for the ``scan_in`` paths before it read the first search's path ends, and a search frees the ends of the one before. Run 26's layout had no hold end under 6.5 ps at FF, so the list was empty there. Under a debug copy the same read stopped in ``sta::Properties::getProperty`` on a failed vector index. a81af35 reads each search out before the next starts, and ``make eco`` then ran through on the same build (hold: 2 cells swapped, +6.9 ps at FF).

The project's reset check on the final netlist failed::

    unknown: scan_out[8] in 106 samples, first at 16.000 ns
    FAIL reset_x_check netlist: outputs=9 unknown=1 core_samples=460 ring_samples=106 until_ns=439.9

The stitcher ends each chain on a flop whose synchronous clear wins over its enable, and it took ``u_ring_node.held_age[1]``, whose clear is a completed fetch, not the ring reset. 7d5f6bd clears the counter in reset as well. The scan shift (9 chains, 7,585 flops, longest 939), physical targets, views and spare-field checks passed.

Sign-off (``signoff run signoff/pamplonita.toml -j 8 --record`` on the built layout) failed only where the trial's checkout was behind: ``bench``, ``gatesim``, ``coverage`` and ``mutants`` on release 1.3's ``corners`` and ``collisions`` expectations of the old N = 0 kick, and ``rebuilt`` on release 1.3's views. The other 24 checks passed, ``slack`` 36 of 36 among them::

    SIGNOFF FAIL pamplonita (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rebuilt; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (release 1.3)
     - Run 27
   * - setup at SS before and after the ECO
     - +2.8, +11.7 ps
     - -8.8, +10.6 ps
   * - hold at FF
     - +6.6 ps
     - +6.9 ps
   * - worst shift-mode setup (``scan_out`` at 3.0 ns)
     - not timed at 3.0 ns
     - +1,708 ps at SS
   * - port-register skew at SS
     - 25.8 ps
     - 37.4 ps
   * - register clock slew at TT
     - 58.6 ps
     - 56.7 ps
   * - cell area, power at TT, IR drop
     - 6,798.2 um2, 102.20 mW, 2.72%
     - 6,842.4 um2, 102.30 mW, 2.81%
   * - flops on chains
     - 7,573
     - 7,585

Run 27 is not a release, since its RTL changed after it. The next layout is built from 7d5f6bd.

Run 01: first synthesis and placement, lane count
=================================================

The first synthesis of the full RTL through the flow (``make synth``, then ``make place``, asap7, 941 ps, CORNER = WC, LVT, RVT and SLVT) was made at both values of ``KICK_LANES`` to set the parameter, as the specification's size rule asks.

.. list-table::
   :header-rows: 1

   * - KICK_LANES
     - Synthesized cells
     - Instances after placement and design repair
     - Core at 56% (um)
   * - 2
     - 57,673
     - 62,900
     - 195.1 x 149.6
   * - 1
     - 44,536
     - 49,257
     - 183.9 x 140.9

The instance counts include the tap cells and come before the hold repair of the clock-tree stage, which the specification's size estimate puts at about 5,900 buffers for the SRAM inputs and more for scan. Two lanes therefore come to about 69,000 cells as placed and one lane to about 55,000, so one lane is nearer the planned 50,000. We set ``KICK_LANES`` = 1. An inner step then takes 1,024 cycles plus fill, which the bench's figures confirm (``bench_inner_step_cycles_k8`` = 1,045, ``bench_boundary_step_cycles_k1`` = 1,588 with migration).

Two lanes needed 13,000 more cells than the specification's size estimate of 10,000 per lane. The Booth multipliers and carry-save trees that the lane needs to meet 941 ps at the slow corner with RVT cells alone, and the larger position FIFO, account for most of the difference.

The first clock-tree run of the two-lane placement stopped in hold repair (``RSZ-0060 Max buffer count reached`` after 12,877 hold buffers on 7,304 endpoints). That run is not used for the count above. Its cause is followed up in the next run record.

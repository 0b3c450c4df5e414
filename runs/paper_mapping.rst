Paper mapping of release 1.2's change onto the spare field
==========================================================

Release 1.3 lays out the block again with a field of spare cells for a later metal-only change (specification, ECO provision). Here we ask whether that field could have carried release 1.2's migration counts, had they been the next change, so the counters that release 1.3 has in its RTL are treated as absent. We read the placed database of run 25, the release 1.3 trial (``build/flow/results/asap7/pamplonita/base/3_place.odb``), with the field's plan beside it (``spare_field.txt``), release 1.2's final database from run 24 (``build/flow/results/asap7/pamplonita/counters/6_final.odb`` in that run's build), release 1.2's patch script at commit 1c70888, and the specification's sections Release 1.2: migration counts and ECO provision. This is a mapping on paper. Nothing was placed, routed or timed.

Positions are cell centres in um, read from the databases with a short OpenROAD script. Every distance is taken from the centroid of the 16 read data registers ``u_regs.access_read_data[15:0]``. Reach is measured in a straight line, as in the field's rule 4, and wires are measured Manhattan. All 448 spare cells stand FIRM on the sites, masters and orientations that the plan gives them. The field is fixed before global placement, so these are the sites that the final layout will have.

The layout around ``regs``
--------------------------

In release 1.3 the centres of the read data registers lie in a box of 6.9 by 3.8 um around (107.09, 129.82). The counters of release 1.3 are placed around (107.68, 122.99), 6.9 um away. Of the 130 cells in the fan-in cones of their D pins, 126 lie within 17.3 um of the centroid, and the other four (three buffers and an inverter) within 31.0 um. Release 1.2's patch was as compact on its own layout, where all 227 cells stood within 11.1 um of run 24's read data centroid.

The registers that the counts tap are all near ``regs`` in release 1.3 (distances Manhattan):

=============================================  ================================  ===============
Register                                       Position                          From centroid
=============================================  ================================  ===============
``u_migrate_out.mig_out_data[200]``            (121.09, 113.81)                  30.0 um
``u_migrate_out.mig_out_valid``                (104.08, 115.97)                  16.9 um
``u_migrate_in.state_ce[0]``                   (102.57, 110.56)                  23.8 um
``u_migrate_in.state_ce[1]``                   (103.33, 110.83)                  22.7 um
``u_core_reset_sync.sync_out``                 (88.69, 136.75)                   25.3 um
``regs`` handshake synchronisers, acknowledge  (96.6 to 97.5, 127.6 to 128.4)    11.0 to 12.8 um
``u_ring_node`` address and direction          (99.1 to 103.5, 125.4 to 129.2)   7.8 to 10.6 um
``u_sequencer`` activity and state             (92.2 to 97.1, 118.1 to 120.3)    19.8 to 26.0 um
=============================================  ================================  ===============

Clusters within reach
---------------------

Eight of the 21 clusters lie within 60 um of the read data centroid, five of them within 35 um:

===============  =======  ================  ==========  ==========
Cluster          Kind     Centre            Straight    Manhattan
===============  =======  ================  ==========  ==========
``control_4``    control  (107.60, 133.00)  3.2 um      3.7 um
``control_2``    control  (107.60, 121.07)  8.8 um      9.3 um
``control_3``    control  (91.59, 133.00)   15.8 um     18.7 um
``control_1``    control  (91.59, 121.07)   17.8 um     24.3 um
``kick_3``       grid     (115.93, 100.59)  30.5 um     38.1 um
``north_west``   grid     (63.76, 127.05)   43.4 um     46.1 um
``north_east``   grid     (159.36, 127.05)  52.3 um     55.0 um
``kick_2``       grid     (115.93, 70.62)   59.9 um     68.0 um
===============  =======  ================  ==========  ==========

Note that ``kick_2`` is inside the 60 um circle by only 0.1 um. The next one out is ``band_north`` at 73.7 um, and the three band clusters are the only ones with ``MAJx2``. A control cluster holds 3 ``SDFHx1``, 3 ``NAND2x1``, 4 ``NOR2x1``, one each of ``AOI21x1``, ``OAI21x1``, ``XNOR2x1`` and ``FAx1``, 2 ``XOR2x1``, 3 ``INVx1``, 2 ``BUFx2``, 2 ``AO22x1``, 3 ``HB1xp67``, a ``TIEHIx1`` and a ``TIELOx1``. A grid cluster has one flop, 2 ``NAND2x1``, 2 ``NOR2x1``, one ``XOR2x1`` and one ``AO22x1``, and otherwise the same. In all, the field holds:

============  ============  ============  ===========
Master        Within 35 um  Within 60 um  Whole field
============  ============  ============  ===========
``SDFHx1``    13            16            29
``NAND2x1``   14            20            43
``NOR2x1``    18            24            47
``AOI21x1``   5             8             21
``OAI21x1``   5             8             21
``XOR2x1``    9             12            25
``XNOR2x1``   5             8             18
``INVx1``     15            24            57
``AO22x1``    9             12            25
``FAx1``      5             8             18
``MAJx2``     0             0             3
``BUFx2``     10            16            39
``HB1xp67``   15            24            60
``TIEHIx1``   5             8             21
============  ============  ============  ===========

That makes 13 flops and 85 logic gates within 35 um, 16 flops and 124 logic gates within 60 um, and 29 flops and 278 logic gates in the whole field, besides the buffers, delay cells and tie cells.

The patch as built
------------------

Release 1.2's patch has 32 flops, 194 gates and a clock buffer. The field has no OR, AND or three-input gates, so each of those is built from NOR2, NAND2 and INV spares:

===============  ======  ====================================================
Patch gate       Count   Made from
===============  ======  ====================================================
``SDFHx1``       32      ``SDFHx1``
``NOR2x1``       98      ``NOR2x1``
``OR2x2``        31      ``NOR2x1`` and ``INVx1``
``OR3x1``        16      ``NOR2x1`` of two inputs, ``INVx1`` on the third,
                         ``NAND2x1`` of the two
``XOR2x1``       30      ``XOR2x1``
``XNOR2x1``      2       ``XNOR2x1``
``AND2x2``       4       ``NAND2x1`` and ``INVx1``
``AND3x1``       3       ``NAND2x1`` of two inputs, ``INVx1`` on the third,
                         ``NOR2x1`` of the two
``AND4x1``       1       two ``NAND2x1`` and a ``NOR2x1``
``NAND2x1``      4       ``NAND2x1``
``NAND3x1``      1       ``NAND2x1`` and ``INVx1``, then ``NAND2x1``
``NOR3x1``       1       ``NOR2x1`` and ``INVx1``, then ``NOR2x1``
``INVx1``        3       ``INVx1``
``BUFx5`` clock  1       none (the spare flops are already on clock leaves)
===============  ======  ====================================================

That gives 305 spare cells, 32 flops and 273 gates, against the field:

============  ======  ============  =====  ============  =====  ===========  =====
Master        Needed  Within 35 um  Short  Within 60 um  Short  Whole field  Short
============  ======  ============  =====  ============  =====  ===========  =====
``SDFHx1``    32      13            19     16            16     29           3
``NOR2x1``    151     18            133    24            127    47           104
``NAND2x1``   31      14            17     20            11     43           0
``INVx1``     59      15            44     24            35     57           2
``XOR2x1``    30      9             21     12            18     25           5
``XNOR2x1``   2       5             0      8             0      18           0
Total         305     74            234    104           207    219          114
============  ======  ============  =====  ============  =====  ===========  =====

The shortfall within 35 um is 234 cells and 25.6 um2. Even the whole field is short of 104 NOR2, 5 XOR2, 3 flops and 2 inverters, and filling from the nearest cluster outwards takes every cluster up to ``ingress_south``, 153 um away. The other masters help little. An ``AOI21x1`` with its A1 and A2 joined is a NOR2, an ``OAI21x1`` joined the same way is a NAND2 and an ``AO22x1`` with its inputs paired is an OR2, but that still gives only 23 NOR2 functions within 35 um against 151.

A full-adder version
--------------------

The counts can be built more cheaply from the field's carry cells. Each count is a ripple incrementer of half adders. An ``FAx1`` with its carry input left on its cluster's tie-low net gives the complements of the sum and the carry of a bit and its carry-in, and an ``INVx1`` turns the carry back for the next bit. Bits 1 to 15 store the complement of the next value, so QN gives the count itself. Their D is an ``AO22x1`` with its inputs paired, the OR of the kill (reset or clear) and the sum's complement, which is the write-load mux of this version. Bit 0 is built as in the patch. A NOR2 of its QN and the clear holds the bit, and a NOR2 of the reset and the sum's complement gives D, so a write loads the event of that cycle. The read path selects the two counts with one ``AO22x1`` per bit and ORs the result into the old read data with a NOR2 and an INV. The events and the access decode are the patch's, in spare masters. This netlist was counted, not simulated.

=======================================  ======================================================
Function                                 Cells
=======================================  ======================================================
Half adders, 16 per count                32 ``FAx1``
Carries back to true polarity            30 ``INVx1``
Load and clear of bits 1 to 15           30 ``AO22x1``
Hold and load of bit 0                   4 ``NOR2x1``
Clear and kill of each count             2 ``NAND2x1``, 2 ``NOR2x1``, 4 ``INVx1``
Events                                   ``NAND2x1``, ``NOR2x1``, ``INVx1``
Access decode, fetch and store           11 ``NAND2x1``, 7 ``NOR2x1``, 8 ``INVx1``
Read select and OR, bits 1 to 15         15 ``AO22x1``, 15 ``NOR2x1``, 17 ``INVx1``
Read of bit 0                            3 ``NOR2x1``, ``NAND2x1``, ``INVx1``
Counts                                   32 ``SDFHx1``
=======================================  ======================================================

That is 217 cells, 32 flops and 185 gates, against the field:

============  ======  ============  =====  ============  =====  ===========  =====
Master        Needed  Within 35 um  Short  Within 60 um  Short  Whole field  Short
============  ======  ============  =====  ============  =====  ===========  =====
``SDFHx1``    32      13            19     16            16     29           3
``FAx1``      32      5             27     8             24     18           14
``AO22x1``    45      9             36     12            33     25           20
``INVx1``     61      15            46     24            37     57           4
``NOR2x1``    32      18            14     24            8      47           0
``NAND2x1``   15      14            1      20            0      43           0
Total         217     74            143    104           118    219          41
============  ======  ============  =====  ============  =====  ===========  =====

The shortfall within 35 um is 143 cells and 20.5 um2. The NOR2 demand falls from 151 to 32, but a cluster has one ``FAx1`` and at most two ``AO22x1``, so the carries and the load muxes now run short, and the three ``MAJx2`` stand in the band clusters, too far east to help.

Neither version needs a logic 1, since the adders' carry inputs stay low, but the ``TIEHIx1`` in every cluster does help this version with its inverters. An ``XOR2x1`` with one input on the ``TIEHIx1`` is an inverter, and so is an ``XNOR2x1`` with one input left on the tie-low net. The full-adder version uses neither master, so the 9 ``XOR2x1`` and 5 ``XNOR2x1`` within 35 um can stand in for 14 of the 46 missing inverters, and the shortfall there falls to 129 cells and 19.9 um2.

Longest new wires
-----------------

Since either version needs more than every cluster in reach holds, we take every cluster in reach as used. The event of a count reaches every bit of it, and the reset and clear reach every bit through the kill, so the longest wire runs from a tapped register to the farthest cluster. A count bit on a spare flop also connects to its read data register.

==========================  ======================================  ================================  =========
Connection                  From                                    To                                Manhattan
==========================  ======================================  ================================  =========
35 um, leave event          ``mig_out_data[200]`` (121.09, 113.81)  ``control_3`` (91.59, 133.00)     48.7 um
35 um, arrive event         ``state_ce[1]`` (103.33, 110.83)        ``control_3`` (91.59, 133.00)     33.9 um
35 um, reset                ``sync_out`` (88.69, 136.75)            ``kick_3`` (115.93, 100.59)       63.4 um
35 um, count to read data   ``spare_kick_3_sdfhx1_0``               ``access_read_data[5]``           41.7 um
                            (115.05, 100.58)                        (104.36, 131.62)
60 um, leave event          ``mig_out_data[200]`` (121.09, 113.81)  ``north_west`` (63.76, 127.05)    70.6 um
60 um, arrive event         ``state_ce[0]`` (102.57, 110.56)        ``north_east`` (159.36, 127.05)   73.3 um
60 um, reset                ``sync_out`` (88.69, 136.75)            ``kick_2`` (115.93, 70.62)        93.4 um
60 um, count to read data   ``spare_kick_2_sdfhx1_0``               ``access_read_data[5]``           71.7 um
                            (115.05, 70.61)                         (104.36, 131.62)
==========================  ======================================  ================================  =========

The migration taps are ``u_migrate_out``'s and ``u_migrate_in``'s registers, and the reset is ``u_core_reset_sync.sync_out``. That register stands 6.6 um from ``control_3``, at the far side of the control clusters from ``kick_3``, so within 35 um the reset to ``kick_3`` is the longest wire at 63.4 um, and the leave event follows at 48.7 um. Within 60 um the reset to ``kick_2`` is the longest at 93.4 um. The event gates themselves can stand in ``control_2``, 20.8 um from ``mig_out_data[200]`` and 15.5 um from ``state_ce[0]``, and each of the access decode's taps is within 13.1 um of a control cluster.

What is missing
---------------

Flops are the first limit. The counts need 32, and the field has 13 within 35 um, 16 within 60 um and 29 in all. No OR, AND, three-input NAND or NOR spare exists, so the patch as built needs 151 NOR2 where the field has 47. The full-adder version needs 32 ``FAx1`` and 45 ``AO22x1`` where the field has 18 and 25. The patch's ``BUFx5`` leaf buffer has no counterpart, and none is needed, because the field's rule 3 puts every spare flop on an ungated ``clk`` leaf that also clocks functional flops. The placed database has no clock tree yet, so that rule was not checked here, and neither was the need for the 15 ``HB1xp67`` delay cells within 35 um, since nothing was timed.

Conclusion
----------

The field does not carry a change of release 1.2's size near ``regs``. Within 35 um of the read data registers it holds 13 flops and 85 logic gates (no more than 18 NOR2, 9 ``AO22x1`` and 5 ``FAx1``), so a register-map change of up to 13 flops and about 80 gates is what it can take there. To carry the counts as full adders, the clusters near ``regs`` would need another 19 flops, 27 ``FAx1``, 36 ``AO22x1``, 32 inverters and 15 NAND2 and NOR2 (129 cells and 19.9 um2, with the ``XOR2x1`` and ``XNOR2x1`` spares as inverters). That would take the field from 48.9 um2 to about 69 um2, over its 60 um2 bound, unless clusters far from ``regs`` are thinned to pay for it.

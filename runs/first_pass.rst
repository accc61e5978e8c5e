First pass from the stitched design
===================================

This is the first run of the back end from the stitched placement towards GDS and a whole sign-off run.
It started from the stitched database of the scan stage, with the SRAM clocks 1.0 ns ahead of the registers
(:doc:`cts_sram_clock`) and the global route adjustments of :doc:`groute_layer_adjustment`. It was
expected to come out dirty.

Clock tree
----------

The tree itself matched the unstitched trial (mean register latency 3.66 ns slow and 1.90 ns fast, port
registers within -0.32 to +0.34 ns of the mean on both edges). The stitched chains, however, joined
neighbouring registers of different clock gates, and the skew between those groups turned into hold
misses on the scan data pins::

    [INFO RSZ-0046] Found 5703 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.549 | -216.618 | ho_data[39]_reg/SCD
        final |       0 |    5548 |            0 |    +3.2% |   0.100 |   0.000 | u_registers/g_table[2].host_s_id[7]_reg/SCD

Of the 5,548 hold cells (90,600 um2, 3.2% of the area), 3,300 end at a scan data pin, 793 at a data pin,
31 at SRAM inputs and the rest inside logic cones. One setup miss stayed, from ``to_ready`` to the
clock gate of the first ``to_`` queue entry (-0.307 ns): the gate is clocked 2 ns before the registers that
it feeds, so its enable has 2 ns less than a register's.

An attempt to delay whole register groups behind their clock gates up to the 90th percentile of the
latencies (643 buffers ahead of 246 gates and leaf buffers) cut the fast-corner hold TNS before repair
only from -216.5 to -174.4 ns, made the worst setup path 0.4 ns worse, and then stopped without a message
in the repair that followed. It was dropped. The skew inside groups, from clock wires of over 1 mm that
cross a macro row, is the larger part.

Global route
------------

With the adjustments of 0.3 on Metal2 and Metal3 and 0.05 above, the route had no overflow. Before repair
the slow corner missed setup by 0.707 ns (TNS -16.3) and the fast corner missed hold by 0.592 ns (TNS
-28.7). After repair of 707 hold endpoints, and with 487 antenna diodes and 439 jumpers::

    slow  setup worst   -0.594  total     -3.038
    slow  hold  worst    0.019  total      0.000
    fast  setup worst    2.158  total      0.000
    fast  hold  worst   -0.168  total     -0.414

The worst setup path runs from ``u_splitter/child_valid_reg`` through a chain of six ``sg13g2_buf_1`` and
``sg13g2_buf_2`` cells, which fan the valid flag out to the ``to_`` queue, and then through four
``sg13g2_dlygate4sd3_1`` cells that hold repair put on the same endpoint (2.7 ns of the path). Detailed
routing was started from this database because the tool notes put global route about 0.6 ns below the
extracted figure in this kit.

Detailed route
--------------

Detailed routing took 30 minutes for its first iteration on 8 threads and then converged slowly::

    Number of violations = 48105, 22548, 20385, 1029, 286, 106, 92, 75, 67, 67, 67

It was stopped in the tenth iteration, at 67 markers and 5.86 m of wire (Metal2 1.61 m, Metal3 2.13 m),
because the RTL had changed under it: the reserved table bits were tied to zero and ``QUEUE_DEPTH`` went
from 2 to 1 while this pass ran. A layout of the old netlist would fail the equivalence, RTL and gate-level
checks of sign-off, so no GDS or sign-off run was made from it.

Second pass
-----------

The same scripts were started again from the stitched database of the new netlist (``synth.v`` of the
depth-1 RTL). At the time of this record it had reached detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (TNS), slow
     - Hold WNS slow / fast
     - Note
   * - clock tree
     - +0.047 (0)
     - +0.059 / +0.015
     - 4,395 hold cells (71,800 um2), 52 at SRAM inputs; port registers within -0.32 to +0.28 ns
   * - global route, before repair
     - -0.504 (-4.7)
     - -0.254 / -0.310
     - no overflow
   * - global route, after repair and antennas
     - -0.745 (-30.7)
     - -0.327 / -0.168
     - 139 hold cells, 16 diodes, design area 2,777,708 um2 (55%)

The worst setup path after global route is a read address of the low parent table::

    u_link_hi/count[2]_reg/CLK                     4.050
    hold35954/X (sg13g2_dlygate4sd3_1)             5.121
    ... ten logic levels and six buffers ...
    u_parent_table_lo/u_sram/A_ADDR[1]            11.860
    u_parent_table_lo/u_sram/A_CLK                10.702
    slack (VIOLATED)                              -0.745

The parent table's read address is formed in the cycle that accepts a host data descriptor, so it does not
have the 4 ns of spare time that the SRAM clock plan assumed for addresses. The 1.6 ns between the launching
register and the early SRAM clock is most of the miss. The next run should take the lead for each SRAM from
the setup slack of its address and write paths, and give the parent and child tables less.

Detailed routing of the second pass was started again from its global route database (8 threads) after the
first attempt had been ended with the job that ran it. It converged as the first pass did::

    Number of violations = 42440, 20343, 18218, 1311, 580, 427, 293, 192, 192, 178, 111, 81, 53, 41, 38,
                           23, 22, 22, 6

At 6 markers after nineteen iterations (5.07 m of wire, Metal2 1.44 m, Metal3 1.94 m) the session ended,
with the router still iterating and the antenna rounds, fill and extraction still to come, and the run ended
with it. It was started once more from the same database and stopped again in its first iteration, when the
write steering RTL changed (:doc:`third_pass`), so the second pass left no routed database, GDS or sign-off run.

What failed or went unchecked
-----------------------------

- Hold repair is 3 to 5% of the area, mostly on scan paths between clock gate groups (see above).
- Repair at global route made setup worse in the second pass (-0.504 to -0.745 ns), with a hold cell on
  the worst path. It was not investigated further.
- The timing ECO script (``make eco``) was written but has not run on a routed database yet.
- No sign-off run has been made. Detailed routing of the second pass did not finish (6 markers).

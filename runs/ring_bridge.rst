Ring request registers in the core
==================================

Cause
-----

In the third pass's whole sign-off run (``build/signoff/pass3``, config at ``b6c6d3b``) the worst setup path of the
func mode at the slow corner started at a ring register and ran through the register decode and the read
multiplexer, under the ring bridge's bound of one core period (``set_max_delay -ignore_clock_latency 8.51``)::

    Startpoint: u_ring_bridge/request_data_address[1]_reg
                (rising edge-triggered flip-flop clocked by ring_clk)
    Endpoint: u_ring_bridge/response_data_read_data[3]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
         7  105.1287    0.5465    0.7319    0.7319 v u_ring_bridge/request_data_address[1]_reg/Q (sg13g2_sdfrbpq_1)
         3  185.4193    2.3439    2.0535    2.7855 ^ _45184_/Y (sg13g2_nor2_1)
         6   61.1473    0.4009    0.8616    3.6470 ^ place26599/X (sg13g2_buf_1)
       ...
         1  325.0982    1.6789    1.4109    7.3954 v _49377_/X (sg13g2_a21o_1)
         1   74.6177    1.1443    1.4046    8.8000 ^ _49378_/Y (sg13g2_o21ai_1)
                        0.2027    0.0033    9.3558 ^ u_ring_bridge/response_data_read_data[3]_reg/D (sg13g2_sdfrbpq_1)
                                 8.5100    8.5100   max_delay
                                -0.3777    8.1323   library setup time
                                           -1.2235   slack (VIOLATED)

The fifth pass had the same path at -1.310 ns. ``ring_bridge`` drove ``access_address``, ``access_write`` and
``access_write_data`` straight from the ring-side shift registers. The whole access logic of ``registers``, the table
address multiplexers in front of the SRAMs and the counter read multiplexer therefore hung from ``ring_clk``
registers, and the flow timed them only under the crossing bound, with clock latency ignored and with no help from
the real clock tree.

Fix
---

The bridge now takes the request's opcode, address and write data into core registers (``access_write_q``,
``access_address_q``, ``access_write_data_q``) through a clock gate enabled by the same condition that raises
``access_start``. The core registers load in the cycle that the request is taken, so ``access_start`` and the
payload reach ``registers`` in the same cycle as before, and the access timing seen at the ring is unchanged. The
crossing now ends at a register, and the access logic is an ordinary ``clk`` path. The SDC bound, which names the
``request_data_*`` registers as start points, and the ``qualified`` crossing entry stay as they were.

The bench ran 14 of 14 on the new RTL (``signoff run --only lock,design,bench``, commit ``2131213``). The gate-level
runs, equivalence, coverage and mutants run in the whole sign-off run of the closing pass.

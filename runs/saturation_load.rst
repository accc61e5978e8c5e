Saturation load of the workload run
===================================

The peak load of the grid targets is the bench's saturation run: all four links at full rate, random headers, and
every command split and mirrored. This record measures how much of that run's window each link actually spends on
descriptors that the block acts on, and puts the result beside the power that sign-off took from the same run.

The run
-------

Sign-off's activity run keeps no waveform. ``build/signoff/pass3/activity`` and ``build/signoff/pass5/activity``
hold the toggle counts of each net (``activity.tcl``) and no VCD or SAIF, so the run was made again from the RTL
with the project's bench simulator, Verilator 5.046. The RTL and bench are those of ``b6c6d3b`` (the RTL frozen at
``a601ef0``, as in the third pass's whole sign-off run), taken by ``git archive`` into
``/var/cache/marquee/integ/src_b6c6d3b``. The SRAM models are the kit's, as sign-off's bench uses them, and the
clock gate cell is given its function in ``clock_gate_model.v``::

    module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);
      reg enable;
      always_latch if (!CLK) enable = GATE | SCE;
      assign GCLK = CLK & enable;
    endmodule

A bound module in ``link_dump.sv`` starts the dump. Verilator takes no level from ``$dumpvars`` and dumps every
signal (37 MB for the run), which also gives the block's event strobes used below::

    module link_dump;
      string path;
      initial begin
        if (!$value$plusargs("vcd=%s", path)) path = "links.vcd";
        $dumpfile(path);
        $dumpvars(1, tb_marquee_ios);
      end
    endmodule
    bind tb_marquee_ios link_dump u_link_dump();

Build and run, from the archived tree (``$K`` is the kit's ``sg13g2_sram/verilog`` and ``$O`` the flow platform's
``verilog`` folder, which hold the SRAM models)::

    verilator --binary --timing --trace --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --top-module tb_marquee_ios \
        -o bench -Itb -Irtl clock_gate_model.v $O/RM_IHPSG13_1P_64x64_c2_bm_bist.v $O/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $K/RM_IHPSG13_1P_core_behavioral_bm_bist.v $K/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
        $K/RM_IHPSG13_2P_512x32_c2_bm_bist.v $K/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        <RTL and bench files of design.json> link_dump.sv
    obj_dir/bench +verilator+seed+1 +test=workload +period_ns=8.51 +vcd=run/workload.vcd > run/run.log
    python3 scripts/link_load.py run/workload.vcd --log run/run.log

The run's log is line for line that of sign-off's activity run on the third pass's routed netlist
(``build/signoff/pass3/activity/run.log``): the saturation window from 55,736 to 89,776 ns, draining from cycle
10,549, 262 parents completed, ``FIGURE cycles 16594``, ``BENCH PASS``. The same build from the RTL at ``2131213``
(the ring bridge with core request registers) gave the same log and the same table.

Result
------

``scripts/link_load.py`` samples the ports at every rising edge of ``clk`` in the window and follows the exchanges as
``doc/interface.rst`` describes them. Every descriptor that leaves the block is one it formed. A host command is
always acted on, and a host data frame is acted on when its RX_ID carries the current epoch and names a parent with an
open transfer. A target frame is acted on when it is a data frame, transfer-ready or status of the current epoch for a
live child. Everything else on an input is dropped. The output of the run::

    link load: 4000 cycles of clk in the window

    link       port   transfers  acted on  dropped  carried  acted on
    host in    hi_         1495      1494        1    37.4%     37.4%
    host out   ho_          502       502        0    12.6%     12.6%
    target out to_         3987      3987        0    99.7%     99.7%
    target in  ti_         3751      2016     1735    93.8%     50.4%

    transfers by kind
      hi_  command 256, data 1238, dropped 1
      ho_  status 247, transfer-ready 255
      to_  command 1024, data 2963
      ti_  dropped 1735, status 992, transfer-ready 1024

The block's own event strobes (``dut.events``) in the same window agree within three on every count, the difference
being the pipeline's delay at the window's edges: 256 commands accepted, 1,236 host data frames and 1 dropped, 1,024
children and 2,964 target data frames sent, 1,023 transfer-readies and 990 statuses taken, 1,221 target frames of
another epoch and 513 unsupported ones dropped, and 2,503 cycles with ``hi_valid`` high and ``hi_ready`` low.

What it means
-------------

Only the east output runs at full rate. It carries a descriptor in 99.7% of the window's cycles, which is the bound
that the plan expects, since each mirrored data descriptor takes two east slots. The host input is offered a
descriptor in every cycle but takes one in 37.4% of them, because the east output holds it back (2,503 stalled
cycles). The target input carries a descriptor in 93.8% of the cycles, but the block acts on only 50.4%. The rest are
the bench's filler frames, which the block drops. The host output carries 12.6%, one transfer-ready and one response
for each command. Reads are never mirrored, so a run in which every command is split and mirrored has only writes,
and no read data ever loads the host output. The peak-load definition therefore cannot put all four links at full
rate, and this run loads them at 37%, 13%, 100% and 50%.

Power
-----

The power that goes with this run is 31.08 mW at the typical corner, from the third pass's whole sign-off run
(``build/signoff/pass3``, configuration at ``b6c6d3b``, ``test=workload``). Sign-off's ``[power]`` table in
``signoff/marquee_ios.toml`` sets no window, so that activity is averaged over the whole run of 16,594 cycles, of
which the saturation window is 4,000 (24%). Its activity run was started without ``so_from_ns`` or ``so_to_ns``
(``build/signoff/pass3/activity/run.log.cmd``). Over the whole run the same script gives much lower shares::

    python3 scripts/link_load.py run/workload.vcd --from-ns 0 --to-ns 141219

    link       port   transfers  acted on  dropped  carried  acted on
    host in    hi_         1572      1571        1     9.5%      9.5%
    host out   ho_          524       524        0     3.2%      3.2%
    target out to_         4183      4183        0    25.2%     25.2%
    target in  ti_         3825      2090     1735    23.1%     12.6%

The links carry about four times as much in the window as on average, while the rest of the run is mostly ring
programming and draining. The window's power is therefore expected to be above 31.08 mW, and the grid figures at 1.25
times that power (``runs/grid_maps_pass3.txt``) to be below those at 1.25 times the peak load. The window's power has
not been measured. The bench prints ``FIGURE saturation_start_ns`` and ``FIGURE saturation_end_ns``, and sign-off's
``[power]`` takes ``from_ns`` and ``to_ns`` as names of such figures.

Bad input
---------

The script stops with ``link load: FAIL`` on a VCD whose header or values it cannot read, that lacks a port, or that
starts after the window begins or ends before it ends. ``tests/cases/link_load_truncated`` holds a dump of the first
12 cycles of the window cut inside a value line, with the window in its bench output (``bench_output.txt``)::

    $ python3 scripts/link_load.py tests/cases/link_load_truncated/links_vcd.txt --log tests/cases/link_load_truncated/bench_output.txt
    link load: reading tests/cases/link_load_truncated/links_vcd.txt, window 55736 to 55838 ns
    link load: FAIL tests/cases/link_load_truncated/links_vcd.txt line 122: unreadable value 'b111001110110111001100001010101101111110'

It exits with status 1, and its ``expected.txt`` holds the words that the failure must print.

Not checked
-----------

The ports were dumped from the RTL, not from the routed netlist that sign-off's power run used. The two logs agree
line for line, cycle numbers included, so the traffic at the ports is taken to be the same. No power was computed
for the window alone.

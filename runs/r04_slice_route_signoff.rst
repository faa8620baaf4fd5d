R04 slice clock tree, routing and first whole sign-off
======================================================

The slice was taken from its placement (R02) through the clock tree, routing,
a hold ECO, the GDS merge and its views, on the RTL of commit ``9701f0f`` and
the flow of commit ``098f70d``. The whole sign-off then ran once
(``signoff run signoff/link_slice.toml``, about 15 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - TNS
     - hold WNS (fast)
     - utilization
   * - clock tree (9_cts)
     - +0.674
     - 0
     - +0.100
     - 61.1%
   * - routed (10_route)
     - +0.694
     - 0
     - +0.029
     - 61.6%
   * - hold ECO (11_eco)
     - +0.695
     - 0
     - +0.137
     - 62.3%
   * - sign-off, extracted
     - +0.771
     - 0
     - +0.145
     -

After routing, hold into the SRAMs read +0.029 ns against the 0.10 ns margin
of the technology set-up. The ECO stage on the routed database added 326 hold
buffers and brought it to +0.143 ns. That is many buffers for about 20
failing endpoints, and a later round should repair only the endpoints that
miss. Post-CTS and routed WNS differ by 21 ps. The router left no violation
and no antenna violation.

Sign-off report, excerpt::

    slack      pass  setup/func/slow_1p08V_125C 0.77054 ns
    ir         pass  drop/VDD 0.06625 % (at most 1.5)
    drc        pass  ran 862 KLayout rules
    lvs        pass
    mutants    pass  29 of 30 caught; control 18 of 20
    coverage   pass  lines 99.675 %
    gatesim    fail  22 of 22 runs fail at 4 ns from every random start
    record     error runs/signoff.csv has no row for link_slice
    SIGNOFF FAIL

The gate-level runs failed at the first clock edge. The testbench holds
``core_rst_n`` low from time 0 with no falling edge, so the reset synchronizer
starts at its power-up value. Where that value is high, the intake's
assertions are not yet held off. Where it is low, registers on a gated clock
never see the reset, and a frame counter read 59,842 after 4 frames. The
RTL's clock gates now also open in reset (commit ``842a4f4``), and the
testbench must give the reset a falling edge. Both rows stand in
``signoff/pending`` until the next whole run.

Spares 4: two rounds of the ECO stage
=====================================

The third run built commit ``073cac8``, whose only change from the second run is the second round of
the ECO stage for release 2.1: ``make BUILD=build/dev3 CPUS=0-6 THREADS=8 spares-gds``, 5 minutes.
Every stage up to the first round of the ECO stage gave the second run's figures exactly, as it
should with the same inputs at a fixed thread count.

The second round
----------------

The second round read the first round's extracted wires. Its design repair found the two slew
misses and sized both drivers up; its hold repair found no miss and padded 4,848 endpoints that met
hold narrowly, as the repair does with a positive hold margin, with 2,956 buffers (0.5% of the
area). It routed 495 nets again with 0 violations, and its own report after extraction read no
slew, load or fanout miss.

::

   eco: 2 slew, load and fanout violations        (first round, after extraction)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0032] Inserted 2956 hold buffers.
   eco: 495 nets rerouted
   eco: 0 routing violations
   report: 0 slew, load and fanout violations      (second round, after extraction)

.. table:: Worst slack of each class (ps) after the ECO stage: second run (one round) and this run (two rounds)

   =====================  ==========  ==========
   Class                  One round   Two rounds
   =====================  ==========  ==========
   lane multiplier        +65.3       +65.3
   factor multiplier      +70.7       +70.7
   power multiplier       +40.4       +40.2
   ``scan_en`` in func    +34.8       +34.8
   AXI ready inputs       +9.2        +9.1
   pass-through output    +50.4       +50.4
   pass-through input     +58.9       +58.9
   other AXI inputs       +177.4      +177.3
   AXI outputs            +163.3      +163.5
   AHB-Lite and ``irq``   +236.4      +236.4
   strip stations         +92.0       +92.6
   strip stations (hold)  +16.3       +17.6
   outside the classes    +32.4       +32.2
   all paths              +9.2        +9.1
   all paths (hold)       +15.3       +15.3
   =====================  ==========  ==========

The worst path outside the classes is ``u_stream.ws_vector_q[1]`` to
``u_stream.u_ws_offset.outer_q[22]`` after both rounds.

Sign-off
--------

The checks that the change could move were run alone (``signoff run signoff/gdynia_pa_spares.toml -D
build=build/dev3 --only electrical,slack,routing,placement``):

::

   PASS  placement    4 of 4 items passed, 73 s
   PASS  electrical   13 of 13 items passed, 450 s
   PASS  slack        42 of 42 items passed, 452 s
   PASS  routing      6 of 6 items passed, 870 s
   slew/func/SS 0 pins over; worst rebuffer7199/Y 0.3095 ns (at most 0.32)
   setup/func/SS 0.004918 ns (at least 0), axi_wready to u_stream.u_axi_write.wbeat_q[177]$_DFFE_PP_/D
   hold/func/FF 0.015075 ns (at least 0), u_regs.w1_base[15]$_DFFE_PP_/QN to u_regs.w1_base[16]$_DFFE_PP_/SI

Setup at SS is +4.9 ps on the AXI ready class, against +28.8 ps for release 2.0's worst path. In
the second run's sign-off the same path carried two hold buffers that the ECO stage's hold repair had
put on the ready net (55 ps together). The class meets, but with the least margin of any class in
any release so far, and it is listed among the weaknesses. These
settings went to the full run (``runs/spares-5.rst``).

RTL change 4: the clock gates of the low-power respin
=====================================================

Release 3.0 gates the clocks of idle memories and idle register groups, so that the workload's
power falls under the specification's ceiling of 140 mW, and raises REVISION to 0x04. The reason
and the choice of groups are the plan of ``runs/lp-1.rst``. The change is one patch of release
2.2's sources, ``lp/rtl.patch``; the function, the register map and every block's cycles are
release 2.2's.

Change
------

- ``gpa_memgate`` (new, ``rtl/gpa_memgate.sv``) is the memory gates' own wrapper: an
  ICGx8DC_ASAP7_75t_L with its test input on ``scan_mode``. It stands apart from ``gpa_clkgate`` so
  that a model of it alone can replace it in simulation (``make lp-open-workload``), and the tree
  stage finds each gate as the only load of its macro's clock pin. The first build used the x2
  gate, as ``gpa_clkgate`` does; it drove each 25 fF macro clock pin with a 120 ps edge at TT
  against the 60 ps limit (``runs/lp-2.rst``). The kit's x8 gate needs a simulation model of its
  own, ``lp/models/ICGx8DC_ASAP7_75t_L.sv``, which release 3.0's file lists name.
- ``gpa_bank`` and ``gpa_twtable`` put their macro's ``clk`` behind a ``gpa_memgate`` enabled by
  the macro's own ``ce``. ``gpa_rowbuf`` gates ``wclk`` with ``wen`` and ``rclk`` with ``ren``, each
  apart. The enable pins stay driven as before. That makes 26 memory gates.
- ``gpa_strip`` gains ``bank_rd_q[b]``, set on the edge of a read of bank ``b``, and puts each
  bank's output station behind a ``gpa_clkgate`` enabled by it, so the station loads on the edge
  after a read of its bank and holds otherwise (eight gates, eight registers). Each station is a
  register of its gate's generate block (``u_strip.g_out[b].bank_out_q``): as elements of one array
  written from eight gated clocks, the sign-off command's RTL reader took them for one memory with
  eight write clocks and stopped (``runs/lp-2.rst``).
- ``gpa_stream`` puts its write words ``st_req_wdata`` behind a ``gpa_clkgate`` enabled by their
  existing load condition, ``dm_valid_q``; they already held between drain requests.
- ``gpa_strip``, ``gpa_stream`` and ``gpa_cornerturn`` gain a ``scan_mode`` input, which the top
  module and ``gpa_twiddle`` pass down, so that every gate is open in test.
- ``ID_REVISION`` becomes 8'h04, which the revision cells turn into bit 2 on its tie-high cell;
  the ID reads 0x4750_4104.
- The design description names ``rtl/gpa_memgate.sv``.

No register on a port path is gated: the AXI port registers, the write queue's head, the
pass-through stages and every register that a port reaches keep the ungated clock (LP-3), and the
crossbar stations ``xbar_in_q`` and ``xbar_out_q`` stay ungated (LP-4).

Synthesis
---------

.. table:: Release 3.0's RTL against release 2.2's, synthesized at the grade's clock (``make lp-synth``; release 2.2 from ``runs/rtl-change-3.rst``, release 3.0 from the build of ``runs/lp-4.rst``, commit ``f65d508``)

   ========================  ============  ============
   Synthesis                 Release 2.2   Release 3.0
   ========================  ============  ============
   Cells                     61,689        61,418
   Registers                 16,991        16,999
   Clock gates               10            45 (26 of them ICGx8DC)
   Area (um2)                36,814.7      36,793.4
   ========================  ============  ============

The eight new registers are ``bank_rd_q``. Synthesis met the clock by its layout estimate with
1 ps to spare. The first build of the patch (``69f7887``, x2 memory gates, the stations in one
array) had 62,474 cells; the cell count of this synthesis moves by about 1% between such builds.

The bench
---------

``lp/tb.patch`` on the locked bench and the locked patches of releases 1.1 and 2.2 sets the ID to
0x4750_4104 and changes nothing else. The bench passes on the RTL (``make lp-sim``, and sign-off's
bench), and the first 4,096-bit block takes 49,023 cycles in sign-off's workload run, release 2.2's
count.

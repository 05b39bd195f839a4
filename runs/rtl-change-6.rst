RTL change 6: HREADYOUT in a fabric reset
==========================================

The AMBA 3 AHB-Lite Protocol Specification (section 7.1.2, Reset) asks every slave to hold
HREADYOUT high during reset. Release 4.0's register file, like those of releases 1.0 to 3.0, could
drive ``ahb_hreadyout`` low after the first three ``hclk`` edges of a fabric reset in which no
transfer was taken. In reset the response register took ``!(take || take_history != 0)``, and
``take_history``, three flops with no reset, recorded each address phase taken while the
synchronized reset was high. Its power-up or shifted content read as takes made in reset, and a
transfer taken at the first or second edge after a release was still recorded when a new reset
fell within the next two cycles.

Change
------

``lanes4/rtl.patch`` now also changes the register file. The three history flops give way to one
flop, ``u_take_held`` (a ``DFFASRHQNx1`` like the reset synchronizer's, outside the scan chains),
which the ``hresetn`` pin clears at once and which stores ``take && hrst`` at every edge. In reset the
response register takes ``!(take || take_held)``, and ``gdynia_pa`` passes ``hresetn`` to the
register file. A transfer taken at the first or second edge after a release is held until the
registers leave reset and completes at the fourth edge, as before. One taken while ``hresetn`` is low
now gets one cycle of ``ahb_hreadyout`` low, then completes with OKAY and no effect (before: up to
four cycles). The sign-off configuration lists the pin's new load as a crossing of scheme ``other``
with its reason, ahead of the reset synchronizers' entry.

Release 4.0 had not been made when the fault was found, so the change goes into release 4.0 itself,
ID 0x4750_4105 unchanged. Releases 1.0 to 3.0 keep their frozen sources and the fault; the interface
document and the release list say so.

Bench
-----

``lanes4/tb.patch`` now also:

- checks, in the host, ``ahb_hreadyout`` and ``ahb_hresp`` after every edge of every fabric reset,
  the first edge of power-up and the reset after scan shift included, allowing one cycle of
  ``ahb_hreadyout`` low only after an edge at which an address phase was taken;
- adds to the run ``reset_fabric`` a reset that falls half a cycle after the second edge of an ID
  read taken at the first edge after a release, with address phases taken at two edges of the
  reset and at the first edge after it (completing at the fourth), and a write at the second edge
  after a release (completing at the fourth and stored);
- starts ``hresetn`` high and pulls it low at time 0 in ``power_up``. The project's model of
  ``DFFASRHQNx1`` acts on edges of its pins only, so a level held from time 0 would leave the
  reset synchronizer and ``u_take_held`` unknown until the first edge; the cell reacts to the level.

.. table:: The bench before and after the change (the simulator in four states unless named)

   =================================  =========================================  =================
   Run                                Before (release 4.0's RTL of ``003d2cd``)  After
   =================================  =========================================  =================
   all 12 tests, four-state           each fails at power-up,                    BENCH PASS
                                      ``HREADYOUT x`` after edges 1 to 3
   ``reset_fabric``, random start     10 of 10 fail                              all pass
   (two-state, seeds 1 to 10)
   ``regs``, Verilator random start,  5 of 5 fail at power-up                    5 of 5 pass
   seeds 1 to 5
   ``make lanes4-function`` (lock,    ``FAIL bench 15 of 16``                    ``PASS bench 16``
   design, bench)                     (``reset_fabric``, the reset               ``of 16``
                                      in a held data phase)
   =================================  =========================================  =================

The four-state failure of ``reset_fabric`` before the change:

.. code-block:: text

   [3.300 ns] ERROR AHB HREADYOUT x HRESP 0 after edge 1 of the fabric reset, expected HREADYOUT 1 and HRESP 0
   [49371.300 ns] ERROR AHB HREADYOUT 0 HRESP 0 after edge 1 of the fabric reset, expected HREADYOUT 1 and HRESP 0
   [49373.300 ns] ERROR AHB HREADYOUT 0 HRESP 0 after edge 2 of the fabric reset, expected HREADYOUT 1 and HRESP 0

Each new check of the run was also seen to fail on a copy of the RTL that answers at once in reset
and on one that leaves reset a cycle late. Gate-level runs of the new checks come with sign-off.

Synthesis
---------

.. table:: Release 4.0's synthesis before and after the change (``make lanes4-synth``)

   ========================  ==================  ==================
   Synthesis                 ``003d2cd``         With the change
   ========================  ==================  ==================
   Cells                     84,089              86,427
   Registers                 21,806              21,804
   Area (um2)                40,401.7            40,476.0
   Build kept                effort 3 (high)     effort 2 (medium)
   Clock by the estimate     met, 0 ps spare     met, 3 ps spare
   ========================  ==================  ==================

Synthesis builds at high effort and also at medium and keeps the better by its layout estimate. The
two builds rated within 0.3% of each other both times, and the change of one flop turned the choice
to the medium build, with 2,338 more cells. The layout's answer to this is in ``runs/lanes4-3.rst``.

Weakness
--------

``u_take_held`` holds a take for one cycle after it, so the held transfer is answered only because
the registers leave reset at the second edge after the release, as the two-flop synchronizer
makes them. A release of ``hresetn`` that misses the synchronizer's recovery time at the first edge
would let a transfer taken there complete in reset with read data 0. The pin is timed against
``hclk`` (input delay 0 and the crossing bound), and the AHB master leaves reset on the same pin.

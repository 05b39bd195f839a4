LP 3: the AXI ready class and the layouts after the full run
============================================================

The full run of ``69f7887`` (``runs/lp-2.rst``) left the AXI ready class at +18.2 ps at SS, under
the +20 ps that G-6 asks for, and three more misses whose fixes need a new layout of release 3.0
(the bank output stations' registers, the memory gates' cell and the spare field's cover). Each
layout below was built by ``make lp-views`` in a clean clone of the commit named, at 8 threads, into
a build folder of its own whose ``eco2`` folder is the full run's release 2.2. The class figures are
the flow's own, from ``reports/classes.txt`` of the finish stage (estimated from the stage's
extraction); sign-off read the class 1.3 ps lower than the flow in the full run.

Layout of 1708fa4: global route
-------------------------------

With the stations in their gates' generate blocks the netlist's order changed, and the first global
route had one gcell at the die's foot beside the ``axi_rdata`` pins at capacity (21 of 21
horizontal tracks, among 765 hold buffers of the AXI inputs). The stage stopped on it.
``ad3dc2a`` let release 3.0 leave one gcell at capacity; the later layouts had none, and
``a3f456d`` took the allowance back.

Attempt 1: the branch buffer on the nearest pin with setup room (2dc5c51, layout of 2d568eb)
--------------------------------------------------------------------------------------------

Cause. In the full run each hold miss of the ready cones took its buffer on the endpoint's own pin.
``aw_beat_q[3]`` misses hold from ``axi_awready`` and is also the class's worst setup endpoint, so
its two buffers (47 ps, one from the ECO stage's repair) sat on its long path.

Fix. Each miss takes its buffer on the pin of its hold path nearest the endpoint that keeps 40 ps
of setup slack, and on the endpoint's pin only where no pin of the path has that room. A global
route trial on the full run's tree put three buffers, none at an endpoint's pin, and left the class
at +33.6 ps.

Result. In the layout of ``2d568eb`` (with the ICGx8DC gates and the 24 um cover) the class fell to
+6.1 ps at the finish stage. Its two branch buffers, inserted by the tree and global-route stages on
a pin with 40 ps of room on the estimated wires, stood on ``aw_beat_q[3]``'s path again, 41 ps
together, after the routed wires had taken 35 ps of that room.

Attempt 2: the branch buffers on extracted wires only (8c1f91a)
---------------------------------------------------------------

Fix. The tree and global-route stages keep the ready cones from hold repair whole, and the ECO
stage, on the extracted wires, buffers each miss on its branch and keeps the shared nets from the
repair that follows.

Result. The ECO stage found no hold miss in the cones, and no buffer was added, but the class stood
at +8.9 ps at the finish stage on ``u_aw_offset.outer_q[14]``: a BUFx2 drives 31 loads there with a
104 ps edge. The ECO stage's setup repair works to a margin of 0, so a path above 0 is left as
placement made it (release 2.1 ended at +9.1 ps on the same register).

Attempt 3: setup repair to 25 ps in the ECO stage (f65d508)
-----------------------------------------------------------

Fix. Release 3.0's ECO stage repairs setup to a margin of 25 ps (``eco_setup_margin``, 0 for the
releases before).

Result. The class reached +25.8 ps at the finish stage, on ``aw_beat_q[3]`` with no hold buffer on
its path, and every other class held. Sign-off gave the class +33.9 ps at SS with every hold met
(``runs/lp-4.rst``); the worst setup path of the run there is +33.5 ps.

.. table:: The class and the layout's other figures by attempt (finish stage, ps)

   ==================================  ===========  ===========  ===========  ===========
   Figure                              ``69f7887``  ``2d568eb``  ``8c1f91a``  ``f65d508``
   ==================================  ===========  ===========  ===========  ===========
   AXI ready class, setup at SS        +19.5        +6.1         +8.9         +25.8
   branch hold buffers                 62           7            0            0
   worst setup of all paths            +17.8        +6.1         +8.9         +25.8
   worst hold of all paths (FF)        +15.1        +15.3        +15.0        +15.0
   ``scan_en`` class                   +35.0        +30.1        +34.4        +34.5
   ==================================  ===========  ===========  ===========  ===========

ECO 2, 1: the plan of release 2.2's metal-only change
=====================================================

Release 2.2 is release 2.1's finished layout with the output-base lock: a LOCK register at 0x01C
that refuses later OUT_LO and OUT_HI writes, and REVISION 0x03. It is made in metal alone, from the
spare field and the revision cells that release 2.1 carries. This record was written before the
first judged run of release 2.2. Its tables come from the plan stage (``make eco2-eco-plan``, which
runs ``eco/eco2/find_nets.py`` and ``eco/eco2/plan.tcl``) on release 2.1's finished database of
the full run of ``d46dace``. The stages were tried on scratch builds before this record; what those
trials decided is noted where it applies.

The change in gates
-------------------

The RTL change is ``eco/eco2/rtl.patch`` (``runs/rtl-change-3.rst``). Synthesis of release 2.2's RTL
gives LOCK a next-state cone of nine gates and folds the new address-phase terms into the existing
error and read-data logic, so the metal change cannot copy the synthesized gates one by one. It
builds the same function from the spare kinds instead, and the sign-off equivalence check proves
the changed layout against release 2.2's synthesized netlist. The change is written as a table of
gates in ``eco/eco2/change.tcl``:

- LOCK is a spare ``hclk`` flop. Its next state is ``lock_next`` = !hrst & (LOCK | write_commit &
  addr_q[6:2] == 7 & HWDATA[0]), one OAI22 on the flop's own QN and seven gates for the write.
- ``lock_access`` is a legal word access to index 7 in the address phase (decide, the legal
  address and size term, and the index). Release 2.1 carries the legal term only as its
  complement on a net that runs on M5 and M6 across the register file, so it is rebuilt from the
  inputs of the OA33 that drives that net, at seven gates.
- ``out_refused`` is an OUT_LO or OUT_HI write in the address phase while ``lock_next`` is set.
- The next states of HREADYOUT, HRESP, the data-phase write flag and HRDATA[0] take the two terms
  in front of their D pins: ``lock_access`` forces an OKAY response (and a write flag on a write,
  and LOCK in bit 0 on a read), ``out_refused`` forces ERROR. Every other case keeps release 2.1's
  next state.

The existing nets that the gates read are found by function, not by name:
``eco/eco2/find_nets.py`` simulates release 2.1's netlist on 4,096 random patterns, three in four
of them weighted to word accesses in the low 128 bytes with an index of 7, 18 or 19, and lists every
net that equals a function of the register file (decide, the write of the data phase, the address
bits, the legal term) or its complement. A first trial with uniform patterns matched two nets to
the legal term and to decide that were not equal to them (a legal address comes up once in a
thousand uniform patterns), and the equivalence check of that trial failed on the four response
registers. The weighted patterns dropped both.

Mapping
-------

Each gate takes the free spare of its kind nearest the middle of what it connects: the registers
whose next state it reads or drives, the drivers of its nets and the spares already taken for its
inputs. The three fixed ``hclk`` clusters in the register region (h00 to h02) serve first, then the
grid clusters within 60 um of the region, nearest first. The response gates are placed first, so
they get the spares nearest the registers. A spare whose moved inputs sit on a tie net that runs
above M4 is passed over. Places are cell middles. An AO22 whose B pins stay on their tie serves as
an AND2.

.. table:: Mapping of the change onto spares (make eco2-eco-plan on release 2.1's finished layout)

   =====================  =================  ============  ===================================================================================  ======================
   Gate                   Spare              Place (um)    Inputs                                                                               Output
   =====================  =================  ============  ===================================================================================  ======================
   ``legal_captured``     spare_h01_nor2_1   142.2, 179.7  A=_028346_  B=_028347_                                                               eco2_legal_captured
   ``legal_late``         spare_h00_inv_1    97.5, 161.1   A=_045777_                                                                           eco2_legal_late
   ``legal_captured_n``   spare_h01_nand2_0  142.2, 177.0  A=eco2_legal_late  B=eco2_legal_captured                                             eco2_legal_captured_n
   ``legal_bus_low``      spare_h01_nor2_2   142.2, 177.2  A=_028345_  B=_028344_                                                               eco2_legal_bus_low
   ``legal_bus_high``     spare_h00_inv_0    97.4, 160.0   A=_045887_                                                                           eco2_legal_bus_high
   ``legal_bus_n``        spare_h01_nand2_1  142.2, 180.0  A=eco2_legal_bus_low  B=eco2_legal_bus_high                                          eco2_legal_bus_n
   ``legal``              spare_h00_nand2_1  97.5, 161.6   A=eco2_legal_captured_n  B=eco2_legal_bus_n                                          eco2_legal
   ``lock_access_base``   spare_h01_ao22_1   142.3, 177.5  A1=_045893_  A2=eco2_legal  B1=tie  B2=tie                                           eco2_lock_access_base
   ``lock_access_low``    spare_h00_nor2_3   97.1, 161.1   A=_045869_  B=_045895_                                                               eco2_lock_access_low
   ``lock_access_index``  spare_h01_ao22_3   142.3, 177.8  A1=_045890_  A2=eco2_lock_access_low  B1=tie  B2=tie                                 eco2_lock_access_index
   ``lock_access``        spare_h02_ao22_0   142.3, 161.6  A1=eco2_lock_access_base  A2=eco2_lock_access_index  B1=tie  B2=tie                  eco2_lock_access
   ``out_write_index``    spare_h02_nor2_0   142.2, 158.6  A=_045785_  B=_045869_                                                               eco2_out_write_index
   ``out_write_decide``   spare_h01_ao22_2   142.3, 179.2  A1=_045893_  A2=_045877_  B1=tie  B2=tie                                             eco2_out_write_decide
   ``out_write_n``        spare_h02_nand2_0  142.2, 158.9  A=eco2_out_write_index  B=eco2_out_write_decide                                      eco2_out_write_n
   ``out_write_low``      spare_h02_nor2_2   142.2, 159.2  A=_045781_  B=_045778_                                                               eco2_out_write_low
   ``out_locked_n``       spare_h00_nand2_0  97.8, 157.8   A=eco2_out_write_low  B=eco2_lock_next                                               eco2_out_locked_n
   ``out_refused``        spare_h02_nor2_1   142.2, 160.8  A=eco2_out_write_n  B=eco2_out_locked_n                                              eco2_out_refused
   ``out_refused_n``      spare_h02_inv_1    142.1, 161.1  A=eco2_out_refused                                                                   eco2_out_refused_n
   ``lock_index_low``     spare_h01_ao22_0   142.3, 179.4  A1=_028284_  A2=_028285_  B1=tie  B2=tie                                             eco2_lock_index_low
   ``lock_index_upper``   spare_h01_nor2_0   142.2, 176.7  A=_028287_  B=_028288_                                                               eco2_lock_index_upper
   ``lock_index_high``    spare_g22_ao22_0   121.0, 131.9  A1=_028286_  A2=eco2_lock_index_upper  B1=tie  B2=tie                                eco2_lock_index_high
   ``lock_index_n``       spare_g22_nand2_1  118.8, 131.9  A=eco2_lock_index_low  B=eco2_lock_index_high                                        eco2_lock_index_n
   ``lock_data_n``        spare_g22_nand2_0  119.1, 131.1  A=net3128  B=net31084                                                                eco2_lock_data_n
   ``lock_write``         spare_h02_nor2_3   142.4, 161.1  A=eco2_lock_index_n  B=eco2_lock_data_n                                              eco2_lock_write
   ``lock_write_n``       spare_h02_inv_0    142.1, 160.2  A=eco2_lock_write                                                                    eco2_lock_write_n
   ``lock_next``          spare_h02_oai22_0  142.3, 160.5  A1=_020060_  A2=QN:lock  B1=eco2_lock_write_n  B2=eco2_lock_write_n                  eco2_lock_next
   ``hreadyout_next``     spare_h02_ao22_1   142.3, 159.4  A1=eco2_lock_access  A2=eco2_lock_access  B1=D:ahb_hreadyout  B2=eco2_out_refused_n  D of ahb_hreadyout
   ``hresp_hold_n``       spare_h00_nor2_2   97.8, 159.7   A=eco2_out_refused  B=D:ahb_hresp                                                    eco2_hresp_hold_n
   ``hresp_next``         spare_h00_nor2_0   97.8, 159.2   A=eco2_lock_access  B=eco2_hresp_hold_n                                              D of ahb_hresp
   ``data_write_next``    spare_h02_ao22_3   142.3, 159.7  A1=eco2_lock_access  A2=_045877_  B1=eco2_out_refused_n  B2=D:data_write             D of data_write
   ``read_lock_n``        spare_h02_nand2_1  142.2, 161.9  A=eco2_lock_access  B=eco2_lock_next                                                 eco2_read_lock_n
   ``read_lock``          spare_h00_nor2_1   97.8, 160.8   A=eco2_read_lock_n  B=_045877_                                                       eco2_read_lock
   ``hrdata_0_next``      spare_h02_ao22_2   142.3, 161.3  A1=D:ahb_hrdata[0]  A2=D:ahb_hrdata[0]  B1=eco2_read_lock  B2=eco2_read_lock         D of ahb_hrdata[0]
   ``lock``               spare_h01_flop_0   124.0, 178.1  D=eco2_lock_next                                                                     QN:lock
   =====================  =================  ============  ===================================================================================  ======================

The change takes 33 gates and one flop: 30 gates in the fixed clusters, three in g22 (14 um below
the region), and the flop ``spare_h01_flop_0`` of a fixed cluster. REVISION bit 0 moves from
``u_regs.u_revision.g_bit[0].u_low`` to ``u_high`` of the same pair, with no other pin.

Touched nets
------------

An existing net that gains or loses a pin is routed anew, whole, so its wiring in release 2.1 says
which layers the change reaches. The routing stage holds every other net as special wiring from the
DEF, so the router neither reroutes nor moves them.

.. table:: Existing nets that the change touches, with their wiring in release 2.1

   =====================  ==========  ================  ===========  ===========  ========
   Net                    Role        Pins              Length (um)  Layers       Above M4
   =====================  ==========  ================  ===========  ===========  ========
   spare_h01_low_0        tie         loses 10          6.8          M2 M3        no
   _028346_               function    gains 1           0.2          M2 M3        no
   _028347_               function    gains 1           1.1          M2 M3        no
   spare_h00_low_0        tie         loses 14          7.3          M2 M3        no
   _045777_               function    gains 1           59.6         M2 M3 M4 M5  yes
   _028345_               function    gains 1           5.0          M2 M3 M4     no
   _028344_               function    gains 1           52.1         M2 M3 M4     no
   _045887_               function    gains 1           1.4          M2 M3        no
   spare_h01_low_1        tie         loses 9           22.3         M2 M3 M4     no
   _045893_               function    gains 2           1.1          M2 M3        no
   _045869_               function    gains 2           8.7          M2 M3 M4     no
   _045895_               function    gains 1           10.9         M2 M3 M4     no
   _045890_               function    gains 1           0.2          M2           no
   spare_h02_low_1        tie         loses 14          8.5          M2 M3        no
   spare_h02_low_0        tie         loses 18          5.2          M2 M3        no
   _045785_               function    gains 1           8.4          M2 M3 M4     no
   _045877_               function    gains 3           2.4          M2 M3        no
   _045781_               function    gains 1           2.5          M2 M3        no
   _045778_               function    gains 1           3.8          M2 M3        no
   _028284_               function    gains 1           8.1          M2 M3        no
   _028285_               function    gains 1           7.2          M2 M3        no
   _028287_               function    gains 1           7.8          M2 M3        no
   _028288_               function    gains 1           7.1          M2 M3 M4     no
   spare_g22_low_1        tie         loses 2           6.4          M2 M3        no
   _028286_               function    gains 1           6.6          M2 M3        no
   spare_g22_low_0        tie         loses 4           6.6          M2 M3        no
   net3128                function    gains 1           18.0         M2 M3 M4     no
   net31084               function    gains 1           2.5          M2 M3        no
   _020060_               function    gains 1           4.5          M2 M3        no
   _060285_               next_state  gains 1, loses 1  7.2          M2 M3 M4     no
   _060286_               next_state  gains 1, loses 1  8.4          M2 M3 M4     no
   _060218_               next_state  gains 1, loses 1  10.6         M2 M3 M4 M5  yes
   _060292_               next_state  gains 2, loses 1  9.8          M2 M3 M4 M5  yes
   spare_h01_flop_0_scan  scan_chain  gains 1           0.9          M2 M3        no
   _028350_               revision    loses 2           0.4          M2 M3        no
   _027687_               revision    gains 2           0.0          none         no
   =====================  ==========  ================  ===========  ===========  ========


Besides these 36 nets, the change makes 33 nets of its own (each gate's output), so 69 nets are
routed anew.

Layers
------

Three touched nets run through V4 to M5 in release 2.1: ``_045777_`` (the complement of late,
59.6 um across the register file), and ``_060218_`` and ``_060292_``, the next-state nets of the
data-phase write flag and of HRDATA[0]. No local net stands in for them. The two next-state nets are
the registers' own, and they lose the register's D pin. The complement of late is the only net that
carries it below M6, since late itself runs to M6. Rerouted on M2 to M4, these nets leave M5 and V4
with fewer shapes, so M5 and V4 change. The first trial also changed M6 and V5, through the tie
net ``spare_h00_low_1``, which runs to M6; the plan now passes over such spares. Reading the legal term's own net (``_045888_``, 58.2 um on M2 to M6) would have
changed M6 and V5 as well; rebuilding the term from its driver's inputs avoids it.

- May change: M1 to M5 and V1 to V4 (the mask list's allowed layers). The scratch trial changed V1,
  M2, V2, M3, V3, M4, V4 and M5; M1 came out equal, since the new vias land on the cells' own pins.
- Held by ``[frozen] layers``: V5, M6, V6, M7, V7, M8, V8 and M9.

Timing
------

The new paths are on ``hclk``, whose 2 ns period leaves about 0.93 ns after the AHB input delay and
the port buffers. The scratch trial of these stages gave, in the finish stage's report, ``hclk``
setup +121.9 ps at SS (release 2.1: +236.4 ps, the same class), on the path from
``ahb_haddr[5]`` through the read-data decode and ``hrdata_0_next`` to ``u_regs.ahb_hrdata[0]``, and
``hclk`` hold +15.3 ps at FF, unchanged. The ``clk`` classes stayed at release 2.1's figures
(setup +9.13 ps in that report), as nothing in the ``clk`` domain is touched.

Goals
-----

.. table:: Goals of the metal-only check

   ================  =====  ===========================================================================
   Figure            Max    Reason
   ================  =====  ===========================================================================
   cells_added       0      the change is made in metal alone
   cells_removed     0      as above
   cells_resized     0      as above; no repair step runs
   cells_moved       0      as above, fill included
   nets_rerouted     69     the 36 existing nets that gain or lose a pin and the 33 nets of the change;
                            no allowance, since every other net is held as special wiring
   ================  =====  ===========================================================================

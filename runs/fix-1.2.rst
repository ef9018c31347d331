Metal fix of release 1.2
========================

The fix wires ACCESS_ERROR into the top of release 1.1 from spare cells, in
the metal layers alone. ``make fix-top`` runs it on the top's final database
as the build makes it (``build/top``, the layout of release 1.1): the stage
``flow/eco/fix.tcl`` makes the connections of ``eco/access_error_fix.txt``,
routes the changed nets with the nets near them held, and
``scripts/splice_nets.py`` and ``flow/eco/fix_final.tcl`` put the routed nets
into the edit's DEF, check the result and write the database, netlist,
parasitics and GDS. The figures below come from the build of commit a39f1fd
(the stage), whose fixed layout the later commits leave as it is, and from the
fixed top's sign-off with ``--record``.

Spares used
-----------

Nine of the 15 spares of island ``t11``, beside the AHB slave; ``t10`` and the
other 12 islands are untouched. The plan's section "Metal fix of release 1.2"
gives the function of each gate.

==================  ===========  =========================================================
spare               cell         output net, inputs
==================  ===========  =========================================================
``spare_t11_11``    MAJx2        ``access_error_set``: ``net4947`` (hresp), ``_04579_``, tie
``spare_t11_08``    AOI21x1      ``access_error_keep``: ``_06088_``, ``net5463``, ``access_error_qn``
``spare_t11_06``    NOR2x1       ``access_error_next_n``
``spare_t11_07``    NOR3x1       ``access_error_next``: ``_06191_`` (reset), ``access_error_next_n``, tie
``spare_t11_12``    SDFHx1       ``access_error_qn``; D ``access_error_next``, SE ``net5331``, SI ``_00103_``
``spare_t11_05``    NAND3x1      ``status_load_n``: ``net3219``, ``_06162_``, ``_06166_``
``spare_t11_04``    NAND2x1      ``status_error_n``: ``_06169_``, ``access_error_next``
``spare_t11_00``    INVx1        ``hrdata3_old_n``: ``_06232_``
``spare_t11_09``    OAI21x1      ``hrdata3_next``, now the D of ``hrdata_q[3]``
==================  ===========  =========================================================

``spare_t11_12`` joins the ``clk_fabric`` chain (scan bit 35) after
``u_ahb_slave.read_hi_q[8]``, whose next flop ``read_hi_q[7]`` now takes its
``SI`` from the spare. The chain holds 249 flops.

Route
-----

The first run of the stage took out the wires of the 22 touched nets alone and
routed them with the whole top in place. The router started from 274
violations and moved 525 other nets to clear them, 547 rerouted nets against
the bound of 40 that the plan had set. Those nets lay around the island and the
slave's registers, in the crowded strip beside the spine. The stage now holds
every net with wire within 15 um of a cell of the touched nets (5,162 nets, in
a window of 98.0 to 146.7 by 437.5 to 534.5 um) as special wires of exactly its
shapes, which the router keeps, and the routed nets alone go on to the final
DEF.

.. code-block:: text

   held 5162 nets with wire in 98.0 437.5 146.7 534.5 um
   splice: 22 nets from the route, 0 more that it changed, 5162 held
   router violations 0, wiring faults 0
   nets rerouted 22: 22 touched by the fix, 0 after a router stop, 0 moved by the router
   special nets changed 0
   cells 668024, changed 0

The router did not stop with DRT-1231. Rerouted, all touched by the fix:
``_00103_``, ``_04579_``, ``_06088_``, ``_06162_``, ``_06166_``,
``_06169_``, ``_06191_``, ``_06232_``, ``net3219``, ``net4947``,
``net5331``, ``net5463``, ``spare_t11_tie0`` and the nine new nets
``access_error_keep``, ``access_error_next``, ``access_error_next_n``,
``access_error_qn``, ``access_error_set``, ``hrdata3_next``,
``hrdata3_old_n``, ``status_error_n`` and ``status_load_n``. None was moved by
the router.

Masks
-----

``build/fix/top/layers.txt`` compares the top cell of the fixed GDS with that of
release 1.1, wires shape by shape and vias by their cells' layers: 13 masks
change, M1 to M7 and V1 to V6. M1 changes only at the 85 vias that reach cell
pins. M8, M9, V7 and V8 and every placed cell are the same.

.. code-block:: text

   M2 (20/0): changed, 318 wire shapes and 414 vias differ
   M7 (70/0): changed, 27 wire shapes and 51 vias differ
   vias: 225 gone, 570 new
   cells placed: same
   layers changed 13: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Frozen figures
--------------

From the fixed top's sign-off (``signoff run signoff/ess_top_fix.toml
--record``), against ``build/top/final.def`` of release 1.1:

==================  ======  =====
figure              value   goal
==================  ======  =====
``cells_added``     0       0
``cells_removed``   0       0
``cells_resized``   0       0
``cells_moved``     0       0
``nets_rerouted``   22      40
==================  ======  =====

``frozen`` passed on ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, 6 of 6.

Slack on the new paths
----------------------

Flow timing of the stage, worst of SS and FF, with the flow's 5 ps hold margin
on top of the specification's 8 ps, on the extracted wires of release 1.1
before and of the fixed layout after.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - pin
     - before
     - after
   * - ``hrdata_q[3]/D``
     - +509.7 setup, +39.8 hold
     - +413.0 setup, +63.3 hold
   * - ``read_hi_q[7]/SI``
     - +2049.3, +16.2
     - +2052.4, +14.2
   * - through ``spare_t11_11/Y`` (from hresp)
     - new
     - +1858.9, +57.4
   * - through ``spare_t11_07/Y``, to the flop's D
     - new
     - +796.5, +39.9
   * - through ``spare_t11_12/QN``
     - new
     - +1900.3, +14.2
   * - through ``spare_t11_05/Y`` (STATUS load)
     - new
     - +486.9, +86.0

The level's worst slacks stay those of release 1.1: +180.8 ps setup at SS and
+4.7 ps hold at FF in the flow's timing, and the sign-off figures are in the
README.

Time
----

On 8 threads: the edit and held route 11 s, the splice a few seconds, the final
stage 6 s, the GDS about a minute and the mask comparison 16 s. The first
version of the mask comparison, a polygon comparison layer by layer, took 9
minutes and was replaced by the layout viewer's own diff of the top cell.

Not done
--------

The fix was not simulated at gate level by the project's own bench beyond what
sign-off's ``gatesim`` runs. No hold buffer could be added, and none was
needed.

Hand-off views of both revisions
================================

``make handoff`` and ``make eco-handoff`` on the routed databases of the
closing run ``signoff_release`` (commit f962692, in its clean clone) write
one extraction, then the timing model of each corner in a session of its
own, the abstract and the netlist. The LEF and Liberty views are committed
in ``handoff/base/`` and ``handoff/ring_down/``. The large files are rebuilt
by the same commands.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,214,926
     - ``bd843bf4b2e75c339e5b6a3961b0a246e8b9ddddc4ae6e94d865175d21159727``
   * - ``volume_assembler.v``
     - 15,061,694
     - ``b63deb850de0285b535938a0583c61e9c47737af0a2e2db20101c1450b6a4ce8``
   * - ``volume_assembler_slow.spef``
     - 50,826,136
     - ``ba085a265f02d3b73012d1c9da398ac26b36b4463b8902943e46e98cccdf75c6``
   * - ``volume_assembler_typ.spef``
     - 50,826,133
     - ``f8abe4ff151bf1a8008f6556e3704d8956a890633d3a4097997c402de2663ff3``
   * - ``volume_assembler_fast.spef``
     - 50,826,136
     - ``8535b724d2437d0c4a9a8c4e4f92ddf34664c8400dcc047d89068e0a96fc9375``

Clock insertion delay at the clock pins, from the timing models (rising
edge, ``min_clock_tree_path`` to ``max_clock_tree_path``, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.776 to 2.889
     - 1.208 to 1.849
     - 0.870 to 1.289
   * - ``fabric_clk``
     - 1.285 to 1.554
     - 0.840 to 0.991
     - 0.579 to 0.680

Ring-down revision
------------------

``make eco-handoff`` took 1 min 26 s, on the extraction of the revision's own
routed database.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,495,626
     - ``585cbe90a981b6c1e4d15a8463ab6f2e9f255a86dfd51ffd391fb41b70443f33``
   * - ``volume_assembler.v``
     - 15,082,202
     - ``a67e70ee1eeb011e89dfd1408afb03711bb51c5d892ae827fc144fca8179ffa4``
   * - ``volume_assembler_slow.spef``
     - 51,113,861
     - ``550fbaec0f33792f974db137f1313ac6b187afebdde15b254382ddd9e76d36eb``
   * - ``volume_assembler_typ.spef``
     - 51,113,858
     - ``cc5b40d72af3d15a796a905949808f79338ca45bc346c23313891a7046d4364b``
   * - ``volume_assembler_fast.spef``
     - 51,113,861
     - ``79029f17a02262079f9cc462d5acd41e8c725053ff344232e52390127086ae67``

Clock insertion delay at the clock pins (rising edge, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.778 to 2.891
     - 1.210 to 1.850
     - 0.871 to 1.290
   * - ``fabric_clk``
     - 1.289 to 1.562
     - 0.843 to 0.996
     - 0.581 to 0.683

The ring-down revision's latest ``core_clk`` sink is 2 ps later than the
base's at slow: its 27 new registers hang on existing leaves, whose loads
grew.

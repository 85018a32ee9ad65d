Hand-off views of the base revision
===================================

``make handoff`` on the routed database of ``signoff_names`` (commit
81fa43c, in its clean clone) took 2 min 16 s: one extraction, then the
timing model of each corner in a session of its own, the abstract and the
netlist. The LEF and Liberty views are committed in ``handoff/base/``.
The large files are rebuilt by the same command:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,290,244
     - ``dd0a03773dbccb382614e81e0fd7cbc2c9b37f4989bc1125bf226873c9fbed42``
   * - ``volume_assembler.v``
     - 15,064,737
     - ``18b6fbf4c6c77d7b530ae9f1448d2295dac7c22444ef5c6820160bebf46feb78``
   * - ``volume_assembler_slow.spef``
     - 50,969,599
     - ``c51b745c72d61c4d8906fbe065645af8ad2a651ad75bfb66ae10710085393ab8``
   * - ``volume_assembler_typ.spef``
     - 50,969,596
     - ``ebb7d075b0b8e37ef7f714d6e429013a5a9a415b7851c24ef058b614872fd359``
   * - ``volume_assembler_fast.spef``
     - 50,969,599
     - ``22f3407fa5c006bf7d3a32a2b78b3ccfe4bc02d8a995feada5332eaa4a9f0447``

Clock insertion delay at the clock pins, from the timing models (rising
edge, ``min_clock_tree_path`` to ``max_clock_tree_path``, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.753 to 2.920
     - 1.184 to 1.903
     - 0.852 to 1.321
   * - ``fabric_clk``
     - 1.261 to 1.526
     - 0.818 to 0.967
     - 0.561 to 0.661

The ring-down revision's views have not been built.

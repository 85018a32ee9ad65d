Hand-off views of both revisions
================================

``make handoff`` and ``make eco-handoff`` on the routed databases of the
closing run ``signoff_release11`` (flow commit 9d0fcf0 for the base,
e3a6e0b for the ring-down ECO, in the first clone) write one extraction,
then the timing model of each corner in a session of its own, the abstract
and the netlist. The LEF and Liberty views are committed in
``handoff/base/`` and ``handoff/ring_down/``, and sign-off's ``rebuilt``
check compares them with the ones ``make signoff`` writes. The second clone
wrote byte-identical LEF, Liberty and netlist views. The GDS checksum
covers the library and cell write dates, so it changes from one build to
the next, while its records do not (``scripts/compare_builds.sh``).

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 69,924,282
     - ``6ddb9447ee1e8d7231b507aa439776ea1f75246ea87cf7cff8b7b594d5017812``
   * - ``volume_assembler.v``
     - 15,024,175
     - ``f7939fb0f4db8d6984fa3a62010c1ba9749e78fd61fff86e962f1d4b25eb70b0``
   * - ``volume_assembler_slow.spef``
     - 51,052,126
     - ``4096c3f036b28f298166a3957e71b5b3b099e3230a4e7a3e397e3064d5d58693``
   * - ``volume_assembler_typ.spef``
     - 51,052,123
     - ``15e699198ce63e57c8664f8309e2e89eebfd6797ef2de60f22c97b80586da4b9``
   * - ``volume_assembler_fast.spef``
     - 51,052,126
     - ``58439a3cf6a8adf3ff5fbdda4dcc8ffa13cf313539ed66c251b3f891086084a9``

Clock insertion delay at the clock pins, from the timing models (rising
edge, ``min_clock_tree_path`` to ``max_clock_tree_path``, ns). Release 1.0
read 1.776 to 2.889 ns for ``core_clk`` at slow.

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.264 to 1.965
     - 0.810 to 1.280
     - 0.557 to 0.893
   * - ``fabric_clk``
     - 0.959 to 1.112
     - 0.617 to 0.715
     - 0.429 to 0.491

Ring-down revision
------------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,237,442
     - ``832e44dd8daa67dbcf97651ef339f9789a89ec3824a3a6da2da4399003422294``
   * - ``volume_assembler.v``
     - 15,045,618
     - ``18d24c7812ef1798cbc84d2b950d6d0755cf80a19925d2c473c995997faf96b6``
   * - ``volume_assembler_slow.spef``
     - 51,358,218
     - ``8ae749b337cf3eb7ccbdd068b9b5b2f0ad8ce0c84798151ffb209a4bc367d548``
   * - ``volume_assembler_typ.spef``
     - 51,358,215
     - ``6e20eee695a6d8408b064882848f66033398ba9a5efc7a108ed4d24ec465812a``
   * - ``volume_assembler_fast.spef``
     - 51,358,218
     - ``03e96626e99ba09dcade6623a35742ae34622f5e8c87812ae8e5b5aa15cbdca0``

Clock insertion delay at the clock pins (rising edge, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.264 to 1.965
     - 0.811 to 1.280
     - 0.557 to 0.893
   * - ``fabric_clk``
     - 0.980 to 1.175
     - 0.630 to 0.752
     - 0.436 to 0.514

The ring-down revision's latest ``fabric_clk`` sink is 63 ps later than the
base's at slow: five of its new registers hang on the fabric clock's few
ungated leaves, some of them on a leaf of another place in the register
file.

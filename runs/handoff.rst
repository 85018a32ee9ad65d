Hand-off views of both revisions
================================

Release 1.2. ``make handoff`` on the routed base of the closing run
``signoff_release12`` (flow commit 18dd6a8), and ``make eco-handoff`` on the
ring-down ECO made on it by the ECO scripts of commit e7eaded, write one
extraction, then the timing model of each corner in a session of its own,
the abstract and the netlist. The LEF and Liberty views are committed in
``handoff/base/`` and ``handoff/ring_down/``, and sign-off's ``rebuilt``
check compares them with the ones in the build. The GDS checksum covers the
library and cell write dates, so it changes from one build to the next,
while its records do not (``scripts/compare_builds.sh``). These views were
written in one build folder; no second clone of release 1.2 was built.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,037,640
     - ``1fcf36564d51aff79a45f7a03a2fec75214384a3e644738d24b94ff334e74d54``
   * - ``volume_assembler.v``
     - 15,017,695
     - ``c49d734320a47d6f1311534b8599e16c1252b77ceaa94585a3c2771f4a9c9e39``
   * - ``volume_assembler_slow.spef``
     - 51,148,422
     - ``f7e3c6422f52672bb7a4293d01f9d2dbed8bba7baa7ace6a82ae1eaedc8873a9``
   * - ``volume_assembler_typ.spef``
     - 51,148,419
     - ``fc67ff4f5681fefd7a56ebf169394e434deace7e6df303962db571466c2854d0``
   * - ``volume_assembler_fast.spef``
     - 51,148,422
     - ``07fa26a252378a16d9b5421653db6ed8c80069f481af33aad05e40bdcdaf5d66``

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
     - 1.259 to 1.958
     - 0.806 to 1.280
     - 0.555 to 0.894
   * - ``fabric_clk``
     - 0.890 to 1.131
     - 0.573 to 0.729
     - 0.400 to 0.503

Ring-down revision
------------------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``volume_assembler.gds``
     - 70,477,704
     - ``6ce623ca5dc856c43e3294d6235a4d50d6c36a20d83af334acb98682185a28a1``
   * - ``volume_assembler.v``
     - 15,046,331
     - ``aeb675ec3e90f9f8c3514507bdddba0ee012b1d92408223ea16edb95e896c5a5``
   * - ``volume_assembler_slow.spef``
     - 51,599,480
     - ``ab26921e5e13dd86bc42865b1e618ac0e0201e9f6fb03f7397d50524f5ebbc0d``
   * - ``volume_assembler_typ.spef``
     - 51,599,477
     - ``51ef6d8e9d3694da2b97533d63a705edce3aba4b95e0aa659d647e8a2989159a``
   * - ``volume_assembler_fast.spef``
     - 51,599,480
     - ``92614b774d467118259962d814c57cf47accaa8f4a4429e4bc529fec29807f8b``

Clock insertion delay at the clock pins (rising edge, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``core_clk``
     - 1.262 to 1.960
     - 0.808 to 1.281
     - 0.556 to 0.894
   * - ``fabric_clk``
     - 0.898 to 1.151
     - 0.578 to 0.737
     - 0.404 to 0.508

The ring-down revision's latest ``fabric_clk`` sink is 20 ps later than the
base's at slow: five of its new registers hang on the fabric clock's
ungated leaves, each within 10 um of a register of its leaf but up to
79 um from the leaf's driver.

Synthesis: choice of the lane count
===================================

The first synthesis of the full design (ORFS Yosys, ``ABC_AREA = 1``, slow
corner, RTL of commit b18dc13 with ``LANES = 16``) gave 96,073 cells, of
which 46,791 were buffers and tie cells. The logic cells, counted as the
size check counts them (buffers and ties aside, macros aside), were 49,268,
well above the planned 30,000. The drift estimator alone was about 30,000 of
them: each lane is a 15 x 15 multiplier and its accumulate path, about 1,950
cells, where the plan assumed 600.

We synthesized the same RTL at three more lane counts, each in its own build
folder with the same flow settings:

.. list-table::
   :header-rows: 1

   * - LANES
     - all cells
     - buffers and ties
     - logic cells
     - estimate lands (cycles after the frame)
   * - 5
     - 35,618
     - 6,937
     - 28,667
     - 1,762
   * - 6
     - 37,919
     - 7,368
     - 30,537
     - 1,480
   * - 8
     - 42,773
     - 8,258
     - 34,501
     - 1,128
   * - 16
     - 96,073
     - 46,791
     - 49,268
     - 600

``LANES = 6`` comes nearest 30,000 logic cells (30,537), so the package sets
it. The estimate then lands 8,448 / 6 + 72 = 1,480 cycles after the frame's
last beat, against a frame pair of 1,666,667 cycles at 60 fps, so the wait of
a pair's first slice for plane B's estimate costs under 0.1% of the
throughput. The bench bound, ``ceil(8448 / LANES) + 400``, follows the
package.

The buffer count at 16 lanes is an artefact of that netlist's fanout, not of
the lane count alone, and is not carried into later stages: placement
repairs the design afresh.

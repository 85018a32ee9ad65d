Repeatable rebuild
=================

The clean rebuild of 897483c came out of sign-off 0.013 ns of setup and
0.077 ns of port skew apart from the release record, with every input the
same. We looked for the first stage whose output differs while its input is
identical, found the cause in our own Tcl, and fixed it there.

First difference
----------------

The release build and the second clean clone of 431ad84 (different
checkout paths, eight threads each) were compared stage by stage with
``scripts/compare_builds.sh``::

    output                     first            second           verdict
    flow/1_synth.v             96dac62f4e4326ad 96dac62f4e4326ad same
    flow/2_1_floorplan.odb     5235f01b0f7919c3 5235f01b0f7919c3 same
    flow/2_2_scan.odb          105871e6343892f9 105871e6343892f9 same
    flow/2_3_pdn.odb           fc5177330652e3f4 fc5177330652e3f4 same
    flow/3_place.odb           96fbe6c694d6b6e5 a83cdc9109152e0f DIFFERS
    ...
    First output that differs: flow/3_place.odb
    Objects that differ: 1282 of 87876
    compare_builds: FAIL, the builds differ or are incomplete

This run is also the comparison script's own failing case. The placement
logs agree line for line through global placement and first differ at the
scan chains::

    < Scan chain 0: 859 flops, from u_plane_ring.bank_data\[68\]$_DFF_PN0_ ...
    > Scan chain 0: 859 flops, from u_plane_ring.bank_data\[70\]$_DFF_PN0_ ...

Cause
-----

- Global placement alone repeats. Run twice side by side from the same
  ``2_3_pdn.odb`` at seven threads, the instance lists written right after
  ``global_placement`` were byte for byte the same.
- The bank-select step, which runs next, orders each macro's capture flops
  and merge gates with ``lsort -unique`` on their database handles, and
  places them in that order. A handle prints as the object's memory address
  (``_3877e4da1a560000_p_odb__dbInst``), which moves with the heap's base
  from one session to the next, so the eight capture flops took other
  slots, and the scan chains, legalization and everything after followed.
- The same pattern stood in the pass-through moves, the SRAM clock leaf
  choice of the clock stage (a tie between leaves went to the first handle),
  the spare sites and the ring-down ECO's sweep of dead cells.
- The ECO's cone script walked a Python set of spare names, whose order
  follows the per-process hash seed.
- The ECO's patched netlist carried source attributes with the real path of
  ``build/``, which differs wherever ``build/`` is a link.

Global placement, the clock tree builder, global and detailed routing and
repair were not seen to differ at a fixed thread count once these were
fixed, so no command needed fewer threads.

Fix
---

- ``flow/order.tcl`` sorts instance and net lists by name, and every list
  that was sorted by handle now uses it (db35ec6).
- ``flow/eco_cone.py`` walks its spare set sorted, and runs with a pinned
  hash seed (db35ec6).
- The ECO netlist's source attributes are cut back to ``eco/rtl`` (4ffb5f6).
- Every stage runs at seven threads, so that two builds fit side by side on
  the 15-core build machine.

Two clean builds
----------------

Two clones of db35ec6 at different paths (``pairA/one`` and
``pairA/two/nested/checkout``) built the base to GDS and the ring-down ECO
on it (``make gds eco-rtl eco-ring-down-gds``), side by side at seven
threads each, and were compared with ``scripts/compare_builds.sh``. A GDS is
compared record by record without the write dates of the library and its
cells, the only bytes in which the two streams differed::

    output                     first            second           verdict
    flow/1_synth.v             96dac62f4e4326ad 96dac62f4e4326ad same
    flow/2_1_floorplan.odb     5235f01b0f7919c3 5235f01b0f7919c3 same
    flow/2_2_scan.odb          105871e6343892f9 105871e6343892f9 same
    flow/2_3_pdn.odb           fc5177330652e3f4 fc5177330652e3f4 same
    flow/3_place.odb           2aa0a36a7fb2a699 2aa0a36a7fb2a699 same
    flow/4_cts.odb             827ae2fb7b042630 827ae2fb7b042630 same
    flow/5_1_grt.odb           0364fefdf407a0de 0364fefdf407a0de same
    flow/5_2_route.odb         d590d7ff36366547 d590d7ff36366547 same
    flow/5_3_eco.odb           e3588d094000fd02 e3588d094000fd02 same
    flow/5_4_eco.odb           1fac82610792f3d3 1fac82610792f3d3 same
    flow/6_final.odb           f20bb7d339706fbc f20bb7d339706fbc same
    flow/6_final.def           fa9bf9fbecb53045 fa9bf9fbecb53045 same
    flow/6_final.v             d5143104dedaec9d d5143104dedaec9d same
    flow/6_final.gds           9fc6cada60d676ba 9fc6cada60d676ba same
    flow_eco/1_synth.v         a47cab929b176fda a47cab929b176fda same
    flow_eco/eco_patch.tcl     472131b10320475c 472131b10320475c same
    flow_eco/eco_route.odb     bd39b13ba1ff3b99 bd39b13ba1ff3b99 same
    flow_eco/6_final.odb       764a775208415bd3 764a775208415bd3 same
    flow_eco/6_final.def       5bb65a1edab89aaf 5bb65a1edab89aaf same
    flow_eco/6_final.gds       8cf706a1a52b02f3 8cf706a1a52b02f3 same
    compare_builds: PASS, every stage output is the same

Both took 85 minutes to the base's GDS and 20 more for the ECO. The
post-route stage of both read +0.254 ns setup at slow and +0.021 ns hold
at fast after its second round.
Sign-off was not run on these builds, whose clock stage was replaced next
(``runs/clock_plan.rst``).

Closing build of release 1.1
----------------------------

The closing build (``runs/signoff_release11.rst``, build 3) was made the
same way in two clones, ``pairB/first`` and ``pairB/other/path/second``.
The first built 3eb00e8 from a clean start and the second 45e0521, whose
stages before the clock tree have the same inputs. Both restarted at the
clock stage at ed6621a and ran the ring-down ECO of e3a6e0b on their own
bases, side by side at seven threads. Every stage output, and the LEF,
Liberty and netlist views of both revisions, came out the same::

    output                     first            second           verdict
    flow/1_synth.v             96dac62f4e4326ad 96dac62f4e4326ad same
    flow/2_1_floorplan.odb     5235f01b0f7919c3 5235f01b0f7919c3 same
    flow/2_2_scan.odb          105871e6343892f9 105871e6343892f9 same
    flow/2_3_pdn.odb           fc5177330652e3f4 fc5177330652e3f4 same
    flow/3_place.odb           2aa0a36a7fb2a699 2aa0a36a7fb2a699 same
    flow/4_cts.odb             8f2fae6454273881 8f2fae6454273881 same
    flow/5_1_grt.odb           b6b546c0241c3983 b6b546c0241c3983 same
    flow/5_2_route.odb         f939176d1a3041f0 f939176d1a3041f0 same
    flow/5_3_eco.odb           7f7997324e80e789 7f7997324e80e789 same
    flow/5_4_eco.odb           b93adab8b58a3ac3 b93adab8b58a3ac3 same
    flow/6_final.odb           c148aec735e9fd24 c148aec735e9fd24 same
    flow/6_final.def           f47876836a73269d f47876836a73269d same
    flow/6_final.v             f7939fb0f4db8d69 f7939fb0f4db8d69 same
    flow/6_final.gds           a6e65627fb5dbb7f a6e65627fb5dbb7f same
    flow_eco/1_synth.v         32addc7aa9713a30 32addc7aa9713a30 same
    flow_eco/eco_patch.tcl     7f10e49edc357548 7f10e49edc357548 same
    flow_eco/eco_route.odb     36a871bb7928a7e0 36a871bb7928a7e0 same
    flow_eco/6_final.odb       c82a4135e43362c7 c82a4135e43362c7 same
    flow_eco/6_final.def       99a915bfcac30231 99a915bfcac30231 same
    flow_eco/6_final.gds       9aa94b096814216d 9aa94b096814216d same
    compare_builds: PASS, every stage output is the same

The ECO of 48f6fec, the last change to its script, ran in the second
clone only here; the release commit's clean run below compares it.

Release commit, clean run
-------------------------

The release commit 0edf4e9 (flow inputs of 48f6fec) was cloned twice, to
``s16/A/main`` and ``s16/deep/other/path/relB``, each with an empty build
folder. The first ran ``make signoff SIGNOFF_FLAGS=--release``
(``runs/signoff_release11.rst``, Clean release run), the second ``make gds
eco-rtl eco-ring-down-gds handoff eco-handoff``, side by side at seven
threads. The second took 87 minutes, the first 116 minutes with both
sign-off runs and the own checks::

    output                     first            second           verdict
    flow/1_synth.v             96dac62f4e4326ad 96dac62f4e4326ad same
    flow/2_1_floorplan.odb     5235f01b0f7919c3 5235f01b0f7919c3 same
    flow/2_2_scan.odb          105871e6343892f9 105871e6343892f9 same
    flow/2_3_pdn.odb           fc5177330652e3f4 fc5177330652e3f4 same
    flow/3_place.odb           2aa0a36a7fb2a699 2aa0a36a7fb2a699 same
    flow/4_cts.odb             8f2fae6454273881 8f2fae6454273881 same
    flow/5_1_grt.odb           b6b546c0241c3983 b6b546c0241c3983 same
    flow/5_2_route.odb         f939176d1a3041f0 f939176d1a3041f0 same
    flow/5_3_eco.odb           7f7997324e80e789 7f7997324e80e789 same
    flow/5_4_eco.odb           b93adab8b58a3ac3 b93adab8b58a3ac3 same
    flow/6_final.odb           c148aec735e9fd24 c148aec735e9fd24 same
    flow/6_final.def           f47876836a73269d f47876836a73269d same
    flow/6_final.v             f7939fb0f4db8d69 f7939fb0f4db8d69 same
    flow/6_final.gds           a6e65627fb5dbb7f a6e65627fb5dbb7f same
    flow_eco/1_synth.v         32addc7aa9713a30 32addc7aa9713a30 same
    flow_eco/eco_patch.tcl     7f10e49edc357548 7f10e49edc357548 same
    flow_eco/eco_route.odb     6d92f2735c87a8d3 6d92f2735c87a8d3 same
    flow_eco/6_final.odb       6eac5ae8223e1337 6eac5ae8223e1337 same
    flow_eco/6_final.def       d33eca7af72d9bea d33eca7af72d9bea same
    flow_eco/6_final.gds       a4ec48554cccd853 a4ec48554cccd853 same
    compare_builds: PASS, every stage output is the same

Every base output equals the closing build's above, and the ECO outputs
equal those of the 48f6fec ECO in ``pairB/other/path/second``
(``compare_builds.sh`` between ``s16/A/main`` and that clone: PASS on all
20 outputs). In the hand-off views of both revisions (``build/handoff`` and
``build/handoff_eco``) the LEF, Liberty, netlist and SDC files were
byte-identical between the two clones; the SPEF files differed only in
their ``*DATE`` line and the GDS only in its write dates.

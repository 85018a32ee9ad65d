Closing run of both revisions (signoff_release)
===============================================

A clean clone of main built the base revision to GDS (``make gds``, eight
threads), made the ring-down revision from its routed database (``make
eco-rtl``, ``make eco-ring-down-gds``), and judged both with ``signoff run``
and the project's own checks, which is the sequence of ``make signoff``. It
took three builds of the base, each judged in full, to close.

Builds
------

=========================  ===================  ======================================================
build (flow commit)        base to GDS          sign-off of the base
=========================  ===================  ======================================================
1 (f9213d4)                48 min               FAIL: ``antenna``, ``electrical``, ``record``
2 (882a109)                28 min from 5_3      FAIL: ``electrical``
3 (f962692)                36 min from 5_3      **PASS**
=========================  ===================  ======================================================

Build 1 ran the flow of 81fa43c, whose clean run ``signoff_names`` had
passed every design check, and came out different on this machine. Sign-off
read::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net19887 on Metal2 at u_plane_ring.write_even[114]$_DFF_P_/D (ratio 508.51, at most 200.00)
    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_drift_estimator.u_profile_1.u_macro/A_DOUT[2] 64.75 fF (at most 64)

The antenna net runs 1 mm from a write-data buffer at the spine to two
plane-ring registers. The post-route stage had put three diodes beside the
register in three rounds, and the ratio stayed at 508, since a diode does not
lift the Metal2 area limit here. The profile macro's output drove one
inverter 235 um away (62 fF of wire). Sign-off holds an SRAM output to the
last load of its tables, 64 fF, which the timer does not read as a limit.
The fixes (882a109): the post-route stage buffers every SRAM output whose
net reads over 45 fF at the pin (six profile-macro outputs, 45.8 to
64.7 fF), and after its diode rounds puts a buffer beside any gate pin that
still breaks the rule and routes both nets again. ``record`` failed on
``excepted_endpoints`` (3,078 against 3,060 recorded); the figures are
rewritten below.

Build 2 passed ``antenna`` and ``capacitance``, and failed one SRAM input::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_plane_ring.MACRO[7].u_sram.u_macro/A_DIN[16] 0.6107 ns (at most 0.5952)

The net is a sg13g2_buf_1 260 um from the pin. After the first post-route
round it carried 46 fF of wire, and the second round's reroute took it to
68 fF, after that round's repair had read it. The stage counted SRAM input
drivers as heavy from 0.5 ns at slow; from f962692 it counts them from
0.4 ns, and 83 drivers were upsized or buffered in the first round. The diode rounds of build 3 left no violation, so its
antenna buffers were not needed and that step has not run on a routed
block.

Build 3 also became the base of the ring-down ECO (``runs/eco_ring_down.rst``).

Result
------

Sign-off of both revisions on build 3, ``signoff run CONFIG --record`` one
after the other, which wrote ``runs/signoff.csv``. ``lock`` is not
applicable in the clean clone, which has no locked copy beside it::

    SIGNOFF PASS volume_assembler: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.24814 hold_slack_ns=0.029964 timed_endpoints=29954 ...

    PASS  frozen       6 of 6 items passed, 230 s
            note: clock_tree: frozen.except allows 36 changes
    PASS  equiv        6 of 6 items passed, 147 s
            note: compared only with scan_en = 0
    SIGNOFF PASS volume_assembler_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.248139 hold_slack_ns=0.029809 timed_endpoints=30106 ...

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ring-down
   * - setup, worst, slow
     - +0.248 ns (bank select, ``MACRO[3]`` into ``bank_data[27]``)
     - +0.248 ns (the same path)
   * - hold, worst over corners and modes
     - +0.030 ns (fast)
     - +0.030 ns (fast)
   * - clock-pin slew at typical
     - 64.9 ps
     - 64.9 ps
   * - port skew
     - 0.285 ns
     - 0.286 ns
   * - utilization (sign-off)
     - 54.62%
     - 54.65%
   * - power, IR drop
     - 99.3 mW, 0.16%
     - 99.0 mW, 0.16%
   * - mutants (all, control)
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20 (ring-down bench alone)
   * - delay cells (clock stage, route stage, post-route rounds)
     - 636 + 345 + 726 + 104 = 1,811
     - the base's and 54 on the new links
   * - post-route fixes (heavy nets, SRAM outputs)
     - 1,245 + 110, 6
     - none

The post-route stage read -0.181 ns setup and -0.442/-0.210 ns hold
(slow/fast) before round 1 and +0.250 ns and +0.086/+0.030 ns after round 2.

Release runs
------------

``signoff run CONFIG --release`` on both configurations, at the same time
(``-j 7`` each), in the same clone checked out at 431ad84, which holds the
recorded figures and changes no input of the flow::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS volume_assembler_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The own-key rows ``targets`` and ``eco-targets`` of ``signoff/pending`` did
not stop either release.

Own checks
----------

====================  ==========================================  ==========================================
check                 base                                        ring-down
====================  ==========================================  ==========================================
``check-floorplan``   PASS (placed block)                         the base's placement
``scan-sim``          PASS, 8 chains                              PASS, 8 chains (new flops in chains 3, 4, 7)
``xcheck``            PASS, ID 0x56410100                         PASS, ID 0x56410101
``check-eco-frozen``  not applicable                              PASS, 0 moved, 0 resized, 0.19% removed
``targets``           FAIL                                        FAIL
====================  ==========================================  ==========================================

``targets`` on the base (flow's slow extraction)::

    Core 3418.08 x 2192.40 um, utilization 54.62%, 50078 cells, 14 macros
    Clock core_clk: 6042 registers at 1.910 to 2.951 ns, 14 macros at 1.838 to 2.476 ns, skew 1.113 ns, insertion delay 2.951 ns
    Clock fabric_clk: 224 registers at 1.340 to 1.609 ns, skew 0.269 ns, insertion delay 1.609 ns
    Clock core_clk: clock-pin slew up to 0.065 ns at typical

and on the ring-down revision: utilization 54.65%, core_clk skew 1.113 ns,
insertion delay 2.952 ns, fabric_clk skew 0.273 ns. Both stand in
``signoff/pending`` under ``targets`` and ``eco-targets``.

Extra DRC decks
---------------

The kit's extra-rule decks ran once on build 3's GDS, the closing layout of
the base revision, with ``[decks] extra_rules = true`` in a scratch copy of
the base configuration (``signoff run CONFIG --only drc -j 2``, beside the
other runs)::

    PASS  drc          3 of 3 items passed, 8422 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_256x16_c2_bm_bist (the kit's)
            note: density was not checked

The configurations keep them out of the whole run, with the reason given
there. They were not run on the ring-down revision's GDS.

Repeatability
-------------

A second clean clone at 431ad84 ran ``make signoff SIGNOFF_FLAGS=--release``
as one command, from synthesis. Its post-route stage read +0.031 ns setup
at slow before round 1, against -0.181 ns in build 3, and +0.088 ns after
round 2, against +0.250 ns, with 781 and 62 delay cells against 726 and
104. The flow is therefore not repeatable from a clean start even on this
machine at a fixed thread count, although the inputs of every stage are
the same. That run had reached the base's final database, and not sign-off,
when this record was committed, so the single ``make signoff`` command has
not been seen to end.

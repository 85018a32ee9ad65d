Post-route repair stage: trials on the first routed block
==========================================================

The trials below ran ``flow/eco.tcl`` on the routed database of the first
whole sign-off run (flow of a041d91, ``5_2_route.odb``) with that run's own
SPEF files (sign-off extraction, slow and fast), then extracted the result
with ``flow/extract.tcl`` and read it with ``flow/eco_report.tcl``. They are
trials of the stage, not sign-off runs.

Estimates against the extraction
--------------------------------

Placement estimates with ``flow/rc.tcl`` (20 ohm cuts, capacitance x1.12 at
slow) against the sign-off extraction at slow, 37,548 nets matched by name:

============================  =================  =================
extracted net capacitance     C extracted/est.   R extracted/est.
============================  =================  =================
1 to 2 fF (14,984 nets)       0.80               1.21
4 to 8 fF (3,787 nets)        1.02               1.15
32 to 64 fF (1,198 nets)      0.94               0.58
128 to 256 fF (651 nets)      1.11               0.36
256 to 512 fF (279 nets)      1.48               0.42
512 to 1024 fF (71 nets)      1.22               0.26
all nets                      1.017 (total)      0.728 (total)
============================  =================  =================

Long nets are routed on Metal4 and Metal5, so the estimate's one signal
resistance is too high for them, and their capacitance is up to half again
the estimate's. Repair on estimates therefore leaves long nets over the
300 fF capacitance limit (the bank-select transport, the drift-estimator
slot enables).

Trial 1: the resizer's repair commands
--------------------------------------

``repair_design`` (20% margins), ``repair_timing`` setup and hold, with the
placement estimator set for changed nets:

======================  ==============  ==============  ==============
                        setup slow      hold slow       hold fast
======================  ==============  ==============  ==============
before (sign-off SPEF)  -0.172 ns       -0.153 ns       -0.101 ns
as the repair read it   +0.189 ns       +0.133 ns       +0.050 ns
after reroute, extract  -0.265 ns       -0.077 ns       -0.142 ns
======================  ==============  ==============  ==============

The repair commands re-estimate every net from its placement, so they
judged the block on estimates, not on the SPEF that was read: the numbers
they reported did not hold after extraction, and 16 design-rule items
(``report_check_types``) stayed. The stage does not use them.

Trial 2: fixes chosen one by one on the extracted parasitics
------------------------------------------------------------

Clock drivers upsized where sinks slew over 160 ps at slow (44 drivers), weak
drivers of heavy nets upsized or buffered (667 fixes), a delay cell at each
hold endpoint under 30 ps (279 cells), then legalization with unchanged cells
locked and a reroute of 1,846 nets (0 router violations, 1 antenna net
left after one repair round):

======================  ==============  ==============  ==============
                        setup slow      hold slow       hold fast
======================  ==============  ==============  ==============
before (sign-off SPEF)  -0.172 ns       -0.153 ns       -0.101 ns
as the stage read it    -0.049 ns       +0.065 ns       +0.030 ns
after reroute, extract  -0.340 ns       -0.053 ns       -0.068 ns
======================  ==============  ==============  ==============

After extraction, 14 hold endpoints at fast and 1 setup endpoint missed. The
setup miss is a bank-select path of MACRO[11] whose macro clock buffer was
upsized (earlier A_CLK) and that carries two hold delay cells of the route
stage. Buffers behind heavy drivers had been placed at their loads' centre,
so four bank_data flops still drove up to 0.40 pF. From this trial the stage
places those buffers at their driver, repeats antenna repair up to three
times, and runs in two rounds, the second on a fresh extraction.

Second round on the clean run's block (8a02fcb)
-----------------------------------------------

The routed block of the clean run of 8a02fcb (``runs/signoff_fence.rst``)
after its one post-route round, copied into a working build, with a second
round run on its extraction (``make ECO_ROUNDS=2``, first round's database
kept). Each row is read after the round's reroute and extraction
(``reports/5_eco_N.rpt``); the last row also by ``signoff run --only
parasitics,electrical,slack,clocks`` on its GDS and database.

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - setup slow
     - hold slow
     - hold fast
   * - 1 (clean run)
     - 28 clock drivers, 884 heavy nets, 384 delay cells, 2,416 nets
       rerouted
     - +0.442 ns
     - -0.407 ns (30)
     - -0.313 ns (557; sign-off 487)
   * - 2, stage of 8a02fcb
     - 3 clock drivers, 75 heavy nets, 647 delay cells, 1,389 nets
       rerouted
     - +0.318 ns
     - -0.215 ns (2)
     - -0.102 ns (95)
   * - 2, stage of 9b23c9f
     - 3 clock drivers, 90 heavy nets (SRAM pins included), 1,008 delay
       cells, 1,966 nets rerouted
     - +0.401 ns
     - -0.075 ns (1)
     - -0.059 ns (81; sign-off 4)

In both second rounds the stage's own reading before the reroute was
+0.03 ns of hold at fast, so the reroute still moves hold by up to 0.13 ns;
the 0.2 ns target on SRAM input pins (9b23c9f) absorbs it there. With it,
sign-off's ``--only`` run on that block reads: electrical passes (the SRAM
data pins' slew, 1.29 ns before, is now under 0.595 ns; only the stale
pending row fails), hold misses on 1, 1 and 4 endpoints at slow, typical
and fast (worst -0.075 ns at slow, ``write_odd[22]`` into MACRO[5]
``A_DIN[22]``; at fast -0.059 ns, a scan hop from ``write_odd[28]`` into
``u_line_writer.group_data[57]`` SCD), and clocks fail as in the clean run
(port skew 0.520 ns, clock-pin slew 175.6 ps on 2 pins). Every remaining
hold miss starts at a write register behind the plane ring's write clock
gate, whose tree reaches its registers about 0.35 to 0.55 ns before the
main register tree at fast; balancing that branch in the clock stage is
the fix that would remove the class.

A variant that held every endpoint with over 2 ns of setup slack to 0.2 ns
chose 6,893 delay cells and 11,969 nets to reroute; it was stopped before
the reroute, and the wider target is kept to SRAM pins.

This is a trial on a working build, not a clean run: ``make signoff`` of
9b23c9f, with two rounds by default, has not been run.

Stage report against sign-off at fast (81 against 4)
----------------------------------------------------

The stage's report on the trial block (``reports/5_eco_2.rpt``) counted 81
hold misses at fast where sign-off counted 4. We read the same block at
fast in three sessions of their own:

.. list-table::
   :header-rows: 1

   * - session
     - worst hold, fast
     - failing endpoints
   * - slow and fast loaded, the stage's SPEF, SDC read before the SPEF
     - -0.059 ns
     - 81
   * - fast alone, the stage's SPEF, SDC read before the SPEF
     - -0.059 ns
     - 81
   * - fast alone, sign-off's SPEF, SDC read before the SPEF
     - -0.059 ns
     - 81
   * - slow and fast loaded, the stage's SPEF, SDC read after the SPEF
     - -0.059 ns
     - 4 (the four of sign-off)

Neither the corners nor the extraction made the difference: the order did.
The port budgets count from a reference register at the mean clock arrival,
which ``at_mean_arrival`` picks when the SDC is read. Read before the SPEF,
it picks that register on arrivals without wire delay, and 77 input-port
paths (``pass_in`` into ``u_pass_through.west_data``, ``line_in`` into
``u_line_writer``) were timed against a register that is not at the mean.
Sign-off reads the SPEF first. The stage's hold repair was not misled,
since it reads the SDC again after the SPEF before choosing delay cells,
but its report and its first setup and design-rule passes were.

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

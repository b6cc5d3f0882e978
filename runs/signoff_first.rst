First whole sign-off run
========================

The first whole run of the sign-off command on the routed pass on the
complete RTL (layout from that pass, bench as it stood then) took 17.5
minutes on 15 cores. It passed 21 checks, among them equivalence, the RTL
check, crossings, structure, every timing check in ``func`` and ``shift`` at
both corners, routing and LVS::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 70 of 24149 compare points rest on 20000 random cycles
    FAIL  drc          3 of 4 items passed
          fail rule/M7.W.2: 104 of 'Max. horizontal width of M7 : 640nm' at (69.12, 40.32) ...
    figures: setup_slack_ns=0.064807 hold_slack_ns=0.003888 synth_cells=28985
             die_area_um2=31080 core_area_um2=30251 cell_area_um2=5703.4

Failed, with their causes:

- bench, coverage and mutants: the ``handover`` run failed on the RTL. The
  engine flips inside the drain bound, but the run looked up keys that miss
  in both versions in the window where either version may answer, and
  expected one uncorrectable count too many. Both are faults of the run.
- gatesim, power and ir: every run failed on the final netlist because the
  bench checked ``scan_out`` for 0, which holds in the RTL only. The stitched
  chains drive ``scan_out`` from their last flops. Power and IR drop were
  therefore not measured.
- drc: M7 pads 0.712 um wide of the SRAM grid's via stacks from M4 to M9,
  over the macro rows, break the maximum M7 width of 0.64 um.
- record: there was no recorded row yet.

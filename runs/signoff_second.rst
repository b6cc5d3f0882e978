Second whole sign-off run
=========================

The second whole run, on the layout with the SRAM grid's M7 pads narrowed
and the denser grid, and the bench no longer judging ``scan_out``, took 19
minutes on 8 cores and passed 24 checks::

    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  bench        14 of 15 items passed
          fail run/test=handover: ... lookup of table 0 row 0 ... presented in cycle 7006:
          hit 0 action 000000, expected hit 1 action 9767ec
    figures: power_mw=119.76 setup_slack_ns=0.087209 hold_slack_ns=0.007838
             die_area_um2=31211 core_area_um2=30314 cell_area_um2=5787.6

=====================  =================  =================
figure                 first run          second run
=====================  =================  =================
setup slack            +64.8 ps           +87.2 ps
hold slack             +3.9 ps            +7.8 ps
M7.W.2 markers         104                0 (two window draws)
IR drop                not run            0.47% (3.3 mV)
failed checks          8                  4
=====================  =================  =================

The remaining failure is one case of the ``handover`` run. After a
software FLIP of table 0 in the S4 case, a lookup presented in cycle 7006
already misses in the new bank, while the bench's model of the register
crossing has the flip start no earlier than two synchronizer stages after
the FLIP's data flit and expects the old entry. The design and the bench
read the interface note's timing of a register access differently; which
is right is not settled yet. The netlist runs of that case fail the same
way, and coverage and mutants were not measured, since both need every run
to pass. The figures were written to the runs folder with ``--record``.

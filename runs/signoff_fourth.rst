Fourth whole sign-off run
=========================

The fourth whole run came from ``make signoff SIGNOFF_ARGS=--record`` on
commit 2dbbc4b in the project's own checkout, with everything rebuilt from
nothing. The RTL and the layout are those of the third run. The bench has
the new mutant cases and takes its bank count from a define that the
sign-off runs leave unset. The flow took about 3 minutes and the sign-off
command 17 on 8 cores::

    PASS  lock         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=119.76 setup_slack_ns=0.087209 hold_slack_ns=0.007838
             die_area_um2=31211 core_area_um2=30314 cell_area_um2=5787.6
    SIGNOFF PASS tre: 28 passed; not applicable: frozen, antenna, rebuilt,
          levels, faults, record
    SCAN PASSED
    xcheck rtl: passed      xcheck netlist: passed
    check_withdrawn: PASS, no fakeram_256x128 in 2 files

=====================  =================  =================
figure                 third run          fourth run
=====================  =================  =================
verdict                OPEN               PASS
mutants caught         25 of 30           29 of 30
control mutants        16 of 20           19 of 20
pending items          1                  0
=====================  =================  =================

The figures were written to the runs folder with ``--record`` and equal
those of the second and third runs, since the layout is the same. Nothing
is pending. The two surviving mutants and the reasons they cannot be seen
at the pins are in the specification, section Verification plan.

The sign-off command with its release bars (``--release``) on the same
build, in a folder of its own, also ended ``SIGNOFF PASS tre: 29 passed``,
with the same checks not applicable and the recorded figures compared.

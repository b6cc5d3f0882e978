Third whole sign-off run
========================

The third whole run came from ``make signoff`` in a clean checkout of commit
ebfc327: platform copy, synthesis, layout to GDS and the views from nothing,
then the sign-off command and the project's own checks of the final layout.
The flow took about 3 minutes and the sign-off command 16 on 8 cores. The
layout is the same as in the second run (same figures and the same picture),
and the bench now queues each register access when its data flit is driven::

    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  coverage     3 of 3 items passed
          lines 98.438 % (at least 90), 630 of 640 covered
          branches 97.934 % (at least 90), 237 of 242 covered
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
          control 80 % (at least 70), 16 of 20 caught
    SIGNOFF OPEN tre (not signed off): 27 passed; open: mutants; not applicable:
          lock, frozen, antenna, rebuilt, levels, faults
    SCAN PASSED
    xcheck rtl: passed      xcheck netlist: passed
    check_withdrawn: PASS, no fakeram_256x128 in 2 files

The lock check had nothing to compare in that checkout, which stands outside
the project's usual folder; it passes in the project's own checkout (the
CI's function step runs it).

=====================  =================  =================
figure                 second run         third run
=====================  =================  =================
failed checks          4                  0 (1 open)
bench runs passing     10 of 11           11 of 11
netlist runs passing   20 of 22           22 of 22
coverage               not measured       98.4% lines, 97.9% branches
mutants caught         not drawn          25 of 30, 16 of 20
=====================  =================  =================

The handover miss of the second run came from the bench. It queued a
register access for its model half a ring period after the ring edge that
takes the access's data flit, so the model executed a FLIP up to five core
cycles after the core did, and expected the old version for a lookup that
the new one may serve. The design's crossing acts two synchronizer stages
after that edge, as the interface note (section Register crossing) has it.

Open: five mutants over all modules survive (one more must be caught). The
survivors are the uncorrectable counter's bit 2, the drain's view of
pending double writes, bit 2 of a double write's inactive slot, a column
constant of bank 3's corrector and the engine's table after a software FLIP.

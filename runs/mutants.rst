Mutants
=======

With every bench run passing, the sign-off mutant check caught 25 of 30
mutants over all modules (26 needed) and 16 of 20 in control logic (third
whole sign-off run). Each survivor showed a case that the bench never
drove:

=====  ======================================================  ==============
draw   survivor                                                now caught by
=====  ======================================================  ==============
1      uncorrectable counter bit 2 stuck at 0                  ``ecc``
2      one window entry taken for a double write in the drain  ``handover``
7      bit 2 of a double write's inactive slot stuck at 1      ``update_load``
9      a column constant of bank 3's corrector                 ``ecc``
27     engine table not loaded by a FLIP                       survives
95     table 6's map not written by a MIGRATE                  ``migrate_cmds``
100    engine state after the flip                             ``migrate_cmds``
104    bank 7's clear row after a core reset                   ``reset_core``
110    bank 5's copy-read valid not reset                      survives
=====  ======================================================  ==============

The bench had checked error correction in bank 0 only, never migrated
tables 4 to 7, looked for old entries after a core reset in bank 0 only,
and sent the writes that wait across a FLIP to the bank being released,
where a lost write cannot be seen. The new cases close those gaps. A
mutant's failing line, for example::

    register 29 reads 0007, expected 0017
    version 0 of table 6 after its migration: register 18 reads fff3, expected fff6

The sign-off mutant check on the new bench (``--only lock,design,bench,mutants``)
then gave::

    all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The two survivors cannot be seen at the pins with the planned clocks. The
specification (section Verification plan) gives the reasons. Two of the new
reads are placed by the fixed ring phase of their runs, so each also checks
that it saw the state it was placed for, and fails if the timing drifts.

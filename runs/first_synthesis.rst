First synthesis and bank count
==============================

The first synthesis of the full-size RTL at ``BANKS`` = 8, at the slow
corner with LVT, RVT and SLVT allowed, gave::

    cells 30254   registers 7435   area 15629 um2 (cells and macros)
    SLVT 6.1% of cells in the netlist, 9.1% once placed

That is well below the plan's estimate of 48,000. The per-bank logic came to
about 1,500 cells against the planned 2,500. We kept eight banks: nine would
reach only about 33,500 cells, and five bank pairs (260 um of row with their
gaps) do not fit a core of about 210 um at 52% utilization. The
specification, section Bank count, records the choice. The outline follows
the synthesized area until RTL freeze (then estimated at a core of 206.6 by
147.4 um; fixed at RTL freeze at 206.010 by 147.150 um).

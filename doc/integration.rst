=================
tre integration
=================

This note is for the owner of the pipe that places 256 copies of ``tre``
(four pipes of 16 stages, four slices each). It covers the rebanking onto
the new memory release, the lookup latency, and what the block needs from
its surroundings.

Rebanking
=========

The memory release withdraws the 256x128 single-port macro that the block
was first drawn around. Each of the eight banks is now a pair of
``fakeram_256x64`` macros, ``lo`` and ``hi``, with a shared address, chip
enable and write enable. A row is one 128-bit SEC-DED codeword (a 96-bit
key and a 24-bit action pointer under a (128,120) extended Hamming code),
with bits 63:0 in ``lo`` and 127:64 in ``hi``. Both macros are always read
and written together, so a bank behaves as one 256x128 memory.

The pairs face each other across a 17 um channel that holds the read
register, syndrome, corrector and comparator, so both halves of a row reach
one decoder over a few microns. The withdrawn shape is removed from a
run-time copy of the platform before synthesis, and a script shows that no
instance of it is left in the netlists, the DEF or the GDS.

Latency
=======

A lookup presented in cycle t returns its result in cycle t+7, for every
request, with or without contention, updates, migration or clearing. The
bound was ten cycles on the old shape and stays ten. The macro pair adds no
cycle, because the two halves are registered side by side in the same cycle
that the single macro's read register took.

The testbench's sustained workload measures the latency on the paired
banks: 7 cycles with a spread of 0, at 2000 lookups per 1000 cycles (runs
record, Routed pass on the complete RTL, bench figures).

What the block needs
====================

- Clocks: ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to
  each other. In scan shift both run at 200 MHz with ``scan_en`` high.
- Resets: ``rst_n`` low for at least 32 ``clk`` cycles and ``ring_rst_n``
  for at least 4 ``ring_clk`` cycles, with both clocks running.
- Port budgets from the mean clock arrival at the block's registers: lookup
  inputs 400 ps, result outputs 450 ps, update inputs 550 ps and
  ``update_ready`` 450 ps, header bus 500 ps in and out, ring 4 ns in and
  out. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs see 5 fF.
- The key generator must leave a table a lookup-free cycle now and then,
  since updates of a table looked up in every cycle wait for one (tre
  interface, section Key generator obligation).
- Supplies on M9 straps over the whole block. The block's own static drop
  is counted against the 2% limit of each rail; the pipe's drop adds to it,
  so the limit must be shared out between the levels.

Hand-off views
==============

``make views`` writes the GDS, the LEF abstract, Liberty timing models at
the slow and the fast corner (each written with one corner loaded and
without the drivers of the block's own constraints), the final netlist,
the SPEF and the functional-mode constraints. Figures in these views that
rest on the SRAM's typical-only timing view are estimates.

The timing models cannot carry the constraints' exceptions that end on a
clock or on cells: the 1.0 ns bounds of the register crossing and of the
reset inputs. The crossing lies inside the block and needs no arc. The
reset inputs ``rst_n`` and ``ring_rst_n`` appear with a setup arc into the
first stage of their synchronizer and no hold arc, so a top level times
them as inputs of their clocks, which is tighter than the block's own
1.0 ns bound.

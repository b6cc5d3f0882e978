Routed pass on the complete RTL
===============================

The same flow on the complete RTL, with the final update window and
migration engine, and the released bank taken out of waiting double writes.

=====================  ==========================================
figure                 final (routed)
=====================  ==========================================
setup WNS / TNS, slow  +54.0 ps / 0
hold WNS, fast / slow  +6.1 ps / +21.8 ps
cells                  37,213 (1,866 hold buffers)
cell area              5,703 um^2, 56.0% utilization with macros
SLVT share             2.2% (limit 25%)
overflow               201 tracks on 184 edges, none without a free track
router markers         0
clk tree (slow)        insertion 230 to 250 ps, skew 20.2 ps
port registers         at most 11.0 ps from the mean arrival
clock pin slew         57.9 ps at the slow corner
IR drop (flow, SS)     VDD 1.92%, VSS 2.22% with default activity
=====================  ==========================================

The flow's own drop analysis runs at the slow corner with default activity
and is an estimate. Sign-off measures the drop at the typical corner with
the workload's activity. The worst setup path ends in the map
(``u_map.g_table[4].g_version[0].desc[12]``), and the worst hold endpoint is
a lookup key input register.

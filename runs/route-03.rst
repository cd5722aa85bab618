Slot select paths at the sign-off
=================================

Route-03 is route-01 with the fixes of signoff-01: margins in the repairs
after the tree (20% of every slew and capacitance limit, 0.3 ns of setup),
scan port buffers kept as they are, and the scan output nets named after
their ports. It routed with no router violation and no antenna violation,
and the flow's own timing improved from 0.352 ns to 0.616 ns. The whole
sign-off on it (signoff-02) still failed setup at the slow corner, and four
nets broke a slew or capacitance limit::

  FAIL  slack  setup/func/slow_1p08V_125C: -0.25767 ns, u_filter.slot_select[2]$_DFF_PN0_/Q
        to u_filter.g_window[5].g_quarter[2].u_lane.operand_tap[3]$_DFF_PN0_/D;
        6 of 40155 endpoints miss, by 0.543 ns in all
  FAIL  electrical  slew/func/slow_1p08V_125C: u_filter.g_window[5].g_quarter[2].u_lane.data[0][0]$_DFF_PN0_/D
        3.206 ns (at most 2.507)
  FAIL  electrical  capacitance/func/slow_1p08V_125C: load_slew157812/X 301.6 fF (at most 300)

The slew and capacitance misses show in the shift mode too. Structure,
crossings, equivalence with the synthesized netlist, gate simulation,
mutants, placement, grid, antenna, power, drop, routing (no marker, open or
short), macros, clocks, every hold check, LVS and DRC (the kit's main and
extra rules, no marker, after three hours) passed. The record check could
not run, as ``runs/signoff.csv`` has no row yet. The check against
the RTL failed on 170 registers of the filter's window heads
(``u_filter.g_head[*].g_staged.head_fetch``) and the history SRAMs' ``A_MEN``,
and 768 registers on each side had no partner, those named in the report
from the data registers of windows 6 and 7. The
equivalence check with the synthesized netlist passes, so the layout kept
the synthesized logic, and that miss lies between the RTL and synthesis.

Diagnosis
---------

We timed the failing path again in the flow, on the same database with the
flow's extraction. It meets there by 0.616 ns, so the two readings differ by
0.87 ns. The path ends in the lane's tap select, where single-drive gates
drive long nets::

  cell                  flow: load, slew     sign-off: load, slew
  u_filter._087622_     98 fF, 1.29 ns       111 fF, 1.45 ns       (sg13g2_a22oi_1)
  rebuffer175141        157 fF, 1.03 ns      178 fF, 1.19 ns       (sg13g2_inv_1)
  rebuffer175142        165 fF, 1.15 ns      184 fF, 1.26 ns       (sg13g2_inv_1)

The loads differ by the sign-off's 12% on capacitance at the slow corner,
but at slews above 1 ns each stage's delay grows faster than its load, and
the flow's repairs leave such nets alone because they stay inside the
Liberty limit of 2.5 ns. The gate at x = 1,783 um drives a register at
x = 1,047 um, so parts of this lane's tap select stand over 700 um apart.

Fix
---

The repairs after the tree and on global routes now hold every data net to
a slew of 0.6 ns (route-04). The wider spread of a lane's cells comes from
placement, which starts each unit's cells spread over its whole region; that
is not changed here.

=====================  ===========  ===========
Figure                 route-01     route-03
=====================  ===========  ===========
Setup WNS, flow        0.352 ns     0.616 ns
Setup WNS, sign-off    -0.374 ns    -0.258 ns
Endpoints missing      14           6
Hold WNS, flow, fast   0.032 ns     0.037 ns
Router violations      0            0
Cell area              3,105,414    3,123,995 um2
=====================  ===========  ===========

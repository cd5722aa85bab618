gcr_fast: gcr_lp's RTL closed at 8.474 ns
=========================================

These runs lay out ``gcr_fast`` (Payette-GCR specification, Speed grade)
from ``gcr_lp``'s RTL with the constraints of ``constraints/gcr_fast``, on
the common flow with ``gcr_lp``'s floorplan, tree and pins, on 8 threads.
Each run adds one measure to the last. Figures are the worst setup slack of
each path group at the slow corner, from ``make gcr_fast-path-groups``
(``flow/report_path_groups.tcl``), on the placement estimate for place-01
and on extracted wires for the routed databases. Routes 01 to 03 were built
again by ``make gcr_fast-measure MEASURES=...`` (none, place, place slew),
which repeated each final database byte for byte, and route-04 in a
checkout of ``e68f04a``, which repeated its final DEF (sha256 6630101a...).

Runs
----

* place-01 and route-01: ``gcr_lp``'s settings unchanged.
* route-02: read registers placed in front of their SRAM pins.
* route-03: as route-02, with an eight-drive (or sixteen-drive) buffer at
  each SRAM clock pin and a slew aim of 40 ps.
* route-04: as route-03, with each SRAM clocked ahead of its read
  registers by its input setup slack less 1.0 ns, at most 0.5 ns.
* route-05: as route-04, with placement repair to 0.6 ns and the SRAM
  reads set aside. This is the layout released.

Worst slack by path group
-------------------------

Slack in ns. "read" groups start at an SRAM's clock pin and end at its read
registers, "sram inputs" end at the SRAM's pins.

==========================  ========  ========  ========  ========  ========  ========
Group                       place-01  route-01  route-02  route-03  route-04  route-05
==========================  ========  ========  ========  ========  ========  ========
read capture memory           +0.154    +0.117    +0.157    +0.163    +0.348    +0.364
read history 0                +0.328    +0.291    +0.326    +0.338    +0.802    +0.839
read history 1                +0.146    +0.259    +0.214    +0.205    +0.757    +0.840
read tap store                +1.254    +1.276    +1.225    +1.239    +1.866    +1.743
read FFT bank 0               +0.150    +0.123    +0.103    +0.135    +0.620    +0.621
read FFT bank 1               +0.207    +0.222    +0.199    +0.208    +0.663    +0.669
read spectrum                 +0.131    +0.127    +0.179    +0.204    +0.593    +0.623
read twiddles                 +0.854    +0.853    +1.018    +1.021    +1.523    +1.548
sram inputs capture memory    +6.201    +6.259    +6.258    +6.223    +6.046    +6.206
sram inputs history 0         +6.632    +6.558    +6.494    +6.036    +6.327    +6.293
sram inputs history 1         +6.606    +6.184    +6.201    +5.855    +6.092    +6.275
sram inputs tap store         +6.964    +6.614    +6.255    +6.136    +6.356    +6.468
sram inputs FFT bank 0        +2.663    +2.903    +2.812    +2.645    +2.840    +2.417
sram inputs FFT bank 1        +2.953    +3.360    +3.411    +3.223    +3.472    +2.910
sram inputs spectrum          +5.522    +5.508    +5.453    +5.428    +5.266    +5.725
sram inputs twiddles          +6.289    +6.499    +6.544    +6.540    +6.202    +6.175
video inputs                  +1.948    +2.375    +2.604    +2.650    +2.736    +2.614
video outputs                 +2.519    +2.662    +2.647    +2.779    +2.745    +2.699
scan inputs                   +2.361    +2.963    +2.923    +2.798    +2.861    +2.976
scan outputs                  +2.255    +2.726    +2.469    +2.401    +2.523    +2.473
host inputs                   +7.124    +7.134    +7.145    +7.190    +7.172    +7.177
host outputs                  +8.563    +8.514    +8.490    +8.486    +8.482    +8.486
filter control                +0.475    +0.823    +0.933    +0.865    +1.058    +1.085
adder tree                    +0.672    +1.065    +0.789    +0.682    +1.087    +1.012
lanes                         +0.817    +1.094    +1.000    +1.044    +1.244    +1.214
transform                     +0.307    +0.949    +1.067    +0.947    +1.091    +1.061
solver                        +1.427    +1.429    +1.345    +1.342    +1.484    +1.562
capture                       +1.406    +1.363    +1.335    +1.416    +1.385    +1.424
host clk side                 +1.508    +1.608    +1.622    +1.544    +1.670    +1.783
host hclk side                +1.388    +1.882    +1.953    +1.899    +1.903    +1.933
host crossings                +7.345    +7.525    +7.489    +7.505    +7.515    +7.499
==========================  ========  ========  ========  ========  ========  ========

The reads were the only groups under +0.3 ns from the start. ``gcr_lp``'s
settings already met 8.474 ns (route-01, +0.117 ns on the capture memory's
reads), because synthesis and repair worked to the shorter period. The read
registers' placement took the read wires from 66 um on average (495 um at
most, one bit through a repair buffer) to 61 um (131 um at most), since the
40 um halo is most of every wire. It gave up to 0.05 ns on some reads and
lost 0.02 to 0.05 ns on others, within what two placements of the same
netlist differ by. The slew aim took the SRAM clock
slew from 62 to 75 ps to 37 to 41 ps (route-03, extracted wires), for 0.01
to 0.03 ns on the reads. The lead took every read but the capture memory's by 0.45 to 0.6
ns, and the capture memory's by 0.19 ns, because its tree starts at its
clock gate one level above the SRAM's buffer.

Register logic kept +1.0 ns or more once routed. No RTL change was needed,
and no read register was clocked late.

SRAM clock lead
---------------

route-05's ``4_cts_sram_lead.rpt``, slow corner, estimated wires, before
repair (input setup slack, lead aimed, read registers' mean arrival, SRAM
clock pin arrival before and after, levels climbed, net)::

    u_capture.u_memory.u_macro                      6.248   0.500   2.201   2.157   2.002   1  clknet_0_u_capture__0035_
    u_filter.g_history\[0\].u_history.u_macro       6.255   0.500   2.226   2.159   1.656   3  clknet_leaf_7_clk
    u_filter.g_history\[1\].u_history.u_macro       6.472   0.500   2.222   2.172   1.652   3  clknet_leaf_7_clk
    u_solver.u_tap_store.u_macro                    6.809   0.500   2.222   2.162   1.659   3  clknet_leaf_7_clk
    u_transform.g_bank\[0\].u_bank.u_macro          2.308   0.500   2.207   2.150   1.686   3  clknet_0_u_transform__00162_
    u_transform.g_bank\[1\].u_bank.u_macro          2.859   0.500   2.222   2.176   1.741   3  clknet_0_u_transform__00162_
    u_transform.u_spectrum.u_macro                  5.532   0.500   2.312   2.265   1.880   3  clknet_0_u_transform__00162_
    u_transform.u_twiddle.u_macro                   6.191   0.500   2.314   2.281   1.839   3  clknet_0_u_transform__00162_

On the final database (``make gcr_fast-sram-reads``, extracted wires) each
SRAM's clock pin against its read registers, and its inputs' worst setup and
hold, in ns:

=================  ======  =====  ======  ======  ======  ======  ======  ======
SRAM               Pin     Slew   Reads   Lead    Read    Setup   Hold    Hold
                   slow    slow   mean    slow    slack   slow    slow    fast
=================  ======  =====  ======  ======  ======  ======  ======  ======
capture memory      1.885  0.040   2.095   0.210  +0.364   6.206   0.455   0.143
history 0           1.530  0.045   2.115   0.585  +0.839   6.293   0.677   0.189
history 1           1.519  0.044   2.107   0.588  +0.840   6.275   0.618   0.182
tap store           1.509  0.043   2.079   0.569  +1.743   6.468   0.441   0.134
FFT bank 0          1.678  0.051   2.272   0.594  +0.621   2.417   0.534   0.156
FFT bank 1          1.645  0.049   2.186   0.541  +0.669   2.910   0.500   0.154
spectrum            1.718  0.055   2.297   0.579  +0.623   5.725   0.469   0.138
twiddles            1.654  0.050   2.183   0.528  +1.548   6.175   0.495   0.153
=================  ======  =====  ======  ======  ======  ======  ======  ======

The lead costs setup at the SRAM inputs, where the FFT banks' addresses are
the least at 2.42 ns, and adds hold there: the fast corner's worst input
hold rose from 0.129 to 0.174 ns on route-01 to 0.134 to 0.189 ns.
Every read bit's pin, register, distance and routed wire is in
``build/gcr_fast/sram_reads_6_final_slow.rpt``. Over the 232 bits the
distance is 61 um on average and 128 um at most, and the routed wire is
within 1 um of it on all but 17 bits, which detour by at most 3.8 um.

Placed stage slack
------------------

route-04 missed the placed stage-slack spread, which the routed spread met::

  stage tree_2          0.476 ns  u_filter.u_tree.first_sum[2][0]$_DFF_PN0_/Q -> u_filter.u_tree.second_sum[0][28]$_DFF_PN0_/D
  stage tree_3          1.517 ns  u_filter.u_tree.second_sum[2][0]$_DFF_PN0_/Q -> u_filter.u_tree.sum[29]$_DFF_PN0_/D
  FAIL  stage_slack: spread 1.041 ns (worst 0.476, best 1.517), limit 1.0 ns
  PASS  stage_slack: spread 0.273 ns (worst 1.058, best 1.331), limit 1.0 ns

The second tree stage is a 44-cell carry chain of small cells that
placement repair, at no margin, left alone, and that the tree step's repair
to 0.3 ns then sized up. A first trial, gcr_fast-margin-01, repaired
placement to 0.6 ns with the reads in, and the unfixable reads stopped the
repair early: 205 endpoints failed, and the placed spread grew to 1.626 ns
(tree_2 +0.356 ns, tree_3 +1.983 ns). route-05 sets the reads aside for that
repair only::

  stage tree_2          1.447 ns  u_filter.u_tree.first_sum[9][1]$_DFF_PN0_/Q -> u_filter.u_tree.second_sum[2][27]$_DFF_PN0_/D
  PASS  stage_slack: spread 0.178 ns (worst 1.421, best 1.599), limit 1.0 ns
  PASS  stage_slack: spread 0.401 ns (worst 1.012, best 1.413), limit 1.0 ns

Summary
-------

=========  =========  =========  =============  ===========  ==========
Run        Setup      Hold       Spread         Spread       Adapted
           slow       fast       placed         routed       power
=========  =========  =========  =============  ===========  ==========
route-01   +0.117     +0.082     --             --           --
route-04   +0.349     +0.087     1.041 (miss)   0.273        --
route-05   +0.363     +0.079     0.178          0.401        70.196 mW
=========  =========  =========  =============  ===========  ==========

The ECO stage on route-05's routed database read hold at -0.005 ns on
extracted wires (36 endpoints at the fast corner) and repaired it with
1,793 hold buffers and one resize, rerouting 3,647 nets::

  eco start: setup 0.363 ns, hold -0.005 ns, slew 0, capacitance 0, fanout 0
  eco: 1793 cells added, 3647 nets rerouted
  eco end: setup 0.364 ns, hold 0.078 ns, slew 0, capacitance 0, fanout 0

route-01's ECO added 852 cells and route-04's 1,248, against 585 on
``gcr_lp``'s released layout. Why the count grew with the measures was not
traced.

Setup and hold of route-04 and route-05 are the sign-off's (``--only
slack,electrical`` and ``--only power,slack,electrical``), route-01's the
flow's final report. Power is the sign-off's check over the locked adapted
window on the 8.48 ns bench clock, against 73.0 mW. route-05's own checks:
insertion 2.316 / 1.477 / 1.007 ns, 64.41% after routing, 59.69% at the
floorplan (listed), the reset root check (17,665 reset pins, 3,154 tree
buffers), pins, scan shift (16 chains, 19,028 flops) and four-state check
pass, and the slow view check misses ``haddr[1]`` by 14 ps (listed).
Not run on these layouts: the deck's extra rules and density.

Placement at 40 lanes
=====================

Place-09 is the current database: the RTL of the latest drop at ``LANES`` =
40, the floorplan of the Floorplan notes, every flop swapped to its scan
twin, the broadcast registers copied, and one round each of design and setup
repair. It is timed at the slow corner in functional mode with the scan
flops, the RTL's clock gates, 5% derates both ways and the clock
uncertainties in force. Clocks are still ideal and the wires are estimated
from the placement.

==========================  ============
Figure                      place-09
==========================  ============
Setup WNS, slow             -0.083 ns
Setup TNS, slow             -0.249 ns
Hold WNS, fast, ideal       -0.222 ns
Density overflow            0.0997
Instances                   91,562
Cell and macro area         2,909,600 um2 (64% of the core)
Slew, capacitance, fanout   no miss
==========================  ============

Worst endpoints, from the path report of the placement stage:

========================================  ========================================  ========  ======
Start                                     End                                       Slack ns  Stages
========================================  ========================================  ========  ======
``hresetn``                               host reset indicator, three stages,       -0.083    1
                                          RESET_B
window 1 lane 2 ``held_data[0]``          same lane ``lane_product[25]``            0.231     33
window 2 lane 1 ``operand_data[3]``       same lane ``partial_high[20]``            0.396     30
window 7 lane 2 ``lane_product[0]``       adder tree ``first_sum[9][26]``           0.419     46
capture SRAM ``A_DOUT[14]``               capture ``read_data[14]``                 0.443     2
handshake ``shadow[32]``                  handshake ``result[13]``                  1.940     15
video reset synchronizer                  filter flop resets, recovery              2.001     28
``haddr[10]``                             ``u_host.hrdata[22]``                     6.853     16
========================================  ========================================  ========  ======

The only miss is the host reset crossing. The raw ``hresetn`` presets the
clk-side host reset indicator, and the crossing's bound of one clk period
(9.259 ns) counts from the same port whose AHB budget puts its arrival at
9 ns. With the flop's recovery time of 0.84 ns at the slow corner the path
cannot meet the bound at any placement::

  9.00   input external delay
  9.26   max_delay
  -0.84  library recovery time

It needs a change in the host RTL or in the budget, not in the layout. One
way is to let ``hresetn`` clear an hclk flop asynchronously and preset the
indicator from that flop, which still catches a short pulse. The worst data
path that meets timing is a lane's multiplier stage at 0.231 ns.

Cloning, from the cloning report of the placement stage: only the bank-swap register has more loads
than the limit of 8 (one clock gate a lane, 41 in all), and it was split
into six copies of 7 or 8 lanes each. The slot select bits drive 5 to 8
decoding gates, which synthesis already shared out, so they stay single.
Their slack of about -265 ns before repair is that of the decode nets before
buffering; after repair it is 0.71 to 0.89 ns.

==============================  ========  ==============  ===============
Register                        Copies    Fanout before   Slack after, ns
==============================  ========  ==============  ===============
``u_filter.bank_swap``          6         41              7.10 to 7.86
``u_filter.slot_select[2:0]``   1         5 to 8          0.71 to 0.89
``u_filter.broadcast_sample``   1         4               5.93 to 7.81
==============================  ========  ==============  ===============

The early sign-off check on the DEF of place-09 passed lock, sdc,
constrained and exceptions in both modes (early-04, as early-02 on place-07),
with a configuration that names the functional and shift constraints as
modes. The committed sign-off configuration names no mode, so the shift
limits match nothing there and its early check fails (early-03)::

  FAIL  sdc          12 of 13 items passed
        fail unmatched: 2 tighter limits bind nothing ...: [[timing.clock]] shift
        matches no mode, [[timing.port]] shift matches no mode

Not done or not checked: clock tree, hold repair, routing, extraction, scan
stitching, and how far each unit strays from its region. Hold at the fast
corner is read with ideal clocks and says little before the tree.

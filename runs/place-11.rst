Scan chains across clock domains
================================

Place-11 was the first placement with the scan chains stitched after global
placement. Setup at the slow corner fell from -0.082 ns (place-10, no
chains) to -1.310 ns, and every worst endpoint was a scan data pin fed from
the other clock::

  u_filter.g_window[2].g_quarter[2].u_lane.data[2][1]$_DFF_PN0_/Q
    -> u_host.u_sat_count.g_bit[12].u_sync.stage[0]$_DFF_PN0_/SCD   -1.310 ns
  u_host.hrdata[14]$_DFFE_PN0P_/Q
    -> u_filter.g_window[1].g_quarter[3].u_lane.data[7][8]$_DFF_PN0_/SCD   -0.943 ns

The chain report showed the cause: chain 15, meant for the 321 hclk flops,
held only 15, and the rest of the host port was spread over the clk chains.
The script sorted flops into domains by comparing the timer's names with the
database's, and the database keeps the escapes in bus names
(``data_register\[0\]``) that the timer drops. Only flops without a bus
index matched.

Names are now compared with the escapes removed. Place-12 has 15 clk chains
of 1,303 or 1,304 flops and chain 15 with all 321 hclk flops, and the worst
setup endpoint is an SRAM read register.

==================  ==========  ==========  ==========
Figure              place-10    place-11    place-12
==================  ==========  ==========  ==========
Setup WNS, slow     -0.082 ns   -1.310 ns   0.777 ns
Setup TNS, slow     -0.245 ns   -91.886 ns  0.000 ns
Hold WNS, ideal     -0.171 ns   -0.159 ns   -0.162 ns
Instances           104,636     103,343     102,993
==================  ==========  ==========  ==========

Place-10 and place-11 differ in more than the chains: the host RTL and the
constraints changed in between, which took away the host reset miss of
place-09 and place-10. The same escape fault hid in the rule that keeps a
synchronizer stage off the end of a chain, which the chain report of a later
run showed (chain 15 ending on ``u_update_count.g_bit[0].u_sync.stage[2]``);
the rule now also strips the escapes.

Not checked here: a shift simulation through the chains.

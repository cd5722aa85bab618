Crossings named by their first stage
====================================

A later drop of the host RTL returned the host's video reset indicator to
the clk side through a new synchronizer inside the handshake. The
constraints named each crossing register by name, so the new one had no
bound and was timed as a plain path from hclk to clk (place-03)::

  u_host.video_reset$_DFF_P_/Q -> u_host.u_handshake.u_video_reset_sync.stage[0]$_DFF_PN0_/D
  slack -0.879 ns, 1 stage

The constraints now bound every path from either clock into the data pin of
a synchronizer's first stage in the host port (``u_host.*.stage[0]$*/D``),
plus the two held words (``shadow`` and ``result``) and the raw host reset.
A synchronizer that the RTL adds later is covered without an edit, and no
path inside one domain is touched.

=================  ==========  ==========
Run                place-03    place-04
=================  ==========  ==========
Setup WNS (slow)   -0.879 ns   -0.083 ns
Setup TNS (slow)   -1.192 ns   -0.250 ns
=================  ==========  ==========

The remaining miss of place-04 is the host reset crossing, described in
place-09.

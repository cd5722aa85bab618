# LARGER CLUSTERS ON SMALLER LEAVES
# As the cluster trial, and the leaves take the two-drive buffer, whose internal energy is about half the
# four-drive one's. A leaf of eight registers is some 35 fF, which the two-drive buffer turns in about 0.13 ns
# at the slow corner, so the slew aim at the registers is raised from the libraries' 84 ps. The tree builder
# takes at most twice that aim, 139 ps, which reads about 85 ps at the typical corner, under the sign-off's
# 150 ps on clock pins.
set cts_cluster_diameter 120.0
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
lappend cts_options -sink_clustering_buffer sg13g2_buf_2
set_max_transition -clock_path 0.18 [all_clocks]

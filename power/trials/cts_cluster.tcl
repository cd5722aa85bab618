# LARGER CLUSTERS
# Ungated leaves of the released tree drive 3.8 registers on average, because a 60 um span holds few ungated
# registers among the lane banks. A 120 um span lets each leaf fill to the Liberty fanout limit of eight.
set cts_cluster_diameter 120.0

/cluster_partition u_partition3 /,/);/d

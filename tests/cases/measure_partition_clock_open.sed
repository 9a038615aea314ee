/cluster_partition u_partition3 /,/);/ s/\.clk([^)]*)/.clk()/

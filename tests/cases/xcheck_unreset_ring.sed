s/ring_count <= '0;/ring_count <= ring_count;/

/^ ICG[^ ]* \\u_inputs\.u_config_gate\.u_cell /,/;$/s/\.SE([^)]*)/.SE(1'b0)/

# limit_q, which the base netlist does not hold as a net of its own
[[tap]]
name = "limit_q"
support = ["u_probe_combine.sum_q[15]", "u_probe_combine.sum_q[16]", "u_probe_combine.sum_q[17]",
           "u_probe_combine.sum_q[18]", "u_probe_combine.sum_q[19]", "u_probe_combine.sum_q[20]"]
function = "~(AND(v(f'u_probe_combine.sum_q[{b}]') for b in range(15, 21)) | AND(~v(f'u_probe_combine.sum_q[{b}]') for b in range(15, 21)))"

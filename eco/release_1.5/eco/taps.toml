# Nets of the routed base top that the saturation patch reads. Each is found by its function
# over the registers and ports in its support, which run through every combination while the
# rest of the design takes random values. v() is a register's stored value or a port.

[[tap]]
name = "limit_i"
support = ["u_probe_combine.sum_i[15]", "u_probe_combine.sum_i[16]", "u_probe_combine.sum_i[17]",
           "u_probe_combine.sum_i[18]", "u_probe_combine.sum_i[19]", "u_probe_combine.sum_i[20]"]
function = "~(AND(v(f'u_probe_combine.sum_i[{b}]') for b in range(15, 21)) | AND(~v(f'u_probe_combine.sum_i[{b}]') for b in range(15, 21)))"

# The base has no net for limit_q, whose decision synthesis merged into the multiplexer of each
# bit, so the patch builds it from the nets below: bits 20 to 15 all one, bits 19 to 16 all zero,
# bits 19 to 15 all zero or 20 to 15 all one, and the register of bit 20. Bit 15's own register
# output runs above M3 in the base of the designed clock tree.
[[tap]]
name = "q_all_one"
support = ["u_probe_combine.sum_q[15]", "u_probe_combine.sum_q[16]", "u_probe_combine.sum_q[17]",
           "u_probe_combine.sum_q[18]", "u_probe_combine.sum_q[19]", "u_probe_combine.sum_q[20]"]
function = "AND(v(f'u_probe_combine.sum_q[{b}]') for b in range(15, 21))"

[[tap]]
name = "q_middle_zero"
support = ["u_probe_combine.sum_q[16]", "u_probe_combine.sum_q[17]", "u_probe_combine.sum_q[18]",
           "u_probe_combine.sum_q[19]"]
function = "AND(~v(f'u_probe_combine.sum_q[{b}]') for b in range(16, 20))"

[[tap]]
name = "q_low_zero_or_one"
support = ["u_probe_combine.sum_q[15]", "u_probe_combine.sum_q[16]", "u_probe_combine.sum_q[17]",
           "u_probe_combine.sum_q[18]", "u_probe_combine.sum_q[19]", "u_probe_combine.sum_q[20]"]
function = "AND(~v(f'u_probe_combine.sum_q[{b}]') for b in range(15, 20)) | AND(v(f'u_probe_combine.sum_q[{b}]') for b in range(15, 21))"

[[tap]]
name = "sum_q_20"
support = ["u_probe_combine.sum_q[20]"]
function = "v('u_probe_combine.sum_q[20]')"

[[tap]]
name = "sum_valid"
support = ["u_probe_combine.sum_valid"]
function = "v('u_probe_combine.sum_valid')"

# the last probe of a word going into its slot, which is the next state of assembly_done, is
# built from the two nets below and the core reset; every copy of assembly_done runs above M3, and
# so does the base's one net for the last probe
[[tap]]
name = "valid_low_pair"
support = ["u_probe_combine.sum_valid", "u_probe_combine.probe_index[0]", "u_probe_combine.probe_index[1]"]
function = "v('u_probe_combine.sum_valid') & v('u_probe_combine.probe_index[0]') & v('u_probe_combine.probe_index[1]')"

[[tap]]
name = "index_high_pair"
support = ["u_probe_combine.probe_index[2]", "u_probe_combine.probe_index[3]"]
function = "v('u_probe_combine.probe_index[2]') & v('u_probe_combine.probe_index[3]')"

# the core reset after the test bypass
[[tap]]
name = "core_rst_n"
support = ["u_core_reset.assert_stage[1]", "port:test_mode", "port:rst_n"]
function = "(v('test_mode') & v('rst_n')) | (~v('test_mode') & v('u_core_reset.assert_stage[1]'))"

[[tap]]
name = "access"
support = ["u_register_file.u_request_sync.q", "u_register_file.core_ack", "u_core_reset.assert_stage[1]",
           "port:test_mode", "port:rst_n"]
function = "v('u_register_file.u_request_sync.q') & ~v('u_register_file.core_ack') & ((v('test_mode') & v('rst_n')) | (~v('test_mode') & v('u_core_reset.assert_stage[1]')))"

# Every copy of the write strobe is routed on M4 or above, so the patch builds it.
[[tap]]
name = "request_write"
support = ["u_register_port.request_write"]
function = "v('u_register_port.request_write')"

[[tap]]
name = "is_status"
support = ["u_register_port.request_addr[0]", "u_register_port.request_addr[1]", "u_register_port.request_addr[2]",
           "u_register_port.request_addr[3]", "u_register_port.request_addr[4]", "u_register_port.request_addr[5]",
           "u_register_port.request_addr[6]", "u_register_port.request_addr[7]", "u_register_port.request_addr[8]",
           "u_register_port.request_addr[9]", "u_register_port.request_addr[10]", "u_register_port.request_addr[11]",
           "u_register_port.request_addr[12]", "u_register_port.request_addr[13]", "u_register_port.request_addr[14]",
           "u_register_port.request_addr[15]"]
function = "v('u_register_port.request_addr[0]') & v('u_register_port.request_addr[1]') & AND(~v(f'u_register_port.request_addr[{b}]') for b in range(2, 16))"

[[tap]]
name = "wdata_3"
support = ["u_register_port.request_wdata[3]"]
function = "v('u_register_port.request_wdata[3]')"

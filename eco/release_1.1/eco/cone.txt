u_register_file.core_rdata[2]$_DFFE_PP_:data
u_register_file.core_rdata[3]$_DFFE_PP_:data
u_register_file.core_rdata[4]$_DFFE_PP_:data

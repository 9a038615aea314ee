s/^\( *- gen_table\\\[0\\\]\.u_table\.u_macro fakeram_256x128 + [A-Z]* ( [0-9]* [0-9]* )\) FS ;/\1 S ;/
s/^\( *- u_partition2 cluster_partition + [A-Z]* ( [0-9]* \)[0-9]* )/\1107136 )/

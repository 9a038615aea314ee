/^ BUF[^ ]* [^ ]* (\.A([^)]*),$/{
N
s/^ BUF[^ ]*\( [^ ]* (\.A([^)]*),\n *\.Y(\(psum_valid\|probe_valid\)));\)$/ INVx2_ASAP7_75t_R\1/
}

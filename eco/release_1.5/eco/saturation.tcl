# saturation flag patch
# Each cell takes a free spare of its kind in the group named: "combine" is the group nearest
# to the sum registers, "register" the group nearest to the read data register. A source is a
# tap of the base (by name and polarity), the output of another patch cell, the QN of a patch
# flop, or the net that a base pin is on now.
set patch_cells {
    limit_seen        combine  SDFHx1  {D {out limit_seen_next}}
    last_limited      combine  SDFHx1  {D {out last_limited_next}}
    word_limited      register SDFHx1  {D {out word_limited_next}}
    saturated_flag    register SDFHx1  {D {out flag_next}}

    all_zero_q        combine  OA21x2  {A1 {tap q_low_zero_or_one true} A2 {tap q_low_zero_or_one true} B {tap sum_q_20 inverted}}
    no_limit          combine  OA21x2  {A1 {tap q_all_one true} A2 {out all_zero_q} B {tap limit_i inverted}}
    probe_clear       combine  OR3x1   {A {tap sum_valid inverted} B {out no_limit}}
    seen              combine  NAND2x1 {A {q limit_seen} B {out probe_clear}}
    not_last          combine  NAND2x1 {A {tap valid_low_pair true} B {tap index_high_pair true}}
    last              combine  INVx2   {A {out not_last}}
    limit_seen_next   combine  AND3x1  {A {tap core_rst_n true} B {out not_last} C {out seen}}
    last_limited_next combine  AND3x1  {A {tap core_rst_n true} B {out last} C {out seen}}

    last_word         register INVx2   {A {q last_limited}}
    word_limited_next register AND3x1  {A {out last_word} B {tap core_rst_n true} C {tap core_rst_n true}}
    limited_word      register INVx2   {A {q word_limited}}
    selected_n        register NAND2x1 {A {tap access true} B {tap is_status true}}
    selected          register INVx2   {A {out selected_n}}
    clear             register AND3x1  {A {out selected} B {tap request_write true} C {tap wdata_3 true}}
    flag_kept         register NOR2x1  {A {q saturated_flag} B {out clear}}
    flag_next         register OA21x2  {A1 {out limited_word} A2 {out flag_kept} B {tap core_rst_n true}}
    flag_read         register NOR2x1  {A {q saturated_flag} B {out selected_n}}
    read_bit          register OR3x1   {A {pin {u_register_file.core_rdata[3]$_DFFE_PP_} D} B {out flag_read}}
}

# base pins moved onto a patch net
set patch_rewires {
    {u_register_file.core_rdata[3]$_DFFE_PP_} D {out read_bit}
}

# group anchors: the registers that each group is chosen near
set patch_anchors {
    combine  {{u_probe_combine.sum_valid$_SDFF_PP0_} {u_probe_combine.assembly_done$_SDFF_PP0_}}
    register {{u_register_file.core_rdata[3]$_DFFE_PP_}}
}

# the RTL registers that the patch flops implement, for the equivalence check
set patch_registers {
    limit_seen     u_probe_combine.limit_seen
    last_limited   u_probe_combine.last_limited
    word_limited   u_probe_combine.word_limited
    saturated_flag u_register_file.saturated_flag
}

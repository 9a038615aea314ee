/u_word_gate\.u_cell_3 /s/\.ENA([^)]*)/.ENA(scan_en)/

/^ SDFH[^ ]* \\[^ ]*\.\(psum\|word\)_valid\$/,/;$/s/\.SI([^)]*)/.SI(1'b0)/

/^ SDFH[^ ]* \\[^ ]*\.\(psum\|word\)_valid\$/,/;$/s/\.SE([^)]*)/.SE(1'b0)/

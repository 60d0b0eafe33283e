# the result buffer's valid register loads an unknown value in every cycle, so res_tvalid stays unknown after reset
/^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]* \\u_res_buffer\.out_valid\$_DFFE_PP_ /,/);$/s/\.D([^)]*)/.D(1'bx)/

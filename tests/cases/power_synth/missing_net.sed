/^(rst_n (/d

s/^\( *\)ll_valid <= 1'b0;$/\1ll_valid <= ll_valid;/

s/^\( *assign swap_now *= \)current_final /\11'b0 \&\& current_final /

s/-isolation_signal clamp_enable/-isolation_signal clamp_enabled/

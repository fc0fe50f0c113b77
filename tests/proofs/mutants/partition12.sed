s/^    \.rst_pin_n  (rst_pin_n),$/    .rst_pin_n  (1'b1),/

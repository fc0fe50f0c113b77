s/mu6_load <= load_valid && load_word == 2'd0;/mu6_load <= load_valid \&\& 1'b1;/

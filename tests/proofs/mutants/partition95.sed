s/\.enable      ((load_valid && load_set == 2'(s) && load_word == 2'(w)) | ~rst_n),/.enable      ((load_valid \&\& (s == 2 \&\& w == 1 || load_set == 2'(s)) \&\& load_word == 2'(w)) | ~rst_n),/
